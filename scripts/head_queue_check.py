#!/usr/bin/env python3
"""Drain order of the head write queues on every testbench run.

  head_queue_check.py BINARY --design DESIGN --out DIR [--jobs N]

Runs the testbench binary, built with tests/head_queue_check.sv bound in, once
per run of DESIGN's bench; every run must end with BENCH PASS and with the
check's HEAD QUEUE line showing no errors, and the runs together must drain
entries, else the check fails.
"""
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

from port_traces import runs

LINE = re.compile(r"^HEAD QUEUE edges (\d+) drains (\d+) order_errors (\d+) other_errors (\d+) "
                  r"worst_wait (\d+) bound (\d+)$", re.M)


def run_one(binary, name, plusargs, out):
    log = out / f"{name}.log"
    command = [str(binary), "+verilator+seed+1", *plusargs.split()]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False).returncode
    text = log.read_text()
    found = LINE.findall(text)
    return {
        "run": name,
        "status": status,
        "bench": re.search(r"^BENCH PASS$", text, re.M) is not None,
        "figures": [int(value) for value in found[0]] if len(found) == 1 else None,
        "errors": re.findall(r"^HEAD QUEUE ERROR .*$", text, re.M),
    }


def check(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = []
    total_drains = 0
    worst = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run_one, args.binary, name, plusargs, out) for name, plusargs in runs(args.design)]
        results = [job.result() for job in jobs]
    print(f"{'run':14} {'bench':9} {'edges':>8} {'drains':>8} {'order':>6} {'other':>6} {'wait':>5}")
    for result in results:
        figures = result["figures"]
        bench = "PASS" if result["status"] == 0 and result["bench"] else "not PASS"
        if figures is None:
            print(f"{result['run']:14} {bench:9} no single HEAD QUEUE line in {out / (result['run'] + '.log')}")
            failed.append(result["run"])
            continue
        edges, drains, order, other, wait, bound = figures
        print(f"{result['run']:14} {bench:9} {edges:8} {drains:8} {order:6} {other:6} {wait:5}"
              + ("  (no drains)" if drains == 0 else ""))
        for line in result["errors"][:3]:
            print(f"  {line}")
        total_drains += drains
        worst = max(worst, wait)
        if bench != "PASS" or order or other or wait > bound:
            failed.append(result["run"])
    if failed:
        sys.exit(f"head queue check: failed: {' '.join(failed)}")
    if total_drains == 0:
        sys.exit("head queue check: no run drained an entry, so nothing was judged")
    print(f"HEAD QUEUE CHECK PASS: {len(results)} runs, {total_drains} drains in round-robin order, "
          f"worst wait {worst} drains of other entries (bound {bound})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("binary")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    check(parser.parse_args())


if __name__ == "__main__":
    main()
