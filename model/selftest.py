"""Checks of the reference model against hand-computed cases and exact areas."""

import random
import time
import traceback
from fractions import Fraction

import numpy as np

import geometry
import tile
from binword import PartialWord, RunWord, decode_word, encode_word, partial_word, run_word
from rast_model import (CMD_FRAME, CMD_STATUS_CLEAR, CMD_WORD, RastModel, bin_clear_packet, front_end_commands, frame_packet, q8_24, raw_packet, status_clear_packet,
                        trapezoid_packet, warp_packet)

# Test coordinates are in 1/4096 column, so the warp scales by 1/4096
UNIT_WARP = (1 << 12, 0, 0, 0, 1 << 12, 0)


def q8_24_unit(value):
    return q8_24(value / 4096)


ROW = 4096
COLUMN = 4096


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def code_ranges(words, row, columns, offset=0):
    lowest, highest, _ = tile.tile_accumulators(words, offset)
    return [(int(lowest[row, column]), int(highest[row, column])) for column in columns]


def entry_area_exact(entry):
    """Area of one entry's trapezoid in cells, x in 1/65536 column."""
    _, left0, left1, right0, right1, height = entry
    return Fraction(height * ((right0 - left0) + (right1 - left1)), 2 * tile.ROW_HEIGHT * tile.ONE)


def entry_area_cells(entries, columns):
    """Area of each entry summed over the given columns, float path of the tile."""
    table = np.array([entry[1:] for entry in entries], dtype=np.int64)
    scale = float(tile.ONE)
    height = table[:, 4] / tile.ROW_HEIGHT
    right = tile.edge_integrals(table[:, 2] / scale, table[:, 3] / scale, height, columns)
    left = tile.edge_integrals(table[:, 0] / scale, table[:, 1] / scale, height, columns)
    return (right - left).sum(axis=1)


def shoelace(vertices):
    twice = 0
    for index, (x0, y0) in enumerate(vertices):
        x1, y1 = vertices[(index + 1) % len(vertices)]
        twice += x0 * y1 - x1 * y0
    return Fraction(abs(twice), 2 * COLUMN * ROW)


# ARITHMETIC

def check_round_he():
    cases = {(5, 2): 2, (7, 2): 4, (-5, 2): -2, (-7, 2): -4, (5, -2): -2, (1, 3): 0, (2, 3): 1, (-2, 3): -1, (6, 3): 2}
    for (numerator, denominator), result in cases.items():
        expect(geometry.round_he(numerator, denominator) == result, f"round_he({numerator}, {denominator})")


def check_word_fields():
    run = RunWord(1599, 1600, -36864, 299008, -(1 << 23), (1 << 23) - 1)
    partial = PartialWord(7, 0, 4096, -1, 5, -524288, 524287)
    for item in (run, partial):
        expect(decode_word(encode_word(item)) == item, f"word round trip of {item}")
    expect(encode_word(partial) >> 127 == 1 and encode_word(run) >> 127 == 0, "word kind bit")
    expect(run_word(3, 1, 0, 0, 0, 0) == 3 << 116 | 1 << 105, "run word positions")
    expect(partial_word(2, 5, 6, 0, 0, 0, 1) == 1 << 127 | 2 << 116 | 5 << 104 | 6 << 91 | 1 << 11, "partial word positions")
    try:
        run_word(0, 1, 1 << 19, 0, 0, 0)
    except ValueError:
        return
    raise AssertionError("x field overflow not refused")


# HAND-COMPUTED AREAS

def check_full_cell():
    words = [run_word(0, 1, 5 * COLUMN, 6 * COLUMN, 0, 0)]
    expect(code_ranges(words, 0, range(4, 7)) == [(0, 0), (1023, 1023), (0, 0)], "full cell codes")
    rows, overflow = tile.tile_rows(words, 1023, 0)
    expect(rows[0] == (1 << 5, (1 << 64) - 1) and not overflow, "full cell row at threshold 1023")


def check_half_cell():
    # left edge at 45 degrees from x = 5 to x = 6, right edge at x = 6
    words = [run_word(0, 1, 5 * COLUMN, 6 * COLUMN, 1 << 16, 0)]
    expect(code_ranges(words, 0, range(4, 7)) == [(0, 0), (511, 512), (0, 0)], "half cell codes")
    all_columns = (1 << 64) - 1
    expect(tile.tile_rows(words, 511, 0)[0][0] == (1 << 5, all_columns), "half cell at threshold 511")
    expect(tile.tile_rows(words, 512, 0)[0][0] == (0, all_columns ^ 1 << 5), "half cell at threshold 512")
    expect(tile.tile_rows(words, 513, 0)[0][0] == (0, all_columns), "half cell at threshold 513")


