#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

import docutils.core
import docutils.nodes

ROOT = Path(__file__).resolve().parent.parent
SPECS = [ROOT / "doc" / "spec" / "clocks_resets.rst"]
DEVICES = {"lfe5u_25f": "--25k", "lfe5u_45f": "--45k", "lfe5u_85f": "--85k"}

SYNCHRONIZER_NAMES = ("sync_stages", "_chain")
CONSTANT_CELLS = ("$PACKER_VCC", "$PACKER_GND")
ASYNC_SOURCES = ("TRELLIS_IO", "EHXPLLL")
CLOCK_BUFFERS = ("DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_IO")
CLOCK_LOADS = {("TRELLIS_IO", "B"), ("IOLOGIC", "ECLK"), ("CLKDIVF", "CLKI"), ("EHXPLLL", "CLKI"), ("EHXPLLL", "CLKFB"),
               ("DCCA", "CLKI"), ("TRELLIS_ECLKBUF", "ECLKI"), ("ECLKSYNCB", "ECLKI"),
               ("ECLKBRIDGECS", "CLK0"), ("ECLKBRIDGECS", "CLK1")}

# Endpoints that each kind of row may hold
ROLES = {
    "cdc_sync": {"synchronizer"},
    "cdc_pulse": {"synchronizer", "reset"},
    "cdc_handshake": {"synchronizer", "reset", "data"},
    "cdc_fifo": {"synchronizer", "reset", "data", "storage"},
    "gray count": {"synchronizer"},
    "reset_sync": {"reset"},
    "reset chain": {"reset"},
    "domain reset": {"synchronizer", "reset"},
    "block RAM": {"storage"},
    "bus sample": {"data"},
    "gearing reset": {"data"},
}


# Sign-off rules and the parts of the output that count against each
RULES = {
    "fmax": ("clocks",),
    "hold": ("hold",),
    "crossings": ("crossing", "crossings"),
    "allow-fail": ("allow-fail",),
    "inputs": None,
}


def rule_of(part):
    for rule, parts in RULES.items():
        if parts and part.split()[0] in parts:
            return rule
    return "inputs"


class Check:
    def __init__(self):
        self.failures = []
        self.completed = {"inputs"}

    def fail(self, part, text):
        self.failures.append((rule_of(part), f"{part}: {text}"))
        print(f"FAIL {part}: {text}")

    def note(self, part, text):
        print(f"     {part}: {text}")

    def done(self, rule):
        self.completed.add(rule)


def clock_key(name):
    for prefix in ("$glbnet$", "$gbuf$"):
        if name.startswith(prefix):
            name = name[len(prefix):]
    return name.replace("$TRELLIS_IO_IN", "")


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]"))


# SPECIFICATION TABLES
def spec_tables(path):
    text = Path(path).read_text()
    tree = docutils.core.publish_doctree(
        text, source_path=str(path),
        settings_overrides={"report_level": 5, "halt_level": 5, "file_insertion_enabled": False})
    tables = []
    for table in tree.findall(docutils.nodes.table):
        rows = []
        for row in table.findall(docutils.nodes.row):
            cells = []
            for entry in row.findall(docutils.nodes.entry):
                literals = [node.astext() for node in entry.findall(docutils.nodes.literal)]
                cells.append((" ".join(entry.astext().split()), literals))
            rows.append(cells)
        if rows:
            tables.append(([text for text, _ in rows[0]], rows[1:]))
    return tables


def find_table(tables, header):
    found = [rows for head, rows in tables if head[:len(header)] == list(header)]
    if len(found) != 1:
        raise ValueError(f"expected one table headed {', '.join(header)}, found {len(found)}")
    return found[0]


def clock_plan(tables):
    frequency = {}
    for (name_text, names), (frequency_text, _) in [row[:2] for row in find_table(tables, ("Clock", "Frequency"))]:
        match = re.search(r"([\d.]+) MHz", frequency_text)
        if not match:
            raise ValueError(f"no frequency in MHz for {name_text}")
        for name in names:
            frequency[name] = float(match.group(1))
    kinds = {}
    for (name_text, names), (kind, _) in [row[:2] for row in find_table(tables, ("Clock", "Timing report"))]:
        if kind not in ("Fmax", "no interior paths", "clock network"):
            raise ValueError(f"unknown timing report '{kind}' for {name_text}")
        if not names:
            raise ValueError(f"no clock name in '{name_text}'")
        for name in names:
            if kind == "Fmax" and name not in frequency:
                raise ValueError(f"clock {name} is timed but the clock table gives no frequency")
            kinds[name] = kind
    return frequency, kinds


