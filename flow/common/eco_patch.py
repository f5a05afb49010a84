#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch from base and ECO netlists
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*x")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)[0-9]")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


# ============================================================================
# Views
# ============================================================================
def read_lef_directions(paths):
    """Pin directions of each macro, by bus name, with its width."""
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    match = re.match(r"^(.*)\[(\d+)\]$", pin)
                    name, bit = (match.group(1), int(match.group(2))) if match else (pin, 0)
                    old = directions[macro].get(name, (words[1], 0))
                    directions[macro][name] = (words[1], max(old[1], bit + 1))
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path, directions):
        self.ports = {}          # bit name -> direction
        self.port_order = []
        self.cells = {}          # name -> master
        self.pins = {}           # name -> {pin bit name: net}
        self.driver = {}         # net -> (cell, pin) or ("", port)
        self.loads = defaultdict(list)
        self.widths = {}
        self.aliases = set()
        self.parse(path, directions)

    def expand(self, text):
        text = text.strip()
        if text.startswith("{"):
            bits = []
            for part in split_concat(text[1:-1]):
                bits.extend(self.expand(part))
            return bits
        match = re.match(r"^(\S+)\[(\d+):(\d+)\]$", text)
        if match and not text.startswith("\\"):
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
        if text in self.widths and self.widths[text][0] is not None:
            high, low = self.widths[text]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (text, i) for i in range(high, low + step, step)]
        if text.startswith("\\"):
            text = text[1:].strip()
        return [text]

    def parse(self, path, directions):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
        statements = text.split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if match:
                kind = match.group(1)
                for name in match.group(5).split(","):
                    name = name.strip()
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        self.widths[name] = (high, low)
                        step = -1 if high >= low else 1
                        bits = ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
                    else:
                        self.widths[name] = (None, None)
                        bits = [name.lstrip("\\").strip()]
                    if kind in ("input", "output", "inout"):
                        self.port_order.append(name)
                        for bit in bits:
                            self.ports[bit] = kind
                            if kind == "input":
                                self.driver[bit] = ("", bit)
                continue
            match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if match:
                # An alias of two nets reads as a buffer
                name = "assign_%d" % len(self.cells)
                self.aliases.add(name)
                self.cells[name] = "BUFx2_ASAP7_75t_L"
                source, target = self.expand(match.group(2))[0], self.expand(match.group(1))[0]
                self.pins[name] = {"A": source, "Y": target}
                self.driver[target] = (name, "Y")
                self.loads[source].append((name, "A"))
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match or match.group(1) in ("module", "endmodule"):
                continue
            master, name, body = match.group(1), match.group(2).lstrip("\\").strip(), match.group(3)
            self.cells[name] = master
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", body):
                bits = self.expand(net)
                if len(bits) == 1 and (master not in directions or directions[master].get(pin, ("", 1))[1] <= 1):
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, width - 1 - index)] = bit
            self.pins[name] = pins
            for pin, net in pins.items():
                if net == "":
                    continue
                if is_output(master, pin, directions):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for bit, kind in self.ports.items():
            if kind == "output":
                self.loads[bit].append(("", bit))


