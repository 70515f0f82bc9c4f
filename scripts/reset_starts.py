#!/usr/bin/env python3
"""The testbench's runs from a random start, repeated from many simulator seeds.

  reset_starts.py run BINARY --design DESIGN --out DIR [--seeds N] [--jobs N]

run: runs every run of DESIGN's bench whose plusargs ask for random register values
(+verilator+rand+reset+2) once for each simulator seed 1 to N, with the first
clock's period added last as the sign-off command adds it, and writes
DIR/NAME.seedS.log for each. A run passes when it exits 0 and its last line
ahead of the simulator's closing report is BENCH PASS, with no BENCH FAIL and
no %Error. The script prints each
seed's verdict and fails if any run fails or times out, or if DESIGN's bench has
no run from a random start.
"""
import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

RANDOM_START = "+verilator+rand+reset+2"
TIMEOUT_S = 300


def random_runs(design):
    data = json.loads(pathlib.Path(design).read_text())
    period = data["clocks"][0]["period_ns"]
    chosen = []
    for plusargs in data["bench"]["plusargs"]:
        words = plusargs.split()
        if RANDOM_START in words:
            name = ",".join(word.lstrip("+") for word in words)
            chosen.append((name, [*words, f"+period_ns={period}"]))
    return chosen


def run_one(binary, name, words, seed, out):
    log = out / f"{name}.seed{seed}.log"
    command = [str(binary), f"+verilator+seed+{seed}", *words]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False,
                                    timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return name, seed, f"timed out after {TIMEOUT_S} s"
    lines = log.read_text(errors="replace").splitlines()
    # the simulator's closing report ("- S i m u l a t i o n ...") follows the bench's last line
    while lines and lines[-1].startswith("- "):
        lines.pop()
    failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
    if failures:
        return name, seed, failures[0].strip()[:160]
    if status != 0:
        return name, seed, f"exit {status}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        tail = lines[-1].strip()[:160] if lines else "no output"
        return name, seed, f"no BENCH PASS at the end ({tail})"
    return name, seed, None


def command_run(args):
    binary = pathlib.Path(args.binary)
    if not binary.is_file():
        sys.exit(f"reset starts: no testbench binary {binary}")
    chosen = random_runs(args.design)
    if not chosen:
        sys.exit(f"reset starts: {args.design} has no bench run with {RANDOM_START}")
    if args.seeds < 1:
        sys.exit("reset starts: at least one seed is needed")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    failed = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run_one, binary, name, words, seed, out)
                for name, words in chosen for seed in range(1, args.seeds + 1)]
        for job in jobs:
            name, seed, failure = job.result()
            print(f"{name} seed {seed}: {'PASS' if failure is None else 'FAIL: ' + failure}")
            if failure is not None:
                failed.append(f"{name} seed {seed}")
    total = len(chosen) * args.seeds
    print(f"reset starts: {total - len(failed)} of {total} runs passed")
    if failed:
        sys.exit(f"reset starts: failed: {', '.join(failed)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run")
    run.add_argument("binary")
    run.add_argument("--design", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--seeds", type=int, default=40)
    run.add_argument("--jobs", type=int, default=4)
    run.set_defaults(handler=command_run)
    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
