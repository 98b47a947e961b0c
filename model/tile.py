"""Reference model of one tile: table, stepping, cell areas and code ranges."""

import math
from fractions import Fraction

import numpy as np

from binword import PartialWord, decode_word

ROWS = 1600
COLUMNS = 64
AET_DEPTH = 16
CODE_MAX = 1023
ONE = 1 << 16  # one column in stepper units
ROW_HEIGHT = 4096  # one row in fraction units
EDGE_MARGIN = 1e-9  # codes, float results this close to a step are redone exactly


def tile_entries(words, aet_depth=AET_DEPTH):
    """Entries processed in each row, in processing order, and the overflow flag.

    Each entry is (row, left x0, left x1, right x0, right x1, height) with x in
    1/65536 column before the offset and height in 1/4096 row.
    """
    decoded = [decode_word(word) for word in words]
    for item in decoded:
        if isinstance(item, PartialWord):
            if not 0 <= item.fa < item.fb <= ROW_HEIGHT:
                raise ValueError(f"partial word with fa {item.fa} and fb {item.fb}")
        elif item.row_count == 0:
            raise ValueError("run word with a row count of 0")

    entries = []
    overflow = False
    table = []
    position = 0
    for row in range(ROWS):
        next_table = []
        processed = 0

        # carried entries
        for item, step in table:
            entries.append(_entry(row, item, step))
            processed += 1
            if step + 1 < item.row_count:
                next_table.append((item, step + 1))

        # new words of this row
        while position < len(decoded) and decoded[position].start_row <= row:
            item = decoded[position]
            if item.start_row < row:
                raise ValueError(f"bin not in start-row order at word {position}")
            position += 1
            if processed >= aet_depth:
                overflow = True
                continue
            entries.append(_entry(row, item, 0))
            processed += 1
            if not isinstance(item, PartialWord) and item.row_count > 1:
                next_table.append((item, 1))

        table = next_table
    return entries, overflow


def _entry(row, item, step):
    if isinstance(item, PartialWord):
        return (row, 16 * item.xl_a, 16 * item.xl_b, 16 * item.xr_a, 16 * item.xr_b, item.fb - item.fa)
    left = 16 * item.xl + step * item.sl
    right = 16 * item.xr + step * item.sr
    return (row, left, left + item.sl, right, right + item.sr, ROW_HEIGHT)


def edge_integrals(x0, x1, height, columns):
    """F_E(c) in cells for arrays of edges (x in columns, height in rows) and columns c."""
    start = x0[:, None] - columns[None, :]
    end = x1[:, None] - columns[None, :]
    low = np.minimum(start, end)
    high = np.maximum(start, end)
    inner_low = np.clip(low, 0.0, 1.0)
    inner_high = np.clip(high, 0.0, 1.0)

    # integral of clamp(u, 0, 1) from low to high, exact in float64
    integral = (inner_high - inner_low) * (inner_low + inner_high) / 2 + np.maximum(high - np.maximum(low, 1.0), 0.0)
    width = high - low
    sloped = width > 0
    mean = np.where(sloped, integral / np.where(sloped, width, 1.0), inner_low)
    return height[:, None] * mean


def edge_integral_exact(x0, x1, height, column):
    """F_E(c) as a Fraction, x in 1/65536 column, height in 1/4096 row."""
    start = x0 - ONE * column
    end = x1 - ONE * column
    low, high = min(start, end), max(start, end)
    inner_low = min(max(low, 0), ONE)
    inner_high = min(max(high, 0), ONE)
    if high == low:
        return Fraction(height * inner_low, ROW_HEIGHT * ONE)
    twice = (inner_high - inner_low) * (inner_low + inner_high) + 2 * ONE * max(high - max(low, ONE), 0)
    return Fraction(height * twice, ROW_HEIGHT * 2 * ONE * (high - low))


def code_range_exact(left0, left1, right0, right1, height, column):
    area = edge_integral_exact(right0, right1, height, column) - edge_integral_exact(left0, left1, height, column)
    low = math.floor(1024 * area - Fraction(1, 2))
    high = math.floor(1024 * area + Fraction(1, 2))
    return min(max(low, 0), CODE_MAX), min(max(high, 0), CODE_MAX)


def entry_code_ranges(entries, offset):
    """Lowest and highest code of every entry in every column (N x 64 arrays)."""
    table = np.array([entry[1:] for entry in entries], dtype=np.int64).reshape(-1, 5)
    shift = 16 * offset
    left0 = table[:, 0] - shift
    left1 = table[:, 1] - shift
    right0 = table[:, 2] - shift
    right1 = table[:, 3] - shift
    height = table[:, 4]

    columns = np.arange(COLUMNS, dtype=np.float64)
    scale = float(ONE)
    rows = height / ROW_HEIGHT
    area = edge_integrals(right0 / scale, right1 / scale, rows, columns) - edge_integrals(left0 / scale, left1 / scale, rows, columns)
    scaled = 1024 * area
    low = np.clip(np.floor(scaled - 0.5), 0, CODE_MAX).astype(np.int64)
    high = np.clip(np.floor(scaled + 0.5), 0, CODE_MAX).astype(np.int64)

    # exact redo near a code step
    near = np.abs(scaled + 0.5 - np.round(scaled + 0.5)) < EDGE_MARGIN
    for index, column in zip(*np.nonzero(near)):
        low[index, column], high[index, column] = code_range_exact(
            int(left0[index]), int(left1[index]), int(right0[index]), int(right1[index]), int(height[index]), int(column))
    return low, high


def tile_accumulators(words, offset, aet_depth=AET_DEPTH):
    """Lowest and highest accumulator (1600 x 64) and whether sts_aet_overflow was set."""
    entries, overflow = tile_entries(words, aet_depth)
    lowest = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    highest = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    if entries:
        low, high = entry_code_ranges(entries, offset)
        rows = np.array([entry[0] for entry in entries])
        used, starts = np.unique(rows, return_index=True)
        lowest[used] = np.add.reduceat(low, starts, axis=0)
        highest[used] = np.add.reduceat(high, starts, axis=0)
    return np.minimum(lowest, CODE_MAX), np.minimum(highest, CODE_MAX), overflow


def threshold_rows(lowest, highest, threshold):
    """Rows as (value, mask) ints; a mask bit of 1 means the value bit is checked."""
    ones = lowest >= threshold
    checked = ones | (highest < threshold)
    values = np.packbits(ones, axis=1, bitorder="little")
    masks = np.packbits(checked, axis=1, bitorder="little")
    return [(int.from_bytes(value.tobytes(), "little"), int.from_bytes(mask.tobytes(), "little"))
            for value, mask in zip(values, masks)]


def tile_rows(words, threshold, offset, aet_depth=AET_DEPTH):
    """The 1600 fragments of a tile as (value, mask) and the sts_aet_overflow flag."""
    lowest, highest, overflow = tile_accumulators(words, offset, aet_depth)
    return threshold_rows(lowest, highest, threshold), overflow
