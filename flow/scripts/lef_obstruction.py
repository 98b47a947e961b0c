#!/usr/bin/env python3
"""Widen every obstruction rectangle of an abstract to one fixed box."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()
    x0, y0, x1, y1 = args.box

    with open(args.lef) as handle:
        lines = handle.readlines()

    # The abstract writer bloats each layer to the box of the block's own
    # shapes, which moves by tens of nm from one route to the next. The top
    # is placed once against this file, so every build must give the same one.
    rect = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
    inside = False
    count = 0
    errors = []
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped == "OBS":
            inside = True
            continue
        if inside and stripped == "END":
            inside = False
            continue
        if not inside or stripped.startswith("LAYER"):
            continue
        match = rect.match(line)
        if not match:
            errors.append(f"line {number + 1}: not a rectangle: {stripped}")
            continue
        left, bottom, right, top = (float(value) for value in match.groups()[1:])
        if left < x0 or bottom < y0 or right > x1 or top > y1:
            errors.append(f"line {number + 1}: {left} {bottom} {right} {top} leaves the box")
        lines[number] = f"{match.group(1)}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;\n"
        count += 1

    if count == 0:
        errors.append("no obstruction rectangle")
    if errors:
        for error in errors:
            print(f"lef_obstruction: {args.lef}: {error}", file=sys.stderr)
        return 1

    with open(args.lef, "w") as handle:
        handle.writelines(lines)
    print(f"lef_obstruction: {count} rectangles set to {x0:g} {y0:g} {x1:g} {y1:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
