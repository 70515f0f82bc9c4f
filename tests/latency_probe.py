#!/usr/bin/env python3
"""Run the testbench with the latency probe bound in, once per run of the design's
bench, and set the probe's record-end figures beside the testbench's own."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys


def run_name(plusargs):
    return plusargs.split()[0].removeprefix("+test=")


def figure(text, name):
    found = re.search(rf"^FIGURE {name} (\S+)$", text, re.M)
    return found.group(1) if found else None


def probe_line(text, name):
    found = re.search(rf"^PROBE {name} (.*)$", text, re.M)
    return found.group(1) if found else ""


def run(binary, plusargs, log):
    command = [str(binary), "+verilator+seed+1", *plusargs.split()]
    with open(log, "w") as out:
        subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, check=False)
    text = log.read_text()

    verdict = re.search(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    symbols = re.match(r"(\d+) measured, (\d+) outside clean intervals, (\d+) held by ENABLE, (\d+) over",
                       probe_line(text, "symbols"))
    worst = re.match(r"(\d+) \((\d+) symbols\) at (.*)$", probe_line(text, "symbol_worst"))
    end = re.match(r"(\d+) over (\d+) records at .*packer (\d+) cycles", probe_line(text, "record_end_worst"))
    port = re.match(r"(\d+), packer (\d+) to (\d+) cycles", probe_line(text, "port_worst"))
    errors = re.match(r"(\d+)", probe_line(text, "errors"))
    skid = re.match(r"(\d+) beats \((\d+) bytes\) at (.*)$", probe_line(text, "skid_worst"))
    skid_full = re.match(r"(\d+) beats \((\d+) bytes\), skid_bytes_worst (\d+), open at the end (\d+) beats",
                         probe_line(text, "skid_full_worst"))
    return {
        "run": run_name(plusargs),
        "bench": "PASS" if verdict and verdict.group(1) == "PASS" else "FAIL",
        "latency": figure(text, "latency_cycles"),
        "rate": figure(text, "bytes_per_cycle"),
        "symbols": int(symbols.group(1)) if symbols else None,
        "over": int(symbols.group(4)) if symbols else None,
        "symbol_worst": int(worst.group(1)) if worst else None,
        "symbol_where": worst.group(3) if worst else "",
        "end": int(end.group(1)) if end else None,
        "end_packer": int(end.group(3)) if end else None,
        "port": int(port.group(1)) if port else None,
        "packer": f"{port.group(2)}-{port.group(3)}" if port else "",
        "errors": int(errors.group(1)) if errors else None,
        "skid": int(skid.group(1)) if skid else None,
        "skid_bytes": int(skid.group(2)) if skid else None,
        "skid_where": skid.group(3) if skid else "",
        "skid_full": int(skid_full.group(1)) if skid_full else None,
        "skid_bytes_worst": int(skid_full.group(3)) if skid_full else None,
    }


# Upper bounds on the beats in flight, from the Kerry-CE Specification, Latency: beats accepted
# whose symbols are not yet at S9, the bytes that those beats carry, and the beats while every beat
# in flight is full or carries tlast
SKID_BEATS = 343
SKID_BYTES = 322
SKID_FULL_BEATS = 92


def judge(result, bounds):
    if result["errors"] != 0 or result["symbols"] is None or result["skid"] is None or result["skid_full"] is None:
        return "probe error"
    if (result["skid"] > bounds.skid_beats or result["skid_bytes_worst"] > bounds.skid_bytes
            or result["skid_full"] > bounds.skid_full_beats):
        return "SKID OVER"
    if result["latency"] is None and result["port"] is None:
        return "agree"
    if result["latency"] is None or result["port"] != int(result["latency"]):
        return "MISMATCH"
    return "agree"


def show(value):
    return "-" if value is None else str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("binary", type=pathlib.Path)
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--skid-beats", type=int, default=SKID_BEATS)
    parser.add_argument("--skid-bytes", type=int, default=SKID_BYTES)
    parser.add_argument("--skid-full-beats", type=int, default=SKID_FULL_BEATS)
    args = parser.parse_args()

    plusargs = json.loads(args.design.read_text())["bench"]["plusargs"]
    args.out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run, args.binary.resolve(), item, args.out / f"{run_name(item)}.log") for item in plusargs]
        results = [job.result() for job in jobs]

    columns = ("run", "bench", "tb", "probe port", "S9 end", "tb - 4", "packer", "symbol worst", "symbols",
               "over 13", "skid beats", "skid bytes", "full beats", "check")
    print("  ".join(f"{name:>12}" for name in columns))
    disagree = 0
    for result in results:
        verdict = judge(result, args)
        disagree += verdict != "agree"
        limit = None if result["latency"] is None else int(result["latency"]) - 4
        end = "-" if result["end"] is None else f"{result['end']}+{result['end_packer']}"
        row = (result["run"], result["bench"], show(result["latency"]), show(result["port"]), end,
               show(limit), result["packer"] or "-", show(result["symbol_worst"]), show(result["symbols"]),
               show(result["over"]), show(result["skid"]), show(result["skid_bytes_worst"]), show(result["skid_full"]),
               verdict)
        print("  ".join(f"{value:>12}" for value in row))
    for result in results:
        if result["rate"] is not None:
            print(f"{result['run']}: bytes_per_cycle {result['rate']}")
    for result in results:
        print(f"{result['run']}: worst symbol {show(result['symbol_worst'])} at {result['symbol_where']}")
    for result in results:
        print(f"{result['run']}: skid {show(result['skid'])} beats ({show(result['skid_bytes'])} bytes) at {result['skid_where']}")
    print(f"skid bounds: {args.skid_beats} beats, {args.skid_bytes} bytes, {args.skid_full_beats} beats while all are full")
    print(f"{len(results) - disagree} passed, {disagree} failed")
    return 1 if disagree else 0


if __name__ == "__main__":
    sys.exit(main())
