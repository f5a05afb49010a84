#!/usr/bin/env python3
# ============================================================================
# eco_check.py : ECO layout against its routed base
# ============================================================================

import argparse
import collections
import hashlib
import json
import math
import re
import sys

MOVE_LIMIT = 200

PHYSICAL = re.compile(r"^(DECAP|FILLER)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

COMPONENT_KEYS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "GENERATE": 2, "MASKSHIFT": 1}
PLACEMENT_KEYS = {"PLACED", "FIXED", "COVER"}
SPECIAL_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP"}
WIRING = {"ROUTED", "FIXED", "COVER"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "PINS", "PINPROPERTIES", "BLOCKAGES", "REGIONS",
                    "GROUPS", "FILLS", "SLOTS", "STYLES", "SCANCHAINS", "TECHNOLOGY", "EXTENSION"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
              "NAMESCASESENSITIVE", "HISTORY"}


class Unreadable(Exception):
    pass


# ============================================================================
# DEF reading
# ============================================================================
class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.vias = {}
        self.grid = collections.Counter()
        self.grid_attributes = {}
        self.net_pins = {}
        self.ports = {}
        self.read()
        self.pin_net = {}
        for net, pins in self.net_pins.items():
            for pin in pins:
                self.pin_net[pin] = net

    def fail(self, number, text):
        raise Unreadable(f"{self.path}:{number}: unparsed: {text[:160]}")

    def read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            raise Unreadable(f"{self.path}: {error.strerror}") from None
        section = None
        statement, start = [], 0
        ended = False
        with handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                if section is None:
                    word = text.split()[0]
                    if word in ("COMPONENTS", "SPECIALNETS", "NETS", "VIAS"):
                        section = word
                    elif word in SKIPPED_SECTIONS and text.endswith(";"):
                        section = "skip " + word
                    elif word == "END" and text == "END DESIGN":
                        ended = True
                    elif word in STATEMENTS:
                        if word == "UNITS":
                            match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                            if not match:
                                self.fail(number, text)
                            self.units = int(match.group(1))
                    else:
                        self.fail(number, text)
                    continue
                if text.startswith("END "):
                    name = text.split()[1]
                    if section.split()[-1] != name or statement:
                        self.fail(number, text)
                    section = None
                    continue
                if section.startswith("skip"):
                    continue
                if not statement:
                    if not text.startswith("- "):
                        self.fail(number, text)
                    start = number
                statement.extend(text.split())
                if statement[-1] == ";" or text.endswith(";"):
                    if statement[-1] != ";":
                        statement[-1] = statement[-1][:-1]
                        statement.append(";")
                    try:
                        getattr(self, "read_" + section.lower())(statement, start)
                    except (IndexError, ValueError):
                        self.fail(start, " ".join(statement))
                    statement = []
        if section is not None or not ended:
            raise Unreadable(f"{self.path}: ends inside {section or 'the design'}")
        if self.units is None or not self.components or not self.net_pins:
            raise Unreadable(f"{self.path}: no units, components or nets")

    def read_vias(self, tokens, number):
        self.vias[tokens[1]] = " ".join(tokens[2:])

    def read_components(self, tokens, number):
        if len(tokens) < 4:
            self.fail(number, " ".join(tokens))
        name, master = tokens[1], tokens[2]
        place, at = None, 3
        while tokens[at] != ";":
            if tokens[at] != "+":
                self.fail(number, " ".join(tokens))
            key = tokens[at + 1]
            if key in PLACEMENT_KEYS:
                point = tokens[at + 2:at + 7]
                if len(point) < 5 or point[0] != "(" or point[3] != ")":
                    self.fail(number, " ".join(tokens))
                try:
                    place = (key, int(point[1]), int(point[2]), point[4])
                except ValueError:
                    self.fail(number, " ".join(tokens))
                at += 7
            elif key == "UNPLACED":
                place = ("UNPLACED", None, None, None)
                at += 2
            elif key in COMPONENT_KEYS:
                at += 2 + COMPONENT_KEYS[key]
            else:
                self.fail(number, " ".join(tokens))
        if place is None:
            self.fail(number, " ".join(tokens))
        self.components[name] = (master, place)

    def read_specialnets(self, tokens, number):
        net = tokens[1]
        at = 2
        while tokens[at] == "(":
            at += 4 if tokens[at + 3] == ")" else self.fail(number, " ".join(tokens))
        attributes = []
        wiring = False
        shape = None
        while tokens[at] != ";":
            word = tokens[at]
            if word == "NEW" and wiring:
                shape = self.add_shape(net, shape)
                shape = [tokens[at + 1], tokens[at + 2]]
                at += 3
            elif word == "+" and tokens[at + 1] in WIRING:
                shape = self.add_shape(net, shape)
                shape = [tokens[at + 2], tokens[at + 3]]
                wiring = True
                at += 4
            elif word == "+" and tokens[at + 1] in ("SHAPE", "MASK", "STYLE") and shape is not None:
                shape += tokens[at + 1:at + 3]
                at += 3
            elif word == "+" and tokens[at + 1] in SPECIAL_ATTRIBUTES:
                shape = self.add_shape(net, shape)
                wiring = False
                attributes.append(" ".join(tokens[at + 1:at + 3]))
                at += 3
            elif word == "+" and tokens[at + 1] in ("RECT", "POLYGON"):
                shape = self.add_shape(net, shape)
                wiring = False
                end = at + 3
                while end < len(tokens) and tokens[end] not in ("+", ";"):
                    end += 1
                self.grid[(net, tuple(tokens[at + 1:end]))] += 1
                at = end
            elif word == "(" and shape is not None:
                close = tokens.index(")", at) if ")" in tokens[at:at + 5] else self.fail(number, " ".join(tokens))
                inner = tokens[at + 1:close]
                last = self.last_point(shape)
                if len(inner) not in (2, 3) or ("*" in inner[:2] and last is None):
                    self.fail(number, " ".join(tokens))
                x = last[0] if inner[0] == "*" else inner[0]
                y = last[1] if inner[1] == "*" else inner[1]
                if not re.fullmatch(r"-?\d+", str(x)) or not re.fullmatch(r"-?\d+", str(y)):
                    self.fail(number, " ".join(tokens))
                shape.append(("pt", int(x), int(y)) + tuple(inner[2:]))
                at = close + 1
            elif shape is not None and re.fullmatch(r"[A-Za-z_][\w.\[\]$]*", word) and word != "+":
                shape.append(("via", word))
                at += 1
            else:
                self.fail(number, " ".join(tokens))
        self.add_shape(net, shape)
        self.grid_attributes[net] = sorted(attributes)

    @staticmethod
    def last_point(shape):
        for item in reversed(shape):
            if isinstance(item, tuple) and item[0] == "pt":
                return item[1], item[2]
        return None

    def add_shape(self, net, shape):
        if shape:
            self.grid[(net, tuple(shape))] += 1
        return None

    def read_nets(self, tokens, number):
        net = tokens[1]
        pins = []
        at = 2
        while tokens[at] == "(":
            close = tokens.index(")", at)
            group = tokens[at + 1:close]
            if len(group) == 4 and group[2:] == ["+", "SYNTHESIZED"]:
                group = group[:2]
            if len(group) != 2:
                self.fail(number, " ".join(tokens))
            if group[0] == "PIN":
                self.ports[group[1]] = net
            pins.append((group[0], group[1]))
            at = close + 1
        if tokens[at] not in ("+", ";"):
            self.fail(number, " ".join(tokens))
        self.net_pins[net] = pins

    def master(self, instance):
        return self.components[instance][0]

    def is_macro(self, instance):
        return not KIT_CELL.search(self.master(instance))


