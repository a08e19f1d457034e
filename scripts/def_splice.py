#!/usr/bin/env python3
"""usage: def_splice.py BASE_DEF ROUTED_DEF NETS_FILE OUT_DEF"""

import re
import sys


def net_entries(lines, start, end):
    entries = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            raise SystemExit(f"def_splice: line {index + 1} is not a net entry: {line.strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        entries[match.group(1)] = lines[first:index]
        order.append(match.group(1))
    return entries, order


def nets_section(lines, path):
    start = end = None
    for index, line in enumerate(lines):
        if re.match(r"NETS \d+ ;", line):
            start = index
        elif line.startswith("END NETS"):
            end = index
    if start is None or end is None:
        raise SystemExit(f"def_splice: {path} has no NETS section")
    return start, end


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    base_path, routed_path, nets_path, out_path = sys.argv[1:]
    with open(base_path) as stream:
        base = stream.readlines()
    with open(routed_path) as stream:
        routed = stream.readlines()
    with open(nets_path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        raise SystemExit("def_splice: no net to take")

    base_start, base_end = nets_section(base, base_path)
    routed_start, routed_end = nets_section(routed, routed_path)
    base_nets, base_order = net_entries(base, base_start, base_end)
    routed_nets, _ = net_entries(routed, routed_start, routed_end)

    taken = set()
    for name in names:
        if name not in routed_nets:
            raise SystemExit(f"def_splice: {routed_path} has no net {name}")
        taken.add(name)

    body = []
    for name in base_order:
        body.extend(routed_nets[name] if name in taken else base_nets[name])
    added = [name for name in names if name not in base_nets]
    for name in added:
        body.extend(routed_nets[name])

    count = len(base_order) + len(added)
    out = base[:base_start] + [f"NETS {count} ;\n"] + body + base[base_end:]
    with open(out_path, "w") as stream:
        stream.writelines(out)
    print(f"def_splice: {len(taken)} nets from {routed_path}, {len(added)} of them new, {count} nets in all")


if __name__ == "__main__":
    main()
