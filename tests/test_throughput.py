# Throughput model tests

import random
from collections import Counter

import pytest

from model import qdrc_order as order
from model import qdrc_throughput as model

SHORT = dict(cycles=40_000, warmup=3_000)


def idle(port, seq, cycle):
    return None


def one_sided(kind, odd_seq, seed):
    """All requests of one type in bank 0 except one of the other type."""
    rng = random.Random(seed)

    def source(port, seq, cycle):
        return (1 - kind if seq == odd_seq else kind), rng.getrandbits(18) << 3

    return source


# specification floors
@pytest.mark.parametrize("depth, floor", [(16, 97.0), (8, 94.0)])
def test_busy_share_meets_the_floor(depth, floor):
    result = model.simulate(model.Config(queue_depth=depth, **SHORT))
    print(f"QUEUE_DEPTH {depth}: lower port {result.busy_min:.2f}% against {floor}%")
    assert floor == model.specification_floor(depth)
    assert result.busy_min >= floor


# Each slot comes back through the top's counters and the registered ready, so a
# pool of three is taken again 29 cycles after the pick of its last write and 31
# after that of its last read.
@pytest.mark.parametrize("kind, turn", [(model.WRITE, 29), (model.READ, 31)])
def test_pool_slot_returns_after_window_exit(kind, turn):
    def stream(port, seq, cycle):
        return kind, seq << 3

    config = model.Config(pool_slots=model.READY_MARGIN, cycles=300, warmup=0, trace=True)
    result = model.simulate(config, [stream, idle])
    picks = {i.seq: i.cycle for i in result.trace if i.port == "a"}
    taken = result.accepted["a"]
    print(f"{'writes' if kind else 'reads'}: third pick at {picks[2]}, fourth request taken at {taken[3]}")
    assert [taken[seq] for seq in range(3)] == [0, 1, 2]
    assert taken[3] - picks[2] == turn
    assert taken[6] - picks[5] == turn


def test_single_queue_misses_the_floor():
    result = model.simulate(model.Config(queue_depth=24, fifo_depth=None, **SHORT))
    print(f"single queue of 24: lower port {result.busy_min:.2f}%")
    assert result.busy_min < 97.0


def test_slots_and_pools_add_up():
    config = model.Config(**SHORT)
    result = model.simulate(config)
    for port in result.ports:
        idle_slots = port.idle_turnaround + port.idle_bank + port.idle_none
        assert port.reads + port.writes + idle_slots == config.cycles
        assert port.staging_peak <= config.pool_slots
        assert port.reorder_peak <= config.pool_slots
        assert port.hazards == 0
        assert abs(port.reads - port.writes) < 0.02 * config.cycles


# ordering of the model's own issues
@pytest.mark.parametrize("fifo_depth", [32, None])
def test_model_trace_keeps_order(fifo_depth):
    config = model.Config(fifo_depth=fifo_depth, addr_bits=4, cycles=6_000, warmup=0, trace=True)
    result = model.simulate(config)
    violations = order.check_trace(result.trace, config.window)
    print(f"{len(result.trace)} issues on 16 addresses, {len(violations)} violations")
    assert len(result.trace) > 6_000
    assert violations == []


def test_checker_finds_the_hazards_without_the_hold():
    config = model.Config(read_hold=False, addr_bits=4, cycles=6_000, warmup=0, trace=True)
    result = model.simulate(config)
    rules = Counter(v.rule for v in order.check_trace(result.trace, config.window))
    hazards = sum(p.hazards for p in result.ports)
    print(f"without the hold: {hazards} hazards counted, checker reports {dict(rules)}")
    assert hazards > 0
    assert rules == Counter({"window": hazards})


# direction keeping
@pytest.mark.parametrize("kind", [model.WRITE, model.READ])
@pytest.mark.parametrize("limit", [model.Config.starve_limit, None])
def test_starvation_limit(kind, limit):
    odd = 300
    config = model.Config(starve_limit=limit, cycles=4_000, warmup=0)
    result = model.simulate(config, [one_sided(kind, odd, 1), one_sided(kind, -1, 2)])
    wait = result.waits["a"].get(odd)
    print(f"stream of {'writes' if kind else 'reads'}, limit {limit}: odd request waited {wait}")
    if limit is None:
        assert wait is None
    else:
        assert wait is not None and wait <= limit + 8


def test_read_to_write_turn_costs_four_slots():
    def reads_then_writes(port, seq, cycle):
        return (model.READ if seq < 40 else model.WRITE), seq << 3 | seq & 7

    config = model.Config(cycles=200, warmup=0, trace=True)
    result = model.simulate(config, [reads_then_writes, idle])
    first_write = min(i.cycle for i in result.trace if i.write)
    last_read = max(i.cycle for i in result.trace if not i.write and i.cycle < first_write)
    print(f"last read at {last_read}, first write at {first_write}")
    assert first_write - last_read == 5
    assert order.check_trace(result.trace) == []


# table command
def test_table_command_prints_a_table(capsys):
    assert model.main(["--table", "hazard", "--cycles", "2000", "--seeds", "1", "--jobs", "2"]) == 0
    out = capsys.readouterr().out
    assert "run 4/4" in out
    assert "hazards a" in out


def test_fence_keeps_a_read_behind_an_older_write():
    target = 0x1234 << 3

    def reads_around_one_write(seed):
        rng = random.Random(seed)

        def source(port, seq, cycle):
            if seq == 200:
                return model.WRITE, target
            if seq == 201:
                return model.READ, target
            return model.READ, rng.getrandbits(18) << 3

        return source

    config = model.Config(cycles=1_500, warmup=0, trace=True)
    result = model.simulate(config, [reads_around_one_write(1), one_sided(model.READ, -1, 2)])
    picks = {i.seq: i.cycle for i in result.trace if i.port == "a" and i.addr == target}
    print(f"write picked at {picks.get(200)}, younger read at {picks.get(201)}")
    assert picks[200] < picks[201]
    assert order.check_trace(result.trace) == []
