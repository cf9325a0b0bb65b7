=====================================================================
Whole sign-off of both levels with the registered staging write
=====================================================================

Runs ``release-attempt``, ``margin-signoff`` and ``handoff-modes``,
2026-12-21. They judge the design with the two fixes of the closure record's
first finding: the client write data registered ahead of the staging SRAMs
(commit ``7d74f85``, with the client inputs' ECO margin in ``7ed15b8``) and
20 ps less hold repair on the client inputs before routing (``b799cf5``).
The RTL, constraints and flow of ``b799cf5`` are those of run
``margin-trial`` (``runs/2026-12-21-closure.rst``).


Run ``release-attempt``
=======================

``make release`` ran in a clean clone at commit ``b799cf5`` with an empty
``build/``. It synthesized and laid out both levels and ran flat timing, the
project's own checks and the hand-off. The partition came out byte for byte
that of runs ``channel-resized`` and ``closure`` (routed DEF, netlist and
parasitics), and the top byte for byte that of run ``margin-trial``.

The sign-off command stopped at once at both levels:

.. code-block:: text

    signoff run signoff/qdrc_channel.toml -j 8 --record --release
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make release`` passed ``--record`` and ``--release`` together, which the
command refuses: a release compares its figures with ``runs/signoff.csv`` and
cannot write it. Commit ``6e1bb82`` passes ``--release`` alone, and the
Makefile and README say that a ``make signoff``, its record committed, comes
first. Without a sign-off run the own check ``ir_targets`` failed (no IR
figure to read); the other six own checks and the hand-off's 10 checks
passed.


Run ``margin-signoff``
======================

``make signoff`` ran in the same clone, moved to commit ``6e1bb82``, on the
build of ``release-attempt``. ``6e1bb82`` changes the Makefile and README
alone, so every layout stage found its inputs unchanged and was not run
again; flat timing, which always runs, gave the same figures. The sign-off
command then ran on the partition with ``-j 8 --record``, on the top once
the partition's run had reported, and the own checks followed. The record,
``runs/signoff.csv``, is the one that this run wrote.

Verdicts
--------

Both levels passed every check, and so did the seven own checks. ``make
signoff`` took 4 h 12 min: 24 min for the partition's run (flat timing ran
beside it) and 3 h 45 min for the top's, whose constraint audit took 69 and
about 60 minutes, one mode after the other.

.. code-block:: text

    SIGNOFF PASS qdrc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kinnow_qdrc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        36 of 36 items passed, 5337 s
    PASS  ir           2 of 2 items passed, 5026 s
    PASS  routing      6 of 6 items passed, 13530 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    sign-off steps: all passed

.. code-block:: text

    PASS scan_shift qdrc_channel: 28 of 28 chains shift 501 cycles, 10951 flops, longest chain 405, 23 chains invert
    PASS scan_shift kinnow_qdrc: 256 of 256 chains shift 567 cycles, 102281 flops, longest chain 471, 187 chains invert
    PASS known_outputs: 160 of 209 outputs known for 400 cycles after reset, 49 data buses allowed unknown
    PASS floorplan_targets: ... top die 755.460 x 237.600 um (3.18:1), top die area 179497.3 um2
         (goal 177700 to 181300), widest channel 11.772 um, M7 left to the chip 33.58%
    PASS clock_targets: ... ck_core at ss insertion 508.9 ps, skew 60.1 ps, aclk ... mean +46.7 ps
         against the top's registers, skew with ck_core 71.5 ps, partition balance at ss +6.3 to
         +26.4 ps, top sram offset at ss -62.2 ps (plan -65), ...
    PASS cell_targets: qdrc_channel hold buffers 2.08% (under 8%), SLVT 0.7% (at most 28%);
         kinnow_qdrc hold buffers 7.62% (under 10%), SLVT 2.9% (at most 28%)
    PASS ir_targets: every rail at most 3% (VDD 0.351 + 0.986 = 1.34%, VSS 0.311 + 1.03 = 1.34%)

The sign-off's worst paths at the top:

.. code-block:: text

    setup/func/SS  +41.69 ps  cl5_rsp_ready to g_client[5].u_client_port.fetch_ptr[6]
    setup/shift/SS +220.41 ps core_rst_n to u_core_reset.u_sync.meta
    hold/func/FF   +6.42 ps   u_axi_regs.core_read_addr[6] to the scan input of u_axi_regs.core_read_addr[7]
    hold/func/TT   +12.40 ps  the same path
    hold/func/SS   +19.70 ps  u_axi_regs.core_read_addr[2] to the scan input of u_axi_regs.core_read_data[22]
    drop/VDD       0.986%, 6.9 mV at g_client[10].u_client_port.u_staging.u_macro
    drop/VSS       1.032%, 7.22 mV at sram_clock27442

