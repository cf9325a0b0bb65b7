#!/usr/bin/env python3
# Hold buffer and SLVT targets

import argparse
import re
import sys
from pathlib import Path

# The specification's limits (%): hold buffers below their share of the cell
# area, SLVT cells at most their share of the cells
LIMITS = {
    "qdrc_channel": {"hold_buffer_pct": 8.0, "slvt_pct": 28.0},
    "kinnow_qdrc": {"hold_buffer_pct": 10.0, "slvt_pct": 28.0},
}


class CheckError(Exception):
    pass


def summary(level, build, given):
    """Read the routed level's final report, written by its final stage."""
    report = Path(given or Path(build) / level / "reports/final_summary.txt")
    database = Path(build) / level / "final.odb"
    if not given and not database.exists():
        raise CheckError(f"{level} is not routed yet: {database} does not exist")
    if not report.exists():
        raise CheckError(f"{report} does not exist")
    if not given and report.stat().st_mtime < database.stat().st_mtime:
        raise CheckError(f"{report} is older than {database}")
    figures = {}
    for line in report.read_text().splitlines():
        if match := re.fullmatch(r"(\w+) ([-\d.]+)", line.strip()):
            figures[match.group(1)] = float(match.group(2))
    for name in ("cells", "slvt", "hold_buffers", "hold_buffer_pct", "slvt_pct"):
        if name not in figures:
            raise CheckError(f"{report} gives no {name}")
    print(f"cells: {level}: {figures['cells']:.0f} cells, {figures['slvt']:.0f} SLVT, "
          f"{figures['hold_buffers']:.0f} hold buffers ({report})", flush=True)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--partition-summary", help="a summary in place of the routed partition's")
    parser.add_argument("--top-summary", help="a summary in place of the routed top's")
    arguments = parser.parse_args()
    given = {"qdrc_channel": arguments.partition_summary, "kinnow_qdrc": arguments.top_summary}
    misses = []
    figures = []
    for level, limits in LIMITS.items():
        try:
            found = summary(level, arguments.build, given[level])
        except (CheckError, OSError) as error:
            misses.append(str(error))
            continue
        hold = found["hold_buffer_pct"]
        slvt = found["slvt_pct"]
        figures.append(f"{level} hold buffers {hold:.2f}% (under {limits['hold_buffer_pct']:g}%), "
                       f"SLVT {slvt:.1f}% (at most {limits['slvt_pct']:g}%)")
        if hold >= limits["hold_buffer_pct"]:
            misses.append(f"{level} hold buffers take {hold:.2f}% of the cell area")
        if slvt > limits["slvt_pct"]:
            misses.append(f"{level} SLVT cells are {slvt:.1f}%")
    if misses:
        print(f"FAIL cell_targets: {'; '.join(misses)} ({'; '.join(figures) or 'no figures'})")
        return 1
    print(f"PASS cell_targets: {'; '.join(figures)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