def crossing_plan(tables):
    plan = []
    for row in find_table(tables, ("Crossing", "Cell", "From", "To", "Instances", "Bound")):
        (text, literals), (cell, _), (source, _), (destination, _), (count, _), (bound, _) = row[:6]
        if len(literals) != 1:
            raise ValueError(f"crossing row '{text}' needs exactly one instance name")
        if cell not in ROLES:
            raise ValueError(f"unknown crossing cell '{cell}' for {literals[0]}")
        if not count.isdigit():
            raise ValueError(f"instance count '{count}' of {literals[0]} is not a number")
        if bound not in ("destination period", "Gray pointer", "none") and not re.fullmatch(r"[\d.]+ ns", bound):
            raise ValueError(f"bound '{bound}' of {literals[0]} is not understood")
        domains = [name.strip() for name in source.split(",")] + [destination.strip()]
        plan.append({"pattern": literals[0], "regex": pattern_regex(literals[0]), "cell": cell,
                     "domains": [pattern_regex(name) for name in domains], "listed": f"{source} to {destination}",
                     "count": int(count), "bound": bound, "instances": set(), "endpoints": 0, "worst": None})
    if not plan:
        raise ValueError("the crossing table is empty")
    return plan


# RUN FOLDER
def read_run(check, run):
    files = {}
    for name in ("pnr.log", "report.json", "narni_routed.json"):
        path = run / name
        if not path.is_file() or path.stat().st_size == 0:
            check.fail("run", f"{name} is missing or empty in {run}")
        else:
            files[name] = path
    marker = run / "TIMING_ALLOW_FAIL"
    if marker.exists():
        check.fail("allow-fail", f"TIMING_ALLOW_FAIL marker present ({marker.read_text().strip()})")
    return files


def load_design(path):
    data = json.loads(Path(path).read_text())
    placed = [module for module in data["modules"].values() if "settings" in module]
    if len(placed) != 1:
        raise ValueError(f"expected one placed module in {path}, found {len(placed)}")
    return placed[0]


def check_settings(check, settings, args):
    if str(settings.get("timing/allowFail", "0")).strip().strip("0"):
        check.fail("allow-fail", "nextpnr ran with --timing-allow-fail (setting timing/allowFail)")
    check.done("allow-fail")
    for key, value in (("arch.type", args.device), ("arch.package", args.package), ("arch.speed", args.speed)):
        if str(settings.get(key, "")).strip() != value:
            check.fail("run", f"{key} is {settings.get(key)!r}, expected {value}")
    for stage in ("place", "route"):
        if stage not in settings:
            check.fail("run", f"the routed netlist has not passed the {stage} stage")
    check.note("run", f"{settings.get('arch.type')} {settings.get('arch.package')} speed {settings.get('arch.speed')}, "
                      f"placer {settings.get('placer')}, router {settings.get('router')}, "
                      f"constraints {settings.get('input/lpf', 'none')}")


# NEXTPNR LOG
LOG_LINES = [
    ("fmax", r"(?:Info|Warning|ERROR): Max frequency for clock +'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)"),
    ("related", r"(?:Info|Warning|ERROR): Max frequency for +\S+ \S+ +-> +\S+ \S+ *: \S+ MHz \((?:PASS|FAIL) at [\d.]+ MHz\)"),
    ("empty", r"Info: Clock '([^']+)' has no interior paths"),
    ("no fmax", r"Info: No Fmax available; no interior timing paths found in design\."),
    ("hold count", r"Info: (\d+) Hold/min time violations \(showing 10 worst paths\):"),
    ("hold", r"(?:Warning|ERROR): Hold/min time violation for (?:clock|path) (.+):"),
    ("clock delay", r"Info: Clock to clock delay .+: -?[\d.]+ ns"),
    ("max delay", r"Info: Max delay .+ -> .+: -?[\d.]+ ns"),
    ("path head", r"Info: Critical path report for (?:clock|cross-domain path) .+:"),
    ("path title", r"Info: +type curr +total name"),
    ("path step", r"Info: +(?:clk-to-q|source|logic|routing|setup|hold|clk-to-clk|clk-skew) +-?[\d.]+ +-?[\d.]+ "
                  r"(?:Source|Net) .*"),
    ("path sink", r"Info: +Sink .+"),
    ("path source", r"Info: +Defined in:"),
    ("path file", r"Info: +\S+:\d+\.\d+-\d+\.\d+"),
    ("path total", r"Info: -?[\d.]+ ns logic, -?[\d.]+ ns routing"),
    ("histogram", r"Info: (?:Slack histogram:| legend: .*| +\+ represents .*|\[ *-?\d+, *-?\d+\) \|.*)"),
    ("router", r"Info: (?:Router1 time [\d.]+s|Checksum: 0x[0-9a-f]+)"),
    ("summary", r"\d+ warnings?, \d+ errors?"),
    ("finish", r"Info: Program finished normally\."),
    ("blank", r""),
]
LOG_PATTERNS = [(kind, re.compile(pattern + "$")) for kind, pattern in LOG_LINES]


