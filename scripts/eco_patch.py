#!/usr/bin/env python3
"""The ECO's new logic as a module of its own, and back as edits on spare types.

cone: writes the new combinational cells of the ECO's edits as one module, each
cell as the Liberty function of its output; its inputs are the nets that the
new logic reads from kept cells, ports and new registers, its outputs the nets
that kept cells and new registers read from it. Synthesis maps the module onto
the spare types alone.

spares: reads that mapped module and writes the edits again, with the new
combinational cells replaced by the mapped ones; registers, their inputs and
the moves of kept pins keep their sources, mapped where they came from the cone.
"""

import argparse
import re
import sys

from eco_trust import plain, read_liberty, read_netlist

SEQUENTIAL = ("sg13g2_dfr", "sg13g2_sdfr", "sg13g2_dll")


def tcl_words(line):
    """The words of one Tcl list line, braces and backslashes as Tcl reads them."""
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        if line[index] == "{":
            depth = 1
            end = index + 1
            while depth:
                if end >= len(line):
                    raise ValueError("unbalanced braces in: " + line)
                if line[end] == "{":
                    depth += 1
                elif line[end] == "}":
                    depth -= 1
                end += 1
            words.append(line[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[index:end])
            index = end
    return words


def tcl_word(text):
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    return "{" + text + "}"


def read_edits(path):
    edits = []
    header = []
    for line in open(path):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        if line.startswith("#"):
            header.append(line)
            continue
        words = tcl_words(line)
        if words[0] not in ("eco_cell", "eco_input", "eco_move", "eco_removed"):
            raise ValueError("unknown edit: " + line)
        edits.append(words)
    return header, edits


def source_key(words):
    """A source as the edits give it: port NAME or pin CELL PIN."""
    if words[0] == "port" and len(words) == 2:
        return ("port", words[1])
    if words[0] == "pin" and len(words) == 3:
        return ("pin", words[1], words[2])
    raise ValueError("unknown source: %s" % " ".join(words))


def verilog_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True):
        if name not in pins:
            raise ValueError("function %s names %s, which has no net" % (text, name))
    return re.sub(r"[A-Za-z_]\w*", lambda match: pins[match.group(0)], expression)


def cone(args):
    functions, _ = read_liberty(args.liberty)
    _, edits = read_edits(args.edits)
    masters = {words[1]: words[2] for words in edits if words[0] == "eco_cell"}
    logic = {name for name, master in masters.items() if not master.startswith(SEQUENTIAL)}
    inputs = {}
    for words in edits:
        if words[0] == "eco_input" and words[1] in logic:
            inputs.setdefault(words[1], {})[words[2]] = source_key(words[3:])
    for name in sorted(logic):
        if not functions.get(masters[name]):
            raise ValueError("%s (%s) has no Liberty function" % (name, masters[name]))

    nets = {}
    ports_in = []
    ports_out = []

    def net_of(key):
        if key not in nets:
            if key[0] == "pin" and key[1] in logic:
                nets[key] = "w%d" % len(nets)
            else:
                nets[key] = "i%d" % len(ports_in)
                ports_in.append((nets[key], key))
        return nets[key]

    lines = []
    for name in sorted(logic):
        pins = {pin: net_of(key) for pin, key in inputs.get(name, {}).items()}
        for pin, function in sorted(functions[masters[name]].items()):
            lines.append("  assign %s = %s;" % (net_of(("pin", name, pin)), verilog_function(function, pins)))
    # the cone's outputs: what kept cells and new registers read from it
    read = set()
    for words in edits:
        if words[0] == "eco_move" or (words[0] == "eco_input" and words[1] not in logic):
            key = source_key(words[3:])
            if key[0] == "pin" and key[1] in logic:
                read.add(key)
    for key in sorted(read):
        output = "o%d" % len(ports_out)
        ports_out.append((output, key))
        lines.append("  assign %s = %s;" % (output, nets[key]))

    wires = sorted(net for key, net in nets.items() if net.startswith("w"))
    with open(args.verilog, "w") as out:
        out.write("// written by scripts/eco_patch.py from %s\n" % args.edits)
        for port, key in ports_in:
            out.write("// input %s %s\n" % (port, " ".join(key)))
        for port, key in ports_out:
            out.write("// output %s %s\n" % (port, " ".join(key)))
        names = [port for port, _ in ports_in] + [port for port, _ in ports_out]
        out.write("module eco_patch (%s);\n" % ", ".join(names))
        for port, _ in ports_in:
            out.write("  input %s;\n" % port)
        for port, _ in ports_out:
            out.write("  output %s;\n" % port)
        for wire in wires:
            out.write("  wire %s;\n" % wire)
        out.write("\n".join(lines) + "\n")
        out.write("endmodule\n")
    print("eco patch: %d new cells of logic, %d inputs, %d outputs" % (len(logic), len(ports_in), len(ports_out)))


