#!/usr/bin/env python3
import pathlib
import re
import sys

KINDS = [
    (r"^lib/", "the kit's sequential cells without the clock gates' when condition"),
    (r"\.gds$", "layout (GDS)"),
    (r"\.lef$", "abstract (LEF)"),
    (r"\.lib$", "timing model (Liberty)"),
    (r"\.v$", "netlist (Verilog)"),
    (r"\.spef$", "parasitics (SPEF)"),
    (r"^constraints/", "constraints as written, sourcing sign-off's procedure file"),
    (r"\.sdc$", "constraints, every value literal"),
    (r"\.sh$", "platform set-up script"),
    (r"\.tcl$", "layer RC for placement and global routing"),
]
LEVELS = ("fdeq_subfilter", "fdeq_slice")


def describe(name):
    level = next((level for level in LEVELS if re.search(rf"(^|/){level}[._/]", name)), "both")
    corners = {"slow": "SS", "typical": "TT", "fast": "FF"}
    corner = next((corner for corner, tag in corners.items() if re.search(rf"[._]{corner}\.|_{tag}_", name)), "-")
    mode = next((mode for mode in ("func", "shift") if f".{mode}." in name), "-")
    kind = next(text for pattern, text in KINDS if re.search(pattern, name))
    return level, corner, mode, kind


def main():
    folder = pathlib.Path(sys.argv[1])
    names = sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file())
    names = [name for name in names if name != "MANIFEST.txt"]
    width = max(len(name) for name in names)
    lines = ["# written by make handoff (flow/scripts/handoff_manifest.py)",
             f"{'file':<{width}}  {'level':<14}  {'corner':<7}  {'mode':<5}  content"]
    for name in names:
        level, corner, mode, kind = describe(name)
        lines.append(f"{name:<{width}}  {level:<14}  {corner:<7}  {mode:<5}  {kind}")
    lines.append(f"{'MANIFEST.txt':<{width}}  {'both':<14}  {'-':<7}  {'-':<5}  this list")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