def check_quarter_row_line():
    record = (10 * ROW + 1024, 10 * ROW + 2048, 2 * COLUMN, 10 * COLUMN, 2 * COLUMN, 10 * COLUMN)
    words = geometry.record_to_words(UNIT_WARP, record)
    expected = partial_word(10, 1024, 2048, 2 * COLUMN, 10 * COLUMN, 2 * COLUMN, 10 * COLUMN)
    expect(words == {0: [expected], **{t: [] for t in range(1, 8)}}, "quarter-row line words")
    ranges = code_ranges(words[0], 10, range(64))
    expect(ranges == [(0, 0)] * 2 + [(255, 256)] * 8 + [(0, 0)] * 54, "quarter-row line codes")


def check_rectangle_words():
    record = (2 * ROW + 1000, 5 * ROW + 100, 10 * COLUMN, 20 * COLUMN, 10 * COLUMN, 20 * COLUMN)
    words = geometry.record_to_words(UNIT_WARP, record)
    x_left, x_right = 10 * COLUMN, 20 * COLUMN
    expected = [partial_word(2, 1000, 4096, x_left, x_right, x_left, x_right),
                run_word(3, 2, x_left, x_right, 0, 0),
                partial_word(5, 0, 100, x_left, x_right, x_left, x_right)]
    expect(words[0] == expected and not any(words[t] for t in range(1, 8)), "rectangle words")


def check_seam_offset():
    # pad over stripe columns 64 to 66, rows 3 to 5, seen with the stage offset at +0.5 column
    model = RastModel()
    frames = model.run([warp_packet(*UNIT_WARP), trapezoid_packet(3 * ROW, 5 * ROW, 64 * COLUMN, 66 * COLUMN, 64 * COLUMN, 66 * COLUMN),
                        frame_packet(256, 2048), frame_packet(768, 2048), frame_packet(256, 0)])
    expect(len(model.bins[0]) == 1 and len(model.bins[1]) == 1, "pad filed in bins 0 and 1")
    lowest, highest, _ = model.accumulators(0, 2048)
    expect((lowest[3, 62:64].tolist(), highest[3, 62:64].tolist()) == ([0, 511], [0, 512]), "tile 0 codes at the seam")
    lowest, highest, _ = model.accumulators(1, 2048)
    expect((lowest[4, 0:3].tolist(), highest[4, 0:3].tolist()) == ([1023, 511, 0], [1023, 512, 0]), "tile 1 codes at the seam")

    window = lambda row, first: (row >> first) & 0x1F
    for frame, bits in zip(frames, (0b01110, 0b00100, 0b01100)):
        for row in (3, 4):
            value, mask = frame.rows[row]
            expect(window(value, 62) == bits and window(mask, 62) == 0x1F, f"mirrors 62 to 66, frame {frame.threshold} {frame.offset}")
        expect(frame.rows[5] == (0, (1 << 512) - 1), "row 5 empty")


# TABLE

def check_table_order():
    # 17 one-row words in row 0: the last is dropped
    words = [partial_word(0, 0, 4096, c * COLUMN, c * COLUMN + 2048, c * COLUMN, c * COLUMN + 2048) for c in range(17)]
    lowest, _, overflow = tile.tile_accumulators(words, 0)
    expect(overflow and lowest[0, 15] == 511 and lowest[0, 16] == 0, "17th word of a row dropped")

    # 10 runs carried into row 1, then 10 new words there: 6 admitted
    runs = [run_word(0, 3, c * COLUMN, c * COLUMN + 2048, 0, 0) for c in range(10)]
    new = [partial_word(1, 0, 4096, c * COLUMN, c * COLUMN + 2048, c * COLUMN, c * COLUMN + 2048) for c in range(20, 30)]
    lowest, _, overflow = tile.tile_accumulators(runs + new, 0)
    expect(overflow and lowest[1, 0:10].tolist() == [511] * 10, "carried entries kept")
    expect(lowest[1, 20:30].tolist() == [511] * 6 + [0] * 4, "new words beyond the depth dropped in bin order")
    expect(lowest[2, 0:10].tolist() == [511] * 10 and lowest[3, 0:10].tolist() == [0] * 10, "run ends after its count")

    # stepping by the slope
    entries, _ = tile.tile_entries([run_word(4, 3, 100, 200, -7, 9)])
    expect([entry[:5] for entry in entries] == [(4, 1600, 1593, 3200, 3209), (5, 1593, 1586, 3209, 3218),
                                                 (6, 1586, 1579, 3218, 3227)], "run stepping")


