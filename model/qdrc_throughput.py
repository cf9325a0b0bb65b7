# Channel throughput model

import argparse
import multiprocessing
import os
import random
import statistics
import sys
import time
from collections import deque
from dataclasses import dataclass, field

from model.qdrc_order import Issue

READ = 0
WRITE = 1
PORTS = ("a", "b")
BANK_MASK = 0x7

# Boundary latencies in cycles, each from the event to the cycle in which it counts.
COMMAND_DELAY = 3       # client transfer at t, written into the FIFO at the end of t+3
CHARGE_DELAY = 2        # client transfer at t, in the top's credit and slot counters from t+2
CREDIT_DELAY = 3        # FIFO dequeue at d, in the top's credit counter from d+3
STAGING_FREE_DELAY = 3  # window exit at x, staging slot in the top's free count from x+3
RESPONSE_DELAY = 5      # window exit at x, response taken and its reorder slot counted free at x+5

# Ready is a register over the top's counters and asks for this many of each, because
# the counters miss the transfers of the two cycles before.
READY_MARGIN = 3


@dataclass
class Config:
    queue_depth: int = 16
    fifo_depth: int | None = 32
    window: int = 24
    starve_limit: int | None = 128
    pool_slots: int = 64
    read_hold: bool = True
    addr_bits: int = 21
    cycles: int = 200_000
    warmup: int = 5_000
    seed: int = 1
    trace: bool = False


@dataclass
class PortResult:
    busy: float
    reads: int
    writes: int
    turns: int
    idle_turnaround: int
    idle_bank: int
    idle_none: int
    client_stall: float
    stall_causes: list
    staging_peak: int
    reorder_peak: int
    starve_flips: int
    hazards: int


@dataclass
class Result:
    config: Config
    ports: list
    trace: list = field(default_factory=list)
    waits: dict = field(default_factory=dict)
    accepted: dict = field(default_factory=dict)

    @property
    def busy_min(self):
        return min(p.busy for p in self.ports)


class Port:
    """State of one device port: client side at the top, FIFOs, pick queue and issue history."""

    def __init__(self, name, config, source):
        self.name = name
        self.source = source
        fifo = config.fifo_depth
        self.credit = [fifo, fifo] if fifo else [config.queue_depth]
        self.staging_free = config.pool_slots
        self.reorder_free = config.pool_slots
        self.staging_used = 0
        self.reorder_used = 0
        self.ready = True
        self.low = []
        self.seq = 0
        self.pending = None

        self.in_flight = deque()
        self.charges = deque()
        self.credit_events = deque()
        self.staging_events = deque()
        self.ring = deque()
        self.taken_at = {}

        self.fifo = (deque(), deque())
        self.fifo_addr = ({}, {})
        self.pushed = [0, 0]
        self.popped = [0, 0]
        self.queue = []
        self.queue_addr = {}
        self.queue_type = [0, 0]

        self.direction = READ
        self.forced = False
        self.starve = 0
        self.read_history = [-100] * 8
        self.last_read = {}
        self.recent_reads = deque()

        self.issued = [0, 0]
        self.turns = 0
        self.idle_turnaround = 0
        self.idle_bank = 0
        self.idle_none = 0
        self.stall = 0
        self.stall_causes = [0, 0, 0, 0]
        self.staging_peak = 0
        self.reorder_peak = 0
        self.starve_flips = 0
        self.hazards = 0
        self.enter_cycle = {}
        self.waits = {}
        self.accepted = {}

    def waiting(self, kind):
        return self.queue_type[kind] + len(self.fifo[kind])

    def shadow(self, cycle):
        history = self.read_history
        return (history[(cycle - 2) & 7] == cycle - 2
                or history[(cycle - 3) & 7] == cycle - 3
                or history[(cycle - 4) & 7] == cycle - 4)


def random_source(seed, addr_bits):
    """Saturating client: a new request every cycle, half reads, uniform addresses."""
    rng = random.Random(seed)
    bits = addr_bits

    def source(port, seq, cycle):
        value = rng.getrandbits(bits + 1)
        return value & 1, value >> 1

    return source


