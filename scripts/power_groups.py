#!/usr/bin/env python3
"""Power of a routed block by group, from a sign-off power run.

  power_groups.py SIGNOFF_DIR NETLIST [--json OUT] [--clock core_clk] [--period NS]

SIGNOFF_DIR is a sign-off run folder with power/instances.tsv (each instance's
power on the workload) and activity/activity.tcl (each pin's toggle rate and
time high on the workload); NETLIST is the routed Verilog netlist of the same
layout. It prints the power of each unit (the first level of the instance
name; cells that the layout adds are grouped by the prefix that names their
step), of each clock gate with its enable's duty, its flops and its subtree,
of each level of the clock tree, and of each SRAM kind with its accesses per
cycle. A file that is missing, an instance of the netlist that the power run
does not list, or a macro pin without activity stops it.
"""
import argparse
import collections
import json
import pathlib
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "COUT", "S"}
LAYOUT_PREFIXES = ("clkbuf_leaf", "clkbuf", "clkload", "rebuffer", "split", "remap", "hold", "fanout",
                   "load_slew", "max_cap", "max_length", "wire", "input", "output", "spare", "ANTENNA",
                   "FILLER", "TAP", "PHY", "place", "repair", "gate", "eco")


def fail(text):
    sys.exit(f"power_groups.py: {text}")


def read_instances(path):
    if not path.is_file():
        fail(f"no {path}")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unknown header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} is not six fields")
            power[fields[0]] = (fields[1], float(fields[5]) * 1000.0)
    return power


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not path.is_file():
        fail(f"no {path}")
    activity = {}
    with open(path) as handle:
        for line in handle:
            found = ACTIVITY.match(line.rstrip("\n"))
            if found:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    if not path.is_file():
        fail(f"no {path}")
    text = path.read_text()
    body = text[text.index("endmodule") if False else 0:]
    cells = {}
    for found in CELL.finditer(body):
        master, name, pins = found.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        cells[name] = (master, {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(pins)})
    if not cells:
        fail(f"{path} holds no cells")
    return cells


def kind(master):
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if "lgcp" in master:
        return "clock gate"
    if re.match(r"sg13g2_(s?df|dl)", master):
        return "sequential"
    if re.match(r"sg13g2_(fill|decap|antenna)", master):
        return "physical"
    return "combinational"


def group_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    for prefix in LAYOUT_PREFIXES:
        if name.startswith(prefix):
            return f"[layout] {prefix}"
    if re.match(r"_\d+_$", name):
        return "[top] synthesized"
    return "[other]"


