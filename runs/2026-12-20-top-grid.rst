=================================================
Top power grid over the SRAM band, and sign-off
=================================================

Run ``top-grid``, 2026-12-20. Commit ``609d32f`` changed the top's power grid
(``flow/kinnow_qdrc/settings.tcl`` and ``grid.tcl``) and nothing else, so
``make top`` laid the top out again from its floorplan, on the unchanged views
of the routed partition (run ``channel-resized``), and ran flat timing. The
synthesized netlist is byte for byte that of run ``top-routed``. Then
``signoff run signoff/kinnow_qdrc.toml -j 8 --record`` ran on it at that
commit, and ``make own-checks`` on what the build held.

Cause
=====

The whole runs of the routed top (run ``top-routed``) failed ``ir``: 4.25% on
VDD and 4.35% on VSS against the top's 2%, at the band's SRAMs. The sign-off's
power gives each of the 32 SRAMs about 7.5 mW, 0.24 W of the top's 0.41 W,
where the specification had counted 2 mW. The first grid had M5 and M6 straps
every 10.8 um over the top's rows, a pair of M7 straps (the block's supply
pins) in every second lane between the chip's reserved M7 stripes, every
21.504 um, and 0.12 um M5 straps every 2 um across each SRAM's M4 supply bars.
In the sign-off's layer resistances (M5 0.463 and M6 0.38 ohm a square) an
SRAM's current ran up to 10 um along a 0.288 um M6 strap to the next M7 pair,
and the cells beside it sat at the end of rails up to 10 um from an M5 strap.

Each candidate grid was drawn in place of the old one on the routed top's DEF
and solved for VDD with OpenROAD's static solver, the sign-off's layer
resistances, its M7 pins as sources and the instance powers of its earlier
run. These solves ran outside the repository and are not kept in it; the
first row equals what the sign-off read, which is what they are judged by.

.. list-table::
   :header-rows: 1

   * - M5 straps
     - M6 straps
     - M7 pairs
     - SRAM straps
     - VDD drop
     - Worst node
   * - every 10.8 um
     - every 10.8 um
     - every second lane
     - 0.12 um
     - 4.25%
     - g_client[15]'s reorder SRAM
   * - every 10.8 um
     - every 5.4 um
     - every second lane
     - 0.12 um
     - 2.33%
     - an SRAM clock buffer beside g_client[0]'s staging SRAM
   * - every 10.8 um
     - every 10.8 um
     - every lane
     - 0.12 um
     - 2.27%
     - the same buffer
   * - every 10.8 um
     - every 5.4 um
     - every lane
     - 0.216 um
     - 2.14%
     - the same buffer
   * - every 5.4 um
     - every 5.4 um
     - every second lane
     - 0.216 um
     - 1.98%
     - not read
   * - every 5.4 um
     - every 10.8 um
     - every lane
     - 0.216 um
     - 1.80%
     - not read
   * - every 5.4 um
     - every 5.4 um
     - every lane
     - 0.12 um
     - 1.18%
     - not read
   * - every 5.4 um
     - every 5.4 um
     - every lane
     - 0.216 um
     - 1.01% (VSS 1.00%)
     - the same buffer, 7.1 mV; the SRAMs 6.9 mV

The last row is the grid of commit ``609d32f``. The M7 pairs take about 23% of
the top's M7 tracks in a slice, and the plan's 414 wires to each partition
43%, which leaves about a third free; global routing found no gcell over
capacity.

Flow
====

.. code-block:: text

    report: final: 77811 cells, 11364.3 um2, SLVT 2.2%, 12066 hold buffers (8.54% of cell area)
    timing: final: ss setup 9.8 ps (TNS 0.0), hold 28.3 ps (TNS 0.0)
    timing: final: ff setup 160.2 ps (TNS 0.0), hold 7.1 ps (TNS 0.0)
    timing: final: shift_ss setup 231.7 ps (TNS 0.0), hold 28.3 ps (TNS 0.0)
    timing: final: shift_ff setup 516.4 ps (TNS 0.0), hold 7.1 ps (TNS 0.0)

The first and final global routes left no gcell over capacity; the ECO
stage added 932 hold buffers after detailed routing.

Flat timing (``make flat-timing``), each level's final netlist and each
partition copy's parasitics by ``read_spef -path``:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst setup / hold across a partition's edge (ps)
   * - func, SS
     - +1.7
     - +28.3
     - +236.8 / +55.1
   * - func, FF
     - +157.2
     - +7.1
     - +416.6 / +10.3
   * - shift, SS
     - +223.6
     - +28.3
     - +418.1 / +63.6
   * - shift, FF
     - +510.8
     - +7.1
     - +636.7 / +14.9

