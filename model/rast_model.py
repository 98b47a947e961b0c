#!/usr/bin/env python3
"""System reference model of rast_top: packets in, rows and status flags out."""

import argparse
import bisect
import sys
from dataclasses import dataclass, field

from binword import word_start_row
from geometry import IDENTITY_WARP, TILES, split_record
from tile import AET_DEPTH, COLUMNS, ROWS, threshold_rows, tile_accumulators

BIN_WORDS = 256
OFFSET_LIMIT = 8 * 4096
RESET_THRESHOLD = 512

KIND_TRAPEZOID = 0x01
KIND_WARP = 0x02
KIND_FRAME = 0x03
KIND_BIN_CLEAR = 0x04
KIND_STATUS_CLEAR = 0x05
PACKET_BEATS = {KIND_TRAPEZOID: 2, KIND_WARP: 2, KIND_FRAME: 1, KIND_BIN_CLEAR: 1, KIND_STATUS_CLEAR: 1}


# PACKET FIELDS

def _field(beat, lsb, width=32):
    return (beat >> lsb) & ((1 << width) - 1)


def _signed(value, width=32):
    return value - (1 << width) if value >> (width - 1) else value


def _beat(kind=0, fields=()):
    """A beat from (lsb, value) pairs of 32-bit fields, signed values allowed."""
    beat = kind << 120
    for lsb, value in fields:
        beat |= (value & 0xFFFFFFFF) << lsb
    return beat


def q8_24(value):
    """Nearest Q8.24 code of a real coefficient."""
    return round(value * (1 << 24))


# PACKET BUILDERS

def trapezoid_packet(y_top, y_bot, x_tl, x_tr, x_bl, x_br):
    return [_beat(KIND_TRAPEZOID, ((32, y_top), (0, y_bot))),
            _beat(0, ((96, x_tl), (64, x_tr), (32, x_bl), (0, x_br)))]


def warp_packet(a, b, c, d, e, f):
    """Coefficients are Q8.24 codes (see q8_24)."""
    return [_beat(KIND_WARP, ((64, a), (32, b), (0, c))),
            _beat(0, ((96, d), (64, e), (32, f)))]


def frame_packet(threshold, offset):
    return [_beat(KIND_FRAME, ((0, offset),)) | (threshold & 0x3FF) << 32]


def bin_clear_packet():
    return [_beat(KIND_BIN_CLEAR)]


def status_clear_packet():
    return [_beat(KIND_STATUS_CLEAR)]


def raw_packet(*beats):
    """Beats as given; the last one carries s_axis_tlast."""
    return list(beats)


# PACKET DECODING

def decode_packet(beats):
    """(kind, values) of a well-formed packet, or None for one that is discarded."""
    kind = _field(beats[0], 120, 8) if beats else None
    if kind not in PACKET_BEATS or len(beats) != PACKET_BEATS[kind]:
        return None
    if kind == KIND_TRAPEZOID:
        return kind, (_signed(_field(beats[0], 32)), _signed(_field(beats[0], 0)),
                      _signed(_field(beats[1], 96)), _signed(_field(beats[1], 64)),
                      _signed(_field(beats[1], 32)), _signed(_field(beats[1], 0)))
    if kind == KIND_WARP:
        return kind, (_signed(_field(beats[0], 64)), _signed(_field(beats[0], 32)), _signed(_field(beats[0], 0)),
                      _signed(_field(beats[1], 96)), _signed(_field(beats[1], 64)), _signed(_field(beats[1], 32)))
    if kind == KIND_FRAME:
        return kind, (_field(beats[0], 32, 10), _signed(_field(beats[0], 0)))
    return kind, ()


def clamp_offset(offset):
    clamped = max(-OFFSET_LIMIT, min(OFFSET_LIMIT, offset))
    return clamped, clamped != offset


# FRONT END COMMANDS

CMD_WORD = 0
CMD_FRAME = 1
CMD_BIN_CLEAR = 2
CMD_STATUS_CLEAR = 3