def split_concat(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    if current.strip():
        parts.append(current)
    return parts


def is_output(master, pin, directions):
    base = pin.split("[")[0]
    if master in directions and base in directions[master]:
        return directions[master][base][0] == "OUTPUT"
    return base in OUTPUT_PINS


def family(master):
    """Function of a cell without its drive and threshold."""
    name = master.split("_ASAP7")[0]
    return re.sub(r"x[0-9p]+f?$", "", name)


def is_register(master):
    return bool(SEQUENTIAL.match(master))


def register_key(name):
    """Register name without the suffix that tells how synthesis inferred it."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# ============================================================================
# Structural hashing
# ============================================================================
class Hasher:
    def __init__(self):
        self.table = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def ids(self, netlist, macros):
        memo = {}

        def net_id(net):
            if net in memo:
                return memo[net]
            memo[net] = None
            if net not in netlist.driver:
                result = self.intern(("undriven", net))
            else:
                cell, pin = netlist.driver[net]
                if cell == "":
                    result = self.intern(("port", pin))
                else:
                    master = netlist.cells[cell]
                    if is_register(master):
                        result = self.intern(("source", register_key(cell), pin))
                    elif master in macros:
                        result = self.intern(("source", cell, pin))
                    elif master.startswith("TIEHI"):
                        result = self.intern(("const", 1))
                    elif master.startswith("TIELO"):
                        result = self.intern(("const", 0))
                    elif BUFFER.match(master):
                        result = net_id(netlist.pins[cell]["A"])
                    else:
                        inputs = [(p, net_id(n)) for p, n in netlist.pins[cell].items()
                                  if not is_output(master, p, DIRECTIONS)]
                        if None in [i for _, i in inputs]:
                            raise SystemExit("eco_patch: combinational loop at %s" % cell)
                        kind = family(master)
                        if SYMMETRIC.match(kind):
                            inputs = sorted(i for _, i in inputs)
                        else:
                            groups = defaultdict(list)
                            for p, i in inputs:
                                groups[re.sub(r"[0-9]+$", "", p)].append(i)
                            inputs = tuple((g, tuple(sorted(v))) for g, v in sorted(groups.items()))
                        result = self.intern(("gate", kind, tuple(inputs), pin))
            memo[net] = result
            return result

        for net in list(netlist.driver):
            net_id(net)
        for net in list(netlist.loads):
            net_id(net)
        return memo


DIRECTIONS = {}
FUNCTIONS = {}
WIDTH = 32768
INVERTER = "INVx1_ASAP7_75t_L"
MASK = (1 << WIDTH) - 1


# ============================================================================
# Simulation signatures
# ============================================================================
def read_functions(paths):
    """Output functions of the kit's cells, as Python expressions."""
    import gzip
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"v['\1']", text)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    FUNCTIONS[(cell, pin)] = compile(text, cell, "eval")


BLOCK = 64
BUS_FILLS = {}


