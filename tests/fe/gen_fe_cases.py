#!/usr/bin/env python3
"""Directive files for the front-end unit bench, with the command stream expected from the reference model."""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from geometry import (FRAME_BOTTOM, IDENTITY_WARP, band_copy, clip_rows, record_malformed,  # noqa: E402
                      split_record, warp_record)
from rast_model import (KIND_WARP, bin_clear_packet, decode_packet, frame_packet, front_end_commands,  # noqa: E402
                        raw_packet, status_clear_packet, trapezoid_packet, warp_packet)

ONE = 1 << 24
ROW = 4096
COLUMN = 4096


def q824(value):
    return max(-(1 << 31), min((1 << 31) - 1, round(value * ONE)))


class Script:
    """Directives and the expected commands, with the front end's state as the model sees it."""

    def __init__(self):
        self.lines = []
        self.coeffs = IDENTITY_WARP
        self.flags = [False, False]
        self.records = 0
        self.coverage = {}

    def packet(self, beats):
        for index, beat in enumerate(beats):
            self.lines.append(f"beat {int(index == len(beats) - 1)} {beat & ((1 << 128) - 1):032x}")
        commands, (packet_error, warp_overflow) = front_end_commands([beats], self.coeffs)
        decoded = decode_packet(beats)
        if decoded is not None and decoded[0] == KIND_WARP:
            self.coeffs = decoded[1]
        if any(kind == 3 for kind, _, _ in commands):
            self.flags = [packet_error, warp_overflow]
        else:
            self.flags[0] |= packet_error
            self.flags[1] |= warp_overflow
        for kind, tile, data in commands:
            self.lines.append(f"expect {kind} {tile} {data:032x}")

    def partial(self, beats):
        """Beats of a packet that a reset cuts short, without s_axis_tlast."""
        for beat in beats:
            self.lines.append(f"beat 0 {beat & ((1 << 128) - 1):032x}")

    def record(self, *values):
        self.records += 1
        self.note(tuple(int(v) for v in values))
        self.packet(trapezoid_packet(*[int(v) for v in values]))

    def note(self, record):
        """Counts the cases a record exercises, from the reference model."""
        count = self.coverage.setdefault
        if record_malformed(record):
            count("malformed record", [0])[0] += 1
            return
        warped = warp_record(self.coeffs, record)
        if warped is None:
            count("warp overflow", [0])[0] += 1
            return
        ys = [y for _, y in warped]
        if min(ys) < 0 < max(ys):
            count("crosses row 0", [0])[0] += 1
        if min(ys) < FRAME_BOTTOM < max(ys):
            count("crosses row 1600", [0])[0] += 1
        if max(ys) <= 0 or min(ys) >= FRAME_BOTTOM:
            count("outside the rows", [0])[0] += 1
        rows = clip_rows(warped)
        copies = sum(1 for tile in range(8) if band_copy(rows, tile))
        count(f"band copies {min(copies, 3)}{'+' if copies >= 3 else ''}", [0])[0] += 1
        if any(len(band_copy(rows, tile)) > 4 for tile in range(8)):
            count("copy with more than 4 vertices", [0])[0] += 1
        _, stream = split_record(self.coeffs, record)
        if copies and not stream:
            count("copies without words", [0])[0] += 1
        for _, word in stream:
            count("partial words" if word >> 127 else "run words", [0])[0] += 1

    def warp(self, coeffs):
        self.packet(warp_packet(*coeffs))

    def sync(self, check_flags=True):
        self.lines.append("sync")
        if check_flags:
            self.lines.append(f"flags {int(self.flags[0])} {int(self.flags[1])}")

    def core_reset(self, cycles=6):
        self.lines.append(f"core_reset {cycles}")
        self.coeffs = IDENTITY_WARP
        self.flags = [False, False]

    def fab_reset(self, cycles=6):
        self.lines.append(f"fab_reset {cycles}")

    def both_reset(self, cycles=6):
        self.lines.append(f"both_reset {cycles}")
        self.coeffs = IDENTITY_WARP
        self.flags = [False, False]

    def text(self):
        return "\n".join(self.lines) + "\n"


# WARPS
# X in columns = a x + b y + c, with a and b in columns per substrate unit

def similarity(scale, angle=0.0, shear=0.0, shift_x=0.0, shift_y=0.0):
    cosine, sine = math.cos(angle), math.sin(angle)
    return (q824(scale * cosine), q824(-scale * sine + shear * scale), q824(shift_x),
            q824(scale * sine), q824(scale * cosine), q824(shift_y))


UNIT_WARP = similarity(1 / 4096)


