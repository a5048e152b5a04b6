#!/usr/bin/env python3
# =============================================================================
# scd_model.py   cycle-exact reference model of scd_top
# =============================================================================

import argparse
import random
import sys
from collections import Counter, defaultdict

import bch
import channel
import staircase
from staircase import BLOCK_ROWS, ROW_COLUMNS, TILE_COLUMNS, TILE_WIDTH

# -----------------------------------------------------------------------------
# Design constants
# -----------------------------------------------------------------------------

LATENCY          = 14
BEATS_PER_BLOCK  = 32
WINDOW_SLOTS     = 96
TAG_BLOCKS       = 8
BLOCK_SLOTS      = 8
WORDS            = 128
TOGGLE_ENTRIES   = 8
ELIGIBLE_BLOCKS  = 4
OUTPUT_BLOCKS    = 7
OUTPUT_LATENCY   = 4
BLIND_EDGES      = 2
FIRST_PASS       = 8
SECOND_PASS      = 25
LATE_PASS        = 88
MIN_LATE_PASS    = 80
VISIT_READ       = 1
VISIT_APPLY      = 5
FLIP_AGE         = 6
ENABLE_DELAY     = 120

MASK32   = (1 << 32) - 1
MASK64   = (1 << 64) - 1
MASK256  = (1 << 256) - 1
SIGNS64  = 0x8888888888888888

# Visit schedules: 1.0 visits n-8 on odd beats and n-25 on even beats; 1.1
# visits n-LATE_PASS on odd beats (the late pass) and n-25 on even beats.
# Schedule 1.1 also withdraws a block's decode at a sob on beats 1 to 31
# (specification, section 3.5); 1.0 keeps decoding the block.
SCHEDULES = ("1.0", "1.1")

# Enable left behind by each APB command code
ENABLE_AFTER = {1: 1, 2: 0, 3: 1}

# -----------------------------------------------------------------------------
# Sign lanes of a 64-bit store word
# -----------------------------------------------------------------------------

_SPREAD8 = [0] * 256
for _value in range(256):
    for _lane in range(8):
        if _value >> _lane & 1:
            _SPREAD8[_value] |= 8 << (4 * _lane)

_BYTE_SIGNS = [(v >> 3 & 1) | (v >> 6 & 2) for v in range(256)]


def spread_signs(mask):
    """16-bit lane mask to the sign bits of a store word."""
    return _SPREAD8[mask & 0xFF] | (_SPREAD8[mask >> 8 & 0xFF] << 32)


def word_signs(word):
    signs = 0
    for index, value in enumerate(word.to_bytes(8, "little")):
        signs |= _BYTE_SIGNS[value] << (2 * index)
    return signs


