# =============================================================================
# channel.py   BPSK over AWGN, LLR quantisation, error injection
# =============================================================================

import math
import random
from statistics import NormalDist

CODE_RATE      = 111 / 128
QUANT_STEP     = 0.25
MAX_MAGNITUDE  = 7
ROW_COLUMNS    = 128

# -----------------------------------------------------------------------------
# Noise level
# -----------------------------------------------------------------------------


def sigma_for_ber(ber):
    """Noise deviation that gives the raw hard-decision BER at unit amplitude."""
    return 1.0 / NormalDist().inv_cdf(1.0 - ber)


def sigma_for_ebn0(ebn0_db, rate=CODE_RATE):
    return math.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0)))


def ebn0_for_sigma(sigma, rate=CODE_RATE):
    return 10.0 * math.log10(1.0 / (2.0 * rate * sigma * sigma))


# -----------------------------------------------------------------------------
# LLR words
# -----------------------------------------------------------------------------

# A row of 128 LLRs is one 512-bit integer with column k in bits 4k+3:4k.


def make_llr(bit, magnitude):
    return (bit << 3) | magnitude


def quantise(sample):
    """Sign-magnitude LLR of one received sample (bit 0 sent as +1)."""
    magnitude = min(MAX_MAGNITUDE, int(abs(sample) / QUANT_STEP))
    return make_llr(1 if sample < 0 else 0, magnitude)


def get_llr(row_llr, column):
    return (row_llr >> (4 * column)) & 0xF


def set_llr(row_llr, column, llr):
    shift = 4 * column
    return (row_llr & ~(0xF << shift)) | (llr << shift)


def hard_bits(row_llr):
    bits = 0
    for column in range(ROW_COLUMNS):
        if row_llr >> (4 * column + 3) & 1:
            bits |= 1 << column
    return bits


# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------


class AwgnChannel:
    def __init__(self, seed, sigma):
        self.random = random.Random(seed)
        self.sigma = sigma

    def row(self, bits):
        gauss = self.random.gauss
        row_llr = 0
        for column in range(ROW_COLUMNS):
            level = -1.0 if bits >> column & 1 else 1.0
            row_llr |= quantise(level + gauss(0.0, self.sigma)) << (4 * column)
        return row_llr


class CleanChannel:
    """Every bit right, magnitudes drawn from a fixed range."""

    def __init__(self, seed, low=4, high=MAX_MAGNITUDE):
        self.random = random.Random(seed)
        self.low = low
        self.high = high

    def row(self, bits):
        draw = self.random.randint
        row_llr = 0
        for column in range(ROW_COLUMNS):
            llr = make_llr(bits >> column & 1, draw(self.low, self.high))
            row_llr |= llr << (4 * column)
        return row_llr


# -----------------------------------------------------------------------------
# Error injection
# -----------------------------------------------------------------------------


def inject_error(rows_llr, sent_rows, row, column, magnitude):
    """Receive the bit wrong with the given magnitude."""
    bit = (sent_rows[row] >> column & 1) ^ 1
    rows_llr[row] = set_llr(rows_llr[row], column, make_llr(bit, magnitude))


def inject_magnitude(rows_llr, sent_rows, row, column, magnitude):
    """Receive the bit right with the given magnitude."""
    bit = sent_rows[row] >> column & 1
    rows_llr[row] = set_llr(rows_llr[row], column, make_llr(bit, magnitude))
