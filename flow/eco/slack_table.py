#!/usr/bin/env python3
import glob
import os
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "slack":
                slacks[words[1]] = None if words[2] == "untimed" else float(words[2])
    if not slacks:
        sys.exit(f"slack_table.py: {path} holds no endpoint")
    return slacks


def main(folder):
    checks = [("func", "slow", "setup, SS"), ("func", "fast", "hold, FF, func"), ("shift", "fast", "hold, FF, shift")]
    failed = False
    for mode, corner, title in checks:
        before = read(os.path.join(folder, f"slack_before_{mode}_{corner}.txt"))
        after = read(os.path.join(folder, f"slack_after_{mode}_{corner}.txt"))
        rows = []
        for pin in sorted(set(before) | set(after)):
            old, new = before.get(pin), after.get(pin)
            rows.append((new if new is not None else 1e9, pin, old, new))
        rows.sort()
        worst = [r for r in rows if r[3] is not None]
        print(f"{title}: {len(rows)} endpoints; worst after {worst[0][3]:.1f} ps at {worst[0][1]}" if worst else f"{title}: none timed")
        for _, pin, old, new in rows[:25]:
            text = lambda v: "new" if v is None else f"{v:.1f}"
            change = "" if old is None or new is None else f"{new - old:+.1f}"
            print(f"  {pin:70s} {text(old):>8s} {text(new):>8s} {change:>7s}")
        if worst and worst[0][3] < 0:
            failed = True
    if failed:
        print("ECO SLACK FAIL: an endpoint misses before routing")
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv[1])
