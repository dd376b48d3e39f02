"""Liberty models of aoa_top against the block's own STA on the extracted layout, by port group and corner."""
import re
import sys

# Each group's ports are compared, and the row shows the port with the
# largest value in the block's own STA.
GROUPS = {
    "func": [
        ("stave link input", "setup", r"stave_(valid|index|i|q)\b"),
        ("bus input", "setup", r"bus_in_"),
        ("bus input", "hold", r"bus_in_"),
        ("register port input", "setup", r"cfg_(req|write|addr|wdata)\b"),
        ("angle port output", "clock_to_output_max", r"angle_"),
        ("angle port output", "clock_to_output_min", r"angle_"),
        ("bus output", "clock_to_output_max", r"bus_out_"),
        ("bus output", "clock_to_output_min", r"bus_out_"),
    ],
    # Under test_mode the resets reach their flops directly, so their
    # recovery and removal checks show up as setup and hold.
    "shift": [
        ("scan input", "setup", r"scan_in\["),
        ("scan input", "hold", r"scan_in\["),
        ("scan output", "clock_to_output_max", r"scan_out\["),
        ("scan output", "clock_to_output_min", r"scan_out\["),
        ("reset", "setup", r"rst_"),
        ("reset", "hold", r"rst_"),
    ],
}
# The model carries setup, hold and one clock-to-output, the latest. Its
# setup, hold and clock-to-output must agree with the block's STA within this.
# The clock-to-output table is indexed by the load outside the block, but its
# driver also sees the port wire inside (the pin's capacitance in the model),
# so the model reads low by that wire's share of the driver delay. The check
# therefore reads the table at both loads together.
TOLERANCE_NS = 0.010


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(items, at=0):
    """Groups as (name, args, children) and attributes as (name, value, None)."""
    body = []
    while at < len(items) and items[at] != "}":
        name = items[at]
        if items[at + 1] == ":":
            end = items.index(";", at)
            body.append((name, " ".join(items[at + 2:end]).strip('"'), None))
            at = end + 1
            continue
        end = items.index(")", at)
        args = [item.strip('"') for item in items[at + 2:end] if item != ","]
        if items[end + 1] == "{":
            children, at = parse(items, end + 2)
            body.append((name, args, children))
            at += 1
        else:
            body.append((name, args, None))
            at = end + 1 if items[end + 1] != ";" else end + 2
    return body, at


