#!/usr/bin/env python3
"""Port traces of two revisions on every testbench run, and their comparison.

  port_traces.py run BINARY --design DESIGN --out DIR [--jobs N]
      run the testbench binary (built with tests/port_trace.sv bound in) once per
      run of DESIGN's bench, each writing DIR/NAME.core_clk and DIR/NAME.reg_clk
  port_traces.py compare DIR_A DIR_B --design DESIGN
      compare the two folders' traces of every run of DESIGN's bench, line by
      line; stop at the first difference with its run, clock, cycle and ports
  port_traces.py alter SRC DST --run NAME --cycle N --port PORT
      copy SRC to DST with one value changed: PORT at core_clk cycle N of run
      NAME, for the check that compare fails on a changed trace

Every run must end its bench with BENCH PASS, and every trace must hold its
header and its end line; anything else fails, as does a missing file.
"""
import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys

CLOCKS = ("core_clk", "reg_clk")


def runs(design):
    bench = json.loads(pathlib.Path(design).read_text())["bench"]
    return [(plusargs.split()[0].removeprefix("+test="), plusargs) for plusargs in bench["plusargs"]]


def run_one(binary, name, plusargs, out):
    log = out / f"{name}.log"
    command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+port_trace={out / name}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False).returncode
    passed = re.search(r"^BENCH PASS$", log.read_text(), re.M) is not None
    return name, status, passed


def command_run(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run_one, args.binary, name, plusargs, out) for name, plusargs in runs(args.design)]
        for job in jobs:
            name, status, passed = job.result()
            print(f"{name}: exit {status}, bench {'PASS' if passed else 'not passed'}")
            if status != 0 or not passed:
                failed.append(name)
    if failed:
        sys.exit(f"port traces: runs without BENCH PASS: {' '.join(failed)}")


def read_trace(path):
    if not path.is_file():
        sys.exit(f"port traces: no trace {path}")
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# cycle ") or not re.fullmatch(r"# end \d+", lines[-1]):
        sys.exit(f"port traces: {path} has no header or no end line, so its run did not end")
    return lines[0].split()[2:], lines[1:-1], int(lines[-1].split()[2])


def command_compare(args):
    lines_read = 0
    for name, _ in runs(args.design):
        for clock in CLOCKS:
            path_a = pathlib.Path(args.dir_a) / f"{name}.{clock}"
            path_b = pathlib.Path(args.dir_b) / f"{name}.{clock}"
            ports_a, lines_a, end_a = read_trace(path_a)
            ports_b, lines_b, end_b = read_trace(path_b)
            if ports_a != ports_b:
                sys.exit(f"port traces: {path_a} and {path_b} name different ports")
            for line_a, line_b in zip(lines_a, lines_b):
                if line_a != line_b:
                    fields_a, fields_b = line_a.split(), line_b.split()
                    if len(fields_a) != len(ports_a) + 1 or len(fields_b) != len(ports_b) + 1:
                        sys.exit(f"port traces: unreadable line in run {name}, {clock}: {line_a!r} / {line_b!r}")
                    if fields_a[0] != fields_b[0]:
                        sys.exit(f"port traces: run {name}, {clock}: cycle {fields_a[0]} against {fields_b[0]}")
                    differ = [f"{port} {value_a} against {value_b}" for port, value_a, value_b
                              in zip(ports_a, fields_a[1:], fields_b[1:]) if value_a != value_b]
                    print(f"DIFFERENT run {name}, {clock} cycle {fields_a[0]}: " + "; ".join(differ))
                    sys.exit(1)
            if len(lines_a) != len(lines_b) or end_a != end_b:
                print(f"DIFFERENT run {name}, {clock}: {end_a} cycles against {end_b}")
                sys.exit(1)
            lines_read += len(lines_a)
            print(f"same: run {name}, {clock}, {end_a} cycles")
    print(f"PORT TRACES SAME: {lines_read} sampled edges")


def command_alter(args):
    source, target = pathlib.Path(args.src), pathlib.Path(args.dst)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    path = target / f"{args.run}.core_clk"
    ports, lines, _ = read_trace(path)
    column = ports.index(args.port) + 1
    text = path.read_text().splitlines()
    for number, line in enumerate(text):
        fields = line.split()
        if fields and fields[0] == str(args.cycle):
            value = fields[column]
            fields[column] = format(int(value, 16) ^ 1, "x").rjust(len(value), "0") if "x" not in value else "0" * len(value)
            text[number] = " ".join(fields)
            path.write_text("\n".join(text) + "\n")
            print(f"altered run {args.run}, core_clk cycle {args.cycle}: {args.port} {value} to {fields[column]}")
            return
    sys.exit(f"port traces: no cycle {args.cycle} in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("run")
    run.add_argument("binary")
    run.add_argument("--design", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--jobs", type=int, default=4)
    compare = sub.add_parser("compare")
    compare.add_argument("dir_a")
    compare.add_argument("dir_b")
    compare.add_argument("--design", required=True)
    alter = sub.add_parser("alter")
    alter.add_argument("src")
    alter.add_argument("dst")
    alter.add_argument("--run", required=True)
    alter.add_argument("--cycle", type=int, required=True)
    alter.add_argument("--port", required=True)
    args = parser.parse_args()
    {"run": command_run, "compare": command_compare, "alter": command_alter}[args.command](args)


if __name__ == "__main__":
    main()
