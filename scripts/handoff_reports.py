#!/usr/bin/env python3
"""Sign-off reports, timing comparison and manifest of one hand-off set."""

import argparse
import csv
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

# slack of the figures to 6 decimals and of the items to 5 significant digits,
# and the 1 fs to which the hand-off constraints write the clock arrival
SDC_ROUNDING_NS = 1e-6


class Missing(Exception):
    pass


def load_report(signoff):
    path = Path(signoff) / "report.json"
    if not path.is_file():
        raise Missing(f"no sign-off report {path}")
    return json.loads(path.read_text())


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_layout(report, layouts):
    """The sign-off report must have judged exactly these layout files."""
    inputs = report.get("inputs", {})
    for layout in layouts:
        if layout not in inputs:
            raise Missing(f"the sign-off report names no {layout}")
        if inputs[layout] != sha256(layout):
            raise Missing(f"the sign-off report judged another {layout}")


def corner_names(report, mode):
    names = {}
    for key in report.get("figures", {}):
        found = re.fullmatch(rf"setup_slack_{mode}_((slow|fast|typ)\w*)_ns", key)
        if found:
            names[found.group(2)] = found.group(1)
    return names


def item_slack(report, name):
    for item in report["checks"].get("slack", {}).get("items", []):
        if item["name"] == name:
            found = re.match(r"(-?[0-9.]+(?:e-?\d+)?) ns", item["text"])
            if found:
                return found.group(1)
    return None


def half_unit(text):
    """Half of the last digit that a printed figure keeps."""
    digits = text.split(".")[1] if "." in text else ""
    return 0.5 * 10 ** -len(digits)


def parse_check_log(path):
    patterns = {
        ("setup", "hold"): r"setup wns (\S+) ns, hold wns (\S+) ns",
        ("output_setup", "output_hold"): r"output setup wns (\S+) ns, output hold wns (\S+) ns",
        ("bare",): r"unannotated loaded nets (\d+)",
    }
    values = {}
    for line in Path(path).read_text().splitlines():
        for keys, pattern in patterns.items():
            found = re.fullmatch(r"\w+ \w+: " + pattern, line)
            if found:
                values.update(zip(keys, found.groups()))
    return values


def timing(args):
    report = load_report(args.signoff)
    rows = []
    failed = []
    for log in args.logs:
        mode, corner = re.fullmatch(r".*handoff_timing_(\w+?)_(\w+)\.log", log).groups()
        corners = corner_names(report, mode)
        if corner not in corners:
            failed.append(f"{mode} {corner}: sign-off timed no such corner")
            continue
        full = corners[corner]
        values = parse_check_log(log)
        if values.get("bare") != "0":
            failed.append(f"{mode} {corner}: {values.get('bare', 'unknown')} loaded nets without parasitics")
        wanted = [
            ("setup wns", values.get("setup"), report["figures"].get(f"setup_slack_{mode}_{full}_ns")),
            ("hold wns", values.get("hold"), report["figures"].get(f"hold_slack_{mode}_{full}_ns")),
            ("output setup wns", values.get("output_setup"), item_slack(report, f"output_setup/{mode}/{full}")),
            ("output hold wns", values.get("output_hold"), item_slack(report, f"output_hold/{mode}/{full}")),
        ]
        for label, own, signed in wanted:
            if own is None or signed is None:
                failed.append(f"{mode} {corner} {label}: missing ({own} here, {signed} at sign-off)")
                rows.append((mode, full, label, own or "-", str(signed) if signed is not None else "-", "-", "MISSING"))
                continue
            signed_text = signed if isinstance(signed, str) else f"{signed:.6f}"
            limit = half_unit(signed_text) + half_unit(own) + SDC_ROUNDING_NS
            difference = float(own) - float(signed)
            verdict = "ok" if abs(difference) <= limit else "DIFFERS"
            if verdict != "ok":
                failed.append(f"{mode} {corner} {label}: {own} ns here, {signed_text} ns at sign-off")
            rows.append((mode, full, label, own, signed_text, f"{difference:+.6f}", verdict))

    header = ("mode", "corner", "figure", "hand-off ns", "sign-off ns", "difference", "")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines += [f"FAIL {text}" for text in failed]
    lines.append("hand-off timing " + ("differs from sign-off" if failed else "matches sign-off"))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def copy(source, target):
    if not Path(source).is_file():
        raise Missing(f"missing {source}")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)


def check_lines(report, name):
    check = report["checks"].get(name)
    if check is None:
        raise Missing(f"the sign-off report has no {name} check")
    lines = [f"{name}: {check['status']}"]
    lines += [f"  {item['name']}: {item['status']}, {item['text']}" for item in check.get("items", [])]
    lines += [f"  {key} = {value['value']}" for key, value in check.get("figures", {}).items()]
    lines += [f"  note: {note}" for note in check.get("notes", [])]
    return lines