No endpoint misses in either mode. The worst setup path at SS runs from
``cl12_req_wdata[38]`` through four hold cells into client 12's staging SRAM.
The hold cells pad the SRAM's 50 ps of hold against the input's minimum delay
of 0 at FF, and the SRAM's write clock, early by plan (-65 ps at SS), takes
as much from setup at SS: 1.7 ps are left.

Own checks
==========

.. code-block:: text

    PASS floorplan_targets: partition utilization 58.0% (band 56 to 60%), widest channel 11.772 um,
         M7 left to the chip 33.58%
    PASS clock_targets: ... ck_core at ss insertion 505.1 ps, skew 62.8 ps, top sram offset at ss
         -60.8 ps (plan -65), at ff -36.3 ps (plan -40); rclk at ss insertion up to 111.0 ps
    PASS cell_targets: qdrc_channel hold buffers 2.08% (under 8%), SLVT 0.7% (at most 28%);
         kinnow_qdrc hold buffers 8.54% (under 10%), SLVT 2.2% (at most 28%)
    PASS scan_shift kinnow_qdrc: 256 of 256 chains shift 534 cycles, 101257 flops, longest chain 438
    PASS scan_shift qdrc_channel: 28 of 28 chains shift 501 cycles, 10951 flops, longest chain 405
    PASS known_outputs: 160 of 209 outputs known for 400 cycles after reset, 49 data buses allowed unknown

Sign-off
========

``signoff run signoff/kinnow_qdrc.toml -j 8 --record`` ran at commit
``609d32f`` in a worktree whose ``build/`` held copies of the top's synthesized
netlist, DEF and GDS and of the partition's views and GDS. It took 3 h 40 min;
the constraint audit took 65 minutes a mode. Its figures are the top's rows of
``runs/signoff.csv``.

.. code-block:: text

    SIGNOFF FAIL kinnow_qdrc (not signed off): 27 passed; failed: ir, levels;
        not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  ir           2 of 3 items passed, 13046 s
            drop/VDD pass 0.98643 % (at most 2), 6.9 mV at
                g_client[10].u_client_port.u_staging.u_macro (476.248, 195.36)
            drop/VSS pass 1.0494 % (at most 2), 7.35 mV at hold33032 (15.849, 207.36)
            fail pending/*: nothing fails under the pending row kinnow_qdrc:ir: remove the row
    FAIL  levels       0 of 1 items passed, 0 s
            fail qdrc_channel: no run of its own has judged this GDS; see 'signoff help levels'

Both fails are of the run's setting, not of the layout. The drop passes on
both rails, and ``ir`` fails only because ``signoff/pending`` at ``609d32f``
still listed the old drop; the next commit removes that row and the project's
``check-ir-targets`` row. ``levels`` looks for the partition's own whole run
under ``build/signoff``, which the worktree's ``build/`` did not hold. The
partition's whole run that passed (run ``channel-resized``, its report in the
project's build) judged the same GDS (sha256 ``231d5c3d...``) and the same RTL.

``signoff run signoff/kinnow_qdrc.toml --only ir,levels -j 8`` at commit
``5628ab4``, which removed the pending rows, in the project's build, which
holds the partition's whole run:

.. code-block:: text

    PASS  ir           2 of 2 items passed, 1828 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PARTIAL kinnow_qdrc (not signed off): 2 passed; not run: lock, design, ...

The 27 checks that passed in the whole run include:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, gatesim
     - 32 of 32 runs; 24 of 24 gate-level runs
   * - coverage
     - lines 99.522% (832 of 836), branches 98.099% (258 of 263)
   * - mutants
     - 96.667% (29 of 30), control 95% (19 of 20); the two survivors of run
       ``top-routed``
   * - slack (36 of 36)
     - setup +3.7 ps at SS (func), +218.6 ps (shift); hold +7.1 ps at FF,
       +16.1 ps at TT, +28.0 ps at SS
   * - routing, drc, lvs
     - 0 opens, 0 shorts, 0 rule violations; 258 deck rules clean; LVS 7 of 7
   * - power
     - 271.7 mW on the workload at TT
   * - clocks, constrained, sdc, exceptions
     - 16 of 16, 19 of 19, 39 of 39, 3 of 3

The worst setup path at SS runs from ``cl1_req_wdata[55]`` through six hold
cells into client 1's staging SRAM, whose write clock is early by plan; the
worst hold path at FF from ``phy2_a_rdata[17]`` into partition 2.

The project's ``check-ir-targets`` on the partition's whole run and an
``--only ir`` run of the top at ``609d32f`` (the same drops):

.. code-block:: text

    ir: qdrc_channel: VDD 0.351%, VSS 0.311%
    ir: kinnow_qdrc: VDD 0.986%, VSS 1.05%
    PASS ir_targets: every rail at most 3% (VDD 0.351 + 0.986 = 1.34%, VSS 0.311 + 1.05 = 1.36%)
