#!/usr/bin/env python3
# Hand-off views of both levels

import argparse
import hashlib
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PARTITION = "qdrc_channel"
TOP = "kinnow_qdrc"
LEVELS = (PARTITION, TOP)
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

# Largest difference (ps) between the worst slack through a partition pin
# with the top timed by the partition's view and in flat timing, setup and
# hold at each corner in each mode. The routed design measured up to 6.1 ps
# (setup at SS in func), at most 2.9 ps elsewhere, and 0.7 to 1.4 ps on
# average. The limit is the constraints' hold uncertainty, 1% of the period:
# it keeps 4 ps over that spread, and fails a view of another corner (the SS
# view given for TT: up to 166 ps) or of a layout whose boundary paths have
# since moved by a buffer stage (20 to 40 ps at SS).
TOLERANCE = 10.0

# Pins bounded without clock latency
# phy_pe_n is asynchronous and is bounded by set_max_delay
# -ignore_clock_latency. The view folds the partition's clock insertion into
# the setup arc of the pin, where such a bound cannot take it out, so the view
# gives these paths about that insertion more slack than flat timing (143 ps
# at SS). They are reported, not judged, and flat timing stays their check.
LATENCY_FREE_PINS = ("phy_pe_n",)


class CheckError(Exception):
    pass


def say(text):
    print(f"handoff: {text}", flush=True)


def sources(build, level):
    """The routed level's files, by their name in the hand-off."""
    folder = Path(build) / level
    files = {f"{level}.gds": folder / "final.gds", f"{level}.lef": folder / "views" / f"{level}.lef"}
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = folder / "views" / f"{level}_{corner}.lib"
    files[f"{level}.v"] = folder / "final.v"
    files[f"{level}.spef"] = folder / "final.spef"
    return files


