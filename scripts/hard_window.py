#!/usr/bin/env python3
# ==============================================================================
# hard_window.py    Hard window margins and tile-column pass coverage
# ==============================================================================

import argparse
import bisect
import os
import sys
import time
from collections import Counter, defaultdict

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import bch
import make_cases
import scd_model
import staircase
from staircase import BLOCK_ROWS, ROW_COLUMNS, TILE_COLUMNS, TILE_WIDTH

# ------------------------------------------------------------------------------
# Bounds from the specification
# ------------------------------------------------------------------------------

WINDOW_SLOTS   = 96
TOGGLE_ENTRIES = 8
FLIP_AGE       = 6
PASSES         = {"1.0": {1: "first", 2: "second"},
                  "1.1": {2: "second", 3: "late"}}

# name, pass, relation, bound, specification section
MARGINS = {"1.0": (
    ("rebuild to visit read",              1,    ">=", 1, "3.3, 3.6"),
    ("rebuild to visit read",              2,    ">=", 1, "3.3, 3.6"),
    ("n+15, n+16 update to read",          2,    ">=", 1, "3.4, 3.6"),
    ("apply to row-crossing in flight",    1,    ">=", 1, "3.6 rule 2"),
    ("apply to row-crossing in flight",    2,    ">=", 1, "3.6 rule 2"),
    ("flip block age at apply",            1,    ">=", 0, "3.6 rule 1"),
    ("flip block age at apply",            2,    ">=", 0, "3.6 rule 1"),
    ("flip block written since reset",     1,    ">=", 0, "3.6 rule 1"),
    ("flip block written since reset",     2,    ">=", 0, "3.6 rule 1"),
    ("apply to output read of its bits",   1,    ">=", 1, "3.7, 3.8"),
    ("apply to output read of its bits",   2,    ">=", 1, "3.7, 3.8"),
    ("slot quiet from read to apply",      1,    ">=", 1, "3.6 cond 3"),
    ("slot quiet from read to apply",      2,    ">=", 1, "3.6 cond 3"),
    ("last update to slot reuse",          None, ">=", 1, "3.4"),
    ("row write to diagonal read",         None, ">=", 1, "4"),
    ("diagonal write to output read",      None, ">=", 1, "4"),
    ("toggle entries in use",              None, "<=", TOGGLE_ENTRIES, "3.7"),
), "1.1": (
    ("rebuild to visit read",              2,    ">=", 1, "3.3, 3.6"),
    ("rebuild to visit read",              3,    ">=", 1, "3.3, 3.6"),
    ("n+15, n+16 update to read",          2,    ">=", 1, "3.4, 3.6"),
    ("crossing handover to visit read",    3,    ">=", 1, "3.3, 3.6"),
    ("apply to row-crossing in flight",    2,    ">=", 1, "3.6 rule 2"),
    ("apply to row-crossing in flight",    3,    ">=", 1, "3.6 rule 2"),
    ("apply to slot rebuild for m+96",     3,    ">=", 1, "3.6"),
    ("flip block age at apply",            2,    ">=", 0, "3.6 rule 1"),
    ("flip block age at apply",            3,    ">=", 0, "3.6 cond 6"),
    ("flip block written since reset",     2,    ">=", 0, "3.6 rule 1"),
    ("flip block written since reset",     3,    ">=", 0, "3.6 rule 1"),
    ("apply to output read of its bits",   2,    ">=", 1, "3.6 rule 1"),
    ("apply to output read of its bits",   3,    ">=", 1, "3.6 rule 1"),
    ("slot quiet from read to apply",      2,    ">=", 1, "3.6 cond 3"),
    ("slot quiet from read to apply",      3,    ">=", 1, "3.6 cond 3"),
    ("last update to slot reuse",          None, ">=", 1, "3.4"),
    ("row write to diagonal read",         None, ">=", 1, "4"),
    ("diagonal write to output read",      None, ">=", 1, "4"),
    ("toggle entries in use",              None, "<=", TOGGLE_ENTRIES, "3.7"),
)}

# ------------------------------------------------------------------------------
# Workloads
# ------------------------------------------------------------------------------

