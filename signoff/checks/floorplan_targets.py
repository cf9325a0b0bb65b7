#!/usr/bin/env python3
# Utilization, channel and M7 targets

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PARTITION = "qdrc_channel"
TOP = "kinnow_qdrc"
TOP_STAGES = ["final", "13_eco", "12_route_detail", "11_route_global", "10_repair", "9_skew", "8_cts",
              "7_place_detail"]
PARTITIONS = 8


class CheckError(Exception):
    pass


def say(text):
    print(f"floorplan: {text}", flush=True)


def run_check(openroad, script, environment, log):
    """Run one of the flow's floorplan checks and return its check lines."""
    say(f"running {script} ({log})")
    with open(log, "w") as stream:
        result = subprocess.run([openroad, "-exit", "-no_splash", script], env=os.environ | environment,
                                stdout=stream, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    if error := re.search(r"^Error: .*$", text, re.M):
        raise CheckError(f"{script} stopped: {error.group(0)}")
    lines = re.findall(r"^check: (pass|FAIL): (.*)$", text, re.M)
    if not lines:
        raise CheckError(f"{script} printed no check (exit {result.returncode}), see {log}")
    return lines


def find(lines, pattern, what):
    found = [(status, re.search(pattern, text)) for status, text in lines if re.search(pattern, text)]
    if not found:
        raise CheckError(f"the floorplan check printed no line on {what}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--build", default="build/checks/floorplan")
    parser.add_argument("--partition-def", default=f"build/{PARTITION}/7_place_detail.def")
    parser.add_argument("--top-def", help="the top's DEF, else its latest")
    arguments = parser.parse_args()
    folder = Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)
    misses = []
    figures = []

    # Judge the placed partition's utilization
    try:
        if not Path(arguments.partition_def).exists():
            raise CheckError(f"{arguments.partition_def} does not exist")
        lines = run_check(arguments.openroad, "flow/check_floorplan.tcl",
                          {"CHECK_LEVEL": PARTITION, "CHECK_DEF": arguments.partition_def}, folder / "partition.log")
        (status, match), = find(lines, r"the die is ([\d.]+ x [\d.]+ um), the frozen outline", "outline")
        figures.append(f"partition die {match.group(1)}")
        if status != "pass":
            misses.append(f"partition: {match.string}")
        (status, match), = find(lines, r"die area ([\d.]+) um2 lies within (\d+) to (\d+) um2", "die area")
        figures.append(f"partition die area {match.group(1)} um2 (goal {match.group(2)} to {match.group(3)})")
        if status != "pass":
            misses.append(f"partition: {match.string}")
        (status, match), = find(lines, r"utilization ([\d.]+)% lies within (\d+) to (\d+)%", "utilization")
        utilization, low, high = match.groups()
        figures.append(f"partition utilization {utilization}% (band {low} to {high}%)")
        if status != "pass":
            misses.append(f"partition utilization {utilization}% lies outside {low} to {high}%")
    except (CheckError, OSError) as error:
        misses.append(f"partition: {error}")

    # Judge the top's channels and M7 reserve
    try:
        top_def = arguments.top_def
        if not top_def:
            found = [Path("build") / TOP / f"{stage}.def" for stage in TOP_STAGES]
            found = [path for path in found if path.exists()]
            if not found:
                raise CheckError(f"no placed DEF of {TOP} exists")
            top_def = str(found[0])
            if not top_def.endswith("final.def"):
                say(f"the top is not routed yet, so its floorplan is judged on {top_def}")
        lines = run_check(arguments.openroad, "flow/kinnow_qdrc/check_floorplan.tcl", {"CHECK_DEF": top_def},
                          folder / "top.log")
        (status, match), = find(lines, r"the die is about 3:1 \(([\d.]+ x [\d.]+ um), ([\d.]+):1\)", "aspect ratio")
        figures.append(f"top die {match.group(1)} ({match.group(2)}:1)")
        if status != "pass":
            misses.append(f"top: {match.string}")
        for pattern, what in ((r"the die is the frozen outline", "outline"),
                              (r"die area ([\d.]+) um2 lies within (\d+) to (\d+) um2", "die area")):
            (status, match), = find(lines, pattern, what)
            if what == "die area":
                figures.append(f"top die area {match.group(1)} um2 (goal {match.group(2)} to {match.group(3)})")
            if status != "pass":
                misses.append(f"top: {match.string}")
        channels = find(lines, r"the channel west of u_channel(\d+) is ([\d.]+) um wide", "channels")
        if len(channels) != PARTITIONS - 1:
            raise CheckError(f"{len(channels)} channels between partitions, {PARTITIONS - 1} expected")
        widest = max(float(match.group(2)) for _, match in channels)
        figures.append(f"widest channel {widest:.3f} um")
        misses += [f"channel west of u_channel{match.group(1)}: {match.group(2)} um" for status, match in channels
                   if status != "pass"]
        (status, match), = find(lines, r"(\d+) of (\d+) M7 tracks \(([\d.]+)%\) are left to the chip", "M7 tracks")
        figures.append(f"M7 left to the chip {match.group(3)}%")
        if status != "pass":
            misses.append(f"only {match.group(3)}% of the M7 tracks are left to the chip")
        for pattern in (r"reserved stripes are spread", r"no supply strap lies on a reserved stripe"):
            (status, match), = find(lines, pattern, pattern)
            if status != "pass":
                misses.append(match.string)
    except (CheckError, OSError, ValueError) as error:
        misses.append(f"top: {error}")

    if misses:
        print(f"FAIL floorplan_targets: {'; '.join(misses)} ({', '.join(figures) or 'no figures'})")
        return 1
    print(f"PASS floorplan_targets: {', '.join(figures)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