def check_float_against_exact():
    rng = random.Random(5)
    entries = []
    for _ in range(400):
        height = rng.choice([4096, rng.randint(1, 4096)])
        left0 = rng.randint(-10 * tile.ONE, 70 * tile.ONE)
        left1 = left0 + rng.choice([0, rng.randint(-3 * tile.ONE, 3 * tile.ONE), rng.randint(-90, 90)])
        right0 = left0 + rng.randint(0, 5 * tile.ONE)
        right1 = left1 + rng.choice([0, rng.randint(0, 5 * tile.ONE)])
        entries.append((0, left0, left1, right0, right1, height))
    low, high = tile.entry_code_ranges(entries, 0)
    for index, entry in enumerate(entries):
        for column in range(64):
            exact = tile.code_range_exact(*entry[1:], column)
            expect((low[index, column], high[index, column]) == exact, f"code range of {entry} column {column}")


def check_area_quadrature():
    # midpoint rule over the height, independent of the closed form
    rng = random.Random(7)
    steps = 4000
    fractions = (np.arange(steps) + 0.5) / steps
    columns = np.arange(64.0)
    for _ in range(100):
        left0, left1 = rng.uniform(-5, 60), rng.uniform(-5, 60)
        right0, right1 = left0 + rng.uniform(0, 8), left1 + rng.uniform(0, 8)
        height = rng.uniform(0.01, 1.0)
        sample = lambda x0, x1: np.clip(x0 + (x1 - x0) * fractions[:, None] - columns, 0, 1).mean(axis=0)
        expected = height * (sample(right0, right1) - sample(left0, left1))
        area = (tile.edge_integrals(np.array([right0]), np.array([right1]), np.array([height]), columns)
                - tile.edge_integrals(np.array([left0]), np.array([left1]), np.array([height]), columns))[0]
        expect(np.abs(area - expected).max() < 1e-5, f"quadrature of {left0} {left1} {right0} {right1} {height}")


def check_exact_tie():
    # a strip 2/4096 row high over whole columns has area 1/2048, so 1024 A + 1/2 is exactly 1
    words = [partial_word(0, 100, 102, 3 * COLUMN, 5 * COLUMN, 3 * COLUMN, 5 * COLUMN)]
    expect(code_ranges(words, 0, range(2, 6)) == [(0, 0), (0, 1), (0, 1), (0, 0)], "code range at a half-code tie")


# PIECE AREAS

def copy_entries(vertices):
    words = [word for piece in geometry.copy_pieces(vertices) for word in geometry.piece_words(piece)]
    return tile.tile_entries(words, aet_depth=1 << 20)[0], words


def check_piece_area_exact_shapes():
    # identity warp, 45 degree and vertical edges: every x and slope is exact
    records = [(ROW + 300, 7 * ROW + 11, 5 * COLUMN + 300, 9 * COLUMN, 5 * COLUMN + 300, 9 * COLUMN),
               (3 * ROW + 123, 9 * ROW + 2000, 20 * COLUMN, 20 * COLUMN + 5, 20 * COLUMN - 6 * ROW - 1877,
                20 * COLUMN + 5 + 6 * ROW + 1877),
               (0, 12 * ROW, 30 * COLUMN + 12 * ROW, 34 * COLUMN + 12 * ROW, 30 * COLUMN, 34 * COLUMN)]
    columns = np.arange(-20, 100, dtype=np.float64)
    for record in records:
        vertices = geometry.band_copy(geometry.clip_rows(geometry.warp_record(UNIT_WARP, record)), 0)
        entries, _ = copy_entries(vertices)
        total = entry_area_cells(entries, columns).sum()
        expect(abs(total - float(shoelace(vertices))) < 1e-9, f"piece area of {record}: {total} against {float(shoelace(vertices))}")