def warp_real(coeffs):
    return [value / ONE for value in coeffs]


def inverse_point(coeffs, column, row):
    a, b, c, d, e, f = warp_real(coeffs)
    det = a * e - b * d
    if abs(det) < 1e-18:
        return 0, 0
    x = (e * (column - c) - b * (row - f)) / det
    y = (-d * (column - c) + a * (row - f)) / det
    return x, y


def clamp32(value):
    return max(-(1 << 31), min((1 << 31) - 1, int(round(value))))


def shaped_record(rng, coeffs, center_column, center_row, width, height, skew=0.0, taper=0.0):
    """A substrate trapezoid whose warped image is about width x height around the centre."""
    a, b, c, d, e, f = warp_real(coeffs)
    scale = math.sqrt(abs(a * e - b * d)) or 1.0
    sx, sy = inverse_point(coeffs, center_column, center_row)
    half_h = height / scale / 2
    half_w = width / scale / 2
    y_top = clamp32(sy - half_h)
    y_bot = clamp32(sy + half_h)
    shift = skew / scale
    top_half = half_w * (1 - taper)
    x_tl = clamp32(sx - top_half - shift)
    x_tr = clamp32(sx + top_half - shift)
    x_bl = clamp32(sx - half_w + shift)
    x_br = clamp32(sx + half_w + shift)
    return y_top, y_bot, x_tl, x_tr, x_bl, x_br


def random_warp(rng):
    choice = rng.random()
    if choice < 0.25:
        return UNIT_WARP
    scale = rng.choice([1 / 4096, 1 / 4096, 1 / 1000, 1 / 64, 0.37 / 4096, 1 / 3000, 1.0, 1 / 17])
    angle = rng.choice([0.0, 1e-4, -3e-3, 0.02, 0.5, -0.7, math.pi / 2, math.pi, rng.uniform(-math.pi, math.pi)])
    shear = rng.choice([0.0, 0.0, 0.1, -0.25, 1.5])
    shift_x = rng.choice([0.0, rng.uniform(-127, 127), 0.5, -0.3])
    shift_y = rng.choice([0.0, rng.uniform(-127, 127), 0.25])
    coeffs = similarity(scale, angle, shear, shift_x, shift_y)
    if rng.random() < 0.1:
        coeffs = tuple(rng.randint(-(1 << 31), (1 << 31) - 1) if rng.random() < 0.3 else value for value in coeffs)
    return coeffs


def random_place(rng):
    seam = 64 * rng.randint(0, 8)
    column = rng.choice([
        seam + rng.uniform(-12, 12),
        seam - 9 + rng.uniform(-1, 1),
        seam + 9 + rng.uniform(-1, 1),
        rng.uniform(-40, 560),
        rng.uniform(0, 512),
    ])
    row = rng.choice([
        rng.uniform(-5, 5),
        1600 + rng.uniform(-5, 5),
        rng.uniform(0, 1600),
        rng.uniform(-3000, 4000),
        rng.randint(0, 1600) + rng.choice([0, 0.5, 0.25, 1 / 4096]),
    ])
    return column, row


def random_size(rng):
    kind = rng.random()
    if kind < 0.2:
        return rng.uniform(0, 0.01), rng.uniform(0, 3)
    if kind < 0.4:
        return rng.uniform(0, 5), rng.uniform(0, 0.02)
    if kind < 0.7:
        return rng.uniform(0.5, 40), rng.uniform(0.5, 60)
    if kind < 0.9:
        return rng.uniform(50, 600), rng.uniform(10, 2000)
    return rng.choice([0, 0, 1e-4]), rng.choice([0, 1e-4, 3])


def random_record(rng, coeffs):
    if rng.random() < 0.05:
        return tuple(rng.randint(-(1 << 31), (1 << 31) - 1) for _ in range(6))
    column, row = random_place(rng)
    width, height = random_size(rng)
    skew = rng.choice([0.0, 0.0, rng.uniform(-20, 20), rng.uniform(-0.5, 0.5)])
    taper = rng.choice([0.0, 0.0, 1.0, rng.uniform(-1, 1)])
    record = list(shaped_record(rng, coeffs, column, row, width, height, skew, taper))
    edit = rng.random()
    if edit < 0.05:
        record[0], record[1] = record[1], record[0]
    elif edit < 0.08:
        record[2], record[3] = record[3] + 1, record[2]
    elif edit < 0.12:
        record[1] = record[0]
    elif edit < 0.16:
        record[4] = record[2]
        record[5] = record[3]
    return tuple(record)


# SCENARIOS