The two mutants that survive at the top are those of earlier runs (in
``qdrc_return.sv``, ``push``, and ``qdrc_cmd_queue.sv``, ``release_hold``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``closure`` (``db04abc``)
     - ``margin-signoff`` (``b799cf5`` layout)
   * - Top setup at SS, ``func`` and ``shift`` (sign-off)
     - +3.7, +218.6 ps
     - +41.7, +220.4 ps
   * - Top hold at FF, TT, SS (sign-off)
     - +7.1, +16.1, +28.0 ps
     - +6.4, +12.4, +19.7 ps
   * - Flat timing, setup at SS, hold at FF
     - +1.7, +7.1 ps
     - +47.3, +3.9 ps
   * - Flat timing across a partition's edge, setup at SS, hold at FF
     - +236.8, +10.3 ps
     - +231.5, +15.9 ps (``shift``; +21.8 ps in ``func``)
   * - Flow after the ECO, setup at SS, hold at FF
     - +9.8, +7.1 ps
     - +49.3, +6.3 ps
   * - Top synthesized cells, flops
     - 39,144, 13,649
     - 41,239, 14,673
   * - Top placed instances without fill
     - 98,433
     - 99,855
   * - Top hold cells, share of cell area
     - 12,066, 8.54%
     - 11,627, 7.62%
   * - Top SLVT share
     - 2.2%
     - 2.9%
   * - Static IR drop of the top, VDD and VSS
     - 0.986%, 1.049%
     - 0.986%, 1.032%
   * - Power at the sign-off's workload
     - 413.4 mW
     - 413.6 mW
   * - ``ck_core`` insertion and skew outside the groups (SS; FF)
     - 505.1, 62.8 ps; 314.0, 36.0 ps
     - 508.9, 71.5 ps; 318.0, 40.5 ps
   * - ``aclk`` against the top's registers (SS; FF)
     - +16.5; -17.7 ps
     - +46.7; +0.2 ps
   * - SRAM offset (plan -65 at SS, -40 at FF)
     - -60.8; -36.3 ps
     - -62.2; -37.0 ps
   * - Partition balances (SS; FF)
     - +0.0 to +22.4; -5.3 to +5.7 ps
     - +6.3 to +26.4; -3.7 to +8.7 ps
   * - Top scan: chains, flops, longest chain, shift cycles
     - 256, 101,257, 438, 534
     - 256, 102,281, 471, 567

The partition's figures are those of run ``closure``, since its layout is the
same. The record ``runs/signoff.csv`` changed in the top's figures alone:
setup slack 3.7 to 41.7 ps, hold slack 7.1 to 6.4 ps, synthesized cells
39,144 to 41,239, timed endpoints 75,166 to 79,294, cell area 11,456.7 to
11,755.9 um2, power 413.4 to 413.6 mW, wire length 803,975 to 803,963 um.

The hold at FF is thinner than in run ``closure`` by 0.7 ps at sign-off (a
scan shift path between the AXI4-Lite registers) and by 3.2 ps in flat timing
(the client address inputs, against the write data before).

The worst setup path at SS in flat timing now lies inside a partition
(+47.3 ps, from a pick queue entry into the issue register). The top's own
worst, in the flow, runs from ``cl0_rsp_ready`` into client 0's reorder SRAM
(+49.3 ps). The thinnest hold at FF in flat timing is on the client address
inputs, from ``cl6_req_addr[14]`` into ``g_client[6].u_client_port.cmd_addr[14]``
(+3.9 ps).

Hold cells at the top
---------------------

``make hold-census-top`` on the routed top (11,627 cells, 888.3 um2, 7.62%
of the top's 11,663.4 um2 of cells):

.. code-block:: text

    client inputs to top_register                  5328   396.0   44.6
    phy_input to partition inputs                  2817   228.6   25.7
    top_register to scan_shift                     1500   111.1   12.5
    top_register to SRAM ports (staging_sram)       536    44.7    5.0
    top_register to top_register                    411    29.3    3.3
    partition outputs to output                     364    26.5    3.0
    aclk crossings (top_register to axi_register)   253    19.1    2.2
    (12 smaller groups)                             418    33.0    3.7

No client input reaches an SRAM. The client inputs take 5,328 cells at the
ports' registers, against 6,176 in run ``closure`` (4,163 into the SRAMs and
2,013 into registers) and 7,274 in run ``port-register`` (the register
without the relief).

Sizes
-----

``make size-census`` on the same build: the top synthesizes 41,279 cells
with its 40 macros (34,579 in the 16 client ports) and places 99,855
instances without fill. The specification's size section now holds these
counts and plans 41,000 and 100,000 at the top.


Run ``handoff-modes``
=====================

The hand-off's view check of commit ``76fd24b`` compares the partition's
Liberty with flat timing at SS, TT and FF in both modes, in place of setup at
SS and hold at FF in ``func``. It ran with ``--checks-only`` on a copy of the
views that ``release-attempt`` collected. All 20 checks passed: the views are
up to 5.9 ps from flat timing (``func`` setup at SS) and at most 2.9 ps
elsewhere, against the tolerance of 10 ps. With the SS view given as the TT
one, the four TT comparisons failed (up to 166 ps apart).


Not run
=======

* The release run, ``make release`` at the commit that holds this run's
  record, with ``--release`` at both levels. A release compares its figures
  with the committed record, so it follows this run.
* ``make handoff`` with the check of ``76fd24b`` as part of a whole run.
