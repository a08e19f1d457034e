#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SECTIONS = ("setup", "loop", "stages", "hold", "skew")
META_MACRO = re.compile(r"^u_bank\d\.u_meta\.u_macro$")
META_ADDRESS = re.compile(r"^u_bank\d\.u_meta\.u_macro/addr_in\[\d+\]$")
META_READ = re.compile(r"^u_bank\d\.u_meta\.u_macro/rd_out\[\d+\]$")

# registers whose values join the loop at each stage, in the order the stages are passed;
# the cells ahead of the first of them select the probed bank's word
STAGE_OPERANDS = (
    ("tag compare", ("u_walk.start_tag", "u_walk.walk_tag_held")),
    ("coverage", ("u_walk.covered_held",)),
    ("next-address select", ("u_walk.waiting", "u_walk.read_", "u_walk.credits", "u_walk.holdback",
                             "u_index.", "u_drain.row", "u_drain.next_read", "u_append.meta_done")),
)
PROBE_POINTER = re.compile(r"^u_walk\.probe_ptr\[\d+\]")

# the probe pointer's path decodes it into the bank and forwarding selects, up to the first cell
# that takes a metadata macro's read data
LAUNCHES = {
    "macro": ("Macro clock to output", "macro clock", "bank select", STAGE_OPERANDS),
    "probe": ("Probe pointer clock to output", "probe pointer clock", "select decode",
              (("bank select", tuple(f"u_bank{bank}.u_meta.u_macro" for bank in range(4))),) + STAGE_OPERANDS),
}

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "L", "H", "rd_out"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|TIE|fakeram)")


class ReportError(Exception):
    pass


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")


def ps(value_ns):
    return f"{value_ns * 1000.0:+.1f}"


# timing reports
NUMBER = r"-?\d+(?:\.\d+)?"
PIN_ROW = re.compile(rf"^\s*((?:{NUMBER}\s+)+)([\^v]) (\S+) \(([^)]+)\)$")
VALUE_ROW = re.compile(
    rf"^\s*((?:{NUMBER}\s+)+)(?:[\^v] )?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
    r"clock network delay \(\w+\)|input external delay|output external delay|clock uncertainty|"
    r"clock reconvergence pessimism|library (?:setup|hold|recovery|removal) time|clock gating (?:setup|hold) time|"
    r"data arrival time|data required time|max_delay|min_delay|time borrowed from endpoint|"
    r"slack \((?:MET|VIOLATED)\))$")
SKIPPED = re.compile(r"^(\s*$|\[(WARNING|INFO) |-+$|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$|\s+\(.*\)$)")


