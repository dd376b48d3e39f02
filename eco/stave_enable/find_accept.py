#!/usr/bin/env python3
"""Finds the step accept of the fit loop in release 1.2's final netlist.

Release 1.2 computes accept (in_weight >= the step's threshold) in the fit
loop from the scaler's output registers and the table's threshold flops,
and synthesis left it as one net with a buffer tree, plus partial terms of
the compare that some consumers read directly. We simulate the netlist on
random register states, with cell functions from the Liberty file, and
find the net whose function is accept. Every pin outside the compare that
reads one of its partial terms must give its cell the same output with
accept (or its inverse) in place of the term, or the script fails.

Usage: find_accept.py NETLIST LIBERTY OUT
OUT lists, tab-separated:
  accept  NET                 the accept net, to be driven by the new register
  pin     INSTANCE PIN Q|Q_N  a partial term's reader, rewired to that output
  cone    INSTANCE            a compare cell, removed once nothing reads it
"""
import random
import re
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = text[match.end():block_end(text, match.end())]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():block_end(body, pin.end())]
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    return cells


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);'
    for match in re.finditer(pattern, text, re.M | re.S):
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', match.group(3)):
            connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[match.group(2).lstrip("\\")] = (match.group(1), connections)
    return instances


def main():
    netlist, liberty, out = sys.argv[1:4]
    cells = read_liberty(liberty)
    instances = read_netlist(netlist)

    def direction(cell, pin):
        if cell in cells:
            return cells[cell]["pins"].get(pin, (None, None))[0]
        return "output" if "DOUT" in pin else "input"

    def sequential(name):
        cell = instances[name][0]
        return cell not in cells or cells[cell]["sequential"]

    # drivers and loads
    driver = {}
    loads = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if direction(cell, pin) == "output":
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # random simulation from register outputs and ports
    rng = random.Random(1)
    values = {}
    expressions = {}

    def expression(cell, pin):
        key = (cell, pin)
        if key not in expressions:
            text = cells[cell]["pins"][pin][1]
            text = text.replace("!", "~").replace("+", "|").replace("*", "&")
            text = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", r'v["\1"]', text)
            expressions[key] = compile(text, cell, "eval")
        return expressions[key]

    def evaluate(cell, pin, inputs):
        return eval(expression(cell, pin), {}, {"v": inputs}) & MASK

    def value(net, forced=None):
        if forced and net in forced:
            return forced[net]
        if not forced and net in values:
            return values[net]
        source = driver.get(net)
        if source is None or sequential(source[0]):
            if net not in values:
                values[net] = rng.getrandbits(VECTORS)
            return values[net]
        name, pin = source
        cell, connections = instances[name]
        if cell.startswith("sg13g2_tie"):
            result = MASK if "tiehi" in cell else 0
        else:
            inputs = {p: value(n, forced) for p, n in connections.items()
                      if direction(cell, p) == "input"}
            result = evaluate(cell, pin, inputs)
        if not forced:
            values[net] = result
        return result

    def register_output(name):
        return value(instances[name][1]["Q"])

    # accept from its definition
    select = [register_output("u_scaler.out_step[%d]_reg" % bit) for bit in range(3)]
    select.append(register_output("u_scaler.out_sel_reg"))
    weight = [register_output("u_scaler.out_weight[%d]_reg" % bit) for bit in range(4)]
    threshold_flops = sorted(name for name in instances
                             if re.match(r"u_band_table\.g_copy\[\d\]\.threshold\[\d+\]_reg$", name))
    if len(threshold_flops) != 64:
        sys.exit("find_accept: %d threshold flops, not 64" % len(threshold_flops))
    threshold_bits = {}
    for name in threshold_flops:
        copy, bit = map(int, re.findall(r"\[(\d+)\]", name))
        threshold_bits[copy * 32 + bit] = register_output(name)
    threshold = [0] * 4
    for index in range(16):
        match = MASK
        for bit in range(4):
            match &= select[bit] if (index >> bit) & 1 else ~select[bit] & MASK
        for bit in range(4):
            threshold[bit] |= match & threshold_bits[index * 4 + bit]
    equal = [~(weight[bit] ^ threshold[bit]) & MASK for bit in range(4)]
    less = ((~weight[3] & threshold[3])
            | (equal[3] & ~weight[2] & threshold[2])
            | (equal[3] & equal[2] & ~weight[1] & threshold[1])
            | (equal[3] & equal[2] & equal[1] & ~weight[0] & threshold[0]))
    accept = ~less & MASK

    # nets reached from the threshold flops through logic
    reached = set()
    front = [instances[name][1]["Q"] for name in threshold_flops]
    while front:
        net = front.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in loads.get(net, []):
            if sequential(name):
                continue
            cell, connections = instances[name]
            front.extend(n for p, n in connections.items() if direction(cell, p) == "output")

    # the accept net: the one equal to accept nearest the compare
    candidates = [net for net in reached if value(net) == accept]
    if not candidates:
        sys.exit("find_accept: no net carries accept")

    def cone_of(net):
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            source = driver.get(current)
            if current not in reached or source is None or sequential(source[0]):
                continue
            name = source[0]
            if name in found:
                continue
            found.add(name)
            cell, connections = instances[name]
            stack.extend(n for p, n in connections.items() if direction(cell, p) == "input")
        return found

    accept_net = min(candidates, key=lambda net: len(cone_of(net)))
    cone = cone_of(accept_net)
    if any(value(net) == accept for name in cone for pin, net in instances[name][1].items()
           if direction(instances[name][0], pin) == "output" and net != accept_net):
        sys.exit("find_accept: accept is found twice in its own cone")

    # readers of partial terms
    rewired = []
    cone_nets = {instances[name][1][pin] for name in cone for pin in instances[name][1]
                 if direction(instances[name][0], pin) == "output"}
    for net in sorted(cone_nets - {accept_net}):
        for name, pin in loads.get(net, []):
            if name in cone:
                continue
            cell, connections = instances[name]
            if sequential(name):
                sys.exit("find_accept: register %s reads the partial term %s" % (name, net))
            outputs = [p for p in connections if direction(cell, p) == "output"]
            inputs = {p: value(n) for p, n in connections.items() if direction(cell, p) == "input"}
            choice = None
            for output_pin, replacement in (("Q", accept), ("Q_N", ~accept & MASK)):
                trial = dict(inputs)
                trial[pin] = replacement
                if all(evaluate(cell, o, trial) == evaluate(cell, o, inputs) for o in outputs):
                    choice = output_pin
                    break
            if choice is None:
                sys.exit("find_accept: %s/%s reads %s, which neither accept nor its inverse replaces"
                         % (name, pin, net))
            rewired.append((name, pin, choice))

    with open(out, "w") as handle:
        handle.write("# generated by eco/stave_enable/find_accept.py from %s\n" % netlist)
        handle.write("accept\t%s\n" % accept_net)
        for name, pin, choice in rewired:
            handle.write("pin\t%s\t%s\t%s\n" % (name, pin, choice))
        for name in sorted(cone):
            handle.write("cone\t%s\n" % name)
    print("find_accept: accept is %s, %d compare cells, %d partial-term readers"
          % (accept_net, len(cone), len(rewired)))


if __name__ == "__main__":
    main()