def nibbles(value, count):
    result = []
    for byte in value.to_bytes(count // 2, "little"):
        result.append(byte & 0xF)
        result.append(byte >> 4)
    return result


class ModelHazard(Exception):
    """A resource conflict that the specification says cannot happen."""


# -----------------------------------------------------------------------------
# Pipeline records
# -----------------------------------------------------------------------------


class Codeword:
    __slots__ = ("block", "row", "index", "t_read", "decoded", "row_llr",
                 "words", "hits", "result", "row_flips", "diag_flips", "rebuilt")

    def __init__(self, block, row, t_read, decoded, row_llr):
        self.block = block
        self.row = row
        self.index = BLOCK_ROWS * block + row
        self.t_read = t_read
        self.decoded = decoded
        self.row_llr = row_llr
        self.words = None
        self.hits = None
        self.result = None
        self.row_flips = 0
        self.diag_flips = [0] * TILE_COLUMNS
        self.rebuilt = 0

    @property
    def name(self):
        return "%d.%d" % (self.block, self.row)


class Visit:
    __slots__ = ("block", "row", "slot", "pass_number", "t_read", "t_apply",
                 "valid", "tag", "syndrome", "flips", "case")

    def __init__(self, index, pass_number, t_read):
        self.block = index // BLOCK_ROWS
        self.row = index % BLOCK_ROWS
        self.slot = index % WINDOW_SLOTS
        self.pass_number = pass_number
        self.t_read = t_read
        self.t_apply = t_read + VISIT_APPLY
        self.valid = False
        self.tag = 0
        self.syndrome = 0
        self.flips = None
        self.case = None

    @property
    def name(self):
        return "%d.%d" % (self.block, self.row)


class Update:
    __slots__ = ("source", "block", "row", "delta", "origin")

    def __init__(self, source, block, row, delta, origin):
        self.source = source
        self.block = block
        self.row = row
        self.delta = delta
        self.origin = origin

    @property
    def slot(self):
        return (BLOCK_ROWS * self.block + self.row) % WINDOW_SLOTS

    @property
    def name(self):
        return "%d.%d" % (self.block, self.row)


class Stats:
    def __init__(self):
        self.resets = 0
        self.blocks = 0
        self.blocks_decoded = 0
        self.discards = 0
        self.chase_success = 0
        self.chase_failed = 0
        self.chase_flips = 0
        self.hard_applied = 0
        self.hard_flips = 0
        self.applied_by_pass = Counter()
        self.skipped = Counter()
        self.skipped_by_pass = defaultdict(Counter)
        self.failing = Counter()
        self.chase_cases = Counter()
        self.hard_cases = Counter()
        self.updates = Counter()
        self.toggle_peak = 0
        self.toggle_zero_masks = 0
        self.stale_reads = 0
        self.window_checks = 0
        self.window_mismatches = 0
        self.apply_checks = 0
        self.apply_mismatches = 0
        self.output_beats = 0


# -----------------------------------------------------------------------------
# Decoder
# -----------------------------------------------------------------------------


class Decoder:
    def __init__(self, patterns=bch.NUM_PATTERNS, trace=None, check_every=0,
                 schedule="1.0", late=LATE_PASS, flip_age=FLIP_AGE):
        if schedule not in SCHEDULES:
            raise ValueError("unknown schedule %r" % schedule)
        if not MIN_LATE_PASS <= late < WINDOW_SLOTS:
            raise ValueError("late pass %d outside %d to %d"
                             % (late, MIN_LATE_PASS, WINDOW_SLOTS - 1))
        self.patterns = patterns
        self.schedule = schedule
        self.late = late
        self.flip_age = flip_age
        self.trace = trace
        self.check_every = check_every
        self.cycle = 0
        self.stats = Stats()
        self.accepted = []
        self.sent_beats = []
        self.chase_log = []
        self.decode_log = []
        self.sram = [[0] * WORDS for _ in range(TILE_COLUMNS)]
        self.in_reset = False
        self.blind = 0
        self._clear()

    def emit(self, text):
        self.trace("%d %s" % (self.cycle, text))

    # -------------------------------------------------------------------------
    # Core reset
    # -------------------------------------------------------------------------

    def _clear(self):
        self.expected_beat = 0
        self.framing = 0
        self.eligibility = 0
        self.next_block = 0
        self.block = None
        self.block_decoded = False
        self.first_half = 0
        self.last_block = None
        self.prior_block = None

        self.slot_written = [False] * BLOCK_SLOTS
        self.word_written = [[False] * WORDS for _ in range(TILE_COLUMNS)]
        self.toggles = [[None] * TOGGLE_ENTRIES for _ in range(TILE_COLUMNS)]

        self.window_valid = [False] * WINDOW_SLOTS
        self.window_tag = [0] * WINDOW_SLOTS
        self.window_syndrome = [0] * WINDOW_SLOTS
        self.slot_log = [[] for _ in range(WINDOW_SLOTS)]

        self.in_flight = {}
        self.output_rows = {}
        self.rows_read_out = {}
        self.due_read = defaultdict(list)
        self.due_output_read = defaultdict(list)
        self.due_visit_read = defaultdict(list)
        self.due_apply = defaultdict(list)
        self.due_row_write = defaultdict(list)
        self.due_diag_write = defaultdict(list)
        self.due_handover = defaultdict(list)
        self.due_chase_update = defaultdict(list)
        self.due_hard_update = defaultdict(list)
        self.due_output = {}

        self.corrected = 0
        self.uncorrect = 0

    # -------------------------------------------------------------------------
    # One core cycle
    # -------------------------------------------------------------------------

    def step(self, rst_n, valid, sob, data, enable):
        """Inputs sampled at rising edge `cycle`; returns the outputs after it."""
        if not rst_n:
            if not self.in_reset:
                self.stats.resets += 1
                if self.trace:
                    self.emit("reset")
            self.in_reset = True
            self.blind = BLIND_EDGES
            self._clear()
            self.cycle += 1
            return 0, 0, 0

        self.in_reset = False
        self.prior_block = self.last_block
        blind = self.blind > 0
        if blind:
            self.blind -= 1
        if valid:
            if blind:
                if self.trace:
                    self.emit("blind sob=%d" % sob)
            else:
                self._frame(sob, data, enable)

        self._cycle()
        result = self._output()
        self.cycle += 1
        return result

    def registers(self):
        return self.corrected, self.uncorrect, self.framing

    # -------------------------------------------------------------------------
    # Framing and accept
    # -------------------------------------------------------------------------

    def _frame(self, sob, data, enable):
        t = self.cycle
        beat = self.expected_beat
        if beat == 0:
            if not sob:
                self.framing = 1
                self.eligibility = 0
                self.stats.discards += 1
                if self.trace:
                    self.emit("discard framing=1 eligibility=0")
                return
            self.block = self.next_block
            self.next_block += 1
            self.block_decoded = self.eligibility >= ELIGIBLE_BLOCKS and bool(enable)
            self.eligibility = min(self.eligibility + 1, ELIGIBLE_BLOCKS)
            self.stats.blocks += 1
            self.stats.blocks_decoded += self.block_decoded
        elif sob:
            self.framing = 1
            if self.schedule == "1.1":
                self.block_decoded = False
                self.eligibility = 0
                if self.trace:
                    self.emit("framing sob at beat %d decode=0 eligibility=0" % beat)
            elif self.trace:
                self.emit("framing sob at beat %d" % beat)

        block = self.block
        self.expected_beat = (beat + 1) % BEATS_PER_BLOCK
        self.last_block = block
        self.accepted.append((t, block, beat, self.block_decoded, self.stats.resets))
        if self.trace:
            self.emit("accept block=%d beat=%d decode=%d enable=%d"
                      % (block, beat, self.block_decoded, enable))

        # Row assembly
        if beat % 2 == 0:
            self.first_half = data
        else:
            record = Codeword(block, beat // 2, t + 1, self.block_decoded,
                              self.first_half | (data << 256))
            self.due_read[t + 1].append(record)
            self.in_flight[record.index] = t + 1

        # Hard visit
        if beat % 2 and self.schedule == "1.1":
            index = BLOCK_ROWS * block + beat // 2 - self.late
            pass_number = 3
        elif beat % 2:
            index = BLOCK_ROWS * block + beat // 2 - FIRST_PASS
            pass_number = 1
        else:
            index = BLOCK_ROWS * block + beat // 2 - SECOND_PASS
            pass_number = 2
        if index >= 0:
            visit = Visit(index, pass_number, t + VISIT_READ)
            self.due_visit_read[visit.t_read].append(visit)
            self.due_apply[visit.t_apply].append(visit)
            if self.trace:
                self.emit("visit cw=%s slot=%d pass=%d read=%d apply=%d"
                          % (visit.name, visit.slot, pass_number, visit.t_read,
                             visit.t_apply))

        # Output of block B-7
        if block >= OUTPUT_BLOCKS:
            self.due_output[t + OUTPUT_LATENCY] = (block - OUTPUT_BLOCKS, beat)
            if beat % 2 == 0:
                self.due_output_read[t + 1].append((block - OUTPUT_BLOCKS, beat // 2))

    # -------------------------------------------------------------------------
    # Tile store and toggle table
    # -------------------------------------------------------------------------

    def _store_read(self, tile, address, reads):
        if tile in reads:
            raise ModelHazard("two reads of SRAM %d in cycle %d" % (tile, self.cycle))
        reads[tile] = address
        if not self.slot_written[address >> 4]:
            return 0
        if not self.word_written[tile][address]:
            self.stats.stale_reads += 1
            if self.trace:
                self.emit("stale-read sram=%d addr=%d" % (tile, address))
        return self.sram[tile][address]

    def _lookup(self, tile, address, releases, reader):
        for index, entry in enumerate(self.toggles[tile]):
            if entry is not None and entry[0] == address:
                releases.append((tile, index))
                if self.trace:
                    self.emit("toggle-release sram=%d addr=%d entry=%d mask=0x%04x by=%s"
                              % (tile, address, index, entry[1], reader))
                return entry[1], True
        return 0, False

    def _diagonal_read(self, record, releases, reads):
        words = []
        hits = []
        for tile in range(TILE_COLUMNS):
            source_block, source_row = staircase.diagonal_source(record.block, record.row, tile)
            address = TILE_WIDTH * (source_block % BLOCK_SLOTS) + source_row
            raw = self._store_read(tile, address, reads)
            mask, hit = self._lookup(tile, address, releases, "diag")
            words.append(raw ^ spread_signs(mask))
            hits.append(hit)
        record.words = words
        record.hits = hits

        llr_word = record.row_llr << 512
        for tile, word in enumerate(words):
            llr_word |= word << (64 * tile)
        llrs = nibbles(llr_word, 256)
        t = record.t_read

        if record.decoded:
            result = bch.chase(llrs, self.patterns)
            record.result = result
            self.chase_log.append((t, record.block, record.row, result))
            for pattern in result.patterns:
                self.stats.chase_cases[pattern.case] += 1
            for p in result.flips:
                if p < ROW_COLUMNS:
                    record.diag_flips[p // TILE_WIDTH] |= 1 << (p % TILE_WIDTH)
                else:
                    record.row_flips |= 1 << (p - ROW_COLUMNS)
            record.rebuilt = 0 if result.success else result.syndrome
            if self.trace:
                kernels = ",".join(pattern.case for pattern in result.patterns)
                lrp = ",".join(str(p) for p in result.lrp)
                if result.success:
                    flips = ",".join(str(p) for p in result.flips) or "-"
                    self.emit("chase cw=%s syn=0x%05x lrp=%s winner=%d flips=%s metric=%d "
                              "kernels=%s" % (record.name, result.syndrome, lrp,
                                              result.winner, flips, result.metric, kernels))
                else:
                    self.emit("chase cw=%s syn=0x%05x lrp=%s failed kernels=%s"
                              % (record.name, result.syndrome, lrp, kernels))
        elif self.trace:
            self.emit("chase cw=%s not-decoded" % record.name)

        self.due_row_write[t + LATENCY - 1].append(record)
        self.due_diag_write[t + LATENCY].append(record)
        self.due_handover[t + LATENCY].append(record)
        for tile in range(TILE_COLUMNS):
            lanes = record.diag_flips[tile]
            if not lanes:
                continue
            target_block, target_row = staircase.diagonal_source(record.block, record.row, tile)
            delta = 0
            for lane in range(TILE_WIDTH):
                if lanes >> lane & 1:
                    delta ^= bch.COLUMN[ROW_COLUMNS + TILE_WIDTH * tile + lane]
            update = Update("chase", target_block, target_row, delta, record.name)
            self.due_chase_update[t + LATENCY + tile % 2].append(update)

    def _output_read(self, block, row, releases, reads):
        signs = 0
        for tile in range(TILE_COLUMNS):
            address = TILE_WIDTH * (block % BLOCK_SLOTS) + row
            raw = self._store_read(tile, address, reads)
            mask, _ = self._lookup(tile, address, releases, "output")
            signs |= (word_signs(raw) ^ mask) << (TILE_WIDTH * tile)
        self.output_rows[(block, row)] = signs
        self.rows_read_out[(block, row)] = signs
        self.rows_read_out.pop((block - BLOCK_SLOTS, row), None)
        if self.trace:
            self.emit("out-read block=%d row=%d" % (block, row))

    # -------------------------------------------------------------------------
    # Hard engine
    # -------------------------------------------------------------------------

    def _visit_read(self, visit):
        slot = visit.slot
        visit.valid = self.window_valid[slot]
        visit.tag = self.window_tag[slot]
        visit.syndrome = self.window_syndrome[slot]
        visit.flips, visit.case = bch.kernel(visit.syndrome)
        if self.trace:
            self.emit("vread cw=%s slot=%d valid=%d tag=%d syn=0x%05x kernel=%s"
                      % (visit.name, slot, visit.valid, visit.tag, visit.syndrome,
                         visit.case))

    def _flip_words(self, visit):
        """(tile, address, lane, block) of every flipped bit."""
        words = []
        for p in visit.flips:
            block, row, column = staircase.bit_location(visit.block, visit.row, p)
            address = TILE_WIDTH * (block % BLOCK_SLOTS) + row
            words.append((column // TILE_WIDTH, address, column % TILE_WIDTH, block))
        return words

    def _table_needs(self, words):
        needs = Counter()
        seen = set()
        for tile, address, _, _ in words:
            if (tile, address) in seen:
                continue
            seen.add((tile, address))
            if not any(entry is not None and entry[0] == address
                       for entry in self.toggles[tile]):
                needs[tile] += 1
        return needs

    def _check_schedule_guarantees(self, visit, words):
        """The visit schedule keeps every flip in a live block and out of the
        way of the Chase pass; stop the run if a change ever breaks that. The
        late pass of schedule 1.1 checks the block age as condition 6."""
        t = self.cycle
        for _, _, _, block in words if visit.pass_number != 3 else ():
            if block < 0 or block < self.last_block - FLIP_AGE:
                raise AssertionError("cycle %d: %s flips into block %d, output block %d"
                                     % (t, visit.name, block, self.last_block - 7))
        for p in visit.flips:
            if p < ROW_COLUMNS:
                continue
            cross_block, cross_row, _ = staircase.crossing(visit.block, visit.row, p)
            t_read = self.in_flight.get(BLOCK_ROWS * cross_block + cross_row)
            if t_read is not None and t_read <= t <= t_read + LATENCY + 1:
                raise AssertionError("cycle %d: %s flips position %d while its crossing"
                                     " codeword is in flight" % (t, visit.name, p))

    def _flips_live(self, visit):
        """Condition 6 of schedule 1.1: every flipped bit lies in a block whose
        output had not begun before the apply cycle."""
        for p in visit.flips:
            block, _, _ = staircase.bit_location(visit.block, visit.row, p)
            if block < 0 or block < self.prior_block - self.flip_age:
                return False
        return True

    def _decide(self, visit, rebuilt, chase_slots, hard_due):
        """Apply conditions 1 to 5; returns the flipped words or None."""
        t = self.cycle
        slot = visit.slot
        slot_ok = visit.valid and visit.tag == visit.block % TAG_BLOCKS
        failing = []

        if not slot_ok:
            failing.append(1)
        if not visit.flips:
            failing.append(2)
        written = any(visit.t_read <= cycle < t for cycle in self.slot_log[slot])
        if written or slot in rebuilt or slot in chase_slots:
            failing.append(3)
        if hard_due:
            failing.append(4)
        if self.schedule == "1.1" and visit.flips and not self._flips_live(visit):
            failing.append(6)

        words = []
        if visit.flips:
            words = self._flip_words(visit)
            for tile, count in self._table_needs(words).items():
                if count > sum(entry is None for entry in self.toggles[tile]):
                    failing.append(5)
                    break
            if slot_ok:
                self._check_schedule_guarantees(visit, words)

        if slot_ok:
            self.stats.hard_cases[visit.case] += 1
            for condition in failing:
                self.stats.failing[condition] += 1
        self.decode_log.append((t, visit.block, visit.row, visit.pass_number, tuple(failing)))

        failing.sort()
        if failing:
            self.stats.skipped[failing[0]] += 1
            self.stats.skipped_by_pass[visit.pass_number][failing[0]] += 1
            if self.trace:
                self.emit("decode cw=%s slot=%d pass=%d skipped cond=%d all=%s"
                          % (visit.name, slot, visit.pass_number, failing[0],
                             ",".join(str(c) for c in failing)))
            return None

        if self.check_every:
            self.stats.apply_checks += 1
            stored = bch.syndrome(self.stored_bits(visit.block, visit.row))
            if stored != self.window_syndrome[slot] or stored != visit.syndrome:
                self.stats.apply_mismatches += 1
                self.stats.window_mismatches += 1
                if self.trace:
                    self.emit("apply-mismatch cw=%s slot=%d read=0x%05x window=0x%05x"
                              " stored=0x%05x" % (visit.name, slot, visit.syndrome,
                                                  self.window_syndrome[slot], stored))
        self.stats.hard_applied += 1
        self.stats.applied_by_pass[visit.pass_number] += 1
        self.stats.hard_flips += len(visit.flips)
        self.corrected = (self.corrected + len(visit.flips)) & MASK32
        for order, p in enumerate(visit.flips):
            cross_block, cross_row, cross_position = staircase.crossing(visit.block,
                                                                        visit.row, p)
            update = Update("hard", cross_block, cross_row, bch.COLUMN[cross_position],
                            visit.name)
            self.due_hard_update[t + 1 + order].append(update)
        if self.trace:
            self.emit("decode cw=%s slot=%d pass=%d applied flips=%s"
                      % (visit.name, slot, visit.pass_number,
                         ",".join(str(p) for p in visit.flips)))
        return words

    # -------------------------------------------------------------------------
    # Window updates
    # -------------------------------------------------------------------------

    def _update_applies(self, update, rebuilt):
        slot = update.slot
        if not self.window_valid[slot]:
            reason = "invalid"
        elif self.window_tag[slot] != update.block % TAG_BLOCKS:
            reason = "tag"
        elif slot in rebuilt:
            reason = "rebuild"
        else:
            reason = None
        self.stats.updates["%s-%s" % (update.source, reason or "applied")] += 1
        if self.trace:
            self.emit("xupd src=%s from=%s cw=%s slot=%d delta=0x%05x %s"
                      % (update.source, update.origin, update.name, slot, update.delta,
                         "applied" if reason is None else "dropped=" + reason))
        return reason is None

    # -------------------------------------------------------------------------
    # Cycle body: reads at the start, writes at the end
    # -------------------------------------------------------------------------

    def _cycle(self):
        t = self.cycle
        releases = []
        reads = {}

        for record in self.due_read.pop(t, ()):
            self._diagonal_read(record, releases, reads)
        for block, row in self.due_output_read.pop(t, ()):
            self._output_read(block, row, releases, reads)
        for visit in self.due_visit_read.pop(t, ()):
            self._visit_read(visit)

        # Handover and counters
        rebuilds = self.due_handover.pop(t, ())
        rebuilt = set()
        for record in rebuilds:
            rebuilt.add(record.index % WINDOW_SLOTS)
            if record.decoded:
                if record.result.success:
                    self.stats.chase_success += 1
                    self.stats.chase_flips += len(record.result.flips)
                    self.corrected = (self.corrected + len(record.result.flips)) & MASK32
                else:
                    self.stats.chase_failed += 1
                    self.uncorrect = (self.uncorrect + 1) & MASK32
            if self.trace:
                self.emit("rebuild cw=%s slot=%d valid=%d syn=0x%05x"
                          % (record.name, record.index % WINDOW_SLOTS, record.decoded,
                             record.rebuilt))

        # Crossing updates
        applied = []
        chase_slots = set()
        for update in self.due_chase_update.pop(t, ()):
            if self._update_applies(update, rebuilt):
                applied.append(update)
                chase_slots.add(update.slot)
        hard_due = self.due_hard_update.pop(t, [])
        if len(hard_due) > 1:
            raise ModelHazard("two hard updates in cycle %d" % t)
        for update in hard_due:
            if self._update_applies(update, rebuilt):
                applied.append(update)

        # Hard decode
        own = None
        inserts = []
        for visit in self.due_apply.pop(t, ()):
            words = self._decide(visit, rebuilt, chase_slots, hard_due)
            if words is not None:
                own = (visit.slot, bch.syndrome_of(visit.flips))
                inserts = words

        self._end_of_cycle(rebuilds, applied, own, releases, inserts, reads)

    def _end_of_cycle(self, rebuilds, applied, own, releases, inserts, reads):
        t = self.cycle
        writes = set()

        # Row writes
        for record in self.due_row_write.pop(t, ()):
            block_slot = record.block % BLOCK_SLOTS
            address = TILE_WIDTH * block_slot + record.row
            for tile in range(TILE_COLUMNS):
                word = (record.row_llr >> (64 * tile)) & MASK64
                word ^= spread_signs(record.row_flips >> (TILE_WIDTH * tile))
                self._store_write(tile, address, word, writes, reads)
            self.slot_written[block_slot] = True
            if self.trace:
                self.emit("row-write cw=%s addr=%d" % (record.name, address))

        # Diagonal writes, sign bits only
        for record in self.due_diag_write.pop(t, ()):
            for tile in range(TILE_COLUMNS):
                lanes = record.diag_flips[tile]
                if not (lanes or record.hits[tile]):
                    continue
                source_block, source_row = staircase.diagonal_source(record.block,
                                                                     record.row, tile)
                address = TILE_WIDTH * (source_block % BLOCK_SLOTS) + source_row
                signs = word_signs(record.words[tile]) ^ lanes
                word = (self.sram[tile][address] & ~SIGNS64 & MASK64) | spread_signs(signs)
                self._store_write(tile, address, word, writes, reads, signs_only=True)
                if self.trace:
                    self.emit("diag-write cw=%s sram=%d addr=%d flips=0x%04x toggled=%d"
                              % (record.name, tile, address, lanes, record.hits[tile]))

        # Toggle table: releases of this cycle's reads, then inserts
        free_at_start = [[entry is None for entry in table] for table in self.toggles]
        released = set()
        for tile, index in releases:
            released.add((tile, self.toggles[tile][index][0]))
            self.toggles[tile][index] = None
        for tile, address, lane, block in inserts:
            if (block, address % TILE_WIDTH) in self.rows_read_out:
                raise ModelHazard("flip into block %d row %d after its output read"
                                  % (block, address % TILE_WIDTH))
            if (tile, address) in released:
                raise ModelHazard("toggle insert meets a release at SRAM %d addr %d"
                                  % (tile, address))
            table = self.toggles[tile]
            for index, entry in enumerate(table):
                if entry is not None and entry[0] == address:
                    entry[1] ^= 1 << lane
                    if entry[1] == 0:
                        self.stats.toggle_zero_masks += 1
                    break
            else:
                index = free_at_start[tile].index(True)
                free_at_start[tile][index] = False
                table[index] = [address, 1 << lane]
            if self.trace:
                self.emit("toggle-insert sram=%d addr=%d entry=%d lane=%d mask=0x%04x"
                          % (tile, address, index, lane, table[index][1]))
        occupancy = max(sum(entry is not None for entry in table) for table in self.toggles)
        self.stats.toggle_peak = max(self.stats.toggle_peak, occupancy)

        # Syndrome window
        touched = []
        for record in rebuilds:
            slot = record.index % WINDOW_SLOTS
            self.window_valid[slot] = record.decoded
            self.window_tag[slot] = record.block % TAG_BLOCKS
            self.window_syndrome[slot] = record.rebuilt
            touched.append(slot)
        for update in applied:
            self.window_syndrome[update.slot] ^= update.delta
            touched.append(update.slot)
        if own is not None:
            slot, delta = own
            self.window_syndrome[slot] ^= delta
            touched.append(slot)
        for slot in touched:
            log = self.slot_log[slot]
            log.append(t)
            if len(log) > 8:
                del log[0]

        # Codewords past handover complete
        for index in [i for i, t_read in self.in_flight.items()
                      if t_read + LATENCY + 1 <= t]:
            del self.in_flight[index]

        if self.check_every and t % self.check_every == 0:
            self.check_window()

    def _store_write(self, tile, address, word, writes, reads, signs_only=False):
        if tile in writes:
            raise ModelHazard("two writes to SRAM %d in cycle %d" % (tile, self.cycle))
        if reads.get(tile) == address:
            raise ModelHazard("SRAM %d addr %d read and written in cycle %d"
                              % (tile, address, self.cycle))
        writes.add(tile)
        self.sram[tile][address] = word
        if not signs_only:
            self.word_written[tile][address] = True

    # -------------------------------------------------------------------------
    # Window invariant
    # -------------------------------------------------------------------------

    def stored_bits(self, block, row):
        """Codeword bits as stored, with pending toggles applied."""
        word = 0
        for segment in range(2 * TILE_COLUMNS):
            position = TILE_WIDTH * segment
            source_block, source_row, column = staircase.bit_location(block, row, position)
            tile = column // TILE_WIDTH
            address = TILE_WIDTH * (source_block % BLOCK_SLOTS) + source_row
            signs = 0
            final = self.rows_read_out.get((source_block, source_row))
            if final is not None:
                # Read for output: the store keeps the signs from before the
                # toggles that the read released
                word |= (final >> column & 0xFFFF) << position
                continue
            if source_block >= 0 and self.slot_written[address >> 4]:
                signs = word_signs(self.sram[tile][address])
            for entry in self.toggles[tile]:
                if entry is not None and entry[0] == address:
                    signs ^= entry[1]
            word |= signs << position
        return word

    def check_window(self):
        """Compare the slots that the hard engine can still visit with the store.

        A slot is left out while a codeword that reads its row is in flight or
        a hard crossing update to it is pending, because the store and the
        window then differ for a few cycles by design. Rows already read for
        output are taken as they were sent.
        """
        newest = self.next_block - 1
        pending = set()
        for updates in self.due_hard_update.values():
            pending.update(update.slot for update in updates)
        mismatches = 0
        for slot in range(WINDOW_SLOTS):
            if not self.window_valid[slot] or slot in pending:
                continue
            row = slot % BLOCK_ROWS
            block = next(b for b in range(newest - 23, newest + 1)
                         if b % TAG_BLOCKS == self.window_tag[slot]
                         and (BLOCK_ROWS * b + row) % WINDOW_SLOTS == slot)
            readers = (staircase.crossing(block, row, ROW_COLUMNS + TILE_WIDTH * tile)
                       for tile in range(TILE_COLUMNS))
            if any(BLOCK_ROWS * b + r in self.in_flight for b, r, _ in readers):
                continue
            self.stats.window_checks += 1
            expected = bch.syndrome(self.stored_bits(block, row))
            if expected != self.window_syndrome[slot]:
                mismatches += 1
                if self.trace:
                    self.emit("window-mismatch cw=%d.%d slot=%d window=0x%05x stored=0x%05x"
                              % (block, row, slot, self.window_syndrome[slot], expected))
        self.stats.window_mismatches += mismatches
        return mismatches

    # -------------------------------------------------------------------------
    # Output registers
    # -------------------------------------------------------------------------

    def _output(self):
        due = self.due_output.pop(self.cycle, None)
        if due is None:
            return 0, 0, 0
        block, beat = due
        row = self.output_rows[(block, beat // 2)]
        data = (row >> (64 * (beat % 2))) & MASK64
        if beat % 2:
            del self.output_rows[(block, beat // 2)]
        self.stats.output_beats += 1
        self.sent_beats.append((self.cycle, block, beat, data, self.stats.resets))
        if self.trace:
            self.emit("out block=%d beat=%d sob=%d data=%016x"
                      % (block, beat, beat == 0, data))
        return 1, int(beat == 0), data


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------


def pack_input(command, rst_n, valid, sob, data):
    return (command << 260) | (rst_n << 258) | (valid << 257) | (sob << 256) | data


def unpack_input(value):
    if value >> 259 & 1:
        raise ValueError("reserved input bit set")
    return (value >> 260, value >> 258 & 1, value >> 257 & 1, value >> 256 & 1,
            value & MASK256)


def pack_output(valid, sob, data):
    if not valid:
        return 0
    return (valid << 65) | (sob << 64) | data


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if len(text) != digits:
                raise ValueError("%s:%d: expected %d hex digits" % (path, number, digits))
            values.append(int(text, 16))
    return values


def enable_per_cycle(commands):
    """Enable as the core sees it: the last command at least 120 cycles back."""
    enable = 0
    values = []
    for cycle in range(len(commands)):
        command_cycle = cycle - ENABLE_DELAY
        if command_cycle >= 0 and commands[command_cycle]:
            enable = ENABLE_AFTER[commands[command_cycle]]
        values.append(enable)
    return values


def run(lines, patterns=bch.NUM_PATTERNS, trace=None, check_every=0, **schedule):
    """Run input lines (command, rst_n, valid, sob, data) through a decoder."""
    decoder = Decoder(patterns, trace, check_every, **schedule)
    enables = enable_per_cycle([line[0] for line in lines])
    outputs = []
    for (_, rst_n, valid, sob, data), enable in zip(lines, enables):
        outputs.append(decoder.step(rst_n, valid, sob, data, enable))
    return decoder, outputs


# -----------------------------------------------------------------------------
# Self-checks
# -----------------------------------------------------------------------------


def _stream_lines(blocks, seed, sigma=None, gaps=0):
    encoder = staircase.StaircaseEncoder(seed)
    if sigma:
        link = channel.AwgnChannel(seed + 1, sigma)
    else:
        link = channel.CleanChannel(seed + 1)
    lines = [(1, 0, 0, 0, 0)] + [(0, 0, 0, 0, 0)] * 3
    lines += [(0, 1, 0, 0, 0)] * (ENABLE_DELAY + 2)
    sent = []
    received = []
    for _ in range(blocks):
        rows = encoder.next_block()
        llr_rows = [link.row(bits) for bits in rows]
        sent.append(rows)
        received.append(llr_rows)
        for beat in range(BEATS_PER_BLOCK):
            data = (llr_rows[beat // 2] >> (256 * (beat % 2))) & MASK256
            lines.append((0, 1, 1, int(beat == 0), data))
            lines += [(0, 1, 0, 0, 0)] * gaps
    lines += [(0, 1, 0, 0, 0)] * 40
    return lines, sent, received


def _output_errors(decoder, sent, received, first_block):
    raw = decoded = 0
    for _, block, beat, data, _ in decoder.sent_beats:
        if block < first_block:
            continue
        shift = 64 * (beat % 2)
        row = sent[block][beat // 2] >> shift & MASK64
        hard = channel.hard_bits(received[block][beat // 2]) >> shift & MASK64
        decoded += (data ^ row).bit_count()
        raw += (hard ^ row).bit_count()
    return raw, decoded


def selftest():
    failures = []
    rng = random.Random(7)

    def check(condition, message):
        if not condition:
            failures.append(message)

    # Generator
    check(bch.GENERATOR_DEGREE == 16, "generator degree")
    check(bch.GENERATOR == 0x16F63, "generator polynomial")

    # Encoder
    for _ in range(200):
        word = bch.encode(rng.getrandbits(bch.INFO_BITS))
        check(bch.syndrome(word) == 0, "encoder syndrome")
    encoder = staircase.StaircaseEncoder(11)
    for _ in range(12):
        encoder.next_block()
    for block in range(12):
        for row in range(BLOCK_ROWS):
            check(bch.syndrome(encoder.codeword(block, row)) == 0,
                  "staircase codeword %d.%d" % (block, row))

    # Channel settings
    sigma = channel.sigma_for_ber(4e-3)
    check(abs(channel.sigma_for_ebn0(channel.ebn0_for_sigma(sigma)) - sigma) < 1e-12,
          "Eb/N0 and sigma")

    # Kernel round trip, every single and double error
    for first in range(bch.POSITIONS):
        word = bch.encode(rng.getrandbits(bch.INFO_BITS))
        flips, _ = bch.kernel(bch.syndrome(word ^ (1 << first)))
        check(flips == (first,), "single error at %d" % first)
        for second in range(first + 1, bch.POSITIONS):
            flips, _ = bch.kernel(bch.syndrome(word ^ (1 << first) ^ (1 << second)))
            check(flips == (first, second), "double error %d,%d" % (first, second))

    # Kernel failures
    s1 = bch.COLUMN[10] ^ bch.COLUMN[77]
    third = 254 - bch.gf256.LOG[s1 & 0xFF]
    check(bch.kernel(bch.syndrome_of((10, 77, third)))[1] == bch.CASE_S1_ZERO,
          "kernel S1 = 0 with S3 != 0")
    check(bch.kernel(bch.syndrome_of((3, 9, 255)))[1] == bch.CASE_DOUBLE_ODD,
          "kernel two roots with odd parity")
    check(bch.kernel(bch.syndrome_of((10, 77, 200)))[0] is None, "kernel three errors")

    # Chase corrects three errors when one is least reliable
    word = bch.encode(rng.getrandbits(bch.INFO_BITS))
    llrs = [channel.make_llr(word >> p & 1, 6) for p in range(bch.POSITIONS)]
    for p, magnitude in ((40, 1), (150, 5), (201, 5)):
        llrs[p] = channel.make_llr((word >> p & 1) ^ 1, magnitude)
    for p in (12, 99):
        llrs[p] = channel.make_llr(word >> p & 1, 2)
    result = bch.chase(llrs)
    check(result.success and result.flips == (40, 150, 201), "Chase three-error pattern")
    depth = bch.pattern_depth(bch.NUM_PATTERNS)
    check(result.lrp == (40, 12, 99)[:depth], "least-reliable order")

    # Decoder on a clean stream gives the data back
    lines, sent, received = _stream_lines(12, 21)
    decoder, _ = run(lines, check_every=1)
    raw, decoded = _output_errors(decoder, sent, received, 0)
    check(decoded == 0 and decoder.registers() == (0, 0, 0), "clean stream")
    check(decoder.stats.output_beats == 5 * BEATS_PER_BLOCK, "clean stream output beats")

    # Decoder on a noisy stream improves the decoded blocks
    lines, sent, received = _stream_lines(20, 31, channel.sigma_for_ber(4e-3), gaps=1)
    decoder, _ = run(lines, check_every=1)
    raw, decoded = _output_errors(decoder, sent, received, ELIGIBLE_BLOCKS)
    check(decoded < raw // 4, "noisy stream: %d raw, %d decoded errors" % (raw, decoded))
    check(decoder.stats.window_checks > 0 and decoder.stats.window_mismatches == 0,
          "window against store")

    # Schedule 1.1 on a noisy stream, and its block-age condition loosened by
    # one block, which must flip a bit already read for output
    lines, sent, received = _stream_lines(40, 7007, channel.sigma_for_ber(1e-2))
    decoder, _ = run(lines, check_every=1, schedule="1.1")
    check(decoder.stats.applied_by_pass[3] > 0, "schedule 1.1: no late pass applied")
    check(decoder.stats.window_mismatches == 0, "schedule 1.1: window against store")
    check(decoder.stats.apply_checks > 0 and decoder.stats.apply_mismatches == 0,
          "schedule 1.1: applied decodes against store")

    # A wrong syndrome planted in a slot that only the late pass still reads
    # must show in the window check
    decoder = Decoder(check_every=1, schedule="1.1")
    enables = enable_per_cycle([line[0] for line in lines])
    for cycle, ((_, rst_n, valid, sob, data), enable) in enumerate(zip(lines, enables)):
        if cycle == len(lines) // 2:
            old = (BLOCK_ROWS * (decoder.next_block - 6) + 3) % WINDOW_SLOTS
            decoder.window_syndrome[old] ^= bch.COLUMN[200]
        decoder.step(rst_n, valid, sob, data, enable)
    check(decoder.stats.window_mismatches > 0, "planted window fault not seen")
    try:
        run(lines, schedule="1.1", flip_age=FLIP_AGE + 1)
        check(False, "schedule 1.1 with flip age %d: no hazard" % (FLIP_AGE + 1))
    except ModelHazard as error:
        check("after its output read" in str(error),
              "schedule 1.1 with flip age %d: %s" % (FLIP_AGE + 1, error))

    for message in failures[:20]:
        print("FAIL", message)
    print("selftest: %d failures" % len(failures))
    return not failures


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------


def compare(path, outputs, decoder):
    stem = path[:-len(".in.hex")]
    mismatches = 0
    expected = read_hex(stem + ".out.hex", 17)
    if len(expected) != len(outputs):
        print("%s.out.hex: %d lines, model gives %d" % (stem, len(expected), len(outputs)))
        mismatches += 1
    for cycle, (value, output) in enumerate(zip(expected, outputs)):
        if value != pack_output(*output):
            if mismatches < 10:
                print("cycle %d: file %017x model %017x"
                      % (cycle, value, pack_output(*output)))
            mismatches += 1
    final = read_hex(stem + ".final.hex", 8)
    model_final = [len(outputs), *decoder.registers()]
    if final != model_final:
        print("final: file %s model %s" % (final, model_final))
        mismatches += 1
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="scd_top reference model")
    parser.add_argument("input", nargs="?", help="case input vectors, NAME.in.hex")
    parser.add_argument("--trace", action="store_true", help="print per-cycle events")
    parser.add_argument("--check", action="store_true",
                        help="compare with NAME.out.hex and NAME.final.hex")
    parser.add_argument("--patterns", type=int, default=bch.NUM_PATTERNS,
                        help="NUM_PATTERNS, 4 to 16")
    parser.add_argument("--schedule", default="1.0", choices=SCHEDULES,
                        help="hard engine visit schedule (default 1.0)")
    parser.add_argument("--selftest", action="store_true", help="run the self-checks")
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest() else 1
    if not args.input:
        parser.error("an input file or --selftest is needed")
    if not 4 <= args.patterns <= 16:
        parser.error("--patterns must be 4 to 16")
    if args.check and not args.input.endswith(".in.hex"):
        parser.error("--check needs a NAME.in.hex input")

    lines = [unpack_input(value) for value in read_hex(args.input, 66)]
    trace = print if args.trace else None
    decoder, outputs = run(lines, args.patterns, trace, schedule=args.schedule)
    corrected, uncorrect, framing = decoder.registers()
    print("cycles %d corrected %d uncorrect %d framing %d"
          % (len(outputs), corrected, uncorrect, framing),
          file=sys.stderr if args.trace else sys.stdout)
    if args.check:
        mismatches = compare(args.input, outputs, decoder)
        print("check: %d mismatches" % mismatches)
        return 1 if mismatches else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