def read_ports(path):
    ports = {}
    for line in open(path):
        match = re.match(r"// (input|output) (\w+) (.*)$", line)
        if match:
            ports[match.group(2)] = tuple(match.group(3).split(" ", 2))
    return ports


def spares(args):
    header, edits = read_edits(args.edits)
    masters = {words[1]: words[2] for words in edits if words[0] == "eco_cell"}
    logic = {name for name, master in masters.items() if not master.startswith(SEQUENTIAL)}
    ports = read_ports(args.verilog)
    cells, aliases = read_netlist(args.mapped)

    # the driver of every net of the mapped module, as an edit source
    drivers = {}
    for port, key in ports.items():
        if port.startswith("i"):
            drivers[port] = list(key)
    functions, outputs = read_liberty(args.liberty)
    renamed = {}
    for index, name in enumerate(sorted(cells)):
        master, pins = cells[name]
        renamed[name] = "eco_spare_%d" % index
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                drivers[net] = ["pin", renamed[name], pin]

    def resolve(net, seen=()):
        if net in drivers:
            return drivers[net]
        if net in aliases and net not in seen:
            return resolve(aliases[net], seen + (net,))
        raise ValueError("net %s of the mapped patch has no driver (a constant needs a tie cell)" % net)

    cone_source = {}
    for port, key in ports.items():
        if port.startswith("o"):
            cone_source[key] = resolve(port)

    written = []
    for words in edits:
        if words[0] == "eco_cell" and words[1] in logic:
            continue
        if words[0] == "eco_input" and words[1] in logic:
            continue
        if words[0] in ("eco_input", "eco_move"):
            key = source_key(words[3:])
            if key[0] == "pin" and key[1] in logic:
                words = words[:3] + cone_source[key]
        written.append(words)
    mapped = []
    for name in sorted(cells, key=lambda name: renamed[name]):
        master, pins = cells[name]
        mapped.append(["eco_cell", renamed[name], master])
        for pin, net in sorted(pins.items()):
            if pin not in outputs.get(master, ()):
                mapped.append(["eco_input", renamed[name], pin] + resolve(net))
    with open(args.out, "w") as out:
        out.write("# written by scripts/eco_patch.py from %s and %s\n" % (args.edits, args.mapped))
        for line in header:
            out.write(line + "\n")
        for words in mapped + written:
            out.write(" ".join(tcl_word(word) for word in words) + "\n")
    counts = {}
    for name, (master, _) in cells.items():
        counts[master] = counts.get(master, 0) + 1
    print("eco patch: %d cells of logic became %d spare gates: %s" % (
        len(logic), len(cells), ", ".join("%s %d" % item for item in sorted(counts.items()))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("cone")
    one.add_argument("liberty")
    one.add_argument("edits")
    one.add_argument("verilog")
    two = commands.add_parser("spares")
    two.add_argument("liberty")
    two.add_argument("edits")
    two.add_argument("verilog", help="the cone module that cone wrote")
    two.add_argument("mapped", help="the cone mapped onto the spare types")
    two.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"cone": cone, "spares": spares}[args.command](args)
    except ValueError as error:
        print("eco patch: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
