"""Front-end reference: warp, clipping, pieces and bin words of a trapezoid record."""

from dataclasses import dataclass

from binword import partial_word, run_word

TILES = 8
ROW_HEIGHT = 4096
FRAME_BOTTOM = 1600 * ROW_HEIGHT
BAND_MARGIN = 9
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

# The warp sum has 24 fractional bits in columns; dropping 12 of them leaves
# 1/4096 column, so a = 1.0 maps one substrate unit to one column.
WARP_DIVISOR = 1 << 12

IDENTITY_WARP = (1 << 24, 0, 0, 0, 1 << 24, 0)


def round_he(numerator, denominator):
    if denominator < 0:
        numerator, denominator = -numerator, -denominator
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient % 2):
        quotient += 1
    return quotient


# WARP

def record_vertices(record):
    y_top, y_bot, x_tl, x_tr, x_bl, x_br = record
    return [(x_tl, y_top), (x_tr, y_top), (x_br, y_bot), (x_bl, y_bot)]


def record_malformed(record):
    y_top, y_bot, x_tl, x_tr, x_bl, x_br = record
    return y_top > y_bot or x_tl > x_tr or x_bl > x_br


def warp_point(coeffs, point):
    a, b, c, d, e, f = coeffs
    x, y = point
    return (round_he(a * x + b * y + c, WARP_DIVISOR), round_he(d * x + e * y + f, WARP_DIVISOR))


def warp_record(coeffs, record):
    """Warped vertices, or None when one leaves the 32-bit range."""
    warped = [warp_point(coeffs, point) for point in record_vertices(record)]
    for x, y in warped:
        if not (INT32_MIN <= x <= INT32_MAX and INT32_MIN <= y <= INT32_MAX):
            return None
    return warped


# CLIPPING

def clip(vertices, inside, intersect):
    result = []
    count = len(vertices)
    for index in range(count):
        start = vertices[(index + count - 1) % count]
        end = vertices[index]
        if inside(end):
            if not inside(start):
                result.append(intersect(start, end))
            result.append(end)
        elif inside(start):
            result.append(intersect(start, end))
    return result


def horizontal_cut(y0):
    def intersect(start, end):
        return (start[0] + round_he((y0 - start[1]) * (end[0] - start[0]), end[1] - start[1]), y0)
    return intersect


def vertical_cut(x0):
    def intersect(start, end):
        return (x0, start[1] + round_he((x0 - start[0]) * (end[1] - start[1]), end[0] - start[0]))
    return intersect


def clip_rows(vertices):
    vertices = clip(vertices, lambda point: point[1] >= 0, horizontal_cut(0))
    return clip(vertices, lambda point: point[1] <= FRAME_BOTTOM, horizontal_cut(FRAME_BOTTOM))


def band_limits(tile):
    return ROW_HEIGHT * (64 * tile - BAND_MARGIN), ROW_HEIGHT * (64 * tile + 64 + BAND_MARGIN)


def clip_band(vertices, tile):
    left, right = band_limits(tile)
    vertices = clip(vertices, lambda point: point[0] >= left, vertical_cut(left))
    return clip(vertices, lambda point: point[0] <= right, vertical_cut(right))


def merge_vertices(vertices):
    merged = []
    for point in vertices:
        if not merged or merged[-1] != point:
            merged.append(point)
    while len(merged) > 1 and merged[-1] == merged[0]:
        merged.pop()
    return merged


def band_copy(row_clipped, tile):
    """Band-local vertices of the copy for a tile, or an empty list."""
    vertices = merge_vertices(clip_band(row_clipped, tile))
    if len(vertices) < 3:
        return []
    origin = ROW_HEIGHT * 64 * tile
    return [(x - origin, y) for x, y in vertices]


# PIECES

@dataclass(frozen=True)
class Edge:
    top: tuple  # upper end P (smaller y)
    bottom: tuple

    def x_at(self, y):
        if y == self.top[1]:
            return self.top[0]
        if y == self.bottom[1]:
            return self.bottom[0]
        return self.top[0] + round_he((y - self.top[1]) * (self.bottom[0] - self.top[0]), self.bottom[1] - self.top[1])

    def slope(self):
        return round_he((self.bottom[0] - self.top[0]) * 65536, self.bottom[1] - self.top[1])


@dataclass(frozen=True)
class Piece:
    y_top: int
    y_bottom: int
    left: Edge
    right: Edge


def copy_edges(vertices):
    edges = []
    for index, start in enumerate(vertices):
        end = vertices[(index + 1) % len(vertices)]
        if start[1] <= end[1]:
            edges.append(Edge(start, end))
        else:
            edges.append(Edge(end, start))
    return edges


def copy_pieces(vertices):
    edges = copy_edges(vertices)
    levels = sorted({y for _, y in vertices})
    pieces = []
    for y_top, y_bottom in zip(levels, levels[1:]):
        covering = [edge for edge in edges if edge.top[1] <= y_top and edge.bottom[1] >= y_bottom]
        sums = [edge.x_at(y_top) + edge.x_at(y_bottom) for edge in covering]

        # list.index gives the first edge in vertex order on a tie
        left = covering[sums.index(min(sums))]
        right = covering[sums.index(max(sums))]
        if left.x_at(y_top) == right.x_at(y_top) and left.x_at(y_bottom) == right.x_at(y_bottom):
            continue
        pieces.append(Piece(y_top, y_bottom, left, right))
    return pieces


# BIN WORDS

def piece_words(piece):
    y_top, y_bottom, left, right = piece.y_top, piece.y_bottom, piece.left, piece.right
    first_row = y_top // ROW_HEIGHT
    end_row = -(-y_bottom // ROW_HEIGHT)

    def partial(row, y_a, y_b):
        base = ROW_HEIGHT * row
        return partial_word(row, y_a - base, y_b - base,
                            left.x_at(y_a), right.x_at(y_a), left.x_at(y_b), right.x_at(y_b))

    if end_row - first_row == 1:
        return [partial(first_row, y_top, y_bottom)]

    words = []
    run_top = -(-y_top // ROW_HEIGHT)
    run_bottom = y_bottom // ROW_HEIGHT
    if y_top % ROW_HEIGHT:
        words.append(partial(first_row, y_top, ROW_HEIGHT * run_top))
    if run_bottom > run_top:
        y_run = ROW_HEIGHT * run_top
        words.append(run_word(run_top, run_bottom - run_top, left.x_at(y_run), right.x_at(y_run),
                              left.slope(), right.slope()))
    if y_bottom % ROW_HEIGHT:
        words.append(partial(run_bottom, ROW_HEIGHT * run_bottom, y_bottom))
    return words


def split_record(coeffs, record):
    """Outcome of one record: (flag, [(tile, word), ...] in emission order).

    The flag is None, "packet_error" or "warp_overflow"; a flagged record gives no words.
    """
    if record_malformed(record):
        return "packet_error", []
    warped = warp_record(coeffs, record)
    if warped is None:
        return "warp_overflow", []
    row_clipped = clip_rows(warped)
    stream = []
    for tile in range(TILES):
        for piece in copy_pieces(band_copy(row_clipped, tile)):
            stream.extend((tile, word) for word in piece_words(piece))
    return None, stream


def record_to_words(coeffs, record):
    """Bin words of one record for each tile 0 to 7, in emission order."""
    words = {tile: [] for tile in range(TILES)}
    for tile, word in split_record(coeffs, record)[1]:
        words[tile].append(word)
    return words