def block_mask(modes):
    mask = 0
    for block in range(WIDTH // BLOCK):
        if block % 6 in modes:
            mask |= ((1 << BLOCK) - 1) << (BLOCK * block)
    return mask


UNIFORM_BLOCKS = None
FILL_BLOCKS = None
FLIP_BLOCKS = None


def bus_fill(bus):
    """One value for every bit of a bus in each block of patterns."""
    import random
    if bus not in BUS_FILLS:
        choice = random.Random(bus).getrandbits(WIDTH // BLOCK)
        fill = 0
        for block in range(WIDTH // BLOCK):
            if choice >> block & 1:
                fill |= ((1 << BLOCK) - 1) << (BLOCK * block)
        BUS_FILLS[bus] = fill
    return BUS_FILLS[bus]


def source_value(key):
    """Stimulus of one source. Uniform bits alone almost never make two
    buses equal, so that logic behind a compare would look constant; in most
    blocks of patterns every bit of a bus takes the bus's own value, with a
    few bits flipped in some."""
    import random
    global UNIFORM_BLOCKS, FILL_BLOCKS, FLIP_BLOCKS
    if UNIFORM_BLOCKS is None:
        UNIFORM_BLOCKS = block_mask({0, 1, 2})
        FILL_BLOCKS = block_mask({3, 4})
        FLIP_BLOCKS = block_mask({5})
    bus = re.sub(r"\[\d+\]", "", repr(key))
    generator = random.Random(repr(key))
    uniform = generator.getrandbits(WIDTH)
    flips = generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
    fill = bus_fill(bus)
    return (uniform & UNIFORM_BLOCKS) | (fill & FILL_BLOCKS) | ((fill ^ flips) & FLIP_BLOCKS)


def signatures(netlist, macros):
    memo = {}

    def value(net):
        if net in memo:
            return memo[net]
        memo[net] = None
        if net not in netlist.driver:
            result = source_value(("undriven", net))
        else:
            cell, pin = netlist.driver[net]
            if cell == "":
                result = source_value(("port", pin))
            else:
                master = netlist.cells[cell]
                if is_register(master):
                    state = source_value(("register", register_key(cell)))
                    result = state ^ MASK if pin == "QN" else state
                elif master in macros:
                    result = source_value(("macro", cell, pin))
                elif master.startswith("TIEHI"):
                    result = MASK
                elif master.startswith("TIELO"):
                    result = 0
                else:
                    if (master, pin) not in FUNCTIONS:
                        raise SystemExit("eco_patch: no function for %s/%s" % (master, pin))
                    inputs = {p: value(n) for p, n in netlist.pins[cell].items()
                              if not is_output(master, p, DIRECTIONS)}
                    if None in inputs.values():
                        raise SystemExit("eco_patch: combinational loop at %s" % cell)
                    result = eval(FUNCTIONS[(master, pin)], {}, {"v": inputs}) & MASK
        memo[net] = result
        return result

    for net in list(netlist.driver):
        value(net)
    for net in list(netlist.loads):
        value(net)
    return memo


def supports(netlist, macros):
    """Sources that each net depends on. Two functions that differ only
    under a rare condition look alike in simulation, but a new dependence
    (on a new flip-flop, say) still tells them apart."""
    memo = {}
    shared = {}

    def support(net):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        cell, pin = netlist.driver.get(net, (None, None))
        if cell is None:
            result = frozenset([("undriven", net)])
        elif cell == "":
            result = frozenset([("port", pin)])
        elif is_register(netlist.cells[cell]):
            result = frozenset([("register", register_key(cell))])
        elif netlist.cells[cell] in macros:
            result = frozenset([("macro", cell, pin)])
        else:
            result = frozenset().union(*[support(netlist.pins[cell][p]) for p in input_pins(netlist, cell)])
        result = shared.setdefault(result, result)
        memo[net] = result
        return result

    for net in list(netlist.driver) + list(netlist.loads):
        support(net)
    return memo


def match_keys(structure, values, sources):
    """Signature and support of a net where the signature is rich enough to
    trust, else its structure."""
    keys = {}
    for net, ident in structure.items():
        signature = values.get(net)
        ones = bin(signature).count("1") if signature is not None else 0
        if 16 <= ones <= WIDTH - 16:
            keys[net] = ("function", signature, sources.get(net))
        else:
            keys[net] = ("structure", ident)
    return keys


# ============================================================================
# Patch
# ============================================================================
def sinks(netlist, macros):
    """Register, macro and output-port inputs, by a name both netlists share."""
    result = {}
    for cell, master in netlist.cells.items():
        if is_register(master) or master in macros:
            key = register_key(cell) if is_register(master) else cell
            for pin, net in netlist.pins[cell].items():
                if not is_output(master, pin, DIRECTIONS) and net:
                    result[(key, pin)] = net
    for bit, kind in netlist.ports.items():
        if kind == "output":
            result[("", bit)] = bit
    return result


def through_buffers(netlist, net):
    """The net ahead of any chain of buffers that drives this one."""
    while net in netlist.driver and netlist.driver[net][0]:
        cell = netlist.driver[net][0]
        if not BUFFER.match(netlist.cells[cell]):
            break
        net = netlist.pins[cell]["A"]
    return net


def input_pins(netlist, cell):
    master = netlist.cells[cell]
    return sorted(p for p in netlist.pins[cell] if not is_output(master, p, DIRECTIONS))


def output_pins(netlist, cell):
    master = netlist.cells[cell]
    return sorted(p for p in netlist.pins[cell] if is_output(master, p, DIRECTIONS))


def pair_pins(base, cell, base_ids, eco, eco_cell, eco_ids):
    """Input pins of two like gates, paired within each group of equal pins
    so that inputs of the same function meet first."""
    groups = defaultdict(list)
    for pin in input_pins(base, cell):
        groups[re.sub(r"[0-9]+$", "", pin)].append(pin)
    symmetric = SYMMETRIC.match(family(base.cells[cell]))
    if symmetric:
        groups = {"": [p for g in groups.values() for p in g]}
    pairs = []
    for pins in groups.values():
        eco_left = list(pins)
        base_left = []
        for pin in pins:
            ident = base_ids[base.pins[cell][pin]]
            match = next((e for e in eco_left if eco_ids[eco.pins[eco_cell][e]] == ident), None)
            if match is None:
                base_left.append(pin)
            else:
                eco_left.remove(match)
                pairs.append((pin, match))
        pairs.extend(zip(base_left, eco_left))
    return pairs


def build_patch(base, eco, macros, available=None, kept_ports=()):
    def present(cell):
        if cell == "":
            return True
        return cell not in base.aliases and (available is None or cell in available)

    hasher = Hasher()
    base_ids = match_keys(hasher.ids(base, macros), signatures(base, macros), supports(base, macros))
    eco_ids = match_keys(hasher.ids(eco, macros), signatures(eco, macros), supports(eco, macros))

    # The base nets of each function; drivers that are not buffers first
    base_nets_of = defaultdict(list)
    for net, ident in base_ids.items():
        if net not in base.driver:
            continue
        cell = base.driver[net][0]
        if not present(cell):
            continue
        buffered = bool(cell != "" and BUFFER.match(base.cells[cell]))
        base_nets_of[ident].append((buffered, net))
    for nets in base_nets_of.values():
        nets.sort()

    base_sinks = sinks(base, macros)
    eco_sinks = sinks(eco, macros)
    base_registers = {register_key(c): c for c, m in base.cells.items() if is_register(m)}
    eco_registers = {register_key(c): c for c, m in eco.cells.items() if is_register(m)}
    new_registers = sorted(eco_registers[k] for k in eco_registers if k not in base_registers)
    new_keys = {register_key(c) for c in new_registers}
    removed_registers = sorted(base_registers[k] for k in base_registers if k not in eco_registers)

    changed = []
    for key, net in sorted(eco_sinks.items()):
        if key[0] == "" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in kept_ports):
            continue
        if key[0] in new_keys:
            changed.append(key)
        elif key not in base_sinks:
            raise SystemExit("eco_patch: sink %s/%s has no base counterpart" % key)
        elif base_ids[base_sinks[key]] != eco_ids[net]:
            changed.append(key)

    # Each load pin of a base net may want an ECO function in place of the
    # base one. A gate whose output is wanted as a like gate of the ECO
    # netlist is kept, and the wants pass to its inputs; elsewhere the net is
    # driven anew, or its wanting pins are reconnected.
    wants = defaultdict(dict)
    for key in changed:
        if key[0] in new_keys:
            continue
        cell = base_registers.get(key[0], key[0])
        wants[base_sinks[key]][(cell, key[1])] = eco_sinks[key]

    cone = set()
    stack = [base_sinks[k] for k in changed if k[0] not in new_keys]
    while stack:
        net = stack.pop()
        cell = base.driver.get(net, ("", ""))[0]
        if not cell or cell in cone or is_register(base.cells[cell]) or base.cells[cell] in macros:
            continue
        cone.add(cell)
        stack.extend(base.pins[cell][p] for p in input_pins(base, cell))

    pending = {}
    for cell in cone:
        count = 0
        for pin in output_pins(base, cell):
            count += sum(1 for load, _ in base.loads[base.pins[cell][pin]] if load in cone)
        pending[cell] = count
    ready = [c for c in cone if pending[c] == 0]
    redrive = []
    reconnect = []
    walked = set()
    while ready:
        cell = ready.pop()
        outputs = output_pins(base, cell)
        for output in outputs:
            net = base.pins[cell][output]
            loads = base.loads[net]
            wanted = [wants[net].get(load) for load in loads]
            targets = {eco_ids[w] for w in wanted if w is not None}
            if not targets:
                continue
            target = min(w for w in wanted if w is not None)
            eco_net = through_buffers(eco, target)
            eco_cell = eco.driver.get(eco_net, ("", ""))[0]
            base_master = base.cells[cell]
            like = (present(cell) and len(outputs) == 1 and len(targets) == 1 and None not in wanted and eco_cell
                    and not is_register(eco.cells[eco_cell]) and eco.cells[eco_cell] not in macros)
            if like and BUFFER.match(base_master):
                walked.add(cell)
                inner = base.pins[cell]["A"]
                if base_ids[inner] != eco_ids[target]:
                    wants[inner][(cell, "A")] = target
            elif like and family(base_master) == family(eco.cells[eco_cell]) \
                    and input_pins(base, cell) == input_pins(eco, eco_cell) \
                    and output_pins(eco, eco_cell) == outputs:
                walked.add(cell)
                for pin, eco_pin in pair_pins(base, cell, base_ids, eco, eco_cell, eco_ids):
                    inner = base.pins[cell][pin]
                    eco_inner = eco.pins[eco_cell][eco_pin]
                    if base_ids[inner] != eco_ids[eco_inner]:
                        wants[inner][(cell, pin)] = eco_inner
            elif present(cell) and None not in wanted and len(targets) == 1:
                redrive.append((cell, output, target))
            else:
                for load, want in zip(loads, wanted):
                    if want is not None:
                        reconnect.append((load, want))
        for pin in input_pins(base, cell):
            driver = base.driver.get(base.pins[cell][pin], ("", ""))[0]
            if driver in pending:
                pending[driver] -= 1
                if pending[driver] == 0:
                    ready.append(driver)

    # Wants that reach a net outside the cone: ports, registers, macros
    for net, pins in wants.items():
        cell = base.driver.get(net, ("", ""))[0]
        if cell in cone:
            continue
        for load, want in pins.items():
            reconnect.append((load, want))

    new_gates = {}
    visiting = set()

    # A base net that the patch drives anew, or whose gate it keeps on a
    # changed path, no longer has its base function to lend.
    altered = {base.pins[cell][pin] for cell in walked for pin in output_pins(base, cell)}
    altered |= {base.pins[cell][pin] for cell, pin, _ in redrive}

    def lender(ident):
        for _, base_net in base_nets_of.get(ident, []):
            if base_net not in altered:
                cell, pin = base.driver[base_net]
                return ("port", pin) if cell == "" else ("pin", cell, pin)
        return None

    def reference(net):
        """A base driver for a net whose function the base has, else None."""
        return lender(eco_ids.get(net))

    inverted = {}

    def complement(net):
        ident = eco_ids.get(net)
        if ident is None or ident[0] != "function":
            return None
        return lender(("function", ident[1] ^ MASK, ident[2]))

    def copy_cone(net):
        if net in visiting or reference(net) is not None:
            return
        visiting.add(net)
        if complement(net) is not None:
            inverted[net] = complement(net)
            return
        if net not in eco.driver:
            raise SystemExit("eco_patch: ECO net %s has no driver" % net)
        cell, _ = eco.driver[net]
        if cell == "":
            raise SystemExit("eco_patch: input %s has no base counterpart" % net)
        master = eco.cells[cell]
        if is_register(master):
            if cell not in new_registers:
                raise SystemExit("eco_patch: register %s unmatched in the base" % cell)
            return
        new_gates[cell] = master
        for pin in input_pins(eco, cell):
            copy_cone(eco.pins[cell][pin])

    for _, _, target in redrive:
        copy_cone(target)
    for _, target in reconnect:
        copy_cone(target)
    for name in new_registers:
        for pin in input_pins(eco, name):
            copy_cone(eco.pins[name][pin])

    # A function whose complement the base has takes an inverter on that net
    inverters = {}

    def net_ref(net):
        ref = reference(net)
        if ref is not None:
            return ref
        if net in inverted:
            base_ref = inverted[net]
            if base_ref not in inverters:
                name = "eco_invert_%d" % len(inverters)
                inverters[base_ref] = name
            return ("new", inverters[base_ref] + "_out")
        return ("new", net)

    cells = [(name, new_gates[name]) for name in sorted(new_gates)]
    connections = []
    for name, master in cells:
        for pin, net in sorted(eco.pins[name].items()):
            connections.append((name, pin, net_ref(net)))
    flops = []
    for name in new_registers:
        flops.append((name, eco.cells[name]))
        for pin, net in sorted(eco.pins[name].items()):
            connections.append((name, pin, net_ref(net)))
    def source(cell, pin):
        """First driver of a load pin's base net that is neither a buffer
        nor an inverter, with the count of inverters on the way, mod 2."""
        if cell == "":
            return ("port", pin, "0")
        net = base.pins[cell][pin]
        inverted = 0
        while True:
            driver, driver_pin = base.driver.get(net, ("", net))
            if driver == "":
                return ("port", driver_pin, str(inverted))
            kind = family(base.cells[driver])
            if kind not in ("BUF", "INV", "HB1", "HB2", "HB3", "HB4"):
                return ("pin", driver, driver_pin, str(inverted))
            inverted ^= kind == "INV"
            net = base.pins[driver]["A"]

    def like_sources(cell, pin):
        """Base drivers of the pin and of its like pins, by pin."""
        if cell == "" or cell not in base.cells:
            return [(pin, source(cell, pin))]
        group = re.sub(r"[0-9]+$", "", pin)
        return [(other, source(cell, other)) for other in input_pins(base, cell)
                if re.sub(r"[0-9]+$", "", other) == group]

    walked_loads = [((cell, pin), net_ref(want), like_sources(cell, pin)) for (cell, pin), want in reconnect]
    redrive_refs = [((cell, pin), net_ref(target)) for cell, pin, target in redrive]
    for base_ref, name in sorted(inverters.items(), key=lambda item: item[1]):
        cells.append((name, INVERTER))
        connections.append((name, "A", base_ref))
        connections.append((name, "Y", ("new", name + "_out")))
    return {
        "cells": cells,
        "flops": flops,
        "connections": connections,
        "sinks": walked_loads,
        "redrive": redrive_refs,
        "removed_registers": removed_registers,
        "changed": changed,
        "kept": sorted(walked),
    }


# ============================================================================
# Output
# ============================================================================
def tcl_quote(text):
    return "{" + text + "}"


def ref_text(ref):
    return "{" + " ".join(tcl_quote(part) for part in ref) + "}"


def write_tcl(patch, path, base_path, eco_path):
    with open(path, "w") as out:
        out.write("# Generated by flow/common/eco_patch.py from\n# %s and\n# %s\n\n" % (base_path, eco_path))
        out.write("set eco_cells {\n")
        for name, master in patch["cells"]:
            out.write("  {%s %s}\n" % (tcl_quote(name), master))
        out.write("}\n\nset eco_flops {\n")
        for name, master in patch["flops"]:
            out.write("  {%s %s}\n" % (tcl_quote(name), master))
        out.write("}\n\nset eco_connections {\n")
        for cell, pin, ref in patch["connections"]:
            out.write("  {%s %s %s}\n" % (tcl_quote(cell), tcl_quote(pin), ref_text(ref)))
        out.write("}\n\nset eco_sinks {\n")
        for (cell, pin), ref, old in patch["sinks"]:
            likes = " ".join("{%s %s}" % (tcl_quote(p), ref_text(r)) for p, r in old)
            out.write("  {%s %s %s {%s}}\n" % (tcl_quote(cell), tcl_quote(pin), ref_text(ref), likes))
        out.write("}\n\nset eco_redrive {\n")
        for (cell, pin), ref in patch["redrive"]:
            out.write("  {%s %s %s}\n" % (tcl_quote(cell), tcl_quote(pin), ref_text(ref)))
        out.write("}\n")


def write_summary(patch, path, base, eco):
    new_nets = {ref[1] for _, _, ref in patch["connections"] if ref[0] == "new"}
    lines = [
        "%-36s %8d" % ("base cells", len(base.cells)),
        "%-36s %8d" % ("ECO cells", len(eco.cells)),
        "%-36s %8d" % ("gates added", len(patch["cells"])),
        "%-36s %8d" % ("flip-flops added", len(patch["flops"])),
        "%-36s %8d" % ("registers removed", len(patch["removed_registers"])),
        "%-36s %8d" % ("pins reconnected", len(patch["sinks"])),
        "%-36s %8d" % ("nets driven anew", len(patch["redrive"])),
        "%-36s %8d" % ("sinks changed", len(patch["changed"])),
        "%-36s %8d" % ("base gates kept on the path", len(patch["kept"])),
        "%-36s %8d" % ("new nets", len(new_nets)),
        "",
        "Gates added by master:",
    ]
    counts = defaultdict(int)
    for _, master in patch["cells"]:
        counts[master] += 1
    for master in sorted(counts):
        lines.append("  %-34s %8d" % (master, counts[master]))
    lines.append("")
    lines.append("Flip-flops added:")
    for name, master in patch["flops"]:
        lines.append("  %s (%s)" % (name, master))
    lines.append("")
    lines.append("Registers removed:")
    for name in patch["removed_registers"]:
        lines.append("  %s" % name)
    lines.append("")
    lines.append("Pins reconnected:")
    for (cell, pin), ref, _ in patch["sinks"]:
        lines.append("  %s %s <- %s" % (cell or "port", pin, " ".join(ref)))
    lines.append("")
    lines.append("Nets driven anew (by their base driver):")
    for (cell, pin), ref in patch["redrive"]:
        lines.append("  %s %s <- %s" % (cell, pin, " ".join(ref)))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))