def sha1(path):
    with open(path, "rb") as handle:
        return hashlib.sha1(handle.read()).hexdigest()[:8]


def microns(layout, value):
    return value / layout.units


# ============================================================================
# Scan chains
# ============================================================================
def loads(layout, net):
    found = []
    for owner, pin in layout.net_pins.get(net, []):
        if owner == "PIN":
            if pin.startswith("scan_out"):
                found.append(("port", pin))
            continue
        if owner not in layout.components:
            continue
        master = layout.master(owner)
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", owner))
        elif layout.is_macro(owner) and re.fullmatch(r"scan_in\[\d+\]", pin):
            found.append(("block", (owner, pin)))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            found.append(("stage", owner))
    return found


# A chain runs from scan_in[k] through buffers and inverters to an SI pin, out
# of that flop's QN, through a block's scan_in[j] and scan_out[j], and so on
# to scan_out[k].
def trace(layout):
    chains, errors = {}, []
    indices = sorted(int(re.search(r"\d+", port).group()) for port in layout.ports if re.fullmatch(r"scan_in\[\d+\]", port))
    if not indices:
        errors.append("no scan_in ports")
    for index in indices:
        net = layout.ports[f"scan_in[{index}]"]
        members = []
        end = None
        for _ in range(100000):
            frontier, found = [net], []
            for _depth in range(16):
                next_frontier = []
                for current in frontier:
                    for kind, item in loads(layout, current):
                        if kind == "stage":
                            next_frontier.append(layout.pin_net.get((item, "Y")))
                        else:
                            found.append((kind, item))
                frontier = [entry for entry in next_frontier if entry]
                if not frontier:
                    break
            if len(found) != 1:
                errors.append(f"chain {index}: {len(found)} scan loads after {len(members)} elements")
                break
            kind, item = found[0]
            if kind == "port":
                end = item
                break
            if kind == "block":
                instance, pin = item
                block_index = int(re.search(r"\d+", pin).group())
                members.append(("block", instance, block_index))
                net = layout.pin_net.get((instance, f"scan_out[{block_index}]"))
            else:
                members.append(("flop", item))
                net = layout.pin_net.get((item, "QN"))
            if net is None:
                errors.append(f"chain {index}: output of {members[-1][1]} is unconnected")
                break
        if end != f"scan_out[{index}]":
            if end is not None:
                errors.append(f"chain {index}: ends at {end}")
            continue
        chains[index] = members
    return chains, errors


