#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).absolute().parent))
import netlist  # noqa: E402

PARTITION = "qdrc_channel"
TOP = "kinnow_qdrc"

# Layout stages after the scan stitch, latest first
STAGES = ["final", "13_eco", "12_route_detail", "11_route_global", "10_repair", "9_skew", "8_cts",
          "7_place_detail", "6_place_global", "5_scan_stitch"]
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
CELL = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L|SL)(?=\s)", re.M)
EXTRA_CYCLES = 96


class CheckError(Exception):
    pass


def say(text):
    print(f"scan: {text}", flush=True)


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def latest_netlist(level):
    for stage in STAGES:
        path = Path("build") / level / f"{stage}.v"
        if path.exists():
            return path
    raise CheckError(f"no stitched netlist of {level} exists in build/{level}")


def package_constant(name):
    text = Path("rtl/qdrc_pkg.sv").read_text()
    values = {key: value for key, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text)}
    if name not in values:
        raise CheckError(f"rtl/qdrc_pkg.sv has no {name}")
    expression = values[name]
    for key in sorted(values, key=len, reverse=True):
        expression = re.sub(rf"\b{key}\b", f"({values[key]})", expression)
    if not re.fullmatch(r"[\d\s()+*-]+", expression):
        raise CheckError(f"{name} = {values[name]} is not a plain sum")
    return eval(expression)


class Design:
    """One module's nets, with the scan chains of its blocks already known."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = defaultdict(list)
        self.pins = {}
        self.flops = 0
        for index, (cell, name, pins) in enumerate(module.instances):
            if cell in blocks:
                block = blocks[cell]
                connected = {}
                for pin, bits in pins.items():
                    for bit, net in zip(block["module"].bits(pin), bits):
                        connected[bit] = net
                self.flops += block["flops"]
            else:
                connected = {pin: bits[0] for pin, bits in pins.items() if len(bits) == 1}
                self.flops += base_name(cell).startswith("SDF")
            self.pins[index] = connected
            for pin, net in connected.items():
                self.loads[net].append((index, pin))

    def cell(self, index):
        return self.module.instances[index][0]

    def follow(self, net):
        """Find where a scan net goes, through buffers and inverters."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and self.module.direction.get("scan_out") == "output":
                found.append(("port", net, parity))
            for index, pin in self.loads.get(net, ()):
                cell = self.cell(index)
                master = base_name(cell)
                if cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (index, pin), parity))
                elif master.startswith("SDF") and pin == "SI":
                    found.append(("flop", index, parity))
                elif (cell == "assign" or re.match(r"(BUF|HB|CKBUF|INV|CKINV)", master)) and pin == "A":
                    invert = 1 if re.match(r"(INV|CKINV)", master) else 0
                    queue.append((self.pins[index]["Y"], parity ^ invert))
        return found

    def chain(self, number):
        """Walk chain number from scan_in to scan_out: flops and inversions."""
        net = f"scan_in[{number}]"
        length = 0
        parity = 0
        while True:
            found = self.follow(net)
            if len(found) != 1:
                where = ", ".join(str(item[0]) for item in found) or "nothing"
                raise CheckError(f"chain {number} forks or stops after {length} flops at net {net} ({where})")
            kind, item, inversions = found[0]
            parity ^= inversions
            if kind == "port":
                if item != f"scan_out[{number}]":
                    raise CheckError(f"chain {number} ends at {item}")
                return length, parity
            if kind == "flop":
                cell = self.cell(item)
                if not base_name(cell).startswith("SDFH"):
                    raise CheckError(f"chain {number} holds {cell}, which the check does not model")
                length += 1
                parity ^= 1
                net = self.pins[item]["QN"]
            else:
                index, pin = item
                cell = self.cell(index)
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner_length, inner_parity = self.blocks[cell]["chains"][inner]
                length += inner_length
                parity ^= inner_parity
                net = self.pins[index][f"scan_out[{inner}]"]
            if length > self.flops:
                raise CheckError(f"chain {number} loops")


def trace(level, modules, blocks, count):
    design = Design(modules[level], blocks)
    ports = len(modules[level].bits("scan_in"))
    if ports != count:
        raise CheckError(f"{level} has {ports} scan inputs, the package {count}")
    chains = [design.chain(number) for number in range(count)]
    flops = design.flops
    held = sum(length for length, _ in chains)
    longest = max(length for length, _ in chains)
    say(f"{level}: {count} chains hold {held} of {flops} scan flops, the longest {longest}")
    if held != flops:
        raise CheckError(f"{level}: the chains hold {held} scan flops, the netlist has {flops}")
    return {"module": modules[level], "chains": chains, "flops": flops}


def simulation_netlist(source, target, flops):
    """Copy a netlist with every cell on the kit's RVT model and each scan flop behind a delay."""
    text = source.read_text()

    def rename(match):
        indent, base, _ = match.groups()
        if base.startswith("SDF"):
            flops.add(base)
            return f"{indent}shift_{base}"
        return f"{indent}{base}_ASAP7_75t_R"

    target.write_text(CELL.sub(rename, text))


def flop_models(flops, path):
    # Delay each scan flop's output by 10 ps. The clock trees have no delay in
    # this simulation, so a flop behind a longer tree or a clock gate could
    # otherwise take the new value of the flop before it.
    lines = ["`timescale 1ns/1ps", ""]
    for base in sorted(flops):
        lines += [f"module shift_{base} (output QN, input D, SE, SI, CLK);",
                  "  wire early;",
                  f"  {base}_ASAP7_75t_R flop (.QN(early), .D(D), .SE(SE), .SI(SI), .CLK(CLK));",
                  "  assign #0.01 QN = early;",
                  "endmodule", ""]
    path.write_text("\n".join(lines))


