====
Runs
====

One row for each run that decided something. Times are at SS (0.63 V, 100 C)
with 5% OCV; "ideal" means before the clock tree. Each run's record is the file
named in the last column.

The runs of 2026-12-21 from ``port-register-trial`` to the CI trial at
``82eef92`` name commits that are not in this history: their changes stand
in the commits below, and run ``release`` laid both levels out again from
them.

.. list-table::
   :header-rows: 1

   * - Commit named by the runs
     - Its change
     - Commit in this history
   * - ``7d74f85``
     - client write data registered ahead of the staging SRAM
     - ``b28d2c6``
   * - ``7ed15b8``, ``b799cf5``
     - the ECO's input hold margin on the write data; the 20 ps hold relief
       before routing
     - ``a51d2f9`` (one commit)
   * - ``6e1bb82``
     - ``make release`` with the release bars alone
     - ``f07462c``
   * - ``76fd24b``
     - the hand-off's view check at three corners in both modes
     - ``1b08ea3``
   * - ``28f4740``, ``51f3436``
     - run records and the record ``runs/signoff.csv``
     - ``5b5039e`` (one commit)
   * - ``82eef92``
     - the README and documents at run ``margin-signoff``
     - ``e4ea1a7``

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first-synthesis
     - 4a684b9
     - qdrc_channel, depth 16
     - synthesis
     - met by estimate
     -
     -
     -
     -
     - 6,299.5
     - 2026-12-20-first-synthesis.rst
   * - first-synthesis
     - c21ae62
     - qdrc_channel, depth 8
     - synthesis
     - met by estimate
     -
     -
     -
     -
     - 5,349.2
     - 2026-12-20-first-synthesis.rst
   * - placement-depth16
     - 4a684b9
     - qdrc_channel
     - detailed placement
     - +69.8 (ideal)
     - 0
     - +23.0 (ideal)
     - not routed
     - not routed
     - 7,450.4
     - 2026-12-20-placement.rst
   * - placement-depth16
     - 4a684b9
     - kinnow_qdrc
     - detailed placement
     - +98.4 (ideal)
     - 0
     - +1.0 (ideal)
     - not routed
     - not routed
     - 10,006.9
     - 2026-12-20-placement.rst
   * - placement-depth8
     - c509f02
     - qdrc_channel
     - detailed placement
     - +49.9 (ideal)
     - 0
     - +24.7 (ideal)
     - not routed
     - not routed
     - 6,338.5
     - 2026-12-20-placement.rst
   * - placement-depth8
     - c509f02
     - kinnow_qdrc
     - detailed placement
     - +104.4 (ideal)
     - 0
     - +1.1 (ideal)
     - not routed
     - not routed
     - 9,581.9
     - 2026-12-20-placement.rst

   * - channel-routed-depth8
     - 8a4212a
     - qdrc_channel
     - routed, GDS, views, whole sign-off
     - +35.9 (+46.4 sign-off)
     - 0
     - +6.5 at FF (+7.2 sign-off)
     - 0
     - 0
     - 6,706.5
     - 2026-12-20-channel-routed.rst
   * - channel-resized
     - d6cf16f, fbebfdf
     - qdrc_channel
     - resized floorplan, routed, GDS, views, whole sign-off (PASS)
     - +47.3 (+56.0 sign-off)
     - 0
     - +7.8 at FF (+8.6 sign-off)
     - 0
     - 0
     - 6,725.6
     - 2026-12-20-channel-resized.rst
   * - top-routed
     - 2c54b6d
     - kinnow_qdrc
     - routed, ECO, GDS, views, flat timing, whole sign-off (no verdict at the landing; ir fails in the clean-clone run)
     - +16.2 (+37.9 sign-off)
     - 0
     - +6.1 at FF (+4.2 sign-off)
     - 0
     - 0
     - 11,471.3
     - 2026-12-20-top-routed.rst
   * - top-grid
     - 609d32f
     - kinnow_qdrc
     - power grid strengthened, laid out again, flat timing, whole sign-off (FAIL: ir on its stale pending row, levels on the partition's report missing from the run's build; the drop passes; both pass in ``--only ir,levels`` at 5628ab4)
     - +9.8 (+3.7 sign-off)
     - 0
     - +7.1 at FF (+7.1 sign-off)
     - 0
     - 0
     - 11,364.3
     - 2026-12-20-top-grid.rst
   * - closure
     - db04abc
     - qdrc_channel
     - ``make signoff`` from a clean clone with an empty build: laid out again, identical to ``channel-resized``; whole sign-off SIGNOFF PASS (27 checks)
     - +56.0 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 6,725.7
     - 2026-12-21-closure.rst
   * - closure
     - db04abc
     - kinnow_qdrc
     - the same ``make signoff``: laid out again, identical to ``top-grid``; flat timing; whole sign-off SIGNOFF PASS (29 checks); own checks 7 of 7 pass
     - +9.8 (+3.7 sign-off)
     - 0
     - +7.1 at FF (+7.1 sign-off)
     - 0
     - 0
     - 11,364.3
     - 2026-12-21-closure.rst
   * - hold-relief-trial
     - branch from f6b1e07; the relief is b799cf5 on main
     - kinnow_qdrc
     - client inputs' minimum delay relieved by 20 ps while repair before routing pads hold, laid out again, flat timing (30 ps: first global route one track over, stopped)
     - +8.8 (flat +2.2)
     - 0
     - +6.7 at FF (flat +6.7)
     - 0
     - 0
     - 11,314.3
     - 2026-12-21-closure.rst
   * - margin-trial
     - branch from f6b1e07; its three commits are 7d74f85, 7ed15b8 and b799cf5 on main
     - kinnow_qdrc
     - port register and 20 ps relief together, laid out again, flat timing, sign-off ``--only slack,electrical`` (pass)
     - +49.3 (flat +47.3, +41.7 sign-off)
     - 0
     - +6.3 at FF (flat +3.9, +6.4 sign-off)
     - 0
     - 0
     - 11,663.4
     - 2026-12-21-closure.rst
   * - port-register-trial
     - branch from abbc0a6; the same RTL and settings as 7d74f85 and 7ed15b8 on main
     - kinnow_qdrc
     - client write data registered ahead of the staging SRAMs, laid out again, flat timing, sign-off ``--only slack,electrical``; taken into the design only with the relief (margin-trial)
     - +10.2 (+7.2 sign-off)
     - 0
     - +5.5 at FF (+5.7 sign-off)
     - 0
     - 0
     - 11,947.6
     - 2026-12-21-port-register.rst
   * - release-attempt
     - b799cf5
     - both levels
     - ``make release`` from a clean clone with an empty build: both levels laid out (partition identical to ``closure``, top identical to ``margin-trial``), flat timing; the sign-off command refused ``--record`` with ``--release`` at both levels; own checks 6 of 7 (``ir_targets`` had no sign-off run to read); hand-off 10 of 10
     - +49.3 (flat +47.3)
     - 0
     - +6.3 at FF (flat +3.9)
     - 0
     - 0
     - 11,663.4
     - 2026-12-21-margin-signoff.rst
   * - margin-signoff
     - 6e1bb82 (layout of b799cf5)
     - qdrc_channel
     - ``make signoff`` on the build of ``release-attempt``, no stage rebuilt; whole sign-off with ``--record`` SIGNOFF PASS (27 checks)
     - +56.0 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 6,725.7
     - 2026-12-21-margin-signoff.rst
   * - margin-signoff
     - 6e1bb82 (layout of b799cf5)
     - kinnow_qdrc
     - the same ``make signoff``: whole sign-off with ``--record`` SIGNOFF PASS (29 checks); own checks 7 of 7 pass
     - +49.3 (+41.7 sign-off)
     - 0
     - +6.3 at FF (+6.4 sign-off)
     - 0
     - 0
     - 11,663.4
     - 2026-12-21-margin-signoff.rst
   * - release
     - e4ea1a7
     - qdrc_channel
     - release 1.0: ``make release`` from a clean clone with an empty build: laid out again, the same figures as ``closure``; whole sign-off with ``--release`` SIGNOFF PASS (28 checks, the record check included)
     - +56.0 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 6,725.7
     - 2026-12-21-release.rst
   * - release
     - e4ea1a7
     - kinnow_qdrc
     - the same ``make release``: laid out again, the same figures and pictures as ``margin-signoff``; flat timing; whole sign-off with ``--release`` SIGNOFF PASS (30 checks); own checks 7 of 7; hand-off 20 of 20
     - +49.3 (flat +47.3, +41.7 sign-off)
     - 0
     - +6.3 at FF (flat +3.9, +6.4 sign-off)
     - 0
     - 0
     - 11,663.4
     - 2026-12-21-release.rst
   * - reset-trial
     - b1b5001
     - kinnow_qdrc
     - ``make signoff`` from a clean clone with an empty build, client ports gated by the core resets; stopped once the top was routed, the response unload taking the gate
     - +12.2 (flow)
     - 0
     - +6.0 at FF (flow)
     - 0
     - 0
     -
     - 2026-12-22-core-reset.rst
   * - core-reset
     - 0261831
     - qdrc_channel
     - ``make signoff`` on the build of ``reset-trial``, partition stages reused; whole sign-off with ``--record`` SIGNOFF PASS (27 checks), the figures of ``release``
     - +56.0 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 6,725.6
     - 2026-12-22-core-reset.rst
   * - core-reset
     - 0261831
     - kinnow_qdrc
     - the same ``make signoff``: top laid out again, flat timing, whole sign-off with ``--record`` SIGNOFF PASS (29 checks); own checks 7 of 7; then ``make handoff``, 20 of 20
     - +23.2 (flat +16.5, +16.7 sign-off)
     - 0
     - +7.3 at FF (flat +8.1, +7.1 sign-off)
     - 0
     - 0
     - 11,865.8
     - 2026-12-22-core-reset.rst
   * - lead-trial
     - 6c1ee70
     - kinnow_qdrc
     - ``make top`` on a copy of the build of ``core-reset``, stretched core reset two cycles behind the synchronized one; flat timing missed hold by 0.1 ps at FF on a client input
     - +23.7 (flow)
     - 0
     - +3.7 at FF (flow), -0.1 flat
     - 0
     - 0
     - 11,832.6
     - 2026-12-23-reset-lead.rst
   * - lead-trial
     - 9353f8e
     - kinnow_qdrc
     - the same with 8 ps of extra ECO hold on the client inputs, up from 5
     - +21.5 (flow, flat +24.7)
     - 0
     - +5.8 at FF (flow, flat +2.9)
     - 0
     - 0
     - 11,832.6
     - 2026-12-23-reset-lead.rst
   * - reset-lead
     - 9dac733
     - qdrc_channel
     - ``make signoff`` on the build of ``lead-trial``, no layout stage run again; whole sign-off with ``--record`` SIGNOFF PASS (27 checks), the figures of ``core-reset``
     - +56.0 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 6,725.6
     - 2026-12-23-reset-lead.rst
   * - reset-lead
     - 9dac733
     - kinnow_qdrc
     - the same ``make signoff``: flat timing, whole sign-off with ``--record`` SIGNOFF PASS (29 checks); own checks 7 of 7; then ``make handoff``, 20 of 20
     - +21.5 (flat +24.7, +12.2 sign-off)
     - 0
     - +5.8 at FF (flat +2.9, +5.9 sign-off)
     - 0
     - 0
     - 11,832.6
     - 2026-12-23-reset-lead.rst

