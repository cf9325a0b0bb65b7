=====================================================
Client ports closed from the synchronized core reset
=====================================================

Runs ``reset-trial``, ``core-reset``, ``reset-bench`` and ``ci-trial``,
2026-12-22.

Cause
=====

``core_rst_n`` passes two synchronizer flops and then the stretch register,
so the stretched core reset is low only after the third ``ck_core`` edge
(E3) that follows the fall. Client ready is a register loaded from that
stretched reset and the response valid is cleared by it, so both changed only
after E4. With the pin falling between E0 and E1, a client saw ready and a
held response high at E3 and E4, up to 4.0 cycles after the fall: a request
taken there got no response. The AXI4-Lite readies are ``aclk`` registers fed
from the synchronized reset, and stayed high up to E4 as well.

Fix
===

Commit ``b1b5001`` gates client ready and response valid at the pins with the
synchronized reset and the stretched reset. The synchronized reset is low from
E2, so both are 0 at every edge from E3 on. The stretched one keeps them 0
after a pulse over a single edge, when the synchronized reset rises again
before the registers have fallen. Commit ``0261831`` lets the response register
unload on ``clP_rsp_ready`` alone, as before the gate, to keep the gate off the
client's input path (below).

The AXI4-Lite readies are not changed. The synchronized reset can fall at a
``ck_core`` edge between two ``aclk`` edges, and a ready gated by it would
have one ``ck_core`` cycle to reach a pin that the 940 ps AXI4-Lite budget
needs settled 940 ps before the next ``aclk`` edge, so 60 ps. The only earlier
signal is the synchronizer's first flop. The readies therefore stay as they
were, 0 at every ``aclk`` edge four or more cycles after the fall, and an
address taken at E3 or E4 is accepted while the registers behind it are
already in reset. The interface and the specification now say so.

Test
====

Commit ``0c7599e`` adds ``reset_fall`` to the top testbench's ``core_reset``
run: ten pulses of ``core_rst_n`` falling at 10% to 90% of a cycle, on both
``aclk`` phases, over one edge, two edges and more, while every client
presents a request, four clients hold responses and the AXI4-Lite master
offers a write and a read. On the design before ``b1b5001`` it fails:

.. code-block:: text

    [210] ERROR client 0: ready 1 response valid 0 at E3, 2.90 ns after core_rst_n fell
    [211] ERROR client 0: ready 1 response valid 0 at E4, 3.90 ns after core_rst_n fell
    320 errors
    BENCH FAIL

From ``b1b5001`` on it passes, and counts the AXI4-Lite edges of the gap:

.. code-block:: text

    [1716] AXI4-Lite readies still high at 5 aclk edges between two and four periods after a fall, the latest 3.90 ns after it
    BENCH PASS

The simulator misses a ``ck_core`` edge in one process when another resumes
from a delay exactly on that edge and then waits on ``ck_core``. The test
starts its checks from the fall itself, not from the delay before it, to avoid
this.

Run ``reset-trial``
===================

``make signoff`` in a clean clone at ``b1b5001`` with an empty ``build/``.
The top's worst setup path in the flow after the ECO fell to +12.2 ps at SS,
from +49.3 ps in run ``release``: ``cl6_rsp_ready`` into the reorder read
pointer, through the response register's unload term, which now also took
the gate. The run was stopped once the top was routed, and ``0261831`` moved
the gate off that term.

Run ``core-reset``
==================

``make signoff`` in the same clone, moved to ``0261831``, on the build of
``reset-trial``. The partition's inputs were unchanged, so its stages were not
run again, and its sign-off run gave every figure of run ``release``. The top
was synthesized and laid out again.

``make signoff`` started at 16:53 and ended at 20:01 (3 h 8 min). The top
was laid out by 16:59 and flat timing ended at 17:05; the partition's
sign-off run ended at 17:09 and the top's took the rest, most of it in the
constraint audit and the routing check. ``make handoff`` then ran from 20:08
to 20:10. The run rewrote ``runs/signoff.csv`` with ``--record``, so the
hand-off's manifest names ``0261831`` with that file changed; the record is
committed with this file.