def worst_nodes(path, count, lowest):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise Missing(f"no nodes in {path}")
    rows.sort(key=lambda row: float(row["Voltage"]), reverse=not lowest)
    return [f"  {row['Instance']}/{row['Terminal']} {row['Layer']} ({row['X location']}, {row['Y location']}) "
            f"{float(row['Voltage']):.6f} V" for row in rows[:count]]


def collect(args):
    signoff = Path(args.signoff)
    out = Path(args.out)
    report = load_report(signoff)
    check_layout(report, args.layout)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # worst paths of every mode and corner, setup and hold
    timing_dir = signoff / "timing"
    runs = sorted(path for path in timing_dir.glob("*/*") if path.is_dir())
    if not runs:
        raise Missing(f"no timing reports under {timing_dir}")
    for run in runs:
        for kind in ("setup", "hold"):
            copy(run / f"{kind}.rpt", out / "timing" / f"{run.parent.name}_{run.name}_{kind}.rpt")
    summary = [f"sign-off of {report['name']}: {report['verdict']}", ""]
    summary += check_lines(report, "slack")
    figures = report.get("figures", {})
    summary += [""] + [f"{key} = {value}" for key, value in figures.items()
                       if re.match(r"(setup|hold)_slack_|clock_(arrival|latency|skew)|port_skew|period", key)]
    (out / "timing" / "summary.txt").write_text("\n".join(summary) + "\n")

    # static IR drop of both supplies
    lines = check_lines(report, "ir")
    for net, lowest in (("VDD", True), ("VSS", False)):
        copy(signoff / "ir" / f"{net}.log", out / "ir" / f"{net}.log")
        lines += ["", f"{net}: ten worst nodes"] + worst_nodes(signoff / "ir" / f"{net}.voltage.csv", 10, lowest)
    (out / "ir" / "summary.txt").write_text("\n".join(lines) + "\n")

    # how far the ECO disturbed the base layout
    if args.eco_log:
        lines = ["ECO stage"]
        for log in args.eco_log:
            if not Path(log).is_file():
                raise Missing(f"missing {log}")
            text = Path(log).read_text().splitlines()
            lines += [f"  {line}" for line in text if line.startswith(("eco:", "eco_placed:"))]
            for at, line in enumerate(text):
                if line.startswith("Placement Analysis"):
                    lines += [f"  {entry}" for entry in text[at:at + 9] if entry.strip() and not entry.startswith("---")]
        lines += ["", "sign-off frozen-layout check"] + check_lines(report, "frozen")
        (out / "eco.txt").write_text("\n".join(lines) + "\n")

    index = [f"sign-off run {signoff}, verdict {report['verdict']}"]
    index += [f"layout {layout} sha256 {report['inputs'][layout]}" for layout in args.layout]
    index += [""] + sorted(str(path.relative_to(out)) for path in out.rglob("*") if path.is_file())
    (out / "index.txt").write_text("\n".join(index) + "\n")
    return 0


def tree_state():
    """The checked-out commit and the tracked files that differ from it, as git reports them."""
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.splitlines()
    return {"commit": commit, "changed": sorted(line[3:] for line in changed)}


def state(args):
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(tree_state(), indent=1) + "\n")
    return 0


def manifest(args):
    folder = Path(args.dir)
    target = folder / "manifest.txt"
    now = tree_state()
    if args.state:
        path = Path(args.state)
        if not path.is_file():
            raise Missing(f"no source state {path}")
        built = json.loads(path.read_text())
        when = "at the start of the build"
    else:
        built = now
        when = "when the set was written"
    lines = [f"revision {args.name}", f"top {args.top}", f"commit {built['commit']}"]
    if built["changed"]:
        lines.append(f"source tree {when}: differs from the commit in " + ", ".join(built["changed"]))
    else:
        lines.append(f"source tree {when}: clean")
    if args.state:
        if now["commit"] != built["commit"]:
            lines.append(f"checked-out commit when the set was written: {now['commit']}")
        later = sorted(set(now["changed"]) - set(built["changed"]))
        if later:
            lines.append("changed by the build before the set was written: " + ", ".join(later))
    lines.append("")
    for path in sorted(path for path in folder.rglob("*") if path.is_file() and path != target):
        digest = hashlib.md5()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path.relative_to(folder)}")
    target.write_text("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("timing", help="compare the hand-off timing check with sign-off")
    command.add_argument("--signoff", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("logs", nargs="+")
    command = commands.add_parser("collect", help="copy the sign-off reports of the layout")
    command.add_argument("--signoff", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--layout", nargs="+", required=True)
    command.add_argument("--eco-log", nargs="*")
    command = commands.add_parser("manifest", help="list the files of the set with md5 and the commit")
    command.add_argument("--dir", required=True)
    command.add_argument("--name", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--state", help="the source state that make signoff wrote before it built anything")
    command = commands.add_parser("state", help="write the checked-out commit and the changed tracked files")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"timing": timing, "collect": collect, "manifest": manifest, "state": state}[args.command](args)
    except Missing as error:
        print(f"Error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