def chain_length(layout, members, block_chains):
    length = 0
    for member in members:
        if member[0] == "flop":
            length += 1
        else:
            key = f"{layout.master(member[1])}:{member[2]}"
            if key not in block_chains:
                return None
            length += block_chains[key]
    return length


# ============================================================================
# Comparison
# ============================================================================
def via_cut(layout, name):
    match = re.search(r"\+ LAYERS \S+ (\S+) \S+", layout.vias.get(name, ""))
    if match:
        return match.group(1)
    cuts = re.findall(r"\+ RECT (V\d+)", layout.vias.get(name, ""))
    return cuts[0] if cuts else None


def held_by_command(layout, shape, layers):
    """A grid shape on a layer that the sign-off command's frozen table holds."""
    if shape[0] == "RECT":
        return shape[1] in layers
    if shape[0] in layers:
        return True
    vias = [item[1] for item in shape if isinstance(item, tuple) and item[0] == "via"]
    return shape[1] == "0" and bool(vias) and all(via_cut(layout, via) in layers for via in vias)


def compare(level, base_path, eco_path, block_chains_base, block_chains_eco, out, command_layers=()):
    base = Layout(base_path)
    eco = Layout(eco_path)
    misses = []
    print(f"eco_check {level}: base {base_path} sha1 {sha1(base_path)}, eco {eco_path} sha1 {sha1(eco_path)}")
    if base.units != eco.units:
        raise Unreadable(f"units differ: {base.units} and {eco.units} a micron")

    # Layers that the sign-off command holds are left to it
    if command_layers:
        for layout in (base, eco):
            held = [key for key in layout.grid if held_by_command(layout, key[1], command_layers)]
            for key in held:
                del layout.grid[key]
        print(f"grid: shapes on {', '.join(sorted(command_layers))} left to the sign-off command's frozen layers")

    # Power grid shapes
    missing = base.grid - eco.grid
    added = eco.grid - base.grid
    nets = sorted({net for net, _shape in base.grid})
    via_names = {item[1] for _net, shape in base.grid for item in shape if isinstance(item, tuple) and item[0] == "via"}
    changed_vias = sorted(name for name in via_names if base.vias.get(name) != eco.vias.get(name))
    changed_attributes = sorted(net for net in base.grid_attributes if base.grid_attributes[net] != eco.grid_attributes.get(net))
    print(f"grid: {sum(base.grid.values())} shapes compared on {', '.join(nets)}: "
          f"{sum(missing.values())} missing, {sum(added.values())} added; "
          f"{len(via_names)} via definitions compared, {len(changed_vias)} changed")
    for (net, shape), count in list(missing.items())[:10]:
        misses.append(f"grid shape of {net} missing: {shape_text(shape)}")
    for (net, shape), count in list(added.items())[:10]:
        misses.append(f"grid shape of {net} added: {shape_text(shape)}")
    misses += [f"grid via definition {name} changed" for name in changed_vias]
    misses += [f"grid net {net} attributes changed" for net in changed_attributes]
    if not base.grid:
        misses.append("the base has no special net shapes")

    # Macros
    macros = sorted(name for name in base.components if base.is_macro(name))
    moved_macros = [name for name in macros if eco.components.get(name) != base.components[name]]
    added_macros = sorted(name for name in eco.components if eco.is_macro(name) and name not in base.components)
    print(f"macros: {len(macros)} compared ({', '.join(sorted({base.master(name) for name in macros}))}), "
          f"{len(moved_macros)} moved or changed, {len(added_macros)} added")
    for name in moved_macros:
        misses.append(f"macro {name}: {fmt_place(base.components[name])} in the base, "
                      f"{fmt_place(eco.components[name]) if name in eco.components else 'missing'} in the ECO")
    misses += [f"macro {name} added" for name in added_macros]
    if not macros:
        misses.append("the base has no macro")

    # Existing cells
    counted = [name for name in base.components if name not in macros and not PHYSICAL.match(base.master(name))]
    moved = [name for name in counted if name in eco.components and eco.components[name][1][1:] != base.components[name][1][1:]]
    restated = [name for name in counted if name in eco.components and eco.components[name][1][0] != base.components[name][1][0]]
    resized = [name for name in counted if name in eco.components and eco.master(name) != base.master(name)]
    removed = [name for name in counted if name not in eco.components]
    new = [name for name in eco.components if name not in base.components and not PHYSICAL.match(eco.master(name))]
    fill_base = sum(1 for name in base.components if PHYSICAL.match(base.master(name)))
    fill_eco = sum(1 for name in eco.components if PHYSICAL.match(eco.master(name)))
    print(f"cells: {len(counted)} existing cells compared, {len(moved)} moved (limit {MOVE_LIMIT}), "
          f"{len(resized)} resized, {len(removed)} removed, {len(new)} added, {len(restated)} with another status; "
          f"fill and decap {fill_base} in the base, {fill_eco} in the ECO")
    if len(moved) > MOVE_LIMIT:
        misses.append(f"{len(moved)} existing cells moved, more than {MOVE_LIMIT}")
    removed_flops = [name for name in removed if FLOP.match(base.master(name))]
    misses += [f"flip-flop {name} removed" for name in removed_flops[:10]]

    # New flip-flops: clock leaf and scan chain
    chains_base, errors_base = trace(base)
    chains_eco, errors_eco = trace(eco)
    misses += [f"base scan: {error}" for error in errors_base]
    misses += [f"ECO scan: {error}" for error in errors_eco]
    place_of_flop = {}
    for index, members in chains_eco.items():
        position = 0
        for member in members:
            if member[0] == "flop":
                position += 1
                place_of_flop[member[1]] = (index, position)
            else:
                position += block_chains_eco.get(f"{eco.master(member[1])}:{member[2]}", 0)
    new_flops = sorted(name for name in new if FLOP.match(eco.master(name)))
    sinks_base = clock_sinks(base)
    for name in new_flops:
        net = eco.pin_net.get((name, "CLK"))
        chain = place_of_flop.get(name)
        text = f"new flop {name} ({eco.master(name)})"
        if net is None:
            misses.append(f"{text}: clock pin unconnected")
            continue
        driver_base = driver(base, net)
        driver_eco = driver(eco, net)
        if net not in base.net_pins or not sinks_base.get(net):
            misses.append(f"{text}: clock net {net} is no clock leaf net of the base")
        elif driver_base is None or driver_base != driver_eco:
            misses.append(f"{text}: clock net {net} driven by {driver_eco} in the ECO, {driver_base} in the base")
        distance = nearest(eco, name, sinks_base.get(net, []))
        print(f"{text}: clock net {net} (driver {driver_eco}, {len(sinks_base.get(net, []))} sinks in the base, "
              f"nearest {distance}), chain {chain[0] if chain else 'none'} position {chain[1] if chain else '-'}")
        if not SCAN_FLOP.match(eco.master(name)):
            misses.append(f"{text}: not a scan flip-flop")
        elif chain is None:
            misses.append(f"{text}: on no scan chain")

    # Every scan flip-flop of the ECO on a chain
    scan_flops = [name for name in eco.components if SCAN_FLOP.match(eco.master(name))]
    off_chain = [name for name in scan_flops if name not in place_of_flop]
    print(f"scan: {len(chains_base)} chains in the base, {len(chains_eco)} in the ECO; "
          f"{len(scan_flops) - len(off_chain)} of {len(scan_flops)} scan flip-flops of this level on chains")
    misses += [f"scan flip-flop {name} on no chain" for name in off_chain[:10]]
    if len(off_chain) > 10:
        misses.append(f"{len(off_chain) - 10} more scan flip-flops on no chain")
    if sorted(chains_base) != sorted(chains_eco):
        misses.append(f"chains {sorted(set(chains_base) ^ set(chains_eco))} traced in one layout only")
    for index in sorted(set(chains_base) | set(chains_eco)):
        before = chain_length(base, chains_base[index], block_chains_base) if index in chains_base else None
        after = chain_length(eco, chains_eco[index], block_chains_eco) if index in chains_eco else None
        if index in chains_base and index in chains_eco and (before is None or after is None):
            misses.append(f"chain {index}: a block on it has no chain figures")
        print(f"chain {index:2d}  base {'-' if before is None else before:>4}  eco {'-' if after is None else after:>4}")

    # Result
    figures = {"level": level, "base": base_path, "eco": eco_path, "grid_shapes": sum(base.grid.values()),
               "grid_missing": sum(missing.values()), "grid_added": sum(added.values()), "macros": len(macros),
               "macros_moved": len(moved_macros), "cells_moved": len(moved), "cells_resized": len(resized),
               "cells_removed": len(removed), "cells_added": len(new), "new_flops": new_flops,
               "chains": {str(index): chain_length(eco, members, block_chains_eco) for index, members in chains_eco.items()},
               "chains_base": {str(index): chain_length(base, members, block_chains_base) for index, members in chains_base.items()},
               "misses": misses}
    if out:
        with open(out, "w") as handle:
            json.dump(figures, handle, indent=1)
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"eco_check {level}: {'PASS' if not misses else 'FAIL'}")
    return not misses


