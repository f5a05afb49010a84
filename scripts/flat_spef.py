#!/usr/bin/env python3
# ============================================================================
# flat_spef.py : slice and top parasitics joined into one flat SPEF
# ============================================================================
"""Usage: flat_spef.py SLICE_SPEF TOP_SPEF OUT_SPEF

Each net that crosses a slice boundary becomes one net under the top's
name. The slice's part hangs on the top's part at a node that stands for
the slice pin, so that the driver sees the whole wire and every load.
Nets inside a slice are copied once per slice instance.
"""

import re
import sys

SLICE_PATTERN = re.compile(r"^u_slice[0-9]+$")

# Junction node ids sit above every extracted node id
JUNCTION_BASE = 900_000_000
PIECE_BASE = 100_000_000


class Spef:
    """One SPEF file: names, ports and nets with their raw sections."""

    def __init__(self, path):
        self.path = path
        self.names = {}
        self.ports = []
        self.nets = []
        self.header = []
        self.divider = "/"
        self.delimiter = ":"
        self.read()

    def read(self):
        section = "header"
        net = None
        with open(self.path) as handle:
            for line in handle:
                text = line.rstrip("\n")
                if not text.strip():
                    continue
                if text.startswith("*D_NET"):
                    fields = text.split()
                    net = {"name": self.name(fields[1]), "cap": float(fields[2]),
                           "conn": [], "caps": [], "res": []}
                    self.nets.append(net)
                    section = "net"
                    continue
                if text.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                if text.startswith("*PORTS"):
                    section = "ports"
                    continue
                if section == "header":
                    if text.startswith("*DIVIDER"):
                        self.divider = text.split()[1]
                    elif text.startswith("*DELIMITER"):
                        self.delimiter = text.split()[1]
                    self.header.append(text)
                elif section == "names":
                    index, name = text.split(None, 1)
                    self.names[index] = name.strip()
                elif section == "ports":
                    self.ports.append(text.split())
                elif section == "net":
                    if text.startswith("*CONN"):
                        part = net["conn"]
                    elif text.startswith("*CAP"):
                        part = net["caps"]
                    elif text.startswith("*RES"):
                        part = net["res"]
                    elif text.startswith("*END"):
                        net = None
                        section = "between"
                    elif text.startswith("*"):
                        if text.startswith(("*P ", "*I ")):
                            part.append(text.split())
                        else:
                            raise ValueError(f"{self.path}: unparsed line '{text}'")
                    else:
                        part.append(text.split())
                elif section == "between":
                    raise ValueError(f"{self.path}: unparsed line '{text}' between nets")
        if self.divider != "/" or self.delimiter != ":":
            raise ValueError(f"{self.path}: divider '{self.divider}' or delimiter '{self.delimiter}' unexpected")

    def name(self, token):
        if token.startswith("*"):
            if token not in self.names:
                raise ValueError(f"{self.path}: name '{token}' not in the name map")
            return self.names[token]
        return token

    def node(self, token):
        """A node as (owner, suffix): owner None for a port."""
        if ":" in token:
            owner, suffix = token.rsplit(":", 1)
            return (self.name(owner), suffix)
        return (None, token)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    slice_spef = Spef(sys.argv[1])
    top_spef = Spef(sys.argv[2])
    out_path = sys.argv[3]

    slice_net_names = {net["name"] for net in slice_spef.nets}

    # Slice nets by the port that they reach
    port_pieces = {}
    for net in slice_spef.nets:
        ports = [entry[1] for entry in net["conn"] if entry[0] == "*P"]
        if len(ports) > 1:
            raise ValueError(f"slice net {net['name']} reaches {len(ports)} ports")
        if ports:
            port_pieces[ports[0]] = net
    port_numbers = {name: index for index, name in enumerate(sorted(port_pieces))}

    # Slice instances and the top net on each of their pins
    instances = sorted({top_spef.name(entry[1].rsplit(":", 1)[0])
                        for net in top_spef.nets for entry in net["conn"]
                        if entry[0] == "*I" and SLICE_PATTERN.match(top_spef.name(entry[1].rsplit(":", 1)[0]))})
    if len(instances) != 4:
        raise ValueError(f"{len(instances)} slice instances in the top's parasitics, 4 expected")
    slot = {name: index for index, name in enumerate(instances)}
    joined = {}
    for net in top_spef.nets:
        for entry in net["conn"]:
            if entry[0] != "*I":
                continue
            owner, pin = top_spef.node(entry[1])
            if owner in slot:
                if pin not in port_pieces:
                    raise ValueError(f"top net {net['name']} reaches {owner}/{pin}, which no slice net reaches")
                joined[(owner, pin)] = net["name"]

    # Final names of slice nets and nodes
    def slice_net_name(instance, net_name, piece_port):
        if piece_port is not None and (instance, piece_port) in joined:
            return joined[(instance, piece_port)]
        return f"{instance}/{net_name}"

    piece_of_net = {net["name"]: port for port, net in port_pieces.items()}

    def junction(instance, port):
        return JUNCTION_BASE + slot[instance] * 10_000 + port_numbers[port]

    def slice_node(instance, token):
        owner, suffix = slice_spef.node(token)
        if owner is None:
            port = suffix
            if port not in port_pieces:
                raise ValueError(f"slice node '{token}' is neither a pin, a net node nor a port")
            final = slice_net_name(instance, port_pieces[port]["name"], port)
            return f"{final}:{junction(instance, port)}"
        if owner in slice_net_names and suffix.isdigit():
            port = piece_of_net.get(owner)
            final = slice_net_name(instance, owner, port)
            if port is not None and (instance, port) in joined:
                offset = PIECE_BASE * (slot[instance] + 1)
                return f"{final}:{offset + int(suffix)}"
            return f"{final}:{suffix}"
        return f"{instance}/{owner}:{suffix}"

    def top_node(token):
        owner, suffix = top_spef.node(token)
        if owner is None:
            return suffix
        if owner in slot:
            return f"{joined[(owner, suffix)]}:{junction(owner, suffix)}"
        return f"{owner}:{suffix}"

    with open(out_path, "w") as out:
        for line in top_spef.header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for port in top_spef.ports:
            out.write(" ".join(port) + "\n")

        def write_net(name, cap, conn, caps, res):
            out.write(f"\n*D_NET {name} {cap:.6g}\n*CONN\n")
            for entry in conn:
                out.write(" ".join(entry) + "\n")
            out.write("*CAP\n")
            for number, entry in enumerate(caps, 1):
                out.write(f"{number} {' '.join(entry)}\n")
            out.write("*RES\n")
            for number, entry in enumerate(res, 1):
                out.write(f"{number} {' '.join(entry)}\n")
            out.write("*END\n")

        def slice_parts(instance, net):
            conn = []
            for entry in net["conn"]:
                if entry[0] == "*P":
                    continue
                conn.append(["*I", slice_node(instance, entry[1])] + entry[2:])
            caps = [[slice_node(instance, token) for token in entry[1:-1]] + [entry[-1]]
                    for entry in net["caps"]]
            res = [[slice_node(instance, entry[1]), slice_node(instance, entry[2]), entry[3]]
                   for entry in net["res"]]
            return conn, caps, res

        # Top nets, with the slice part of each boundary net
        for net in top_spef.nets:
            conn = []
            caps = [[top_node(token) for token in entry[1:-1]] + [entry[-1]] for entry in net["caps"]]
            res = [[top_node(entry[1]), top_node(entry[2]), entry[3]] for entry in net["res"]]
            cap = net["cap"]
            for entry in net["conn"]:
                owner, pin = top_spef.node(entry[1])
                if entry[0] == "*I" and owner in slot:
                    piece = port_pieces[pin]
                    piece_conn, piece_caps, piece_res = slice_parts(owner, piece)
                    conn += piece_conn
                    caps += piece_caps
                    res += piece_res
                    cap += piece["cap"]
                    continue
                conn.append([entry[0], top_node(entry[1])] + entry[2:])
            write_net(net["name"], cap, conn, caps, res)

        # Nets inside each slice
        for instance in instances:
            for net in slice_spef.nets:
                port = piece_of_net.get(net["name"])
                if port is not None and (instance, port) in joined:
                    continue
                conn, caps, res = slice_parts(instance, net)
                write_net(slice_net_name(instance, net["name"], port), net["cap"], conn, caps, res)

    unjoined = sum(1 for instance in instances for port in port_pieces if (instance, port) not in joined)
    print(f"flat_spef: {len(top_spef.nets)} top nets, {len(joined)} of them joined to a slice net, "
          f"{len(slice_spef.nets)} slice nets in each of {len(instances)} slices, "
          f"{unjoined} slice port nets without a top net")


if __name__ == "__main__":
    main()
