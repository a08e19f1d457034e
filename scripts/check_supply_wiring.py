#!/usr/bin/env python3
"""usage: python3 scripts/check_supply_wiring.py BEFORE.def AFTER.def"""

import re
import sys
from collections import Counter

NETS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL supply: {message}")
    sys.exit(1)


def read(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    vias = {}
    wiring = {}
    section = None
    statement = []
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    fail(f"{path}: a statement of {section} has no end")
                if section == "SPECIALNETS":
                    break
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                fail(f"{path}: unparsed statement in {section}: {' '.join(statement[:8])}")
            if section == "VIAS":
                vias[statement[1]] = " ".join(statement[2:-1])
            elif statement[1] in NETS:
                wiring[statement[1]] = segments(path, statement)
            statement = []
    for net in NETS:
        if net not in wiring:
            fail(f"{path} has no special wiring of {net}")
    return vias, wiring


def segments(path, statement):
    """Each wire and via of a special net, as a layer and a text that holds its geometry."""
    found = Counter()
    text = " ".join(statement[:-1])
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", text)[1:]:
        part = part.split(" + USE ")[0].strip()
        match = re.match(r"(\w+) (\d+) (?:\+ SHAPE (\w+) )?((?:\( [-\d* ]+ \) ?)+)(\w+)?\s*$", part)
        if not match:
            fail(f"{path}: unparsed wiring of {statement[1]}: {part[:80]}")
        layer, width, shape, points, via = match.groups()
        found[(layer, width, shape or "", " ".join(points.split()), via or "")] += 1
    if not found:
        fail(f"{path}: {statement[1]} has no wires")
    return found


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[0])
        sys.exit(2)
    before_vias, before = read(sys.argv[1])
    after_vias, after = read(sys.argv[2])
    failures = 0
    for net in NETS:
        lost = before[net] - after[net]
        gained = after[net] - before[net]
        layers = sorted({key[0] for key in lost} | {key[0] for key in gained})
        for layer in layers:
            count_lost = sum(n for key, n in lost.items() if key[0] == layer)
            count_gained = sum(n for key, n in gained.items() if key[0] == layer)
            example = next(iter([key for key in lost if key[0] == layer] or [key for key in gained if key[0] == layer]))
            print(f"FAIL supply: {net} on {layer}: {count_lost} shapes gone, {count_gained} new, "
                  f"such as {' '.join(filter(None, example))}")
            failures += 1
        used = {key[4] for key in before[net] | after[net] if key[4]}
        for via in sorted(used):
            if before_vias.get(via) != after_vias.get(via):
                print(f"FAIL supply: {net} uses via {via}, whose definition differs")
                failures += 1
        if not lost and not gained:
            print(f"PASS supply: {net} has the same {sum(before[net].values())} wires and vias")
    if failures:
        print(f"check_supply_wiring: {failures} differences between {sys.argv[1]} and {sys.argv[2]}")
        sys.exit(1)
    print("check_supply_wiring: the supply wiring is unchanged")


if __name__ == "__main__":
    main()
