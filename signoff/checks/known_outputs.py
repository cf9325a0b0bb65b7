#!/usr/bin/env python3
# Known outputs after reset

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

TOP = "kinnow_qdrc"
KIT_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
RESET_CYCLES = 32
CYCLES = 400

# Outputs that may stay unknown until their first use, with the reason. Each
# is a data bus that carries meaning only beside its own valid or command.
ALLOWED = {
    r"cl\d+_rsp_rdata": "read data of the reorder SRAM, which holds nothing before the first read returns, "
                         "valid only with clP_rsp_valid",
    r"cl\d+_rsp_tag": "tag of a response, from the tag array that each slot's first read writes, "
                       "valid only with clP_rsp_valid",
    r"s_axi_rdata": "AXI4-Lite read data, valid only with s_axi_rvalid",
    r"phy\d+_[ab]_wdata": "write word, which has meaning only 5 cycles after a write command and "
                          "otherwise carries the staging SRAM's unwritten words",
}


class CheckError(Exception):
    pass


def say(text):
    print(f"known: {text}", flush=True)


def ports(path):
    text = Path(path).read_text()
    header = re.search(rf"module\s+{TOP}\b.*?\((.*?)\);", text, re.S)
    if not header:
        raise CheckError(f"{path} has no header of {TOP}")
    found = []
    for line in header.group(1).splitlines():
        line = re.sub(r"//.*", "", line).strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", line)
        if not match:
            raise CheckError(f"{path}: the port line '{line}' is not read")
        found.append(match.groups())
    return found


def testbench(found, clocks, path):
    names = [name for _, _, name in found]
    for clock in ["ck_core", "aclk"]:
        if clock not in names:
            raise CheckError(f"{TOP} has no port {clock}")
    lines = ["`timescale 1ns/1ps", "", "module known_outputs_tb;", "  import qdrc_pkg::*;", ""]
    for direction, width, name in found:
        lines.append(f"  logic {width} {name};" if width else f"  logic {name};")
    lines += ["", f"  {TOP} dut (.*);", "", "  int cycle = 0;", "  bit released = 1'b0;", "  bit reported [string];",
              "", "  // Drive the clocks",
              "  initial ck_core = 1'b0;", "  always #0.5 ck_core = ~ck_core;",
              "  initial aclk = 1'b0;", "  always #1.0 aclk = ~aclk;"]
    for name in names:
        if name in clocks and name not in ("ck_core", "aclk"):
            lines += [f"  initial begin {name} = 1'b0; #0.37; forever #0.5 {name} = ~{name}; end"]
    lines += ["", "  // Hold the inputs idle, the device free of errors and every client ready for responses",
              "  initial begin"]
    for direction, _, name in found:
        if direction != "input" or name in clocks:
            continue
        value = "'1" if re.fullmatch(r"phy\d+_pe_n|cl\d+_rsp_ready", name) else "'0"
        lines.append(f"    {name} = {value};")
    lines += [f"    repeat ({RESET_CYCLES}) @(negedge ck_core);",
              "    core_rst_n = 1'b1;", "    aresetn = 1'b1;", "    released = 1'b1;",
              f"    repeat ({CYCLES}) @(negedge ck_core);",
              "    $display(\"checked %0d cycles after reset\", cycle);", "    $finish;", "  end", "",
              "  // Report each output's first unknown cycle",
              "  task automatic check(string name, bit unknown);",
              "    if (unknown && !reported.exists(name)) begin",
              "      reported[name] = 1'b1;",
              "      $display(\"unknown %s at cycle %0d\", name, cycle);",
              "    end", "  endtask", "",
              "  always @(negedge ck_core) begin", "    if (released) begin"]
    for direction, _, name in found:
        if direction == "output":
            lines.append(f"      check(\"{name}\", $isunknown({name}));")
    lines += ["      cycle++;", "      if (cycle % 100 == 0) $display(\"progress %0d cycles\", cycle);",
              "    end", "  end", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="the simulation wrapper")
    parser.add_argument("--build", default="build/checks/known")
    parser.add_argument("--rtl", default=f"rtl/{TOP}.sv")
    arguments = parser.parse_args()

    try:
        folder = Path(arguments.build).absolute()
        folder.mkdir(parents=True, exist_ok=True)
        design = json.loads(Path(f"designs/{TOP}.json").read_text())
        clocks = {clock["port"] for clock in design["clocks"]}
        files = [str(Path(name).absolute()) for name in design["files"]]
        files = [str(Path(arguments.rtl).absolute()) if name.endswith(f"/{TOP}.sv") else name for name in files]
        files.append(str(Path("rtl/macros/fakeregfile_64x64.sv").absolute()))
        kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
        files = [str(kit / name) for name in KIT_MODELS] + files
        for name in files:
            if not Path(name).exists():
                raise CheckError(f"{name} is missing")
        found = ports(arguments.rtl)
        outputs = [name for direction, _, name in found if direction == "output"]
        say(f"{len(found)} ports of {TOP}, {len(outputs)} of them outputs")
        testbench(found, clocks, folder / "known_outputs_tb.sv")
        (folder / "files.f").write_text("\n".join(files + [str(folder / "known_outputs_tb.sv")]) + "\n")

        log = folder / "sim.log"
        say(f"reset for {RESET_CYCLES} cycles, then {CYCLES} cycles idle ({log})")
        start = time.time()
        result = subprocess.run([str(Path(arguments.simulator).absolute()), "rtl", str(folder / "files.f"),
                                 "known_outputs_tb", str(log)], cwd=folder)
        say(f"the simulator ran {time.time() - start:.0f} s and returned {result.returncode}")
        if result.returncode != 0:
            raise CheckError(f"the simulation failed, see {log}")
        text = log.read_text()
        checked = re.search(r"^checked (\d+) cycles after reset$", text, re.M)
        if not checked or int(checked.group(1)) != CYCLES:
            raise CheckError(f"the simulation did not finish its {CYCLES} cycles, see {log}")
        unknown = dict(re.findall(r"^unknown (\w+) at cycle (\d+)$", text, re.M))
        if stray := set(unknown) - set(outputs):
            raise CheckError(f"the simulation names outputs that {TOP} lacks: {sorted(stray)[:3]}")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL known_outputs: {error}", flush=True)
        return 1

    allowed = [name for name in unknown if any(re.fullmatch(pattern, name) for pattern in ALLOWED)]
    wrong = sorted((name for name in unknown if name not in allowed), key=lambda name: int(unknown[name]))
    for pattern, reason in ALLOWED.items():
        matched = [name for name in allowed if re.fullmatch(pattern, name)]
        say(f"allowed unknown {pattern}: {len(matched)} ports unknown ({reason})")
    if wrong:
        listed = ", ".join(f"{name} (cycle {unknown[name]})" for name in wrong[:8])
        print(f"FAIL known_outputs: {len(wrong)} of {len(outputs)} outputs unknown after reset: {listed}")
        return 1
    print(f"PASS known_outputs: {len(outputs) - len(allowed)} of {len(outputs)} outputs known "
          f"for {CYCLES} cycles after reset, {len(allowed)} data buses allowed unknown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
