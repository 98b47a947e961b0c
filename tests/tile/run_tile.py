#!/usr/bin/env python3
"""Unit bench of rast_tile: builds bins, runs the Verilator bench and checks every fragment against the model."""

import argparse
import math
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from binword import partial_word, run_word, word_start_row  # noqa: E402
from geometry import split_record  # noqa: E402
from tile import threshold_rows, tile_accumulators, tile_entries  # noqa: E402

ROWS = 1600
ROW_HEIGHT = 4096
TILE = 3
COLUMN = 4096

# Warp with 1/4096 column per substrate unit; a rotation is added per case.
UNIT = 1 << 12


def warp(angle_degrees=0.0, shear=0.0):
    angle = math.radians(angle_degrees)
    a = round(UNIT * math.cos(angle))
    b = round(UNIT * (math.sin(angle) + shear))
    d = round(-UNIT * math.sin(angle))
    e = round(UNIT * math.cos(angle))
    return (a, b, 0, d, e, 0)


def bin_of(records, coeffs, tile=TILE):
    """Words of one tile in binner order: stable by start row."""
    words = []
    for record in records:
        flag, stream = split_record(coeffs, record)
        if flag is None:
            words.extend(word for t, word in stream if t == tile)
    return sorted(words, key=word_start_row)


def stripe_x(column):
    """Stripe x of a tile column, in 1/4096 column."""
    return COLUMN * (64 * TILE + column)


# CASES

def case_empty(rng):
    return dict(name="empty", words=[], threshold=512, offset=0)