SUSTAINED = (
    # name, seed, raw BER, blocks
    ("stream-1e-3", 3001, 1e-3, 100),
    ("stream-1e-2", 3002, 1e-2, 100),
    ("stream-3e-2", 3003, 3e-2, 100),
)


CASE_FOLDERS = {"1.0": os.path.join("tests", "cases"), "1.1": os.path.join("eco", "cases")}


def case_lines(folder, name):
    path = os.path.join(REPOSITORY, folder, name + ".in.hex")
    return [scd_model.unpack_input(value) for value in scd_model.read_hex(path, 66)]


def stream_lines(name, seed, ber, blocks, schedule):
    case = make_cases.Case(name, seed, "sustained stream", schedule)
    case.awgn(ber)
    indices = case.new_blocks(blocks)
    case.start()
    case.stream(indices)
    case.idle(make_cases.TAIL_CYCLES)
    return case.lines


def workloads(schedule):
    folder = CASE_FOLDERS[schedule]
    yield "workload", "committed case, raw BER 4e-3", case_lines(folder, "workload"), True
    yield "gaps", "committed case, raw BER 4e-3, gaps", case_lines(folder, "gaps"), True

    # Late-pass targets that condition 6 applies and skips, with a core reset
    if schedule == "1.1":
        yield "dense", "committed case, late-pass targets", \
            case_lines(folder, "dense"), True
        yield "toggle_full", "committed case, late passes, reset", \
            case_lines(folder, "toggle_full"), True

    for name, seed, ber, blocks in SUSTAINED:
        yield name, "%d blocks, raw BER %.0e, no gaps" % (blocks, ber), \
            stream_lines(name, seed, ber, blocks, schedule), False


def vectors_match(folder, name, outputs, decoder):
    stem = os.path.join(REPOSITORY, folder, name)
    expected = scd_model.read_hex(stem + ".out.hex", 17)
    final = scd_model.read_hex(stem + ".final.hex", 8)
    packed = [scd_model.pack_output(*output) for output in outputs]
    return packed == expected and final == [len(outputs), *decoder.registers()]


# ------------------------------------------------------------------------------
# Trace collector
# ------------------------------------------------------------------------------

IGNORED = {"blind", "discard", "framing", "out"}


def codeword(text):
    block, row = text.split(".")
    return BLOCK_ROWS * int(block) + int(row)


class Visit:
    def __init__(self, epoch, index, pass_number, read, apply):
        self.epoch = epoch
        self.index = index
        self.block = index // BLOCK_ROWS
        self.row = index % BLOCK_ROWS
        self.slot = index % WINDOW_SLOTS
        self.pass_number = pass_number
        self.read = read
        self.apply = apply
        self.valid = None
        self.flips = None
        self.failing = None
        self.applied = None


