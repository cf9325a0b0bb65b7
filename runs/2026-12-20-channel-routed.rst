================================================
Partition through routing and its whole sign-off
================================================

Run ``channel-routed-depth8``, 2026-12-20, commit ``8a4212a``. ``make channel``
took ``qdrc_channel`` from the placed database through the clock trees, the skew
schedule, timing repair, global and detailed routing, fill, the GDS merge and
the views. ``signoff run signoff/qdrc_channel.toml`` then ran every check on it
(``build/signoff/channel_full``), with the crossing, ``[[allow]]`` and
``[[timing.offset]]`` entries of that commit not yet in the configuration.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's own extraction
     - Sign-off
   * - Setup WNS at SS, func
     - +35.9 ps, TNS 0
     - +46.4 ps
   * - Setup WNS at SS, shift
     - +689 ps
     - +699.9 ps
   * - Hold WNS at FF, func and shift
     - +6.5 ps
     - +7.2 ps
   * - Placed cells, cell area
     - 34,583, 6,706.5 um2
     - 34,584, utilization 63.7%
   * - ck_core insertion, skew outside the late group
     - 186.4 ps at SS, 13.1 ps
     - clock_latency 185.8 ps
   * - rclk insertion, skew
     - about 100 ps, at most 4.5 ps
     -
   * - Hold buffers, SLVT
     - 2.31% of cell area, 1.5% of cells
     -
   * - Overflow, router violations, DRC
     - 0, 0
     - 0 router violations, 0 DRC (15,270 stock markers not judged)
   * - Power, static IR drop
     -
     - 16.6 mW, 0.34% (limit 1%)
   * - Coverage, mutants
     -
     - 99.2% of lines, 99.3% of branches; 100% and 95% caught

The issue registers' offset measured +42.4 ps at SS and +23.1 ps at FF,
against a plan of +40 and +20 ps (doc/skew_schedule.rst).

The whole run ended ``SIGNOFF FAIL`` with these misses::

    gatesim    synth/test=workload: fails from seed1, seed2, seed3: %Error:
               qdrc_client_port.sv:354: Assertion failed in
               kinnow_qdrc_tb.dut.g_client[2].u_client_port
    structure  1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    crossings  1227 crossings with no [[crossing]] entry: core_reset_n (ck_core)
               to u_a_rclk_reset.meta (phy_a_rclk), ...
    record     runs/signoff.csv has no row for qdrc_channel

Diagnosis and fixes
===================

``structure`` and ``crossings`` needed entries in the configuration: the
unread ``test_mode`` pin, the PE# and Gray-pointer synchronizers, the FIFO
words read only behind the synchronized pointer, and the reset into each read
clock. A run of ``--only crossings,structure`` after that commit passed
``structure``; the port skew of the late group's staging duplicates (49.9 ps
against a bar of 50 ps) is now listed under ``[[timing.offset]]``.

``gatesim`` fails on an assertion of the top's RTL, which the partition's
gate-level runs simulate around the netlist. From a random start the client
port's credit counters hold any value until the core reset reaches them, and
the assertion is disabled only while that reset is unknown or high, not before
it has acted. This stays open (signoff/pending) until the assertions wait for
the first reset.

``record`` needs one whole run with ``--record``; it stays open until then.

Stage records
=============

.. list-table::
   :header-rows: 1

   * - Trial
     - Depth
     - Finding
     - Fix
   * - clock tree cells
     - 16
     - BUFx12 RVT gave 263 to 296 ps of insertion; BUFx16f LVT in clusters of
       32 within 40 um gave 206 to 221 ps with 15 ps of skew and 427 buffers
     - BUFx16f LVT, clusters of 32
   * - through global route
     - 16
     - placement repair traded slack for area (SS +44.1 to +9.9 ps); the first
       route left 2 gcell edges over capacity at (35.3, 63.3) um
     - a stage gate on overflow
   * - through detailed route
     - 16
     - shift-mode hold -12.6 ps, TNS -746 ps: reading the SPEF by corner left
       the shift mode with no parasitics
     - read the SPEF once for every scene
   * - congestion
     - 16
     - the 2 edges stayed with 50 congestion rounds; double-spaced clock trunks
       crossed the pick logic's densest column
     - non-default spacing on the roots only
   * - first routed run
     - 8
     - routed clean, SS +31.1 ps, FF hold +2.3 ps; fill failed (DPL-0050: no
       fillers for LVT cells)
     - fillers of every threshold; hold margin 10 ps
   * - sign-off layout subset
     - 8
     - clocks: port skew 50.14 ps on ``u_scheduler.stg_b_rd_slot[0]``; the
       scan_en tree read 323 ps of slew against 320 ps when timed as switching
     - scan_en left free in repair; the late group listed as an offset

Not run here: flat timing with the top, and the top level's own routing.
