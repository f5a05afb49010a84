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
SALT = [""]


def set_salt(salt):
    """Another stimulus: every source and bus takes new values."""
    SALT[0] = salt
    BUS_FILLS.clear()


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
        choice = random.Random(SALT[0] + bus).getrandbits(WIDTH // BLOCK)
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
    generator = random.Random(SALT[0] + repr(key))
    uniform = generator.getrandbits(WIDTH)
    flips = generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
    fill = bus_fill(bus)
    return (uniform & UNIFORM_BLOCKS) | (fill & FILL_BLOCKS) | ((fill ^ flips) & FLIP_BLOCKS)


def signatures(netlist, macros, zero_keys=()):
    """Values of every net. Registers named in zero_keys hold 0."""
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
                    key = register_key(cell)
                    state = 0 if key in zero_keys else source_value(("register", key))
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
# Patch by splicing
# ============================================================================
# With its new flip-flops held at 0 the ECO netlist does what the base does,
# so that each changed function has a base net that it replaces. Splicing a
# new net in front of that base net's loads keeps every gate behind it, with
# its buffering and repair, and the patch is the new logic alone. Splices are
# taken from the new flip-flops outwards and kept where they mend sinks and
# spoil none; sinks left over take a copy of their ECO cone.
def rich(value):
    ones = bin(value).count("1")
    return 16 <= ones <= WIDTH - 16


def net_levels(netlist, macros):
    """Logic depth of each net from registers, macros and ports."""
    memo = {}

    def level(net):
        if net in memo:
            return memo[net]
        memo[net] = 0
        cell = netlist.driver.get(net, ("", ""))[0]
        if not cell or is_register(netlist.cells[cell]) or netlist.cells[cell] in macros:
            result = 0
        else:
            result = 1 + max([level(netlist.pins[cell][p]) for p in input_pins(netlist, cell)] or [0])
        memo[net] = result
        return result

    for net in list(netlist.driver) + list(netlist.loads):
        level(net)
    return memo


def is_logic(netlist, cell, macros):
    return cell != "" and not is_register(netlist.cells[cell]) and netlist.cells[cell] not in macros


def sink_key(netlist, cell, pin, macros):
    if cell == "":
        return ("", pin)
    master = netlist.cells[cell]
    if is_register(master):
        return (register_key(cell), pin)
    if master in macros:
        return (cell, pin)
    return None


def evaluate_cell(netlist, cell, pin, value):
    master = netlist.cells[cell]
    inputs = {p: value(n) for p, n in netlist.pins[cell].items() if not is_output(master, p, DIRECTIONS)}
    return eval(FUNCTIONS[(master, pin)], {}, {"v": inputs}) & MASK


def build_patch_splice(base, eco, macros, kept_ports=()):
    import heapq

    hasher = Hasher()
    base_registers = {register_key(c): c for c, m in base.cells.items() if is_register(m)}
    eco_registers = {register_key(c): c for c, m in eco.cells.items() if is_register(m)}
    new_registers = sorted(eco_registers[k] for k in eco_registers if k not in base_registers)
    new_keys = {register_key(c) for c in new_registers}
    removed_registers = sorted(base_registers[k] for k in base_registers if k not in eco_registers)

    base_value = signatures(base, macros)
    eco_value = signatures(eco, macros)
    eco_zero = signatures(eco, macros, new_keys)
    base_ids = match_keys(hasher.ids(base, macros), base_value, supports(base, macros))
    eco_ids = match_keys(hasher.ids(eco, macros), eco_value, supports(eco, macros))
    base_level = net_levels(base, macros)
    eco_level = net_levels(eco, macros)

    def kept(key):
        return key[0] == "" and any(fnmatch.fnmatchcase(key[1], p) for p in kept_ports)

    base_sinks = sinks(base, macros)
    eco_sinks = sinks(eco, macros)
    checked = {}
    for key, net in eco_sinks.items():
        if kept(key) or key[0] in new_keys:
            continue
        if key not in base_sinks:
            raise SystemExit("eco_patch: sink %s/%s has no base counterpart" % key)
        checked[key] = eco_value[net]
    changed = sorted(k for k in checked if base_ids[base_sinks[k]] != eco_ids[eco_sinks[k]])
    changed += sorted(k for k in eco_sinks if k[0] in new_keys)

    # Values of the base as patched so far, and the load pins moved to new
    # nets with the value that each now sees
    patched = dict(base_value)
    moved = {}

    def pin_value(cell, pin, values, moves):
        if (cell, pin) in moves:
            return moves[(cell, pin)]
        if (cell, pin) in moved:
            return moved[(cell, pin)]
        net = pin if cell == "" else base.pins[cell][pin]
        return values[net] if net in values else patched.get(net, 0)

    def sink_pin(key):
        return ("", key[1]) if key[0] == "" else (base_registers.get(key[0], key[0]), key[1])

    wrong = {k for k in checked if pin_value(*sink_pin(k), {}, {}) != checked[k]}
    # Sinks whose two functions differ by structure where the values are too
    # poor to tell them apart take a copy of their cone.
    doubtful = {k for k in checked if k not in wrong and base_ids[base_sinks[k]] != eco_ids[eco_sinks[k]]
                and not (rich(base_value[base_sinks[k]]) and rich(checked[k]))}
    wrong_at_start = len(wrong)

    # Base nets that can take a splice: driven by a gate, a register or a
    # macro, not by a buffer, and with a value rich enough to match.
    roots_of = defaultdict(list)
    for net, (cell, _) in base.driver.items():
        if cell == "" or cell in base.aliases or BUFFER.match(base.cells[cell]):
            continue
        if base.cells[cell].startswith("TIE") or not rich(base_value[net]):
            continue
        roots_of[base_value[net]].append(net)

    def movable_loads(net):
        """Load pins that take the new net. A plain buffer that only fans
        the net out is passed through, so that the new gate drives what it
        drove and the buffer, left without loads, is swept; delay cells of
        hold repair stay in front of their loads."""
        result = []
        for cell, pin in base.loads[net]:
            if (cell, pin) in moved:
                continue
            key = sink_key(base, cell, pin, macros)
            if key is not None and (key not in eco_sinks or kept(key)):
                continue          # scan pins and scan outputs stay
            if is_logic(base, cell, macros) and family(base.cells[cell]) == "BUF":
                behind = movable_loads(base.pins[cell]["Y"])
                if behind and len(behind) == len(base.loads[base.pins[cell]["Y"]]):
                    result.extend(behind)
                    continue
            result.append((cell, pin))
        return result

    def propagate(moves):
        """Net values and sink values after the given pins see new values."""
        values = {}
        heap = []
        queued = set()
        touched = []

        def push(pins):
            for cell, pin in pins:
                if is_logic(base, cell, macros):
                    if cell not in queued:
                        queued.add(cell)
                        level = max(base_level[base.pins[cell][p]] for p in output_pins(base, cell))
                        heapq.heappush(heap, (level, cell))
                else:
                    touched.append((cell, pin))

        push(list(moves))
        while heap:
            _, cell = heapq.heappop(heap)
            master = base.cells[cell]
            inputs = {p: pin_value(cell, p, values, moves) for p in input_pins(base, cell)}
            for pin in output_pins(base, cell):
                out = base.pins[cell][pin]
                result = eval(FUNCTIONS[(master, pin)], {}, {"v": inputs}) & MASK
                if result != (values[out] if out in values else patched.get(out)):
                    values[out] = result
                    push([l for l in base.loads[out] if l not in moved])
        sink_values = {}
        for cell, pin in touched:
            key = sink_key(base, cell, pin, macros)
            if key in checked:
                sink_values[key] = pin_value(cell, pin, values, moves)
        return values, sink_values

    candidates = sorted((eco_level[n], n) for n in eco_value
                        if eco_value[n] != eco_zero[n] and rich(eco_zero[n]) and eco_zero[n] in roots_of)
    splices = []
    tried = 0
    for _, net in candidates:
        if not wrong:
            break
        for root in roots_of[eco_zero[net]]:
            loads = movable_loads(root)
            if not loads:
                continue
            tried += 1
            moves = {load: eco_value[net] for load in loads}
            values, sink_values = propagate(moves)
            mended = {k for k, v in sink_values.items() if k in wrong and v == checked[k]}
            spoiled = {k for k, v in sink_values.items() if k not in wrong and v != checked[k]}
            if mended and not spoiled:
                splices.append((root, net, loads))
                patched.update(values)
                moved.update(moves)
                wrong -= mended
                wrong |= {k for k, v in sink_values.items() if v != checked[k]}

    # Nets behind any moved load may not lend their function to new logic:
    # the new logic would loop through them.
    altered = set()
    stack = []
    for root, _, loads in splices:
        for cell, _ in loads:
            if is_logic(base, cell, macros):
                stack.append(cell)
    seen = set()
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for pin in output_pins(base, cell):
            out = base.pins[cell][pin]
            altered.add(out)
            for load, _ in base.loads[out]:
                if is_logic(base, load, macros):
                    stack.append(load)

    base_nets_of = defaultdict(list)
    for net, ident in base_ids.items():
        if net not in base.driver or net in altered:
            continue
        cell = base.driver[net][0]
        if cell in base.aliases:
            continue
        buffered = bool(cell != "" and BUFFER.match(base.cells[cell]))
        base_nets_of[ident].append((buffered, base_level.get(net, 0), net))
    for nets in base_nets_of.values():
        nets.sort()

    def lender(ident):
        for _, _, base_net in base_nets_of.get(ident, []):
            cell, pin = base.driver[base_net]
            return ("port", pin) if cell == "" else ("pin", cell, pin)
        return None

    def reference(net):
        return lender(eco_ids.get(net))

    def complement(net):
        ident = eco_ids.get(net)
        if ident is None or ident[0] != "function":
            return None
        return lender(("function", ident[1] ^ MASK, ident[2]))

    new_gates = {}
    visiting = set()
    inverted = {}

    def copy_cone(net):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in visiting or reference(net) is not None:
                continue
            visiting.add(net)
            if complement(net) is not None:
                inverted[net] = complement(net)
                continue
            if net not in eco.driver:
                raise SystemExit("eco_patch: ECO net %s has no driver" % net)
            cell, _ = eco.driver[net]
            if cell == "":
                raise SystemExit("eco_patch: input %s has no base counterpart" % net)
            master = eco.cells[cell]
            if is_register(master):
                if cell not in new_registers:
                    raise SystemExit("eco_patch: register %s unmatched in the base" % cell)
                continue
            if master in macros:
                raise SystemExit("eco_patch: macro pin %s unmatched in the base" % net)
            new_gates[cell] = master
            stack.extend(eco.pins[cell][p] for p in input_pins(eco, cell))

    def copy_cost(net):
        """Gates that a copy of the net's cone would add, beside those taken."""
        seen = set()
        stack = [net]
        count = 0
        while stack:
            net = stack.pop()
            if net in seen or net in visiting or reference(net) is not None:
                continue
            seen.add(net)
            if complement(net) is not None:
                count += 1
                continue
            cell = eco.driver.get(net, ("", ""))[0]
            if cell == "" or eco.cells[cell] in macros:
                return None
            if is_register(eco.cells[cell]):
                if cell not in new_registers:
                    return None
                continue
            if cell in new_gates:
                continue
            count += 1
            stack.extend(eco.pins[cell][p] for p in input_pins(eco, cell))
        return count

    def fan_in(net, limit=4000):
        result = []
        seen = set()
        stack = [net]
        while stack and len(result) < limit:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            result.append(net)
            cell = eco.driver.get(net, ("", ""))[0]
            if cell and is_logic(eco, cell, macros):
                stack.extend(eco.pins[cell][p] for p in input_pins(eco, cell))
        return result

    # A new function that is the base one joined with a part of the ECO
    # cone by one gate takes that gate and the part, where that is smaller
    # than a copy of the whole cone.
    joins = []
    reconnect = []
    anchors = {}
    for root, net, loads in splices:
        before = set(new_gates)
        joins_before = len(joins)
        whole = copy_cost(net)
        best = None
        base_function = base_value[root]
        for part in fan_in(net)[1:]:
            value = eco_value[part]
            for kind, joined in (("OR2x2_ASAP7_75t_L", base_function | value),
                                 ("AND2x2_ASAP7_75t_L", base_function & value),
                                 ("XOR2x2_ASAP7_75t_L", base_function ^ value)):
                if joined != eco_value[net]:
                    continue
                cost = copy_cost(part)
                if cost is not None and (best is None or cost < best[0]):
                    best = (cost, kind, part)
        # Else two parts joined first by a gate of their own
        pair = None
        if best is None or best[0] > 0:
            costs = []
            for part in fan_in(net)[1:]:
                cost = copy_cost(part)
                if cost is not None and (whole is None or cost < whole):
                    costs.append((cost, part))
            costs = sorted(costs)[:64]
            for i, (cost_x, x) in enumerate(costs):
                for cost_y, y in costs[i + 1:]:
                    cost = cost_x + cost_y + 1
                    if (best is not None and cost >= best[0]) or (pair is not None and cost >= pair[0]):
                        continue
                    vx, vy = eco_value[x], eco_value[y]
                    for inner, part_value in (("AND2x2_ASAP7_75t_L", vx & vy), ("OR2x2_ASAP7_75t_L", vx | vy),
                                              ("XOR2x2_ASAP7_75t_L", vx ^ vy)):
                        for kind, joined in (("OR2x2_ASAP7_75t_L", base_function | part_value),
                                             ("AND2x2_ASAP7_75t_L", base_function & part_value),
                                             ("XOR2x2_ASAP7_75t_L", base_function ^ part_value)):
                            if joined == eco_value[net]:
                                pair = (cost, kind, inner, x, y)
                                break
                        if pair is not None and pair[0] == cost:
                            break
        driver, pin = base.driver[root]
        if pair is not None and (best is None or pair[0] < best[0]) and (whole is None or pair[0] + 1 < whole):
            _, kind, inner, x, y = pair
            name = "join_%d" % len(joins)
            copy_cone(x)
            copy_cone(y)
            joins.append((name + "_part", inner, ("eco", x), y))
            joins.append((name, kind, ("pin", driver, pin), ("join", name + "_part")))
            for load in loads:
                reconnect.append((load, ("join", name)))
        elif best is not None and (whole is None or best[0] + 1 < whole):
            _, kind, part = best
            name = "join_%d" % len(joins)
            copy_cone(part)
            joins.append((name, kind, ("pin", driver, pin), part))
            for load in loads:
                reconnect.append((load, ("join", name)))
        else:
            copy_cone(net)
            for load in loads:
                reconnect.append((load, net))
        # The splice's new gates start beside the root's driver, where the
        # base's wire to the loads began
        if driver != "":
            for gate in set(new_gates) - before:
                anchors.setdefault(gate, driver)
            for join in joins[joins_before:]:
                anchors.setdefault(join[0], driver)
    left = sorted(wrong | doubtful)
    for key in left:
        cell = base_registers.get(key[0], key[0])
        copy_cone(eco_sinks[key])
        reconnect.append(((cell, key[1]), eco_sinks[key]))
    for name in new_registers:
        for pin in input_pins(eco, name):
            copy_cone(eco.pins[name][pin])

    inverters = {}

    def net_ref(net):
        ref = reference(net)
        if ref is not None:
            return ref
        if net in inverted:
            base_ref = inverted[net]
            if base_ref not in inverters:
                inverters[base_ref] = "eco_invert_%d" % len(inverters)
            return ("new", inverters[base_ref] + "_out")
        return ("new", net)

    cells = [(name, new_gates[name]) for name in sorted(new_gates)]
    connections = []
    for name, _ in cells:
        for pin, net in sorted(eco.pins[name].items()):
            connections.append((name, pin, net_ref(net)))
    flops = []
    for name in new_registers:
        flops.append((name, eco.cells[name]))
        for pin, net in sorted(eco.pins[name].items()):
            connections.append((name, pin, net_ref(net)))

    def source(cell, pin):
        if cell == "":
            return ("port", pin, "0")
        net = base.pins[cell][pin]
        flips = 0
        while True:
            driver, driver_pin = base.driver.get(net, ("", net))
            if driver == "":
                return ("port", driver_pin, str(flips))
            kind = family(base.cells[driver])
            if kind not in ("BUF", "INV", "HB1", "HB2", "HB3", "HB4"):
                return ("pin", driver, driver_pin, str(flips))
            flips ^= kind == "INV"
            net = base.pins[driver]["A"]

    def like_sources(cell, pin):
        if cell == "" or cell not in base.cells:
            return [(pin, source(cell, pin))]
        group = re.sub(r"[0-9]+$", "", pin)
        return [(other, source(cell, other)) for other in input_pins(base, cell)
                if re.sub(r"[0-9]+$", "", other) == group]

    def want_ref(want):
        return ("new", want[1] + "_y") if isinstance(want, tuple) else net_ref(want)

    sink_refs = [((cell, pin), want_ref(want), like_sources(cell, pin)) for (cell, pin), want in reconnect]
    for name, kind, first, second in joins:
        cells.append((name, kind))
        connections.append((name, "A", net_ref(first[1]) if first[0] == "eco" else first))
        connections.append((name, "B", want_ref(second)))
        connections.append((name, "Y", ("new", name + "_y")))
    for base_ref, name in sorted(inverters.items(), key=lambda item: item[1]):
        cells.append((name, INVERTER))
        connections.append((name, "A", base_ref))
        connections.append((name, "Y", ("new", name + "_out")))
        if base_ref[0] == "pin":
            anchors[name] = base_ref[1]
    return {
        "cells": cells,
        "flops": flops,
        "connections": connections,
        "sinks": sink_refs,
        "anchors": sorted(anchors.items()),
        "redrive": [],
        "removed_registers": removed_registers,
        "changed": changed,
        "kept": [],
        "splices": [(root, net, len(loads)) for root, net, loads in splices],
        "left": left,
        "notes": ["sinks wrong before the patch  %d" % wrong_at_start,
                  "sinks doubtful by structure   %d" % len(doubtful),
                  "splices tried                 %d" % tried,
                  "splices kept                  %d" % len(splices),
                  "gates that join splices       %d" % len(joins),
                  "sinks left to cone copies     %d" % len(left)],
    }


# ============================================================================
# Check of the patch
# ============================================================================
class Patched:
    """The base netlist with the patch applied, as the layout will hold it."""
    def __init__(self, base, patch):
        self.ports = base.ports
        self.cells = dict(base.cells)
        self.aliases = base.aliases
        self.pins = dict(base.pins)
        self.driver = dict(base.driver)
        self.loads = defaultdict(list)
        for net, loads in base.loads.items():
            self.loads[net] = list(loads)

        def ref_net(ref):
            if ref[0] == "new":
                return "eco::" + ref[1]
            if ref[0] == "port":
                return ref[1]
            return base.pins[ref[1]][ref[2]]

        new_pins = defaultdict(dict)
        # New flip-flops keep their ECO names, so that both netlists give
        # them the same stimulus
        flop_names = {name for name, _ in patch["flops"]}
        for name, master in patch["cells"]:
            self.cells["eco::" + name] = master
        for name, master in patch["flops"]:
            self.cells[name] = master
        for name, pin, ref in patch["connections"]:
            cell = name if name in flop_names else "eco::" + name
            master = self.cells[cell]
            if pin == "CLK" and name in flop_names:
                continue
            if is_output(master, pin, DIRECTIONS) and ref[0] != "new":
                continue
            new_pins[cell][pin] = ref_net(ref)
        for cell, pins in new_pins.items():
            self.pins[cell] = pins
            for pin, net in pins.items():
                if is_output(self.cells[cell], pin, DIRECTIONS):
                    if net in self.driver:
                        raise SystemExit("eco_patch: check: net %s has two drivers" % net)
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))
        for (cell, pin), ref, _ in patch["sinks"]:
            net = ref_net(ref)
            if cell == "":
                # An output port takes the new net as its own
                old = pin
                self.loads[old] = [l for l in self.loads[old] if l != ("", pin)]
                self.port_nets = getattr(self, "port_nets", {})
                self.port_nets[pin] = net
                continue
            old = self.pins[cell][pin]
            self.pins[cell] = dict(self.pins[cell])
            self.pins[cell][pin] = net
            self.loads[old] = [l for l in self.loads[old] if l != (cell, pin)]
            self.loads[net].append((cell, pin))