def main():
    parser = argparse.ArgumentParser(description="Patch from a base and an ECO netlist")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--available", help="instances of the routed base, one a line")
    parser.add_argument("--keep-port", action="append", default=[],
                        help="output ports that the layout drives on its own (scan outputs)")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--max-gates", type=int, default=0)
    parser.add_argument("--max-flops", type=int, default=0)
    args = parser.parse_args()

    DIRECTIONS.update(read_lef_directions(args.lef))
    read_functions(args.lib)
    macros = set(args.macro)
    base = Netlist(args.base, DIRECTIONS)
    eco = Netlist(args.eco, DIRECTIONS)
    if sorted(base.ports) != sorted(eco.ports):
        raise SystemExit("eco_patch: the ports of the two netlists differ")
    available = None
    if args.available:
        with open(args.available) as names:
            available = {line.strip() for line in names if line.strip()}
    patch = build_patch(base, eco, macros, available, args.keep_port)
    write_tcl(patch, args.tcl, args.base, args.eco)
    write_summary(patch, args.summary, base, eco)
    if args.max_gates and len(patch["cells"]) >= args.max_gates:
        raise SystemExit("eco_patch: %d gates, the limit is under %d" % (len(patch["cells"]), args.max_gates))
    if args.max_flops and len(patch["flops"]) > args.max_flops:
        raise SystemExit("eco_patch: %d flip-flops, the limit is %d" % (len(patch["flops"]), args.max_flops))


if __name__ == "__main__":
    main()
