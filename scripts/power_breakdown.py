#!/usr/bin/env python3
"""Power breakdown of a signed-off layout, from sign-off's power, activity and timing output."""
import argparse
import json
import math
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

TYPICAL = "typ_1p20V_25C"
SLOW = "slow_1p08V_125C"
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL_CELLS = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")
GATE_CELLS = re.compile(r"^sg13g2_s?lgcp")
FOLLOWED_CELLS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|slgcp|lgcp)")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    return path


# sign-off's output

def read_instances(path):
    instances = {}
    with open(need(path)) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            fail(f"{path}: header {header}, expected {INSTANCE_COLUMNS}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(INSTANCE_COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power figure is not finite")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            instances[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                                    "leakage": values[2], "total": values[3]}
    if not instances:
        fail(f"{path}: no instance")
    return instances


def read_groups(path):
    groups = {"sequential": [], "clock": []}
    ports = []
    finished = False
    with open(need(path)) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in groups:
                groups[fields[1]].append(fields[2])
            elif len(fields) == 4 and fields[0] == "CLOCK":
                ports.append(fields[1])
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished:
        fail(f"{path}: the clock session did not finish")
    if not ports or not groups["sequential"] or not groups["clock"]:
        fail(f"{path}: no CLOCK or GROUP line")
    return groups, sorted(ports)


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as lines:
        for line in lines:
            found = pattern.match(line)
            if line.startswith('set "::so::activity(') and not found:
                fail(f"{path}: unreadable line {line.strip()[:80]}")
            if found:
                name = re.sub(r"\\(.)", r"\1", found.group(1))
                try:
                    activity[name] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    fail(f"{path}: unreadable activity of {name}")
    if not activity:
        fail(f"{path}: no activity line")
    return activity


def read_timing(path):
    sinks, slews = {}, {}
    ended = False
    with open(need(path)) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) == 4:
                sinks[fields[2]] = (fields[1], float(fields[3]))
            elif fields[0] == "register" and len(fields) == 8:
                slews[fields[1]] = (float(fields[6]), float(fields[7]))
            elif fields[0] == "end":
                ended = True
    if not ended:
        fail(f"{path}: no end line, the timing session did not finish")
    if not slews:
        fail(f"{path}: no register line")
    return sinks, slews


def signoff_liberty(power_tcl):
    with open(need(power_tcl)) as text:
        found = re.search(r"set ::so::libs \[list ([^\]]*)\]", text.read())
    if not found:
        fail(f"{power_tcl}: no Liberty list")
    cells = [path for path in re.findall(r'"([^"]+)"', found.group(1)) if "sg13g2_stdcell" in path]
    if len(cells) != 1:
        fail(f"{power_tcl}: expected one standard cell Liberty, found {cells}")
    if os.path.isfile(cells[0]):
        return cells[0]
    # a sign-off run from another machine: the same file under this machine's platform
    local = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib", os.path.basename(cells[0]))
    return need(local)


# Liberty

