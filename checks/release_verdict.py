#!/usr/bin/env python3
"""Judge a release run from the records that its steps and own checks left.

usage: release_verdict.py VERDICT_DIR PENDING --steps NAME... --checks TARGET...

Each record is NAME.log with the output of a make run and NAME.status with its exit status. A step passes on
exit status 0. An own check is judged by its verdict lines below, one for each key of the pending list that
it covers, and its exit status must agree with them. A figure is an error in percent, and the larger
magnitude is the worse.
"""

import argparse
import re
import sys
from pathlib import Path

# verdict lines of each own check's target, by key
# A failure that a testbench reports as an error comes with the simulator's prefix, ending in ": ".
VERDICT_LINES = {
    "check-floorplan-fdeq_subfilter": [("floorplan_fdeq_subfilter", r"^FLOORPLAN CHECK (?P<verdict>PASS|FAIL)")],
    "check-floorplan-fdeq_slice": [("floorplan_fdeq_slice", r"^FLOORPLAN CHECK (?P<verdict>PASS|FAIL)")],
    "check-clock-cells-fdeq_subfilter": [("clock_cells_fdeq_subfilter", r"^(?P<verdict>PASS|FAIL) clock_cells:")],
    "check-clock-cells-fdeq_slice": [("clock_cells_fdeq_slice", r"^(?P<verdict>PASS|FAIL) clock_cells:")],
    "check-clock-cells-cts-fdeq_subfilter": [("clock_cells_cts_fdeq_subfilter", r"^(?P<verdict>PASS|FAIL) clock_cells:")],
    "check-clock-cells-cts-fdeq_slice": [("clock_cells_cts_fdeq_slice", r"^(?P<verdict>PASS|FAIL) clock_cells:")],
    "check-slvt-fdeq_subfilter": [("slvt_fdeq_subfilter", r"^(?P<verdict>PASS|FAIL) slvt_share:")],
    "check-slvt-fdeq_slice": [("slvt_fdeq_slice", r"^(?P<verdict>PASS|FAIL) slvt_share:")],
    "check-spares-fdeq_subfilter": [("spares_fdeq_subfilter", r"^SPARE CHECK (?P<verdict>PASS|FAIL)$")],
    "check-spares-fdeq_slice": [("spares_fdeq_slice", r"^SPARE CHECK (?P<verdict>PASS|FAIL)$")],
    "check-scan-fdeq_subfilter": [("scan_fdeq_subfilter", r"^SCAN (?P<verdict>PASS|FAIL)")],
    "check-scan-fdeq_slice": [("scan_fdeq_slice", r"^SCAN (?P<verdict>PASS|FAIL)")],
    "check-reset-rtl": [("reset_rtl", r"^(.*: )?RESET (?P<verdict>PASS|FAIL)")],
    "check-reset-fdeq_subfilter": [("reset_fdeq_subfilter", r"^(.*: )?RESET (?P<verdict>PASS|FAIL)")],
    "check-latency": [("latency", r"^(.*: )?LATENCY (?P<verdict>PASS|FAIL)")],
    "check-drain": [("drain", r"^DRAIN (?P<verdict>PASS|FAIL)")],
    "flat-timing-fdeq_slice": [("flat_timing_fdeq_slice", r"^FLAT TIMING (?P<verdict>PASS|FAIL)")],
    "flat-timing-fdeq_slice_1125": [("flat_timing_fdeq_slice_1125", r"^FLAT TIMING (?P<verdict>PASS|FAIL)")],
    "flat-timing-fdeq_slice_1200": [("flat_timing_fdeq_slice_1200", r"^FLAT TIMING (?P<verdict>PASS|FAIL)")],
    "check-ir-sum-fdeq_slice": [("ir_sum_fdeq_slice", r"^IR SUM (?P<verdict>PASS|FAIL)")],
    "check-ir-sum-fdeq_slice_1125": [("ir_sum_fdeq_slice_1125", r"^IR SUM (?P<verdict>PASS|FAIL)")],
    "check-ir-sum-fdeq_slice_1200": [("ir_sum_fdeq_slice_1200", r"^IR SUM (?P<verdict>PASS|FAIL)")],
    "check-spares-mark-fault": [("spares_mark_fault", r"^SPARE MARK FAULT (?P<verdict>PASS|FAIL)")],
    "check-masks-fault": [("masks_fault", r"^MASK FAULT (?P<verdict>PASS|FAIL)")],
    "check-rc": [("rc_layers", r"^RC LAYERS (?P<verdict>PASS|FAIL)"),
                 ("rc_paths", r"^RC PATHS (?P<verdict>PASS|FAIL): worst (?P<figure>[-+]?[0-9.]+%)")],
    "check-handoff": [("handoff", r"^HANDOFF CHECK (?P<verdict>PASS|FAIL)")],
    "stage-margins": [("stage_margins", r"^STAGE MARGINS (?P<verdict>PASS|FAIL)")],
    "check-rc-top": [("rc_m7", r"^RC LAYERS (?P<verdict>PASS|FAIL): worst M7 (?P<figure>[-+]?[0-9.]+%)")],
}

