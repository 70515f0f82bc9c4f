#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

FLOP_PATTERN = re.compile(r"sg13g2_s?df")
SCAN_FLOP_PATTERN = re.compile(r"sg13g2_sdf")
BUFFER_PATTERN = re.compile(r"sg13g2_(buf|dlygate\w*)_\d")
INVERTER_PATTERN = re.compile(r"sg13g2_inv_")
CLOCK_GATE_PATTERN = re.compile(r"sg13g2_slgcp_")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def cell_outputs(model_files):
    outputs = defaultdict(set)
    for path in model_files:
        module = None
        with open(path) as model:
            for line in model:
                words = line.split()
                if not words:
                    continue
                if words[0] == "module":
                    module = re.match(r"module\s+(\w+)", line).group(1)
                elif words[0] == "endmodule":
                    module = None
                elif words[0] == "output" and module:
                    names = re.sub(r"\[[^\]]*\]", "", line.split("output", 1)[1])
                    for name in re.split(r"[,;\s]+", names):
                        if name and name != "reg":
                            outputs[module].add(name)
    return outputs


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit("module %s not found in %s" % (top, path))
    body = text[start.end():text.index("endmodule", start.end())]
    body = body.split(";", 1)[1]
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "assign"):
            if statement.startswith("assign"):
                sys.exit("assign statements are not traced: " + statement[:80])
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net and not net.startswith("{") and "'" not in net:
                connections[pin] = net.strip()
        instances.append((cell, name.strip(), connections))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--include", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    outputs = cell_outputs(arguments.models)
    instances = read_netlist(arguments.netlist, arguments.top)

    driver = {}
    sinks = defaultdict(list)
    cells = {}
    flops = []
    for cell, name, connections in instances:
        cells[name] = (cell, connections)
        if FLOP_PATTERN.match(cell):
            flops.append(name)
        for pin, net in connections.items():
            if pin in outputs.get(cell, ()):
                driver[net] = (name, pin)
            else:
                sinks[net].append((name, pin))

    def scan_sinks(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, parity))
            for name, pin in sinks[current]:
                cell, connections = cells[name]
                if BUFFER_PATTERN.match(cell) and "X" in connections:
                    pending.append((connections["X"], parity))
                elif INVERTER_PATTERN.match(cell) and "Y" in connections:
                    pending.append((connections["Y"], parity ^ 1))
                elif SCAN_FLOP_PATTERN.match(cell) and pin == "SCD":
                    found.append(("flop", name, parity))
        return found

    def clock_root(net):
        for _ in range(64):
            if net not in driver:
                return net
            name, _pin = driver[net]
            cell, connections = cells[name]
            if BUFFER_PATTERN.match(cell) or INVERTER_PATTERN.match(cell):
                net = connections.get("A")
            elif CLOCK_GATE_PATTERN.match(cell):
                net = connections.get("CLK")
            else:
                return name
        return net

    chained = {}
    lengths = []
    inverted = []
    traced = []
    report = []
    members = []
    for chain in range(arguments.chains):
        net = "scan_in[%d]" % chain
        parity = 0
        length = 0
        fault = None
        roots = set()
        while True:
            found = scan_sinks(net)
            if len(found) != 1:
                names = ", ".join(item[1] for item in found) or "nothing"
                fault = "after %d flops %s reaches %s" % (length, net, names)
                break
            kind, name, step_parity = found[0]
            parity ^= step_parity
            if kind == "port":
                if name != "scan_out[%d]" % chain:
                    fault = "reaches %s" % name
                break
            if name in chained:
                fault = "%s already on chain %d" % (name, chained[name])
                break
            chained[name] = chain
            length += 1
            members.append("chain %d flop %d %s" % (chain, length, name))
            roots.add(clock_root(cells[name][1].get("CLK")))
            net = cells[name][1].get("Q")
            if net is None:
                fault = "%s has no Q net" % name
                break
        lengths.append(length)
        inverted.append(parity)
        traced.append(0 if fault else 1)
        clocks = " ".join(sorted(str(root) for root in roots))
        line = "chain %d length %d inverted %d clocks %s" % (chain, length, parity, clocks)
        report.append(line + (" FAULT " + fault if fault else ""))

    unchained = sorted(name for name in flops if name not in chained)
    for name in unchained:
        report.append("not on a chain: %s %s" % (cells[name][0], name))
    report.append("flops %d chained %d unchained %d" % (len(flops), len(chained), len(unchained)))

    with open(arguments.report, "w") as output:
        output.write("\n".join(report + members) + "\n")
    for line in report[:arguments.chains]:
        print(line)
    print(report[-1])

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(arguments.include, "w") as output:
        output.write("localparam int CHAIN_COUNT = %d;\n" % arguments.chains)
        output.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = %s;\n" % array(lengths))
        output.write("localparam bit CHAIN_INVERTED [CHAIN_COUNT] = %s;\n" % array(inverted))
        output.write("localparam bit CHAIN_TRACED [CHAIN_COUNT] = %s;\n" % array(traced))
        output.write("localparam int UNCHAINED_FLOPS = %d;\n" % len(unchained))
    return 0


if __name__ == "__main__":
    sys.exit(main())
