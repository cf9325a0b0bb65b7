#!/usr/bin/env python3
# Clock insertion, skew and offset targets across both levels

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

PARTITION = "qdrc_channel"
TOP = "kinnow_qdrc"

# The specification's limits (ps)
CORE_INSERTION = 600
CORE_SKEW = 100
READ_INSERTION = 350
READ_SKEW = 80
OFFSET_TOLERANCE = 20
OFFSET_LIMIT = 150


# Rows of the skew schedule: (group, registers, corner) -> (plan, measured, arrivals)
SCHEDULE = {}


class CheckError(Exception):
    pass


def say(text):
    print(f"clocks: {text}", flush=True)


def arrivals(level, stage, reader, folder):
    """Measure or reuse the level's clock arrivals: scene, clock, kind, group, instance, ps."""
    database = Path("build") / level / f"{stage}.odb"
    if not database.exists():
        raise CheckError(f"{level} is not routed yet: {database} does not exist" if stage == "final"
                         else f"{database} does not exist")
    table = folder / f"{level}_{stage}.txt"
    sources = [database, Path("build") / level / f"{stage}.spef", Path("signoff/checks/clock_arrivals.tcl")]
    if table.exists() and all(path.exists() and table.stat().st_mtime > path.stat().st_mtime for path in sources):
        say(f"{level}: reusing {table}, which is newer than {database}")
    else:
        log = folder / f"{level}_{stage}.log"
        say(f"{level}: measuring the clock arrivals on {database} ({log})")
        start = time.time()
        environment = os.environ | {"FLOW_LEVEL": level, "FLOW_BUILD": str(Path("build") / level),
                                    "FLOW_NETLIST": str(Path("build") / level / "synth" / f"{level}.v"),
                                    "CHECK_STAGE": stage, "CHECK_ARRIVALS": str(table)}
        table.unlink(missing_ok=True)
        result = subprocess.run([reader, "signoff/checks/clock_arrivals.tcl", str(log)], env=environment)
        say(f"{level}: measured in {time.time() - start:.0f} s")
        if result.returncode != 0 or not table.exists():
            raise CheckError(f"the arrivals of {level} were not measured, see {log}")
    found = defaultdict(list)
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6:
            raise CheckError(f"{table}:{number} is not read: {line}")
        scene, clock, kind, group, instance, value = fields
        found[scene, clock].append((kind, group, instance, float(value)))
    if not found:
        raise CheckError(f"{table} is empty")
    return found


def offsets(level, stage, given):
    """Read the offsets table that the skew report wrote on the routed level."""
    report = Path(given or Path("build") / level / "reports" / f"skew_measured_{stage}.rst")
    database = Path("build") / level / f"{stage}.odb"
    if not report.exists():
        raise CheckError(f"{report} does not exist")
    if not given and report.stat().st_mtime < database.stat().st_mtime:
        raise CheckError(f"{report} is older than {database}")
    text = report.read_text()
    table = re.search(r"\.\. list-table:: Offsets.*?\n\n(.*?)(?:\n\n|\Z)", text, re.S)
    if not table:
        raise CheckError(f"{report} has no table of offsets")
    rows = [re.findall(r"-\s+(.*)", row) for row in re.split(r"\n\s*\* ", "\n" + table.group(1))[1:]]
    if not rows or rows[0][:2] != ["Group", "Corner"]:
        raise CheckError(f"{report}: the offsets table has no header of Group and Corner")
    found = []
    for row in rows[1:]:
        if len(row) < 5:
            raise CheckError(f"{report}: the row {row} is not read")
        group, corner, _, planned, measured = row[:5]
        found.append((group, corner.lower(), float(planned), float(measured)))
    say(f"{level}: {len(found)} offsets in {report}")
    return found


def values(table, scene, clock, kind=None, group=None):
    """List one clock's arrivals at one corner, by the sink's kind and skew group."""
    return [value for found_kind, found_group, _, value in table.get((scene, clock), [])
            if (found_kind == kind or (kind is None and found_kind != "plan")) and group in (None, found_group)]


