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
PASSES         = {1: "first", 2: "second"}

# name, pass, relation, bound, specification section
MARGINS = (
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
)

# ------------------------------------------------------------------------------
# Workloads
# ------------------------------------------------------------------------------

SUSTAINED = (
    # name, seed, raw BER, blocks
    ("stream-1e-3", 3001, 1e-3, 100),
    ("stream-1e-2", 3002, 1e-2, 100),
    ("stream-3e-2", 3003, 3e-2, 100),
)


def case_lines(name):
    path = os.path.join(REPOSITORY, "tests", "cases", name + ".in.hex")
    return [scd_model.unpack_input(value) for value in scd_model.read_hex(path, 66)]


def stream_lines(name, seed, ber, blocks):
    case = make_cases.Case(name, seed, "sustained stream")
    case.awgn(ber)
    indices = case.new_blocks(blocks)
    case.start()
    case.stream(indices)
    case.idle(make_cases.TAIL_CYCLES)
    return case.lines


def workloads():
    yield "workload", "committed case, raw BER 4e-3", case_lines("workload"), True
    yield "gaps", "committed case, raw BER 4e-3, gaps", case_lines("gaps"), True
    for name, seed, ber, blocks in SUSTAINED:
        yield name, "%d blocks, raw BER %.0e, no gaps" % (blocks, ber), \
            stream_lines(name, seed, ber, blocks), False


def vectors_match(name, outputs, decoder):
    stem = os.path.join(REPOSITORY, "tests", "cases", name)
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


def run_workload(lines, trace):
    decoder = scd_model.Decoder(trace=trace.feed)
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


def latest_block(trace, epoch, cycle):
    cycles = trace.accept_cycles[epoch]
    position = bisect.bisect_right(cycles, cycle)
    return trace.accept_blocks[epoch][position - 1] if position else None


