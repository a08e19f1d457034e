#!/usr/bin/env python3
"""Takes an ECO plan made on one routed netlist over to another that holds the same nets and cells.

usage: eco_replay.py --plan PATCH --routed NETLIST --prefix NAME --out PATCH [--names FILE]

The revision of a level holds its base's cells and nets, with the revision's own ECO beside them.
A later change that touches none of the revision's edits is planned once, on the base, and its plan
is taken over here: the new cells and nets take the prefix, and every net, cell and pin that the
plan names must be found in the revision's netlist, driven and loaded as it is in the plan.
The result still has to be proved against the revision's RTL.
"""

import argparse
import re
import sys


def tcl_words(text):
    """Splits a Tcl list of bare and braced words."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 1
            start = position + 1
            position += 1
            while depth:
                if position >= len(text):
                    raise ValueError("unbalanced braces")
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
            words.append(text[start:position - 1])
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            words.append(text[start:position])
    return words


def read_plan(path):
    text = open(path).read()
    plan = {}
    for name, body in re.findall(r"^set (eco_\w+) \{\n(.*?)^\}", text, re.M | re.S):
        plan[name] = [tcl_words(item) for item in tcl_words(body)]
    for name in ("eco_cells", "eco_inserts", "eco_flops", "eco_endpoints"):
        if name not in plan:
            sys.exit(f"eco_replay: {path} sets no {name}")
    return text, plan


def read_netlist(path):
    """Instances and their pins, by name, from a flat structural netlist."""
    text = open(path).read()
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]$.]+)\s*\)", body))
        instances[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\") for pin, net in pins.items()})
    return instances


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--names")
    options = parser.parse_args()

    text, plan = read_plan(options.plan)
    if plan["eco_flops"]:
        sys.exit("eco_replay: the plan adds registers, which need a plan of their own")
    instances = read_netlist(options.routed)
    nets = {net for master, pins in instances.values() for net in pins.values()}
    new = re.compile(r"^eco_(cell|term|net)_\d+$")
    problems = []

    def known_net(net):
        if not new.match(net) and net not in nets:
            problems.append(f"no net {net}")

    def known_pin(instance, pin, net=None):
        if instance not in instances:
            problems.append(f"no cell {instance}")
        elif pin not in instances[instance][1]:
            problems.append(f"no pin {instance}/{pin}")
        elif net is not None and instances[instance][1][pin] != net:
            problems.append(f"{instance}/{pin} is on {instances[instance][1][pin]}, not {net}")

    for name, master, pins in plan["eco_cells"]:
        for pin, net in zip(*[iter(tcl_words(pins))] * 2):
            known_net(net)
    for name, master, pins, loads in plan["eco_inserts"]:
        pins = dict(zip(*[iter(tcl_words(pins))] * 2))
        known_net(pins["A"])
        known_net(pins["B"])
        for instance, pin in zip(*[iter(tcl_words(loads))] * 2):
            known_pin(instance, pin, pins["A"])
    for instance, pin, net in plan["eco_endpoints"]:
        known_pin(instance, pin)
        known_net(net)
    if problems:
        print("\n".join(f"eco_replay: {problem}" for problem in problems[:20]))
        sys.exit(f"eco_replay: {len(problems)} names of the plan do not hold in {options.routed}")

    renamed = re.sub(r"\beco_(cell|term|net)_(\d+)\b", rf"{options.prefix}_\1_\2", text)
    with open(options.out, "w") as stream:
        stream.write(renamed)
    if options.names:
        open(options.names, "w").close()
    cells = len(plan["eco_cells"]) + len(plan["eco_inserts"])
    print(f"eco_replay: {cells} cells and {len(plan['eco_endpoints'])} rewired pins of {options.plan} "
          f"hold in {options.routed}")


if __name__ == "__main__":
    main()