def floats(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def read_liberty(path):
    """{pin: [(related_pin, timing_type, {table: (index, values)})]} and {pin: capacitance}"""
    library, _ = parse(tokens(open(path).read()))
    pins = {}
    capacitance = {}

    def walk(body):
        for name, args, children in body:
            if children is None:
                continue
            if name == "pin":
                arcs = pins.setdefault(args[0], [])
                for key, value, sub in children:
                    if key == "capacitance" and sub is None:
                        capacitance[args[0]] = float(value)
                for kind, _, timing in children:
                    if kind != "timing" or timing is None:
                        continue
                    attributes = {key: value for key, value, sub in timing if sub is None}
                    tables = {}
                    for key, _, table in timing:
                        if table is None:
                            continue
                        index = [floats(value) for item, value, sub in table if item == "index_1"]
                        values = [floats(value) for item, value, sub in table if item == "values"][0]
                        tables[key] = (index[0] if index else [], values)
                    arcs.append((attributes.get("related_pin"), attributes.get("timing_type"), tables))
            walk(children)

    walk(library)
    return pins, capacitance


def interpolate(index, values, x):
    if len(values) == 1:
        return values[0]
    for k in range(len(index) - 1):
        if x <= index[k + 1] or k == len(index) - 2:
            share = (x - index[k]) / (index[k + 1] - index[k])
            return values[k] + share * (values[k + 1] - values[k])


def model_value(arcs, check, clock, load):
    """The model's figure in the STA's terms, or None where it has no arc."""
    wanted = {"setup": "setup_rising", "hold": "hold_rising",
              "clock_to_output_max": "rising_edge", "clock_to_output_min": "rising_edge"}[check]
    found = []
    for related, kind, tables in arcs:
        if related != clock or kind != wanted:
            continue
        names = ["rise_constraint", "fall_constraint"] if check in ("setup", "hold") else ["cell_rise", "cell_fall"]
        for name in names:
            if name in tables:
                found.append(interpolate(*tables[name], load))
    if not found:
        return None
    return min(found) if check == "clock_to_output_min" else max(found)


def main():
    mode, sdc, output, views = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    constraints = open(sdc).read()
    load = float(re.search(r"set_load\s+([0-9.]+)\s+\[all_outputs\]", constraints).group(1))
    constants = re.findall(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+(\w+)\]", constraints, flags=re.M)
    rows = []
    tree = []
    failures = []
    summary = []
    if not constants:
        failures.append(f"{sdc} holds no port by case analysis")
    residual = (0.0, "")
    for view in views:
        corner, liberty, sta = view.split(":")
        pins, capacitance = read_liberty(liberty)
        block = {}
        latency = {}
        for line in open(sta):
            if line.startswith("#"):
                continue
            name, check, clock, _, derated, plain = line.rstrip("\n").split("\t")
            if name in ("registers", "macros"):
                latency[(name, check, clock)] = float(plain)
            else:
                block[(name, check)] = (clock, float(plain), float(derated))

        # Ports held by case analysis must not be timed in the model, so the
        # chip's own constraints decide when they may change.
        for value, name in constants:
            if name not in pins:
                failures.append(f"{corner}: the model has no pin {name}")
            elif pins[name]:
                failures.append(f"{corner}: {name} is held at {value} by case analysis but is timed in the model")
            else:
                summary.append(f"{corner}: {name} is held at {value} by case analysis and has no arc in the model, "
                               f"{capacitance.get(name, 0.0) * 1000:.1f} fF")

        # what the model leaves out, over every port of the block's STA
        for check, label in (("setup", "OCV raises setup"), ("hold", "OCV raises hold"),
                             ("clock_to_output_max", "OCV raises clock-to-output")):
            found = [(derated - plain, name) for (name, kind), (_, plain, derated) in block.items() if kind == check]
            if found:
                summary.append(f"{corner}: {label} by up to {max(found)[0]:.3f} ns ({max(found)[1]})")
        early = []
        for (name, kind), (clock, plain, _) in block.items():
            if kind == "clock_to_output_min":
                value = model_value(pins.get(name, []), kind, clock, load + capacitance.get(name, 0.0))
                if value is not None:
                    early.append((value - plain, name))
        if early:
            summary.append(f"{corner}: the model's earliest clock-to-output, read at the outside load plus the pin's own, "
                           f"exceeds the block's by up to {max(early)[0]:.3f} ns ({max(early)[1]})")

        for group, check, pattern in GROUPS[mode]:
            ports = [(name, values) for (name, kind), values in block.items()
                     if kind == check and re.match(pattern, name)]
            if not ports:
                failures.append(f"{corner}: no {check} of any {group} port in the block's STA")
                continue
            worst_gap = (0.0, "")
            spread = max(abs(derated - plain) for _, (_, plain, derated) in ports)
            for name, (clock, plain, derated) in ports:
                value = model_value(pins.get(name, []), check, clock, load)
                if value is None:
                    if check != "clock_to_output_min":
                        failures.append(f"{corner}: {name} has no {check} arc in the model")
                    continue
                gap = value - plain
                if abs(gap) > abs(worst_gap[0]):
                    worst_gap = (gap, name)
                if check == "clock_to_output_max":
                    value = model_value(pins[name], check, clock, load + capacitance.get(name, 0.0))
                    if abs(value - plain) > abs(residual[0]):
                        residual = (value - plain, f"{name}, {corner}")
                if check != "clock_to_output_min" and abs(value - plain) > TOLERANCE_NS:
                    failures.append(f"{corner}: {name} {check}: model {value:.3f} ns, block {plain:.3f} ns")
            pick = min if check == "clock_to_output_min" else max
            name, (clock, plain, derated) = pick(ports, key=lambda item: item[1][1])
            value = model_value(pins.get(name, []), check, clock, load)
            rows.append((group, check.replace("_", " "), name, corner, value, plain, derated, spread, worst_gap))

        for clock in sorted({key[2] for key in latency}):
            arcs = pins.get(clock, [])
            # Registers and SRAMs take the rising edge, so the rising tree path counts.
            earliest = [value for value in (latency.get(("registers", "latency_min", clock)),
                                            latency.get(("macros", "latency_min", clock))) if value is not None]
            for side, kind, sta in (("max", "max_clock_tree_path", latency.get(("registers", "latency_max", clock))),
                                    ("min", "min_clock_tree_path", min(earliest) if earliest else None)):
                values = [interpolate(*tables["cell_rise"], load) for _, timing, tables in arcs
                          if timing == kind and "cell_rise" in tables]
                model = values[0] if values else None
                if model is None or sta is None:
                    failures.append(f"{corner}: no {kind} of {clock} in the model or the block's STA")
                elif abs(model - sta) > TOLERANCE_NS:
                    failures.append(f"{corner}: {clock} {kind}: model {model:.3f} ns, block {sta:.3f} ns")
                tree.append((clock, corner, side, model, sta,
                             latency.get(("registers", "latency_min", clock)),
                             latency.get(("registers", "latency_mean", clock)),
                             latency.get(("registers", "latency_max", clock)),
                             latency.get(("macros", "latency_min", clock)),
                             latency.get(("macros", "latency_max", clock))))

    def number(value):
        return "none" if value is None else f"{value:.3f}"

    lines = [f"# aoa_top, {mode} mode: Liberty models against the block's own STA on the extracted layout, written by views/compare.py",
             f"# ns from the edge at the block's clock pin; outputs loaded with {load * 1000:.0f} fF; "
             f"no uncertainty; 'STA OCV' adds the SDC's 5% derates, 'OCV max' is their largest effect in the group",
             "# The models carry no OCV (write_timing_model sets the derates aside) and are compared with the STA without it.",
             "",
             f"{'group':<20} {'check':<21} {'worst port':<18} {'corner':<16} {'Liberty':>8} {'STA':>8} "
             f"{'diff':>7} {'STA OCV':>8} {'OCV max':>8}  largest diff in group"]
    for group, check, name, corner, value, plain, derated, spread, (gap, gap_name) in rows:
        diff = "" if value is None else f"{value - plain:+.3f}"
        largest = f"{gap:+.3f} ({gap_name})" if gap_name else ""
        lines.append(f"{group:<20} {check:<21} {name:<18} {corner:<16} {number(value):>8} {plain:>8.3f} "
                     f"{diff:>7} {derated:>8.3f} {spread:>8.3f}  {largest}")
    lines += ["", f"{'clock':<8} {'corner':<16} {'tree path':<9} {'Liberty':>8} {'STA':>8}  "
              f"rising edge: registers min / mean / max, SRAM clock pins min / max"]
    for clock, corner, side, model, sta, low, mean, high, macro_low, macro_high in tree:
        lines.append(f"{clock:<8} {corner:<16} {side:<9} {number(model):>8} {number(sta):>8}  "
                     f"{number(low)} / {number(mean)} / {number(high)}, {number(macro_low)} / {number(macro_high)}")
    lines.append("")
    lines.append(f"clock-to-output read at the outside load plus the pin's own: largest diff {residual[0]:+.3f} ns ({residual[1]})")
    lines += summary
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append(f"compare: {'FAIL' if failures else 'PASS'}")
    with open(output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
