#!/usr/bin/env python3
# ============================================================================
# boundary_compare.py : slice pin slack, views against flat timing
# ============================================================================
"""Usage: boundary_compare.py VIEW_CSV FLAT_CSV TITLE

VIEW_CSV (pin,direction,slack) gives the worst path through each slice pin
in the top timed through the slices' views; FLAT_CSV (group,pin,flat) puts
every pin in a group and gives the worst flat path through any pin of the
group. A pin hides from the top what the views read more than flat timing
does; in a group, no pin can hide more than the most that the views read at
any of its pins less the group's flat slack, and a group of one pin gives
its exact difference. The top's repair works through the views, so the
least slack through them must cover the largest amount hidden; the script
fails where it does not, or where flat timing reads a negative slack.
"""

import csv
import sys

UNTIMED = "INF"


def number(text, where):
    if text == UNTIMED:
        return None
    try:
        return float(text)
    except ValueError:
        sys.exit(f"boundary: {where}: unparsed slack '{text}'")


def read_view(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or set(rows[0]) != {"pin", "direction", "slack"}:
        sys.exit(f"boundary: {path} holds no pin table (pin,direction,slack)")
    view = {}
    for row in rows:
        if row["pin"] in view:
            sys.exit(f"boundary: {path} names {row['pin']} twice")
        view[row["pin"]] = (row["direction"], number(row["slack"], path))
    return view


def read_flat(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or set(rows[0]) != {"group", "pin", "flat"}:
        sys.exit(f"boundary: {path} holds no group table (group,pin,flat)")
    groups = {}
    seen = set()
    for row in rows:
        if row["pin"] in seen:
            sys.exit(f"boundary: {path} names {row['pin']} twice")
        seen.add(row["pin"])
        slack = number(row["flat"], path)
        group = groups.setdefault(row["group"], {"pins": [], "flat": slack})
        if group["flat"] != slack:
            sys.exit(f"boundary: {path}: group {row['group']} holds two flat slacks")
        group["pins"].append(row["pin"])
    return groups


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    title = sys.argv[3]
    view = read_view(sys.argv[1])
    groups = read_flat(sys.argv[2])
    named = {pin for group in groups.values() for pin in group["pins"]}
    if named != set(view):
        missing = sorted(named ^ set(view))[:5]
        sys.exit(f"boundary: the two tables name different pins, e.g. {missing}")

    bounds = []
    untimed = 0
    for key, group in groups.items():
        slacks = [view[pin][1] for pin in group["pins"]]
        timed = [slack for slack in slacks if slack is not None]
        if not timed:
            if group["flat"] is not None:
                sys.exit(f"boundary: {group['pins'][0]} is timed in flat timing only "
                         f"({group['flat']:g} ps)")
            untimed += len(slacks)
            continue
        if len(timed) != len(slacks):
            sys.exit(f"boundary: group {key} mixes pins that the views time and leave untimed")
        if group["flat"] is None:
            sys.exit(f"boundary: {group['pins'][0]} is timed through the views only")
        worst_view = max(zip(slacks, group["pins"]))
        bounds.append((worst_view[0] - group["flat"], group["pins"], worst_view, group["flat"]))
    if not bounds:
        sys.exit("boundary: no timed pin")

    singles = [bound for bound in bounds if len(bound[1]) == 1]
    timed_pins = sum(len(bound[1]) for bound in bounds)
    print(f"{title}: {timed_pins} timed pins in {len(bounds)} groups ({len(singles)} single pins), "
          f"{untimed} untimed in both")
    for direction in ("input", "output"):
        part = [bound[0] for bound in singles if view[bound[1][0]][0] == direction]
        if part:
            print(f"{title}: single {direction:6s} pins {len(part):5d}, views minus flat "
                  f"from {min(part):7.1f} to {max(part):7.1f} ps")
    print(f"{'pin':40s} {'direction':9s} {'views':>8s} {'flat':>8s} {'difference':>10s}")
    for difference, pins, (view_slack, _), flat_slack in sorted(singles, key=lambda bound: -bound[0])[:10]:
        print(f"{pins[0]:40s} {view[pins[0]][0]:9s} {view_slack:8.1f} {flat_slack:8.1f} {difference:10.1f}")

    # Margin that the views must leave
    largest = max(bounds, key=lambda bound: bound[0])
    hidden = max(0.0, largest[0])
    where = largest[1][0] if len(largest[1]) == 1 else f"at most, group of {len(largest[1])} pins"
    view_worst = min((view[pin][1], pin) for bound in bounds for pin in bound[1])
    flat_worst = min(bounds, key=lambda bound: bound[3])
    passed = view_worst[0] >= hidden and flat_worst[3] >= 0.0
    print(f"{'PASS' if passed else 'FAIL'} {title}: least slack through the views {view_worst[0]:.1f} ps "
          f"({view_worst[1]}), largest hidden by them {hidden:.1f} ps ({where}), least flat "
          f"{flat_worst[3]:.1f} ps ({flat_worst[1][0] if len(flat_worst[1]) == 1 else 'group of %d pins' % len(flat_worst[1])})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