class Channel:
    def __init__(self, config, sources=None):
        self.config = config
        if sources is None:
            sources = [random_source(config.seed * 2 + i, config.addr_bits) for i in range(2)]
        self.ports = [Port(name, config, source) for name, source in zip(PORTS, sources)]
        self.cycle = 0
        self.trace = []

    # client side at the top
    def client(self, port, cycle, measure):
        if port.pending is None:
            port.pending = port.source(port, port.seq, cycle)
            if port.pending is None:
                return
        if not port.ready:
            if measure:
                port.stall += 1
                for cause in port.low:
                    port.stall_causes[cause] += 1
            return

        # take the request and its slot
        kind, addr = port.pending
        port.pending = None
        seq = port.seq
        port.seq += 1
        if kind == WRITE:
            port.staging_used += 1
        else:
            port.reorder_used += 1
            port.ring.append(seq)
        port.charges.append((cycle + CHARGE_DELAY, kind))
        port.in_flight.append((cycle + COMMAND_DELAY, kind, addr, seq))
        if self.config.trace:
            port.accepted[seq] = cycle

        if measure:
            port.staging_peak = max(port.staging_peak, port.staging_used)
            port.reorder_peak = max(port.reorder_peak, port.reorder_used)

    # counters at the top and the ready register they feed
    def count(self, port, cycle):
        credit = port.credit
        events = port.credit_events
        while events and events[0][0] <= cycle:
            credit[events.popleft()[1]] += 1
        events = port.staging_events
        while events and events[0] <= cycle:
            events.popleft()
            port.staging_free += 1
            port.staging_used -= 1
        charges = port.charges
        while charges and charges[0][0] <= cycle:
            kind = charges.popleft()[1]
            credit[kind if len(credit) == 2 else 0] -= 1
            if kind == WRITE:
                port.staging_free -= 1
            else:
                port.reorder_free -= 1
            assert min(credit) >= 0 and port.staging_free >= 0 and port.reorder_free >= 0

        low = [index for index, value in enumerate(credit) if value < READY_MARGIN]
        if port.staging_free < READY_MARGIN:
            low.append(2)
        if port.reorder_free < READY_MARGIN:
            low.append(3)
        port.low = low
        port.ready = not low

    # oldest-ready choice of one port
    def choose(self, port, cycle, excluded_bank):
        has_ready = [False, False]
        oldest = [None, None]
        queue_addr = port.queue_addr
        blocked = None
        for entry in port.queue:
            kind = entry[1]
            addr = entry[2]
            if queue_addr[addr] > 1:
                if blocked is None:
                    blocked = set()
                if addr in blocked:
                    continue
                blocked.add(addr)
            if entry[4] > cycle:
                continue
            has_ready[kind] = True
            if oldest[kind] is None and entry[3] != excluded_bank:
                oldest[kind] = entry

        direction = port.direction
        if has_ready[direction]:
            kind = direction
            switch = False
        elif has_ready[1 - direction]:
            kind = 1 - direction
            switch = not port.forced
        else:
            return None, None, False, "none ready"

        if kind == WRITE and port.shadow(cycle):
            return None, kind, switch, "turnaround"
        if oldest[kind] is None:
            return None, kind, switch, "bank"
        return oldest[kind], kind, switch, None

    def pick(self, port, cycle, excluded_bank, measure):
        config = self.config
        entry, kind, switch, reason = self.choose(port, cycle, excluded_bank)

        if switch:
            port.direction = kind
            port.forced = False
            port.starve = 0
            if kind == WRITE and measure:
                port.turns += 1

        if entry is not None:
            self.issue(port, entry, cycle, measure)
            if entry[1] == port.direction:
                port.forced = False
        elif measure:
            if reason == "turnaround":
                port.idle_turnaround += 1
            elif reason == "bank":
                port.idle_bank += 1
            else:
                port.idle_none += 1

        # starvation limit on direction keeping
        if not switch and port.waiting(1 - port.direction):
            port.starve += 1
            if config.starve_limit is not None and port.starve >= config.starve_limit:
                port.direction = 1 - port.direction
                port.forced = True
                port.starve = 0
                if measure:
                    port.starve_flips += 1
                    if port.direction == WRITE:
                        port.turns += 1
        else:
            port.starve = 0
        return entry

    def issue(self, port, entry, cycle, measure):
        config = self.config
        seq, kind, addr = entry[0], entry[1], entry[2]
        port.queue.remove(entry)
        port.queue_type[kind] -= 1
        left = port.queue_addr[addr] - 1
        if left:
            port.queue_addr[addr] = left
        else:
            del port.queue_addr[addr]
        if config.fifo_depth is None:
            port.credit_events.append((cycle + CREDIT_DELAY, 0))

        exit_cycle = cycle + config.window + 1
        if kind == READ:
            port.read_history[cycle & 7] = cycle
            port.last_read[addr] = cycle
            port.recent_reads.append((cycle, addr))
            port.taken_at[seq] = exit_cycle + RESPONSE_DELAY

            # hold younger writes of this address until the read leaves the window
            if left and config.read_hold:
                for other in port.queue:
                    if other[2] == addr and other[1] == WRITE:
                        other[4] = max(other[4], exit_cycle)
        else:
            port.staging_events.append(exit_cycle + STAGING_FREE_DELAY)
            last = port.last_read.get(addr)
            if last is not None and cycle <= last + config.window and measure:
                port.hazards += 1

        if measure:
            port.issued[kind] += 1
        if config.trace:
            self.trace.append(Issue(cycle, port.name, kind == WRITE, addr, seq))
        if seq in port.enter_cycle:
            port.waits[seq] = cycle - port.enter_cycle.pop(seq)

    # enqueue into the pick queue, visible from the next cycle
    def enqueue(self, port, kind, addr, seq, cycle):
        config = self.config
        hold = cycle + 1

        # The compare covers a read picked in this cycle too, because the
        # dependency vector leaves out entries that leave the queue as it is written.
        if config.read_hold and kind == WRITE:
            last = port.last_read.get(addr)
            if last is not None and last >= cycle - config.window:
                hold = cycle + config.window + 1

        # entry: sequence, type, address, bank, first cycle it may be picked
        port.queue.append([seq, kind, addr, addr & BANK_MASK, hold])
        port.queue_type[kind] += 1
        port.queue_addr[addr] = port.queue_addr.get(addr, 0) + 1

    # The move sees the occupancy at the start of the cycle, so an entry freed by
    # this cycle's pick is refilled one cycle later. This keeps the move out of the pick loop.
    def move(self, port, cycle, occupancy):
        if occupancy >= self.config.queue_depth:
            return
        for kind in (port.direction, 1 - port.direction):
            fifo = port.fifo[kind]
            if not fifo:
                continue
            seq, addr, fence = fifo[0]
            if port.popped[1 - kind] < fence:
                continue
            fifo.popleft()
            port.popped[kind] += 1
            counts = port.fifo_addr[kind]
            if counts[addr] > 1:
                counts[addr] -= 1
            else:
                del counts[addr]
            port.credit_events.append((cycle + CREDIT_DELAY, kind))
            self.enqueue(port, kind, addr, seq, cycle)
            return

    # commands arriving at the partition
    def arrive(self, port, cycle):
        while port.in_flight and port.in_flight[0][0] <= cycle:
            _, kind, addr, seq = port.in_flight.popleft()
            port.enter_cycle[seq] = cycle + 1
            if self.config.fifo_depth is None:
                self.enqueue(port, kind, addr, seq, cycle)
                continue

            # fence a command behind any same-address entry of the other type
            other = 1 - kind
            fence = port.pushed[other] if addr in port.fifo_addr[other] else 0
            port.fifo[kind].append((seq, addr, fence))
            port.pushed[kind] += 1
            counts = port.fifo_addr[kind]
            counts[addr] = counts.get(addr, 0) + 1
            assert len(port.fifo[kind]) <= self.config.fifo_depth

    def respond(self, port, cycle):
        ring = port.ring
        if ring:
            due = port.taken_at.get(ring[0])
            if due is not None and due <= cycle:
                del port.taken_at[ring.popleft()]
                port.reorder_free += 1
                port.reorder_used -= 1

    def step(self, measure):
        cycle = self.cycle
        a, b = self.ports
        for port in self.ports:
            self.client(port, cycle, measure)
        occupancy = [len(a.queue), len(b.queue)]

        # pick with alternating priority and the bank rule
        first, second = (a, b) if cycle & 1 == 0 else (b, a)
        chosen = self.pick(first, cycle, None, measure)
        self.pick(second, cycle, chosen[3] if chosen is not None else None, measure)

        for index, port in enumerate(self.ports):
            self.respond(port, cycle)
            if self.config.fifo_depth is not None:
                self.move(port, cycle, occupancy[index])
            self.arrive(port, cycle)
            self.count(port, cycle)
            if cycle & 0xFFF == 0:
                horizon = cycle - self.config.window - 2
                recent = port.recent_reads
                while recent and recent[0][0] < horizon:
                    old_cycle, addr = recent.popleft()
                    if port.last_read.get(addr) == old_cycle:
                        del port.last_read[addr]
        self.cycle += 1

    def run(self):
        config = self.config
        for _ in range(config.warmup):
            self.step(False)
        for _ in range(config.cycles):
            self.step(True)
        ports = []
        for port in self.ports:
            ports.append(PortResult(
                busy=100.0 * sum(port.issued) / config.cycles,
                reads=port.issued[READ],
                writes=port.issued[WRITE],
                turns=port.turns,
                idle_turnaround=port.idle_turnaround,
                idle_bank=port.idle_bank,
                idle_none=port.idle_none,
                client_stall=100.0 * port.stall / config.cycles,
                stall_causes=[100.0 * n / config.cycles for n in port.stall_causes],
                staging_peak=port.staging_peak,
                reorder_peak=port.reorder_peak,
                starve_flips=port.starve_flips,
                hazards=port.hazards,
            ))
        waits = {port.name: dict(port.waits) for port in self.ports}
        accepted = {port.name: dict(port.accepted) for port in self.ports}
        return Result(config, ports, self.trace, waits, accepted)