Testbench runs
==============

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - bench-depth16
     - 4a684b9
     - ``signoff run signoff/kinnow_qdrc.toml --only lock,design,bench``
     - 12 of 12 runs pass, 46 s of runs, ``slot_busy_min_pct`` 97.1, depth 16
   * - bench-depth16
     - 4a684b9
     - ``signoff run signoff/qdrc_channel.toml --only lock,design,bench``
     - 12 of 12 runs pass (the partition tested as ``dut.u_channel0``), 41 s of runs
   * - bench-depth8
     - c21ae62
     - ``signoff run signoff/kinnow_qdrc.toml --only lock,design,bench``
     - 12 of 12 runs pass, ``slot_busy_min_pct`` 96.55, depth 8
   * - bench-fence
     - c668da8
     - ``signoff run signoff/kinnow_qdrc.toml --only design,bench,mutants``
     - 12 of 12 runs pass with the fence cases in the streams run; mutants
       29 of 30 and 18 of 20
   * - ci-trial
     - 94ff3ca
     - ``.ci/run`` in a clean clone with an empty HOME
     - 10 of 10 steps pass; coverage 99.3% and 99.4% (partition), 99.5% and
       98.1% (top); mutants 100% and 100% (partition), 96.7% and 95% (top)
   * - ci-trial
     - 609d32f
     - ``.ci/run`` in a clean clone with an empty HOME
     - 10 of 10 steps pass
   * - ci-trial
     - f6b1e07
     - ``.ci/run`` in a clean clone with an empty HOME
     - 10 of 10 steps pass
   * - ci-trial
     - fe6fce1
     - ``.ci/run`` in a clean clone with an empty HOME
     - 10 of 10 steps pass
   * - handoff-trial
     - f3a039a
     - ``make handoff`` on the layout of runs ``top-grid`` and ``closure``
     - 10 of 10 view checks pass (2026-12-21-closure.rst)
   * - bench-port-register
     - branch from abbc0a6; the same RTL as 7d74f85 on main
     - ``signoff run signoff/kinnow_qdrc.toml --only lock,design,bench,coverage,mutants -j 4``
     - 12 of 12 runs pass; coverage 99.5% and 98.1%; mutants 29 of 30 and
       19 of 20
   * - ci-trial
     - 28f4740
     - ``.ci/run`` in a clean clone with an empty HOME
     - 10 of 10 steps pass (a first try with the whole environment cleared
       lost the machine's ``FLOW_HOME`` and failed 6 steps at synthesis)
   * - handoff-modes
     - 76fd24b
     - the hand-off's view check with ``--checks-only`` on a copy of the views of ``release-attempt``
     - 20 of 20 checks pass, TT and ``shift`` compared as well; with the SS
       view given as TT, 4 fail (2026-12-21-margin-signoff.rst)
   * - ci-trial
     - 82eef92
     - ``.ci/run`` in a clean clone with an empty HOME
     - 10 of 10 steps pass
   * - ci-trial
     - e4ea1a7
     - ``.ci/run`` in a clean clone with an empty HOME, at low priority beside run ``release``
     - 10 of 10 steps pass in 31 minutes (2026-12-21-release.rst)
   * - ci-trial
     - dbe7622
     - ``.ci/run`` in a clean clone with an empty HOME
     - 10 of 10 steps pass
   * - reset-bench
     - 0c7599e
     - ``signoff run signoff/kinnow_qdrc.toml --only lock,design,bench,coverage,mutants,gatesim -j 4`` on the netlists of ``core-reset``
     - 12 of 12 runs pass, ``reset_fall`` included (it fails on cd18561 with 320 errors); gate level 24 of 24; coverage 99.5% and 98.1%; mutants 29 of 30 and 18 of 20 (2026-12-22-core-reset.rst)
   * - reset-bench
     - 320d088
     - the same
     - 12 of 12 runs pass, the staging test included; gate level 24 of 24; coverage 99.5% and 98.1%; mutants 29 of 30 and 19 of 20 (2026-12-22-core-reset.rst)
   * - ci-trial
     - 0c7599e
     - ``.ci/run`` in a clean clone with an empty HOME
     - 10 of 10 steps pass in 21 minutes
   * - ci-trial
     - 5d4cba3
     - ``.ci/run`` in a clean clone with an empty HOME
     - 10 of 10 steps pass in 19 minutes
   * - ci-trial
     - 9dac733
     - ``.ci/run`` in a clean clone with an empty HOME
     - 10 of 10 steps pass in 25 minutes
   * - ci-trial
     - 0930444
     - ``.ci/run`` in a clean clone with an empty HOME
     - 10 of 10 steps pass in 24 minutes
