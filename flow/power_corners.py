#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

PARTITIONS = 4
PARTS = ["internal", "switching", "leakage", "clock", "macro"]


def figures(report):
    path = Path(report)
    data = json.loads(path.read_text()).get("figures", {})
    names = ["power_mw"] + [f"{part}_power_mw" for part in PARTS]
    missing = [name for name in names if name not in data]
    if missing:
        sys.exit(f"{path}: no figure {', '.join(missing)}")
    return {name: data[name] for name in names}


# the partition power that the top's power check counted, as its note states it
def counted_partition(report):
    path = Path(report)
    notes = json.loads(path.read_text()).get("checks", {}).get("power", {}).get("notes", [])
    for note in notes:
        match = re.search(r"each fdeq_subfilter counts with the ([0-9.]+) mW", note)
        if match:
            return float(match.group(1))
    sys.exit(f"{path}: no note of the partition power that the top counts")


# worst static drop of each rail in %, as the IR check's items state it
def drops(report):
    path = Path(report)
    items = json.loads(path.read_text()).get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        rail = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        number = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not rail or not number:
            sys.exit(f"{path}: cannot read the IR item {item}")
        found[rail.group(1)] = float(number.group(1))
    if sorted(found) != ["VDD", "VSS"]:
        sys.exit(f"{path}: no IR drop of VDD and VSS")
    return found


def row(grade, level, corner, values):
    parts = "".join(f"{values[f'{part}_power_mw']:11.2f}" for part in PARTS)
    return f"{grade:25}{level:11}{corner:8}{parts}{values['power_mw']:10.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_dir", type=Path, help="folder of the runs at the other corners")
    parser.add_argument("signoff_dir", type=Path, help="folder of the whole sign-off runs, at TT")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--grade", nargs=2, action="append", required=True, metavar=("PARTITION", "TOP"),
                        help="sign-off names of one grade's levels")
    arguments = parser.parse_args()

    print(f"{'grade':25}{'level':11}{'corner':8}" + "".join(f"{part:>11}" for part in PARTS) + f"{'total':>10}   (mW)")
    drop_rows = []
    for partition_name, top_name in arguments.grade:
        reports = {"TT": (arguments.signoff_dir / partition_name / "report.json",
                          arguments.signoff_dir / top_name / "report.json")}
        for corner in arguments.corners:
            reports[corner] = (arguments.power_dir / f"{partition_name}.{corner}" / "report.json",
                               arguments.power_dir / f"{top_name}.{corner}" / "report.json")

        # Each top run counts the four partitions as macro power, from the partition's run of the same grade
        # and corner, so the top's own row takes them out and the slice is the top's total.
        for corner, (partition_report, top_report) in reports.items():
            partition = figures(partition_report)
            top = figures(top_report)
            counted = counted_partition(top_report)
            if abs(counted - partition["power_mw"]) > 0.005:
                sys.exit(f"{top_report}: the top counts {counted:.2f} mW for each partition, "
                         f"but {partition_report} gives {partition['power_mw']:.2f} mW")
            own = dict(top)
            own["macro_power_mw"] -= PARTITIONS * partition["power_mw"]
            own["power_mw"] -= PARTITIONS * partition["power_mw"]
            print(row(top_name, "partition", corner, partition))
            print(row(top_name, "top own", corner, own))
            print(f"{top_name:25}{'slice':11}{corner:8}{'':55}{top['power_mw']:10.2f}")
            partition_drop = drops(partition_report)
            top_drop = drops(top_report)
            drop_rows.append((top_name, corner, partition_drop, top_drop))

    print()
    print(f"{'grade':25}{'corner':8}{'rail':6}{'partition':>10}{'top':>10}{'added':>10}   (% of the supply)")
    for top_name, corner, partition_drop, top_drop in drop_rows:
        for rail in ("VDD", "VSS"):
            added = partition_drop[rail] + top_drop[rail]
            print(f"{top_name:25}{corner:8}{rail:6}{partition_drop[rail]:10.3f}{top_drop[rail]:10.3f}{added:10.3f}")


if __name__ == "__main__":
    main()
