#!/usr/bin/env python3
"""Print the nets of a SPEF whose pins its resistors do not all join, as names on one line; an empty line where
there are none. Stops with an error on a file that holds no net or no name map.

usage: open_nets.py SPEF
"""
import re
import sys

text = open(sys.argv[1]).read()
if "*NAME_MAP" not in text or "*D_NET " not in text:
    sys.exit(f"open_nets: {sys.argv[1]} holds no name map or no net")
names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*NAME_MAP", 1)[1].split("*PORTS", 1)[0], re.M))
open_nets = []
nets = 0
for block in text.split("*D_NET ")[1:]:
    nets += 1
    head, _, body = block.partition("\n")
    net = head.split()[0]
    pins = re.findall(r"^\*[IP] (\S+) ", body.split("*CAP", 1)[0], re.M)
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    resistors = body.split("*RES", 1)[1].split("*END", 1)[0] if "*RES" in body else ""
    for line in resistors.strip().splitlines():
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"open_nets: net {net}: unreadable resistor line '{line}'")
        parent[root(fields[1])] = root(fields[2])
    if len(pins) > 1 and len({root(pin) for pin in pins}) > 1:
        open_nets.append(names.get(net, net))
print(" ".join(open_nets))
print(f"open_nets: {nets} nets read, {len(open_nets)} with pins not joined", file=sys.stderr)
