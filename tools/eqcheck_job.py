#!/usr/bin/env python3
"""Writes the eqcheck job that proves a layout netlist equal to the RTL reference.

eqcheck_job.py TOP REFERENCE NETLIST HINTS CONSTANTS THREADS -- LIBERTY...

Paths are taken as given, relative to the folder that eqcheck runs in. CONSTANTS is a list of
PORT=VALUE words, held during the proof (scan_en=0 keeps the scan flops on their functional input).
"""

import sys


def quoted(path):
    return "'" + path.replace("'", "''") + "'"


def main(argv):
    if "--" not in argv or argv.index("--") != 6:
        sys.exit(__doc__)
    top, reference, netlist, hints, constants, threads = argv[:6]
    libraries = argv[7:]
    if not libraries:
        sys.exit("eqcheck_job.py: no Liberty files")
    held = {}
    for word in constants.split():
        port, _, value = word.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"eqcheck_job.py: {word} is not PORT=0 or PORT=1")
        held[port] = value
    boxes = reference + ".boxes"
    lines = [
        "# written by tools/eqcheck_job.py",
        "input_paths:",
        f"  - [{quoted(reference)}, {quoted(boxes)}]",
        f"  - [{quoted(netlist)}, {quoted(boxes)}]",
        f"verilog_design1_top: {quoted(top)}",
        f"verilog_design2_top: {quoted(top)}",
        "liberty_files: [" + ", ".join(quoted(lib) for lib in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        "constants: {" + ", ".join(f"{port}: {value}" for port, value in held.items()) + "}",
        f"hints: [{quoted(hints)}]",
        f"threads: {int(threads)}",
        "budget_wall_s: 1200",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1:])
