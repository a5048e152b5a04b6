#!/usr/bin/env python3
# =============================================================================
# schedule_gate.py   visit schedules 1.0 and 1.1 on the same noisy streams
# =============================================================================
#
# Runs the reference model with the release 1.0 visit schedule and with a
# candidate schedule on the same AWGN streams at three raw bit error rates
# around the working point, and tabulates the output errors of decoded
# blocks, the uncorrectable count, the applied decodes of each pass and the
# skipped decodes of each pass by the first condition that failed.
#
# The candidate passes the gate when it leaves fewer output errors than 1.0
# at the two lower rates and no more at the highest. The verdict is the last
# line: "schedule-gate: PASS" or "schedule-gate: FAIL".

import argparse
import multiprocessing
import sys

import channel
import scd_model

POINTS = (4e-3, 7e-3, 1e-2)
SEEDS = {4e-3: 4004, 7e-3: 7007, 1e-2: 10010}
PASS_NAMES = {1: "first", 2: "second", 3: "late"}


def run_point(job):
    ber, schedule, blocks, late, gaps, entries = job
    if schedule != "1.0":
        scd_model.TOGGLE_ENTRIES = entries
    lines, sent, received = scd_model._stream_lines(blocks, SEEDS[ber],
                                                     channel.sigma_for_ber(ber), gaps=gaps)
    decoder, _ = scd_model.run(lines, schedule=schedule, late=late)
    raw, after = scd_model._output_errors(decoder, sent, received,
                                          scd_model.ELIGIBLE_BLOCKS)
    stats = decoder.stats
    return {
        "ber": ber,
        "schedule": schedule,
        "blocks": stats.blocks_decoded,
        "bits": 64 * sum(1 for beat in decoder.sent_beats
                         if beat[1] >= scd_model.ELIGIBLE_BLOCKS),
        "raw": raw,
        "after": after,
        "uncorrect": decoder.uncorrect,
        "chase_ok": stats.chase_success,
        "applied": dict(stats.applied_by_pass),
        "skipped": {p: dict(c) for p, c in stats.skipped_by_pass.items()},
        "peak": stats.toggle_peak,
    }


def skip_text(counts):
    return ", ".join(str(counts.get(c, 0)) for c in range(1, 7))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blocks", type=int, default=1000,
                        help="blocks a stream (default 1000)")
    parser.add_argument("--candidate", default="1.1", choices=scd_model.SCHEDULES,
                        help="schedule judged against 1.0 (default 1.1)")
    parser.add_argument("--late", type=int, default=scd_model.LATE_PASS,
                        help="late pass offset of schedule 1.1 (default %d)"
                        % scd_model.LATE_PASS)
    parser.add_argument("--gaps", type=int, default=0,
                        help="idle cycles after every beat (default 0)")
    parser.add_argument("--entries", type=int, default=scd_model.TOGGLE_ENTRIES,
                        help="toggle table entries of the candidate (default %d)"
                        % scd_model.TOGGLE_ENTRIES)
    parser.add_argument("--jobs", type=int, default=6, help="processes (default 6)")
    parser.add_argument("--report", help="write the table here as well")
    args = parser.parse_args()

    jobs = [(ber, schedule, args.blocks, args.late, args.gaps, args.entries) for ber in POINTS
            for schedule in ("1.0", args.candidate)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run_point, jobs)

    lines = []
    lines.append("Written by model/schedule_gate.py (make schedule-gate).")
    lines.append("Schedules 1.0 and %s (late pass n-%d, %d toggle entries), %d blocks a stream,"
                 " %d idle cycles after each beat, NUM_PATTERNS %d"
                 % (args.candidate, args.late, args.entries, args.blocks, args.gaps,
                    scd_model.bch.NUM_PATTERNS))
    lines.append("Output errors count the sent bits of decoded blocks against the"
                 " encoder's data.")
    lines.append("")
    header = ("%-7s %-8s %7s %8s %7s %9s %9s %7s %8s %8s %6s  %-22s %-22s %-22s %s"
              % ("raw", "schedule", "blocks", "raw err", "after", "after BER", "UNCORRECT",
                 "Chase", "second", "late", "first",
                 "skipped second 1-6", "skipped late 1-6", "skipped first 1-6", "peak"))
    lines.append(header)
    lines.append("-" * len(header))
    by_key = {}
    for r in results:
        by_key[(r["ber"], r["schedule"])] = r
        bits = max(r["bits"], 1)
        lines.append("%-7s %-8s %7d %8d %7d %9.1e %9d %7d %8d %8d %6d  %-22s %-22s %-22s %d"
                     % ("%.0e" % r["ber"], r["schedule"], r["blocks"], r["raw"], r["after"],
                        r["after"] / bits, r["uncorrect"], r["chase_ok"],
                        r["applied"].get(2, 0), r["applied"].get(3, 0),
                        r["applied"].get(1, 0),
                        skip_text(r["skipped"].get(2, {})), skip_text(r["skipped"].get(3, {})),
                        skip_text(r["skipped"].get(1, {})), r["peak"]))
    lines.append("")

    verdicts = []
    for index, ber in enumerate(POINTS):
        base = by_key[(ber, "1.0")]["after"]
        new = by_key[(ber, args.candidate)]["after"]
        highest = index == len(POINTS) - 1
        ok = new <= base if highest else new < base
        rule = "no more than" if highest else "fewer than"
        verdicts.append(ok)
        lines.append("%.0e: %s leaves %d output errors, 1.0 leaves %d; needs %s 1.0: %s"
                     % (ber, args.candidate, new, base, rule, "PASS" if ok else "FAIL"))
    lines.append("schedule-gate: %s" % ("PASS" if all(verdicts) else "FAIL"))

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0 if all(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