def case_full_table(rng):
    # sixteen stripes over every row, so every row holds sixteen entries
    records = []
    for k in range(16):
        left = stripe_x(4 * k) + rng.randrange(COLUMN)
        width = rng.randrange(COLUMN // 4, 3 * COLUMN)
        records.append((0, ROWS * ROW_HEIGHT, left, left + width, left + width // 3, left + width + COLUMN))
    return dict(name="full_table", words=bin_of(records, warp()), threshold=300, offset=0, gap=0, hold=0,
                exact_timing=True)


def case_full_table_partial(rng):
    # as above, but starting and ending inside a row, and a change of all
    # sixteen entries at row 800
    records = []
    for k in range(16):
        left = stripe_x(4 * k) + rng.randrange(COLUMN)
        records.append((ROW_HEIGHT // 2, 800 * ROW_HEIGHT, left, left + COLUMN, left + 2 * COLUMN, left + 3 * COLUMN))
        records.append((800 * ROW_HEIGHT, ROWS * ROW_HEIGHT - 77, left, left + COLUMN // 2, left, left + COLUMN))
    return dict(name="full_table_partial", words=bin_of(records, warp()), threshold=200, offset=0)


def case_drops(rng):
    # twenty runs from row 10 and twenty partial words in row 500: four of each dropped
    words = []
    for k in range(20):
        x = 16 * (3 * k * COLUMN + 100)
        words.append(run_word(10, 300, x // 16, (x + 2 * 65536) // 16, 37, -41))
    for k in range(20):
        x = 3 * k * COLUMN
        words.append(partial_word(500, 100, 3000, x, x + COLUMN, x + 50, x + COLUMN + 70))
    words.sort(key=word_start_row)
    return dict(name="drops", words=words, threshold=100, offset=0)


def case_drops_mixed(rng):
    # ten carried runs, then eight new words in row 50: two dropped
    words = []
    for k in range(10):
        x = k * 6 * COLUMN
        words.append(run_word(20, 100, x, x + 2 * COLUMN, 5000, 5000))
    for k in range(8):
        x = k * 7 * COLUMN + 1000
        words.append(run_word(50, 10, x, x + COLUMN, -3000, 3000))
    words.sort(key=word_start_row)
    return dict(name="drops_mixed", words=words, threshold=512, offset=0)


def random_records(rng, count, height_rows, slope_scale, thin=False):
    records = []
    for _ in range(count):
        y_top = rng.randrange(-20 * ROW_HEIGHT, ROWS * ROW_HEIGHT)
        height = rng.randrange(1, height_rows * ROW_HEIGHT)
        if thin:
            height = rng.randrange(1, ROW_HEIGHT + ROW_HEIGHT // 2)
        x_tl = stripe_x(rng.randrange(-12, 70)) + rng.randrange(COLUMN)
        width_top = rng.randrange(0, 6 * COLUMN)
        shift = int(rng.uniform(-slope_scale, slope_scale) * height)
        width_bot = rng.randrange(0, 6 * COLUMN)
        records.append((y_top, y_top + height, x_tl, x_tl + width_top, x_tl + shift, x_tl + shift + width_bot))
    return records


def case_random(rng, name, count, height_rows, slope_scale, angle=0.0, thin=False, offset=0, threshold=None):
    records = random_records(rng, count, height_rows, slope_scale, thin)
    words = bin_of(records, warp(angle))[:250]
    if threshold is None:
        threshold = rng.randrange(1024)
    return dict(name=name, words=words, threshold=threshold, offset=offset)


def case_lines(rng):
    # thin lines under one row, at half-row ties and across row boundaries
    records = []
    for k in range(40):
        y = rng.randrange(ROWS * ROW_HEIGHT)
        if k % 3 == 0:
            y = (y // ROW_HEIGHT) * ROW_HEIGHT + ROW_HEIGHT // 2
        thickness = rng.choice([1, 7, 300, ROW_HEIGHT // 2, ROW_HEIGHT - 1])
        x0 = stripe_x(rng.randrange(-8, 60))
        x1 = x0 + rng.randrange(COLUMN // 8, 30 * COLUMN)
        records.append((y, y + thickness, x0, x1, x0 + rng.randrange(-3000, 3000), x1 + rng.randrange(-3000, 3000)))
    return dict(name="thin_lines", words=bin_of(records, warp(0.7)), threshold=rng.randrange(1, 300), offset=0)


def case_steep_shallow(rng):
    # near-vertical and near-horizontal edges from rotated rectangles
    records = []
    for k in range(12):
        y = rng.randrange(ROWS * ROW_HEIGHT - 200 * ROW_HEIGHT)
        x = stripe_x(rng.randrange(0, 60))
        records.append((y, y + rng.randrange(ROW_HEIGHT, 150 * ROW_HEIGHT), x, x + rng.randrange(1, 3 * COLUMN),
                        x + rng.randrange(-5, 5), x + rng.randrange(COLUMN, 4 * COLUMN)))
    for k in range(12):
        y = rng.randrange(ROWS * ROW_HEIGHT - 10 * ROW_HEIGHT)
        x = stripe_x(rng.randrange(-5, 40))
        records.append((y, y + rng.randrange(1, 3 * ROW_HEIGHT), x, x + 20 * COLUMN,
                        x + 60 * COLUMN, x + 70 * COLUMN))
    return dict(name="steep_shallow", words=bin_of(records, warp(0.3)), threshold=rng.randrange(50, 900), offset=0)


def case_full_table_changes(rng):
    # sixteen stripes replaced by sixteen others every 100 rows, fed without
    # gaps, so every row holds sixteen entries and sixteen words arrive at once
    records = []
    for block in range(16):
        top = block * 100 * ROW_HEIGHT
        bottom = (block + 1) * 100 * ROW_HEIGHT
        for k in range(16):
            left = stripe_x(4 * k) + rng.randrange(COLUMN)
            records.append((top, bottom, left, left + COLUMN, left + COLUMN // 2, left + 2 * COLUMN))
    words = bin_of(records, warp())
    return dict(name="full_table_changes", words=words[:256], threshold=400, offset=0, gap=0, hold=0)


def case_late_words(rng):
    # words that start past row 1599 are drained with the end marker
    words = [run_word(1590, 20, 5 * COLUMN, 9 * COLUMN, 1000, -1000),
             partial_word(1599, 0, 2000, 20 * COLUMN, 22 * COLUMN, 20 * COLUMN, 23 * COLUMN),
             run_word(1600, 5, 30 * COLUMN, 40 * COLUMN, 0, 0),
             run_word(2047, 1, 30 * COLUMN, 40 * COLUMN, 0, 0)]
    return dict(name="late_words", words=words, threshold=100, offset=0)


def build_cases(seed):
    rng = random.Random(seed)
    cases = [
        case_empty(rng),
        case_full_table(rng),
        case_full_table_partial(rng),
        case_drops(rng),
        case_drops_mixed(rng),
        case_full_table_changes(rng),
        case_late_words(rng),
        case_lines(rng),
        case_steep_shallow(rng),
        case_random(rng, "random_runs", 60, 300, 3.0),
        case_random(rng, "random_shallow", 40, 20, 80.0, angle=1.5),
        case_random(rng, "random_thin", 120, 1, 20.0, thin=True),
        case_random(rng, "offset_plus_0_6", 60, 200, 2.0, angle=0.4, offset=2458),
        case_random(rng, "offset_minus_0_6", 60, 200, 2.0, angle=-0.4, offset=-2458),
        case_random(rng, "offset_plus_8", 60, 200, 2.0, angle=2.0, offset=8 * 4096),
        case_random(rng, "offset_minus_8", 60, 200, 2.0, angle=-2.0, offset=-8 * 4096),
        case_random(rng, "threshold_0", 30, 100, 1.0, threshold=0),
        case_random(rng, "threshold_1023", 60, 100, 1.0, threshold=1023),
    ]
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "tile", "bench"))
    parser.add_argument("--only", default=None, help="run the cases whose name contains this")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    cases = build_cases(args.seed)
    if args.only:
        cases = [case for case in cases if args.only in case["name"]]

    # holds at random on the fragment credits and gaps in the feed, per case
    rng = random.Random(args.seed + 1000)
    lines = []
    for index, case in enumerate(cases):
        words_file = os.path.join(work, f"case{index}.hex")
        with open(words_file, "w") as handle:
            for word in case["words"]:
                handle.write(f"{word:032x}\n")
        gap = rng.choice([0, 0, 20, 60])
        hold = rng.choice([0, 30, 90]) if index % 2 else 0
        case.setdefault("gap", gap)
        case.setdefault("hold", hold)
        case["out"] = os.path.join(work, f"out{index}.txt")
        lines.append(f"{words_file} {len(case['words'])} {case['threshold']} {case['offset'] & 0x1FFFF:05x} "
                     f"{case['gap']} {case['hold']} {case['out']}\n")
    list_file = os.path.join(work, "cases.txt")
    with open(list_file, "w") as handle:
        handle.writelines(lines)

    # BUILD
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

    # RUN
    result = subprocess.run([os.path.join(sim_dir, "tile_tb"), f"+list={list_file}", f"+seed={args.seed}"],
                            capture_output=True, text=True, timeout=3600)
    print(result.stdout.strip())
    bench_ok = result.returncode == 0 and "ERRORS 0" in result.stdout

    # The top adds two cycles after the fragment register, and the
    # specification's limit from a row's last entry to row_valid is nine.
    latency = [line.split()[-1] for line in result.stdout.split("\n") if line.startswith("LATENCY")]
    if not latency or int(latency[0]) > 7:
        print(f"FAIL latency from the last entry to frag_valid above 7: {latency}")
        bench_ok = False

    # CHECK
    failures = 0
    for index, case in enumerate(cases):
        lowest, highest, overflow = tile_accumulators(case["words"], case["offset"])
        expected = threshold_rows(lowest, highest, case["threshold"])
        if not os.path.exists(case["out"]):
            print(f"FAIL {case['name']}: no output")
            failures += 1
            continue
        with open(case["out"]) as handle:
            text = handle.read().split("\n")
        rows = [int(line, 16) for line in text if len(line) == 16]
        got_overflow = next((int(line.split()[1]) for line in text if line.startswith("overflow")), None)
        cycles = next((line.split()[1:] for line in text if line.startswith("cycles")), None)
        bad = []
        unchecked = 0
        for row, ((value, mask), got) in enumerate(zip(expected, rows)):
            unchecked += 64 - bin(mask).count("1")
            if (got ^ value) & mask:
                bad.append(row)
        problems = []
        totals_name = case["out"] + ".totals"
        totals = []
        if os.path.exists(totals_name):
            with open(totals_name) as handle:
                totals = [[int(item) for item in line.split()] for line in handle if line.strip()]
        # The accumulator starts at 1023 minus the threshold and saturates at 1023.
        start = 1023 - case["threshold"]
        outside = [(row, column) for row, values in enumerate(totals) for column, value in enumerate(values)
                   if not min(1023, start + lowest[row][column]) <= value <= min(1023, start + highest[row][column])]
        if len(totals) != ROWS:
            problems.append(f"{len(totals)} accumulator rows")
        if outside:
            problems.append(f"{len(outside)} accumulators outside the model range, first {outside[:3]}")
        if len(rows) != ROWS:
            problems.append(f"{len(rows)} rows")
        if bad:
            problems.append(f"{len(bad)} rows differ, first {bad[:5]}")
        if got_overflow != int(overflow):
            problems.append(f"overflow {got_overflow}, expected {int(overflow)}")
        # Row timing: a row of n entries takes n + 2 cycles when nothing holds
        # it up, so the first to last fragment span has a floor.
        entries, _ = tile_entries(case["words"])
        counts = [0] * ROWS
        for entry in entries:
            counts[entry[0]] += 1
        floor = sum(count + 2 for count in counts[:ROWS - 1]) + max(counts[-1], 1) - max(counts[0], 1)
        stall = int(cycles[1]) - floor if cycles else None
        # Sparse rows are paced by the two fragment credits instead.
        if stall is not None and stall < 0:
            problems.append(f"rows faster than n + 2 by {-stall} cycles")
        if case.get("exact_timing") and stall != 0:
            problems.append(f"{stall} stall cycles")
        status = "FAIL" if problems else "ok"
        failures += bool(problems)
        print(f"{status:4} {case['name']:20} words {len(case['words']):3} threshold {case['threshold']:4} "
              f"offset {case['offset']:6} gap {case['gap']:2}% hold {case['hold']:2}% "
              f"unchecked bits {unchecked:5} stall {stall} {'; '.join(problems)}")
    if not bench_ok:
        print("FAIL bench reported errors")
        failures += 1
    print("PASS" if failures == 0 else f"FAIL {failures}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