def read_log(check, path):
    lines = path.read_text(errors="replace").splitlines()
    for number, line in enumerate(lines, 1):
        if re.search(r"IO '[^']+' is unconstrained in LPF", line):
            check.fail("log", f"line {number}: {line.strip()}")
    ends = [number for number, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    if not ends:
        check.fail("log", "no 'Routing complete.' line, so nextpnr timed neither setup nor hold on routed delays")
        return None
    log = {"fmax": {}, "empty": set(), "hold count": 0, "hold": [], "related": [], "finished": False,
           "histogram": False}
    for number in range(ends[-1] + 1, len(lines)):
        line = lines[number].rstrip()
        for kind, pattern in LOG_PATTERNS:
            match = pattern.match(line)
            if match:
                break
        else:
            check.fail("log", f"line {number + 1} of the final timing section is not understood: {line}")
            continue
        if kind == "fmax":
            log["fmax"][clock_key(match.group(1))] = (float(match.group(2)), match.group(3), float(match.group(4)))
        elif kind == "related":
            log["related"].append(line)
        elif kind == "empty":
            log["empty"].add(clock_key(match.group(1)))
        elif kind == "hold count":
            log["hold count"] = int(match.group(1))
        elif kind == "hold":
            log["hold"].append(match.group(1))
        elif kind == "histogram" and line.endswith("Slack histogram:"):
            log["histogram"] = True
        elif kind == "finish":
            log["finished"] = True
    if not log["fmax"]:
        check.fail("log", "the final timing section has no Max frequency line")
    if not log["histogram"]:
        check.fail("log", "the final timing section has no slack histogram, so the post-route analysis did not end")
    if not log["finished"]:
        check.fail("log", "nextpnr did not finish normally")
    return log


# SDF TIMING GRAPH
DELAY = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"
SDF_INTERCONNECT = re.compile(rf"\(INTERCONNECT (\S+) (\S+) {DELAY} {DELAY}\)$")
SDF_IOPATH = re.compile(rf"\(IOPATH (\S+) (\S+) {DELAY} {DELAY}\)$")
SDF_SETUPHOLD = re.compile(rf"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) {DELAY} {DELAY}\)$")
SDF_STRUCTURE = re.compile(r"(\(DELAYFILE|\(SDFVERSION .*\)|\(DESIGN .*\)|\(VENDOR .*\)|\(PROGRAM .*\)|"
                           r"\(DIVIDER /\)|\(TIMESCALE 1ps\)|\(CELL|\(DELAY|\(ABSOLUTE|\(TIMINGCHECK|\)|)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def low_high(values):
    numbers = [float(value) / 1000.0 for value in values]
    return min(numbers[0], numbers[3]), max(numbers[2], numbers[5])


class Graph:
    def __init__(self):
        self.index = {}
        self.names = []
        self.cell_type = {}
        self.fanout = defaultdict(list)
        self.driver = {}
        self.comb_in = defaultdict(list)
        self.launch = {}
        self.captures = []

    def node(self, cell, port):
        key = (cell, port)
        if key not in self.index:
            self.index[key] = len(self.names)
            self.names.append(key)
        return self.index[key]

    def label(self, node):
        return ".".join(self.names[node])


def read_sdf(check, path):
    graph = Graph()
    cell = kind = None
    paths, checks = [], []
    with open(path) as sdf:
        for number, line in enumerate(sdf, 1):
            text = line.strip()
            match = SDF_INTERCONNECT.match(text)
            if match:
                start = graph.node(*unescape(match.group(1)).rsplit("/", 1))
                end = graph.node(*unescape(match.group(2)).rsplit("/", 1))
                low, high = low_high(match.groups()[2:])
                graph.fanout[start].append((end, low, high))
                graph.driver[end] = (start, low, high)
            elif (match := SDF_IOPATH.match(text)):
                paths.append((cell, match.group(1), match.group(2), low_high(match.groups()[2:])))
            elif (match := SDF_SETUPHOLD.match(text)):
                hold = max(float(value) for value in match.groups()[6:9]) / 1000.0
                checks.append((cell, match.group(1), match.group(3), match.group(2), hold))
            elif text.startswith("(CELLTYPE "):
                kind = text.split('"')[1]
            elif text.startswith("(INSTANCE"):
                cell = unescape(text[len("(INSTANCE"):-1].strip())
                graph.cell_type[cell] = kind
            elif not SDF_STRUCTURE.match(text):
                check.fail("sdf", f"line {number} is not understood: {text[:120]}")
    clock_ports = defaultdict(set)
    for cell, _, clock, _, _ in checks:
        clock_ports[graph.cell_type[cell]].add(clock)
    for cell, source, sink, (low, high) in paths:
        start, end = graph.node(cell, source), graph.node(cell, sink)
        if source in clock_ports[graph.cell_type[cell]]:
            graph.launch[end] = (start, low, high)
        else:
            graph.comb_in[end].append((start, low, high))
    captured = {}
    for cell, port, clock, edge, hold in checks:
        key = (cell, port, clock)
        if key not in captured or hold > captured[key][1]:
            captured[key] = (edge, hold)
    for (cell, port, clock), (edge, hold) in captured.items():
        graph.captures.append((graph.node(cell, port), graph.node(cell, clock), edge, hold))
    return graph


# CLOCK NETWORK
def trace_clocks(check, graph):
    pins = {clock for clock, _, _ in graph.launch.values()} | {clock for _, clock, _, _ in graph.captures}
    arrival = {}

    def trace(node, depth):
        if node in arrival:
            return arrival[node]
        if depth > 100:
            raise ValueError(f"the clock path to {graph.label(node)} does not end")
        if node in graph.driver:
            start, low, high = graph.driver[node]
            found = trace(start, depth + 1)
            result = found and (found[0], found[1] + low, found[2] + high, found[3] + (node,))
        elif graph.comb_in.get(node):
            inputs = [(trace(start, depth + 1), low, high) for start, low, high in graph.comb_in[node]
                      if not graph.names[start][0].startswith(CONSTANT_CELLS)]
            inputs = [item for item in inputs if item[0]]
            roots = {found[0] for found, _, _ in inputs}
            if len(roots) != 1:
                raise ValueError(f"the clock at {graph.label(node)} comes from {len(roots)} sources")
            result = (roots.pop(), min(found[1] + low for found, low, _ in inputs),
                      max(found[2] + high for found, _, high in inputs),
                      max((found[3] for found, _, _ in inputs), key=len) + (node,))
        elif depth == 0:
            result = None
        else:
            result = (node, 0.0, 0.0, (node,))
        arrival[node] = result
        return result

    for pin in pins:
        try:
            trace(pin, 0)
        except ValueError as error:
            check.fail("clocks", str(error))
    unclocked = {pin for pin in pins if arrival.get(pin) is None}
    for pin in unclocked:
        arrival.pop(pin, None)
    return arrival, set(arrival), len(unclocked)


def clock_net(graph, pin):
    return graph.driver[pin][0] if pin in graph.driver else pin


def shared_spread(arrival, first, second):
    # Both clocks are late or early together up to the point where their
    # paths part, so that part's own spread is no skew and is given back.
    path_one, path_two = arrival[first][3], arrival[second][3]
    length = 0
    while length < min(len(path_one), len(path_two)) and path_one[length] == path_two[length]:
        length += 1
    if length == 0:
        return 0.0
    _, low, high, _ = arrival[path_one[length - 1]]
    return high - low


# DATA ARRIVAL
def propagate(check, graph, arrival, network, domain_of):
    successors = defaultdict(list)
    waiting = defaultdict(int)
    for start, targets in graph.fanout.items():
        for end, low, high in targets:
            if start not in network and end not in network:
                successors[start].append((end, low, high))
                waiting[end] += 1
    for end, inputs in graph.comb_in.items():
        for start, low, high in inputs:
            if start not in network and end not in network:
                successors[start].append((end, low, high))
                waiting[end] += 1
    times = defaultdict(dict)
    for out, (clock, low, high) in graph.launch.items():
        if clock in arrival:
            root, clock_low, clock_high, _ = arrival[clock]
            times[out][(domain_of(root), clock_net(graph, clock))] = [clock_low + low, clock_high + high]
    for node, (cell, port) in enumerate(graph.names):
        if (node in graph.driver or node in graph.comb_in or node in graph.launch or node in network
                or graph.cell_type.get(cell) not in ASYNC_SOURCES or not graph.fanout.get(node)):
            continue
        times[node][("async", None)] = [0.0, 0.0]
    ready = [node for node in range(len(graph.names)) if waiting[node] == 0]
    done = 0
    while ready:
        node = ready.pop()
        done += 1
        here = times.get(node)
        for end, low, high in successors.get(node, ()):
            if here:
                there = times[end]
                for domain, (early, late) in here.items():
                    known = there.get(domain)
                    if known is None:
                        there[domain] = [early + low, late + high]
                    else:
                        known[0] = min(known[0], early + low)
                        known[1] = max(known[1], late + high)
            waiting[end] -= 1
            if waiting[end] == 0:
                ready.append(end)
    if done != len(graph.names):
        check.fail("sdf", f"{len(graph.names) - done} timing nodes sit on combinational loops")
    return times


# NETLIST
class Netlist:
    def __init__(self, design):
        self.cells = design["cells"]
        self.net_of = {}
        self.names = {}
        self.users = defaultdict(list)
        self.drivers = {}
        for name, net in design["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, name)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if bits and isinstance(bits[0], int):
                    self.net_of[(name, port)] = bits[0]
                    if cell["port_directions"].get(port) == "output":
                        self.drivers[bits[0]] = (name, port)
                    else:
                        self.users[bits[0]].append((name, port))

    def net_name(self, cell, port):
        bit = self.net_of.get((cell, port))
        return "" if bit is None else self.names.get(bit, "")

    def parameter(self, cell, name):
        return str(self.cells.get(cell, {}).get("parameters", {}).get(name, "")).strip()

    def data_driver(self, cell):
        for port in ("M", "DI"):
            bit = self.net_of.get((cell, port))
            if bit is not None:
                return self.drivers.get(bit)
        return None


# CLOCKS
def check_clocks(check, frequency, kinds, log, report, graph, arrival, netlist):
    timed = {clock_key(name): value for name, value in report["fmax"].items()}
    pins = {clock for clock, _, _ in graph.launch.values()} | {clock for _, clock, _, _ in graph.captures}
    registered = {clock_key(netlist.net_name(*graph.names[pin])) for pin in pins if pin in arrival} - {""}
    for name in sorted((set(timed) | set(log["fmax"]) | log["empty"] | registered) - set(kinds)):
        check.fail("clocks", f"{name} is timed by nextpnr or clocks registers, and the specification does not "
                             "list it")
    for name, kind in sorted(kinds.items()):
        if kind == "Fmax":
            line, entry = log["fmax"].get(name), timed.get(name)
            if line is None or entry is None:
                where = "the log's Max frequency lines" if line is None else "the report's fmax section"
                check.fail("clocks", f"{name} is missing from {where}")
                continue
            achieved, verdict, constraint = line
            if abs(entry["achieved"] - achieved) > 0.01 or abs(entry["constraint"] - constraint) > 0.01:
                check.fail("clocks", f"{name}: the log gives {achieved:.2f} MHz at {constraint:.2f}, the report "
                                     f"{entry['achieved']:.2f} at {entry['constraint']:.2f}")
            if entry["constraint"] < frequency[name] * 0.999:
                check.fail("clocks", f"{name} is constrained to {entry['constraint']:.2f} MHz, below the "
                                     f"specification's {frequency[name]:g} MHz")
            text = f"{name} {entry['achieved']:.2f} MHz at {entry['constraint']:.2f} MHz"
            if verdict != "PASS" or entry["achieved"] < entry["constraint"]:
                check.fail("clocks", text)
            else:
                check.note("clocks", text + ", met")
        elif kind == "no interior paths":
            if name not in log["empty"] or name in timed:
                check.fail("clocks", f"{name} is listed without interior paths, and nextpnr does not say so")
            else:
                check.note("clocks", f"{name} has no interior paths")
        else:
            problem = clock_network_problem(netlist, name, registered)
            if problem:
                check.fail("clocks", f"{name} {problem}")
            else:
                check.note("clocks", f"{name} drives only clock buffers, dividers, PLLs and gearing")
    for line in log["related"]:
        check.fail("clocks", f"related clocks, which nextpnr-ecp5 0.11 times with the wrong sign: {line}")
    check.done("fmax")


def clock_network_problem(netlist, name, registered):
    if name in registered:
        return "clocks registers"
    pattern = re.compile(rf"(\$glbnet\$)?{re.escape(name)}(\[\d+\])?(\$\S*)?")
    queue = [bit for bit, net in netlist.names.items() if pattern.fullmatch(net)]
    if not queue:
        return "has no net of that name in the routed netlist"
    seen = set(queue)
    while queue:
        for cell, port in netlist.users.get(queue.pop(), ()):
            kind = netlist.cells[cell]["type"]
            if (kind, port) not in CLOCK_LOADS:
                return f"drives {kind} {cell} pin {port}"
            if kind in CLOCK_BUFFERS:
                for out_port, direction in netlist.cells[cell]["port_directions"].items():
                    bit = netlist.net_of.get((cell, out_port))
                    if direction == "output" and bit is not None and bit not in seen:
                        seen.add(bit)
                        queue.append(bit)
    return None


# HOLD
def check_hold(check, log, graph, arrival, times, netlist, domain_of):
    if not (log["histogram"] and log["finished"]):
        check.fail("hold", "nextpnr's post-route analysis did not end, so its hold result is undecided")
    elif log["hold count"] or log["hold"]:
        first = log["hold"][0] if log["hold"] else "none listed"
        check.fail("hold", f"nextpnr reports {log['hold count'] or len(log['hold'])} hold violations, first {first}")
    else:
        check.note("hold", "the post-route analysis ran to its histogram and printed no hold violation (nextpnr "
                           "0.11 prints the count line only when there is one)")
    falling = [cell for cell, data in netlist.cells.items() if netlist.parameter(cell, "CLKMUX") == "INV"]
    if falling:
        check.fail("hold", f"{len(falling)} registers run on a falling edge, which this check does not time, "
                           f"first {falling[0]}")
    analysed = defaultdict(int)
    worst = {}
    violations = []
    for data, clock, edge, hold in graph.captures:
        if clock not in arrival or data not in times:
            continue
        root, _, clock_late, _ = arrival[clock]
        domain = domain_of(root)
        launches = [(net, early) for (name, net), (early, _) in times[data].items() if name == domain]
        if not launches:
            continue
        if edge != "posedge":
            check.fail("hold", f"{graph.label(data)} captures on a falling edge, which this check does not time")
            continue
        capture_net = clock_net(graph, clock)
        slack = min(early - clock_late - hold + shared_spread(arrival, net, capture_net) for net, early in launches)
        analysed[domain] += 1
        if domain not in worst or slack < worst[domain][0]:
            worst[domain] = (slack, graph.label(data))
        if slack < 0:
            violations.append((slack, domain, graph.label(data)))
    if not analysed:
        check.fail("hold", "no register-to-register path was analysed")
    for domain in sorted(analysed):
        slack, where = worst[domain]
        check.note("hold", f"{domain}: {analysed[domain]} endpoints analysed, worst slack {slack:.3f} ns at {where}")
    for slack, domain, where in sorted(violations)[:20]:
        check.fail("hold", f"{domain}: slack {slack:.3f} ns at {where}")
    if len(violations) > 20:
        check.fail("hold", f"{len(violations) - 20} more hold violations")
    check.done("hold")


# CROSSINGS
def routed_delays(report):
    delays = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint["port"])
            delays[key] = max(delays.get(key, 0.0), float(endpoint["delay"][1]))
    return delays


def match_row(plan, names, kinds=None):
    for name in names:
        found = []
        for row in plan:
            match = row["regex"].match(name)
            if match and (kinds is None or row["cell"] in kinds) and (
                    match.end() == len(name) or name[match.end()] in "._[$"):
                found.append((len(row["pattern"]), row, match.group(0)))
        if found:
            _, row, instance = max(found, key=lambda item: item[0])
            return row, instance
    return None, None


def launch_sources(graph, node, seen):
    if node in seen:
        return []
    seen.add(node)
    if node in graph.launch:
        return [node]
    if node in graph.driver:
        return launch_sources(graph, graph.driver[node][0], seen)
    if graph.comb_in.get(node):
        return [found for start, _, _ in graph.comb_in[node] for found in launch_sources(graph, start, seen)]
    return [node]


def is_reset_stage(netlist, cell):
    if netlist.parameter(cell, "SRMODE") != "ASYNC":
        return False
    driver = netlist.data_driver(cell)
    if driver is None or driver[0].startswith(CONSTANT_CELLS):
        return True
    previous = driver[0]
    return (netlist.cells[previous]["type"] == "TRELLIS_FF"
            and netlist.net_of.get((previous, "LSR")) == netlist.net_of.get((cell, "LSR"))
            and netlist.net_of.get((previous, "CLK")) == netlist.net_of.get((cell, "CLK")))


def reset_chain(netlist, cell):
    chain = [cell]
    while len(chain) < 8:
        driver = netlist.data_driver(chain[-1])
        if driver is None or driver[0].startswith(CONSTANT_CELLS) or not is_reset_stage(netlist, driver[0]):
            break
        chain.append(driver[0])
    return list(reversed(chain))


def single_input_register(graph, node):
    # A LUT with one live input (an inverter or a buffer) cannot glitch, so it
    # drives a synchronizer as a register would when that input is a register.
    inputs = [start for start, _, _ in graph.comb_in.get(node, ())
              if start in graph.driver and not graph.names[graph.driver[start][0]][0].startswith(CONSTANT_CELLS)]
    return len(inputs) == 1 and graph.driver[inputs[0]][0] in graph.launch


def second_stage_problem(netlist, cell):
    loads = netlist.users.get(netlist.net_of.get((cell, "Q")), [])
    if not loads:
        return "drives no second stage"
    clock = netlist.net_of.get((cell, "CLK"))
    for load, port in loads:
        if (netlist.cells[load]["type"] != "TRELLIS_FF" or port not in ("M", "DI")
                or netlist.net_of.get((load, "CLK")) != clock):
            return f"also drives {load}.{port}"
    return None


def crossing_bound(row, role, source_domains, destination, periods):
    if row["bound"] == "none":
        return None
    if row["bound"].endswith(" ns"):
        return float(row["bound"].split()[0])
    bound = periods[destination]
    if row["bound"] == "Gray pointer" and role == "synchronizer":
        bound = min([bound] + [periods[source] for source in source_domains if source in periods])
    return bound


def check_crossings(check, plan, graph, arrival, times, netlist, report, domain_of, periods):
    delays = routed_delays(report)
    unlisted = defaultdict(list)
    for data, clock, _, _ in graph.captures:
        if clock not in arrival or data not in times:
            continue
        destination = domain_of(arrival[clock][0])
        source_domains = sorted({name for name, _ in times[data]} - {destination})
        if not source_domains:
            continue
        cell, port = graph.names[data]
        driver = graph.driver.get(data, (None,))[0]
        direct = driver is not None and (driver in graph.launch or driver not in graph.comb_in
                                         or single_input_register(graph, driver))
        sources = [graph.names[node][0] for node in launch_sources(graph, data, set())]

        # ROLE OF THE ENDPOINT
        if graph.cell_type.get(cell) == "TRELLIS_FF" and port in ("M", "DI") and \
                any(name in cell for name in SYNCHRONIZER_NAMES):
            role, names = "synchronizer", [cell] + sources
        elif graph.cell_type.get(cell) == "TRELLIS_FF" and port == "LSR" and is_reset_stage(netlist, cell):
            role, names = "reset", reset_chain(netlist, cell) + sources
        else:
            role, names = "data", [cell] + sources
        row, instance = match_row(plan, names)
        if row is None:
            unlisted[(", ".join(source_domains), destination)].append(f"{cell}.{port}")
            continue
        row["instances"].add(instance)
        row["endpoints"] += 1
        part = f"crossing {row['pattern']}"
        if not all(any(pattern.fullmatch(name) for pattern in row["domains"])
                   for name in source_domains + [destination]):
            check.fail(part, f"{cell}.{port} crosses from {', '.join(source_domains)} to {destination}, "
                             f"listed as {row['listed']}")
        if role not in ROLES[row["cell"]]:
            check.fail(part, f"{cell}.{port} captures {', '.join(source_domains)} without a synchronizer "
                             f"(a {role} endpoint in a {row['cell']} row)")
            continue
        if role == "synchronizer":
            if not direct:
                through = graph.label(driver) if driver is not None else "nothing"
                check.fail(part, f"logic before synchronizer {cell}.{port}, driven by {through}")
            problem = second_stage_problem(netlist, cell)
            if problem:
                check.fail(part, f"first stage {cell} {problem}")

        # ROUTED DELAY
        bound = crossing_bound(row, role, source_domains, destination, periods)
        if bound is None:
            continue
        delay = delays.get((cell, port))
        if delay is None:
            check.fail(part, f"the report gives no routed delay for {cell}.{port}")
            continue
        if row["worst"] is None or delay - bound > row["worst"][0] - row["worst"][1]:
            row["worst"] = (delay, bound, f"{cell}.{port}")
        if delay > bound:
            check.fail(part, f"{cell}.{port} arrives {delay:.3f} ns after its launch edge, over the bound "
                             f"{bound:.3f} ns")
    check_storage(check, plan, graph, arrival, times, netlist, domain_of)
    for (sources, destination), endpoints in sorted(unlisted.items()):
        check.fail("crossings", f"unlisted crossing from {sources} to {destination} at {len(endpoints)} endpoints, "
                                f"first {endpoints[0]}")
    for row in plan:
        part = f"crossing {row['pattern']}"
        found = len(row["instances"])
        if found != row["count"]:
            check.fail(part, f"{found} instances found in the routed netlist, {row['count']} listed")
            continue
        text = f"{row['cell']}, {row['listed']}, {found} instances, {row['endpoints']} endpoints"
        if row["worst"]:
            delay, bound, where = row["worst"]
            text += f", worst {delay:.3f} ns of {bound:.3f} ns at {where}"
        check.note(part, text)
    check.done("crossings")


def check_storage(check, plan, graph, arrival, times, netlist, domain_of):
    for cell, data in netlist.cells.items():
        if data["type"] == "DP16KD":
            written = {clock_key(netlist.net_name(cell, "CLKA"))} - {""}
            read = {clock_key(netlist.net_name(cell, "CLKB"))} - {""}
        elif data["type"] == "TRELLIS_COMB" and netlist.parameter(cell, "MODE") == "DPRAM":
            clock = graph.index.get((cell, "WCK"))
            if clock not in arrival:
                continue
            written = {domain_of(arrival[clock][0])}
            read = {name for port in "ABCD" for name, _ in times.get(graph.index.get((cell, port)), {})}
        else:
            continue
        if not written or not read or read <= written:
            continue
        row, instance = match_row(plan, [cell], kinds={"cdc_fifo", "block RAM"})
        if row is None:
            check.fail("crossings", f"RAM {cell} is written on {', '.join(sorted(written))} and read on "
                                    f"{', '.join(sorted(read - written))}, and no FIFO or block RAM row lists it")
        else:
            row["instances"].add(instance)


# SDF AGAINST THE REPORT
def compare_report(check, graph, report):
    compared, largest = 0, 0.0
    for net in report["detailed_net_timings"]:
        driver = graph.index.get((net["driver"], net["port"]))
        if driver not in graph.launch:
            continue
        clock, _, clock_to_out = graph.launch[driver]
        clock_route = graph.driver.get(clock, (None, 0.0, 0.0))[2]
        routes = {end: high for end, _, high in graph.fanout.get(driver, ())}
        for endpoint in net["endpoints"]:
            sink = graph.index.get((endpoint["cell"], endpoint["port"]))
            if sink in routes:
                difference = abs(clock_route + clock_to_out + routes[sink] - float(endpoint["delay"][1]))
                largest = max(largest, difference)
                compared += 1
    if compared == 0:
        check.fail("sdf", "no register output could be compared with the report")
    elif largest > 0.005:
        check.fail("sdf", f"the SDF differs from the report by up to {largest * 1000:.0f} ps, so it does not "
                          "describe this run")
    else:
        check.note("sdf", f"agrees with the report on {compared} register-to-pin delays to within "
                          f"{largest * 1000:.1f} ps")


def write_sdf(check, routed, sdf, scratch, args):
    check.note("sdf", "none in the run folder, so nextpnr-ecp5 writes one from the routed netlist "
                      "without packing, placing or routing again")
    command = ["nextpnr-ecp5", DEVICES[args.device], "--package", args.package, "--speed", args.speed,
               "--json", str(routed), "--no-pack", "--no-place", "--no-route", "--threads", "1",
               "--sdf", str(sdf), "--log", str(scratch / "sdf.log"), "--quiet"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        check.fail("sdf", f"cannot run nextpnr-ecp5: {error}")
        return False
    if result.returncode != 0 or not sdf.is_file():
        check.fail("sdf", f"nextpnr-ecp5 wrote no SDF: {result.stderr.strip()[-300:]}")
        return False
    return True


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path)
    parser.add_argument("--spec", type=Path, action="append",
                        help="specification file with the clock and crossing tables (repeatable)")
    parser.add_argument("--device", default="lfe5u_85f", choices=sorted(DEVICES))
    parser.add_argument("--package", default="CABGA756")
    parser.add_argument("--speed", default="8")
    args = parser.parse_args()
    check = Check()

    # RUN FOLDER
    files = read_run(check, args.run)
    if len(files) < 3:
        return finish(check)
    try:
        design = load_design(files["narni_routed.json"])
        report = json.loads(files["report.json"].read_text())
    except (OSError, ValueError, KeyError) as error:
        check.fail("run", f"cannot read the run's JSON files: {error}")
        return finish(check)
    missing = [section for section in ("fmax", "detailed_net_timings") if section not in report]
    for section in missing:
        check.fail("report", f"report.json has no {section} section")
    check_settings(check, design["settings"], args)
    log = read_log(check, files["pnr.log"])

    # SPECIFICATION
    try:
        # The sign-off section may still stand in a file of its own beside the
        # clocks section, so every table of both is read.
        specs = args.spec or [path for path in SPECS if path == SPECS[0] or path.exists()]
        tables = [table for path in specs for table in spec_tables(path)]
        frequency, kinds = clock_plan(tables)
        plan = crossing_plan(tables)
    except (OSError, ValueError) as error:
        check.fail("specification", str(error))
        return finish(check)
    periods = {name: 1000.0 / megahertz for name, megahertz in frequency.items()}
    if missing or log is None:
        return finish(check)
    netlist = Netlist(design)

    with tempfile.TemporaryDirectory() as scratch:
        sdf = args.run / "narni.sdf"
        if not sdf.is_file():
            sdf = Path(scratch) / "narni.sdf"
            if not write_sdf(check, files["narni_routed.json"], sdf, Path(scratch), args):
                return finish(check)
        graph = read_sdf(check, sdf)
    if not graph.captures:
        check.fail("sdf", "the SDF has no timing check")
        return finish(check)

    try:
        arrival, network, unclocked = trace_clocks(check, graph)

        def domain_of(root):
            return clock_key(netlist.net_name(*graph.names[root])) or graph.label(root)

        times = propagate(check, graph, arrival, network, domain_of)
        compare_report(check, graph, report)
        check_clocks(check, frequency, kinds, log, report, graph, arrival, netlist)
        if unclocked:
            check.note("clocks", f"{unclocked} clock pins are unconnected and clock nothing")
        check_hold(check, log, graph, arrival, times, netlist, domain_of)
        check_crossings(check, plan, graph, arrival, times, netlist, report, domain_of, periods)
    except (ValueError, KeyError) as error:
        check.fail("check", f"cannot complete: {error!r}")
    return finish(check)


def finish(check):
    # A rule whose check did not run to its end fails, whatever it found.
    total = len(check.failures)
    for rule in RULES:
        count = sum(1 for owner, _ in check.failures if owner == rule)
        if count:
            print(f"check {rule}: FAIL, {count} failures")
        elif rule not in check.completed:
            print(f"check {rule}: FAIL, not run to its end")
            total += 1
        else:
            print(f"check {rule}: PASS")
    print(f"check_timing: {total} failures")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