def judge_top(scene, inner, outer):
    """Add the top's tree to the partition's and judge both levels at one corner."""
    pins = {(group, instance): (clock, value) for (found_scene, clock), entries in outer.items()
            if found_scene == scene for kind, group, instance, value in entries if kind == "partition"}
    partitions = sorted({instance for _, instance in pins})
    if not partitions:
        return [], [f"the top has no partition clock pins at {scene}"]
    figures = []
    misses = []

    # Judge ck_core at every flop and SRAM of both levels
    entry = [pins["ck_core", instance][1] for instance in partitions]
    registers = values(outer, scene, "ck_core", "register")
    srams = values(outer, scene, "ck_core", "macro")
    inside = [arrival + value for arrival in entry for value in values(inner, scene, "ck_core", group="base")]
    latest = max(registers + srams + [max(entry) + max(values(inner, scene, "ck_core"))])
    spread = inside + [value for kind in ("register", "macro")
                       for value in values(outer, scene, "ck_core", kind, "base")]
    skew = max(spread) - min(spread)
    for label, found in (("top registers", registers), ("SRAM clock pins", srams), ("partition pins", entry),
                         ("partition registers outside groups", inside)):
        if found:
            say(f"{scene}: ck_core at {len(found)} {label}, {min(found):.1f} to {max(found):.1f} ps")
    figures.append(f"ck_core at {scene} insertion {latest:.1f} ps, skew {skew:.1f} ps")
    if latest > CORE_INSERTION:
        misses.append(f"ck_core insertion at {scene} {latest:.1f} ps")
    if skew > CORE_SKEW:
        misses.append(f"ck_core skew outside groups at {scene} {skew:.1f} ps")

    # Hold aclk to the skew target
    # aclk is not a scheduled offset: its registers exchange data with ck_core
    # registers as one synchronous domain, so they are held, with the ck_core
    # registers outside groups, to the ck_core skew target.
    aclk = values(outer, scene, "aclk", "register")
    if not aclk:
        misses.append(f"the top has no aclk registers at {scene}")
    else:
        reference = values(outer, scene, "ck_core", "register", "base")
        joint = spread + aclk
        joint_skew = max(joint) - min(joint)
        balance = sum(aclk) / len(aclk) - sum(reference) / len(reference)
        say(f"{scene}: aclk at {len(aclk)} registers, {min(aclk):.1f} to {max(aclk):.1f} ps, "
            f"mean {balance:+.1f} ps against the top's ck_core registers")
        SCHEDULE["aclk registers against the top's ck_core registers", len(aclk), scene] = \
            (None, balance, f"{min(aclk):.1f} to {max(aclk):.1f}")
        figures.append(f"aclk at {scene} {min(aclk):.1f} to {max(aclk):.1f} ps, mean {balance:+.1f} ps against "
                       f"the top's registers, skew with ck_core {joint_skew:.1f} ps")
        if joint_skew > CORE_SKEW:
            misses.append(f"aclk with ck_core outside groups at {scene}: skew {joint_skew:.1f} ps")

    # Measure each partition's registers against the top's
    # The mean arrival of a partition's registers outside groups (its pin's
    # arrival plus the partition's own mean insertion) against the mean of the
    # top's registers outside groups. The buffers at the partition pins aim at
    # 0, and the balance is not a scheduled offset: the registers are held to
    # the ck_core skew target above, with the rest outside groups.
    reference = values(outer, scene, "ck_core", "register", "base")
    own = values(inner, scene, "ck_core", group="base")
    if reference and own:
        inner_mean = sum(own) / len(own)
        balances = {instance: pins["ck_core", instance][1] + inner_mean - sum(reference) / len(reference)
                    for instance in partitions}
        low, high = min(balances.values()), max(balances.values())
        say(f"{scene}: partition registers against the top's, "
            + ", ".join(f"{instance} {value:+.1f}" for instance, value in balances.items()) + " ps")
        for instance, value in balances.items():
            SCHEDULE[f"{instance} registers against the top's", len(own), scene] = \
                (None, value, f"pin {pins['ck_core', instance][1]:.1f}")
        figures.append(f"partition balance at {scene} {low:+.1f} to {high:+.1f} ps")
    else:
        misses.append(f"no registers to balance the partitions against at {scene}")

    # Hold the top's own groups to their plan
    # An offset is the mean arrival of a group's SRAM clock pins, or of its
    # registers, less the mean arrival of the top's other registers.
    reference = values(outer, scene, "ck_core", "register", "base")
    for group in sorted({found_group for kind, found_group, _, _ in outer.get((scene, "ck_core"), []) if kind == "plan"}):
        planned = values(outer, scene, "ck_core", "plan", group)[0]
        found = values(outer, scene, "ck_core", "macro", group) or values(outer, scene, "ck_core", "register", group)
        if not found or not reference:
            misses.append(f"the top's group {group} or its reference has no clock pins at {scene}")
            continue
        offset = sum(found) / len(found) - sum(reference) / len(reference)
        say(f"{scene}: top group {group}, {len(found)} clock pins, offset {offset:.1f} ps (plan {planned:g})")
        SCHEDULE[f"top {group} clock pins", len(found), scene] = (planned, offset, f"{min(found):.1f} to {max(found):.1f}")
        figures.append(f"top {group} offset at {scene} {offset:.1f} ps (plan {planned:g})")
        if abs(offset - planned) > OFFSET_TOLERANCE or abs(offset) > OFFSET_LIMIT:
            misses.append(f"top {group} offset at {scene} is {offset:.1f} ps against a plan of {planned:g} ps")

    # Judge each read clock, from the top's pin to the partition's registers
    read_latest = 0.0
    for instance in partitions:
        for port in ("phy_a_rclk", "phy_b_rclk"):
            clock, arrival = pins[port, instance]
            found = [arrival + value for value in values(inner, scene, port)]
            found += values(outer, scene, clock, "register")
            latest = max(found)
            skew = max(found) - min(found)
            read_latest = max(read_latest, latest)
            if latest > READ_INSERTION or skew > READ_SKEW:
                misses.append(f"{clock} at {scene}: insertion {latest:.1f} ps, skew {skew:.1f} ps")
    figures.append(f"rclk at {scene} insertion up to {read_latest:.1f} ps")
    return figures, misses


