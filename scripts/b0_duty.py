#!/usr/bin/env python3
"""Duty of the SRAM macros' clock gates on the bench's workload run, and stepping B0's power estimate.

Reads the B0DUTY lines that tests/b0_duty/b0_duty_mon.sv prints at the end of the run, checks that
the run passed and that every one of the 22 macros was counted in every window, and writes a table
of the duties and the power estimate built from them:

    power_mw = fixed macro figures of the sign-off limits (whatever the activity)
             + macros' Liberty: clock-pin energy on each rise and fall x clocked duty x f
                                + cell leakage + input-pin and output energy (A0's figure)
             + standard cells (A0's figure)
             + the 22 clock gates: Liberty internal energy (clocked or gated cycle) and leakage,
               and the change of the clock-pin loads behind them

Exits non-zero, and leaves no output file, if anything is missing, unparsed or inconsistent.
"""
import argparse
import gzip
import re
import sys
import tomllib
from pathlib import Path

BANKS = 4
QUARTERS = 4
WINDOWS = ("whole", "after_init", "sustained")
WINDOW_TEXT = {
    "whole": "every rising clk edge of the run, from time zero to its end (what the power check's activity covers)",
    "after_init": "from the first edge with rst_n high and the index clear done (init_done) to the end of the run",
    "sustained": "the bench's measured sustained-traffic window (FIGURE sustained_from_ns .. sustained_to_ns)",
}
WINDOW_SHORT = {"whole": "whole", "after_init": "init", "sustained": "sust"}
KIND_CELL = {"meta": "fakeram_256x128", "data": "fakeram_256x128", "index": "fakeram7_256x32"}

# when-conditions of the clock gate's Liberty groups: enabled (the output follows the clock) and gated
GATE_OUT_ON = "(ENA) + (!ENA * SE)"
GATE_OUT_OFF = "(!ENA * !SE)"
GATE_CLK_ON = "(ENA * !GCLK) + (!ENA * SE * !GCLK)"
GATE_CLK_OFF = "(!ENA * !SE * !GCLK)"


class Refused(Exception):
    """A check failed, or an input could not be read."""


def expected_macros():
    names = []
    for bank in range(BANKS):
        names.append((f"u_bank{bank}.u_meta", "meta"))
        names += [(f"u_bank{bank}.u_data{q}", "data") for q in range(QUARTERS)]
    names += [("u_index.u_index0", "index"), ("u_index.u_index1", "index")]
    return names


# ---------------------------------------------------------------- Liberty

def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def _parse_group(tokens, pos):
    """Body of a group, from after its '{' to its '}'. Returns (group, next position)."""
    group = {"attrs": {}, "groups": []}
    while pos < len(tokens):
        name = tokens[pos]
        if name == "}":
            return group, pos + 1
        if tokens[pos + 1] == ":":
            end = tokens.index(";", pos + 2)
            group["attrs"][name] = " ".join(t.strip('"') for t in tokens[pos + 2:end])
            pos = end + 1
            continue
        if tokens[pos + 1] != "(":
            raise Refused(f"Liberty: unexpected '{tokens[pos + 1]}' after '{name}'")
        close = tokens.index(")", pos + 2)
        args = [t.strip('"') for t in tokens[pos + 2:close] if t != ","]
        if close + 1 < len(tokens) and tokens[close + 1] == "{":
            child, pos = _parse_group(tokens, close + 2)
            child["type"] = name
            child["args"] = args
            group["groups"].append(child)
        else:
            group["attrs"].setdefault(name, []).append(args)
            pos = close + 1
            if pos < len(tokens) and tokens[pos] == ";":
                pos += 1
    raise Refused("Liberty: a group is not closed")


def read_liberty(path, cell):
    """(library header attributes, the cell's group) of one cell of a Liberty file."""
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            text = stream.read()
    except OSError as error:
        raise Refused(f"cannot read Liberty {path}: {error}")
    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not start:
        raise Refused(f"cell {cell} is not in {path}")
    header_tokens = _tokens(text[:start.start()])
    header = {}
    for i, token in enumerate(header_tokens):
        if i + 2 < len(header_tokens) and header_tokens[i + 1] == ":":
            header.setdefault(token, header_tokens[i + 2].strip('"'))
        if token == "capacitive_load_unit" and header_tokens[i + 1] == "(":
            header["capacitive_load_unit"] = (header_tokens[i + 2], header_tokens[i + 4])
    tokens = _tokens(text[start.end():])
    group, _ = _parse_group(tokens, 0)
    group["type"], group["args"] = "cell", [cell]
    return header, group