class Trace:
    def __init__(self):
        self.epoch = 0
        self.errors = []
        self.accept_cycles = defaultdict(list)
        self.accept_blocks = defaultdict(list)
        self.chase = {}
        self.rebuild = {}
        self.row_write = {}
        self.diag_writes = []
        self.out_read = {}
        self.slot_writes = defaultdict(list)
        self.last_update = {}
        self.last_applied = {}
        self.dropped_updates = []
        self.visits = []
        self.due_read = {}
        self.due_apply = {}
        self.toggles = defaultdict(set)
        self.toggle_peak = (0, None)
        self.stopped = None

    def feed(self, text):
        tokens = text.split()
        cycle = int(tokens[0])
        event = tokens[1]
        fields = dict(token.split("=", 1) for token in tokens[2:] if "=" in token)
        flags = {token for token in tokens[2:] if "=" not in token}
        handler = getattr(self, "_" + event.replace("-", "_"), None)
        if handler is None:
            if event not in IGNORED:
                self.errors.append("unparsed trace line: " + text)
            return
        try:
            handler(cycle, fields, flags)
        except (KeyError, ValueError) as error:
            self.errors.append("unparsed trace line (%s): %s" % (error, text))

    def key(self, *values):
        return (self.epoch, *values)

    # Events

    def _reset(self, cycle, fields, flags):
        self.epoch += 1
        self.due_read.clear()
        self.due_apply.clear()
        self.toggles.clear()

    def _accept(self, cycle, fields, flags):
        self.accept_cycles[self.epoch].append(cycle)
        self.accept_blocks[self.epoch].append(int(fields["block"]))

    def _chase(self, cycle, fields, flags):
        self.chase[self.key(codeword(fields["cw"]))] = cycle

    def _rebuild(self, cycle, fields, flags):
        self.rebuild[self.key(codeword(fields["cw"]))] = cycle
        self.slot_writes[self.key(int(fields["slot"]))].append((cycle, "rebuild"))

    def _row_write(self, cycle, fields, flags):
        self.row_write[self.key(codeword(fields["cw"]))] = cycle

    def _diag_write(self, cycle, fields, flags):
        index = codeword(fields["cw"])
        source = staircase.diagonal_source(index // BLOCK_ROWS, index % BLOCK_ROWS,
                                           int(fields["sram"]))
        self.diag_writes.append((self.epoch, cycle, source))

    def _out_read(self, cycle, fields, flags):
        self.out_read[self.key(int(fields["block"]), int(fields["row"]))] = cycle

    def _xupd(self, cycle, fields, flags):
        target = self.key(codeword(fields["cw"]))
        self.last_update[target] = max(cycle, self.last_update.get(target, cycle))
        if "applied" in flags:
            self.slot_writes[self.key(int(fields["slot"]))].append((cycle, "update"))
            self.last_applied[target] = max(cycle, self.last_applied.get(target, cycle))
        else:
            self.dropped_updates.append((*target, cycle))

    def _visit(self, cycle, fields, flags):
        visit = Visit(self.epoch, codeword(fields["cw"]), int(fields["pass"]),
                      int(fields["read"]), int(fields["apply"]))
        self.visits.append(visit)
        self.due_read[visit.read] = visit
        self.due_apply[visit.apply] = visit

    def _vread(self, cycle, fields, flags):
        visit = self.due_read.pop(cycle)
        if codeword(fields["cw"]) != visit.index:
            raise ValueError("read of another codeword")
        tag = int(fields["tag"])
        visit.valid = fields["valid"] == "1" and tag == visit.block % scd_model.TAG_BLOCKS
        visit.flips, _ = bch.kernel(int(fields["syn"], 16))

    def _decode(self, cycle, fields, flags):
        visit = self.due_apply.pop(cycle)
        if codeword(fields["cw"]) != visit.index:
            raise ValueError("decode of another codeword")
        target = self.key(visit.index)
        self.last_update[target] = max(cycle, self.last_update.get(target, cycle))
        if "applied" in flags:
            visit.applied = tuple(int(p) for p in fields["flips"].split(","))
            visit.failing = ()
            self.slot_writes[self.key(visit.slot)].append((cycle, "own"))
            self.last_applied[target] = max(cycle, self.last_applied.get(target, cycle))
        else:
            visit.applied = ()
            visit.failing = tuple(int(c) for c in fields["all"].split(","))

    def _toggle_release(self, cycle, fields, flags):
        self.toggles[int(fields["sram"])].discard(int(fields["entry"]))

    def _toggle_insert(self, cycle, fields, flags):
        table = self.toggles[int(fields["sram"])]
        table.add(int(fields["entry"]))
        if len(table) > self.toggle_peak[0]:
            self.toggle_peak = (len(table), (cycle, "sram %s" % fields["sram"]))

    def _stale_read(self, cycle, fields, flags):
        self.errors.append("cycle %d: read of SRAM %s addr %s not written since reset"
                           % (cycle, fields["sram"], fields["addr"]))


def run_workload(lines, trace, schedule):
    decoder = scd_model.Decoder(trace=trace.feed, **schedule)
    enables = scd_model.enable_per_cycle([line[0] for line in lines])
    outputs = []
    for (_, rst_n, valid, sob, data), enable in zip(lines, enables):
        try:
            outputs.append(decoder.step(rst_n, valid, sob, data, enable))
        except (AssertionError, scd_model.ModelHazard) as error:
            trace.stopped = (decoder.cycle, str(error))
            break
    return decoder, outputs


# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------


