"""Print the signal pins of a routed DEF as an RST table, by interface, edge and layer."""
import re
import sys
from collections import defaultdict

# interface, pin pattern, ports column (None lists each port)
INTERFACES = [
    ("input stream", r"s_axis_", "``s_axis_*``"),
    ("output stream", r"m_axis_", "``m_axis_*``"),
    ("register port", r"reg_(req|write|addr|wdata|ack|rdata)", "``reg_*`` but the clock and reset"),
    ("clocks", r"(core|reg)_clk$", None),
    ("resets", r"(core|reg)_rst_n$", None),
    ("scan", r"scan_", None),
]
CLUSTER_GAP = 100.0

definition = sys.argv[1]
text = open(definition).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
pins = re.search(r"^PINS.*?^END PINS", text, re.M | re.S)[0]

groups = defaultdict(list)
for body in re.findall(r"^\s*- .*?;\s*$", pins, re.M | re.S):
    if "USE SIGNAL" not in body:
        continue
    name = re.match(r"\s*- (\S+)", body)[1]
    layer = re.search(r"\+ LAYER (\S+)", body)[1]
    x, y = (float(value) / scale for value in re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", body).groups())
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    along = y if edge in ("west", "east") else x
    match = next((index for index, (_, pattern, _) in enumerate(INTERFACES) if re.match(pattern, name)), None)
    if match is None:
        sys.exit(f"pin {name} belongs to no interface")
    stem, bit = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", name).groups()
    key = (match, "" if INTERFACES[match][2] else stem, edge, layer)
    groups[key].append((along, stem, None if bit is None else int(bit)))


def ports(members):
    stem = members[0][1]
    bits = sorted(bit for _, _, bit in members)
    if bits[0] is None:
        return f"``{stem}``"
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"``{stem}[{bits[-1]}:{bits[0]}]``" if len(bits) > 1 else f"``{stem}[{bits[0]}]``"
    return f"``{stem}`` bits " + ", ".join(map(str, bits))


rows = []
for (match, stem, edge, layer), members in sorted(groups.items()):
    members.sort()
    clusters = [[members[0]]]
    for member in members[1:]:
        if member[0] - clusters[-1][-1][0] > CLUSTER_GAP:
            clusters.append([])
        clusters[-1].append(member)
    for cluster in clusters:
        label, _, listed = INTERFACES[match]
        rows.append((match, cluster[0][0], label, listed or ports(cluster), edge, layer, len(cluster), cluster[0][0], cluster[-1][0]))

print(".. list-table:: Signal pins")
print("   :header-rows: 1")
print("   :widths: 16 26 9 10 7 22")
print()
for index, heading in enumerate(("Interface", "Ports", "Edge", "Layer", "Pins", "Position along the edge (um)")):
    print(f"   {'*' if index == 0 else ' '} - {heading}")
for _, _, label, listed, edge, layer, count, first, last in sorted(rows):
    print(f"   * - {label}")
    print(f"     - {listed}")
    print(f"     - {edge}")
    print(f"     - {layer}")
    print(f"     - {count}")
    print(f"     - {first:,.2f}" if first == last else f"     - {first:,.2f} to {last:,.2f}")
total = sum(row[6] for row in rows)
print(f"{total} signal pins, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", file=sys.stderr)
