#!/usr/bin/env python3
"""The masks that a metal-only ECO changes, from the base and ECO layouts' DEF.

Cells are compared by name, master, place and orientation; a change there
would touch the base layers. Wiring is compared layer by layer: every routed
segment and via of the NETS and SPECIALNETS sections, as the DEF writes them.
A layer whose shapes differ is a mask that the ECO changes; a via counts on
its cut layer, as the technology LEF or the DEF defines it, and its metal
enclosures with the wires that it joins. Exits 1 when a
cell differs, since the change is then not metal-only.
"""

import argparse
import re
import sys
from collections import defaultdict


def lef_vias(path):
    """The cut layer of each via of the technology LEF."""
    cuts = {}
    via = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            via = words[1]
        elif via and len(words) >= 2 and words[0] == "LAYER" and "via" in words[1].lower():
            cuts[via] = words[1]
        elif via and words[:2] == ["END", via]:
            via = None
    return cuts


def read_def(path, cuts):
    components = {}
    wiring = defaultdict(set)
    section = None
    net = None
    text = open(path).read()
    statement = []
    for line in text.split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS") and len(words) >= 2:
            section = words[0]
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if section == "VIAS":
            if line.rstrip().endswith(";"):
                body, statement = statement, []
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", " ".join(body))
                rects = re.findall(r"\+ RECT (\S+)", " ".join(body))
                cut = [layer for layer in ([layers.group(2)] if layers else rects) if "via" in layer.lower()]
                if body[0] == "-" and cut:
                    cuts[body[1]] = cut[0]
            continue
        if not line.rstrip().endswith(";"):
            continue
        body, statement = statement, []
        if section == "COMPONENTS":
            if body[0] == "-":
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", " ".join(body))
                components[body[1]] = (body[2], place.groups() if place else None)
            continue
        if body[0] != "-":
            continue
        net = body[1]
        joined = " ".join(body)
        # each routed piece: a layer, then points and vias up to the next keyword
        for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", joined)[1:]:
            piece = piece.strip()
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            rest = piece[len(layer):]
            rest = re.sub(r"\+ (?:USE|SHAPE|SOURCE|WEIGHT|STYLE) \S+", "", rest).rstrip(" ;")
            wiring[layer].add((net, rest.strip()))
            for via in re.findall(r"\)\s+([A-Za-z]\S*)", rest):
                if via in ("RECT", "MASK", "VIRTUAL"):
                    continue
                if via not in cuts:
                    raise ValueError("via %s of net %s has no cut layer in the LEF or the DEF" % (via, net))
                wiring[cuts[via]].add((net, rest.strip()))
    return components, wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tech_lef")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    args = parser.parse_args()
    cuts = lef_vias(args.tech_lef)
    if not cuts:
        print("masks: no vias read from %s" % args.tech_lef)
        return 1
    base_cells, base_wiring = read_def(args.base_def, dict(cuts))
    eco_cells, eco_wiring = read_def(args.eco_def, dict(cuts))
    status = 0
    if not base_cells:
        print("masks: no COMPONENTS read from %s" % args.base_def)
        return 1
    changed_cells = [name for name in set(base_cells) | set(eco_cells) if base_cells.get(name) != eco_cells.get(name)]
    if changed_cells:
        status = 1
        print("masks: %d cells differ, so the change is not metal-only, first %s" % (
            len(changed_cells), ", ".join(sorted(changed_cells)[:5])))
    else:
        print("masks: %d cells with the same masters, places and orientations" % len(base_cells))
    for layer in sorted(set(base_wiring) | set(eco_wiring)):
        before = base_wiring.get(layer, set())
        after = eco_wiring.get(layer, set())
        gone = before - after
        new = after - before
        nets = {item[0] for item in gone | new}
        verdict = "changed" if gone or new else "same"
        print("masks: %-14s %-7s %7d pieces before, %5d gone, %5d new, on %d nets" % (
            layer, verdict, len(before), len(gone), len(new), len(nets)))
    return status


if __name__ == "__main__":
    sys.exit(main())