class Group:
    def __init__(self, kind, name):
        self.kind, self.name, self.attributes, self.groups = kind, name, {}, []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_groups(text, outer):
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;)', re.S)
    stack = [outer]
    position = 0
    text = text.rstrip()
    while position < len(text):
        found = token.match(text, position)
        if not found:
            fail(f"Liberty: unreadable text in {outer.name}: {text[position:position + 60]!r}")
        if found.group(1):
            group = Group(found.group(1), found.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif found.group(3):
            stack[-1].attributes[found.group(3)] = found.group(4).strip().strip('"')
        elif found.group(5):
            stack[-1].attributes[found.group(5)] = found.group(6)
        else:
            stack.pop()
        position = found.end()
    if len(stack) != 1:
        fail(f"Liberty: unbalanced braces in {outer.name}")
    return outer


def numbers(text):
    return [float(value) for value in re.sub(r'[\\"\s]', " ", text).replace(",", " ").split()]


def read_liberty(path, names):
    with open(need(path)) as channel:
        text = re.sub(r"/\*.*?\*/", "", channel.read(), flags=re.S).replace("\\\n", " ")
    library = {"voltage": None, "templates": {}, "cells": {}}
    voltage = re.search(r"\bnom_voltage\s*:\s*([\d.]+)\s*;", text)
    if not voltage or not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text):
        fail(f"{path}: no nominal voltage or a capacitance unit other than 1 pF")
    library["voltage"] = float(voltage.group(1))
    for found in re.finditer(r"power_lut_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        library["templates"][found.group(1)] = re.findall(r"variable_\d\s*:\s*(\w+)", found.group(2))
    for name in names:
        start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
        if not start:
            fail(f"{path}: no cell {name}")
        depth, position = 1, start.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                fail(f"{path}: cell {name} does not end")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        library["cells"][name] = parse_groups(text[start.end():position - 1], Group("cell", name))
    return library


def clock_pin_model(library, cell_name):
    """CLK pin capacitance and its internal_power entries as (when, rise table, fall table)."""
    cell = library["cells"][cell_name]
    pins = [pin for pin in cell.children("pin") if pin.attributes.get("clock") == "true"]
    if len(pins) != 1:
        fail(f"Liberty: {cell_name} has {len(pins)} clock pins")
    pin = pins[0]
    entries = []
    for power in pin.children("internal_power"):
        tables = {}
        for kind in ("rise_power", "fall_power"):
            groups = power.children(kind)
            if len(groups) != 1:
                fail(f"Liberty: {cell_name}/{pin.name} has an internal_power without {kind}")
            table = groups[0]
            values = numbers(table.attributes.get("values", ""))
            if table.name == "scalar" and len(values) == 1:
                tables[kind] = ([0.0], values)
                continue
            variables = library["templates"].get(table.name)
            if variables != ["input_transition_time"]:
                fail(f"Liberty: {cell_name}/{pin.name} {kind} uses template {table.name} ({variables})")
            index = numbers(table.attributes.get("index_1", ""))
            if len(index) != len(values) or not index:
                fail(f"Liberty: {cell_name}/{pin.name} {kind} has {len(index)} indices and {len(values)} values")
            tables[kind] = (index, values)
        entries.append((power.attributes.get("when"), tables["rise_power"], tables["fall_power"]))
    if not entries:
        fail(f"Liberty: {cell_name}/{pin.name} has no internal_power")
    return {"pin": pin.name, "capacitance": float(pin.attributes["capacitance"]), "entries": entries}


def lookup(table, slew):
    index, values = table
    if len(index) == 1:
        return values[0]
    upper = next((k for k in range(1, len(index)) if slew <= index[k]), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (slew - low) / (high - low)


# when conditions: the probability with independent pins, as the timer weighs them

def parse_condition(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("+", "|", "^"):
            node = ("xor" if take() == "^" else "or", node, both())
        return node

    def both():
        node = negated()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, negated())
        return node

    def negated():
        if peek() == "!":
            take()
            return ("not", negated())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else fail(f"Liberty: condition {text!r} ends early")
        if token == "(":
            node = either()
            if take() != ")":
                fail(f"Liberty: condition {text!r} misses a parenthesis")
            return node
        if token in ("0", "1"):
            return ("const", float(token))
        if re.match(r"[A-Za-z_]", token):
            return ("pin", token)
        fail(f"Liberty: condition {text!r} has {token!r} out of place")

    node = either()
    if position != len(tokens):
        fail(f"Liberty: condition {text!r} has text left over")
    return node


def condition_pins(node):
    if node[0] == "pin":
        return [node[1]]
    if node[0] == "const":
        return []
    return [pin for child in node[1:] for pin in condition_pins(child)]


def condition_value(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1.0 - condition_value(node[1], values)
    left, right = condition_value(node[1], values), condition_value(node[2], values)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left + right - 2 * left * right


def condition_probability(node, duties):
    pins = condition_pins(node)
    if len(pins) == len(set(pins)):
        return condition_value(node, duties)
    # a pin that appears twice: sum over the truth table
    names = sorted(set(pins))
    total = 0.0
    for row in range(1 << len(names)):
        bits = {name: float(row >> k & 1) for k, name in enumerate(names)}
        weight = math.prod(duties[name] if bits[name] else 1.0 - duties[name] for name in names)
        if weight:
            total += weight * condition_value(node, bits)
    return total


# clock network of the layout

def walk_tree(odb, ports, table, openroad, threads):
    if not os.path.isfile(odb):
        fail(f"missing layout {odb}")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
    environment = dict(os.environ, POWER_ODB=odb, POWER_CLOCK_PORTS=" ".join(ports), POWER_TREE=table)
    if os.path.exists(table):
        os.remove(table)
    try:
        result = subprocess.run([openroad, "-exit", "-no_init", "-threads", str(threads), script], env=environment,
                                capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the layout session could not run: {error}")
    with open(table + ".log", "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(table):
        fail(f"the layout session failed (exit {result.returncode}), see {table}.log")
    loads = []
    count = None
    ended = False
    with open(table) as lines:
        if lines.readline().rstrip("\n").split("\t") != ["kind", "clock", "driver", "instance", "master", "pin"]:
            fail(f"{table}: unexpected header")
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "load" and len(fields) == 6:
                loads.append(dict(zip(("clock", "driver", "instance", "master", "pin"), fields[1:])))
            elif fields[0] == "instances" and fields[1].isdigit():
                count = int(fields[1])
            elif fields[0] == "end":
                ended = True
    if not ended or not loads or count is None:
        fail(f"{table}: the clock network is incomplete")
    return loads, count


# tables

def rst_table(headers, rows, left=(0,)):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(headers[k])] + [len(row[k]) for row in rows]) for k in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if k in left else cell.rjust(width)
                         for k, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return "\n".join([rule, line(headers), rule, *(line(row) for row in rows), rule, ""])


def mw(watts):
    return f"{abs(watts) * 1e3:.3f}" if abs(watts) < 5e-7 else f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def unit_of(instance):
    return instance.split(".")[0] if "." in instance else "(top)"


def tree_role(name, master, drives_registers):
    if GATE_CELLS.match(master):
        return "clock gate"
    for prefix, role in (("sram_clock", "SRAM clock buffer"), ("clock_split_", "split buffer"),
                         ("clock_delay_", "delay cell, flow balance"), ("delaybuf_", "delay buffer, tree builder")):
        if name.startswith(prefix):
            return role
    return "tree buffer to registers" if drives_registers else "tree buffer to the tree"


def read_inputs(args):
    signoff = args.signoff
    paths = {
        "instances": args.instances or os.path.join(signoff, "power/instances.tsv"),
        "report": os.path.join(signoff, "report.json"),
        "clocks": os.path.join(signoff, "power/clocks.log"),
        "power_log": os.path.join(signoff, "power/power.log"),
        "activity": os.path.join(signoff, "activity/activity.tcl"),
        "typical": os.path.join(signoff, "timing/func", TYPICAL, "sta.tsv"),
        "slow": os.path.join(signoff, "timing/func", SLOW, "sta.tsv"),
    }
    with open(need(paths["report"])) as channel:
        try:
            figures = json.load(channel)["figures"]
        except (ValueError, KeyError):
            fail(f"{paths['report']}: no figures")
    for key in ("power_mw", "sequential_power_mw", "clock_power_mw", "macro_power_mw", "combinational_power_mw",
                "workload_ns", "registers"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{paths['report']}: no figure {key}")
    with open(need(paths["power_log"])) as log:
        if "SCRIPT FINISHED" not in log.read():
            fail(f"{paths['power_log']}: the power session did not finish")
    data = {"paths": paths, "figures": figures}
    data["instances"] = read_instances(paths["instances"])
    data["groups"], data["ports"] = read_groups(paths["clocks"])
    data["activity"] = read_activity(paths["activity"])
    data["typical_slews"] = read_timing(paths["typical"])[1]
    data["slow_sinks"], data["slow_slews"] = read_timing(paths["slow"])
    data["liberty"] = args.liberty or signoff_liberty(os.path.join(signoff, "power/power.tcl"))
    return data


class Tree:
    """The clock network as the layout session walked it."""

    def __init__(self, loads, ports, registers):
        self.loads, self.ports = loads, ports
        self.driver, self.clock, self.master = {}, {}, {}
        self.fanout = defaultdict(list)
        self.register_driver = {}
        for load in loads:
            name = load["instance"]
            if name in registers and load["pin"] == "CLK":
                self.register_driver[name] = load["driver"]
            elif FOLLOWED_CELLS.match(load["master"]) and load["pin"] in ("A", "CLK"):
                if name in self.driver:
                    fail(f"{name} is reached twice in the clock network")
                self.driver[name] = load["driver"]
            self.fanout[load["driver"]].append(load)
            self.clock.setdefault(name, load["clock"])
            self.master[name] = load["master"]
        self.levels = {}

    def level(self, name):
        if name in self.ports:
            return 0
        if name not in self.levels:
            self.levels[name] = self.level(self.driver[name]) + 1
        return self.levels[name]

    def upstream(self, name):
        driver = self.register_driver.get(name) or self.driver.get(name)
        while driver is not None and driver not in self.ports:
            yield driver
            driver = self.driver[driver]

    def gate(self, name):
        return next((cell for cell in self.upstream(name) if GATE_CELLS.match(self.master[cell])), None)

    def register_pins(self, name, registers):
        return sum(1 for load in self.fanout[name] if load["instance"] in registers)


def register_power(data, tree, registers, cycles, workload_s):
    """Each register's power, with the internal power of its clock pin from the Liberty."""
    instances, activity = data["instances"], data["activity"]
    library = read_liberty(data["liberty"], sorted({instances[name]["cell"] for name in registers}))
    models = {cell: clock_pin_model(library, cell) for cell in library["cells"]}
    conditions = {}
    result = {}
    for name in registers:
        model = models[instances[name]["cell"]]
        pin = f"{name}/{model['pin']}"
        if pin not in data["typical_slews"]:
            fail(f"{data['paths']['typical']}: no clock slew at {pin}")
        rise_slew, fall_slew = data["typical_slews"][pin]
        clock_rate = activity.get(f"{name}.{model['pin']}")
        if clock_rate is None:
            fail(f"{data['paths']['activity']}: no activity at {pin}")
        duties = {}
        energy = 0.0
        for when, rise, fall in model["entries"]:
            probability = 1.0
            if when:
                node = conditions.setdefault(when, parse_condition(when))
                for pin_name in set(condition_pins(node)) - set(duties):
                    found = activity.get(f"{name}.{pin_name}")
                    if found is None:
                        fail(f"{data['paths']['activity']}: no activity at {name}/{pin_name}")
                    duties[pin_name] = found[1]
                probability = condition_probability(node, duties)
            energy += probability * (lookup(rise, rise_slew) + lookup(fall, fall_slew)) / 2
        if f"{name}.Q" not in activity:
            fail(f"{data['paths']['activity']}: no activity at {name}/Q")
        q_rate = activity[f"{name}.Q"][0]
        data_rate = sum(activity.get(f"{name}.{pin_name}", (0.0, 0.0))[0]
                        for pin_name in ("D", "SCD", "SCE", "RESET_B"))
        clock = tree.clock[name]
        result[name] = {
            "unit": unit_of(name), "clock": clock, "gate": tree.gate(name),
            "clock_pin_w": energy * 1e-12 * clock_rate[0],
            "clocked": clock_rate[0] * workload_s / 2 / cycles[clock],
            "changes": q_rate * workload_s / 2 / cycles[clock],
            "pin_load_w": 0.5 * model["capacitance"] * 1e-12 * library["voltage"] ** 2 * clock_rate[0],
            "quiet": q_rate == 0 and data_rate == 0,
            **instances[name]}
    return result


def write_breakdown(args):
    data = read_inputs(args)
    paths, figures, instances, activity = data["paths"], data["figures"], data["instances"], data["activity"]
    groups, ports = data["groups"], data["ports"]
    workload_s = figures["workload_ns"] * 1e-9
    os.makedirs(args.out, exist_ok=True)

    for name in groups["sequential"] + groups["clock"]:
        if name not in instances:
            fail(f"{name} of {paths['clocks']} is not in {paths['instances']}")
    macros = {name for name in groups["sequential"] if instances[name]["cell"].startswith("RM_")}
    registers = {name for name in groups["sequential"] if name not in macros}
    if len(registers) != figures["registers"]:
        fail(f"{paths['clocks']} holds {len(registers)} registers, {paths['report']} {figures['registers']}")
    clock_cells = set(groups["clock"])

    # clock network of the layout
    loads, layout_count = walk_tree(args.odb, ports, os.path.join(args.out, "clock_tree.tsv"), args.openroad,
                                    args.threads)
    if layout_count != len(instances):
        fail(f"{args.odb} holds {layout_count:,} instances, {paths['instances']} {len(instances):,}")
    tree = Tree(loads, ports, registers)
    missing = sorted(registers - set(tree.register_driver))
    if missing:
        fail(f"{len(missing)} registers are not reached from the clock ports in {args.odb}, e.g. {missing[0]}")
    untreed = sorted(clock_cells - set(tree.driver))
    if untreed:
        fail(f"{len(untreed)} clock cells of {paths['clocks']} are not in the clock network of {args.odb}, "
             f"e.g. {untreed[0]}")
    roles = {name: tree_role(name, instances[name]["cell"], tree.register_pins(name, registers) > 0)
             for name in clock_cells}
    cycles = {}
    for port in ports:
        rate = activity.get(port)
        if not rate or rate[0] <= 0:
            fail(f"{paths['activity']}: no activity on the clock port {port}")
        cycles[port] = rate[0] * workload_s / 2

    # kind of cell
    kinds = defaultdict(lambda: [0, 0.0, 0.0])
    for name, record in instances.items():
        cell = record["cell"]
        if name in macros:
            kind = "SRAMs"
        elif name in registers:
            kind = "flip-flops"
        elif name in clock_cells:
            kind = "clock gates" if roles[name] == "clock gate" else "clock tree: " + roles[name]
        elif PHYSICAL_CELLS.match(cell):
            kind = "fill, decap, antenna, tie"
        elif cell.startswith("sg13g2_dlygate"):
            kind = "combinational: hold delay cells"
        elif re.match(r"^sg13g2_(buf|inv)_", cell):
            kind = "combinational: buffers and inverters"
        else:
            kind = "combinational: logic"
        kinds[kind][0] += 1
        kinds[kind][1] += record["total"]
        kinds[kind][2] += record["internal"]
    total_w = sum(record["total"] for record in instances.values())
    kind_order = (["flip-flops"] + sorted((k for k in kinds if k.startswith("clock tree")), key=lambda k: -kinds[k][1])
                  + ["clock gates", "SRAMs"] + sorted(k for k in kinds if k.startswith("combinational"))
                  + ["fill, decap, antenna, tie"])
    kind_rows = [[kind, f"{kinds[kind][0]:,}", mw(kinds[kind][1]), mw(kinds[kind][2]), share(kinds[kind][1], total_w)]
                 for kind in kind_order if kind in kinds]
    kind_rows.append(["total", f"{len(instances):,}", mw(total_w), mw(sum(r["internal"] for r in instances.values())),
                      "100.0"])

    def kind_sum(test):
        return sum(value[1] for kind, value in kinds.items() if test(kind))

    check_rows = [
        ["power_mw", figures["power_mw"], total_w],
        ["sequential_power_mw", figures["sequential_power_mw"], kind_sum(lambda k: k == "flip-flops")],
        ["clock_power_mw", figures["clock_power_mw"], kind_sum(lambda k: k.startswith("clock"))],
        ["macro_power_mw", figures["macro_power_mw"], kind_sum(lambda k: k == "SRAMs")],
        ["combinational_power_mw", figures["combinational_power_mw"],
         kind_sum(lambda k: k.startswith("combinational") or k.startswith("fill"))],
    ]
    for name, expected, found in check_rows:
        if abs(expected - found * 1e3) > 0.01:
            fail(f"{name}: {paths['report']} has {expected:.3f} mW, {paths['instances']} adds up to "
                 f"{found * 1e3:.3f} mW")
    check_rows = [[name, f"{expected:.3f}", mw(found), f"{found * 1e3 - expected:+.4f}"]
                  for name, expected, found in check_rows]
    flop_cells = Counter(instances[name]["cell"] for name in registers)

    # registers by unit
    per_register = register_power(data, tree, registers, cycles, workload_s)
    quiet = [r for r in per_register.values() if r["quiet"] and r["internal"] > 0]
    deviations = sorted(abs(r["clock_pin_w"] - r["internal"]) / r["internal"] for r in quiet)
    over = [name for name, r in per_register.items() if r["clock_pin_w"] > r["internal"] * 1.001 + 1e-12]
    if over:
        fail(f"the clock pin estimate exceeds sign-off's internal power on {len(over)} registers, e.g. {over[0]}")

    owners = defaultdict(set)
    for name, record in per_register.items():
        for cell in tree.upstream(name):
            owners[cell].add(record["unit"])
    for load in loads:
        if load["instance"] in macros:
            owners[load["driver"]].add(unit_of(load["instance"]))
            for cell in tree.upstream(load["driver"]):
                owners[cell].add(unit_of(load["instance"]))
    unit_tree = defaultdict(float)
    for name in clock_cells:
        found = owners.get(name, set())
        unit_tree[next(iter(found)) if len(found) == 1 else "(shared)"] += instances[name]["total"]

    units = defaultdict(list)
    for record in per_register.values():
        units[record["unit"]].append(record)

    def unit_row(label, records, tree_w):
        power = sum(r["total"] for r in records)
        clock_pin = sum(r["clock_pin_w"] for r in records)
        return [label, len(records), sum(1 for r in records if r["gate"] is None),
                f"{statistics.mean(r['clocked'] for r in records):.3f}", mw(power), mw(clock_pin),
                mw(power - clock_pin), mw(sum(r["switching"] for r in records)), share(clock_pin, power), mw(tree_w)]

    unit_rows = [unit_row(unit, units[unit], unit_tree.get(unit, 0.0))
                 for unit in sorted(units, key=lambda u: -sum(r["total"] for r in units[u]))]
    unit_rows.append(unit_row("total", list(per_register.values()),
                              sum(unit_tree.values()) - unit_tree.get("(shared)", 0.0)))
    leakage = sum(r["leakage"] for r in per_register.values())

    # clock gates
    gates = sorted(name for name in clock_cells if roles[name] == "clock gate")
    behind = defaultdict(list)
    for record in per_register.values():
        if record["gate"]:
            behind[record["gate"]].append(record)
    below = defaultdict(float)
    for name in clock_cells:
        gate = name if name in gates else tree.gate(name)
        if gate:
            below[gate] += instances[name]["total"]
    nested = [gate for gate in gates if tree.gate(gate)]
    duty = {}
    gate_rows = []
    for gate in gates:
        clock_rate, gated_rate, enable = (activity.get(f"{gate}.{pin}") for pin in ("CLK", "GCLK", "GATE"))
        if clock_rate is None or gated_rate is None or enable is None:
            fail(f"{paths['activity']}: no activity at the pins of {gate}")
        if clock_rate[0] <= 0:
            fail(f"{paths['activity']}: the clock pin of {gate} never toggles")
        records = behind[gate]
        duty[gate] = gated_rate[0] / clock_rate[0]
        gate_rows.append([gate.removesuffix(".u_cell"), tree.clock[gate], len(records),
                          ", ".join(sorted({r["unit"] for r in records})) or "-",
                          f"{duty[gate]:.4f}", f"{round(gated_rate[0] * workload_s / 2):,}", f"{enable[1]:.4f}",
                          mw(sum(r["total"] for r in records)), mw(below[gate])])
    gate_rows.sort(key=lambda row: -(float(row[7]) + float(row[8])))
    gated = [r for r in per_register.values() if r["gate"]]
    ungated = [r for r in per_register.values() if not r["gate"]]
    mostly_open = [r for r in gated if duty[r["gate"]] >= 0.99]
    mostly_shut = [r for r in gated if duty[r["gate"]] < 0.01]
    tree_below = sum(below.values())
    feeding = {cell for gate in gates for cell in tree.upstream(gate)}
    tree_ahead = sum(instances[name]["total"] for name in feeding)
    tree_ungated = sum(instances[name]["total"] for name in clock_cells
                       if name not in feeding and name not in below and not tree.gate(name))

    def load_row(label, clock, records):
        still = [r for r in records if r["changes"] < 0.01]
        return [label, clock, len(records), len(still), sum(1 for r in records if 0.01 <= r["changes"] < 0.1),
                sum(1 for r in records if r["changes"] >= 0.1), mw(sum(r["total"] for r in records)),
                mw(sum(r["clock_pin_w"] for r in records)), mw(sum(r["clock_pin_w"] for r in still))]

    load_rows = []
    for unit in sorted({r["unit"] for r in ungated}):
        records = [r for r in ungated if r["unit"] == unit]
        load_rows.append(load_row(unit, ", ".join(sorted({r["clock"] for r in records})), records))
    load_rows.append(load_row("total", "", ungated))

    # clock tree
    level_rows = []
    for port in ports:
        by_level = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
        for name in clock_cells:
            if tree.clock[name] == port:
                entry = by_level[tree.level(name)][instances[name]["cell"].removeprefix("sg13g2_")]
                entry[0] += 1
                entry[1] += instances[name]["total"]
        driven = Counter(tree.level(tree.register_driver[name]) for name in registers if tree.clock[name] == port)
        for depth in sorted(set(by_level) | set(driven)):
            cells = by_level.get(depth, {})
            level_rows.append([port, depth,
                               ", ".join(f"{count} {cell}" for cell, (count, _) in sorted(cells.items())) or "-",
                               sum(count for count, _ in cells.values()),
                               mw(sum(power for _, power in cells.values())), driven.get(depth, 0)])

    role_rows = []
    by_role = defaultdict(list)
    for name in clock_cells:
        by_role[(roles[name], instances[name]["cell"])].append(name)
    for (role, cell), names in sorted(by_role.items(), key=lambda item: -sum(instances[n]["total"] for n in item[1])):
        power = sum(instances[n]["total"] for n in names)
        levels = [tree.level(n) for n in names]
        role_rows.append([role, cell.removeprefix("sg13g2_"), len(names), mw(power),
                          f"{1e6 * power / len(names):.2f}",
                          f"{statistics.mean(len(tree.fanout[n]) for n in names):.1f}",
                          sum(tree.register_pins(n, registers) for n in names), f"{min(levels)}-{max(levels)}"])

    leaf_count = Counter()
    leaf_power = defaultdict(float)
    for name in clock_cells:
        pins = tree.register_pins(name, registers)
        if pins:
            key = (instances[name]["cell"].removeprefix("sg13g2_"), pins)
            leaf_count[key] += 1
            leaf_power[key] += instances[name]["total"]
    leaf_rows = [[cell, pins, count, mw(leaf_power[(cell, pins)]), f"{1e6 * leaf_power[(cell, pins)] / count:.2f}"]
                 for (cell, pins), count in sorted(leaf_count.items())]

    delay_rows = []
    slow_sinks, slow_slews = data["slow_sinks"], data["slow_slews"]
    timed = {pin.rsplit("/", 1)[0] for pin in slow_sinks}
    unseen = sorted(registers - timed)
    if unseen:
        fail(f"{paths['slow']}: {len(unseen)} registers have no clock latency, e.g. {unseen[0]}")
    for port in ports:
        values = [(latency, pin) for pin, (clock, latency) in slow_sinks.items() if clock == port]
        for label, test in (("all", lambda gate: True), ("gated", lambda gate: gate is not None),
                            ("ungated", lambda gate: gate is None)):
            subset = [v for v in values if v[1].rsplit("/", 1)[0] in per_register
                      and test(per_register[v[1].rsplit("/", 1)[0]]["gate"])]
            if not subset:
                continue
            low, high = min(subset), max(subset)
            slews = [max(slow_slews[pin]) for _, pin in subset if pin in slow_slews]
            delay_rows.append([port, label, len(subset), f"{low[0]:.3f}",
                               f"{statistics.mean(v[0] for v in subset):.3f}", f"{high[0]:.3f}",
                               f"{high[0] - low[0]:.3f}", f"{max(slews) * 1e3:.0f}", low[1], high[1]])
    figure_skew = figures.get("clock_skew_ns")

    # tables
    pin_load = sum(r["pin_load_w"] for r in per_register.values())
    quiet_line = (f"On the {len(quiet)} registers whose data pins and outputs never toggled on the workload, "
                  f"sign-off's internal power is the clock pin's alone, and the estimate is within "
                  f"{100 * deviations[len(deviations) // 2]:.3f}% of it at the median and "
                  f"{100 * deviations[-1]:.3f}% at most." if quiet
                  else "No register had only its clock pin toggling, so the estimate was compared with nothing.")
    output = os.path.join(args.out, "power_breakdown.rst")
    with open(output, "w") as text:
        text.write(f".. Generated by scripts/power_breakdown.py from {args.signoff} and {args.odb}\n\n")
        text.write(f"Power by kind of cell at {TYPICAL} on the workload of {figures['workload_ns']:.1f} ns "
                   f"({' and '.join(f'{round(cycles[port]):,} {port}' for port in ports)} cycles), "
                   f"from {paths['instances']}. Flip-flops: "
                   f"{', '.join(f'{count:,} {cell}' for cell, count in sorted(flop_cells.items()))}.\n\n")
        text.write(rst_table(["Kind", "Cells", "mW", "Internal mW", "Share %"], kind_rows))
        text.write(f"\nThe groups against {paths['report']}, in mW\n\n")
        text.write(rst_table(["Figure", "report.json", "instances.tsv", "Difference"], check_rows))
        text.write(f"\nRegisters by unit. Clocked is the mean share of clock cycles in which a register's clock "
                   f"pin had a pulse. Clock pin is the internal power of the registers' CLK pins, estimated from "
                   f"{data['liberty']}: the pin's internal_power tables at the CLK slews of sign-off's {TYPICAL} "
                   f"timing, each when state weighted by the pin duties of the workload, times the CLK toggle "
                   f"rate. Data is the rest of the registers' power, of which Q nets is the switching power of "
                   f"their outputs. Tree is the clock tree and the clock gates that serve this unit alone.\n\n")
        text.write(rst_table(["Unit", "Registers", "Ungated", "Clocked", "mW", "Clock pin mW", "Data mW",
                              "Q nets mW", "Clock pin %", "Tree mW"], unit_rows))
        text.write(f"\n{quiet_line} Register leakage is {leakage * 1e6:.1f} uW in all. The clock tree serving "
                   f"more than one unit draws {mw(unit_tree.get('(shared)', 0.0))} mW. The CLK pin capacitance "
                   f"of the registers takes {pin_load * 1e3:.3f} mW (0.5 C V^2 per toggle) of the tree's "
                   f"switching power.\n\n")
        text.write(f"Clock gates. Duty is the share of clock cycles in which the gate passed a pulse (GCLK "
                   f"toggles over CLK toggles in {paths['activity']}), Pulses their count. Enable is the share "
                   f"of time with GATE high. Tree is the gate and the clock tree below it.\n\n")
        text.write(rst_table(["Gate", "Clock", "Registers", "Units", "Duty", "Pulses", "Enable", "Registers mW",
                              "Tree mW"], gate_rows, left=(0, 1, 3)))
        text.write(f"\n{len(gated):,} of {len(per_register):,} registers ({share(len(gated), len(per_register))}%) "
                   f"sit behind a clock gate. {len(nested)} gates sit behind another gate. "
                   f"{len(mostly_open)} registers sit behind a gate open in 99% of the cycles or more, "
                   f"{len(mostly_shut)} behind one open in less than 1%. The gates and the tree below them draw "
                   f"{mw(tree_below)} mW, the tree ahead of the gates {mw(tree_ahead)} mW and the tree that "
                   f"serves only ungated registers and SRAMs {mw(tree_ungated)} mW. {len(ungated):,} registers "
                   f"load every cycle of their clock.\n\n")
        text.write("Registers that load every cycle, by the share of cycles in which their output changed\n\n")
        text.write(rst_table(["Unit", "Clock", "Registers", "Under 1%", "1-10%", "10% or more", "mW",
                              "Clock pin mW", "Clock pin mW, under 1%"], load_rows, left=(0, 1)))
        text.write("\nClock tree by level from the clock port (level 1 is driven by the port). Registers "
                   "counts the register clock pins driven from that level.\n\n")
        text.write(rst_table(["Clock", "Level", "Cells", "Count", "mW", "Registers"], level_rows, left=(0, 2)))
        text.write("\nClock tree by role and cell. Roles come from the flow's instance names (split, delay and "
                   "SRAM clock buffers) and from the tree builder's (delay buffers), other buffers by whether "
                   "they drive register clock pins.\n\n")
        text.write(rst_table(["Role", "Cell", "Count", "mW", "uW each", "Mean fanout", "Register pins",
                              "Levels"], role_rows, left=(0, 1)))
        text.write("\nClock cells that drive register clock pins, by the number of pins\n\n")
        text.write(rst_table(["Cell", "Register pins", "Cells", "mW", "uW each"], leaf_rows))
        text.write(f"\nInsertion delay at the register clock pins at {SLOW}, functional mode, from the sink "
                   f"lines of {paths['slow']} (each the mean of the early and late arrival), in ns. Skew is the "
                   f"largest less the smallest, Slew the largest slew at these pins in ps. SRAM clock pins are "
                   f"left out, as sign-off leaves them out"
                   + (f". report.json gives a clock skew of {figure_skew:.3f} ns.\n\n" if figure_skew else ".\n\n"))
        text.write(rst_table(["Clock", "Group", "Pins", "Min", "Mean", "Max", "Skew", "Slew", "Earliest",
                              "Latest"], delay_rows, left=(0, 1, 8, 9)))

    with open(os.path.join(args.out, "registers.tsv"), "w") as table:
        table.write("# Generated by scripts/power_breakdown.py\n")
        table.write("register\tunit\tclock\tgate\tclocked\tchanges\ttotal_w\tclock_pin_w\tinternal_w\tswitching_w\n")
        for name in sorted(per_register):
            r = per_register[name]
            table.write(f"{name}\t{r['unit']}\t{r['clock']}\t{r['gate'] or '-'}\t{r['clocked']:.4f}\t"
                        f"{r['changes']:.4f}\t{r['total']:.4e}\t{r['clock_pin_w']:.4e}\t{r['internal']:.4e}\t"
                        f"{r['switching']:.4e}\n")
    print(f"power_breakdown: {total_w * 1e3:.2f} mW in {len(instances):,} instances, "
          f"{len(per_register):,} registers, {len(gates)} clock gates; tables in {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff/aoa", help="sign-off's run folder")
    parser.add_argument("--odb", default="build/flow/final.odb", help="the signed-off layout")
    parser.add_argument("--out", default="build/power", help="folder of the tables")
    parser.add_argument("--instances", help="per-instance power, default SIGNOFF/power/instances.tsv")
    parser.add_argument("--liberty", help="standard cell Liberty, default the one of sign-off's power session")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    try:
        write_breakdown(args)
    except Failure as failure:
        print(f"power_breakdown: FAIL, {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
