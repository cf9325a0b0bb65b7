#!/usr/bin/env python3
"""Count a level's cells by unit after synthesis and by kind after routing.

After synthesis, registers carry their unit in their names, and each gate is
counted with the unit of the registers, macros and ports that it feeds: the
unit that most of them belong to, the first by name on a tie. After routing,
each placed instance of the DEF is counted by the kind that its name or its
master gives: well taps, fill, hold cells, repair buffers, port buffers, clock
tree, macros and logic.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Output pins of the kit's cells; every other pin is an input
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
# Masters that end a gate's cone: registers, clock gates, latches and macros
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeregfile|qdrc_channel)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def unit_of(name):
    """The unit of a register or macro instance, with generate indices folded."""
    name = name.lstrip("\\").strip()
    parts = re.split(r"\.(?![^\[]*\])", name)
    folded = [re.sub(r"\[\d+\]", "[*]", part) for part in parts]
    if len(folded) == 1:
        return "(level's own registers)"
    head = folded[0]
    if head.startswith("g_") and len(folded) > 2:
        return f"{head}.{folded[1]}"
    return head


def synthesized(netlist):
    """Count the synthesized cells of each unit."""
    text = Path(netlist).read_text()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        cells[name.strip()] = (master, dict((pin, net.strip()) for pin, net in CONNECTION.findall(pins)))
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    units = {}

    def sinks(name, depth=0):
        """The units that a gate's outputs reach, as a Counter."""
        if name in units:
            return units[name]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            found = Counter([unit_of(name)])
        elif depth > 400:
            found = Counter()
        else:
            found = Counter()
            units[name] = found
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    targets = loads.get(net, [])
                    if not targets:
                        found["(ports)"] += 1
                    for target in targets:
                        for unit in sinks(target, depth + 1):
                            found[unit] += 1
        units[name] = found
        return found

    sys.setrecursionlimit(100000)
    counts = Counter()
    for name, (master, _) in cells.items():
        if SEQUENTIAL.match(master):
            counts[unit_of(name)] += 1
            continue
        found = sinks(name)
        if found:
            best = max(found.values())
            counts[sorted(unit for unit, count in found.items() if count == best)[0]] += 1
        else:
            counts["(unread)"] += 1
    return counts, len(cells)


KINDS = [
    ("well taps", lambda name, master: master.startswith("TAPCELL")),
    ("fill and decap", lambda name, master: master.startswith(("FILLER", "DECAP"))),
    ("macros", lambda name, master: master.startswith(("fakeregfile", "qdrc_channel"))),
    ("hold cells", lambda name, master: name.startswith("hold")),
    ("repair buffers", lambda name, master: re.match(r"(rebuffer|load_slew|max_length|wire|split)\d", name)),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d", name)),
    ("clock tree", lambda name, master: re.match(r"(clkbuf|clkload|sram_clock|partition_delay|aclk_delay|cts)", name)
     or master.startswith("ICG")),
    ("tie cells", lambda name, master: master.startswith("TIE")),
    ("resized or remapped logic", lambda name, master: name.startswith("remap")),
    ("logic and registers", lambda name, master: True),
]


def routed(definition):
    """Count the routed instances of each kind."""
    counts = Counter()
    inside = False
    with open(definition) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    name, master = match.groups()
                    name = name.replace("\\", "")
                    for kind, test in KINDS:
                        if test(name, master):
                            counts[kind] += 1
                            break
    if not counts:
        raise SystemExit(f"size_census: {definition} holds no components")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--def", dest="definition", required=True, help="the routed DEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    units, total = synthesized(arguments.netlist)
    kinds = routed(arguments.definition)
    lines = [f"# {arguments.level}: cells after synthesis by unit, from {arguments.netlist}",
             "# generated by flow/size_census.py",
             "unit\tcells"]
    lines += [f"{unit}\t{count}" for unit, count in sorted(units.items(), key=lambda item: (-item[1], item[0]))]
    lines.append(f"total\t{total}")
    lines += ["", f"# {arguments.level}: placed instances after routing by kind, from {arguments.definition}",
              "kind\tinstances"]
    lines += [f"{kind}\t{kinds[kind]}" for kind, _ in KINDS if kinds[kind]]
    placed = sum(count for kind, count in kinds.items() if kind != "fill and decap")
    lines.append(f"total without fill\t{placed}")
    lines.append(f"total with fill\t{sum(kinds.values())}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if sum(units.values()) != total:
        raise SystemExit("size_census: the units do not add up to the synthesized total")
    return 0


if __name__ == "__main__":
    sys.exit(main())
