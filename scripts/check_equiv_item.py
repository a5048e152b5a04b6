#!/usr/bin/env python3
# ==============================================================================
# check_equiv_item.py    equiv's open registers item against its pending row
# ==============================================================================
import argparse
import json
import re
import sys

ROW = "scd_eco:equiv:registers"
SHOWN = 20

# Lines of points.txt
POINT = re.compile(r"(undecided|differs|unmatched) (\w+) (\S+)")
ONE_SIDED = re.compile(r"only in the (final|synthesised) netlist: (\S+)")

# Text of the registers item
TEXT = re.compile(r"(\d+) of (\d+) registers' next states "
                  r"(are undecided|differ from the synthesised netlist|proved equal to the synthesised netlist)"
                  r"(?:: (.*?)(?: and \d+ more)?)?")


class Unreadable(Exception):
    pass


def listing(names):
    names = sorted(names)
    shown = ", ".join(names[:SHOWN])
    if len(names) > SHOWN:
        shown += f" and {len(names) - SHOWN} more"
    return f"({len(names)}): {shown}"


# Pending row
def read_row(path, key):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    rows = [line.split(None, 1) for line in lines if line.split(None, 1)[:1] == [key]]
    if not rows:
        return None
    if len(rows) != 1 or len(rows[0]) != 2:
        raise Unreadable(f"{path} has {len(rows)} rows {key} with a reason, not one")
    reason = rows[0][1].strip()
    match = re.search(r"the (\d+) registers (\S+?)\[(\d+)\] to \[(\d+)\]", reason)
    if not match:
        raise Unreadable(f"row {key} names no range 'the N registers NAME[A] to [B]'")
    count, stem, first, last = int(match[1]), match[2], int(match[3]), int(match[4])
    names = {f"{stem}[{index}]" for index in range(first, last + 1)}
    if len(names) != count:
        raise Unreadable(f"row {key} gives {count} registers but the range {first} to {last} holds {len(names)}")
    return reason, names, f"{stem}[{first}] to [{last}]"


# Report and points
def read_report(folder):
    path = f"{folder}/report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON: {error}")
    if not isinstance(report.get("checks"), dict):
        raise Unreadable(f"{path} has no checks")
    return report


def read_points(folder):
    path = f"{folder}/equiv/points.txt"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    points = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if match := POINT.fullmatch(line):
            points.append(match.groups())
        elif match := ONE_SIDED.fullmatch(line):
            points.append((f"only in the {match[1]} netlist:", None, match[2]))
        else:
            raise Unreadable(f"{path} line {number} is not read: {line[:80]}")
    return points


def judge(folder, row_key, reason, expected, span):
    name = row_key.split(":")[0]
    report = read_report(folder)
    if report.get("name") != name:
        raise Unreadable(f"report.json is of {report.get('name')!r}, not {name}")
    equiv = report["checks"].get("equiv")
    if not isinstance(equiv, dict) or not isinstance(equiv.get("items"), list):
        raise Unreadable("equiv did not run in this report")

    items = {item.get("name"): item for item in equiv["items"]}
    if equiv.get("status") == "pass":
        return [f"equiv passes outright, so the pending row {row_key} must go"], None
    problems = [f"equiv item {item_name} is {item.get('status')}: {item.get('text')}"
                for item_name, item in items.items()
                if item_name != "registers" and item.get("status") != "pass"]
    registers = items.get("registers")
    if registers is None:
        return problems + ["equiv has no registers item"], None
    if registers.get("status") == "pass":
        return problems + [f"the registers item passes, so the pending row {row_key} must go"], None
    if registers.get("status") not in ("fail", "error"):
        raise Unreadable(f"the registers item has status {registers.get('status')!r}")
    if registers.get("pending") != reason:
        problems.append(f"the registers item is not open under row {row_key}")

    text = TEXT.fullmatch(registers.get("text", ""))
    if not text or text[3].startswith("proved"):
        raise Unreadable(f"the registers item's text is not read: {registers.get('text', '')[:80]}")
    stated, total, form = int(text[1]), int(text[2]), text[3]
    shown = set(text[4].split(", ")) if text[4] else set()

    # Every unproved point but the row's undecided registers is a miss
    points = read_points(folder)
    found = {kind: {point for point_kind, item, point in points if (point_kind, item) == (kind, "registers")}
             for kind in ("undecided", "differs", "unmatched")}
    undecided = found["undecided"]
    others = {" ".join(filter(None, (kind, item, point))) for kind, item, point in points
              if item != "registers" or kind not in found}

    # An unmatched register counts among those that differ
    listed = found["differs"] | found["unmatched"] if form.startswith("differ") else undecided
    if stated != len(listed) or not shown <= listed:
        problems.append(f"the registers item states {stated} that {form}, points.txt lists {len(listed)}")
    if found["differs"]:
        problems.append(f"registers differ {listing(found['differs'])}")
    if found["unmatched"]:
        problems.append(f"registers unmatched {listing(found['unmatched'])}")
    if undecided - expected:
        problems.append(f"undecided outside row {row_key} {listing(undecided - expected)}")
    if expected - undecided:
        problems.append(f"registers of row {row_key} no longer undecided {listing(expected - undecided)}")
    if others:
        problems.append(f"other unproved points {listing(others)}")
    summary = (f"equiv is open on registers alone: {len(undecided)} of {total} registers undecided, "
               f"exactly {span} of row {row_key}, none differ, "
               f"{len(items) - 1} other items pass ({len(points)} lines of equiv/points.txt)")
    return problems, summary


# With the row gone, equiv must pass outright
def without_row(folder, row_key):
    report = read_report(folder)
    equiv = report["checks"].get("equiv")
    if not isinstance(equiv, dict):
        raise Unreadable("equiv did not run in this report")
    if equiv.get("status") != "pass":
        return [f"equiv is {equiv.get('status')} and signoff/pending has no row {row_key}"], None
    return [], f"equiv passes and signoff/pending has no row {row_key}"


def main():
    parser = argparse.ArgumentParser(description="equiv's registers item against its pending row")
    parser.add_argument("folder", help="sign-off output folder holding report.json")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--row", default=ROW)
    args = parser.parse_args()
    folder = args.folder.rstrip("/")
    try:
        row = read_row(args.pending, args.row)
        if row is None:
            problems, summary = without_row(folder, args.row)
        else:
            problems, summary = judge(folder, args.row, *row)
    except Unreadable as error:
        problems, summary = [str(error)], None
    if problems:
        print(f"equiv-item: FAIL {folder}: " + "; ".join(problems))
        return 1
    print(f"equiv-item: PASS {folder}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
