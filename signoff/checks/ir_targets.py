#!/usr/bin/env python3
# Static IR drop of both levels on each rail

import argparse
import glob
import json
import re
import sys
from pathlib import Path

LEVELS = ["qdrc_channel", "kinnow_qdrc"]

# The specification's drop of each rail, as a share of the supply, over both
# levels together. Sign-off judges each level's own share.
RAIL_LIMIT = 3.0


class CheckError(Exception):
    pass


def drops(level, reports):
    """Find the newest whole sign-off run of a level that measured its drop."""
    runs = []
    passed_by = []
    for path in reports:
        try:
            report = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            print(f"ir: {path} is not read: {error}", flush=True)
            continue
        if report.get("name") != level:
            continue
        if report.get("early") or "ir" not in report.get("checks", {}):
            passed_by.append(f"{path} left ir out")
            continue
        runs.append((Path(path).stat().st_mtime, path, report))
    if not runs:
        raise CheckError(f"no sign-off run of {level} has measured its IR drop"
                         + (f" ({', '.join(passed_by)})" if passed_by else ""))
    _, path, report = max(runs)
    found = {}
    for item in report["checks"]["ir"].get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([\d.eE+-]+) %", item.get("text", ""))
        if not value:
            raise CheckError(f"{path}: {item['name']} gives no drop ({item.get('text', '')})")
        found[match.group(1)] = float(value.group(1))
    if not found:
        raise CheckError(f"{path}: the ir check measured no rail ({report['checks']['ir'].get('status')})")
    print(f"ir: {level}: {', '.join(f'{rail} {share:.3g}%' for rail, share in sorted(found.items()))} ({path})",
          flush=True)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="*", help="sign-off reports, else build/signoff/*/report.json")
    arguments = parser.parse_args()
    reports = arguments.reports or sorted(glob.glob("build/signoff/*/report.json"))
    shares = {}
    misses = []
    for level in LEVELS:
        try:
            shares[level] = drops(level, reports)
        except CheckError as error:
            misses.append(str(error))
    if misses:
        print(f"FAIL ir_targets: {'; '.join(misses)}")
        return 1
    rails = sorted(set(shares[LEVELS[0]]) | set(shares[LEVELS[1]]))
    if missing := [rail for rail in rails if any(rail not in found for found in shares.values())]:
        print(f"FAIL ir_targets: the levels' rails differ, {', '.join(missing)} measured at one level only")
        return 1
    sums = {rail: sum(found[rail] for found in shares.values()) for rail in rails}
    figures = ", ".join(f"{rail} {shares[LEVELS[0]][rail]:.3g} + {shares[LEVELS[1]][rail]:.3g} = {total:.3g}%"
                        for rail, total in sums.items())
    if over := [rail for rail, total in sums.items() if total > RAIL_LIMIT]:
        print(f"FAIL ir_targets: {', '.join(over)} drop over {RAIL_LIMIT:g}% ({figures})")
        return 1
    print(f"PASS ir_targets: every rail at most {RAIL_LIMIT:g}% ({figures})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