def shape_text(shape):
    words = []
    for item in shape:
        if isinstance(item, tuple):
            words.append(f"({item[1]} {item[2]})" if item[0] == "pt" else item[1])
        else:
            words.append(item)
    return " ".join(words)


def fmt_place(entry):
    master, (status, x, y, orient) = entry
    return f"{master} {status} ({x} {y}) {orient}"


def driver(layout, net):
    for owner, pin in layout.net_pins.get(net, []):
        if owner == "PIN" or pin in ("Y", "GCLK"):
            return f"{owner}/{pin}" if owner != "PIN" else f"port {pin}"
    return None


def clock_sinks(layout):
    sinks = {}
    for net, pins in layout.net_pins.items():
        members = [owner for owner, pin in pins if pin == "CLK" and owner in layout.components
                   and FLOP.match(layout.master(owner))]
        if members:
            sinks[net] = members
    return sinks


def nearest(layout, name, others):
    _master, (_status, x, y, _orient) = layout.components[name]
    best = None
    for other in others:
        if other == name or other not in layout.components:
            continue
        _m, (_s, ox, oy, _o) = layout.components[other]
        distance = math.hypot(ox - x, oy - y)
        best = distance if best is None or distance < best else best
    return "no other sink" if best is None else f"{microns(layout, best):.1f} um"