PERCENT = re.compile(r"^[-+]?[0-9]+(\.[0-9]+)?%$")


def read_record(folder, name):
    """Exit status and output of one record, or None where the run left none."""
    log = folder / f"{name}.log"
    status = folder / f"{name}.status"
    if not log.is_file() or not status.is_file():
        return None
    text = status.read_text().strip()
    if not text.isdigit():
        return None
    return int(text), log.read_text(errors="replace").splitlines()


def read_pending(path):
    """The project's own rows (keys without a colon) of the pending list, as key: (figure, row's head)."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or ":" in fields[0]:
            continue
        rows[fields[0]] = (fields[1] if len(fields) > 1 else "", " ".join(line.split(":")[0].split()))
    return rows


def judge_target(target, record):
    """Verdict of each key of one target: (key, verdict, figure, line), verdict PASS, FAIL or NO VERDICT."""
    results = []
    if record is None:
        return [(key, "NO VERDICT", None, "no record: the check did not run")
                for key, _ in VERDICT_LINES[target]]
    status, lines = record
    for key, pattern in VERDICT_LINES[target]:
        expression = re.compile(pattern)
        found = [(line, match) for line in lines for match in [expression.search(line)] if match]
        if not found:
            results.append([key, "NO VERDICT", None, f"no verdict line, exit status {status}"])
            continue
        line, match = found[-1]
        results.append([key, match.group("verdict"), match.groupdict().get("figure"), line.strip()])

    # the exit status must agree with the verdict lines
    failed = any(verdict == "FAIL" for _, verdict, _, _ in results)
    for result in results:
        if status == 0 and result[1] == "FAIL":
            result[1] = "NO VERDICT"
            result[3] = f"FAIL line with exit status 0: {result[3]}"
        elif status != 0 and not failed and result[1] == "PASS":
            result[1] = "NO VERDICT"
            result[3] = f"exit status {status} with no FAIL line: {result[3]}"
    return results


def magnitude(figure):
    return abs(float(figure.rstrip("%")))


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("pending")
    parser.add_argument("--steps", nargs="*", default=[])
    parser.add_argument("--checks", nargs="+", required=True)
    options = parser.parse_args(arguments)

    unknown = [target for target in options.checks if target not in VERDICT_LINES]
    if unknown:
        sys.exit(f"release_verdict.py: no verdict line known for {', '.join(unknown)}")
    rows = read_pending(options.pending)
    failures = []
    report = []

    for step in options.steps:
        record = read_record(options.folder, step)
        if record is None:
            verdict = "NO RECORD"
        else:
            verdict = "PASS" if record[0] == 0 else f"FAIL (exit status {record[0]})"
        if verdict != "PASS":
            failures.append(f"step {step} {verdict}")
        report.append(f"step  {step:<34} {verdict}")

    keys = set()
    removable = []
    for target in options.checks:
        for key, verdict, figure, line in judge_target(target, read_record(options.folder, target)):
            keys.add(key)
            shown = verdict
            if verdict == "NO VERDICT":
                failures.append(f"{key} gave no verdict")
            elif key in rows and verdict == "PASS":
                shown = "PASS, listed"
                removable.append(key)
            elif key in rows:
                listed, head = rows[key]
                shown = f"LISTED {figure or 'no figure'} on this run beside row '{head}'"
                if not figure or not PERCENT.match(listed):
                    failures.append(f"{key} is listed, but its figures cannot be compared")
                elif magnitude(figure) > magnitude(listed):
                    shown += ", worse"
                    failures.append(f"{key} {figure} is worse than its row's {listed}")
            elif verdict == "FAIL":
                failures.append(f"{key} failed and is not listed")
            report.append(f"check {key:<28} {target:<34} {shown}")
            report.append(f"      {line}")

    for key in sorted(set(rows) - keys):
        failures.append(f"row {key} names no own check of this run")

    print("\n".join(report))
    for key in removable:
        print(f"listed but passing: remove row {key}")
    if failures:
        print(f"RELEASE VERDICT FAIL: {'; '.join(failures)}")
        return 1
    held = len(rows) - len(removable)
    print(f"RELEASE VERDICT PASS: {len(keys)} own check verdicts, {held} listed within their rows, "
          f"{len(removable)} listed but passing")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