def measure(label, trace, margins, coverage):
    def margin(name, pass_number=None):
        return margins[(name, pass_number)]

    for visit in trace.visits:
        if visit.failing is None:
            continue
        epoch = visit.epoch
        where = "%s c%d cw %d.%d" % (label, visit.read, visit.block, visit.row)
        pass_number = visit.pass_number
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

        if not visit.valid:
            continue
        counts["valid"] += 1
        apply = visit.apply

        # Per tile column: can a flip there be made at this visit
        reachable = [True] * TILE_COLUMNS
        newest = latest_block(trace, epoch, apply)
        for part, tile, block, row in potential_words(visit):
            age = block - (newest - FLIP_AGE)
            margin("flip block age at apply", pass_number).add(age, where)
            margin("flip block written since reset", pass_number).add(block, where)
            ok = age >= 0 and block >= 0
            out_read = trace.out_read.get((epoch, block, row))
            if out_read is not None:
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
            reachable[tile] = reachable[tile] and ok

        # Writes to the slot between read and apply, other than its own
        for cycle, source in trace.slot_writes.get((epoch, visit.slot), ()):
            if cycle < visit.read or (cycle == apply and source == "own"):
                continue
            margin("slot quiet from read to apply", pass_number).add(cycle - apply, where)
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

    # Slot reuse
    for (epoch, index), cycle in trace.last_update.items():
        reuse = trace.rebuild.get((epoch, index + WINDOW_SLOTS))
        if reuse is not None:
            margin("last update to slot reuse").add(
                reuse - cycle, "%s c%d cw %d.%d" % (label, cycle, index // BLOCK_ROWS,
                                                    index % BLOCK_ROWS))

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

    def line(text=""):
        out.append(text)

    line("hard window of scd on the reference model")
    line("visits at n-%d (first pass) and n-%d (second pass), Chase latency %d"
         % (options.first_pass, options.second_pass, scd_model.LATENCY))
    line()
    line("%-12s %-36s %7s %7s %8s %8s  %s"
         % ("workload", "content", "cycles", "blocks", "decoded", "applied", "vectors"))
    for name, content, cycles, blocks, decoded, hard, vectors in summaries:
        line("%-12s %-36s %7d %7d %8d %8d  %s"
             % (name, content, cycles, blocks, decoded, hard, vectors))

    line()
    line("%-34s %-6s %-10s %-6s %6s %6s %8s  %-6s %s"
         % ("margin (cycles or blocks)", "pass", "spec", "bound", "worst", "slack",
            "samples", "result", "worst at"))
    for name, pass_number, relation, bound, section in MARGINS:
        margin = margins[(name, pass_number)]
        result = "PASS" if margin.passed else "FAIL"
        if not margin.passed:
            failed.append("%s (%s)" % (name, PASSES.get(pass_number, "-")))
        line("%-34s %-6s %-10s %-6s %6s %6s %8d  %-6s %s"
             % (name, PASSES.get(pass_number, "-"), section, "%s %d" % (relation, bound),
                "-" if margin.worst is None else margin.worst,
                "-" if margin.slack is None else margin.slack,
                margin.samples, result, margin.where))

    line()
    line("pass coverage by tile column (all workloads)")
    line("%-6s %-4s %8s %8s %8s %8s %8s %8s  %s"
         % ("pass", "col", "valid", "reach", "try diag", "try row", "app diag", "app row",
            "result"))
    for pass_number, label in PASSES.items():
        counts = coverage[pass_number]
        for tile in range(TILE_COLUMNS):
            reach = counts[("reach", tile)]
            if not reach:
                result = "FAIL, no visit can flip here"
                failed.append("%s pass, tile column %d unreachable" % (label, tile))
            elif not any(counts[("apply", part, tile)] for part in ("diag", "row")):
                result = "PASS, no decode applied"
            else:
                result = "PASS"
            tries = (counts[("attempt", "diag", tile)], counts[("attempt", "row", tile)])
            applied = (counts[("apply", "diag", tile)], counts[("apply", "row", tile)])
            line("%-6s %-4d %8d %8d %8d %8d %8d %8d  %s"
                 % (label, tile, counts["valid"], reach, *tries, *applied, result))

    line()
    line("%-6s %8s %8s %10s %8s %-22s %10s  %s"
         % ("pass", "visits", "valid", "attempted", "applied", "skipped by cond 3/4/5",
            "cancelled", "result"))
    for pass_number, label in PASSES.items():
        counts = coverage[pass_number]
        if not counts["valid"]:
            result = "FAIL, no visit of a valid slot"
            failed.append("%s pass never visits a valid slot" % label)
        elif not counts["applied"]:
            result = "PASS, never applies"
        else:
            result = "PASS"
        skips = "/".join(str(counts[("skip", c)]) for c in (3, 4, 5))
        line("%-6s %8d %8d %10d %8d %-22s %10d  %s"
             % (label, counts["visits"], counts["valid"], counts["attempted"],
                counts["applied"], skips, counts["cancelled"], result))

    line()
    line("second-pass visits of row 0, whose tile column 1 crosses into n+31 and is")
    line("read after the pass: %d (reported, not failed)" % coverage[2]["late crossing"])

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


def main():
    parser = argparse.ArgumentParser(description="hard window margins and pass coverage")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--first-pass", type=int, default=scd_model.FIRST_PASS,
                        help="first visit offset, codewords back")
    parser.add_argument("--second-pass", type=int, default=scd_model.SECOND_PASS,
                        help="second visit offset, codewords back")
    options = parser.parse_args()

    start = time.time()
    margins = {(name, pass_number): Margin(name, pass_number, relation, bound, section)
               for name, pass_number, relation, bound, section in MARGINS}
    coverage = {pass_number: Counter() for pass_number in PASSES}
    summaries = []
    problems = []
    default = (options.first_pass, options.second_pass) == (scd_model.FIRST_PASS,
                                                             scd_model.SECOND_PASS)

    # The model reads its visit offsets from module globals at every beat.
    scd_model.FIRST_PASS = options.first_pass
    scd_model.SECOND_PASS = options.second_pass

    for name, content, lines, committed in workloads():
        trace = Trace()
        decoder, outputs = run_workload(lines, trace)
        if trace.stopped:
            problems.append("%s: model stopped at cycle %d: %s" % (name, *trace.stopped))
        problems.extend("%s: %s" % (name, error) for error in trace.errors)
        measure(name, trace, margins, coverage)

        # Outputs of the committed cases, which only the default schedule gives
        vectors = "-"
        if committed:
            vectors = "equal" if vectors_match(name, outputs, decoder) else "differ"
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