def check_patch(base, eco, macros, patch, kept_ports, salt="check:"):
    """Simulate the patched base and the ECO netlist with a stimulus of
    their own and compare every sink. Returns the sinks that differ."""
    patched = Patched(base, patch)
    set_salt(salt)
    try:
        patched_value = signatures(patched, macros)
        eco_value = signatures(eco, macros)
    finally:
        set_salt("")
    patched_sinks = sinks(patched, macros)
    for bit, net in getattr(patched, "port_nets", {}).items():
        patched_sinks[("", bit)] = net
    differ = []
    for key, net in sorted(eco_sinks_of(eco, macros).items()):
        if key[0] == "" and any(fnmatch.fnmatchcase(key[1], p) for p in kept_ports):
            continue
        if key[1] == "CLK":
            continue
        own = key
        if own not in patched_sinks:
            differ.append((key, "missing"))
            continue
        if patched_value[patched_sinks[own]] != eco_value[net]:
            differ.append((key, "value"))
    return differ


def eco_sinks_of(eco, macros):
    return sinks(eco, macros)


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
        out.write("}\n\nset eco_anchors {\n")
        for cell, anchor in patch.get("anchors", []):
            out.write("  {%s %s}\n" % (tcl_quote(cell), tcl_quote(anchor)))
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
    ] + patch.get("notes", []) + [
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
    print("\n".join(lines[:lines.index("")]))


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
    parser.add_argument("--method", choices=["splice", "cone"], default="splice",
                        help="splice new nets in front of base nets, or copy each changed sink's cone")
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
    if args.method == "splice":
        patch = build_patch_splice(base, eco, macros, args.keep_port)
    else:
        patch = build_patch(base, eco, macros, available, args.keep_port)
    differ = check_patch(base, eco, macros, patch, args.keep_port)
    patch.setdefault("notes", []).append("sinks that differ on a second stimulus  %d" % len(differ))
    write_tcl(patch, args.tcl, args.base, args.eco)
    write_summary(patch, args.summary, base, eco)
    if differ:
        for key, why in differ[:20]:
            print("eco_patch: check: sink %s/%s differs (%s)" % (key[0] or "port", key[1], why))
        raise SystemExit("eco_patch: the patched base differs from the ECO netlist at %d sinks" % len(differ))
    if args.max_gates and len(patch["cells"]) >= args.max_gates:
        raise SystemExit("eco_patch: %d gates, the limit is under %d" % (len(patch["cells"]), args.max_gates))
    if args.max_flops and len(patch["flops"]) > args.max_flops:
        raise SystemExit("eco_patch: %d flip-flops, the limit is %d" % (len(patch["flops"]), args.max_flops))


if __name__ == "__main__":
    main()