.. code-block:: text

    SIGNOFF PASS qdrc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 3570 s
    PASS  ir           2 of 2 items passed, 6943 s
    PASS  sdc          39 of 39 items passed, 9944 s
    PASS  routing      6 of 6 items passed, 10209 s
    SIGNOFF PASS kinnow_qdrc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS ir_targets: every rail at most 3% (VDD 0.351 + 0.999 = 1.35%, VSS 0.311 + 0.979 = 1.29%)
    sign-off steps: all passed
    handoff: 20 of 20 checks passed

The seven own checks passed. The partition's figures equal those of run
``release``, and its routed picture is the committed one, pixel for pixel.

.. list-table:: The top against run ``release``
   :header-rows: 1

   * - Figure
     - ``release`` (``e4ea1a7``)
     - ``reset-trial`` (``b1b5001``), flow
     - ``core-reset`` (``0261831``)
   * - Setup at SS, ``func``, sign-off (flow)
     - +41.7 ps (+49.3 ps)
     - (+12.2 ps)
     - +16.7 ps (+23.2 ps)
   * - Hold at FF, sign-off (flow)
     - +6.4 ps (+6.3 ps)
     - (+6.0 ps)
     - +7.1 ps (+7.3 ps)
   * - Flat timing, setup at SS and hold at FF
     - +47.3 ps, +3.9 ps
     -
     - +16.5 ps, +8.1 ps
   * - Cells synthesized, placed without fill
     - 41,239, 99,855
     -
     - 40,682, 99,360
   * - Hold buffers, SLVT
     - 7.62%, 2.9%
     -
     - 7.26%, 2.2%
   * - IR drop ``VDD``, ``VSS``
     - 0.99%, 1.03%
     -
     - 1.00%, 0.98%
   * - Power
     - 413.6 mW
     -
     - 414.9 mW

The worst setup path is still a client input into the reorder read pointer
(``cl4_rsp_ready`` to ``fetch_ptr[6]``), and 104 ps of it are hold cells that
pad the input at FF:

.. code-block:: text

    0.5150    0.9987 v input external delay
    0.0423    1.0467 v hold35007/Y (BUFx4_ASAP7_75t_R)
    0.0310    1.0973 v hold44938/Y (HB1xp67_ASAP7_75t_R)
    0.0307    1.1549 v hold35786/Y (BUFx2_ASAP7_75t_R)
              0.0167   slack (MET)

The same kind of path had +41.7 ps in run ``release``. The gate sits on the
ready and response valid outputs and on the take of a request, not on this
path, so the loss was not traced to a cause. It is listed as a weakness.

Run ``reset-bench``
===================

Run ``core-reset`` judged the testbench of ``0261831``, without
``reset_fall``. The RTL of the later commits is that of ``0261831``, so the
sign-off command's function checks ran again on the netlists of run
``core-reset``: at ``0c7599e`` with ``reset_fall``, and at ``320d088``, which
also empties every port's staging pool in the writes run (``signoff run
signoff/kinnow_qdrc.toml --only lock,design,bench,coverage,mutants,gatesim
-j 4``). At ``320d088``:

.. code-block:: text

    PASS  coverage     3 of 3 items passed, 626 s
    PASS  bench        32 of 32 items passed, 627 s
    PASS  gatesim      24 of 24 items passed, 812 s
    PASS  mutants      2 of 2 items passed, 1458 s
    SIGNOFF PARTIAL kinnow_qdrc (not signed off): 6 passed

The new RTL changes the mutant draw. At ``0c7599e`` three mutants survived,
90% of the control mutants being caught. The new one kept a stale staging slot
when a port's pool refills after running empty (``qdrc_client_port.sv``, the
refill of ``stage_slot``). The writes run had emptied the pool on five ports,
not on the one the mutant changed. The staging test of ``320d088`` streams
writes on every port until a parity error's stop holds 64 of them, and reads
every address back after the replay. It fails with that mutant (a write's data
lands on another address and its read-back differs) and passes without it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Lines, branches
     - Mutants caught, all and control
     - Survivors
   * - ``0c7599e``
     - 99.5%, 98.1%
     - 96.7%, 90%
     - 3
   * - ``320d088``
     - 99.5%, 98.1%
     - 96.7%, 95%
     - 2, those of run ``top-routed``

Run ``ci-trial``
================

``.ci/run`` in a clean clone at ``0c7599e`` with an empty ``HOME`` passed 10
of 10 steps in 21 minutes.
