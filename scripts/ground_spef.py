#!/usr/bin/env python3
"""Writes a copy of a SPEF file in which every coupling capacitance is grounded
at the node of the net that lists it.

Flat timing reads each tile's extraction with read_spef -path. OpenSTA then
counts only part of the coupling capacitance of the tile's nets: on run
stc_core-17's layout, the net from w_out_data[84] of tile (3,1) to tile (3,2)
had 6.8 fF of wire in flat timing, against 12.8 fF inside tile (3,1) alone
(5.1 fF grounded and 7.6 fF coupled) plus 0.8 fF at the top and 0.3 fF inside
tile (3,2). A SPEF read without -path has its coupling grounded at full value
by OpenSTA, as in the sign-off runs of each level, and the grounded copy gives
the flat reading the same: 13.9 fF on that net.

A coupling line "k node node value" in a net's *CAP section becomes
"k node value" with the one node that belongs to the net: a pin or port named
in the net's *CONN section, or an inner node named after the net. Any other
coupling line stops the script, as does a file with no net.
"""
import argparse
import sys


class SpefError(Exception):
    pass


def ground(source, target):
    net = None
    section = None
    connections = set()
    nets = 0
    moved = 0
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, start=1):
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise SpefError(f"{source} line {number}: a *D_NET line without name and total")
                net = fields[1]
                section = None
                nets += 1
            elif line.startswith("*CONN"):
                section = "conn"
                connections = set()
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*INDUC", "*END")):
                section = None
            elif section == "conn":
                fields = line.split()
                if len(fields) >= 2 and fields[0] in ("*I", "*P"):
                    connections.add(fields[1])
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    own = [node for node in fields[1:3]
                           if node in connections or node.rsplit(":", 1)[0] == net]
                    if len(own) != 1:
                        raise SpefError(f"{source} line {number}: net {net} has {len(own)} of the nodes of "
                                        f"its coupling capacitance {fields[1]} {fields[2]}, not one")
                    line = f"{fields[0]} {own[0]} {fields[3]}\n"
                    moved += 1
                elif len(fields) not in (0, 3):
                    raise SpefError(f"{source} line {number}: unparsed capacitance line: {line.strip()}")
            writer.write(line)
    if not nets:
        raise SpefError(f"{source} holds no net")
    return nets, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    try:
        nets, moved = ground(arguments.source, arguments.target)
    except (SpefError, OSError) as error:
        print(f"ground_spef: {error}", file=sys.stderr)
        return 1
    print(f"ground_spef: {arguments.target}: {moved} coupling capacitances of {nets} nets grounded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