def directed(script):
    unit = lambda v: round(v * COLUMN)
    script.warp(UNIT_WARP)
    # rectangle in one tile, rows aligned and not
    script.record(unit(100), unit(130), unit(10), unit(20), unit(10), unit(20))
    script.record(unit(100.25), unit(130.5), unit(10.5), unit(20.75), unit(10.5), unit(20.75))
    # one row only, and a piece inside one row
    script.record(unit(7.1), unit(7.9), unit(3), unit(9), unit(2), unit(10))
    script.record(unit(8), unit(9), unit(3), unit(9), unit(2), unit(10))
    # triangles and degenerate records
    script.record(unit(50), unit(80), unit(30), unit(30), unit(20), unit(40))
    script.record(unit(50), unit(80), unit(20), unit(40), unit(30), unit(30))
    script.record(unit(50), unit(50), unit(20), unit(40), unit(20), unit(40))
    script.record(unit(50), unit(60), unit(20), unit(20), unit(20), unit(20))
    script.record(unit(50), unit(50), unit(20), unit(20), unit(20), unit(20))
    # vertical and slanted sides, across seams
    script.record(unit(10), unit(900), unit(60), unit(70), unit(100), unit(110))
    script.record(unit(10.3), unit(11.7), unit(-20), unit(600), unit(-20), unit(600))
    script.record(unit(0), unit(1600), unit(-9), unit(521), unit(-9), unit(521))
    # crossing rows 0 and 1600, and outside
    script.record(unit(-3.5), unit(2.5), unit(5), unit(9), unit(1), unit(13))
    script.record(unit(1598.5), unit(1603.25), unit(5), unit(9), unit(1), unit(13))
    script.record(unit(-100), unit(-1), unit(5), unit(9), unit(1), unit(13))
    script.record(unit(1600), unit(1700), unit(5), unit(9), unit(1), unit(13))
    script.record(unit(-100), unit(0), unit(5), unit(9), unit(1), unit(13))
    script.record(unit(10), unit(20), unit(-50), unit(-9), unit(-50), unit(-9))
    script.record(unit(10), unit(20), unit(521), unit(600), unit(521), unit(600))
    script.record(unit(10), unit(20), unit(73), unit(80), unit(73), unit(80))
    # thin features
    script.record(unit(200), unit(200) + 1, unit(5), unit(300), unit(5), unit(300))
    script.record(unit(200), unit(260), unit(40), unit(40) + 1, unit(40), unit(40) + 1)
    script.record(unit(200.5), unit(201.5), unit(40), unit(41), unit(400), unit(401))
    script.sync()
    # malformed records and packets
    script.record(unit(20), unit(10), 0, 5, 0, 5)
    script.sync()
    script.packet(status_clear_packet())
    script.sync()
    script.record(0, 5, unit(6), unit(5), 0, 5)
    script.packet(status_clear_packet())
    script.packet(raw_packet(trapezoid_packet(0, 5, 0, 1, 0, 1)[0]))
    script.packet(raw_packet(*trapezoid_packet(0, 5, 0, 1, 0, 1), 0))
    script.packet(raw_packet(0x07 << 120, 0))
    script.packet(raw_packet(0x00 << 120))
    script.packet(raw_packet(*frame_packet(100, 0), 0))
    script.packet(raw_packet(*warp_packet(*similarity(1.0)), 0))
    script.packet(raw_packet(warp_packet(*similarity(1.0))[0]))
    script.record(unit(100), unit(130), unit(10), unit(20), unit(10), unit(20))
    script.sync()
    # frames, clamps, clears
    script.packet(frame_packet(512, 0))
    script.packet(frame_packet(1023, 32768))
    script.packet(status_clear_packet())
    script.packet(frame_packet(0, -32768))
    script.sync()
    script.packet(frame_packet(3, 32769))
    script.sync()
    script.packet(status_clear_packet())
    script.packet(frame_packet(3, -(1 << 31)))
    script.packet(bin_clear_packet())
    script.packet(frame_packet(700, (1 << 31) - 1))
    script.packet(frame_packet(700, -5000))
    script.sync()
    # warps with rotation and shear, overflow
    script.packet(status_clear_packet())
    script.warp(similarity(1 / 4096, 0.3, 0.0, 10.25, -3.5))
    script.record(*shaped_record(None, script.coeffs, 70, 300, 30, 40))
    script.warp(similarity(1 / 4096, -1.1, 0.4, 0.0, 0.0))
    script.record(*shaped_record(None, script.coeffs, 250, 800, 300, 200, 40, 0.5))
    script.warp(similarity(1 / 4096, math.pi / 2))
    script.record(*shaped_record(None, script.coeffs, 130, 5, 20, 20))
    script.warp(similarity(100.0))
    script.record(0, 10, 0, 10, 0, 10)
    script.record(0, 10, 1 << 20, (1 << 20) + 1, 1 << 20, (1 << 20) + 1)
    script.sync()
    script.packet(status_clear_packet())
    script.warp(IDENTITY_WARP)
    script.record(10, 20, 5, 9, 5, 9)
    script.record(10, 20, 524287, 524288, 5, 9)
    script.sync()
    script.packet(status_clear_packet())
    script.sync()