def simulate(config, sources=None):
    return Channel(config, sources).run()


def specification_floor(queue_depth):
    return min(97.0, 94.0 + 3.0 * (queue_depth - 8) / 8)


# tables
def _run_one(config):
    started = time.monotonic()
    result = simulate(config)
    return config, result.ports, time.monotonic() - started


TABLES = {
    "depth": ("Pick queue depth with type FIFOs of 32",
              [(depth, 32, True, 21) for depth in (8, 12, 16, 20, 24)]),
    "fifo": ("Type FIFO depth with a pick queue of 16",
             [(16, fifo, True, 21) for fifo in (16, 24, 32, 48)]),
    "single": ("Single pick queue without type FIFOs",
               [(depth, None, True, 21) for depth in (8, 16, 24)]),
    "hazard": ("Same-address hold after reads on and off, QUEUE_DEPTH 16, FIFO_DEPTH 32",
               [(16, 32, read_hold, bits) for bits in (21, 10) for read_hold in (True, False)]),
}


def sweep(configs, jobs, label):
    results = {}
    total = len(configs)
    with multiprocessing.Pool(min(jobs, total)) as pool:
        for done, (config, ports, seconds) in enumerate(pool.imap_unordered(_run_one, configs), 1):
            key = (config.queue_depth, config.fifo_depth, config.read_hold, config.addr_bits)
            results.setdefault(key, []).append(ports)
            low = min(p.busy for p in ports)
            print(f"  {label}: run {done}/{total} QUEUE_DEPTH {config.queue_depth} "
                  f"FIFO_DEPTH {config.fifo_depth or '-'} seed {config.seed}: {low:.2f}% "
                  f"in {seconds:.1f} s", flush=True)
    return results


