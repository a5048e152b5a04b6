# ==============================================================================
# views_damage.py    One LEF pin and one Liberty pin's arcs removed
# ==============================================================================

import re
import sys


def drop_lef_pin(path):
    text = open(path).read()
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", match.group(2)):
            continue
        open(path, "w").write(text[: match.start()] + text[match.end():])
        return match.group(1)
    sys.exit(f"views_damage: no signal pin in {path}")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("views_damage: unbalanced braces")


def drop_liberty_arcs(path):
    text = open(path).read()
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        end = group_end(text, match.start())
        block = text[match.start():end]
        if "direction : output;" not in block or "timing()" not in block:
            continue
        kept = block
        while "timing()" in kept:
            start = kept.index("timing()")
            start = kept.rindex("\n", 0, start) + 1
            kept = kept[:start] + kept[group_end(kept, start):].lstrip(" ").removeprefix("\n")
        open(path, "w").write(text[: match.start()] + kept + text[end:])
        return match.group(1)
    sys.exit(f"views_damage: no output pin with arcs in {path}")


lef, liberty = sys.argv[1:3]
print(f"lef pin removed: {drop_lef_pin(lef)}")
print(f"liberty arcs removed: {drop_liberty_arcs(liberty)}")
