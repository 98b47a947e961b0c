#!/usr/bin/env python3
"""Error study of the tile arithmetic: raw column areas from the RTL against the exact cell areas."""

import argparse
import os
import random
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

from run_tile import bin_of, random_records, warp  # noqa: E402
from tile import ONE, ROW_HEIGHT, edge_integrals, tile_entries  # noqa: E402

AREA_ONE = 1 << 13  # raw area units per cell
LIMIT = 2.0 ** -11  # the specification's bound before truncation


def cases(rng, count):
    """Random bins with steep, shallow, thin and clipped pieces and random offsets."""
    result = []
    for index in range(count):
        kind = index % 4
        if kind == 0:
            records = random_records(rng, 40, 30, 1.0)
        elif kind == 1:
            records = random_records(rng, 40, 30, 6.0)
        elif kind == 2:
            records = random_records(rng, 60, 4, 0.2, thin=True)
        else:
            records = random_records(rng, 40, 60, 20.0)
        angle = rng.uniform(-3.0, 3.0)
        offset = rng.randrange(-8 * 4096, 8 * 4096 + 1)
        words = bin_of(records, warp(angle))[:250]
        result.append(dict(words=words, offset=offset))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=8)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "tile", "area_error"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    rng = random.Random(args.seed)
    studied = cases(rng, args.cases)

    lines = []
    for index, case in enumerate(studied):
        words_file = os.path.join(work, f"case{index}.hex")
        with open(words_file, "w") as handle:
            for word in case["words"]:
                handle.write(f"{word:032x}\n")
        out_file = os.path.join(work, f"out{index}.txt")
        lines.append(f"{words_file} {len(case['words'])} 512 {case['offset'] & 0x1FFFF:05x} 0 0 {out_file}\n")
    list_file = os.path.join(work, "cases.txt")
    with open(list_file, "w") as handle:
        handle.writelines(lines)

    # BUILD AND RUN
    sim_dir = os.path.join(work, "obj")
    sources = [os.path.join(HERE, "tile_tb.sv"), os.path.join(HERE, "icg_model.sv"),
               os.path.join(ROOT, "rtl", "common", "rast_clock_gate.sv")]
    sources += sorted(os.path.join(ROOT, "rtl", "tile", name) for name in os.listdir(os.path.join(ROOT, "rtl", "tile"))
                      if name.endswith(".sv"))
    build = ["verilator", "--binary", "-j", str(args.jobs), "--top-module", "tile_tb", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-O3", "--Mdir", sim_dir, "-o", "tile_tb"] + sources
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        print("FAIL build")
        return 1
    areas_file = os.path.join(work, "areas.txt")
    result = subprocess.run([os.path.join(sim_dir, "tile_tb"), f"+list={list_file}", f"+seed={args.seed}",
                             f"+areas={areas_file}"], capture_output=True, text=True, timeout=3600)
    if result.returncode != 0 or "ERRORS 0" not in result.stdout:
        print(result.stdout.strip())
        print("FAIL bench")
        return 1

    # EXACT AREAS
    exact = []
    row_counts = []
    for case in studied:
        entries, _ = tile_entries(case["words"])
        if not entries:
            continue
        rows_used, counts = np.unique([entry[0] for entry in entries], return_counts=True)
        row_counts.extend(int(count) for count in counts)
        table = np.array([entry[1:] for entry in entries], dtype=np.int64)
        shift = 16 * case["offset"]
        columns = np.arange(64, dtype=np.float64)
        rows = table[:, 4] / ROW_HEIGHT
        right = edge_integrals((table[:, 2] - shift) / ONE, (table[:, 3] - shift) / ONE, rows, columns)
        left = edge_integrals((table[:, 0] - shift) / ONE, (table[:, 1] - shift) / ONE, rows, columns)
        exact.append(right - left)
    exact = np.concatenate(exact)

    # RAW AREAS
    # The raw area is kept modulo 2 and read in -1/2 .. 3/2; an empty column
    # gives code 0 whatever its raw area.
    with open(areas_file) as handle:
        records = [line.split() for line in handle if line.strip()]
    if len(records) != len(exact):
        print(f"FAIL {len(records)} entries from the bench, {len(exact)} from the model")
        return 1
    empty = np.array([[(int(record[0], 16) >> c) & 1 for c in range(64)] for record in records], dtype=bool)
    raw = np.array([[int(value, 16) for value in record[1:]] for record in records], dtype=np.float64) / AREA_ONE
    raw = np.where(raw >= 1.5, raw - 2.0, raw)

    # A run written back can pass a word admitted early for the same row, so
    # the entries of a row are matched to the model's by their areas.
    order = np.arange(len(exact))
    start = 0
    for row_count in row_counts:
        free = list(range(start, start + row_count))
        for index in range(start, start + row_count):
            misfit = [np.max(np.abs(np.where(empty[index], exact[k], raw[index] - exact[k]))) for k in free]
            order[index] = free.pop(int(np.argmin(misfit)))
        start += row_count
    exact = exact[order]
    error = np.where(empty, 0.0, raw - exact)
    worst = np.unravel_index(np.argmax(np.abs(error)), error.shape)
    empty_bad = np.sum(empty & (exact > 2.0 ** -11))

    print(f"entries {len(exact)}, cells {int(np.sum(~empty))} not empty")
    print(f"max error {np.max(np.abs(error)):.3e} cell = {np.max(np.abs(error)) / LIMIT:.3f} x 2^-11 "
          f"(entry {worst[0]}, column {worst[1]}, exact {exact[worst]:.6f})")
    print(f"mean error {np.mean(error[~empty]):.3e}, rms {np.sqrt(np.mean(error[~empty] ** 2)):.3e}")
    print(f"empty columns with an exact area above 2^-11: {empty_bad}")
    ok = np.max(np.abs(error)) < LIMIT and empty_bad == 0
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
