===================================================
AXI4-Lite readies closed before the core reset
===================================================

Runs ``lead-trial``, ``reset-lead`` and ``ci-trial``, 2026-12-22 and
2026-12-23.

Cause
=====

The AXI4-Lite readies are ``aclk`` registers loaded from the synchronized
core reset, so they close at the first ``aclk`` edge after it. The stretched
core reset followed the synchronized one by one ``ck_core`` cycle. With the
pin falling between E0 and E1, the synchronized reset fell after E2 and the
stretched one after E3. When E2 was an ``aclk`` edge, the next one was E4, so
a ready was still sampled high at E4, one edge after the registers behind it
had entered reset, and the transfer that it took was answered OKAY with no
effect. One cycle of lead was enough only when E3 was the ``aclk`` edge.

Fix
===

Commit ``6c1ee70`` puts a register between the synchronized reset and the
stretch register of ``qdrc_core_reset``. The stretched reset now falls after
E4, two cycles after the synchronized one, so the first ``aclk`` edge after
the synchronized reset, E3 or E4, comes before any register is in reset. The
release is unchanged: the count still runs ``RESET_STRETCH`` cycles from the
synchronized release.

The early reset that gates client ready and response valid at the pins is the
AND of the synchronized reset and the new register. A first version of the
fix used the synchronized reset alone there, as before, and the ``reset_fall``
test failed on it: after a pulse over a single edge, the synchronized reset
rose after E3 while the stretched reset fell only after E4, so every client
saw ready high at E4. The AND covers that cycle. The PHY outputs now stop
one cycle later, from E7.

Test
====

Commit ``b26e9cd`` changes the AXI4-Lite part of ``reset_fall`` in the top
testbench's ``core_reset`` run. The testbench cannot see the internal reset,
so each pulse finds the first ``ck_core`` edge P at which all 16 PHY ports
sample ``ld`` and ``cfg`` 0 and the poisoned write word. The PHY outputs stop
two cycles after the internal core reset starts, so the logic behind the
AXI4-Lite port is in reset from P-2 on. A ready sampled high at an ``aclk``
edge from P-2 on fails, as does any ready high from E5 on, and a P later than
E7 or not found. The earlier test accepted any ready up to four periods after
the fall.

With the RTL before ``6c1ee70`` (``32a778a``) the run fails. P is E6 in every
pulse, and the three pulses in which E2 is an ``aclk`` edge and an earlier
AXI4-Lite pair is finishing show every ready high at E4:

.. code-block:: text

    [2004] ERROR AXI: awready wready arready high at E4, 3.30 ns after core_rst_n fell, taking write address 1, write data 1, read address 1, with the logic behind it in reset from E4
    [2323] ERROR AXI: awready wready arready high at E4, 3.90 ns after core_rst_n fell, taking write address 1, write data 1, read address 1, with the logic behind it in reset from E4
    [2968] ERROR AXI: awready wready arready high at E4, 3.10 ns after core_rst_n fell, taking write address 1, write data 1, read address 1, with the logic behind it in reset from E4
    3 errors
    BENCH FAIL

From ``6c1ee70`` on, P is E7 in all ten pulses and every run passes:

.. code-block:: text

    PHY ports stopped and poisoned from E7, so the logic behind AXI4-Lite is in reset from E5
    AXI4-Lite readies still high at 5 aclk edges from E3 on, the latest at E4, each before the logic behind them was in reset
    BENCH PASS

In the other two pulses with E2 on ``aclk`` no AXI4-Lite pair is finishing,
so the readies have already fallen after taking the offered pair and the check
has nothing to judge there. The errors for a P later than E7 or never found
did not fire in these runs, and no faulty design was built to make them fire.
The AXI4-Lite block registers the core reset once more, so its own registers
reset from E6; the P-2 rule is one edge stricter than it needs.

Run ``lead-trial``
==================

``make top`` in a clone of ``32a778a`` with the new RTL file, on a copy of
the build of run ``core-reset``. The partition's stages came out the same
and the top was synthesized and laid out again. The flow ended at +23.7 ps
of setup at SS and +3.7 ps of hold at FF, but flat timing across both levels
missed hold by 0.1 ps at FF, from ``cl12_rsp_ready`` into that port's
response tag:

.. code-block:: text

    flat: ff setup_wns_ps 139.4 setup_tns_ps 0.0 hold_wns_ps -0.1 hold_tns_ps -0.1
    g_client[12].u_client_port.rsp_tag[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  336.5  336.4   -0.1 (VIOLATED)

The client inputs already got 5 ps more hold in the ECO than the constraints
ask, because flat timing takes the ports' reference earlier at FF than the
top's own. Commit ``9353f8e`` raises that margin to 8 ps. The stages were run
again from the floorplan with the new settings, the same up to the ECO, and
flat timing then met hold with +2.9 ps on the same path.

Run ``reset-lead``
==================

``make signoff`` in a clean clone at ``9dac733`` on the build of
``lead-trial``, whose inputs it matched, so no layout stage ran again. It
started at 22:58 and ended at about 02:20 (sign-off of the partition by
23:15, the top's run 3 h after it, most of it in the constraint audit and
the routing check). ``make handoff`` ran after it. The run rewrote
``runs/signoff.csv`` with ``--record``, so the hand-off's manifest names
``9dac733`` with that file changed; the record is committed with this file.

.. code-block:: text

    SIGNOFF PASS qdrc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 3302 s
    PASS  ir           2 of 2 items passed, 6773 s
    PASS  sdc          39 of 39 items passed, 9453 s
    PASS  routing      6 of 6 items passed, 9684 s
    SIGNOFF PASS kinnow_qdrc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS ir_targets: every rail at most 3% (VDD 0.351 + 1.1 = 1.45%, VSS 0.311 + 0.967 = 1.28%)
    own checks: 7 of 7 passed
    sign-off steps: all passed
    handoff: 20 of 20 checks passed

.. list-table:: The top against run ``core-reset``
   :header-rows: 1

   * - Figure
     - ``core-reset`` (``0261831``)
     - ``reset-lead`` (``9dac733``)
   * - Setup at SS, ``func``, sign-off (flow)
     - +16.7 ps (+23.2 ps)
     - +12.2 ps (+21.5 ps)
   * - Hold at FF, sign-off (flow)
     - +7.1 ps (+7.3 ps)
     - +5.9 ps (+5.8 ps)
   * - Flat timing, setup at SS and hold at FF
     - +16.5 ps, +8.1 ps
     - +24.7 ps, +2.9 ps
   * - Cells synthesized, placed without fill
     - 40,682, 99,360
     - 40,692, 101,231
   * - Hold buffers, SLVT
     - 7.26%, 2.2%
     - 7.25%, 3.1%
   * - IR drop ``VDD``, ``VSS``
     - 1.00%, 0.98%
     - 1.10%, 0.97%
   * - Power
     - 414.9 mW
     - 414.4 mW
   * - Coverage, mutants (top)
     - 99.5%, 98.1%; 96.7%, 95%
     - 99.5%, 98.1%; 96.7%, 100%

The partition's figures equal those of run ``core-reset``. The worst setup
path of the top is again a client input, ``cl12_rsp_ready`` into the port's
registered response valid, and about 200 ps of it are hold cells that pad the
input for the 8 ps of extra hold; the worst hold at sign-off is AXI4-Lite
write data into its register. Both are listed as weaknesses. One mutant of
the top survives, the known one in the return path; the proved one was set
aside by the sign-off's rule in this draw.

Run ``ci-trial``
================

``.ci/run`` in a clean clone at ``9dac733`` with an empty ``HOME`` passed 10
of 10 steps in 25 minutes.