def check_piece_area_random():
    rng = random.Random(11)
    columns = np.arange(-20, 100, dtype=np.float64)
    for _ in range(60):
        angle = rng.uniform(-0.6, 0.6)
        scale = rng.uniform(0.5, 2.0)
        coeffs = (q8_24_unit(scale * np.cos(angle)), q8_24_unit(-scale * np.sin(angle)), rng.randint(-1 << 24, 1 << 24),
                  q8_24_unit(scale * np.sin(angle)), q8_24_unit(scale * np.cos(angle)), rng.randint(-1 << 24, 1 << 24))
        y_top = rng.randint(-20 * ROW, 1500 * ROW)
        y_bot = y_top + rng.randint(0, 300 * ROW)
        x_tl = rng.randint(-30 * COLUMN, 520 * COLUMN)
        x_tr = x_tl + rng.randint(0, 90 * COLUMN)
        x_bl = x_tl + rng.randint(-60 * COLUMN, 60 * COLUMN)
        x_br = x_bl + rng.randint(0, 90 * COLUMN)
        row_clipped = geometry.clip_rows(geometry.warp_record(coeffs, (y_top, y_bot, x_tl, x_tr, x_bl, x_br)))
        for band in range(8):
            vertices = geometry.band_copy(row_clipped, band)
            if not vertices:
                continue
            entries, words = copy_entries(vertices)
            if not entries:
                continue

            # every entry, summed over cells, against its own trapezoid
            cells = entry_area_cells(entries, columns)
            for entry, area in zip(entries, cells):
                expect(abs(area - float(entry_area_exact(entry))) < 1e-9, f"entry area {entry}")

            # every copy against its polygon, within rounding and slope drift
            bound = 0.0
            for entry in entries:
                bound += entry[5] / 4096 * (1 / 4096 + 2 * 1600 * 2 ** -17)
            polygon = float(shoelace(vertices))
            expect(abs(cells.sum() - polygon) <= bound, f"copy area {cells.sum()} against {polygon} (bound {bound})")
            expect(all(decode_word(word).start_row < 1600 for word in words), "start rows in range")


# FRONT END

def check_clip_from_start():
    inside = lambda point: point[1] >= 0
    result = geometry.clip([(0, -1), (3, 1), (3, 5)], inside, geometry.horizontal_cut(0))
    expect(result == [(1, 0), (2, 0), (3, 1), (3, 5)], f"clip intersections {result}")
    expect(geometry.merge_vertices([(1, 1), (1, 1), (2, 1), (3, 3), (1, 1)]) == [(1, 1), (2, 1), (3, 3)], "vertex merge")


def check_record_outcomes():
    flag, stream = geometry.split_record(UNIT_WARP, (5, 4, 0, 1, 0, 1))
    expect(flag == "packet_error" and not stream, "y_top > y_bot refused")
    big = (1 << 31) - 1
    flag, stream = geometry.split_record((big, 0, 0, 0, big, 0), (0, 10, 0, big, 0, big))
    expect(flag == "warp_overflow" and not stream, "warp overflow refused")

    # range edge: -2^31 - 1/2 rounds to -2^31 (even) and stays, -2^31 - 1 leaves
    lowest = -(1 << 31)
    edge = (0, ROW, lowest, COLUMN, lowest, COLUMN)
    for offset, wanted in ((-(1 << 11), None), (-(1 << 10), None), (-(1 << 11) - 1, "warp_overflow")):
        flag, _ = geometry.split_record((1 << 12, 0, offset, 0, 1 << 12, 0), edge)
        expect(flag == wanted, f"vertex {offset / 4096} from -2^31 gives {flag}")
    flag, stream = geometry.split_record(UNIT_WARP, (-5 * ROW, -ROW, 0, COLUMN, 0, COLUMN))
    expect(flag is None and not stream, "shape above row 0 gives nothing")
    flag, stream = geometry.split_record(UNIT_WARP, (0, 1600 * ROW, 60 * COLUMN, 70 * COLUMN, 60 * COLUMN, 70 * COLUMN))
    expect([tile_index for tile_index, _ in stream] == [0, 1], "seam shape in bins 0 and 1")
    words = [decode_word(word) for _, word in stream]
    expect(words[0] == RunWord(0, 1600, 60 * COLUMN, 70 * COLUMN, 0, 0), "band 0 copy word")
    expect(words[1] == RunWord(0, 1600, -4 * COLUMN, 6 * COLUMN, 0, 0), "band 1 copy word")


