# =============================================================================
# staircase.py   tiled-diagonal staircase map and encoder
# =============================================================================

import random

import bch

BLOCK_ROWS     = 16
ROW_COLUMNS    = 128
TILE_COLUMNS   = 8
TILE_WIDTH     = 16
ROW_INFO_BITS  = 111

SEGMENT_MASK = (1 << TILE_WIDTH) - 1

# -----------------------------------------------------------------------------
# Position map
# -----------------------------------------------------------------------------


def diagonal_source(block, row, tile):
    """Block and tile row that tile column `tile` of codeword (block, row) reads."""
    return block - 1 - tile // 2, (row + tile) % BLOCK_ROWS


def bit_location(block, row, position):
    """Stored bit (block, row, column) of a codeword position."""
    if position < ROW_COLUMNS:
        source_block, source_row = diagonal_source(block, row, position // TILE_WIDTH)
        return source_block, source_row, position
    return block, row, position - ROW_COLUMNS


def crossing(block, row, position):
    """The other codeword of a position's bit, and the bit's position there."""
    if position < ROW_COLUMNS:
        tile = position // TILE_WIDTH
        return block - 1 - tile // 2, (row + tile) % BLOCK_ROWS, ROW_COLUMNS + position
    column = position - ROW_COLUMNS
    tile = column // TILE_WIDTH
    lane = column % TILE_WIDTH
    return block + 1 + tile // 2, (row - tile) % BLOCK_ROWS, TILE_WIDTH * tile + lane


def diagonal_bits(row_of, block, row):
    """Positions 0 to 127 of codeword (block, row); row_of(b, t) gives a row's bits."""
    word = 0
    for tile in range(TILE_COLUMNS):
        source_block, source_row = diagonal_source(block, row, tile)
        segment = row_of(source_block, source_row) >> (TILE_WIDTH * tile)
        word |= (segment & SEGMENT_MASK) << (TILE_WIDTH * tile)
    return word


def codeword_bits(row_of, block, row):
    return diagonal_bits(row_of, block, row) | (row_of(block, row) << ROW_COLUMNS)


# -----------------------------------------------------------------------------
# Encoder
# -----------------------------------------------------------------------------


class StaircaseEncoder:
    """Systematic encoder that starts from four all-zero history blocks."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.blocks = []

    def row(self, block, row):
        if block < 0:
            return 0
        return self.blocks[block][row]

    def next_block(self, information=None):
        block = len(self.blocks)
        rows = []
        self.blocks.append(rows)
        for row in range(BLOCK_ROWS):
            if information is None:
                payload = self.random.getrandbits(ROW_INFO_BITS)
            else:
                payload = information[row] & ((1 << ROW_INFO_BITS) - 1)
            diagonal = diagonal_bits(self.row, block, row)
            word = bch.encode(diagonal | (payload << ROW_COLUMNS))
            rows.append(word >> ROW_COLUMNS)
        return rows

    def codeword(self, block, row):
        return codeword_bits(self.row, block, row)