def read_block_chains(path):
    if not path:
        return {}
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}") from None


# ============================================================================
# Cases made from a base DEF
# ============================================================================
# A synthetic ECO adds one scan flip-flop behind an existing chain flop, on
# that flop's clock leaf net, and moves exactly the limit of cells. A bad ECO
# moves a macro, removes one grid shape and moves one cell more than the
# limit. A bad flop is clocked from the scan enable and left off the chains.
def make_case(kind, base_path, out_path):
    base = Layout(base_path)
    chains, errors = trace(base)
    if errors or not chains:
        raise Unreadable(f"{base_path}: chains cannot be traced for the case: {errors[:3]}")
    cells = [name for name in base.components
             if not base.is_macro(name) and not PHYSICAL.match(base.master(name)) and base.components[name][1][0] == "PLACED"]
    if kind not in ("synthetic", "bad", "bad_flop"):
        raise Unreadable(f"no case '{kind}'")
    moves = set(cells[:{"synthetic": MOVE_LIMIT, "bad": MOVE_LIMIT + 1, "bad_flop": 0}[kind]])
    edits = {"macro": kind == "bad", "grid": kind == "bad"}
    macro = next(name for name in base.components if base.is_macro(name))

    # Stitch point: a chain flop whose output feeds the next flop directly
    previous, following, flop = None, None, "eco_case_flop"
    for members in chains.values():
        flops = [member[1] for member in members if member[0] == "flop"]
        for first, second in zip(flops, flops[1:]):
            if (second, "SI") in base.net_pins.get(base.pin_net[(first, "QN")], []):
                previous, following = first, second
                break
        if previous:
            break
    stitch_net = base.pin_net[(previous, "QN")]
    clock_net = base.pin_net[(previous, "CLK")]
    enable_net = base.pin_net[(previous, "SE")]
    _master, (_status, x, y, orient) = base.components[previous]
    added_flop = kind in ("synthetic", "bad_flop")
    stitched = kind == "synthetic"
    if not stitched:
        stitch_net, clock_net = None, enable_net

    section = None
    with open(base_path) as source, open(out_path, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                if added_flop:
                    line = f"{words[0]} {int(words[1]) + 1} ;\n"
            elif words[:1] == ["SPECIALNETS"]:
                section = "SPECIALNETS"
            elif words[:1] == ["END"]:
                if added_flop and section == "COMPONENTS":
                    target.write(f"    - {flop} SDFHx1_ASAP7_75t_L + PLACED ( {x} {y} ) {orient} ;\n")
                if stitched and section == "NETS":
                    target.write(f"    - eco_case_scan ( {flop} QN ) ( {following} SI ) + USE SIGNAL ;\n")
                section = None
            elif section == "COMPONENTS" and len(words) > 2 and words[1] in moves:
                line = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + 54} ", line, count=1)
            elif section == "COMPONENTS" and edits["macro"] and len(words) > 2 and words[1] == macro:
                line = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + 540} ", line, count=1)
                edits["macro"] = False
            elif section == "SPECIALNETS" and edits["grid"] and words[:1] == ["NEW"]:
                edits["grid"] = False
                continue
            elif section == "NETS" and added_flop and words[:2] in (["-", stitch_net], ["-", clock_net], ["-", enable_net]):
                pins = [pin for net, pin in ((stitch_net, "SI"), (stitch_net, "D"), (clock_net, "CLK"), (enable_net, "SE"))
                        if net == words[1]]
                extra = "".join(f"( {flop} {pin} ) " for pin in pins)
                line = line.replace(f"- {words[1]} ", f"- {words[1]} {extra}", 1)
            if section == "NETS" and stitched:
                line = line.replace(f"( {following} SI ) ", "")
                line = line.replace(f"( {following} SI )\n", "\n")
            target.write(line)
    if kind == "bad" and (edits["macro"] or edits["grid"]):
        raise Unreadable(f"{base_path}: the case lacks a macro or grid edit")
    if kind == "bad":
        detail = f", macro {macro} moved, one grid shape removed"
    else:
        detail = f", {flop} clocked by {clock_net}" + (f" after {previous} on its chain" if stitched else ", on no chain")
    print(f"case {kind}: {out_path} from {base_path}: {len(moves)} cells moved{detail}")


