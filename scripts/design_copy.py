#!/usr/bin/env python3
"""A copy of a design's RTL with one line changed, for the checks that must fail on it.

  design_copy.py DESIGN OUT --file NAME --line TEXT [--new TEXT]

Copies every RTL file that DESIGN names into OUT/rtl, with the one line whose
text (without its indentation) is TEXT in the file NAME replaced by the new
text at the same indentation, or taken out without --new, and writes
OUT/design.json naming the copies. It stops if NAME is not among the files or
holds the line other than once.
"""
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--file", required=True)
    parser.add_argument("--line", required=True)
    parser.add_argument("--new")
    args = parser.parse_args()

    data = json.loads(pathlib.Path(args.design).read_text())
    out = pathlib.Path(args.out)
    (out / "rtl").mkdir(parents=True, exist_ok=True)
    files = []
    edited = 0
    for name in data["files"]:
        source = pathlib.Path(name)
        target = out / "rtl" / source.name
        text = source.read_text()
        if source.name == args.file:
            lines = text.splitlines(keepends=True)
            matches = [i for i, line in enumerate(lines) if line.strip() == args.line]
            if len(matches) != 1:
                sys.exit(f"design copy: {name} holds the line '{args.line}' {len(matches)} times, not once")
            old = lines[matches[0]]
            if args.new is None:
                del lines[matches[0]]
            else:
                lines[matches[0]] = old[:len(old) - len(old.lstrip())] + args.new + "\n"
            text = "".join(lines)
            edited += 1
        target.write_text(text)
        files.append(str(target))
    if edited != 1:
        sys.exit(f"design copy: {args.design} names no file {args.file}")
    data["files"] = files
    (out / "design.json").write_text(json.dumps(data, indent=2) + "\n")
    change = f"'{args.line}' taken out" if args.new is None else f"'{args.new}' in place of '{args.line}'"
    print(f"design copy: {args.file} with {change}, in {out}")


if __name__ == "__main__":
    main()