def _scale(text, units):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise Refused(f"Liberty: unit '{text}' not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


def units_of(header):
    """SI scales of the library's energy (voltage x capacitance), time, capacitance and leakage."""
    try:
        volt = _scale(header["voltage_unit"], {"v": 1.0, "mv": 1e-3})
        number, unit = header["capacitive_load_unit"]
        farad = float(number) * {"pf": 1e-12, "ff": 1e-15}[unit.lower()]
        second = _scale(header["time_unit"], {"ns": 1e-9, "ps": 1e-12})
        watt = _scale(header["leakage_power_unit"], {"mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12})
        supply = float(header["nom_voltage"])
    except (KeyError, ValueError) as error:
        raise Refused(f"Liberty: library units incomplete ({error})")
    return {"energy": volt * farad, "time": second, "cap": farad, "leakage": watt, "supply": supply * volt}


def _numbers(text):
    return [float(v) for v in re.split(r"[,\s]+", text.strip()) if v]


def table_value(table, first, second=None):
    """A Liberty table's value at index_1 = first (and index_2 = second), interpolated, clamped at the edges."""
    if "values" not in table["attrs"]:
        raise Refused("Liberty: a power table has no values")
    rows = [_numbers(text) for args in table["attrs"]["values"] for text in args]
    index_1 = _numbers(table["attrs"]["index_1"][0][0]) if "index_1" in table["attrs"] else [0.0]
    index_2 = _numbers(table["attrs"]["index_2"][0][0]) if "index_2" in table["attrs"] else None

    def between(axis, x):
        if len(axis) == 1:
            return 0, 0, 0.0
        x = min(max(x, axis[0]), axis[-1])
        for i in range(len(axis) - 1):
            if x <= axis[i + 1]:
                return i, i + 1, (x - axis[i]) / (axis[i + 1] - axis[i])
        return len(axis) - 2, len(axis) - 1, 1.0

    if index_2 is None:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        if len(values) == 1:
            return values[0]
        i, j, t = between(index_1, first)
        return values[i] + t * (values[j] - values[i])
    i, j, t = between(index_1, first)
    k, m, u = between(index_2, second)
    low = rows[i][k] + u * (rows[i][m] - rows[i][k])
    high = rows[j][k] + u * (rows[j][m] - rows[j][k])
    return low + t * (high - low)


def pin_of(cell, name):
    for group in cell["groups"]:
        if group["type"] == "pin" and group["args"] == [name]:
            return group
    raise Refused(f"Liberty: cell {cell['args'][0]} has no pin {name}")


def macro_figures(path, cell, slew_s):
    """Clock-pin energy per rise and per fall (J), leakage (W) and clock-pin capacitance (F) of a macro."""
    header, group = read_liberty(path, cell)
    units = units_of(header)
    clk = pin_of(group, "clk")
    powers = [g for g in clk["groups"] if g["type"] == "internal_power"]
    if not powers:
        raise Refused(f"Liberty: {cell} pin clk has no internal_power")
    energy = {}
    for edge in ("rise_power", "fall_power"):
        tables = [g for power in powers for g in power["groups"] if g["type"] == edge]
        if not tables:
            raise Refused(f"Liberty: {cell} pin clk has no {edge}")
        energy[edge] = sum(table_value(t, slew_s / units["time"]) for t in tables) * units["energy"]
    if "cell_leakage_power" not in group["attrs"]:
        raise Refused(f"Liberty: {cell} has no cell_leakage_power")
    return {"rise_j": energy["rise_power"], "fall_j": energy["fall_power"],
            "leakage_w": float(group["attrs"]["cell_leakage_power"]) * units["leakage"],
            "clk_cap_f": float(clk["attrs"]["capacitance"]) * units["cap"], "path": str(path)}


def gate_figures(path, cell, slew_s, load_f):
    """Energy of the clock gate per clocked and per gated cycle (J, both supplies' groups added),
    its leakage (W), its clock-pin capacitance (F) and the supply (V)."""
    header, group = read_liberty(path, cell)
    units = units_of(header)
    slew = slew_s / units["time"]
    load = load_f / units["cap"]

    def energy(pin, when, with_load):
        groups = [g for g in pin_of(group, pin)["groups"] if g["type"] == "internal_power"
                  and " ".join(g["attrs"].get("when", "").split()) == when]
        if not groups:
            raise Refused(f"Liberty: {cell} pin {pin} has no internal_power when {when}")
        total = 0.0
        for power in groups:
            for table in power["groups"]:
                if table["type"] in ("rise_power", "fall_power"):
                    total += table_value(table, slew, load) if with_load else table_value(table, slew)
        return total * units["energy"]

    on = energy("GCLK", GATE_OUT_ON, True) + energy("CLK", GATE_CLK_ON, False)
    off = energy("GCLK", GATE_OUT_OFF, True) + energy("CLK", GATE_CLK_OFF, False)
    plain = [g for g in group["groups"] if g["type"] == "leakage_power" and "when" not in g["attrs"]
             and "value" in g["attrs"]]
    if not plain:
        raise Refused(f"Liberty: {cell} has no leakage_power without a condition")
    leakage = sum(float(g["attrs"]["value"]) for g in plain) * units["leakage"]
    return {"on_j": on, "off_j": off, "leakage_w": leakage,
            "clk_cap_f": float(pin_of(group, "CLK")["attrs"]["capacitance"]) * units["cap"],
            "supply_v": units["supply"], "path": str(path)}


# ---------------------------------------------------------------- run log

LINE_RES = {
    "clock": re.compile(r"^B0DUTY clock period_ps (\d+) (\d+) end_ns ([\d.]+)$"),
    "window": re.compile(r"^B0DUTY window (\w+) cycles (\d+) from_ns ([\d.]+) to_ns ([\d.]+)$"),
    "macro": re.compile(r"^B0DUTY macro (\S+) (meta|data|index) (\w+) enable (\d+) ce (\d+) alt (\d+|-) "
                        r"unknown (\d+) alt_short (\d+|-)$"),
    "rises": re.compile(r"^B0DUTY rises (\S+) (\d+)$"),
}


def read_log(path):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise Refused(f"cannot read the run's log {path}: {error}")
    run = {"clock": None, "windows": {}, "macros": {}, "rises": {}, "figure_cycles": None}
    verdicts = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if re.match(r"^(ERROR\b|%Error)", line):
            raise Refused(f"{path}:{number}: the simulator reports an error: {line[:200]}")
        if line in ("BENCH PASS",) or line.startswith("BENCH FAIL"):
            verdicts.append(line)
        match = re.match(r"^FIGURE cycles (\d+)$", line)
        if match:
            run["figure_cycles"] = int(match.group(1))
        if not line.startswith("B0DUTY"):
            continue
        kind = line.split()[1] if len(line.split()) > 1 else ""
        match = LINE_RES.get(kind) and LINE_RES[kind].match(line)
        if not match:
            raise Refused(f"{path}:{number}: unparsed line: {line}")
        if kind == "clock":
            if run["clock"]:
                raise Refused(f"{path}:{number}: a second clock line")
            run["clock"] = (int(match.group(1)), int(match.group(2)), float(match.group(3)))
        elif kind == "window":
            name = match.group(1)
            if name not in WINDOWS or name in run["windows"]:
                raise Refused(f"{path}:{number}: unknown or repeated window {name}")
            run["windows"][name] = {"cycles": int(match.group(2)), "from_ns": float(match.group(3)),
                                    "to_ns": float(match.group(4))}
        elif kind == "macro":
            name, mkind, window = match.group(1), match.group(2), match.group(3)
            if window not in WINDOWS or (name, window) in run["macros"]:
                raise Refused(f"{path}:{number}: unknown or repeated window {window} of {name}")
            alt = None if match.group(6) == "-" else int(match.group(6))
            short = None if match.group(8) == "-" else int(match.group(8))
            run["macros"][(name, window)] = {"kind": mkind, "enable": int(match.group(4)), "ce": int(match.group(5)),
                                             "alt": alt, "unknown": int(match.group(7)), "alt_short": short}
        else:
            if match.group(1) in run["rises"]:
                raise Refused(f"{path}:{number}: repeated clock-pin count of {match.group(1)}")
            run["rises"][match.group(1)] = int(match.group(2))
    if verdicts != ["BENCH PASS"]:
        raise Refused(f"the bench run did not pass: verdict lines {verdicts or 'none'}")
    return run


def check_run(run, period_ns):
    problems = []
    if not run["clock"]:
        raise Refused("the run's log has no B0DUTY lines: the monitor did not report")
    shortest, longest, _ = run["clock"]
    for value in (shortest, longest):
        if abs(value - period_ns * 1000.0) > 0.01 * period_ns * 1000.0:
            problems.append(f"clk period {value} ps is not the stated {period_ns} ns")
    for window in WINDOWS:
        if window not in run["windows"]:
            problems.append(f"window {window} is missing")
        elif run["windows"][window]["cycles"] == 0:
            problems.append(f"window {window} counted no cycle")
    if problems:
        raise Refused("; ".join(problems))
    whole = run["windows"]["whole"]["cycles"]
    if run["figure_cycles"] is None:
        problems.append("the bench printed no FIGURE cycles")
    elif run["figure_cycles"] != whole:
        problems.append(f"the whole window has {whole} cycles, the bench's FIGURE cycles {run['figure_cycles']}")
    names = expected_macros()
    seen = {name for name, _ in run["macros"]} | set(run["rises"])
    extra = seen - {name for name, _ in names}
    if extra:
        problems.append(f"macros the count does not know: {', '.join(sorted(extra))}")
    for name, kind in names:
        missing = [w for w in WINDOWS if (name, w) not in run["macros"]]
        if missing:
            problems.append(f"macro {name} is missing from the counts ({', '.join(missing)})")
            continue
        if name not in run["rises"]:
            problems.append(f"macro {name} has no clock-pin count")
        for window in WINDOWS:
            row = run["macros"][(name, window)]
            cycles = run["windows"][window]["cycles"]
            if row["kind"] != kind:
                problems.append(f"macro {name} reported as {row['kind']}, not {kind}")
            if (row["alt"] is None) != (kind == "index"):
                problems.append(f"macro {name} {'lacks' if kind != 'index' else 'has'} an alternative enable count")
            for field in ("enable", "ce", "alt"):
                if row[field] is not None and row[field] > cycles:
                    problems.append(f"macro {name} {window}: {field} count {row[field]} above {cycles} cycles")
            if row["ce"] > row["enable"]:
                problems.append(f"macro {name} {window}: ce on more edges ({row['ce']}) than the enable ({row['enable']})")
            if row["alt_short"]:
                problems.append(f"macro {name} {window}: the alternative enable misses ce on {row['alt_short']} edges")
            if window != "whole" and row["unknown"]:
                problems.append(f"macro {name} {window}: enable or ce unknown on {row['unknown']} edges")
        if name in run["rises"] and run["rises"][name] != run["macros"][(name, "whole")]["enable"]:
            problems.append(f"macro {name}: {run['rises'][name]} rises at its clock pin, "
                            f"{run['macros'][(name, 'whole')]['enable']} edges with the enable at 1")
    if problems:
        raise Refused("; ".join(problems))


# ---------------------------------------------------------------- estimate

def duties(run, window, scenario):
    """{macro: clocked duty} of a window under a scenario."""
    cycles = run["windows"][window]["cycles"]
    result = {}
    for name, kind in expected_macros():
        row = run["macros"][(name, window)]
        count = row["enable"]
        if scenario == "no_data_lever" and kind == "data":
            count = row["alt"]
        if scenario == "meta_lever" and kind == "meta":
            count = row["alt"]
        if scenario == "ungated":
            count = cycles
        result[name] = count / cycles
    return result


def estimate(duty, figures, args, gated=True):
    """Terms of the power estimate in mW, for {macro: duty}."""
    f = 1.0 / (args.period_ns * 1e-9)
    fixed = sum(figures["fixed_mw"][KIND_CELL[kind]] for _, kind in expected_macros())
    clock = sum((figures["macro"][KIND_CELL[kind]]["rise_j"] + figures["macro"][KIND_CELL[kind]]["fall_j"])
                * f * duty[name] for name, kind in expected_macros()) * 1e3
    leakage = sum(figures["macro"][KIND_CELL[kind]]["leakage_w"] for _, kind in expected_macros()) * 1e3
    terms = {"fixed macro figures": fixed, "macro clock pins": clock, "macro leakage": leakage,
             "macro input pins": args.input_pins_mw, "standard cells": args.standard_cells_mw}
    if gated:
        gate = figures["gate"]
        v2f = gate["supply_v"] ** 2 * f
        terms["clock gates, internal and leakage"] = sum(
            (duty[name] * gate["on_j"] + (1.0 - duty[name]) * gate["off_j"]) * f + gate["leakage_w"]
            for name, _ in expected_macros()) * 1e3
        # the tree's leaf now loads the gate's clock pin every cycle; the macro's clock pin and the
        # gate's wire to it switch only in clocked cycles (wires beyond args.wire_ff are left out)
        terms["clock-pin loads behind the gates"] = sum(
            (gate["clk_cap_f"] + (duty[name] - 1.0) * (figures["macro"][KIND_CELL[kind]]["clk_cap_f"] + args.wire_ff * 1e-15))
            * v2f for name, kind in expected_macros()) * 1e3
    terms["total"] = sum(terms.values())
    return terms


# ---------------------------------------------------------------- report

SCENARIOS = (("ungated", "A0 check: every macro clocked on every edge, no gates", False),
             ("no_data_lever", "B0 without the data lever: every probe reads all four data macros", True),
             ("patched", "B0 as patched: the data lever", True),
             ("meta_lever", "B0 with the data lever and the tighter metadata enable", True))
COLUMNS = ("enable", "ce", "no-lever", "tight")


def duty_table(run, windows):
    """Lines of a duty table in %, one column group per measure, one column per window."""
    width = 7 * len(windows)
    lines = [f"{'macro':<18} {'kind':<5} " + " ".join(f"{c:>{width - 1}}" for c in COLUMNS)
             + ("  rises" if "whole" in windows else ""),
             f"{'':<18} {'':<5} " + " ".join(" ".join(f"{WINDOW_SHORT[w]:>6}" for w in windows) for _ in COLUMNS)]
    sums = {(c, w): 0.0 for c in COLUMNS for w in windows}
    for name, kind in expected_macros():
        cells = []
        for column in COLUMNS:
            values = []
            for window in windows:
                row = run["macros"][(name, window)]
                cycles = run["windows"][window]["cycles"]
                count = {"enable": row["enable"], "ce": row["ce"], "no-lever": row["alt"] if kind == "data" else None,
                         "tight": row["alt"] if kind == "meta" else None}[column]
                values.append(f"{100.0 * count / cycles:6.2f}" if count is not None else f"{'-':>6}")
                sums[(column, window)] += (row["enable"] if count is None and column in ("no-lever", "tight")
                                           else count or 0) / cycles
            cells.append(" ".join(values))
        lines.append(f"{name:<18} {kind:<5} " + " ".join(cells) + (f"  {run['rises'][name]:>5}" if "whole" in windows else ""))
    lines.append(f"{'sum of duties':<18} {'':<5} " + " ".join(" ".join(f"{sums[(c, w)]:6.2f}" for w in windows) for c in COLUMNS))
    return lines


def write_report(runs, figures, args):
    """The report's text, and {(run label, window, scenario): terms}."""
    out = []
    add = out.append
    results = {}
    for label, run in runs:
        for window in WINDOWS:
            for key, _, gated in SCENARIOS:
                results[(label, window, key)] = estimate(duties(run, window, key), figures, args, gated)
        a0 = results[(label, "whole", "ungated")]["total"]
        if abs(a0 - args.a0_power_mw) > 0.1:
            raise Refused(f"the A0 check gives {a0:.2f} mW, not the recorded {args.a0_power_mw} mW: the figures disagree")
    head = runs[0][0]
    add("Stepping B0: duty of the SRAM macros' clock gates on the bench's workload run, and the power estimate")
    add("")
    add(f"bench run: {args.run_text}; traces: " + ", ".join(label for label, _ in runs)
        + f" (the estimate's headline is {head}'s)")
    add("duty = share of a window's rising edges of the ungated clk at which the signal is 1:")
    add("  enable    the gate's enable: the macro is clocked")
    add("  ce        the macro's ce")
    add("  no-lever  data macros: walk_data_sel | write_data_req | read_data_req of the bank (every probe reads all four)")
    add("  tight     metadata macros: (walk_active & walk_prev_sel) | walk_start_sel | other_req")
    add("  rises     rising edges at the macro's clock pin over the whole run, equal to the whole-run enable count")
    add("  sum of duties: over the 22 macros; under no-lever and tight a macro without that alternative counts its enable")
    for label, run in runs:
        clock = run["clock"]
        add("")
        add(f"== trace {label}: clk period {clock[0]} ps, run ends at {clock[2]:.3f} ns")
        for window in WINDOWS:
            w = run["windows"][window]
            add(f"  {window:<11} {w['cycles']:>6} cycles, edges {w['from_ns']:9.3f} .. {w['to_ns']:9.3f} ns: {WINDOW_TEXT[window]}")
        add("")
        add(f"duty in % ({label}), windows whole and after_init")
        out.extend(duty_table(run, ("whole", "after_init")))
        add("")
        add(f"duty in % ({label}), window sustained")
        out.extend(duty_table(run, ("sustained",)))

    add("")
    add("Liberty figures read:")
    for cell, m in figures["macro"].items():
        add(f"  {cell}: clk pin {m['rise_j'] * 1e12:.3f} pJ per rise + {m['fall_j'] * 1e12:.3f} pJ per fall, "
            f"leakage {m['leakage_w'] * 1e3:.4f} mW, clk pin {m['clk_cap_f'] * 1e15:.1f} fF ({m['path']})")
    g = figures["gate"]
    load = figures["macro"]["fakeram_256x128"]["clk_cap_f"] * 1e15 + args.wire_ff
    add(f"  {args.gate_cell}: {g['on_j'] * 1e15:.3f} fJ per clocked cycle, {g['off_j'] * 1e15:.3f} fJ per gated cycle "
        f"(CLK slew {args.slew_ps:g} ps, GCLK load {load:.1f} fF, VDD and VSS groups added), "
        f"leakage {g['leakage_w'] * 1e9:.2f} nW, CLK pin {g['clk_cap_f'] * 1e15:.2f} fF, {g['supply_v']:.2f} V ({g['path']})")
    per_macro = (figures["macro"]["fakeram_256x128"]["rise_j"] + figures["macro"]["fakeram_256x128"]["fall_j"]) \
        / (args.period_ns * 1e-9) * 1e3
    add(f"  at {1e3 / args.period_ns:.2f} MHz a macro clocked on every edge takes {per_macro:.3f} mW at its clock pin")
    add(f"  fixed figures of {args.limits}: " + ", ".join(f"{cell} {mw:g} mW" for cell, mw in figures["fixed_mw"].items())
        + " each, added whatever the activity")
    add(f"  A0's figures taken as they are: macro input pins {args.input_pins_mw:g} mW, standard cells {args.standard_cells_mw:g} mW")
    add("  clock-pin loads: the tree's leaf loads each gate's CLK pin on every edge instead of the macro's clock pin,")
    add(f"  which switches only when clocked (pin capacitances, {args.wire_ff:g} fF of wire per gate output)")

    for label, run in runs:
        add("")
        add(f"Power estimate in mW on the whole run of {label}, as the power check takes it:")
        add(f"  {'term':<36} " + " ".join(f"{key:>13}" for key, _, _ in SCENARIOS))
        names = [n for n in results[(label, "whole", "patched")] if n != "total"]
        for term in names:
            add(f"  {term:<36} " + " ".join(f"{results[(label, 'whole', key)].get(term, 0.0):13.3f}" for key, _, _ in SCENARIOS))
        add(f"  {'power_mw':<36} " + " ".join(f"{results[(label, 'whole', key)]['total']:13.1f}" for key, _, _ in SCENARIOS))
        add(f"  power_mw by window ({label}; the power check reads the whole run, the others are for comparison):")
        for window in WINDOWS:
            add(f"    {window:<11} " + "  ".join(f"{key} {results[(label, window, key)]['total']:.1f}" for key, _, _ in SCENARIOS))
    add("")
    add("  " + "; ".join(f"{key}: {text}" for key, text, _ in SCENARIOS))
    add(f"  A0's recorded power_mw {args.a0_power_mw:g} (est.) is reproduced by the ungated column")

    add("")
    add(f"Estimate lines ({head}, whole run):")
    for key, text, gated in SCENARIOS:
        if not gated:
            continue
        t = results[(head, "whole", key)]
        liberty = t["macro clock pins"] + t["macro leakage"] + t["macro input pins"]
        add(f"  {key}: power_mw {t['total']:.1f} = {t['fixed macro figures']:.1f} fixed + {liberty:.1f} macro Liberty "
            f"({t['macro clock pins']:.2f} clock pins + {t['macro leakage']:.2f} leakage + {t['macro input pins']:.1f} input pins)"
            f" + {t['standard cells']:.1f} standard cells + {t['clock gates, internal and leakage']:.3f} gates"
            f" {t['clock-pin loads behind the gates']:+.3f} clock-pin loads")
    goal = figures.get("goal_mw")
    if goal is not None:
        add(f"  against the goal power_mw max {goal:g} of {args.limits}: " + ", ".join(
            f"{key} {goal - results[(head, 'whole', key)]['total']:+.1f} mW" for key, _, gated in SCENARIOS if gated))
    for label, _ in runs[1:]:
        add(f"  {label}'s trace: " + ", ".join(f"{key} {results[(label, 'whole', key)]['total']:.1f}"
                                            for key, _, gated in SCENARIOS if gated))
    return "\n".join(out) + "\n", results


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out", help="the table and estimate to write")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=LOG",
                        help="a bench run's log with the monitor's B0DUTY lines; the first gives the headline")
    parser.add_argument("--period-ns", type=float, required=True, help="the core clock's period in the run")
    parser.add_argument("--limits", required=True, help="sign-off limits with [power.macro_mw] and the power_mw goal")
    parser.add_argument("--macro-lib", action="append", required=True, metavar="CELL=LIB",
                        help="Liberty of each macro cell")
    parser.add_argument("--gate-lib", required=True, help="Liberty with the macro clock gate's cell")
    parser.add_argument("--gate-cell", default="ICGx4_ASAP7_75t_L")
    parser.add_argument("--slew-ps", type=float, default=40.0, help="clock slew at the gates' CLK pins")
    parser.add_argument("--wire-ff", type=float, default=0.0, help="wire from a gate to its macro's clock pin")
    parser.add_argument("--input-pins-mw", type=float, default=2.1, help="the macros' input-pin energy, A0's figure")
    parser.add_argument("--standard-cells-mw", type=float, default=20.5, help="standard cells, A0's figure")
    parser.add_argument("--a0-power-mw", type=float, default=141.1, help="A0's recorded estimate, reproduced as a check")
    parser.add_argument("--run-text", default="+test=workload")
    args = parser.parse_args()
    out = Path(args.out)
    if out.exists():
        out.unlink()
    try:
        runs = []
        for item in args.run:
            label, _, path = item.partition("=")
            if not path:
                raise Refused(f"--run {item}: give LABEL=LOG")
            try:
                run = read_log(path)
                check_run(run, args.period_ns)
            except Refused as error:
                raise Refused(f"{label} ({path}): {error}")
            runs.append((label, run))
        try:
            limits = tomllib.loads(Path(args.limits).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Refused(f"cannot read {args.limits}: {error}")
        fixed = limits.get("power", {}).get("macro_mw", {})
        goals = [g.get("max") for g in limits.get("goal", []) if g.get("figure") == "power_mw"]
        macro_libs = dict(item.partition("=")[::2] for item in args.macro_lib)
        slew_s = args.slew_ps * 1e-12
        figures = {"macro": {}, "fixed_mw": {}, "goal_mw": goals[0] if goals else None}
        for cell in sorted(set(KIND_CELL.values())):
            if cell not in macro_libs:
                raise Refused(f"no Liberty given for {cell}")
            if cell not in fixed:
                raise Refused(f"{args.limits} has no [power.macro_mw] figure for {cell}")
            figures["macro"][cell] = macro_figures(macro_libs[cell], cell, slew_s)
            figures["fixed_mw"][cell] = float(fixed[cell])
        load = figures["macro"]["fakeram_256x128"]["clk_cap_f"] + args.wire_ff * 1e-15
        figures["gate"] = gate_figures(args.gate_lib, args.gate_cell, slew_s, load)
        text, _ = write_report(runs, figures, args)
    except Refused as error:
        print(f"b0_duty: FAIL: {error}", file=sys.stderr)
        return 1
    out.parent.mkdir(parents=True, exist_ok=True)
    temporary = out.with_suffix(".tmp")
    temporary.write_text(text)
    temporary.replace(out)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
