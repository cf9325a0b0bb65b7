# Issue order checker

import argparse
import bisect
import sys
from dataclasses import dataclass, field

WINDOW = 24
BANK_MASK = 0x7
TURNAROUND = (2, 3, 4)
PORTS = ("a", "b")


@dataclass(frozen=True)
class Issue:
    cycle: int
    port: str
    write: bool
    addr: int
    seq: int = -1
    reissue: bool = False
    config: bool = False


@dataclass(frozen=True)
class Violation:
    rule: str
    cycle: int
    port: str
    text: str

    def __str__(self):
        return f"{self.rule} at cycle {self.cycle} port {self.port}: {self.text}"


@dataclass
class Trace:
    issues: list = field(default_factory=list)
    frozen: list = field(default_factory=list)


class TraceError(ValueError):
    pass


def _shifts(first, last, frozen_cycles):
    """Count cycles in first..last in which the window shifted."""
    if last < first:
        return 0
    lo = bisect.bisect_left(frozen_cycles, first)
    hi = bisect.bisect_right(frozen_cycles, last)
    return last - first + 1 - (hi - lo)


def check_trace(issues, window=WINDOW, frozen=()):
    """Return every rule broken by an issue trace; an empty list means it is legal."""
    frozen_cycles = sorted(set(frozen))
    violations = []
    by_cycle = {}
    for issue in sorted(issues, key=lambda i: (i.cycle, i.port)):
        if issue.port not in PORTS:
            raise TraceError(f"unknown port {issue.port!r} at cycle {issue.cycle}")
        slot = by_cycle.setdefault(issue.cycle, {})
        if issue.port in slot:
            violations.append(Violation("slot", issue.cycle, issue.port, "two issues in one cycle"))
            continue
        slot[issue.port] = issue

    # bank rule and configuration slot
    for cycle, slot in by_cycle.items():
        a = slot.get("a")
        b = slot.get("b")
        if b is not None and b.config:
            violations.append(Violation("config", cycle, "b", "configuration write on port b"))
        if a is None or b is None:
            continue
        if a.config:
            violations.append(Violation("config", cycle, "b", "port b not idle beside a configuration write"))
        elif a.addr & BANK_MASK == b.addr & BANK_MASK:
            violations.append(Violation("bank", cycle, "b", f"both ports use bank {a.addr & BANK_MASK}"))

    for port in PORTS:
        timeline = [(c, s[port]) for c, s in sorted(by_cycle.items()) if port in s]

        # turnaround after reads, reissues included
        read_cycles = {c for c, i in timeline if not i.write}
        for cycle, issue in timeline:
            if not issue.write or issue.config:
                continue
            for gap in TURNAROUND:
                if cycle - gap in read_cycles:
                    violations.append(Violation(
                        "turnaround", cycle, port, f"write {gap} cycles after the read at {cycle - gap}"))
                    break

        # same-address order and the replay window
        seen_seq = set()
        newest = {}
        reads = {}
        for cycle, issue in timeline:
            if issue.reissue or issue.config:
                continue
            if issue.seq in seen_seq:
                violations.append(Violation("sequence", cycle, port, f"request {issue.seq} issued twice"))
                continue
            seen_seq.add(issue.seq)
            younger = newest.get(issue.addr, -1)
            if younger > issue.seq:
                violations.append(Violation(
                    "order", cycle, port,
                    f"request {issue.seq} to {issue.addr:#x} after younger request {younger}"))
            newest[issue.addr] = max(younger, issue.seq)
            earlier_reads = reads.setdefault(issue.addr, [])
            if not issue.write:
                earlier_reads.append(issue)
                continue

            # the latest older read decides, so search from the end
            last = next((r.cycle for r in reversed(earlier_reads) if r.seq < issue.seq), None)
            if last is None:
                continue
            shifts = _shifts(last + 1, cycle - 1, frozen_cycles)
            if shifts < window:
                violations.append(Violation(
                    "window", cycle, port,
                    f"write {issue.seq} to {issue.addr:#x} while the read at cycle {last} "
                    f"is in the window ({shifts} of {window} shifts)"))
    return sorted(violations, key=lambda v: (v.cycle, v.port, v.rule))


def parse_trace(lines, name="trace"):
    """Read lines of 'CYCLE PORT R|W|C ADDR SEQ [reissue]' and 'freeze FIRST LAST'."""
    trace = Trace()
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        try:
            if words[0] == "freeze" and len(words) == 3:
                trace.frozen.extend(range(int(words[1]), int(words[2]) + 1))
                continue
            if len(words) not in (5, 6) or words[1] not in PORTS or words[2] not in ("R", "W", "C"):
                raise ValueError
            if len(words) == 6 and words[5] != "reissue":
                raise ValueError
            trace.issues.append(Issue(
                cycle=int(words[0]),
                port=words[1],
                write=words[2] != "R",
                addr=int(words[3], 16),
                seq=int(words[4]),
                reissue=len(words) == 6,
                config=words[2] == "C",
            ))
        except (ValueError, IndexError):
            raise TraceError(f"{name}:{number}: cannot parse {raw.rstrip()!r}") from None
    return trace


def read_trace(path):
    with open(path, encoding="ascii") as handle:
        return parse_trace(handle, str(path))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check an issue trace against the ordering rules.")
    parser.add_argument("traces", nargs="+")
    parser.add_argument("--window", type=int, default=WINDOW)
    args = parser.parse_args(argv)
    failed = 0
    for path in args.traces:
        trace = read_trace(path)
        violations = check_trace(trace.issues, args.window, trace.frozen)
        for violation in violations:
            print(f"{path}: {violation}")
        print(f"{path}: {len(trace.issues)} issues, {len(violations)} violations")
        failed += bool(violations)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