def testbench(level, module, clocks, cycles, path):
    width = len(module.bits("scan_in"))
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if port in clocks:
            value = "clock"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    text = f"""`timescale 1ns/1ps

module scan_shift_tb;
  logic clock = 1'b0;
  logic [{width - 1}:0] pattern [{cycles}];
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;

  {level} dut (
{(","+chr(10)).join(connections)}
  );

  // Shift one word a period, and read scan_out after both clock edges
  initial begin
    $readmemb("pattern.txt", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #2.5 clock = 1'b1;
      #5.0 clock = 1'b0;
      #1.25 $display("shift %0d %b", cycle, scan_out);
      if (cycle % 100 == 99) $display("progress %0d of {cycles} cycles", cycle + 1);
      #1.25;
    end
    $finish;
  end
endmodule
"""
    path.write_text(text)


def simulate(level, top_module, clocks, chains, sources, folder, simulator):
    width = len(chains)
    longest = max(length for length, _ in chains)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (folder / "pattern.txt").write_text("".join("".join(str(word[chain]) for chain in reversed(range(width))) + "\n"
                                               for word in pattern))
    testbench(level, top_module, clocks, cycles, folder / "scan_shift_tb.sv")
    (folder / "files.f").write_text("\n".join(sources + [str(folder / "scan_shift_tb.sv")]) + "\n")
    log = folder / "sim.log"
    say(f"{level}: shifting {cycles} cycles through {width} chains ({log})")
    start = time.time()
    result = subprocess.run([str(Path(simulator).absolute()), "netlist", str(folder / "files.f"), "scan_shift_tb",
                             str(log)], cwd=folder)
    say(f"{level}: the simulator ran {time.time() - start:.0f} s and returned {result.returncode}")
    if result.returncode != 0:
        raise CheckError(f"the simulation failed, see {log}")

    seen = {}
    for line in log.read_text().splitlines():
        match = re.match(r"shift (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            seen[int(match.group(1))] = match.group(2)[::-1]
    if len(seen) != cycles or any(len(word) != width for word in seen.values()):
        raise CheckError(f"the simulation printed {len(seen)} of {cycles} cycles, see {log}")

    # Compare each chain: scan_out after cycle c holds the bit shifted in L - 1
    # cycles before, inverted where the chain inverts an odd number of times.
    missed = []
    for chain, (length, parity) in enumerate(chains):
        wrong = 0
        for cycle in range(length - 1, cycles):
            expected = str(pattern[cycle - length + 1][chain] ^ parity)
            if seen[cycle][chain] != expected:
                wrong += 1
        if wrong:
            missed.append(f"{chain} ({wrong} of {cycles - length + 1} bits)")
    return cycles, missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=[PARTITION, TOP])
    parser.add_argument("--simulator", required=True, help="the simulation wrapper")
    parser.add_argument("--build", default="build/checks/scan")
    parser.add_argument("--netlist", help="the level's netlist, else the latest stitched stage")
    parser.add_argument("--partition-netlist", help="the partition's netlist, else its latest stitched stage")
    arguments = parser.parse_args()

    level = arguments.level
    try:
        kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
        models = [kit / name for name in KIT_MODELS]
        if missing := [str(path) for path in models if not path.exists()]:
            raise CheckError(f"the kit's cell models are missing: {missing[0]}")
        folder = Path(arguments.build).absolute() / level
        folder.mkdir(parents=True, exist_ok=True)

        partition_source = Path(arguments.partition_netlist or (arguments.netlist if level == PARTITION else "")
                                or latest_netlist(PARTITION))
        say(f"reading {partition_source}")
        modules = netlist.read(partition_source)
        if PARTITION not in modules:
            raise CheckError(f"{partition_source} holds no module {PARTITION}")
        blocks = {PARTITION: trace(PARTITION, modules, {}, package_constant("CHANNEL_SCAN_CHAINS"))}
        flops = set()
        simulation_netlist(partition_source, folder / f"{PARTITION}.v", flops)
        netlists = [folder / f"{PARTITION}.v"]

        if level == TOP:
            top_source = Path(arguments.netlist or latest_netlist(TOP))
            say(f"reading {top_source}")
            modules = netlist.read(top_source)
            if TOP not in modules:
                raise CheckError(f"{top_source} holds no module {TOP}")
            result = trace(TOP, modules, blocks, package_constant("TOP_SCAN_CHAINS"))
            simulation_netlist(top_source, folder / f"{TOP}.v", flops)
            netlists += [Path("rtl/macros/fakeregfile_64x64.sv").absolute(), folder / f"{TOP}.v"]
        else:
            result = blocks[PARTITION]
        flop_models(flops, folder / "shift_flops.v")
        sources = [str(path) for path in models + [folder / "shift_flops.v"] + netlists]

        design = json.loads(Path(f"designs/{level}.json").read_text())
        clocks = {clock["port"] for clock in design["clocks"]}
        chains = result["chains"]
        cycles, missed = simulate(level, result["module"], clocks, chains, sources, folder, arguments.simulator)
    except (CheckError, netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL scan_shift {level}: {error}", flush=True)
        return 1

    longest = max(length for length, _ in chains)
    inverting = sum(parity for _, parity in chains)
    if missed:
        print(f"FAIL scan_shift {level}: {len(missed)} of {len(chains)} chains shift wrong: {', '.join(missed[:8])}")
        return 1
    print(f"PASS scan_shift {level}: {len(chains)} of {len(chains)} chains shift {cycles} cycles, "
          f"{result['flops']} flops, longest chain {longest}, {inverting} chains invert")
    return 0


if __name__ == "__main__":
    sys.exit(main())
