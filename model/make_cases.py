#!/usr/bin/env python3
# =============================================================================
# make_cases.py   testbench vectors for tests/cases and eco/cases
# =============================================================================

import argparse
import os
import random
import sys
import time
from collections import Counter

import bch
import channel
import scd_model
import staircase
from scd_model import BEATS_PER_BLOCK, ENABLE_DELAY, MASK64, MASK256, SECOND_PASS

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR  = os.path.join(REPOSITORY, "tests", "cases")
ECO_DIR    = os.path.join(REPOSITORY, "eco", "cases")

RESET_CYCLES = 4
FIRST_BEAT   = 124
TAIL_CYCLES  = 48
CHECK_EVERY  = 4
BANKS        = scd_model.WINDOW_SLOTS // staircase.BLOCK_ROWS

CMD_NONE      = 0
CMD_ENABLE    = 1
CMD_DISABLE   = 2
CMD_APB_RESET = 3

WORKLOAD_BER = 4e-3
GAPS_BER     = 4e-3
LIGHT_BER    = 3e-3
DENSE_BER    = 1e-2
FLOOD_BER    = 3e-2

# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------


class Case:
    def __init__(self, name, seed, summary, schedule):
        self.name = name
        self.schedule = schedule
        self.summary = summary
        self.seed = seed
        self.random = random.Random(seed)
        self.encoder = staircase.StaircaseEncoder(seed)
        self.sent = []
        self.received = []
        self.quiet = set()
        self.lines = []
        self.sources = []
        self.pending_command = CMD_NONE
        self.crafted = {}
        self.decodes = {}
        self.roles = {}
        self.sinks = set()
        self.dropped = []
        self.link = None
        self.link_label = ""

    # Stream content

    def awgn(self, ber):
        sigma = channel.sigma_for_ber(ber)
        self.link = channel.AwgnChannel(self.seed + 1, sigma)
        self.link_label = "AWGN, raw BER %.1e (Eb/N0 %.2f dB)" % (
            ber, channel.ebn0_for_sigma(sigma))

    def clean(self, low, high):
        self.link = channel.CleanChannel(self.seed + 1, low, high)
        self.link_label = "no noise, magnitudes %d to %d, crafted errors" % (low, high)

    def new_blocks(self, count, link=None):
        link = link or self.link
        indices = []
        for _ in range(count):
            rows = self.encoder.next_block()
            self.sent.append(rows)
            self.received.append([link.row(bits) for bits in rows])
            indices.append(len(self.sent) - 1)
            if isinstance(link, channel.CleanChannel):
                self.quiet.add(indices[-1])
        return indices

    def flip(self, block, row, column, magnitude):
        channel.inject_error(self.received[block], self.sent[block], row, column, magnitude)

    def weaken(self, block, row, column, magnitude):
        channel.inject_magnitude(self.received[block], self.sent[block], row, column,
                                 magnitude)

    def beat_data(self, block, beat):
        return (self.received[block][beat // 2] >> (256 * (beat % 2))) & MASK256

    # Timeline, one line per core cycle

    @property
    def now(self):
        return len(self.lines)

    def _line(self, rst_n, valid, sob, data, source=None):
        self.lines.append((self.pending_command, rst_n, valid, sob, data))
        self.sources.append(source)
        self.pending_command = CMD_NONE

    def command(self, code):
        """APB command on the next line; returns that line's cycle."""
        if self.pending_command:
            raise ValueError("two commands on one line")
        self.pending_command = code
        return self.now

    def settle(self, command_cycle):
        """Idle until a beat 0 may follow the command."""
        self.idle_until(command_cycle + ENABLE_DELAY)

    def idle(self, cycles, garbage=False):
        for _ in range(cycles):
            if garbage:
                self._line(1, 0, self.random.getrandbits(1), self.random.getrandbits(256))
            else:
                self._line(1, 0, 0, 0)

    def idle_until(self, cycle):
        self.idle(max(0, cycle - self.now))

    def reset(self, cycles, traffic=()):
        """core_rst_n low, with (block, beat) pairs still presented meanwhile."""
        traffic = list(traffic)
        for index in range(cycles):
            if index < len(traffic):
                block, beat = traffic[index]
                self._line(0, 1, int(beat == 0), self.beat_data(block, beat), (block, beat))
            else:
                self._line(0, 0, 0, 0)

    def beat(self, block, beat, sob=None):
        if sob is None:
            sob = int(beat == 0)
        self._line(1, 1, sob, self.beat_data(block, beat), (block, beat))

    def block(self, block, beats=range(BEATS_PER_BLOCK), gap=None, sob_beats=(0,),
              gap_after=None):
        for beat in beats:
            self.beat(block, beat, int(beat in sob_beats))
            if gap:
                self.idle(gap(), garbage=True)
            if gap_after and beat in gap_after:
                self.idle(gap_after[beat])

    def stream(self, blocks, gap=None, block_gap=None):
        for block in blocks:
            self.block(block, gap=gap)
            if block_gap:
                self.idle(block_gap(), garbage=gap is not None)

    def start(self):
        """Enable, core reset for the first cycles, then idle until beat 0 may come."""
        self.command(CMD_ENABLE)
        self.reset(RESET_CYCLES)
        self.idle_until(FIRST_BEAT)

    # Crafted codewords

    def expect(self, block, row, label, check):
        self.crafted[(block, row)] = (label, check)

    def expect_decode(self, block, row, pass_number, failing):
        self.decodes[(block, row, pass_number)] = failing

    def attempt(self):
        """Start a trial edit of the received LLRs; returns the copy to restore."""
        saved = self.received
        self.received = [list(rows) for rows in saved]
        return saved

    def predicted_llrs(self, block, row, raw_blocks=(), raw_rows=()):
        """Codeword LLRs with stored signs taken as sent, except in raw_blocks
        and raw_rows (block, row)."""
        llrs = []
        for position in range(bch.POSITIONS):
            source_block, source_row, column = staircase.bit_location(block, row, position)
            if source_block < 0:
                llrs.append(0)
                continue
            llr = channel.get_llr(self.received[source_block][source_row], column)
            raw = source_block in raw_blocks or (source_block, source_row) in raw_rows
            if position < staircase.ROW_COLUMNS and not raw:
                bit = self.sent[source_block][source_row] >> column & 1
                llr = channel.make_llr(bit, llr & 7)
            llrs.append(llr)
        return llrs

    def chase(self, block, row, raw_blocks=(), raw_rows=()):
        return bch.chase(self.predicted_llrs(block, row, raw_blocks, raw_rows))

    # Codeword roles of the crafted hard decodes

    def claim(self, block, row, role):
        row %= staircase.BLOCK_ROWS
        if (block, row) in self.roles or (block, row) in self.sinks:
            raise ValueError("%s: codeword %d.%d is already taken" % (self.name, block, row))
        self.roles[(block, row)] = role

    def is_free(self, block, row):
        key = (block, row % staircase.BLOCK_ROWS)
        return key not in self.roles and key not in self.sinks

    def relayed_target(self, block, row, relay_tile, segments, raw_blocks=(),
                       applies=True, witness=False, claimed=False):
        """Codeword that fails its Chase pass and is finished by its second hard pass.

        Two row errors in tile column relay_tile (0 or 1) are corrected by the
        Chase pass of the crossing codeword in the next block, the relay. The
        errors of the 16-bit segments (position // 16) are left for the hard
        engine. A row segment of tile column 2 or higher has its crossing
        codeword read after the second pass, and with witness set that
        codeword gets two errors of its own, so that it fails its Chase pass
        exactly when the hard flip was not made.
        """
        first_lane = 16 * relay_tile
        relay_block, relay_row, _ = staircase.crossing(block, row,
                                                       staircase.ROW_COLUMNS + first_lane)
        if not claimed:
            self.claim(block, row, "target")
            self.claim(relay_block, relay_row, "relay")
        for _ in range(5000):
            saved = self.attempt()
            lanes = sorted(self.random.sample(range(16), 2))
            for lane in lanes:
                self.flip(block, row, first_lane + lane, 7)
            positions = set()
            for segment in segments:
                position = 16 * segment + self.random.randrange(16)
                while position in positions:
                    position = 16 * segment + self.random.randrange(16)
                positions.add(position)
                source_block, source_row, column = staircase.bit_location(block, row, position)
                self.flip(source_block, source_row, column, 7)
            own = self.chase(block, row, raw_blocks)
            relay = self.chase(relay_block, relay_row, raw_blocks, {(block, row)})
            wanted = tuple(first_lane + lane for lane in lanes)
            if not own.success and relay.success and relay.flips == wanted:
                break
            self.received = saved
        else:
            raise RuntimeError("%s: no error pattern for %d.%d" % (self.name, block, row))
        self.expect(block, row, "Chase fails", lambda result: not result.success)
        self.expect(relay_block, relay_row, "corrects the relayed pair",
                    lambda result, w=wanted: result.flips == w)
        if applies:
            self.expect_decode(block, row, 2, ())

        sinks = {}
        for position in positions:
            if position >= staircase.ROW_COLUMNS:
                sink = staircase.crossing(block, row, position)[:2]
                sinks.setdefault(sink, []).append(position)
        for sink in sinks:
            if not self.is_free(*sink):
                raise ValueError("%s: crossing codeword %d.%d of %d.%d is taken"
                                 % (self.name, *sink, block, row))
            self.sinks.add(sink)
            if witness:
                self.witness(sink, (block, row), raw_blocks)

    def witness(self, sink, target, raw_blocks=()):
        """Two errors in the row of sink, which then decodes only if the hard
        flips of target reached it."""
        block, row = sink
        for _ in range(5000):
            saved = self.attempt()
            columns = sorted(self.random.sample(range(staircase.ROW_COLUMNS), 2))
            for column in columns:
                self.flip(block, row, column, 7)
            clean = self.chase(block, row, raw_blocks)
            stale = self.chase(block, row, raw_blocks, {target})
            wanted = tuple(staircase.ROW_COLUMNS + column for column in columns)
            if clean.success and clean.flips == wanted and not stale.success:
                break
            self.received = saved
        else:
            raise RuntimeError("%s: no witness errors for %d.%d" % (self.name, block, row))
        self.expect(block, row, "witness corrects its own pair",
                    lambda result, w=wanted: result.flips == w)


def random_gaps(rng, chance, low, high):
    def gap():
        return rng.randint(low, high) if rng.random() < chance else 0
    return gap


# -----------------------------------------------------------------------------
# Streams at a fixed channel
# -----------------------------------------------------------------------------


def case_workload(schedule):
    case = Case("workload", 1001, "sustained stream of 110 blocks without gaps", schedule)
    case.awgn(WORKLOAD_BER)
    blocks = case.new_blocks(110)
    case.start()
    case.stream(blocks)
    return case


def case_gaps(schedule):
    case = Case("gaps", 1002, "random gaps between beats and between blocks", schedule)
    case.awgn(GAPS_BER)
    blocks = case.new_blocks(50)
    case.start()
    case.stream(blocks, gap=random_gaps(case.random, 0.25, 1, 5),
                block_gap=random_gaps(case.random, 0.2, 20, 80))
    return case


def case_flood(schedule):
    case = Case("flood", 1011, "uncorrectable flood at very high BER", schedule)
    case.awgn(FLOOD_BER)
    blocks = case.new_blocks(30)
    case.start()
    case.stream(blocks)
    return case


# -----------------------------------------------------------------------------
# Hard engine collisions
# -----------------------------------------------------------------------------


def _late_update(case, block, row):
    """Second hard pass of (block, row) whose crossing updates reach (block+1, row).

    Codeword (block, row) fails its Chase pass with errors in row columns j1
    and j2 (tile column 0) and one relay error in tile column 1. The Chase
    pass of (block+1, row-1) corrects the relay error, so the second pass of
    (block, row) flips j1 and j2. Codeword (block+1, row) holds j1, j2 and an
    error of its own and also fails. Its first pass comes one beat before the
    second pass of (block, row), so the two crossing updates land after that
    first pass, and its own second pass flips the remaining error.
    """
    newer = block + 1
    case.claim(block, row, "target")
    case.claim(newer, row - 1, "relay")
    case.claim(newer, row, "target")
    for _ in range(5000):
        saved = case.attempt()
        first, second = sorted(case.random.sample(range(16), 2))
        relay_column = 16 + case.random.randrange(16)
        newer_column = 32 + case.random.randrange(16)
        for column in (first, second, relay_column):
            case.flip(block, row, column, 7)
        case.flip(newer, row, newer_column, 7)
        older_result = case.chase(block, row, raw_blocks=(block,))
        relay_result = case.chase(newer, row - 1, raw_blocks=(block,))
        newer_result = case.chase(newer, row, raw_blocks=(block,))
        if not older_result.success and not newer_result.success and \
                relay_result.success and relay_result.flips == (relay_column,):
            break
        case.received = saved
    else:
        raise RuntimeError("dense: no error pattern for %d.%d" % (block, row))
    case.sinks.add(staircase.crossing(newer, row, staircase.ROW_COLUMNS + newer_column)[:2])
    case.expect(block, row, "Chase fails", lambda result: not result.success)
    case.expect(newer, row - 1, "corrects the relay error",
                lambda result, c=relay_column: result.flips == (c,))
    case.expect(newer, row, "Chase fails", lambda result: not result.success)
    case.expect_decode(block, row, 2, ())
    if case.schedule == "1.0":
        case.expect_decode(newer, row, 1, (2,))
    case.expect_decode(newer, row, 2, ())


def _sweep(case, first, count, shift):
    """Second-pass hard decodes in four rows of every block, each window slot once
    in 24 blocks.

    Block B holds its targets in the rows equal to (B + B // 6 + shift) mod 4,
    so that the rows of one bank move on by three every six blocks, and
    relays them through tile column 0 to the same rows of block B+1. Every
    hard flip is a row bit of tile column 2 to 7 whose crossing codeword is a
    free row with a witness pair.
    """
    plan = {}
    for block in range(first, first + count):
        offset = (block + block // 6 + shift) % 4
        plan[block] = range(offset, 16, 4)
    for block, rows in plan.items():
        for row in rows:
            case.claim(block, row, "target")
            case.claim(block + 1, row, "relay")

    # Flip shapes in turn: one bit, two bits in two tile columns, two in one.
    # A target right before another gets one bit, because the crossing update
    # of a second bit would be due in the apply cycle of its neighbour. A
    # tile column is left out while five of its entries are still pending,
    # from the second pass (n + 25) to the read of the crossing codeword.
    pending = {tile: [] for tile in range(2, 8)}
    shapes = (1, 2, 2, 1, 2)
    targets = [staircase.BLOCK_ROWS * b + r for b, rows in plan.items() for r in rows]
    for index, target in enumerate(targets):
        block, row = divmod(target, staircase.BLOCK_ROWS)
        choices = []
        for tile in range(2, 8):
            position = staircase.ROW_COLUMNS + staircase.TILE_WIDTH * tile
            sink = staircase.crossing(block, row, position)[:2]
            live = sum(end > target + SECOND_PASS for end in pending[tile])
            if case.is_free(*sink) and live < 5:
                choices.append(tile)
        choices.sort(key=lambda tile: (len(pending[tile]), (tile + index) % 6))
        if not choices:
            del case.roles[(block, row)]
            del case.roles[(block + 1, row)]
            case.dropped.append((block, row))
            continue

        shape = shapes[index % len(shapes)]
        if index + 1 < len(targets) and targets[index + 1] - target < 2:
            shape = 1
        if shape == 1:
            tiles = choices[:1]
        elif index % 3 == 0 or len(choices) == 1:
            tiles = [choices[0], choices[0]]
        else:
            tiles = choices[:2]
        for tile in set(tiles):
            pending[tile].append(target + staircase.BLOCK_ROWS * (1 + tile // 2) - tile)
        case.relayed_target(block, row, 0, [8 + tile for tile in tiles], witness=True,
                            claimed=True)


def _late_target(case, block, row, segments, failing, raw_blocks):
    """Codeword whose late pass meets the errors that its second pass could not flip.

    Row errors of one tile column, 2 or higher, make three errors with those
    of the diagonal segments (position // 16). The Chase pass of their
    crossing codeword, the relay, corrects them after the second pass. The
    diagonal errors lie in blocks that are not decoded, so only the late
    pass can flip them, and condition 6 decides whether it may.
    """
    case.claim(block, row, "target")
    tiles = [tile for tile in range(2, 8)
             if case.is_free(*staircase.crossing(block, row, staircase.ROW_COLUMNS
                                                 + staircase.TILE_WIDTH * tile)[:2])]
    if not tiles:
        raise ValueError("%s: no free relay for %d.%d" % (case.name, block, row))
    tile = case.random.choice(tiles)
    relay_block, relay_row, _ = staircase.crossing(
        block, row, staircase.ROW_COLUMNS + staircase.TILE_WIDTH * tile)
    case.claim(relay_block, relay_row, "relay")
    for _ in range(5000):
        saved = case.attempt()
        lanes = sorted(case.random.sample(range(16), 3 - len(segments)))
        columns = tuple(staircase.TILE_WIDTH * tile + lane for lane in lanes)
        for column in columns:
            case.flip(block, row, column, 7)
        positions = [staircase.ROW_COLUMNS + column for column in columns]
        for segment in segments:
            position = 16 * segment + case.random.randrange(16)
            while position in positions:
                position = 16 * segment + case.random.randrange(16)
            positions.append(position)
            source_block, source_row, source_column = staircase.bit_location(block, row,
                                                                             position)
            case.flip(source_block, source_row, source_column, 7)
        own = case.chase(block, row, raw_blocks)
        relay = case.chase(relay_block, relay_row, raw_blocks, {(block, row)})
        second, _ = bch.kernel(bch.syndrome_of(positions))
        if not own.success and second is None and relay.success and \
                relay.flips == columns:
            break
        case.received = saved
    else:
        raise RuntimeError("%s: no error pattern for %d.%d" % (case.name, block, row))
    case.expect(block, row, "Chase fails", lambda result: not result.success)
    case.expect(relay_block, relay_row, "corrects the relayed errors",
                lambda result, c=columns: result.flips == c)
    case.expect_decode(block, row, 2, (2,))
    case.expect_decode(block, row, 3, failing)


def _crossed_late_pass(case, block, row, raw_blocks):
    """Late pass of (block, row) that condition 3 skips.

    The codeword fails with a pair of row errors in tile column 4 and a
    third row error in another tile column, which its relay corrects after
    the second pass. For rows 0 to 3 the crossing codeword of tile column 4
    is 60 codewords later. It fails with the pair and a relayed error of its
    own, and its second pass, seven beats before the late pass of (block,
    row), flips the pair. With no idle cycle between the two beats the
    update of the higher bit lands in the read cycle of the late pass, which
    still sees that bit and would flip it back.
    """
    if row > 3:
        raise ValueError("%s: no crossing update reaches the late pass of %d.%d"
                         % (case.name, block, row))
    crossing_block, crossing_row, _ = staircase.crossing(
        block, row, staircase.ROW_COLUMNS + staircase.TILE_WIDTH * 4)
    relay_block, relay_row, _ = staircase.crossing(crossing_block, crossing_row,
                                                   staircase.ROW_COLUMNS)
    tiles = [tile for tile in (2, 3, 5, 6, 7)
             if case.is_free(*staircase.crossing(block, row, staircase.ROW_COLUMNS
                                                 + staircase.TILE_WIDTH * tile)[:2])]
    if not tiles:
        raise ValueError("%s: no free relay for %d.%d" % (case.name, block, row))
    case.claim(block, row, "target")
    case.claim(crossing_block, crossing_row, "target")
    case.claim(relay_block, relay_row, "relay")

    # Own generator, so that the noisy blocks after the crafted ones keep
    # their gaps
    rng = random.Random(case.seed * 256 + staircase.BLOCK_ROWS * block + row)
    tile = rng.choice(tiles)
    third_block, third_row, _ = staircase.crossing(
        block, row, staircase.ROW_COLUMNS + staircase.TILE_WIDTH * tile)
    case.claim(third_block, third_row, "relay")
    raw_rows = {(block, row), (crossing_block, crossing_row)}
    for _ in range(5000):
        saved = case.attempt()
        lanes = sorted(rng.sample(range(16), 2))
        pair = tuple(staircase.TILE_WIDTH * 4 + lane for lane in lanes)
        third = staircase.TILE_WIDTH * tile + rng.randrange(16)
        relayed = rng.randrange(16)
        for column in (*pair, third):
            case.flip(block, row, column, 7)
        case.flip(crossing_block, crossing_row, relayed, 7)
        own = case.chase(block, row, raw_blocks)
        second, _ = bch.kernel(bch.syndrome_of([staircase.ROW_COLUMNS + column
                                                for column in (*pair, third)]))
        crosser = case.chase(crossing_block, crossing_row, raw_blocks, raw_rows)
        relay = case.chase(relay_block, relay_row, raw_blocks, raw_rows)
        third_relay = case.chase(third_block, third_row, raw_blocks, raw_rows)
        if not own.success and second is None and not crosser.success and \
                relay.flips == (relayed,) and third_relay.flips == (third,):
            break
        case.received = saved
    else:
        raise RuntimeError("%s: no error pattern for %d.%d" % (case.name, block, row))
    case.expect(block, row, "Chase fails", lambda result: not result.success)
    case.expect(crossing_block, crossing_row, "Chase fails", lambda result: not result.success)
    case.expect(relay_block, relay_row, "corrects the relayed error",
                lambda result, c=relayed: result.flips == (c,))
    case.expect(third_block, third_row, "corrects the third error",
                lambda result, c=third: result.flips == (c,))
    case.expect_decode(block, row, 2, (2,))
    case.expect_decode(crossing_block, crossing_row, 2, ())
    case.expect_decode(block, row, 3, (3,))


def case_dense(schedule):
    case = Case("dense", 1003, "hard visits meet handovers and crossing updates", schedule)
    clean = case.new_blocks(38, channel.CleanChannel(case.seed + 2, 5, 7))
    case.awgn(DENSE_BER)
    noisy = case.new_blocks(34)
    case.link_label += ", after 38 crafted blocks without noise"

    # Without a gap the first crossing update of (5, 3) lands two cycles after
    # the apply cycle of the first pass of (6, 3). Idle cycles after rows
    # (6, 2) and (8, 13), between the first pass of the newer codeword and
    # the second pass of the older one, push the updates of (4, 10) and
    # (7, 5) further out.
    _late_update(case, 5, 3)
    _late_update(case, 4, 10)
    _late_update(case, 7, 5)

    # Hard decodes over the whole window in blocks 10 to 33
    _sweep(case, 10, 24, 3)

    # Late passes of block 4 in blocks 9 and 10 flip bits of blocks 2 and 3,
    # which are not decoded. Condition 6 allows a flip into block 3 until
    # beat 0 of block 10 is accepted before the apply cycle. Three idle
    # cycles after block 9 bring that beat into the apply cycle of the late
    # pass of row 6, which applies, while row 7 still meets it earlier. One
    # idle cycle after beat 28 keeps the crossing update of the second pass
    # of (8, 5) out of the apply cycle of row 6.
    gaps = {}
    if schedule == "1.1":
        gaps = {28: 1, 31: 3}
        for row, segments, failing in ((0, (0, 1), ()), (2, (0, 0), ()), (4, (0, 2), (6,)),
                                       (6, (1,), ()), (7, (0, 1), (6,)),
                                       (12, (0, 1), (6,)), (14, (2, 3), (6,))):
            _late_target(case, 4, row, segments, failing, raw_blocks=range(4))

        # Second pass of (8, 14) in block 10, beat 14, against the late pass
        # of (5, 2) at beat 21
        _crossed_late_pass(case, 5, 2, raw_blocks=range(4))

    case.start()
    case.stream(clean[:6])
    case.block(clean[6], gap_after={5: 8})
    case.stream(clean[7:8])
    case.block(clean[8], gap_after={27: 6})
    case.block(clean[9], gap_after=gaps)
    case.stream(clean[10:])
    case.stream(noisy, gap=random_gaps(case.random, 0.4, 1, 2))
    return case


def _crossing_chain(case, block, row, raw_blocks):
    """Second pass of (block, row) flips a row bit of tile column 0 into the
    failed codeword (block+1, row).

    Both codewords carry a relayed pair in tile column 1, and (block, row) also
    the bit j, which (block+1, row) reads in its diagonal part. The hard
    crossing update of j is the only change that clears (block+1, row), and it
    lands between the handovers of rows row+4 and row+5 of that bank.
    """
    newer = block + 1
    case.claim(block, row, "target")
    case.claim(newer, row - 1, "relay")
    case.claim(newer, row, "target")
    case.claim(block + 2, row - 1, "relay")
    for _ in range(5000):
        saved = case.attempt()
        lane = case.random.randrange(16)
        older_pair = sorted(case.random.sample(range(16), 2))
        newer_pair = sorted(case.random.sample(range(16), 2))
        case.flip(block, row, lane, 7)
        for column in older_pair:
            case.flip(block, row, 16 + column, 7)
        for column in newer_pair:
            case.flip(newer, row, 16 + column, 7)
        older = case.chase(block, row, raw_blocks)
        newer_result = case.chase(newer, row, raw_blocks, {(block, row)})
        older_relay = case.chase(newer, row - 1, raw_blocks, {(block, row)})
        newer_relay = case.chase(block + 2, row - 1, raw_blocks, {(newer, row)})
        older_flips = tuple(16 + column for column in older_pair)
        newer_flips = tuple(16 + column for column in newer_pair)
        if not older.success and not newer_result.success and \
                older_relay.flips == older_flips and newer_relay.flips == newer_flips:
            break
        case.received = saved
    else:
        raise RuntimeError("%s: no chain for %d.%d" % (case.name, block, row))
    case.expect(block, row, "Chase fails", lambda result: not result.success)
    case.expect(newer, row, "Chase fails", lambda result: not result.success)
    case.expect(newer, row - 1, "corrects the relayed pair",
                lambda result, w=older_flips: result.flips == w)
    case.expect(block + 2, row - 1, "corrects the relayed pair",
                lambda result, w=newer_flips: result.flips == w)
    case.expect_decode(block, row, 2, ())
    case.expect_decode(newer, row, 2, (2,))


def case_toggle_full(schedule):
    case = Case("toggle_full", 1010, "hard flips fill every toggle table, core reset", schedule)
    case.clean(5, 7)
    blocks = case.new_blocks(18)
    restart = case.new_blocks(12)

    # Every decode of blocks 4 to 7 flips bits of blocks 2 and 3, which are
    # not decoded, and each SRAM gets eight entries, which stay until those
    # blocks are sent. Block 4 relays through tile column 0 and the others
    # through tile column 1, so no two targets are neighbours.
    fill = {4: (0, 1), 5: (2, 3), 6: (4, 5), 7: (6, 7)}
    shapes = {}
    for block, tiles in fill.items():
        for row in range(block > 4, 16, 2):
            shapes[(block, row)] = tiles

    # SRAM 5 first gets three words of block 2 from block 5, and the single
    # flip of (6, 5) then lands in tile row 10 of block 3, which differs from
    # the third entry (block 2, tile row 10) only in address bit 4.
    for row in (1, 3, 5):
        shapes[(5, row)] = (2, 5)
    shapes[(6, 5)] = (5,)
    for row in (11, 13, 15):
        shapes[(6, row)] = (4,)
    for (block, row), tiles in shapes.items():
        case.relayed_target(block, row, 0 if block == 4 else 1, tiles, raw_blocks=range(4))

    # Row flips of block 8 top up SRAMs 3 and 4 before block 3 is sent
    case.relayed_target(8, 1, 0, (11, 12))
    for row in (3, 5):
        case.relayed_target(8, row, 0, (11,))
    for row in range(7, 16, 2):
        case.relayed_target(8, row, 0, (12, 14), applies=False)

    # Five entries of SRAM 4 are pending when the core reset comes after block
    # 17. Their words are in block slot 0, which after the reset is read first
    # by the diagonals of block 3, a block that is not decoded.
    for row in (0, 2, 4, 5, 6):
        case.relayed_target(16, row, 0, (12,))

    # After the reset, blocks 4 and 5 (restart[4:6]) carry two crossing chains
    # into bank 5 before its rows are written. Blocks 6 and 7 then send 28
    # flips into SRAMs 6 and 7, so half of their decodes find a table full.
    for row in (1, 9):
        _crossing_chain(case, restart[4], row, raw_blocks=restart[:4])
    for row in (2, 4, 6, 10, 12, 14):
        case.relayed_target(restart[6], row, 0, (6, 7), raw_blocks=restart[:4],
                            applies=False)
    for row in range(1, 16, 2):
        case.relayed_target(restart[7], row, 0, (6, 7), raw_blocks=restart[:4],
                            applies=False)

    # Late passes of block 4 after the reset flip bits of block 3. With no
    # gap, beat 0 of block 10 is accepted in the cycle before the apply
    # cycle of row 5, so condition 6 skips that decode.
    if schedule == "1.1":
        for row, failing in ((3, ()), (5, (6,))):
            _late_target(case, restart[4], row, (0, 1), failing, raw_blocks=restart[:4])

    # The second pass of (8, 5) applies two cycles after beat 0 of block 10
    # is accepted, so four idle cycles before that beat keep its entry ahead
    # of the first output read of block 3.
    case.start()
    case.stream(blocks[:10])
    case.idle(4)
    case.stream(blocks[10:])

    # The entry address registers load in every reset cycle. After five
    # cycles the apply stage holds a word of block slot 0 as well, so an entry
    # that kept its valid bit through the reset would still be read.
    case.idle(12)
    case.reset(5)
    case.idle(4)
    case.stream(restart)
    return case


# -----------------------------------------------------------------------------
# Kernel rows and tie rules
# -----------------------------------------------------------------------------

# Blocks 5 and 6 carry the kernel rows in row columns 96 to 126, and block 4
# the tie cases in columns 64 to 127. The diagonal parts of all crafted
# codewords are then clean, so their Chase results are known before the run.

KERNEL_COLUMNS = range(96, 127)


def _kernel_case_of(columns):
    return bch.kernel(bch.syndrome_of([128 + column for column in columns]))[1]


def _find_columns(case, count, wanted):
    for _ in range(20000):
        columns = tuple(sorted(case.random.sample(KERNEL_COLUMNS, count)))
        if _kernel_case_of(columns) == wanted:
            return columns
    raise RuntimeError("kernel: no columns for %s" % wanted)


def _weight_six(case, low, high):
    """Six row columns in low..high whose positions form a codeword."""
    while True:
        columns = case.random.sample(range(low, high), 4)
        flips, _ = bch.kernel(bch.syndrome_of([128 + c for c in columns]))
        if flips is None or len(flips) != 2 or min(flips) < 128 + low:
            continue
        return sorted(columns + [p - 128 for p in flips])


def _metric_tie(result):
    """Patterns 1 and 2 reach two codewords at equal metric, and 1 wins."""
    rival = result.patterns[2]
    return result.success and result.winner == 1 and \
        rival.metric == result.metric and rival.final != result.flips


def case_kernel(schedule):
    case = Case("kernel", 1004, "every kernel table row, LRP and metric ties", schedule)
    case.clean(4, 7)
    blocks = case.new_blocks(16)

    # Kernel table rows as seen by pattern 0
    s1_zero = _find_columns(case, 3, bch.CASE_S1_ZERO)
    trace_one = _find_columns(case, 3, bch.CASE_TRACE_ONE)
    rows = (
        ((127,),                                   bch.CASE_PARITY),
        ((100,),                                   bch.CASE_SINGLE),
        ((100, 127),                               bch.CASE_SINGLE_255),
        ((97, 120),                                bch.CASE_DOUBLE),
        ((97, 120, 127),                           bch.CASE_DOUBLE_ODD),
        (trace_one,                                bch.CASE_TRACE_ONE),
        (s1_zero,                                  bch.CASE_S1_ZERO),
        (_find_columns(case, 4, bch.CASE_TRACE_ONE), bch.CASE_TRACE_ONE),
        (_find_columns(case, 4, bch.CASE_DOUBLE),    bch.CASE_DOUBLE),
        ((),                                       bch.CASE_ZERO),
    )
    for index, (columns, expected) in enumerate(rows):
        block, row = 5 + index // 8, (3 * index) % 16
        for column in columns:
            case.flip(block, row, column, 6)
        case.expect(block, row, "pattern 0 kernel %s" % expected,
                    lambda result, e=expected: result.patterns[0].case == e)

    # Three errors, one of them least reliable, decoded by a test pattern
    for index, columns in enumerate((trace_one, s1_zero)):
        block, row = 6, 4 + 2 * index
        for column in columns:
            case.flip(block, row, column, 3)
        case.flip(block, row, columns[1], 1)
        case.expect(block, row, "three errors, one least reliable",
                    lambda result, c=columns: result.success
                    and result.flips == tuple(128 + x for x in c))

    # LRP tie: one weak bit more than there are LRPs, all of equal magnitude,
    # with the error on the lowest or the highest of them. The two further
    # errors are drawn again until no pattern miscorrects, because a wrong
    # flip in row 3 would reach the diagonal of the kernel row in (5, 2).
    depth = bch.pattern_depth(bch.NUM_PATTERNS)
    weak = (70, 84, 99, 113)[:depth + 1]
    others = [column for column in range(64, 128) if column not in weak]
    for row, error_column in ((1, weak[0]), (3, weak[-1])):
        while True:
            saved = case.attempt()
            columns = sorted(case.random.sample(others, 2))
            for column in weak:
                case.weaken(4, row, column, 2)
            case.flip(4, row, error_column, 2)
            for column in columns:
                case.flip(4, row, column, 3)
            result = case.chase(4, row)
            errors = tuple(sorted(128 + c for c in (error_column, *columns)))
            if not result.success or result.flips == errors:
                break
            case.received = saved
        case.expect(4, row, "LRP tie on magnitude 2",
                    lambda result: result.lrp == tuple(128 + c for c in weak[:depth]))

    # Metric tie: patterns 1 and 2 reach two codewords at equal metric
    row = 6
    while True:
        saved = case.attempt()
        columns = _weight_six(case, 64, 127)
        first, second, third, fourth, fifth, sixth = columns
        for column in (second, third):
            case.flip(4, row, column, 5)
        case.flip(4, row, first, 1)
        case.weaken(4, row, fourth, 1)
        for column in (fifth, sixth):
            case.weaken(4, row, column, 5)
        if _metric_tie(case.chase(4, row)):
            break
        case.received = saved
    case.expect(4, row, "metric tie, lower pattern wins", _metric_tie)

    for (block, row), (label, check) in case.crafted.items():
        if not check(case.chase(block, row)):
            raise AssertionError("kernel: prediction fails for %d.%d (%s)"
                                 % (block, row, label))

    case.start()
    case.stream(blocks)
    return case


# -----------------------------------------------------------------------------
# Enable, resets and framing
# -----------------------------------------------------------------------------


def case_enable(schedule):
    case = Case("enable", 1005, "enable toggled at and between block boundaries", schedule)
    case.awgn(LIGHT_BER)
    quiet = channel.CleanChannel(case.seed + 2, 5, 7)
    blocks = case.new_blocks(10)
    blocks += case.new_blocks(2, quiet)
    blocks += case.new_blocks(8)
    blocks += case.new_blocks(6, quiet)
    blocks += case.new_blocks(4)
    case.link_label += ", blocks 10, 11 and 20 to 25 without noise"

    # Disabled pairs 10, 11 and 24, 25: the first of each pair gets one error
    # in tile column 0 of every row and another in tile column 1 of every even
    # row. No decoded codeword reads those bits, so they stay, and every
    # codeword of the second block of the pair holds one or two of them in an
    # invalid window slot.
    for block in (10, 24):
        for row in range(16):
            case.flip(block, row, case.random.randrange(16), 7)
            if row % 2 == 0:
                case.flip(block, row, 16 + case.random.randrange(16), 7)

    # Chains from block 21 into bank 4, whose rows from 7 and from 13 on still
    # hold the disabled block 16 when the hard crossing updates come
    for row in (2, 8):
        _crossing_chain(case, 21, row, raw_blocks=())

    case.start()

    # Blocks 0 to 9 enabled, disabled at the boundary after block 9
    case.stream(blocks[0:10])
    command_cycle = case.command(CMD_DISABLE)
    case.idle(1)
    case.settle(command_cycle)

    # Blocks 10 and 11 disabled, enabled between two beats of block 11
    case.stream(blocks[10:11])
    case.block(blocks[11], beats=range(16))
    command_cycle = case.command(CMD_ENABLE)
    case.block(blocks[11], beats=range(16, 32))
    case.settle(command_cycle)

    # Block 16 alone disabled, between enabled blocks 15 and 17
    case.stream(blocks[12:15])
    case.beat(blocks[15], 0)
    command_cycle = case.command(CMD_DISABLE)
    case.block(blocks[15], beats=range(1, 32))
    case.settle(command_cycle)
    case.beat(blocks[16], 0)
    command_cycle = case.command(CMD_ENABLE)
    case.block(blocks[16], beats=range(1, 32))
    case.settle(command_cycle)

    # Short disable pulse inside a gap, seen by no block
    case.stream(blocks[17:20])
    case.idle(10)
    case.command(CMD_DISABLE)
    case.idle(40)
    command_cycle = case.command(CMD_ENABLE)
    case.idle(1)
    case.settle(command_cycle)

    # Disabled in a gap between blocks 23 and 24, enabled again after block 25
    case.stream(blocks[20:24])
    case.idle(10)
    command_cycle = case.command(CMD_DISABLE)
    case.idle(1)
    case.settle(command_cycle)
    case.stream(blocks[24:26])
    command_cycle = case.command(CMD_ENABLE)
    case.idle(1)
    case.settle(command_cycle)
    case.stream(blocks[26:30])
    return case


def case_core_reset(schedule):
    case = Case("core_reset", 1006, "core reset alone mid-traffic, then a flood", schedule)
    case.awgn(LIGHT_BER)
    before = case.new_blocks(17)
    flood = case.new_blocks(14, channel.AwgnChannel(case.seed + 2,
                                                    channel.sigma_for_ber(FLOOD_BER)))
    after = case.new_blocks(10)
    case.link_label += ", blocks 17 to 30 at raw BER %.1e" % FLOOD_BER
    case.start()
    case.stream(before[:16])

    # Beats of block 16 keep coming through the reset and the two blind edges,
    # and the next sob lands on the third edge after core_rst_n rises. The
    # reset lasts 40 cycles, four APB cycles, so the APB side sees it.
    interrupted = before[16]
    case.block(interrupted, beats=range(13))
    case.reset(40, traffic=[(interrupted, beat) for beat in range(13, 32)])
    case.beat(flood[0], 5)
    case.beat(flood[0], 6)
    case.stream(flood + after)
    return case


def case_blind(schedule):
    case = Case("blind", 1007, "sob on the second edge after reset release", schedule)
    case.awgn(LIGHT_BER)
    blocks = case.new_blocks(30)

    # Lines 0 to 3 in reset, so edges 4 and 5 are blind
    case.command(CMD_ENABLE)
    case.reset(RESET_CYCLES)
    case.idle(1)
    case.block(blocks[0])
    case.idle_until(FIRST_BEAT)
    case.stream(blocks[1:15])

    # Mid-traffic reset with the next sob again on the second edge
    case.block(blocks[15], beats=range(21))
    case.reset(5, traffic=[(blocks[15], beat) for beat in range(21, 26)])
    case.beat(blocks[15], 26)
    case.block(blocks[16])
    case.idle(40)
    case.stream(blocks[17:30])
    return case


def case_apb_reset(schedule):
    case = Case("apb_reset", 1008, "APB reset alone mid-traffic", schedule)
    case.awgn(LIGHT_BER)
    blocks = case.new_blocks(27)
    case.start()
    case.stream(blocks[:12])

    # Inside block 12, between beats 9 and 10
    case.block(blocks[12], beats=range(10))
    command_cycle = case.command(CMD_APB_RESET)
    case.block(blocks[12], beats=range(10, 32))
    case.settle(command_cycle)
    case.stream(blocks[13:20])

    # One cycle after beat 0 of block 20
    case.beat(blocks[20], 0)
    command_cycle = case.command(CMD_APB_RESET)
    case.block(blocks[20], beats=range(1, 32))
    case.settle(command_cycle)
    case.stream(blocks[21:27])
    return case


def case_framing(schedule):
    case = Case("framing", 1009, "misplaced sob, short block, missing sob", schedule)
    case.awgn(LIGHT_BER)
    blocks = case.new_blocks(29)
    case.start()
    case.stream(blocks[:8])

    # Misplaced sob on beat 9
    case.block(blocks[8], sob_beats=(0, 9))
    case.stream(blocks[9:12])

    # One beat short: the next sob lands on expected beat 31, and the rest of
    # that block is discarded beat by beat
    case.block(blocks[12], beats=range(31))
    case.block(blocks[13])
    case.stream(blocks[14:19])

    # A whole block without sob
    case.idle(20)
    case.block(blocks[19], sob_beats=())
    case.stream(blocks[20:29])
    return case


def case_framing_cut(schedule):
    case = Case("framing_cut", 1040, "blocks cut short in an error-free stream", schedule)
    case.clean(1, 7)
    case.link_label = "no noise, magnitudes 1 to 7"
    blocks = case.new_blocks(33)

    # Each cut block sends k beats, given here, and the next block follows
    # whole, so its sob lands on expected beat k and its last k beats are
    # discarded. Every cut block is decoded and its four predecessors
    # arrived whole. With this seed the rule of release 1.0, which keeps
    # decoding after the misplaced sob, flips bits of whole blocks at each
    # of the three cuts.
    cuts = {8: 31, 14: 13, 21: 22}
    case.start()
    index = 0
    for block, beats in cuts.items():
        case.stream(blocks[index:block])
        case.block(blocks[block], beats=range(beats))
        case.block(blocks[block + 1])
        index = block + 2
    case.stream(blocks[index:])
    return case


def case_framing_double_cut(schedule):
    case = Case("framing_double_cut", 1041, "two blocks in a row cut short, four times",
                schedule)
    case.clean(1, 7)
    case.link_label = "no noise, magnitudes 1 to 7"
    blocks = case.new_blocks(56)

    # The first block of each pair sends beats 0 to k-1 and the second beats
    # 0 to 31-k, so the second sob lands on expected beat k and the block
    # after the pair on expected beat 0. No beat is discarded. Eight whole
    # blocks lie between the pairs, so the mixed block is begun as a decoded
    # block every time. With this seed, decoding the four blocks after a
    # mixed block flips bits of whole blocks at every pair.
    cuts = {12: 18, 22: 7, 32: 25, 42: 12}
    case.start()
    index = 0
    for block, beats in cuts.items():
        case.stream(blocks[index:block])
        case.block(blocks[block], beats=range(beats))
        case.block(blocks[block + 1], beats=range(BEATS_PER_BLOCK - beats))
        index = block + 2
    case.stream(blocks[index:])
    return case


CASES = (
    case_workload,
    case_gaps,
    case_dense,
    case_kernel,
    case_enable,
    case_core_reset,
    case_blind,
    case_apb_reset,
    case_framing,
    case_toggle_full,
    case_flood,
)

# Release 1.1 only, each checked against the encoder's data as well
ECO_CASES = (
    case_framing_cut,
    case_framing_double_cut,
)
ENCODER_CASES = {"framing_cut", "framing_double_cut"}

# -----------------------------------------------------------------------------
# Run and check
# -----------------------------------------------------------------------------


def check_enable_rule(case, decoder):
    commands = [cycle for cycle, line in enumerate(case.lines) if line[0]]
    for cycle, _, beat, _, _ in decoder.accepted:
        if beat:
            continue
        for command_cycle in commands:
            if 0 <= cycle - command_cycle < ENABLE_DELAY:
                raise AssertionError("%s: command at %d is %d cycles before beat 0 at %d"
                                     % (case.name, command_cycle, cycle - command_cycle, cycle))


def source_blocks(case, decoder):
    """Encoder block of every (epoch, decoder block) that was accepted."""
    mapping = {}
    for cycle, block, _, _, epoch in decoder.accepted:
        source = case.sources[cycle]
        if source is not None:
            mapping.setdefault((epoch, block), source[0])
    return mapping


def epochs(case):
    """Core-reset count in force at every cycle, as the decoder keeps it."""
    count = 0
    values = []
    for cycle, line in enumerate(case.lines):
        if not line[1] and (cycle == 0 or case.lines[cycle - 1][1]):
            count += 1
        values.append(count)
    return values


def check_crafted(case, decoder):
    mapping = source_blocks(case, decoder)
    epoch_of = epochs(case)
    decodes = {}
    for cycle, block, row, pass_number, failing in decoder.decode_log:
        source = mapping.get((epoch_of[cycle], block))
        decodes.setdefault((source, row, pass_number), failing)
    for key, failing in case.decodes.items():
        if decodes.get(key) != failing:
            raise AssertionError("%s: decode of %d.%d pass %d failed %s, expected %s"
                                 % (case.name, *key, decodes.get(key), failing))
    seen = set()
    for cycle, block, row, result in decoder.chase_log:
        key = (mapping.get((epoch_of[cycle], block)), row)
        if key in case.crafted:
            label, check = case.crafted[key]
            if not check(result):
                raise AssertionError("%s: codeword %d.%d (%s) decoded as %s"
                                     % (case.name, *key, label, result))
            seen.add(key)
    missing = set(case.crafted) - seen
    if missing:
        raise AssertionError("%s: crafted codewords not decoded: %s"
                             % (case.name, sorted(missing)))


def run_case(case, check_every=CHECK_EVERY):
    case.idle(TAIL_CYCLES)
    case.coverage = Coverage()
    decoder, outputs = simulate(case.lines, check_every, case.coverage, case.schedule)
    check_enable_rule(case, decoder)
    check_crafted(case, decoder)
    if decoder.stats.window_mismatches:
        raise AssertionError("%s: %d window slots differ from the store"
                             % (case.name, decoder.stats.window_mismatches))
    if decoder.stats.stale_reads:
        raise AssertionError("%s: %d reads of words not written since reset"
                             % (case.name, decoder.stats.stale_reads))
    return decoder, outputs


# -----------------------------------------------------------------------------
# Coverage of the hard engine
# -----------------------------------------------------------------------------


class Coverage:
    def __init__(self):
        tables = range(staircase.TILE_COLUMNS)
        self.applied = Counter()
        self.applied_tags = Counter()
        self.applied_passes = Counter()
        self.idle_slots = Counter()
        self.entry_inserts = [[0] * scd_model.TOGGLE_ENTRIES for _ in tables]
        self.entry_releases = [[0] * scd_model.TOGGLE_ENTRIES for _ in tables]
        self.peak = [0] * staircase.TILE_COLUMNS
        self.reset_entries = 0
        self._previous = None

    def before(self, decoder, rst_n):
        # Entries that a core reset frees
        if not rst_n:
            if not decoder.in_reset:
                self.reset_entries += sum(entry is not None for table in decoder.toggles
                                          for entry in table)
            return

        # Visits of slots whose codeword was not decoded but whose stored bits
        # the kernel would correct
        for visit in decoder.due_visit_read.get(decoder.cycle, ()):
            slot = visit.slot
            if decoder.window_valid[slot] or \
                    decoder.window_tag[slot] != visit.block % scd_model.TAG_BLOCKS:
                continue
            flips, _ = bch.kernel(bch.syndrome(decoder.stored_bits(visit.block, visit.row)))
            if flips:
                self.idle_slots[(visit.block % BANKS, visit.row)] += 1

    def after(self, decoder):
        current = [[None if entry is None else id(entry) for entry in table]
                   for table in decoder.toggles]
        for tile, table in enumerate(current):
            self.peak[tile] = max(self.peak[tile], sum(entry is not None for entry in table))
            for index, entry in enumerate(table):
                if self._previous is None:
                    continue
                before = self._previous[tile][index]
                if entry is not None and entry != before:
                    self.entry_inserts[tile][index] += 1
                if before is not None and entry != before:
                    self.entry_releases[tile][index] += 1
        self._previous = current

    def finish(self, decoder):
        for _, block, row, pass_number, failing in decoder.decode_log:
            if failing:
                continue
            self.applied[(block % BANKS, row)] += 1
            self.applied_tags[block % scd_model.TAG_BLOCKS] += 1
            self.applied_passes[pass_number] += 1


def simulate(lines, check_every, coverage, schedule):
    """scd_model.run with the coverage sampled around every cycle."""
    decoder = scd_model.Decoder(check_every=check_every, schedule=schedule)
    enables = scd_model.enable_per_cycle([line[0] for line in lines])
    outputs = []
    for (_, rst_n, valid, sob, data), enable in zip(lines, enables):
        coverage.before(decoder, rst_n)
        outputs.append(decoder.step(rst_n, valid, sob, data, enable))
        coverage.after(decoder)
    coverage.finish(decoder)
    return decoder, outputs


def residual_errors(case, decoder):
    """Raw and decoded bit errors of the sent beats against the encoder's data."""
    accepted = {}
    for cycle, block, beat, decoded, epoch in decoder.accepted:
        accepted.setdefault((epoch, block), []).append((case.sources[cycle], beat, decoded))

    # Blocks whose 32 beats all came in order from one encoder block
    mapping = {}
    for key, beats in accepted.items():
        sources = {source[0] for source, _, _ in beats}
        if len(beats) == BEATS_PER_BLOCK and len(sources) == 1 and \
                all(source[1] == beat for source, beat, _ in beats):
            mapping[key] = (sources.pop(), beats[0][2])

    figures = Counter()
    for _, block, beat, data, epoch in decoder.sent_beats:
        if (epoch, block) not in mapping:
            figures["unmatched_beats"] += 1
            continue
        source, decoded = mapping[(epoch, block)]
        shift = 64 * (beat % 2)
        sent = case.sent[source][beat // 2] >> shift & MASK64
        hard = channel.hard_bits(case.received[source][beat // 2]) >> shift & MASK64
        group = ("decoded" if decoded else "other") + ("_quiet" if source in case.quiet else "")
        figures[group + "_bits"] += 64
        figures[group + "_raw"] += (hard ^ sent).bit_count()
        figures[group + "_post"] += (data ^ sent).bit_count()
    return figures


def write_case(case, decoder, outputs, directory):
    stem = os.path.join(directory, case.name)
    with open(stem + ".in.hex", "w") as handle:
        for line in case.lines:
            handle.write("%066x\n" % scd_model.pack_input(*line))
    with open(stem + ".out.hex", "w") as handle:
        for output in outputs:
            handle.write("%017x\n" % scd_model.pack_output(*output))
    with open(stem + ".final.hex", "w") as handle:
        for value in (len(outputs), *decoder.registers()):
            handle.write("%08x\n" % value)


def whole_blocks(case, decoder):
    """Encoder block of every decoder block whose 32 beats came in order from it."""
    beats = {}
    for cycle, block, beat, _, epoch in decoder.accepted:
        beats.setdefault((epoch, block), []).append((case.sources[cycle], beat))
    mapping = {}
    for key, accepted in beats.items():
        sources = {source[0] for source, _ in accepted}
        if len(accepted) == BEATS_PER_BLOCK and len(sources) == 1 and \
                all(source[1] == beat for source, beat in accepted):
            mapping[key] = sources.pop()
    return mapping


def write_sent(case, decoder, outputs, directory):
    """Encoder data of the output beats of whole blocks, one line per cycle.

    The model must send exactly the encoder's bits on those beats, since the
    case has no channel errors.
    """
    mapping = whole_blocks(case, decoder)
    lines = [0] * len(outputs)
    for cycle, block, beat, data, epoch in decoder.sent_beats:
        source = mapping.get((epoch, block))
        if source is None:
            continue
        sent = case.sent[source][beat // 2] >> (64 * (beat % 2)) & MASK64
        if data != sent:
            raise AssertionError("%s: cycle %d, encoder block %d beat %d: model sends %016x, "
                                 "encoder %016x" % (case.name, cycle, source, beat, data, sent))
        lines[cycle] = 1 << 88 | source << 72 | beat << 64 | sent
    if not any(lines):
        raise AssertionError("%s: no output beat of a whole block" % case.name)
    with open(os.path.join(directory, case.name + ".sent.hex"), "w") as handle:
        for line in lines:
            handle.write("%023x\n" % line)
    return sum(1 for line in lines if line)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------


def report(results, schedule):
    last = 5 if schedule == "1.0" else 6
    conditions = range(1, last + 1)
    passes = (1, 2) if schedule == "1.0" else (2, 3)
    header = "%-12s %6s %6s %4s %5s %5s %5s %-34s %4s %6s %6s %3s"
    print(header % ("case", "cycles", "blocks", "dec", "chase", "fail", "hard",
                    "skipped by condition 1..%d" % last, "peak", "corr", "uncorr", "frm"))
    for case, decoder, outputs in results:
        stats = decoder.stats
        skipped = " ".join("%d:%d" % (c, stats.skipped[c]) for c in conditions)
        corrected, uncorrect, framing = decoder.registers()
        print(header % (case.name, len(outputs), stats.blocks, stats.blocks_decoded,
                        stats.chase_success, stats.chase_failed, stats.hard_applied,
                        skipped, stats.toggle_peak, corrected, uncorrect, framing))

    print("\nresidual bit errors of the sent blocks against the encoder's data")
    for case, decoder, _ in results:
        figures = residual_errors(case, decoder)
        for group, label in (("decoded", "decoded blocks"), ("other", "other blocks"),
                             ("decoded_quiet", "decoded, quiet"),
                             ("other_quiet", "other, quiet")):
            if figures[group + "_bits"]:
                print("%-12s %-15s %7d bits %6d raw %6d after decoding"
                      % (case.name, label, figures[group + "_bits"],
                         figures[group + "_raw"], figures[group + "_post"]))

    print("\nconditions failing on decodes of valid slots (all, not only the first)")
    for case, decoder, _ in results:
        stats = decoder.stats
        print("%-12s %s   applied by pass %s   chase flips %d   hard flips %d"
              % (case.name, " ".join("%d:%d" % (c, stats.failing[c]) for c in conditions),
                 dict(sorted(stats.applied_by_pass.items())), stats.chase_flips,
                 stats.hard_flips))

    if schedule != "1.0":
        print("\nhard decodes by pass: applied, skipped by the first failing condition")
        for case, decoder, _ in results:
            stats = decoder.stats
            for number in passes:
                skipped = stats.skipped_by_pass[number]
                print("%-12s pass %d   applied %4d   skipped %s"
                      % (case.name, number, stats.applied_by_pass[number],
                         " ".join("%d:%d" % (c, skipped[c]) for c in conditions)))
        total = Counter()
        for case, decoder, _ in results:
            total.update(decoder.stats.skipped_by_pass[3])
        print("late passes skipped by condition 6 in all cases: %d" % total[6])

    print("\ncrossing updates and toggle entries")
    for case, decoder, _ in results:
        stats = decoder.stats
        print("%-12s %s   zero masks %d   window checks %d"
              % (case.name, dict(sorted(stats.updates.items())), stats.toggle_zero_masks,
                 stats.window_checks))

    print("\nkernel outcomes, Chase patterns and hard decodes of valid slots")
    for case, decoder, _ in results:
        stats = decoder.stats
        chase = " ".join("%s:%d" % (k, stats.chase_cases[k]) for k in bch.KERNEL_CASES)
        hard = " ".join("%s:%d" % (k, stats.hard_cases[k]) for k in bch.KERNEL_CASES)
        print("%-12s chase %s\n%-12s hard  %s" % (case.name, chase, "", hard))

    print("\nhard decodes applied, by window bank and row (all cases)")
    print("%-12s %-6s %s" % ("case", "slots", "bank 0 to 5, tags 0 to 7, passes %d and %d"
                             % passes))
    total = Counter()
    for case, _, _ in results:
        coverage = case.coverage
        total.update(coverage.applied)
        banks = [sum(coverage.applied[(bank, row)] for row in range(16)) for bank in range(BANKS)]
        tags = [coverage.applied_tags[tag] for tag in range(scd_model.TAG_BLOCKS)]
        print("%-12s %2d/96  %s  %s  %d %d"
              % (case.name, len(coverage.applied), " ".join("%3d" % n for n in banks),
                 " ".join("%3d" % n for n in tags), coverage.applied_passes[passes[0]],
                 coverage.applied_passes[passes[1]]))
    for bank in range(BANKS):
        print("bank %d   %s" % (bank, " ".join("%3d" % total[(bank, row)] for row in range(16))))
    print("slots with an applied decode: %d of 96" % len(total))
    for case, _, _ in results:
        if case.dropped:
            print("%s: targets left out for want of a free crossing codeword: %s"
                  % (case.name, " ".join("%d.%d" % key for key in case.dropped)))

    print("\nvisits of slots not decoded whose stored bits the kernel corrects")
    total = Counter()
    for case, _, _ in results:
        total.update(case.coverage.idle_slots)
        banks = [sum(case.coverage.idle_slots[(bank, row)] for row in range(16))
                 for bank in range(BANKS)]
        print("%-12s %2d slots, by bank %s"
              % (case.name, len(case.coverage.idle_slots), " ".join("%3d" % n for n in banks)))
    for bank in range(BANKS):
        print("bank %d   %s" % (bank, " ".join("%3d" % total[(bank, row)] for row in range(16))))

    print("\ntoggle tables: peak entries per SRAM, entries freed by a core reset")
    inserts = [[0] * scd_model.TOGGLE_ENTRIES for _ in range(staircase.TILE_COLUMNS)]
    releases = [[0] * scd_model.TOGGLE_ENTRIES for _ in range(staircase.TILE_COLUMNS)]
    for case, _, _ in results:
        coverage = case.coverage
        for tile in range(staircase.TILE_COLUMNS):
            for index in range(scd_model.TOGGLE_ENTRIES):
                inserts[tile][index] += coverage.entry_inserts[tile][index]
                releases[tile][index] += coverage.entry_releases[tile][index]
        print("%-12s peak %s   freed by reset %d"
              % (case.name, " ".join(str(n) for n in coverage.peak), coverage.reset_entries))
    print("inserts and releases by SRAM and entry (all cases)")
    for tile in range(staircase.TILE_COLUMNS):
        print("sram %d   %s" % (tile, " ".join("%4d/%-4d" % (inserts[tile][index],
                                                          releases[tile][index])
                                              for index in range(scd_model.TOGGLE_ENTRIES))))

    print("\ncases and channels")
    for case, _, _ in results:
        print("%-12s %s\n%-12s %s" % (case.name, case.summary, "", case.link_label))


def main():
    parser = argparse.ArgumentParser(description="write the scd_top test vectors")
    parser.add_argument("--only", action="append", help="case name, may repeat")
    parser.add_argument("--schedule", default="1.0", choices=scd_model.SCHEDULES,
                        help="hard engine visit schedule (default 1.0)")
    parser.add_argument("--out", help="output folder (default tests/cases for 1.0, "
                        "eco/cases for 1.1)")
    parser.add_argument("--check-every", type=int, default=CHECK_EVERY,
                        help="cycles between window checks, 0 for none")
    args = parser.parse_args()
    if args.out is None:
        args.out = CASES_DIR if args.schedule == "1.0" else ECO_DIR

    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    results = []
    compared = {}
    builders = CASES + (ECO_CASES if args.schedule == "1.1" else ())
    for builder in builders:
        if args.only and builder.__name__[len("case_"):] not in args.only:
            continue
        case = builder(args.schedule)
        decoder, outputs = run_case(case, args.check_every)
        write_case(case, decoder, outputs, args.out)
        if case.name in ENCODER_CASES:
            compared[case.name] = write_sent(case, decoder, outputs, args.out)
        results.append((case, decoder, outputs))
    report(results, args.schedule)
    for name, beats in compared.items():
        print("%s: %d output beats of whole blocks equal the encoder's data" % (name, beats))
    print("\n%d cases written to %s in %.1f s" % (len(results), args.out, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