def revision():
    """The commit that the hand-off is built from, and the paths that differ from it."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head, [line[3:] for line in status.splitlines()]


def run_layout(reader, script, log, environment):
    start = time.time()
    result = subprocess.run([reader, script, str(log)], env=os.environ | environment)
    say(f"{script} took {time.time() - start:.0f} s ({log})")
    return result.returncode == 0


# Ports
# Each reader gives {bit: direction} and {bus: (from, to)} for one design.

def netlist_ports(path, module):
    text = Path(path).read_text()
    header = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise CheckError(f"{path} holds no module {module}")
    listed = set(re.findall(r"[\w$\\\[\]]+", header.group(1)))
    bits = {}
    buses = {}
    body = text[header.end():text.index("endmodule", header.end())]
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] == "wire":
            continue
        if words[0] not in ("input", "output", "inout"):
            break
        declaration = re.fullmatch(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*?)\s*", statement, re.S)
        if not declaration:
            raise CheckError(f"{path}: the declaration '{statement.strip()}' is not read")
        direction, high, low, names = declaration.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                bits[name] = direction
                continue
            buses[name] = (int(high), int(low))
            for index in span(int(high), int(low)):
                bits[f"{name}[{index}]"] = direction
    declared = {bit.split("[")[0] for bit in bits}
    if declared != listed:
        raise CheckError(f"{path}: the ports listed and declared differ: {sorted(declared ^ listed)[:5]}")
    return bits, buses


def lef_ports(path, macro):
    bits = {}
    name = None
    inside = False
    supply = False
    direction = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[0] == "PIN" and name is None:
            name, direction, supply = words[1], None, False
        elif words[0] == "DIRECTION" and name is not None:
            direction = words[1].lower()
        elif words[0] == "USE" and name is not None:
            supply = words[1] in ("POWER", "GROUND")
        elif words[:2] == ["END", name]:
            if not supply:
                bits[name] = direction or "none"
            name = None
        elif words[:2] == ["END", macro]:
            break
    if not inside:
        raise CheckError(f"{path} holds no macro {macro}")
    # A LEF bus has no bit order, so its range runs from the highest bit down
    indices = {}
    for bit in bits:
        if match := re.fullmatch(r"(.+)\[(\d+)\]", bit):
            indices.setdefault(match.group(1), []).append(int(match.group(2)))
    return bits, {bus: (max(found), min(found)) for bus, found in indices.items()}


def liberty_ports(path, cell):
    types = {}
    bits = {}
    buses = {}
    groups = []
    attributes = []
    for line in Path(path).read_text().splitlines():
        line = re.sub(r"/\*.*?\*/", "", line)
        if match := re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line):
            groups.append((match.group(1), match.group(2)))
            attributes.append({})
            continue
        if match := re.match(r"\s*(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", line):
            if attributes:
                attributes[-1][match.group(1)] = match.group(2).strip()
            continue
        for _ in range(line.count("}")):
            kind, name = groups.pop()
            found = attributes.pop()
            parents = [group[0] for group in groups]
            if kind == "type" and parents == ["library"]:
                types[name] = (int(found["bit_from"]), int(found["bit_to"]))
            if not (len(groups) >= 2 and groups[1] == ("cell", cell)):
                continue
            if kind == "bus" and parents == ["library", "cell"]:
                if found.get("bus_type") not in types:
                    raise CheckError(f"{path}: bus {name} has no known bus_type")
                buses[name] = types[found["bus_type"]]
            elif kind == "pin" and parents in (["library", "cell"], ["library", "cell", "bus"]):
                direction = found.get("direction")
                if direction is None and parents[-1] == "bus":
                    direction = attributes[-1].get("direction")
                if match := re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name):
                    for index in span(int(match.group(2)), int(match.group(3))):
                        bits[f"{match.group(1)}[{index}]"] = direction or "none"
                else:
                    bits[name] = direction or "none"
    if groups:
        raise CheckError(f"{path}: {len(groups)} groups are left open")
    if not bits:
        raise CheckError(f"{path} holds no pins of a cell {cell}")
    return bits, buses


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def compare_ports(reference, view, label, reference_label, ordered=True):
    """One check line: the view's ports against the netlist's."""
    bits, buses = reference
    view_bits, view_buses = view
    if not ordered:
        buses = {bus: (max(bounds), min(bounds)) for bus, bounds in buses.items()}
    missing = sorted(set(bits) - set(view_bits))
    extra = sorted(set(view_bits) - set(bits))
    turned = sorted(bit for bit in set(bits) & set(view_bits) if bits[bit] != view_bits[bit])
    ranges = sorted(bus for bus in set(buses) & set(view_buses) if buses[bus] != view_buses[bus])
    scalars = len({bit for bit in bits if "[" not in bit})
    figures = f"{len(buses)} buses and {scalars} single ports, {len(bits)} bits"
    faults = []
    for what, names in (("missing", missing), ("extra", extra), ("of another direction", turned),
                        ("buses of another range", ranges)):
        if names:
            faults.append(f"{what}: {len(names)} ({', '.join(names[:4])}{', ...' if len(names) > 4 else ''})")
    if faults:
        return f"FAIL ports {label}: against {reference_label} ({figures}): {'; '.join(faults)}"
    return f"PASS ports {label}: {figures} as in {reference_label}, with the same directions and ranges"


def check_ports(folder, level):
    lines = []
    netlist = folder / f"{level}.v"
    try:
        reference = netlist_ports(netlist, level)
    except (CheckError, OSError, ValueError) as error:
        return [f"FAIL ports {level}: the netlist is not read: {error}"]
    say(f"{level}: {len(reference[0])} port bits in {netlist}")
    views = [(f"{level}.lef", lef_ports)] + [(f"{level}_{corner}.lib", liberty_ports) for corner in CORNERS]
    for name, reader in views:
        try:
            view = reader(folder / name, level)
        except (CheckError, OSError) as error:
            lines.append(f"FAIL ports {name}: not read: {error}")
            continue
        except (ValueError, KeyError, IndexError) as error:
            lines.append(f"FAIL ports {name}: not read: {error!r}")
            continue
        lines.append(compare_ports(reference, view, name, netlist.name, reader is not lef_ports))
    return lines


# Partition view against flat timing

def slack_table(path):
    """{pin: (direction, kind, setup, hold)}, with None for an untimed side."""
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or fields[2] not in ("clock", "data"):
            raise CheckError(f"{path}:{number} is not read: {line}")
        pin, direction, kind, setup, hold = fields
        slacks = [float(value) for value in (setup, hold)]
        table[pin] = (direction, kind, *(value if math.isfinite(value) else None for value in slacks))
    if not table:
        raise CheckError(f"{path} is empty")
    return table


def compare_slacks(view, flat, index, label, tolerance):
    """One check line: the worst slack through each partition pin, view against flat."""
    clocks = {pin for table in (view, flat) for pin, fields in table.items() if fields[1] == "clock"}
    differences = []
    latency_free = []
    one_sided = []
    untimed = 0
    for pin in sorted((set(view) | set(flat)) - clocks):
        found = [table[pin][index] if pin in table else None for table in (view, flat)]
        if found == [None, None]:
            untimed += 1
            continue
        if None in found:
            one_sided.append(pin)
        elif pin.split("/")[-1] in LATENCY_FREE_PINS:
            latency_free.append((found[0] - found[1], pin, *found))
        else:
            differences.append((found[0] - found[1], pin, *found))
    if not differences:
        return f"FAIL views {label}: no partition pin is timed in both sessions", []
    sizes = [abs(difference) for difference, *_ in differences]
    worst = max(differences, key=lambda item: abs(item[0]))
    figures = (f"{len(differences)} pins, view less flat from {min(differences)[0]:+.1f} to "
               f"{max(differences)[0]:+.1f} ps, max |difference| {max(sizes):.1f} ps at {worst[1]} "
               f"(view {worst[2]:.1f}, flat {worst[3]:.1f}), mean |difference| {sum(sizes) / len(sizes):.2f} ps, "
               f"worst slack view {min(item[2] for item in differences):.1f} and flat "
               f"{min(item[3] for item in differences):.1f} ps, tolerance {tolerance:g} ps; "
               f"{untimed} pins untimed in both and {len(clocks)} clock pins left out")
    if latency_free:
        figures += (f"; not judged: {len(latency_free)} pins bounded without clock latency "
                    f"({', '.join(sorted(LATENCY_FREE_PINS))}), view less flat from "
                    f"{min(latency_free)[0]:+.1f} to {max(latency_free)[0]:+.1f} ps")
    faults = []
    if max(sizes) > tolerance:
        faults.append(f"{sum(size > tolerance for size in sizes)} pins beyond the tolerance")
    if one_sided:
        faults.append(f"{len(one_sided)} pins timed in one session alone ({', '.join(one_sided[:4])}"
                      f"{', ...' if len(one_sided) > 4 else ''})")
    verdict = "FAIL" if faults else "PASS"
    return f"{verdict} views {label}: {figures}{': ' + '; '.join(faults) if faults else ''}", \
        differences + latency_free


def check_timing(folder, reader, tolerance, fresh):
    tables = folder / "timing"
    tables.mkdir(exist_ok=True)
    found = {}
    for mode in MODES:
        for corner in CORNERS:
            for timing in ("view", "flat"):
                name = f"{timing}_{mode}_{corner}"
                table = tables / f"{name}.txt"
                if fresh or not table.exists():
                    table.unlink(missing_ok=True)
                    say(f"timing the top at {corner.upper()} in {mode}, the partition "
                        f"{'by its view' if timing == 'view' else 'flat'}")
                    environment = {"VIEW_TIMING": timing, "VIEW_CORNER": corner, "VIEW_MODE": mode,
                                   "HANDOFF_FOLDER": str(folder), "VIEW_TABLE": str(table)}
                    if not run_layout(reader, "flow/check_views.tcl", folder / "logs" / f"timing_{name}.log",
                                      environment):
                        return [f"FAIL views {mode} {corner}: the {timing} timing session failed, "
                                f"see logs/timing_{name}.log"]
                try:
                    found[timing, mode, corner] = slack_table(table)
                except (CheckError, OSError, ValueError) as error:
                    return [f"FAIL views {mode} {corner}: {error}"]
    lines = []
    for mode in MODES:
        for corner in CORNERS:
            for index, side in ((2, "setup"), (3, "hold")):
                line, differences = compare_slacks(found["view", mode, corner], found["flat", mode, corner], index,
                                                   f"{PARTITION} {mode} {side} at {corner.upper()}", tolerance)
                lines.append(line)
                listing = tables / f"{mode}_{side}_{corner}_differences.txt"
                with listing.open("w") as stream:
                    for difference, pin, view, flat in sorted(differences, key=lambda item: -abs(item[0])):
                        stream.write(f"{pin} view {view:.2f} flat {flat:.2f} difference {difference:+.2f}\n")
    return lines


# Collection, constraints and manifest

def collect(build, folder):
    missing = []
    for level in LEVELS:
        for name, source in sources(build, level).items():
            target = folder / name
            target.unlink(missing_ok=True)
            if not source.is_file() or source.stat().st_size == 0:
                missing.append(str(source))
                continue
            shutil.copyfile(source, target)
            say(f"copied {source} to {target}")
    return missing


def write_constraints(folder, reader, origin):
    failed = []
    for level in LEVELS:
        for mode in MODES:
            (folder / f"{level}_{mode}.sdc").unlink(missing_ok=True)
        environment = {"FLOW_LEVEL": level, "FLOW_BUILD": str(folder), "HANDOFF_FOLDER": str(folder),
                       "HANDOFF_NETLIST": str(folder / f"{level}.v"), "HANDOFF_SPEF": str(folder / f"{level}.spef"),
                       "HANDOFF_COMMIT": origin}
        if level == TOP:
            environment |= {"FLOW_PARTITION_LEF": str(folder / f"{PARTITION}.lef"),
                            "FLOW_PARTITION_LIB": str(folder / f"{PARTITION}_ss.lib"),
                            "FLOW_PARTITION_TYPICAL_LIB": str(folder / f"{PARTITION}_tt.lib"),
                            "FLOW_PARTITION_FAST_LIB": str(folder / f"{PARTITION}_ff.lib")}
        say(f"writing the constraints of {level} by mode")
        done = run_layout(reader, "flow/handoff_sdc.tcl", folder / "logs" / f"sdc_{level}.log", environment)
        for mode in MODES:
            if not done or not (folder / f"{level}_{mode}.sdc").is_file():
                failed.append(f"{level}_{mode}.sdc")
    return failed


def write_manifest(folder, head, changed):
    lines = ["# Kinnow-QDRC hand-off", f"commit {head}",
             f"working_tree {'dirty' if changed else 'clean'}"]
    lines += [f"changed {path}" for path in changed]
    lines.append("# sha256 and file, as sha256sum writes them")
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    for path in files:
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            while block := stream.read(1 << 20):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path.relative_to(folder)}")
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    say(f"wrote {folder / 'MANIFEST.txt'} ({len(files)} files)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reader", required=True, help="the wrapper that runs a layout script")
    parser.add_argument("--build", default="build")
    parser.add_argument("--folder", default="build/handoff")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ps, view against flat timing")
    parser.add_argument("--checks-only", action="store_true",
                        help="check a collected folder again, reusing its slack tables, and write no manifest")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    (folder / "logs").mkdir(parents=True, exist_ok=True)
    reader = str(Path(arguments.reader).absolute())
    (folder / "checks.txt").unlink(missing_ok=True)
    (folder / "MANIFEST.txt").unlink(missing_ok=True)
    lines = []

    # Collect the routed files and write the constraints
    if not arguments.checks_only:
        head, changed = revision()
        origin = head + (" with uncommitted changes" if changed else "")
        say(f"commit {origin}")
        missing = collect(arguments.build, folder)
        if missing:
            lines.append(f"FAIL files: {len(missing)} missing ({', '.join(missing)})")
        unwritten = write_constraints(folder, reader, origin)
        if unwritten:
            lines.append(f"FAIL constraints: not written ({', '.join(unwritten)})")

    # Check the views
    for level in LEVELS:
        lines += check_ports(folder, level)
    lines += check_timing(folder, reader, arguments.tolerance, not arguments.checks_only)
    (folder / "checks.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line, flush=True)
    if not arguments.checks_only:
        write_manifest(folder, head, changed)
    failed = sum(not line.startswith("PASS") for line in lines)
    say(f"{len(lines) - failed} of {len(lines)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
