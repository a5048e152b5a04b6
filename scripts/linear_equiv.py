#!/usr/bin/env python3
# ==============================================================================
# linear_equiv.py    register next states of XOR cones, proved over GF(2)
# ==============================================================================

import argparse
import fnmatch
import glob
import sys

import eco_cones

# Cells whose output is an affine function of their inputs over GF(2)
PASS_THROUGH = ("BUFx", "HB1x", "HB2x", "HB3x", "HB4x")
INVERTING = ("INVx",)
PARITY = {"XOR2x": 0, "XNOR2x": 1}


def affine_form(simulation, net, cache):
    """A net as (leaves, constant) with the net the XOR of both; None when
    its cone holds a cell that is not affine."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in cache:
            stack.pop()
            continue
        key = simulation.leaf_key(current)
        if key is not None:
            if key.startswith("const:"):
                cache[current] = (frozenset(), 1 if key.endswith("1") else 0)
            elif key.startswith("pin:") and key.endswith("/QN"):
                cache[current] = (frozenset([key[4:-3] + "/Q"]), 1)
            elif key.startswith("pin:"):
                cache[current] = (frozenset([key[4:]]), 0)
            else:
                cache[current] = (frozenset([key]), 0)
            stack.pop()
            continue
        name, _ = simulation.driver[current]
        master, pins = simulation.netlist.instances[name]
        cell = simulation.cells[master]
        inputs = [simulation.netlist.resolve(pins[p][0]) for p in cell.inputs if p in pins]
        missing = [n for n in inputs if n not in cache]
        if missing:
            stack.extend(missing)
            continue
        if any(cache[n] is None for n in inputs):
            cache[current] = None
        elif master.startswith(PASS_THROUGH) and len(inputs) == 1:
            cache[current] = cache[inputs[0]]
        elif master.startswith(INVERTING) and len(inputs) == 1:
            leaves, constant = cache[inputs[0]]
            cache[current] = (leaves, constant ^ 1)
        elif any(master.startswith(p) for p in PARITY) and len(inputs) == 2:
            invert = next(v for p, v in PARITY.items() if master.startswith(p))
            (a, ca), (b, cb) = cache[inputs[0]], cache[inputs[1]]
            cache[current] = (a ^ b, ca ^ cb ^ invert)
        else:
            cache[current] = None
        stack.pop()
    return cache[net]


def d_pins(simulation, patterns):
    found = {}
    for (inst, pin), net in simulation.endpoints.items():
        if pin == "D" and any(fnmatch.fnmatchcase(inst, p) for p in patterns):
            found[inst] = net
    return found


def main():
    parser = argparse.ArgumentParser(description="next states of XOR cones compared over GF(2)")
    parser.add_argument("final", help="netlist of the final block")
    parser.add_argument("reference", help="synthesized netlist to compare with")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--registers", action="append", required=True,
                        help="instance name pattern of the registers to prove, may repeat")
    parser.add_argument("--count", type=int, required=True,
                        help="number of registers that the patterns must match in each netlist")
    args = parser.parse_args()

    final = eco_cones.Netlist(args.final)
    reference = eco_cones.Netlist(args.reference)
    wanted = {m for m, _ in final.instances.values()} | {m for m, _ in reference.instances.values()}
    paths = []
    for pattern in args.liberty:
        paths += sorted(glob.glob(pattern))
    cells = eco_cones.read_liberty(paths, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit("linear_equiv: no Liberty view of %s" % ", ".join(missing))

    final_sim = eco_cones.Simulation(final, cells, 1, 1)
    reference_sim = eco_cones.Simulation(reference, cells, 1, 1)
    final_d = d_pins(final_sim, args.registers)
    reference_d = d_pins(reference_sim, args.registers)
    failures = 0
    for label, found in (("final", final_d), ("reference", reference_d)):
        if len(found) != args.count:
            print("FAIL  %s netlist: %d registers match, %d expected"
                  % (label, len(found), args.count))
            failures += 1

    final_cache = {}
    reference_cache = {}
    for inst in sorted(set(final_d) | set(reference_d)):
        if inst not in final_d or inst not in reference_d:
            print("FAIL  %s: in one netlist only" % inst)
            failures += 1
            continue
        a = affine_form(final_sim, final_d[inst], final_cache)
        b = affine_form(reference_sim, reference_d[inst], reference_cache)
        if a is None or b is None:
            print("FAIL  %s: a cell that is not XOR, XNOR, inverter or buffer in the cone" % inst)
            failures += 1
        elif a != b:
            print("FAIL  %s: differs (%d and %d leaves, %d not shared)"
                  % (inst, len(a[0]), len(b[0]), len(a[0] ^ b[0])))
            failures += 1
        else:
            print("PASS  %s: XOR of the same %d leaves, constant %d" % (inst, len(a[0]), a[1]))
    print("linear_equiv: %s, %d registers compared"
          % ("FAIL" if failures else "PASS", len(set(final_d) | set(reference_d))))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