def check_system_flags():
    model = RastModel()
    model.run([raw_packet(0x07 << 120), raw_packet(0x03 << 120, 0), warp_packet(*UNIT_WARP)[:1]])
    expect(model.status.packet_error and model.bins == [[]] * 8, "malformed packets flagged and discarded")
    model.run([status_clear_packet()])
    expect(not model.status.packet_error, "status clear")

    frame = model.run([frame_packet(512, 40000)])[0]
    expect(frame.offset == 32768 and frame.status.packet_error, "offset clamped")
    model.run([status_clear_packet(), warp_packet(q8_24_unit(127.0), 0, 0, 0, q8_24_unit(1.0), 0),
               trapezoid_packet(0, ROW, 1 << 30, 1 << 30, 1 << 30, 1 << 30)])
    expect(model.status.warp_overflow and not model.status.packet_error, "warp overflow flag")

    model.run([status_clear_packet(), warp_packet(*UNIT_WARP)])
    pads = [trapezoid_packet(ROW * (300 - k), ROW * (300 - k) + 8, 0, 8, 0, 8) for k in range(257)]
    model.run(pads)
    starts = [decode_word(word).start_row for word in model.bins[0]]
    expect(len(starts) == 256 and starts == sorted(starts) and starts[0] == 45, "sorted insertion and full bin")
    expect(model.status.bin_overflow == 1, "bin overflow flag")

    model.run([bin_clear_packet(), trapezoid_packet(0, 20 * ROW, 0, COLUMN, 0, COLUMN)]
              + [trapezoid_packet(ROW, ROW + 2048, k * COLUMN, k * COLUMN + 2048, k * COLUMN, k * COLUMN + 2048)
                 for k in range(16)])
    expect([decode_word(word).start_row for word in model.bins[0]] == [0] + [1] * 16, "bin clear and equal start rows")
    frame = model.run([frame_packet(1, 0)])[0]
    expect(frame.status.aet_overflow == 1 and frame.tile_overflow == [True] + [False] * 7, "table overflow flag")
    value, mask = frame.rows[1]
    expect(value & 0xFFFF == 0x7FFF and mask & 0xFFFF == 0xFFFF, "word beyond the depth dropped")


def check_front_end_commands():
    record = (2 * ROW + 1000, 5 * ROW + 100, 60 * COLUMN, 70 * COLUMN, 60 * COLUMN, 70 * COLUMN)
    commands, flags = front_end_commands([warp_packet(*UNIT_WARP), trapezoid_packet(*record), raw_packet(0), frame_packet(3, -40000)])
    stream = geometry.split_record(UNIT_WARP, record)[1]
    expect(commands[:-1] == [(CMD_WORD, tile_index, word) for tile_index, word in stream], "word commands")
    expect(commands[-1] == (CMD_FRAME, 0, 3 << 32 | (-32768 & 0x1FFFF)) and flags == (True, False), "frame command")
    commands, flags = front_end_commands([raw_packet(0), status_clear_packet()])
    expect(commands == [(CMD_STATUS_CLEAR, 0, 0)] and flags == (False, False), "status clear command")


def check_frame_time():
    # 16 full-height runs per tile, each kept clear of the neighbouring bands
    packets = [warp_packet(q8_24_unit(1.0), q8_24_unit(0.0004), 0, 0, q8_24_unit(1.0), 0)]
    for band in range(8):
        for k in range(16):
            x = (64 * band + 11) * COLUMN + k * 2 * COLUMN + 700 * k
            packets.append(trapezoid_packet(0, 1600 * ROW, x, x + COLUMN + 1111, x + 20, x + COLUMN + 3000))
    model = RastModel()
    model.run(packets)
    start = time.perf_counter()
    frame = model.run([frame_packet(512, -1234)])[0]
    seconds = time.perf_counter() - start
    print(f"  full frame, 8 tiles, 16 entries per row: {seconds:.1f} s")
    expect(frame.status.aet_overflow == 0 and all(len(words) == 16 for words in model.bins), "16 entries per row")
    expect(seconds < 60, "frame time")


CHECKS = [check_round_he, check_word_fields, check_full_cell, check_half_cell, check_quarter_row_line,
          check_rectangle_words, check_seam_offset, check_table_order, check_float_against_exact, check_area_quadrature, check_exact_tie,
          check_piece_area_exact_shapes, check_piece_area_random, check_clip_from_start, check_record_outcomes,
          check_system_flags, check_front_end_commands, check_frame_time]


def main():
    failures = 0
    for check in CHECKS:
        try:
            check()
            print(f"PASS {check.__name__}")
        except Exception:
            failures += 1
            print(f"FAIL {check.__name__}")
            traceback.print_exc()
    print(f"{len(CHECKS) - failures} of {len(CHECKS)} checks passed")
    return 1 if failures else 0
