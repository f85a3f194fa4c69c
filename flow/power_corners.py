#!/usr/bin/env python3
import json
import sys
from pathlib import Path

PARTITIONS = 4


def power(report):
    path = Path(report)
    data = json.loads(path.read_text())
    if "power_mw" not in data.get("figures", {}):
        sys.exit(f"{path}: no power figure")
    return data["figures"]["power_mw"], data["figures"].get("macro_power_mw")


def main():
    power_dir, signoff_dir, corners = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
    partition_typical, _ = power(signoff_dir / "fdeq_subfilter" / "report.json")
    slice_typical, _ = power(signoff_dir / "fdeq_slice" / "report.json")
    print(f"{'corner':8}{'partition mW':>14}{'top own mW':>12}{'slice mW':>10}")
    print(f"{'TT':8}{partition_typical:14.2f}{slice_typical - PARTITIONS * partition_typical:12.2f}{slice_typical:10.2f}")
    for corner in corners:
        partition, _ = power(power_dir / f"fdeq_subfilter.{corner}" / "report.json")
        top, _ = power(power_dir / f"fdeq_slice.{corner}" / "report.json")
        # the top counts each partition with its TT figure, so those four are replaced here
        own = top - PARTITIONS * partition_typical
        print(f"{corner:8}{partition:14.2f}{own:12.2f}{own + PARTITIONS * partition:10.2f}")


if __name__ == "__main__":
    main()
