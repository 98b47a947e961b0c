"""Bin word layout, encoding and decoding."""

from dataclasses import dataclass, fields

# FIELD POSITIONS (name, msb, lsb, signed)
RUN_FIELDS = (
    ("start_row", 126, 116, False),
    ("row_count", 115, 105, False),
    ("xl", 104, 85, True),
    ("xr", 84, 65, True),
    ("sl", 64, 41, True),
    ("sr", 40, 17, True),
)

PARTIAL_FIELDS = (
    ("row", 126, 116, False),
    ("fa", 115, 104, False),
    ("fb", 103, 91, False),
    ("xl_a", 90, 71, True),
    ("xr_a", 70, 51, True),
    ("xl_b", 50, 31, True),
    ("xr_b", 30, 11, True),
)

PARTIAL_BIT = 127


@dataclass(frozen=True)
class RunWord:
    start_row: int
    row_count: int
    xl: int  # band-local x at the start row, 12 fractional bits
    xr: int
    sl: int  # columns per row, 16 fractional bits
    sr: int


@dataclass(frozen=True)
class PartialWord:
    row: int
    fa: int  # 1/4096 row
    fb: int
    xl_a: int  # x at fa
    xr_a: int
    xl_b: int  # x at fb
    xr_b: int

    @property
    def start_row(self):
        return self.row


def _pack(layout, values):
    word = 0
    for name, msb, lsb, signed in layout:
        value = values[name]
        width = msb - lsb + 1
        low = -(1 << (width - 1)) if signed else 0
        high = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
        if not low <= value <= high:
            raise ValueError(f"bin word field {name} = {value} outside {low}..{high}")
        word |= (value & ((1 << width) - 1)) << lsb
    return word


def _unpack(layout, word):
    values = {}
    for name, msb, lsb, signed in layout:
        width = msb - lsb + 1
        value = (word >> lsb) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        values[name] = value
    return values


def run_word(start_row, row_count, xl, xr, sl, sr):
    return _pack(RUN_FIELDS, dict(start_row=start_row, row_count=row_count, xl=xl, xr=xr, sl=sl, sr=sr))


def partial_word(row, fa, fb, xl_a, xr_a, xl_b, xr_b):
    values = dict(row=row, fa=fa, fb=fb, xl_a=xl_a, xr_a=xr_a, xl_b=xl_b, xr_b=xr_b)
    return (1 << PARTIAL_BIT) | _pack(PARTIAL_FIELDS, values)


def encode_word(fields_object):
    values = {item.name: getattr(fields_object, item.name) for item in fields(fields_object)}
    if isinstance(fields_object, PartialWord):
        return partial_word(**values)
    return run_word(**values)


def decode_word(word):
    if word >> PARTIAL_BIT & 1:
        return PartialWord(**_unpack(PARTIAL_FIELDS, word))
    return RunWord(**_unpack(RUN_FIELDS, word))


def word_start_row(word):
    return (word >> 116) & 0x7FF