def main():
    if sys.argv[1:2] == ["case"]:
        try:
            make_case(*sys.argv[2:5])
        except (Unreadable, TypeError, StopIteration) as error:
            print(f"FAIL case: {error}")
            sys.exit(1)
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FIGURES",
                        help="chain lengths of a hardened block from this check's figures of its own level")
    parser.add_argument("--out", help="figures as JSON")
    parser.add_argument("--command-layers", default="", metavar="LAYERS",
                        help="comma-separated layers whose grid shapes the sign-off command compares")
    arguments = parser.parse_args()
    block_base, block_eco = {}, {}
    try:
        for entry in arguments.block:
            master, _, path = entry.partition("=")
            figures = read_block_chains(path)
            if figures.get("misses") or "chains" not in figures or "chains_base" not in figures:
                raise Unreadable(f"{path}: no passing chain figures of {master}")
            block_base.update({f"{master}:{index}": length for index, length in figures["chains_base"].items()})
            block_eco.update({f"{master}:{index}": length for index, length in figures["chains"].items()})
        layers = {layer for layer in arguments.command_layers.split(",") if layer}
        passed = compare(arguments.level, arguments.base, arguments.eco, block_base, block_eco, arguments.out, layers)
    except Unreadable as error:
        print(f"FAIL {error}")
        print(f"eco_check {arguments.level}: FAIL")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
