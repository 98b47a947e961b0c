#!/usr/bin/env python3
"""Compares the slack of port to register paths on the top's netlist and on its timing view."""
import sys

TOLERANCE_PS = 5.0


def read(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            port, setup, hold = line.split()
            slacks[port] = (float(setup), float(hold))
    return slacks


netlist = read(sys.argv[1])
model = read(sys.argv[2])
failures = 0
if not netlist or set(netlist) != set(model):
    print("FAIL: the two sessions timed different ports")
    sys.exit(1)
print(f"{'port':<18} {'setup netlist':>14} {'setup view':>11} {'hold netlist':>13} {'hold view':>10}")
for port in netlist:
    (setup_a, hold_a), (setup_b, hold_b) = netlist[port], model[port]
    print(f"{port:<18} {setup_a:14.2f} {setup_b:11.2f} {hold_a:13.2f} {hold_b:10.2f}")
    for kind, a, b in (("setup", setup_a, setup_b), ("hold", hold_a, hold_b)):
        if abs(a - b) > TOLERANCE_PS:
            print(f"FAIL: {port} {kind} differs by {abs(a - b):.2f} ps, more than {TOLERANCE_PS} ps")
            failures += 1
if failures:
    sys.exit(1)
print(f"pass: the top's timing view is within {TOLERANCE_PS} ps of its netlist on {len(netlist)} ports")
