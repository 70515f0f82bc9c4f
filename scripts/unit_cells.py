#!/usr/bin/env python3
"""Cells of each unit from a synthesized netlist that keeps its modules.

usage: unit_cells.py NETLIST TOP [FLAT_NETLIST]

Prints one row per instance of the top, with the instances inside it grouped
by module, and the totals. With a flat netlist of the same design it also
prints that netlist's totals and the difference between the two.
"""
import re
import sys
from collections import Counter, defaultdict

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}
MACRO = re.compile(r"^RM_")
BUFFER_OR_TIE = re.compile(r"^sg13g2_(buf|tie)")
FLOP = re.compile(r"^sg13g2_s?df")


def read_modules(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        instances = []
        # skip the port list, then take each statement that is not a declaration
        for statement in body.split(";")[1:]:
            words = statement.split()
            if len(words) < 2 or words[0] in DECLARATIONS:
                continue
            instance = words[1]
            if words[1].startswith("#"):
                instance = statement.split(")", 1)[1].split()[0]
            instances.append((words[0], instance.lstrip("\\")))
        modules[name] = instances
    return modules


def base_module(name):
    return re.sub(r"\$\d+$", "", name)


def tally(modules, name, cache):
    """Leaf cells by kind, for one module and all below it."""
    if name in cache:
        return cache[name]
    counts = Counter()
    for master, _ in modules[name]:
        if master in modules:
            counts.update(tally(modules, master, cache))
            continue
        counts["cells"] += 1
        if MACRO.match(master):
            counts["macros"] += 1
        elif BUFFER_OR_TIE.match(master):
            counts["buffers"] += 1
        else:
            counts["logic"] += 1
            if FLOP.match(master):
                counts["flops"] += 1
    cache[name] = counts
    return counts


def own(modules, name):
    return tally({name: [entry for entry in modules[name] if entry[0] not in modules]}, name, {})


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    modules = read_modules(sys.argv[1])
    top = sys.argv[2]
    if top not in modules:
        sys.exit(f"no module {top} in {sys.argv[1]}")
    cache = {}
    total = tally(modules, top, cache)
    standard = total["cells"] - total["macros"]

    print(f"{'instance':<34}{'module':<18}{'cells':>8}{'share':>8}{'logic':>8}{'flops':>7}{'macros':>7}")
    rows = [(instance, master) for master, instance in modules[top] if master in modules]
    rows.sort(key=lambda row: -tally(modules, row[1], cache)["cells"])
    for instance, master in rows:
        counts = tally(modules, master, cache)
        cells = counts["cells"] - counts["macros"]
        print(f"{instance:<34}{base_module(master):<18}{cells:>8}{100.0 * cells / standard:>7.1f}%"
              f"{counts['logic']:>8}{counts['flops']:>7}{counts['macros']:>7}")
        inside = defaultdict(lambda: [0, Counter()])
        for sub_master, _ in modules[master]:
            if sub_master in modules:
                group = inside[base_module(sub_master)]
                group[0] += 1
                group[1].update(tally(modules, sub_master, cache))
        for sub_name, (count, sub_counts) in sorted(inside.items()):
            cells = sub_counts["cells"] - sub_counts["macros"]
            print(f"  {count} x {sub_name:<28}{'':<18}{cells:>8}{100.0 * cells / standard:>7.1f}%"
                  f"{sub_counts['logic']:>8}{sub_counts['flops']:>7}{sub_counts['macros']:>7}")
    glue = own(modules, top)
    print(f"{'(top level)':<34}{top:<18}{glue['cells']:>8}{100.0 * glue['cells'] / standard:>7.1f}%"
          f"{glue['logic']:>8}{glue['flops']:>7}{glue['macros']:>7}")
    print(f"total: {standard} cells and {total['macros']} macros, {total['logic']} logic cells "
          f"without buffers and ties, {total['flops']} flops")

    if len(sys.argv) == 4:
        flat_modules = read_modules(sys.argv[3])
        if top not in flat_modules:
            sys.exit(f"no module {top} in {sys.argv[3]}")
        flat = tally(flat_modules, top, {})
        flat_standard = flat["cells"] - flat["macros"]
        print(f"flat: {flat_standard} cells and {flat['macros']} macros, {flat['logic']} logic cells "
              f"without buffers and ties, {flat['flops']} flops")
        print(f"kept modules: {standard - flat_standard:+d} cells ({100.0 * (standard - flat_standard) / flat_standard:+.1f}%), "
              f"{total['logic'] - flat['logic']:+d} logic cells ({100.0 * (total['logic'] - flat['logic']) / flat['logic']:+.1f}%)")


if __name__ == "__main__":
    main()
