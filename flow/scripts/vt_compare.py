#!/usr/bin/env python3
"""Compares the Vt recovery stage's figures before and after, mode by mode."""
import argparse
import pathlib
import sys

CHECKED = ("setup_ss_ps", "hold_ss_ps", "hold_ff_ps")


def read(path):
    figures = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        key, value = line.split()
        figures[key] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=pathlib.Path)
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    args = parser.parse_args()

    failures = 0
    for mode in ("func", "shift"):
        before = read(args.reports / f"vt_before_{mode}.txt")
        after = read(args.reports / f"vt_after_{mode}.txt")
        for key in sorted(set(before) | set(after)):
            if key not in before or key not in after:
                print(f"FAIL: {mode} {key} missing before or after")
                failures += 1
                continue
            print(f"{mode} {key} {before[key]:g} {after[key]:g}")
            if key in CHECKED:
                margin = args.setup_margin if key.startswith("setup") else args.hold_margin
                floor = min(before[key], margin)
                if after[key] < floor:
                    print(f"FAIL: {mode} {key} {after[key]:g} ps after the stage, below {floor:g} ps", file=sys.stderr)
                    failures += 1
    if failures:
        sys.exit(1)
    print("vt recovery: no mode lost slack below its margin or its figure before the stage")


if __name__ == "__main__":
    main()