def summarize(runs, cycles):
    lows = [min(p.busy for p in ports) for ports in runs]
    flat = [p for ports in runs for p in ports]

    def share(values):
        return 100.0 * statistics.mean(values) / cycles

    return {
        "mean": statistics.mean(lows),
        "low": min(lows),
        "high": max(lows),
        "turns": 10.0 * share(p.turns for p in flat),
        "turnaround": share(p.idle_turnaround for p in flat),
        "bank": share(p.idle_bank for p in flat),
        "none": share(p.idle_none for p in flat),
        "stall": statistics.mean(p.client_stall for p in flat),
        "pool": statistics.mean(max(p.stall_causes[2], p.stall_causes[3]) for p in flat),
        "staging": max(p.staging_peak for p in flat),
        "reorder": max(p.reorder_peak for p in flat),
        "flips": sum(p.starve_flips for p in flat),
        "hazards": [sum(ports[i].hazards for ports in runs) for i in range(2)],
        "writes": sum(p.writes for p in flat),
    }


def print_table(name, rows, cycles, seeds):
    title = TABLES[name][0]
    print()
    print(f"{title}: {cycles} measured cycles after {Config.warmup} of warm-up, {seeds} seeds")
    if name == "hazard":
        print(f"{'addresses':>9} {'hold':>4} {'busy %':>7} {'low':>6} {'high':>6} "
              f"{'hazards a':>9} {'hazards b':>9} {'writes':>8}")
        for (_, _, read_hold, bits), s in rows:
            print(f"{1 << bits:>9} {'on' if read_hold else 'off':>4} {s['mean']:>7.2f} {s['low']:>6.2f} "
                  f"{s['high']:>6.2f} {s['hazards'][0]:>9} {s['hazards'][1]:>9} {s['writes']:>8}")
        print("hazards: writes picked while an older read of their address on their port was in the window")
        return
    print(f"{'QUEUE_DEPTH':>11} {'FIFO_DEPTH':>10} {'busy %':>7} {'low':>6} {'high':>6} {'floor':>6} "
          f"{'turns':>6} {'turn %':>6} {'bank %':>6} {'none %':>6} {'stall %':>7} {'pool %':>6} "
          f"{'staging':>7} {'reorder':>7} {'flips':>5}")
    for (depth, fifo, _, _), s in rows:
        print(f"{depth:>11} {fifo or '-':>10} {s['mean']:>7.2f} {s['low']:>6.2f} {s['high']:>6.2f} "
              f"{specification_floor(depth):>6.2f} {s['turns']:>6.2f} {s['turnaround']:>6.2f} "
              f"{s['bank']:>6.2f} {s['none']:>6.2f} {s['stall']:>7.2f} {s['pool']:>6.2f} "
              f"{s['staging']:>7} {s['reorder']:>7} {s['flips']:>5}")
    print("busy %: mean over seeds of the lower port's busy share; low, high: extremes over seeds")
    print("turns: read-to-write turns per 1000 cycles; turn %, bank %, none %: idle slots by cause")
    print("stall %: cycles with client ready low; pool %: cycles with ready held low by a staging or reorder pool")
    print("staging, reorder: peak slots in use of 64; flips: direction changes forced by starvation")


