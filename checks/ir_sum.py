#!/usr/bin/env python3
"""Adds the static IR drop of the two levels for each rail and holds the sum to the limit.

ir_sum.py LIMIT_PCT PARTITION_REPORT TOP_REPORT

The reports are sign-off's report.json of each level. The drop of the partition's own grid comes on top of the
drop of the top's grid at the partition's supply pins, so the worst figures of the two are added for each rail.
"""

import json
import re
import sys


def drops(path):
    with open(path) as report_file:
        report = json.load(report_file)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass" and not check.get("items"):
        sys.exit(f"ir_sum.py: {path} has no IR result")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        number = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match or not number:
            sys.exit(f"ir_sum.py: {path}: cannot read the item {item}")
        found[match.group(1)] = float(number.group(1))
    if not found:
        sys.exit(f"ir_sum.py: {path} gives no drop for any rail")
    return found


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    limit = float(argv[0])
    partition = drops(argv[1])
    top = drops(argv[2])
    if set(partition) != set(top):
        sys.exit(f"ir_sum.py: the levels name different rails: {sorted(partition)} and {sorted(top)}")
    failed = False
    for rail in sorted(partition):
        total = partition[rail] + top[rail]
        verdict = "pass" if total <= limit else "FAIL"
        failed |= total > limit
        print(f"{verdict} {rail}: partition {partition[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}% (limit {limit}%)")
    print(f"FIGURE ir_drop_sum_pct {max(partition[r] + top[r] for r in partition):.3f}")
    print("IR SUM FAIL" if failed else "IR SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