def random_stream(script, rng, records):
    for _ in range(records):
        if rng.random() < 0.15:
            script.warp(random_warp(rng))
        choice = rng.random()
        if choice < 0.02:
            script.packet(frame_packet(rng.randint(0, 1023), rng.choice([0, 100, -40000, 40000])))
        elif choice < 0.03:
            script.packet(bin_clear_packet())
        elif choice < 0.04:
            script.packet(status_clear_packet())
        script.record(*random_record(rng, script.coeffs))
    script.sync()


def resets(script, rng):
    unit = lambda v: round(v * COLUMN)
    body = lambda: (unit(10), unit(30.5), unit(3), unit(9), unit(2), unit(12))
    script.warp(UNIT_WARP)
    script.record(*body())
    script.sync()

    # core reset with the host in mid-packet: the second beat is taken and dropped after the reset
    script.partial(trapezoid_packet(*body())[:1])
    script.core_reset(5)
    script.lines.append(f"beat 1 {trapezoid_packet(*body())[1]:032x}")
    script.warp(UNIT_WARP)
    script.record(*body())
    script.sync()

    # fabric reset with a partial packet held by the parser
    script.partial(trapezoid_packet(*body())[:1])
    script.lines.append("gap 40")
    script.fab_reset(4)
    script.record(*body())
    script.sync()

    # both resets in mid-packet
    script.partial(warp_packet(*similarity(1 / 64))[:1])
    script.lines.append("gap 40")
    script.both_reset(8)
    script.record(0, 1, 0, 1, 0, 1)
    script.warp(UNIT_WARP)
    script.record(*body())
    script.sync()

    # core reset in the middle of a load: words already out stay out, the rest is lost
    for _ in range(12):
        script.record(*random_record(rng, script.coeffs))
    script.core_reset(3)
    script.lines.append("sync_prefix")
    script.warp(UNIT_WARP)
    script.record(*body())
    script.sync()

    # fabric reset in the middle of a load: parsed records finish, queued beats are flushed
    for _ in range(12):
        script.record(*random_record(rng, script.coeffs))
    script.fab_reset(3)
    script.lines.append("sync_prefix")
    script.record(*body())
    script.sync(check_flags=False)
    script.packet(status_clear_packet())
    script.sync()


def perf(script):
    unit = lambda v: round(v * COLUMN)
    script.warp(UNIT_WARP)
    script.sync()
    count = 64
    script.lines.append(f"perf_begin rectangle_one_tile {count}")
    for _ in range(count):
        script.record(unit(100.25), unit(130.5), unit(10.5), unit(20.75), unit(10.5), unit(20.75))
    script.lines.append("perf_end")
    script.warp(similarity(1 / 4096, 0.3))
    script.sync()
    script.lines.append(f"perf_begin tilted_two_tiles {count}")
    for _ in range(count):
        script.record(*shaped_record(None, script.coeffs, 64, 400.3, 20, 30, 4, 0.2))
    script.lines.append("perf_end")
    script.warp(similarity(1 / 4096, 0.7, 0.2))
    script.sync()
    script.lines.append(f"perf_begin large_eight_tiles {8}")
    for _ in range(8):
        script.record(*shaped_record(None, script.coeffs, 256, 800.3, 700, 1400, 40, 0.3))
    script.lines.append("perf_end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--records", type=int, default=3000)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)

    scenarios = {
        "directed": lambda s: directed(s),
        "random": lambda s: random_stream(s, rng, arguments.records),
        "resets": lambda s: resets(s, rng),
        "perf": lambda s: perf(s),
    }
    for name, build in scenarios.items():
        script = Script()
        build(script)
        (arguments.out / f"{name}.txt").write_text(script.text())
        words = sum(1 for line in script.lines if line.startswith("expect 0"))
        print(f"{name}: {script.records} records, {words} words")
        for item, (value,) in sorted(script.coverage.items()):
            print(f"  {item:32s} {value}")


if __name__ == "__main__":
    main()
