#!/usr/bin/env python3
"""Parasitics of the nets that cross a band's edge, stitched whole.

usage: stitch_spef.py TOP_SPEF BAND_SPEF OUT_SPEF

Flat timing reads each band's SPEF under its instance path and the top's
SPEF beside it. A net that crosses a band's edge is then two networks:
the band's stretch from its port buffer to the band pin, and the top's
route from the pin to the loads. OpenSTA keeps one network for each net
of the hierarchy, under the top's name, and a band output's driver is not
on the top's half: it was timed with pin capacitance alone, 0.019 pF
where the route adds 0.26 pF at fast, and hold on the band response
registers read up to 0.29 ns worse than the top's own run with the
band's views (run R30).

This script writes one network for each such net, the top's route and
the stretch of every band pin on it joined at the pin, under the top's
net name. Flat timing reads it after the other SPEFs, so that it replaces
the top's half. Coupling capacitance is written as capacitance to ground
at its own node, as OpenSTA times it.
"""

import re
import sys
from collections import defaultdict


def fail(message):
    print(f"stitch_spef: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def read_spef(path, wanted):
    """Header lines, name map, and the D_NET blocks that wanted(conn) keeps."""
    header = {}
    names = {}
    nets = {}
    section = "header"
    block = None
    with open(path) as spef:
        for line in spef:
            line = line.rstrip("\n")
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "map"
                    continue
                match = re.match(r"^\*(\w+)\s+(.*)$", line)
                if match:
                    header[match.group(1)] = match.group(2)
                continue
            if section == "map":
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    section = "nets"
                else:
                    parts = line.split()
                    if len(parts) == 2 and parts[0].startswith("*"):
                        names[parts[0]] = parts[1]
                    continue
            if line.startswith("*D_NET"):
                parts = line.split()
                block = {"name": parts[1], "conn": [], "cap": [], "res": []}
                part = None
                continue
            if block is None:
                continue
            if line.startswith("*CONN"):
                part = "conn"
            elif line.startswith("*CAP"):
                part = "cap"
            elif line.startswith("*RES"):
                part = "res"
            elif line.startswith("*END"):
                if wanted(block["conn"]):
                    nets[block["name"]] = block
                block = None
            elif line.strip():
                block[part].append(line.split())
    if "C_UNIT" not in header or "R_UNIT" not in header:
        fail(f"{path} has no *C_UNIT or *R_UNIT line")
    return header, names, nets


def resolve(names, token):
    """A name-mapped token spelled out: *12:A to inst:A, *7 to its name."""
    head, sep, tail = token.partition(":")
    if head.startswith("*"):
        if head not in names:
            fail(f"token {token} is not in the name map")
        head = names[head]
    return head + sep + tail


class Network:
    """One stitched net: nodes with ground capacitance and resistors."""

    def __init__(self, name):
        self.name = name
        self.conn = []
        self.caps = defaultdict(float)
        self.res = []
        self.internal = {}

    def node(self, key):
        if key not in self.internal:
            self.internal[key] = f"{self.name}:{len(self.internal) + 1}"
        return self.internal[key]

    def add(self, block, rename):
        """Adds a block's capacitance and resistors, its nodes renamed."""
        for entry in block["cap"]:
            if len(entry) == 3:
                self.caps[rename(entry[1])] += float(entry[2])
            elif len(entry) == 4:
                # Coupling to another net's node counts to ground at ours.
                ours = entry[1] if entry[1] in rename.own else entry[2]
                if ours not in rename.own:
                    fail(f"coupling {' '.join(entry)} in {block['name']} names no node of the net")
                self.caps[rename(ours)] += float(entry[3])
            else:
                fail(f"capacitance line {' '.join(entry)} not understood")
        for entry in block["res"]:
            if len(entry) != 4:
                fail(f"resistance line {' '.join(entry)} not understood")
            self.res.append((rename(entry[1]), rename(entry[2]), float(entry[3])))

    def write(self, out):
        total = sum(self.caps.values())
        out.write(f"*D_NET {self.name} {total:.6g}\n*CONN\n")
        for line in self.conn:
            out.write(line + "\n")
        out.write("*CAP\n")
        for index, (node, value) in enumerate(sorted(self.caps.items()), 1):
            out.write(f"{index} {node} {value:.6g}\n")
        out.write("*RES\n")
        for index, (a, b, value) in enumerate(self.res, 1):
            out.write(f"{index} {a} {b} {value:.6g}\n")
        out.write("*END\n\n")


class Renamer:
    """Maps one block's node tokens to the stitched net's node names."""

    def __init__(self, network, block, names, pins, prefix):
        self.network = network
        self.block = block
        self.names = names
        self.pins = pins
        self.prefix = prefix
        own = set()
        for entry in block["conn"]:
            own.add(entry[1])
        self.conn_tokens = set(own)
        net = block["name"]
        for part in ("cap", "res"):
            for entry in block[part]:
                for token in entry[1:-1]:
                    if token.partition(":")[0] == net:
                        own.add(token)
        self.own = own

    def __call__(self, token):
        if token in self.pins:
            return self.pins[token]
        if token in self.conn_tokens:
            return self.prefix + resolve(self.names, token)
        return self.network.node((id(self.block), token))


def main():
    if len(sys.argv) != 4:
        fail("usage: stitch_spef.py TOP_SPEF BAND_SPEF OUT_SPEF")
    top_path, band_path, out_path = sys.argv[1:]

    top_header, top_names, top_nets = read_spef(
        top_path, lambda conn: any(len(e) >= 5 and e[0] == "*I" and e[-1] == "chm_band" for e in conn))
    band_header, band_names, band_nets = read_spef(
        band_path, lambda conn: any(e[0] == "*P" for e in conn))
    for unit in ("C_UNIT", "R_UNIT", "T_UNIT", "DIVIDER", "DELIMITER"):
        if top_header.get(unit) != band_header.get(unit):
            fail(f"*{unit} differs: top {top_header.get(unit)}, band {band_header.get(unit)}")
    if top_header["DIVIDER"] != "/" or top_header["DELIMITER"] != ":":
        fail("the script expects the divider / and the delimiter :")

    # The band's port nets by port name.
    port_net = {}
    for block in band_nets.values():
        ports = [e for e in block["conn"] if e[0] == "*P"]
        for entry in ports:
            name = resolve(band_names, entry[1])
            if name in port_net:
                fail(f"band port {name} on two nets")
            port_net[name] = (block, entry[2], len(ports))

    stitched = 0
    joins = 0
    unjoined = []
    with open(out_path, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "chm_top"\n*DATE ""\n*VENDOR ""\n'
                  '*PROGRAM "stitch_spef.py"\n*VERSION ""\n')
        out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n')
        for unit in ("T_UNIT", "C_UNIT", "R_UNIT", "L_UNIT"):
            if unit in top_header:
                out.write(f"*{unit} {top_header[unit]}\n")
        out.write("\n")
        for top_block in top_nets.values():
            # Band pins whose port has a net inside the band are joined. A
            # port without one (held by a tie cell inside, or unread) keeps
            # its pin in the top's network as it was.
            band_pins = []
            for entry in top_block["conn"]:
                if entry[0] == "*I" and entry[-1] == "chm_band":
                    inst, _, pin = resolve(top_names, entry[1]).partition(":")
                    if pin not in port_net:
                        unjoined.append(f"{inst}/{pin}")
                        continue
                    band_pins.append((entry[1], inst, pin, entry[2]))
            if not band_pins:
                continue
            name = resolve(top_names, top_block["name"])
            network = Network(name)
            # Each band pin becomes an inner node where the two halves meet.
            junction = {}
            for token, inst, pin, _ in band_pins:
                junction[token] = network.node(("junction", token))
            for entry in top_block["conn"]:
                if entry[1] in junction:
                    continue
                network.conn.append(" ".join([entry[0], resolve(top_names, entry[1])] + entry[2:]))
            network.add(top_block, Renamer(network, top_block, top_names, junction, ""))
            for token, inst, pin, _ in band_pins:
                block, _, count = port_net[pin]
                if count != 1:
                    fail(f"band port net {block['name']} joins {count} ports")
                for entry in block["conn"]:
                    if entry[0] == "*P":
                        continue
                    network.conn.append(" ".join([entry[0], f"{inst}/{resolve(band_names, entry[1])}"] + entry[2:]))
                port_token = next(e[1] for e in block["conn"] if e[0] == "*P")
                network.add(block, Renamer(network, block, band_names, {port_token: junction[token]}, f"{inst}/"))
                joins += 1
            network.write(out)
            stitched += 1
    print(f"stitch_spef: {stitched} nets stitched at {joins} band pins into {out_path}")
    print(f"stitch_spef: {len(unjoined)} band pins without a port net in the band's SPEF kept as pins: "
          + " ".join(sorted(set(p.partition("/")[2] for p in unjoined))))
    if stitched == 0:
        fail("no net of the top reaches a band pin")


if __name__ == "__main__":
    main()