BENCH_POINTS = [(5_000, 0), (5_000, 2_000), (10_000, 0), (20_000, 0), (20_000, 2_000)]
BENCH_SETS = 3


def bench_table(jobs):
    """Lowest port of eight channels over runs as short as a testbench workload."""
    configs = [Config(cycles=n, warmup=w, seed=1000 * trial + channel)
               for n, w in BENCH_POINTS for trial in range(BENCH_SETS) for channel in range(8)]
    print(f"Lowest of 16 ports over short runs: {len(configs)} channel runs on {jobs} processes", flush=True)
    started = time.monotonic()
    outcome = []
    with multiprocessing.Pool(min(jobs, len(configs))) as pool:
        for done, run in enumerate(pool.imap_unordered(_run_one, configs), 1):
            outcome.append(run)
            if done % 8 == 0:
                print(f"  bench: {done}/{len(configs)} channel runs", flush=True)
    print()
    print(f"Lowest of 16 ports (8 channels, QUEUE_DEPTH 16, FIFO_DEPTH 32), {BENCH_SETS} sets of seeds")
    print(f"{'measured':>8} {'warm-up':>7} {'lowest of 16 ports, per set':>30} {'mean port':>9}")
    for n, w in BENCH_POINTS:
        sets = []
        means = []
        for trial in range(BENCH_SETS):
            busy = [p.busy for config, ports, _ in outcome
                    if (config.cycles, config.warmup) == (n, w) and config.seed // 1000 == trial
                    for p in ports]
            sets.append(min(busy))
            means.append(statistics.mean(busy))
        lows = " ".join(f"{value:.2f}" for value in sets)
        print(f"{n:>8} {w:>7} {lows:>30} {statistics.mean(means):>9.2f}")
    print(f"bench table took {time.monotonic() - started:.1f} s", flush=True)


def table(name, cycles, seeds, jobs):
    if name == "bench":
        return bench_table(jobs)
    title, points = TABLES[name]
    configs = [Config(queue_depth=d, fifo_depth=f, read_hold=r, addr_bits=a, cycles=cycles, seed=seed)
               for d, f, r, a in points for seed in range(1, seeds + 1)]
    print(f"{title}: {len(configs)} runs on {min(jobs, len(configs))} processes", flush=True)
    started = time.monotonic()
    results = sweep(configs, jobs, name)
    rows = [(point, summarize(results[point], cycles)) for point in points]
    print_table(name, rows, cycles, seeds)
    print(f"{name} table took {time.monotonic() - started:.1f} s", flush=True)
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description="Slot-busy share of one channel at saturation.")
    parser.add_argument("--table", choices=(*TABLES, "bench", "all"), default="all")
    parser.add_argument("--cycles", type=int, default=150_000)
    parser.add_argument("--seeds", type=int, default=6)
    parser.add_argument("--jobs", type=int, default=min(12, os.cpu_count() or 1))
    args = parser.parse_args(argv)
    names = (*TABLES, "bench") if args.table == "all" else (args.table,)
    for name in names:
        table(name, args.cycles, args.seeds, args.jobs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
