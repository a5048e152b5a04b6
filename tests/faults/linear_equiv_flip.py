#!/usr/bin/env python3
# ==============================================================================
# linear_equiv_flip.py    a copy of a netlist with one XOR turned XNOR
# ==============================================================================

import glob
import re
import sys

sys.path.insert(0, "scripts")
import eco_cones

source, register, target = sys.argv[1:4]
netlist = eco_cones.Netlist(source)
masters = {m for m, _ in netlist.instances.values()}
paths = []
for pattern in sys.argv[4:]:
    paths += sorted(glob.glob(pattern))
cells = eco_cones.read_liberty(paths, masters)
simulation = eco_cones.Simulation(netlist, cells, 1, 1)

# The parity gate nearest to the register's D pin
net = simulation.endpoints[(register, "D")]
while True:
    name, _ = simulation.driver[net]
    master, pins = netlist.instances[name]
    if "XOR2" in master or "XNOR2" in master:
        break
    net = netlist.resolve(pins[cells[master].inputs[0]][0])
flipped = master.replace("XNOR2", "XOR2") if "XNOR2" in master else master.replace("XOR2", "XNOR2")

text = open(source).read()
escaped = "\\" + name + " " if not re.match(r"^\w+$", name) else name + " "
pattern = re.compile(r"\b" + re.escape(master) + r"(\s+)" + re.escape(escaped.rstrip()) + r"(\s)")
text, count = pattern.subn(flipped + r"\1" + escaped.rstrip().replace("\\", "\\\\") + r"\2", text, count=1)
if count != 1:
    sys.exit("linear_equiv_flip: instance %s not found in %s" % (name, source))
open(target, "w").write(text)
print("linear_equiv_flip: %s %s turned %s" % (name, master, flipped))
