#!/usr/bin/env python3
"""usage: lef_compare.py OLD_LEF NEW_LEF"""

import re
import sys


def read_abstract(path):
    with open(path) as stream:
        text = stream.read()
    pins = {name: block for block, name in re.findall(r"(  PIN (\S+)\n.*?\n  END \2\n)", text, re.S)}
    if not pins:
        raise SystemExit(f"lef_compare: {path} has no pin")
    start = text.find("  OBS")
    if start < 0:
        raise SystemExit(f"lef_compare: {path} has no obstruction")
    obstructions = {}
    layer = None
    for line in text[start:].splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            obstructions.setdefault(layer, set())
        elif line.strip().startswith("RECT") and layer:
            obstructions[layer].add(line.strip())
    header = re.sub(r"  PIN (\S+)\n.*?\n  END \1\n", "", text[:start], flags=re.S)
    return pins, obstructions, header


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    old_pins, old_obstructions, old_header = read_abstract(sys.argv[1])
    new_pins, new_obstructions, new_header = read_abstract(sys.argv[2])

    changed_pins = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
    print(f"pins: {len(old_pins)} and {len(new_pins)}, {len(changed_pins)} differ"
          + (f": {', '.join(changed_pins[:20])}" if changed_pins else ""))
    print("outline, site and header: " + ("the same" if old_header == new_header else "differ"))
    layers = sorted(set(old_obstructions) | set(new_obstructions))
    for layer in layers:
        old = old_obstructions.get(layer, set())
        new = new_obstructions.get(layer, set())
        if old != new:
            print(f"obstruction {layer}: {len(old - new)} rectangles gone, {len(new - old)} new")
    same = [layer for layer in layers if old_obstructions.get(layer) == new_obstructions.get(layer)]
    print(f"obstructions the same on: {' '.join(same)}")
    sys.exit(1 if changed_pins or old_header != new_header else 0)


if __name__ == "__main__":
    main()
