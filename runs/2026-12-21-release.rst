======================================================
Release 1.0: the whole sign-off with the release bars
======================================================

Run ``release``, 2026-12-21, commit ``e4ea1a7``. Beside it, run ``ci-trial``
at the same commit.

The commits of runs ``release-attempt`` and ``margin-signoff`` are not in
this history (``runs/README.rst`` names the commits that hold their changes).
This run builds the design again from those commits, on another machine of
the same kind, and judges it with the release bars.


Run ``release``
===============

``make release`` ran in a clean clone at commit ``e4ea1a7`` with an empty
``build/``: synthesis and layout of both levels, flat timing, the sign-off
command with ``--release`` on the partition while the top was laid out and
on the top after it, the project's own checks, then ``make handoff``. It
started at 13:02 and ended at 17:49 (4 h 47 min). The partition was
synthesized and laid out by 13:11 and its sign-off run took 22 minutes
(13:13 to 13:35); the top was synthesized and laid out by 13:21 and flat
timing ended at 13:29; the top's sign-off run started at 13:35, once the
partition's had reported, and took 4 h 8 min, of which the constraint
audit's two modes and the routing check took most; ``make handoff`` took
the last 6 minutes.

Verdicts
--------

.. code-block:: text

    signoff run signoff/qdrc_channel.toml -j 8 --release
    PASS  slack        30 of 30 items passed, 353 s
    PASS  drc          3 of 3 items passed, 1191 s
    PASS  ir           2 of 2 items passed, 1332 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS qdrc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/kinnow_qdrc.toml -j 8 --release
    PASS  slack        36 of 36 items passed, 4455 s
    PASS  ir           2 of 2 items passed, 9937 s
    PASS  sdc          39 of 39 items passed, 14428 s
    PASS  routing      6 of 6 items passed, 14898 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kinnow_qdrc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each level's main figures with ``runs/signoff.csv``
(the record of run ``margin-signoff``) and found each within its 2% band; every one was equal to the recorded value:

.. code-block:: text

    setup_slack_ns 0.04169, recorded as 0.04169 (within 0.02)
    hold_slack_ns 0.006415, recorded as 0.006415 (within 0.02)
    synth_cells 41239, recorded as 41239 (within 825)
    timed_endpoints 79294, recorded as 79294 (within 1.59e+03)
    power_mw 413.6, recorded as 413.6 (within 8.27)
    wire_length_um 8.0396e+05, recorded as 8.0396e+05 (within 1.61e+04)

The top's figures are those of run ``margin-signoff``
(``runs/2026-12-21-margin-signoff.rst``): setup +41.7 ps at SS in ``func``
and +220.4 ps in ``shift``; hold +6.4 ps at FF, +12.4 ps at TT and +19.7 ps
at SS; static drop 0.99% (VDD) and 1.03% (VSS); 413.6 mW at the sign-off's
workload. The partition's are those of run ``closure``: setup +56.0 ps,
hold +8.6 ps.

Own checks
----------

.. code-block:: text

    PASS scan_shift qdrc_channel: 28 of 28 chains shift 501 cycles, 10951 flops, longest chain 405, 23 chains invert
    PASS scan_shift kinnow_qdrc: 256 of 256 chains shift 567 cycles, 102281 flops, longest chain 471, 187 chains invert
    PASS known_outputs: 160 of 209 outputs known for 400 cycles after reset, 49 data buses allowed unknown
    PASS floorplan_targets: ... top die 755.460 x 237.600 um (3.18:1), top die area 179497.3 um2
         (goal 177700 to 181300), widest channel 11.772 um, M7 left to the chip 33.58%
    PASS clock_targets: issue offset at ss 39.9 ps (plan 40), ... ck_core at ss insertion 508.9 ps,
         aclk ... mean +46.7 ps against the top's registers, skew with ck_core 71.5 ps,
         partition balance at ss +6.3 to +26.4 ps, top sram offset at ss -62.2 ps (plan -65), ...
    PASS cell_targets: qdrc_channel hold buffers 2.08% (under 8%), SLVT 0.7% (at most 28%);
         kinnow_qdrc hold buffers 7.62% (under 10%), SLVT 2.9% (at most 28%)
    PASS ir_targets: every rail at most 3% (VDD 0.351 + 0.986 = 1.34%, VSS 0.311 + 1.03 = 1.34%)
    own checks: 7 of 7 passed

The clock check's table, ``build/checks/clocks/skew_schedule.rst``, is
committed as ``doc/skew_schedule_measured.rst``; it differs from that of run
``margin-signoff`` in the commit that it names alone.

Hand-off
--------

``make handoff`` collected 57 files of both levels into
``build/handoff`` from the databases that the sign-off runs judged, and
checked them: 8 port checks (each level's LEF and its Liberty at SS, TT and
FF against its netlist) and 12 comparisons of the partition's views with
flat timing (setup and hold at three corners in two modes).

.. code-block:: text

    # Kinnow-QDRC hand-off
    commit e4ea1a72d40d44252a18907a33395a0f61128fe3
    working_tree clean
    ...
    PASS ports kinnow_qdrc.lef: 187 buses and 208 single ports, 6198 bits as in kinnow_qdrc.v, with the same directions and ranges
    PASS ports kinnow_qdrc_ss.lib: 187 buses and 208 single ports, 6198 bits as in kinnow_qdrc.v, ...
    PASS views qdrc_channel func setup at SS: 6176 pins, view less flat from -5.9 to +1.3 ps, max |difference| 5.9 ps
         at u_channel5/cmd_a_slot[2] (view 535.2, flat 541.0), mean |difference| 1.43 ps, ... tolerance 10 ps
    PASS views qdrc_channel func hold at FF: 6176 pins, view less flat from -1.0 to +2.1 ps, max |difference| 2.1 ps
         at u_channel6/log_fatal (view 141.3, flat 139.2), mean |difference| 0.66 ps, ... tolerance 10 ps
    handoff: wrote build/handoff/MANIFEST.txt (57 files)
    handoff: 20 of 20 checks passed
    release steps: all passed

The view comparisons gave the figures of run ``handoff-modes``: at most
5.9 ps apart (setup at SS in ``func``) and 2.9 ps elsewhere.

Same layout as run ``margin-signoff``
-------------------------------------

The routed pictures that ``make`` drew from this run's databases, scaled as
the committed ones, are pixel for pixel those in ``doc/images`` (ImageMagick
``compare -metric AE``: 0 pixels differ for the top at 1,600 and 800 px and
for the partition at 400 px). Flat timing gave the figures of run
``margin-signoff``: setup +47.3 ps at SS, hold +3.9 ps at FF, and across a
partition's edge +231.5 ps setup at SS and +15.9 ps hold at FF (``shift``;
+21.8 ps in ``func``).

What the checks leave out
-------------------------

* The sign-off's DRC ran the kit's deck on 36 of the partition's 135 windows
  and on 365 of the top's 1,824, and does not judge the markers of 11 and 13
  rules that stock blocks break too (14,984 and 163,727 markers).
* Timing through the SRAMs rests on the kit's typical SRAM view with a 10%
  derate at SS and FF.
* The items of the integration notes' "What was run" that are marked as not
  run stay so.


Run ``ci-trial`` at ``e4ea1a7``
===============================

``.ci/run`` in a clean clone at ``e4ea1a7`` with an empty ``HOME`` and
``CI=true``, at low priority beside run ``release``, on this machine: 10 of
10 steps passed in 31 minutes.