def front_end_commands(packets, coeffs=IDENTITY_WARP):
    """Command stream (kind, tile, data) of a packet stream and the front end's own flags.

    The flags are (sts_packet_error, sts_warp_overflow) after the last packet.
    """
    commands = []
    packet_error = warp_overflow = False
    for beats in packets:
        decoded = decode_packet(beats)
        if decoded is None:
            packet_error = True
            continue

        kind, values = decoded
        if kind == KIND_TRAPEZOID:
            flag, stream = split_record(coeffs, values)
            packet_error |= flag == "packet_error"
            warp_overflow |= flag == "warp_overflow"
            commands.extend((CMD_WORD, tile, word) for tile, word in stream)
        elif kind == KIND_WARP:
            coeffs = values
        elif kind == KIND_FRAME:
            threshold, offset = values
            offset, clamped = clamp_offset(offset)
            packet_error |= clamped
            commands.append((CMD_FRAME, 0, threshold << 32 | offset & 0x1FFFF))
        elif kind == KIND_BIN_CLEAR:
            commands.append((CMD_BIN_CLEAR, 0, 0))
        else:
            commands.append((CMD_STATUS_CLEAR, 0, 0))
            packet_error = warp_overflow = False
    return commands, (packet_error, warp_overflow)


# SYSTEM MODEL

@dataclass
class Status:
    packet_error: bool = False
    warp_overflow: bool = False
    bin_overflow: int = 0  # bit t per tile
    aet_overflow: int = 0

    def copy(self):
        return Status(self.packet_error, self.warp_overflow, self.bin_overflow, self.aet_overflow)


@dataclass
class Frame:
    threshold: int
    offset: int  # after clamping
    rows: list  # 1600 x (value, mask), 512 bits each
    status: Status  # flags once the frame has ended
    tile_overflow: list = field(default_factory=list)  # sts_aet_overflow set in this frame, per tile


class RastModel:
    """Takes packets in arrival order; every frame completes before the next packet."""

    def __init__(self, aet_depth=AET_DEPTH):
        self.aet_depth = aet_depth
        self.reset()

    def reset(self):
        self.coeffs = IDENTITY_WARP
        self.bins = [[] for _ in range(TILES)]
        self.threshold = RESET_THRESHOLD
        self.offset = 0
        self.status = Status()
        self.frames = []
        self._accumulators = {}

    def run(self, packets):
        """Apply a list of packets and return the frames that they started."""
        first = len(self.frames)
        for beats in packets:
            self.packet(beats)
        return self.frames[first:]

    def packet(self, beats):
        decoded = decode_packet(beats)
        if decoded is None:
            self.status.packet_error = True
            return None

        kind, values = decoded
        if kind == KIND_TRAPEZOID:
            self.record(values)
        elif kind == KIND_WARP:
            self.coeffs = values
        elif kind == KIND_FRAME:
            return self.frame(*values)
        elif kind == KIND_BIN_CLEAR:
            self.bins = [[] for _ in range(TILES)]
        else:
            self.status = Status()
        return None

    def record(self, record):
        flag, stream = split_record(self.coeffs, record)
        if flag == "packet_error":
            self.status.packet_error = True
        elif flag == "warp_overflow":
            self.status.warp_overflow = True
        for tile, word in stream:
            self.insert(tile, word)

    def insert(self, tile, word):
        words = self.bins[tile]
        if len(words) >= BIN_WORDS:
            self.status.bin_overflow |= 1 << tile
            return
        starts = [word_start_row(item) for item in words]
        words.insert(bisect.bisect_right(starts, word_start_row(word)), word)

    def frame(self, threshold, offset):
        offset, clamped = clamp_offset(offset)
        if clamped:
            self.status.packet_error = True
        self.threshold = threshold
        self.offset = offset

        rows = [(0, 0)] * ROWS
        tile_overflow = []
        for tile in range(TILES):
            lowest, highest, overflow = self.accumulators(tile, offset)
            tile_overflow.append(overflow)
            if overflow:
                self.status.aet_overflow |= 1 << tile
            shift = COLUMNS * tile
            rows = [(value | part_value << shift, mask | part_mask << shift)
                    for (value, mask), (part_value, part_mask) in zip(rows, threshold_rows(lowest, highest, threshold))]

        frame = Frame(threshold, offset, rows, self.status.copy(), tile_overflow)
        self.frames.append(frame)
        return frame

    def accumulators(self, tile, offset):
        """Accumulator ranges of a tile, kept while its bin and the offset are unchanged."""
        key = (tuple(self.bins[tile]), offset)
        if self._accumulators.get(tile, (None,))[0] != key:
            self._accumulators[tile] = (key, tile_accumulators(self.bins[tile], offset, self.aet_depth))
        return self._accumulators[tile][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        import selftest
        return selftest.main()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
