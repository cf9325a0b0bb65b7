# Order checker tests

from collections import Counter

import pytest

from conftest import CASES
from model import qdrc_order as order

BAD_TRACES = [
    ("order_bad_bank.trace", {"bank": 1}),
    ("order_bad_turnaround.trace", {"turnaround": 4}),
    ("order_bad_same_address.trace", {"order": 2}),
    ("order_bad_window.trace", {"window": 2}),
    ("order_bad_config.trace", {"config": 2}),
    ("order_bad_slot.trace", {"slot": 1}),
]


def rules(path):
    trace = order.read_trace(CASES / path)
    assert trace.issues
    violations = order.check_trace(trace.issues, frozen=trace.frozen)
    for violation in violations:
        print(f"{path}: {violation}")
    return Counter(v.rule for v in violations)


def test_legal_trace_passes():
    assert rules("order_legal.trace") == Counter()


@pytest.mark.parametrize("path, expected", BAD_TRACES)
def test_bad_trace_fails(path, expected):
    assert rules(path) == Counter(expected)


def test_command_line_exit_codes(capsys):
    assert order.main([str(CASES / "order_legal.trace")]) == 0
    assert order.main([str(CASES / "order_bad_window.trace")]) == 1
    assert "window at cycle 34" in capsys.readouterr().out


@pytest.mark.parametrize("line", [
    "0 c R 000001 0",
    "0 a X 000001 0",
    "0 a R 0000zz 0",
    "0 a R 000001",
    "0 a R 000001 0 again",
    "freeze 10",
])
def test_unparsed_line_is_an_error(line):
    with pytest.raises(order.TraceError):
        order.parse_trace([line])


@pytest.mark.parametrize("gap, legal", [(1, True), (2, False), (3, False), (4, False), (5, True)])
def test_turnaround_gaps(gap, legal):
    issues = [order.Issue(0, "a", False, 0x100, 0), order.Issue(gap, "a", True, 0x101, 1)]
    assert (order.check_trace(issues) == []) == legal


@pytest.mark.parametrize("gap, legal", [(24, False), (25, True)])
def test_window_edge(gap, legal):
    issues = [order.Issue(0, "b", False, 0x200, 0), order.Issue(gap, "b", True, 0x200, 1)]
    assert (order.check_trace(issues) == []) == legal


def test_cross_port_order_is_free():
    issues = [
        order.Issue(0, "b", False, 0x300, 0),
        order.Issue(2, "a", True, 0x300, 0),
        order.Issue(3, "b", False, 0x300, 1),
        order.Issue(4, "a", False, 0x300, 1),
    ]
    assert order.check_trace(issues) == []


def test_read_after_write_needs_no_window():
    issues = [order.Issue(0, "a", True, 0x400, 0), order.Issue(1, "a", False, 0x400, 1)]
    assert order.check_trace(issues) == []