class Margin:
    def __init__(self, name, pass_number, relation, bound, section):
        self.name = name
        self.pass_number = pass_number
        self.relation = relation
        self.bound = bound
        self.section = section
        self.worst = None
        self.where = ""
        self.samples = 0

    def add(self, value, where):
        self.samples += 1
        if self.worst is None:
            worse = True
        elif self.relation == "<=":
            worse = value > self.worst
        else:
            worse = value < self.worst
        if worse:
            self.worst = value
            self.where = where

    @property
    def slack(self):
        if self.worst is None:
            return None
        if self.relation == "<=":
            return self.bound - self.worst
        return self.worst - self.bound

    @property
    def passed(self):
        return self.samples > 0 and self.slack >= 0


def potential_words(visit):
    """(part, tile column, block, tile row) of every word a decode could flip."""
    words = []
    for tile in range(TILE_COLUMNS):
        block, row = staircase.diagonal_source(visit.block, visit.row, tile)
        words.append(("diag", tile, block, row))
        words.append(("row", tile, visit.block, visit.row))
    return words


def latest_block(trace, epoch, cycle, before=False):
    cycles = trace.accept_cycles[epoch]
    if before:
        position = bisect.bisect_left(cycles, cycle)
    else:
        position = bisect.bisect_right(cycles, cycle)
    return trace.accept_blocks[epoch][position - 1] if position else None