def clock_tree(cells, power, clock):
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS and net:
                loads[net].append((name, pin))
    levels = collections.defaultdict(lambda: {"buffers": 0, "power": 0.0, "sinks": 0})
    gates = []
    frontier = [(clock, 0, None)]
    seen = set()
    while frontier:
        net, level, gate = frontier.pop()
        for name, pin in loads.get(net, []):
            if name in seen:
                continue
            master, pins = cells[name]
            if re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", master):
                seen.add(name)
                levels[level]["buffers"] += 1
                levels[level]["power"] += power[name][1]
                if gate is not None:
                    gate["subtree"] += power[name][1]
                out = pins.get("X") or pins.get("Y")
                frontier.append((out, level + 1, gate))
            elif kind(master) == "clock gate" and pin == "CLK":
                seen.add(name)
                record = {"name": name, "level": level, "power": power[name][1], "subtree": 0.0,
                          "flops": 0, "flop_power": 0.0, "gates": 0}
                if gate is not None:
                    gate["gates"] += 1
                gates.append(record)
                frontier.append((pins["GCLK"], level + 1, record))
            elif pin in ("CLK", "A_CLK", "B_CLK"):
                seen.add(name)
                levels[level]["sinks"] += 1
                if gate is not None and kind(master) == "sequential":
                    gate["flops"] += 1
                    gate["flop_power"] += power[name][1]
    return levels, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("signoff_dir")
    parser.add_argument("netlist")
    parser.add_argument("--json")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()
    run = pathlib.Path(args.signoff_dir)
    power = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    cells = read_netlist(pathlib.Path(args.netlist))
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} cells of the netlist are not in the power run, such as {missing[:3]}")
    report = json.loads((run / "report.json").read_text())
    total = report["checks"]["power"]["figures"]["power_mw"]["value"]

    units = collections.defaultdict(lambda: collections.Counter())
    for name, (master, value) in power.items():
        units[group_of(name)][kind(master)] += value
        units[group_of(name)]["cells"] += 0 if kind(master) == "physical" else 1
    print(f"power {total:.3f} mW, of which the instances below {sum(v for _, v in power.values()):.3f} mW")
    print("\nby unit (mW): unit, cells, sequential, clock gate, combinational, macro, total")
    rows = sorted(units.items(), key=lambda item: -sum(v for k, v in item[1].items() if k != "cells"))
    for unit, counter in rows:
        subtotal = sum(v for k, v in counter.items() if k != "cells")
        if subtotal < 0.01 and not counter["cells"]:
            continue
        print(f"  {unit:28s} {int(counter['cells']):6d} {counter['sequential']:8.3f} {counter['clock gate']:7.3f} "
              f"{counter['combinational']:8.3f} {counter['macro']:8.3f} {subtotal:8.3f}")

    levels, gates = clock_tree(cells, power, args.clock)
    print(f"\nclock tree of {args.clock} by level (buffers and their nets; sinks are flop and SRAM clock pins)")
    for level in sorted(levels):
        entry = levels[level]
        print(f"  level {level:2d}: {entry['buffers']:5d} buffers {entry['power']:8.3f} mW, {entry['sinks']:5d} sinks")
    print(f"  all levels: {sum(e['buffers'] for e in levels.values())} buffers "
          f"{sum(e['power'] for e in levels.values()):.3f} mW, {sum(e['sinks'] for e in levels.values())} sinks")

    print("\nclock gates: gate, enable duty, flops, gate + subtree mW, flops mW")
    gate_rows = []
    for gate in gates:
        pin = f"{gate['name']}.GATE"
        if pin not in activity:
            fail(f"no activity for {pin}")
        gate["duty"] = activity[pin][1]
        gate_rows.append(gate)
    by_group = collections.defaultdict(lambda: {"gates": 0, "flops": 0, "duty": [], "tree": 0.0, "flops_mw": 0.0})
    for gate in gate_rows:
        key = re.sub(r"\[\d+\]", "[*]", gate["name"])
        entry = by_group[key]
        entry["gates"] += 1
        entry["flops"] += gate["flops"]
        entry["duty"].append(gate["duty"])
        entry["tree"] += gate["power"] + gate["subtree"]
        entry["flops_mw"] += gate["flop_power"]
    for key, entry in sorted(by_group.items(), key=lambda item: -item[1]["tree"] - item[1]["flops_mw"]):
        duty = sum(entry["duty"]) / len(entry["duty"])
        print(f"  {key:70s} x{entry['gates']:3d} duty {duty:6.3f} flops {entry['flops']:5d} "
              f"tree {entry['tree']:7.3f} flops {entry['flops_mw']:7.3f}")

    print("\nSRAM kinds: macro, instances, mW, enables per cycle (port: enable, read, write)")
    kinds = collections.defaultdict(lambda: {"count": 0, "power": 0.0, "ports": collections.Counter()})
    for name, (master, value) in power.items():
        if kind(master) != "macro":
            continue
        entry = kinds[master]
        entry["count"] += 1
        entry["power"] += value
        for port in ("A", "B"):
            for pin in ("MEN", "REN", "WEN"):
                key = f"{name}.{port}_{pin}"
                if port == "A" and key not in activity:
                    fail(f"no activity for {key}")
                if key in activity:
                    entry["ports"][f"{port}_{pin}"] += activity[key][1]
    for master, entry in sorted(kinds.items()):
        ports = ", ".join(f"{pin} {value:.3f}" for pin, value in sorted(entry["ports"].items()))
        print(f"  {master:34s} x{entry['count']:2d} {entry['power']:8.3f} mW; per cycle, all instances: {ports}")

    if args.json:
        pathlib.Path(args.json).write_text(json.dumps({
            "power_mw": total,
            "units": {unit: dict(counter) for unit, counter in units.items()},
            "levels": {str(level): entry for level, entry in levels.items()},
            "gates": gate_rows,
            "srams": {master: {"count": e["count"], "power": e["power"], "ports": dict(e["ports"])}
                      for master, e in kinds.items()},
        }, indent=1))


if __name__ == "__main__":
    main()
