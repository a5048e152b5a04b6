#!/usr/bin/env python3
# ==============================================================================
# check_sources.py    The committed feed points against the floorplan's grid
# ==============================================================================
"""Compare the [power] sources of a sign-off configuration with those that
scripts/power_sources.tcl wrote from the floorplan database.

    check_sources.py GENERATED CONFIG           exit 1 if they differ
    check_sources.py GENERATED CONFIG --write   replace CONFIG's lists

The lists in CONFIG are generated: --write rewrites the text between
'sources.VDD = [' and the closing bracket of 'sources.VSS', nothing else.
"""
import re
import sys
import tomllib


def points(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    sources = data.get("power", data).get("sources")
    if not isinstance(sources, dict) or set(sources) != {"VDD", "VSS"}:
        raise SystemExit(f"{path}: no power sources for VDD and VSS")
    return {net: [(p[0], round(p[1], 3), round(p[2], 3)) for p in sources[net]]
            for net in ("VDD", "VSS")}


def main(argv):
    if len(argv) not in (3, 4) or (len(argv) == 4 and argv[3] != "--write"):
        raise SystemExit(__doc__)
    generated, config = argv[1], argv[2]
    want = points(generated)
    if len(argv) == 4:
        with open(generated) as handle:
            block = handle.read().strip() + "\n"
        with open(config) as handle:
            text = handle.read()
        pattern = re.compile(r"^sources\.VDD = \[.*?^\]\nsources\.VSS = \[.*?^\]\n", re.S | re.M)
        if len(pattern.findall(text)) != 1:
            raise SystemExit(f"{config}: the sources block is not found once")
        text = pattern.sub(lambda _: block, text)
        with open(config, "w") as handle:
            handle.write(text)
    have = points(config)
    status = 0
    for net in ("VDD", "VSS"):
        missing = sorted(set(want[net]) - set(have[net]))
        extra = sorted(set(have[net]) - set(want[net]))
        print(f"{net}: {len(want[net])} points from the floorplan, {len(have[net])} in {config}")
        if missing or extra or len(want[net]) != len(have[net]):
            status = 1
            print(f"FAIL {net}: {len(missing)} missing, {len(extra)} not on the grid;"
                  f" first missing {missing[:1]}, first extra {extra[:1]}")
    print("PASS power sources" if status == 0 else "FAIL power sources")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