def expected_ages(late, row):
    """Block ages Bprev - X of a late pass of `row`, as input gaps allow."""
    return sorted({(row + late + ahead) // BLOCK_ROWS for ahead in range(4)})


def measure_late(visit, where, trace, margin, counts):
    epoch = visit.epoch
    apply = visit.apply

    # Row-part crossing codewords handed over before the read
    for tile in range(TILE_COLUMNS):
        block, row, _ = staircase.crossing(visit.block, visit.row,
                                           ROW_COLUMNS + TILE_WIDTH * tile)
        handover = trace.rebuild.get((epoch, BLOCK_ROWS * block + row))
        if handover is not None:
            margin("crossing handover to visit read", 3).add(
                visit.read - (handover + 1), where)

    reuse = trace.rebuild.get((epoch, visit.index + WINDOW_SLOTS))
    if reuse is not None:
        margin("apply to slot rebuild for m+96", 3).add(reuse - apply, where)

    # Block age and condition 6, judged again from the trace
    prior = latest_block(trace, epoch, apply, before=True)
    counts[("age", visit.row, prior - visit.block)] += 1
    flips = visit.flips or ()
    blocks = [staircase.bit_location(visit.block, visit.row, p)[0] for p in flips]
    live = all(block >= 0 and block >= prior - FLIP_AGE for block in blocks)
    if flips and live == (6 in visit.failing):
        trace.errors.append("%s: the model %s condition 6, Bprev %d, flipped blocks %s"
                            % (where, "fails" if live else "passes", prior,
                               ",".join(str(block) for block in blocks)))
    if not (visit.valid and flips):
        return prior
    counts[("attempted", visit.row)] += 1
    if 6 in visit.failing:
        counts[("fail 6", visit.row)] += 1
        return prior
    if not visit.failing:
        counts[("applied", visit.row)] += 1

    # Rule 1 on the flips that condition 6 lets through
    for p in flips:
        block, row, _ = staircase.bit_location(visit.block, visit.row, p)
        margin("flip block age at apply", 3).add(block - (prior - FLIP_AGE), where)
        margin("flip block written since reset", 3).add(block, where)
        out_read = trace.out_read.get((epoch, block, row))
        if out_read is not None:
            margin("apply to output read of its bits", 3).add(out_read - apply, where)
    return prior


def measure(label, trace, margins, coverage, schedule):
    def margin(name, pass_number=None):
        return margins[(name, pass_number)]

    for visit in trace.visits:
        if visit.failing is None:
            continue
        epoch = visit.epoch
        where = "%s c%d cw %d.%d" % (label, visit.read, visit.block, visit.row)
        pass_number = visit.pass_number
        late = pass_number == 3
        counts = coverage[pass_number]
        counts["visits"] += 1

        # Slot contents at the read
        rebuilt = trace.rebuild.get((epoch, visit.index))
        if rebuilt is not None:
            margin("rebuild to visit read", pass_number).add(visit.read - rebuilt, where)

        # Row 0 wraps, so its tile column 1 crosses into n+31 instead of n+15.
        if pass_number == 2:
            for tile in (0, 1):
                block, row, _ = staircase.crossing(visit.block, visit.row,
                                                   ROW_COLUMNS + TILE_WIDTH * tile)
                cross = BLOCK_ROWS * block + row
                if cross - visit.index != BLOCK_ROWS - tile:
                    counts["late crossing"] += 1
                    continue
                handover = trace.rebuild.get((epoch, cross))
                if handover is not None:
                    margin("n+15, n+16 update to read", 2).add(
                        visit.read - handover - tile % 2, where)

        if late:
            prior = measure_late(visit, where, trace, margin, counts)

        if not visit.valid:
            continue
        counts["valid"] += 1
        apply = visit.apply

        # Per tile column and part: can a flip there be made at this visit
        reachable = [True] * TILE_COLUMNS
        newest = latest_block(trace, epoch, apply)
        for part, tile, block, row in potential_words(visit):
            if late:
                ok = block >= 0 and block >= prior - FLIP_AGE
            else:
                age = block - (newest - FLIP_AGE)
                margin("flip block age at apply", pass_number).add(age, where)
                margin("flip block written since reset", pass_number).add(block, where)
                ok = age >= 0 and block >= 0
            out_read = trace.out_read.get((epoch, block, row))
            if out_read is not None:
                if not late:
                    margin("apply to output read of its bits", pass_number).add(
                        out_read - apply, where)
                ok = ok and out_read - apply >= 1
            if part == "row":
                cross_block, cross_row, _ = staircase.crossing(
                    visit.block, visit.row, ROW_COLUMNS + TILE_WIDTH * tile)
                cross = (epoch, BLOCK_ROWS * cross_block + cross_row)
                t_read = trace.chase.get(cross)
                handover = trace.rebuild.get(cross)
                if t_read is not None and handover is not None:
                    distance = max(t_read - apply, apply - (handover + 1))
                    margin("apply to row-crossing in flight", pass_number).add(distance,
                                                                               where)
                    ok = ok and distance >= 1
            if ok:
                counts[("reach", part, tile)] += 1
            reachable[tile] = reachable[tile] and ok

        # Writes to the slot between read and apply, other than its own. With
        # the late pass, hard crossing updates can land there by design and
        # condition 3 skips the decode, so release 1.1 checks applied decodes.
        if schedule == "1.0" or visit.applied:
            for cycle, source in trace.slot_writes.get((epoch, visit.slot), ()):
                if cycle < visit.read or (cycle == apply and source == "own"):
                    continue
                margin("slot quiet from read to apply", pass_number).add(cycle - apply,
                                                                         where)
                break

        # Coverage by tile column
        attempted = visit.flips or ()
        for tile in range(TILE_COLUMNS):
            if reachable[tile]:
                counts[("reach", tile)] += 1
        for p in attempted:
            part = "diag" if p < ROW_COLUMNS else "row"
            tile = (p % ROW_COLUMNS) // TILE_WIDTH
            counts[("attempt", part, tile)] += 1
        for p in visit.applied:
            part = "diag" if p < ROW_COLUMNS else "row"
            tile = (p % ROW_COLUMNS) // TILE_WIDTH
            counts[("apply", part, tile)] += 1
        if attempted:
            counts["attempted"] += 1
            if visit.failing:
                counts[("skip", visit.failing[0])] += 1
                if 3 in visit.failing:
                    counts["cancelled"] += 1
            else:
                counts["applied"] += 1

    # Slot reuse. Late-pass updates to a row codeword of block X-1 arrive after
    # its slot has been rebuilt and are dropped, so release 1.1 takes applied
    # writes only and counts the others.
    last_update = trace.last_update if schedule == "1.0" else trace.last_applied
    for (epoch, index), cycle in last_update.items():
        reuse = trace.rebuild.get((epoch, index + WINDOW_SLOTS))
        if reuse is not None:
            margin("last update to slot reuse").add(
                reuse - cycle, "%s c%d cw %d.%d" % (label, cycle, index // BLOCK_ROWS,
                                                    index % BLOCK_ROWS))
    for epoch, index, cycle in trace.dropped_updates:
        reuse = trace.rebuild.get((epoch, index + WINDOW_SLOTS))
        if reuse is not None and reuse <= cycle:
            coverage[None]["dropped after reuse"] += 1

    # Tile store
    for (epoch, index), t_read in trace.chase.items():
        block, row = index // BLOCK_ROWS, index % BLOCK_ROWS
        for tile in range(TILE_COLUMNS):
            source_block, source_row = staircase.diagonal_source(block, row, tile)
            if source_block < 0:
                continue
            written = trace.row_write.get((epoch, BLOCK_ROWS * source_block + source_row))
            where = "%s c%d cw %d.%d sram %d" % (label, t_read, block, row, tile)
            if written is None:
                trace.errors.append("%s: diagonal read of a row never written" % where)
                continue
            margin("row write to diagonal read").add(t_read - written, where)
    for epoch, cycle, (block, row) in trace.diag_writes:
        out_read = trace.out_read.get((epoch, block, row))
        if out_read is not None:
            margin("diagonal write to output read").add(
                out_read - cycle, "%s c%d block %d row %d" % (label, cycle, block, row))

    peak, where = trace.toggle_peak
    if where is not None:
        margin("toggle entries in use").add(peak, "%s c%d %s" % (label, *where))
    else:
        margin("toggle entries in use").add(0, label)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------


def report(out, margins, coverage, summaries, problems, options):
    failed = []
    passes = PASSES[options.schedule]
    r11 = options.schedule == "1.1"

    def line(text=""):
        out.append(text)

    line("hard window of scd on the reference model")
    if r11:
        line("release 1.1: visits at n-%d (late pass) and n-%d (second pass), Chase latency"
             " %d," % (options.late, options.second_pass, scd_model.LATENCY))
        line("condition 6 in the model at Y >= Bprev - %d, judged here at Y >= Bprev - %d"
             % (options.flip_age, FLIP_AGE))
    else:
        line("visits at n-%d (first pass) and n-%d (second pass), Chase latency %d"
             % (options.first_pass, options.second_pass, scd_model.LATENCY))
    line()
    line("%-12s %-36s %7s %7s %8s %8s  %s"
         % ("workload", "content", "cycles", "blocks", "decoded", "applied", "vectors"))
    for name, content, cycles, blocks, decoded, hard, vectors in summaries:
        line("%-12s %-36s %7d %7d %8d %8d  %s"
             % (name, content, cycles, blocks, decoded, hard, vectors))

    # Margins
    line()
    line("%-34s %-6s %-10s %-6s %6s %6s %8s  %-6s %s"
         % ("margin (cycles or blocks)", "pass", "spec", "bound", "worst", "slack",
            "samples", "result", "worst at"))
    for name, pass_number, relation, bound, section in MARGINS[options.schedule]:
        margin = margins[(name, pass_number)]
        result = "PASS" if margin.passed else "FAIL"
        if not margin.passed:
            failed.append("%s (%s)" % (name, passes.get(pass_number, "-")))
        line("%-34s %-6s %-10s %-6s %6s %6s %8d  %-6s %s"
             % (name, passes.get(pass_number, "-"), section, "%s %d" % (relation, bound),
                "-" if margin.worst is None else margin.worst,
                "-" if margin.slack is None else margin.slack,
                margin.samples, result, margin.where))

    # Coverage by tile column
    line()
    line("pass coverage by tile column (all workloads)")
    if r11:
        line("%-6s %-4s %8s %10s %10s %8s %8s %8s %8s  %s"
             % ("pass", "col", "valid", "reach diag", "reach row", "try diag", "try row",
                "app diag", "app row", "result"))
    else:
        line("%-6s %-4s %8s %8s %8s %8s %8s %8s  %s"
             % ("pass", "col", "valid", "reach", "try diag", "try row", "app diag",
                "app row", "result"))
    for pass_number, label in passes.items():
        counts = coverage[pass_number]
        for tile in range(TILE_COLUMNS):
            reach = counts[("reach", tile)]
            tries = (counts[("attempt", "diag", tile)], counts[("attempt", "row", tile)])
            applied = (counts[("apply", "diag", tile)], counts[("apply", "row", tile)])
            if r11:
                result = tile_result_r11(pass_number, tile, counts)
                if result.startswith("FAIL"):
                    failed.append("%s pass, tile column %d: %s" % (label, tile, result[6:]))
                line("%-6s %-4d %8d %10d %10d %8d %8d %8d %8d  %s"
                     % (label, tile, counts["valid"], counts[("reach", "diag", tile)],
                        counts[("reach", "row", tile)], *tries, *applied, result))
                continue
            if not reach:
                result = "FAIL, no visit can flip here"
                failed.append("%s pass, tile column %d unreachable" % (label, tile))
            elif not any(counts[("apply", part, tile)] for part in ("diag", "row")):
                result = "PASS, no decode applied"
            else:
                result = "PASS"
            line("%-6s %-4d %8d %8d %8d %8d %8d %8d  %s"
                 % (label, tile, counts["valid"], reach, *tries, *applied, result))

    # Decisions by pass
    conditions = (3, 4, 5, 6) if r11 else (3, 4, 5)
    line()
    line("%-6s %8s %8s %10s %8s %-22s %10s  %s"
         % ("pass", "visits", "valid", "attempted", "applied",
            "skipped by cond " + "/".join(str(c) for c in conditions), "cancelled",
            "result"))
    for pass_number, label in passes.items():
        counts = coverage[pass_number]
        if not counts["valid"]:
            result = "FAIL, no visit of a valid slot"
            failed.append("%s pass never visits a valid slot" % label)
        elif not counts["applied"]:
            result = "PASS, never applies"
        else:
            result = "PASS"
        skips = "/".join(str(counts[("skip", c)]) for c in conditions)
        line("%-6s %8d %8d %10d %8d %-22s %10d  %s"
             % (label, counts["visits"], counts["valid"], counts["attempted"],
                counts["applied"], skips, counts["cancelled"], result))

    if r11:
        late_ages(line, coverage[3], options.late, failed)

    line()
    line("second-pass visits of row 0, whose tile column 1 crosses into n+31 and is")
    line("read after the pass: %d (reported, not failed)" % coverage[2]["late crossing"])
    if r11:
        line("hard crossing updates that meet a slot already rebuilt for the codeword")
        line("96 later, all dropped: %d (reported, not failed)"
             % coverage[None]["dropped after reuse"])

    if problems:
        line()
        for problem in problems[:20]:
            line("error: " + problem)
        if len(problems) > 20:
            line("error: %d more" % (len(problems) - 20))
        failed.append("%d model or trace errors" % len(problems))

    line()
    if failed:
        line("hard-window: FAIL (%s)" % "; ".join(failed))
    else:
        line("hard-window: PASS")
    return not failed


def tile_result_r11(pass_number, tile, counts):
    diag = counts[("reach", "diag", tile)]
    row = counts[("reach", "row", tile)]
    applied = counts[("apply", "diag", tile)] + counts[("apply", "row", tile)]

    # A late pass flips the diagonal part of tile columns 0 and 1 only.
    past_age = pass_number == 3 and tile >= 2
    if not row:
        return "FAIL, row part out of reach"
    if past_age and counts[("apply", "diag", tile)]:
        return "FAIL, diagonal flip past condition 6"
    if past_age and diag:
        return "FAIL, diagonal part within condition 6"
    if not past_age and not diag:
        return "FAIL, diagonal part out of reach"
    result = "PASS"
    if past_age:
        result += ", diagonal past condition 6"
    if not applied:
        result += ", no decode applied"
    return result


def late_ages(line, counts, late, failed):
    ages_by_row = defaultdict(Counter)
    for key, count in counts.items():
        if isinstance(key, tuple) and key[0] == "age":
            ages_by_row[key[1]][key[2]] = count

    line()
    line("late-pass block age Bprev - X by row (all workloads)")
    line("%-4s %8s %8s %8s %8s %8s %10s %8s %8s  %s"
         % ("row", "expected", "visits", "age 5", "age 6", "other", "attempted", "fail 6",
            "applied", "result"))
    totals = [0] * 7
    for row in range(BLOCK_ROWS):
        ages = ages_by_row[row]
        expected = expected_ages(late, row)
        outside = sorted(age for age in ages if age not in expected)
        if not ages:
            result = "FAIL, never visited"
            failed.append("late pass never visits row %d" % row)
        elif outside:
            text = ",".join(str(age) for age in outside)
            result = "FAIL, age %s" % text
            failed.append("late pass of row %d at block age %s" % (row, text))
        else:
            result = "PASS"
        values = (sum(ages.values()), ages[5], ages[6],
                  sum(count for age, count in ages.items() if age not in (5, 6)),
                  counts[("attempted", row)], counts[("fail 6", row)],
                  counts[("applied", row)])
        totals = [total + value for total, value in zip(totals, values)]
        span = "%d-%d" % (expected[0], expected[-1]) if len(expected) > 1 else expected[0]
        line("%-4d %8s %8d %8d %8d %8d %10d %8d %8d  %s" % (row, span, *values, result))
    line("%-4s %8s %8d %8d %8d %8d %10d %8d %8d" % ("all", "", *totals))

    line()
    line("late passes skipped by condition 6: %d of %d attempted, %d with no lower"
         % (totals[5], totals[4], counts[("skip", 6)]))
    line("failing condition")


def main():
    parser = argparse.ArgumentParser(description="hard window margins and pass coverage")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--schedule", default="1.0", choices=scd_model.SCHEDULES,
                        help="visit schedule of release 1.0 or 1.1 (default 1.0)")
    parser.add_argument("--first-pass", type=int,
                        help="first visit offset, codewords back (1.0)")
    parser.add_argument("--second-pass", type=int, default=scd_model.SECOND_PASS,
                        help="second visit offset, codewords back")
    parser.add_argument("--late", type=int,
                        help="late visit offset, codewords back (1.1, %d to %d)"
                        % (scd_model.MIN_LATE_PASS, WINDOW_SLOTS - 1))
    parser.add_argument("--flip-age", type=int,
                        help="block age that the model's condition 6 allows (1.1)")
    options = parser.parse_args()

    # Options of the other schedule
    if options.schedule == "1.0":
        if options.late is not None or options.flip_age is not None:
            parser.error("--late and --flip-age need --schedule 1.1")
        if options.first_pass is None:
            options.first_pass = scd_model.FIRST_PASS
        schedule = {}
        default = (options.first_pass, options.second_pass) == (scd_model.FIRST_PASS,
                                                                 scd_model.SECOND_PASS)
    else:
        if options.first_pass is not None:
            parser.error("release 1.1 has no first pass")
        if options.late is None:
            options.late = scd_model.LATE_PASS
        if options.flip_age is None:
            options.flip_age = FLIP_AGE
        if not scd_model.MIN_LATE_PASS <= options.late < WINDOW_SLOTS:
            parser.error("the model takes late offsets %d to %d only"
                         % (scd_model.MIN_LATE_PASS, WINDOW_SLOTS - 1))
        schedule = {"schedule": "1.1", "late": options.late, "flip_age": options.flip_age}
        default = (options.second_pass, options.late, options.flip_age) == (
            scd_model.SECOND_PASS, scd_model.LATE_PASS, FLIP_AGE)

    start = time.time()
    margins = {(name, pass_number): Margin(name, pass_number, relation, bound, section)
               for name, pass_number, relation, bound, section
               in MARGINS[options.schedule]}
    coverage = {pass_number: Counter() for pass_number in (*PASSES[options.schedule], None)}
    summaries = []
    problems = []

    # The model reads its visit offsets from module globals at every beat.
    if options.first_pass is not None:
        scd_model.FIRST_PASS = options.first_pass
    scd_model.SECOND_PASS = options.second_pass

    for name, content, lines, committed in workloads(options.schedule):
        trace = Trace()
        decoder, outputs = run_workload(lines, trace, schedule)
        if trace.stopped:
            problems.append("%s: model stopped at cycle %d: %s" % (name, *trace.stopped))
        measure(name, trace, margins, coverage, options.schedule)
        problems.extend("%s: %s" % (name, error) for error in trace.errors)

        # Outputs of the committed cases, which only the default schedule gives
        vectors = "-"
        if committed:
            folder = CASE_FOLDERS[options.schedule]
            vectors = "equal" if vectors_match(folder, name, outputs, decoder) else "differ"
            if default and vectors != "equal":
                problems.append("%s: outputs differ from the committed vectors" % name)
        stats = decoder.stats
        summaries.append((name, content, decoder.cycle, stats.blocks, stats.blocks_decoded,
                          stats.hard_applied, vectors))

    out = []
    passed = report(out, margins, coverage, summaries, problems, options)
    out.append("run time %.1f s" % (time.time() - start))
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