def write_schedule(path):
    """Write every offset and balance that was measured as a table."""
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    rows = ["Skew schedule measured on the routed databases",
            f"(generated by signoff/checks/clock_targets.py at commit {commit or 'unknown'})", "",
            ".. list-table::", "   :header-rows: 1", "",
            "   * - Group", "     - Registers", "     - Corner", "     - Plan (ps)", "     - Measured (ps)",
            "     - Arrivals (ps)"]
    for (group, registers, scene), (planned, measured, arrivals) in sorted(
            SCHEDULE.items(), key=lambda item: (item[0][0], item[0][2] != "ss")):
        plan = "held to the skew target" if planned is None else f"{planned:+g}"
        rows += [f"   * - {group}", f"     - {registers}", f"     - {scene.upper()}", f"     - {plan}",
                 f"     - {measured:+.1f}", f"     - {arrivals}"]
    path.write_text("\n".join(rows) + "\n")
    say(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reader", required=True, help="the wrapper that runs a layout script")
    parser.add_argument("--build", default="build/checks/clocks")
    parser.add_argument("--top-stage", default="final", help="an earlier stage of the top, for a trial")
    parser.add_argument("--skew-report", help="a skew report in place of the routed partition's")
    arguments = parser.parse_args()
    folder = Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)
    reader = str(Path(arguments.reader).absolute())
    misses = []
    figures = []

    # Measure the partition and hold its offsets to their plan
    try:
        inner = arrivals(PARTITION, "final", reader, folder)
        scenes = sorted({scene for scene, _ in inner})
        groups = {group for entries in inner.values() for _, group, _, _ in entries} - {"base"}
        listed = offsets(PARTITION, "final", arguments.skew_report) if groups else []
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL clock_targets: {error}")
        return 1
    for group in groups:
        for scene in scenes:
            if not any(row[0] == group and row[1] == scene for row in listed):
                misses.append(f"the skew report gives no offset of {group} at {scene}")
    for group, scene, planned, measured in listed:
        members = values(inner, scene, "ck_core", "register", group)
        SCHEDULE[f"partition {group} registers", len(members), scene] = \
            (planned, measured, f"{min(members):.1f} to {max(members):.1f}" if members else "none")
        figures.append(f"{group} offset at {scene} {measured:.1f} ps (plan {planned:g})")
        if abs(measured - planned) > OFFSET_TOLERANCE or abs(measured) > OFFSET_LIMIT:
            misses.append(f"{group} offset at {scene} is {measured:.1f} ps against a plan of {planned:g} ps")
    for scene in scenes:
        core = values(inner, scene, "ck_core")
        base = values(inner, scene, "ck_core", group="base")
        say(f"{PARTITION} {scene}: ck_core {len(core)} sinks, latest {max(core):.1f} ps, "
            f"skew outside groups {max(base) - min(base):.1f} ps")
        figures.append(f"partition ck_core at {scene} {max(core):.1f} ps, skew {max(base) - min(base):.1f} ps")

    # Measure the top and judge both levels together
    try:
        outer = arrivals(TOP, arguments.top_stage, reader, folder)
        if arguments.top_stage != "final":
            misses.append(f"the top's figures come from its stage {arguments.top_stage}, not from the routed top")
        for scene in scenes:
            found_figures, found_misses = judge_top(scene, inner, outer)
            figures += found_figures
            misses += found_misses
    except (CheckError, OSError, ValueError) as error:
        misses.append(f"{error}, so only the partition is judged")

    write_schedule(folder / "skew_schedule.rst")

    if misses:
        print(f"FAIL clock_targets: {'; '.join(misses)} ({', '.join(figures)})")
        return 1
    print(f"PASS clock_targets: {', '.join(figures)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
