#!/usr/bin/env python3
# ============================================================================
# boundary_compare.py : slice pin slack, views against flat timing
# ============================================================================
"""Usage: boundary_compare.py VIEW_CSV FLAT_CSV CHECK TITLE

CHECK is setup or hold. A positive difference means that the views read
more slack than flat timing, which hides a miss from the top. The top's
repair works through the views, so every pin must keep at least the largest
positive difference as slack through them; the script fails where one does
not, or where flat timing reads a negative slack.
"""

import csv
import sys

UNCONSTRAINED = 1e20


def read(path, check):
    slacks = {}
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"boundary: {path} holds no pin")
    for row in rows:
        try:
            value = float(row[check])
        except (KeyError, ValueError):
            sys.exit(f"boundary: {path}: unparsed {check} slack in row {row}")
        slacks[row["pin"]] = (row["direction"], value)
    return slacks


def main():
    if len(sys.argv) != 5 or sys.argv[3] not in ("setup", "hold"):
        sys.exit(__doc__)
    view = read(sys.argv[1], sys.argv[3])
    flat = read(sys.argv[2], sys.argv[3])
    if set(view) != set(flat):
        missing = sorted(set(view) ^ set(flat))[:5]
        sys.exit(f"boundary: the two tables name different pins, e.g. {missing}")

    rows = []
    untimed = 0
    for pin in sorted(view):
        direction, view_slack = view[pin]
        flat_slack = flat[pin][1]
        if abs(view_slack) > UNCONSTRAINED or abs(flat_slack) > UNCONSTRAINED:
            if (abs(view_slack) > UNCONSTRAINED) != (abs(flat_slack) > UNCONSTRAINED):
                sys.exit(f"boundary: {pin} is timed in one reading only "
                         f"(views {view_slack:g}, flat {flat_slack:g})")
            untimed += 1
            continue
        rows.append((view_slack - flat_slack, pin, direction, view_slack, flat_slack))
    if not rows:
        sys.exit("boundary: no timed pin")

    differences = [row[0] for row in rows]
    for direction in ("input", "output"):
        part = [row[0] for row in rows if row[2] == direction]
        if part:
            print(f"{sys.argv[4]}: {direction:6s} pins {len(part):5d}, views minus flat "
                  f"from {min(part):7.1f} to {max(part):7.1f} ps, mean {sum(part) / len(part):6.1f}")
    print(f"{sys.argv[4]}: {len(rows)} timed pins, {untimed} untimed in both, "
          f"spread {min(differences):.1f} to {max(differences):.1f} ps")
    print(f"{'pin':40s} {'direction':9s} {'views':>8s} {'flat':>8s} {'difference':>10s}")
    for difference, pin, direction, view_slack, flat_slack in sorted(rows, key=lambda row: -abs(row[0]))[:10]:
        print(f"{pin:40s} {direction:9s} {view_slack:8.1f} {flat_slack:8.1f} {difference:10.1f}")

    # Margin that the views must leave
    hidden = max(0.0, max(differences))
    view_worst = min(rows, key=lambda row: row[3])
    flat_worst = min(rows, key=lambda row: row[4])
    passed = view_worst[3] >= hidden and flat_worst[4] >= 0.0
    print(f"{'PASS' if passed else 'FAIL'} {sys.argv[4]}: least slack through the views {view_worst[3]:.1f} ps "
          f"({view_worst[1]}), largest hidden by them {hidden:.1f} ps, least flat {flat_worst[4]:.1f} ps "
          f"({flat_worst[1]})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