def read_paths(path):
    paths = []
    current = None
    for number, line in enumerate(read(path).splitlines(), start=1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint: "):
            current = {"file": where, "start": line.split()[1], "rows": [], "values": {}}
            paths.append(current)
            continue
        if SKIPPED.match(line):
            continue
        if current is None:
            raise ReportError(f"{where}: text before the first path: {line.strip()}")
        heading = re.match(r"^(Endpoint|Path Group|Path Type|Corner): (\S+)", line)
        pin = PIN_ROW.match(line)
        value = VALUE_ROW.match(line)
        if heading:
            current[heading.group(1)] = heading.group(2)
        elif pin:
            numbers = [float(text) for text in pin.group(1).split()]
            if len(numbers) not in (3, 5):
                raise ReportError(f"{where}: a pin row with {len(numbers)} numbers: {line.strip()}")
            current["rows"].append({
                "pin": pin.group(3), "cell": pin.group(4), "delay": numbers[-2], "time": numbers[-1],
                "driver": len(numbers) == 5, "launch": "data arrival time" not in current["values"],
            })
        elif value:
            name = "slack" if value.group(2).startswith("slack") else value.group(2)
            current["values"].setdefault(name, float(value.group(1).split()[-1]))
        else:
            raise ReportError(f"{where}: cannot parse: {line.strip()}")
    if not paths:
        raise ReportError(f"{path}: no path")
    for entry in paths:
        missing = [key for key in ("Endpoint", "Path Group", "Path Type") if key not in entry]
        missing += [key for key in ("data arrival time", "data required time", "slack") if key not in entry["values"]]
        if missing:
            raise ReportError(f"{entry['file']}: the path has no {', '.join(missing)} (truncated report?)")
        entry["end"] = entry["Endpoint"]
        entry["group"] = entry["Path Group"]
        entry["slack"] = entry["values"]["slack"]
    return paths


def worst(paths, count):
    return sorted(paths, key=lambda entry: entry["slack"])[:count]


def check_items(report, check):
    checks = report.get("checks")
    if not isinstance(checks, dict) or not isinstance(checks.get(check), dict):
        raise ReportError(f"report.json has no check {check}")
    return checks[check].get("items", [])


def check_item(report, check, item, value_ns):
    items = check_items(report, check)
    texts = [entry["text"] for entry in items if entry.get("name") == item]
    if not texts:
        raise ReportError(f"report.json: check {check} has no item {item}")
    match = re.match(rf"^({NUMBER}(?:e{NUMBER})?) ns", texts[0])
    if not match:
        raise ReportError(f"report.json: cannot parse {check} {item}: {texts[0]}")
    # the reports round to 0.1 ps
    if abs(float(match.group(1)) - value_ns) > 0.00006:
        raise ReportError(f"report.json gives {match.group(1)} ns for {item}, the report's worst path {value_ns} ns")


def path_table(paths):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Startpoint", "     - Endpoint", "     - Group", "     - Slack (ps)"]
    for entry in paths:
        lines += [f"   * - ``{entry['start']}``", f"     - ``{entry['end']}``",
                  f"     - {entry['group']}", f"     - {ps(entry['slack'])}"]
    return lines


def section(title, body):
    return [title, "-" * len(title), ""] + body + [""]


# setup and hold
def setup_section(run, report):
    paths = [entry for entry in read_paths(run / "timing/func/SS/setup.rpt") if entry["Path Type"] == "max"]
    check_item(report, "slack", "setup/func/SS", worst(paths, 1)[0]["slack"])
    body = ["The five worst setup paths of the functional mode at SS, from ``timing/func/SS/setup.rpt``.", ""]
    return section("Setup at SS", body + path_table(worst(paths, 5)))


def hold_section(run, report):
    body = []
    for mode in ("func", "shift"):
        paths = [entry for entry in read_paths(run / f"timing/{mode}/FF/hold.rpt") if entry["Path Type"] == "min"]
        check_item(report, "slack", f"hold/{mode}/FF", worst(paths, 1)[0]["slack"])
        body += [f"The five worst hold paths of the {'functional' if mode == 'func' else 'shift'} mode at FF, "
                 f"from ``timing/{mode}/FF/hold.rpt``.", ""]
        body += path_table(worst(paths, 5)) + [""]
    return section("Hold at FF", body[:-1])


# walk loop
def loop_endpoints(run):
    path = run / "timing/func/SS/sta.tsv"
    found = []
    for number, line in enumerate(read(path).splitlines(), start=1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise ReportError(f"{path}:{number}: a slack row with {len(fields)} fields")
        if fields[1] == "max" and META_ADDRESS.match(fields[5]):
            try:
                found.append((float(fields[4]), fields[5], fields[6]))
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot parse the slack {fields[4]}")
    if not found:
        raise ReportError(f"{path}: no setup slack at a metadata macro address pin")
    return sorted(found)


def loop_section(run, stages_wanted, loop_report=None):
    slack, end, start = loop_endpoints(run)[0]
    body = [
        "The loop is launched by a metadata macro and captured at the address pins of the four metadata "
        "macros. Of those pins, ``timing/func/SS/sta.tsv`` gives the worst setup slack at "
        f"``{end}``, {ps(slack)} ps, on a path from ``{start}``.",
        "",
    ]
    if not META_READ.match(start):
        body[0] += (" That path enters the loop at the forwarding select, so the worst path from a macro's "
                    "read data may have more slack.")
    if stages_wanted:
        body += stage_lines(run, loop_report)
    else:
        body += ["The stages of the loop are left out of this excerpt."]
    return section("Walk loop at SS", body)


def read_netlist(path):
    text = read(path)
    instances = {}
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, re.S):
            if value.startswith("{"):
                nets = [net.strip().lstrip("\\").strip() for net in value[1:-1].split(",")]
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            elif value:
                pins[pin] = value.lstrip("\\").strip()
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                drivers[net] = name
    if not instances:
        raise ReportError(f"{path}: no instance")
    return instances, drivers


def register_group(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", name))


def cone(net, instances, drivers, memo):
    # registers and ports in the fan-in of a net, walked without recursion because cones run deep
    stack = [(net, False)]
    visiting = set()
    while stack:
        current, expanded = stack.pop()
        if current in memo or (current in visiting and not expanded):
            continue
        driver = drivers.get(current)
        if driver is None:
            memo[current] = frozenset([register_group(current)])
            continue
        master, pins = instances[driver]
        if SEQUENTIAL.match(master):
            memo[current] = frozenset([register_group(driver)])
            continue
        inputs = [value for pin, value in pins.items() if pin.split("[")[0] not in OUTPUT_PINS]
        if expanded:
            memo[current] = frozenset().union(*[memo.get(value, frozenset()) for value in inputs])
            visiting.discard(current)
        else:
            visiting.add(current)
            stack.append((current, True))
            stack += [(value, False) for value in inputs if value not in memo]
    return memo[net]


def listed_loop_path(run):
    listed = [entry for entry in read_paths(run / "timing/func/SS/setup.rpt")
              if entry["Path Type"] == "max" and META_MACRO.match(entry["start"]) and META_MACRO.match(entry["end"])]
    listed = [entry for entry in listed if entry["rows"] and META_ADDRESS.match(
        [row for row in entry["rows"] if row["launch"]][-1]["pin"])]
    if not listed:
        raise ReportError("timing/func/SS/setup.rpt lists no path from a metadata macro to a metadata macro "
                          "address pin, and the stages need one; sign-off lists five paths for each path group, "
                          "so the loop needs a group of its own")
    return worst(listed, 1)[0]


def reported_loop_paths(run, loop_report):
    found = {}
    for entry in read_paths(loop_report):
        rows = [row for row in entry["rows"] if row["launch"]]
        if entry["Path Type"] != "max" or not rows or not META_ADDRESS.match(rows[-1]["pin"]):
            raise ReportError(f"{entry['file']}: not a setup path to a metadata macro address pin")
        kind = "macro" if META_MACRO.match(entry["start"]) else "probe" if PROBE_POINTER.match(entry["start"]) else None
        if kind is None:
            raise ReportError(f"{entry['file']}: {entry['start']} is neither a metadata macro nor the probe pointer")
        if kind in found:
            raise ReportError(f"{entry['file']}: a second path from the {kind} start")
        found[kind] = entry
    missing = [kind for kind in LAUNCHES if kind not in found]
    if missing:
        raise ReportError(f"{loop_report}: no path from the {' or the '.join(missing)} start")

    # the report must agree with this run's sta.tsv, within 0.5 ps and the report's rounding of 0.05 ps; the
    # table keeps the worst start of each address pin, so a start's worst path may end where another start is
    # worse, and it can then be no later than that start's worst listed row
    endpoints = loop_endpoints(run)
    for kind, pattern in (("macro", META_READ), ("probe", PROBE_POINTER)):
        listed = [slack for slack, _, start in endpoints if pattern.match(start)]
        if listed and found[kind]["slack"] > listed[0] + 0.00055:
            raise ReportError(f"{loop_report} gives {ps(found[kind]['slack'])} ps from the {kind} start, "
                              f"timing/func/SS/sta.tsv {ps(listed[0])} ps")
    worst, _, worst_start = endpoints[0]
    for kind, pattern in (("macro", META_READ), ("probe", PROBE_POINTER)):
        if pattern.match(worst_start) and abs(found[kind]["slack"] - worst) > 0.00055:
            raise ReportError(f"{loop_report} gives {ps(found[kind]['slack'])} ps from the {kind} start, "
                              f"timing/func/SS/sta.tsv {ps(worst)} ps")
    return found["macro"], found["probe"]


def stage_lines(run, loop_report=None):
    if loop_report is None:
        path = listed_loop_path(run)
        instances, drivers = read_netlist(run / "layout/final.v")
        start, end, table = stage_table(path, "macro", instances, drivers)
        return [f"The worst listed loop path runs from ``{start}`` to ``{end}`` "
                f"(``timing/func/SS/setup.rpt``, group {path['group']}). A stage starts at the first cell whose "
                "other inputs bring in its own registers (``layout/final.v``).", ""] + table

    macro_path, probe_path = reported_loop_paths(run, loop_report)
    instances, drivers = read_netlist(run / "layout/final.v")
    macro_start, macro_end, macro_table = stage_table(macro_path, "macro", instances, drivers)
    probe_start, probe_end, probe_table = stage_table(probe_path, "probe", instances, drivers)
    return [
        "Sign-off lists only five paths of a group, so the worst path from each start point is taken from a "
        f"separate timing session on the run's layout, parasitics, SS Liberty files and functional constraints "
        f"(``{loop_report}``). Its worst path into the address pins agrees with ``timing/func/SS/sta.tsv`` within 0.5 ps. "
        "A stage starts at the first cell whose other inputs bring in its own registers (``layout/final.v``).",
        "",
        f"The worst path from a macro's read data runs from ``{macro_start}`` to ``{macro_end}`` "
        f"(group {macro_path['group']}).",
        "",
    ] + macro_table + [
        "",
        f"The worst path from the probe pointer runs from ``{probe_start}`` to ``{probe_end}`` "
        f"(group {probe_path['group']}). It starts at the register's clock to output instead of the macro's, "
        "and a select decode comes ahead of the bank select. The decode holds the cells that turn the pointer "
        "into the bank and forwarding selects, up to the first cell that takes a metadata macro's read data. "
        "From there the stages are split as on the macro path.",
        "",
    ] + probe_table


def stage_table(path, kind, instances, drivers):
    launch_name, clock_name, first_stage, operands = LAUNCHES[kind]
    stages = (first_stage,) + tuple(name for name, _ in operands)
    rows = [row for row in path["rows"] if row["launch"]]
    launch = [index for index, row in enumerate(rows) if row["pin"].rpartition("/")[0] == path["start"]
              and row["pin"].rpartition("/")[2].split("[")[0] in OUTPUT_PINS]
    if not launch or rows[launch[0] - 1]["pin"].split("/")[0] != rows[launch[0]]["pin"].split("/")[0]:
        raise ReportError(f"{path['file']}: the loop path has no clock pin ahead of the output of {path['start']}")
    clock_row = rows[launch[0] - 1]
    read_row = rows[launch[0]]

    memo = {}
    stage = 0
    totals = {name: 0.0 for name in stages}
    cells = {name: [] for name in stages}
    wire = 0.0
    input_pins = any(not row["driver"] for row in rows[launch[0] + 1:-1])
    previous_net = None
    for row in rows[launch[0]:]:
        instance, _, pin = row["pin"].rpartition("/")
        if instance not in instances:
            raise ReportError(f"{path['file']}: {instance} is not in layout/final.v")
        master, pins = instances[instance]
        if row is read_row:
            previous_net = pins.get(pin)
            continue
        if not row["driver"]:
            if input_pins:
                wire += row["delay"]
            else:
                totals[stages[stage]] += row["delay"]
            continue
        side = set()
        for other, net in pins.items():
            if other.split("[")[0] not in OUTPUT_PINS and net != previous_net:
                side |= cone(net, instances, drivers, memo)
        for number, (_, names) in enumerate(operands, start=1):
            if number > stage and any(group.startswith(names) for group in side):
                stage = number
        totals[stages[stage]] += row["delay"]
        cells[stages[stage]].append(re.sub(r"_ASAP7_75t", "", master))
        previous_net = pins.get(pin)
        if previous_net is None:
            raise ReportError(f"{path['file']}: {instance} has no pin {pin} in layout/final.v")

    arrival = path["values"]["data arrival time"]
    required = path["values"]["data required time"]
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Stage",
        "     - Cells",
        "     - Delay (ps)",
        f"   * - {launch_name}",
        f"     - ``{read_row['cell']}``, ``{clock_row['pin'].rpartition('/')[2]}`` to "
        f"``{read_row['pin'].rpartition('/')[2]}``",
        f"     - {read_row['delay'] * 1000.0:.1f}",
    ]
    for name in stages:
        if cells[name]:
            lines += [f"   * - {name.capitalize()}", f"     - {', '.join(cells[name])}",
                      f"     - {totals[name] * 1000.0:.1f}"]
        else:
            lines += [f"   * - {name.capitalize()}", "     - not on this path", "     - "]
    if input_pins:
        lines += ["   * - Wire", "     - nets into the cells and the address pin", f"     - {wire * 1000.0:.1f}"]
    else:
        lines += ["   * - Wire", "     - in the stages above, since the listing has no input pins", "     - "]
    lines += [
        "",
        f"The {clock_name} arrives at {clock_row['time'] * 1000.0:,.1f} ps and the address at "
        f"{arrival * 1000.0:,.1f} ps, against {required * 1000.0:,.1f} ps required, a slack of "
        f"{ps(path['slack'])} ps.",
    ]
    return read_row["pin"], rows[-1]["pin"], lines


# port registers
def skew_section(report):
    items = [entry for entry in check_items(report, "clocks") if entry.get("name", "").startswith("port_skew/")]
    if not items:
        raise ReportError("report.json: check clocks has no port_skew item")
    rows = []
    for entry in items:
        name = entry["name"].split("/")
        match = re.match(rf"^({NUMBER}(?:e{NUMBER})?) ns \(at most ({NUMBER})\), (\S+) at ({NUMBER}), "
                         rf"mean ({NUMBER}); (\d+) of (\d+) port registers over$", entry.get("text", ""))
        if len(name) != 4 or not match:
            raise ReportError(f"report.json: cannot parse clocks item {entry.get('name')}: {entry.get('text')}")
        rows.append((float(match.group(1)), name[1], name[2], name[3], float(match.group(2)),
                     match.group(3), match.group(6), match.group(7)))
    worst_row = max(rows, key=lambda row: (row[0], row[1] == "func"))
    body = [
        "The spread of clock arrival among the port registers of each clock, from the ``clocks`` check of "
        f"``report.json``. The worst is {worst_row[0] * 1000.0:.1f} ps on ``{worst_row[3]}`` in "
        f"{worst_row[1]} at {worst_row[2]}, at ``{worst_row[5]}``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Mode",
        "     - Corner",
        "     - Clock",
        "     - Skew (ps)",
        "     - Limit (ps)",
        "     - Farthest register",
        "     - Over",
    ]
    for skew, mode, corner, clock, limit, register, over, total in rows:
        body += [f"   * - {mode}", f"     - {corner}", f"     - ``{clock}``", f"     - {skew * 1000.0:.1f}",
                 f"     - {limit * 1000.0:.1f}", f"     - ``{register}``", f"     - {over} of {total}"]
    return section("Port register skew", body)


def main():
    parser = argparse.ArgumentParser(
        description="Worst paths and port register skew of a sign-off run, in reStructuredText.")
    parser.add_argument("run", nargs="?", default="build/signoff/wpq", help="sign-off run folder")
    parser.add_argument("--source", default="", help="where the run was made, as a phrase after the folder "
                        "(for example: of the clean clone of 1a1ebd2)")
    parser.add_argument("--sections", default=",".join(SECTIONS),
                        help=f"comma-separated sections to print (default: {','.join(SECTIONS)})")
    parser.add_argument("--loop-report", type=Path, help="report of the worst loop path from each start point, "
                        "from scripts/loop_paths.tcl, for the stages section")
    arguments = parser.parse_args()
    run = Path(arguments.run)
    wanted = arguments.sections.split(",")
    unknown = [name for name in wanted if name not in SECTIONS]
    if unknown or not wanted:
        parser.error(f"unknown section {', '.join(unknown)}; choose from {', '.join(SECTIONS)}")
    if "stages" in wanted and "loop" not in wanted:
        parser.error("stages is part of the loop section")
    if arguments.loop_report and "stages" not in wanted:
        parser.error("--loop-report is read only for the stages section")

    try:
        try:
            report = json.loads(read(run / "report.json"))
        except json.JSONDecodeError as error:
            raise ReportError(f"{run / 'report.json'}: {error}")
        missing = [key for key in ("top", "version", "verdict") if key not in report]
        if missing:
            raise ReportError(f"{run / 'report.json'} has no {', '.join(missing)}")
        title = f"Sign-off paths of {report.get('name', report['top'])}"
        source = f" {arguments.source}" if arguments.source else ""
        lines = [title, "=" * len(title), "",
                 f"Written by ``scripts/signoff_paths.py`` from the sign-off run in ``{run}``{source} (sign-off {report['version']}, verdict {report['verdict']}). "
                 "Slack is in ps.", ""]
        if "setup" in wanted:
            lines += setup_section(run, report)
        if "loop" in wanted:
            lines += loop_section(run, "stages" in wanted, arguments.loop_report)
        if "hold" in wanted:
            lines += hold_section(run, report)
        if "skew" in wanted:
            lines += skew_section(report)
    except ReportError as error:
        print(f"signoff_paths: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
