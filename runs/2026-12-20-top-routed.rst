====================================================
Top routed, flat timing and the whole sign-off runs
====================================================

Run ``top-routed``, 2026-12-20. ``make top`` took ``kinnow_qdrc`` from
synthesis through the clock tree, the partition and aclk balance, repair,
global and detailed routing, the ECO stage, fill, the GDS merge, the views one
corner a session, and flat timing across both levels, on the views of the
routed partition of run ``channel-resized``. The top's design is that of commit
``2c54b6d``, and ``signoff run signoff/kinnow_qdrc.toml -j 8 --record`` ran on
it at that commit. ``make signoff`` in a clean clone of commit ``94ff3ca``
rebuilt both levels from synthesis and ran the sign-off command on each; its
top differs only in the ECO's hold cells (the row of ``6025238`` below).

Cause and fix
=============

The top's constraints took a scan chain's clock reference once for each of its
223 chains, and the timing sessions of an earlier sign-off run ran out of time.
Each reference is now taken once a clock.

The first whole sign-off run of the routed top (before the ECO margins below)
failed three checks:

.. code-block:: text

    FAIL  structure    4 of 6 items passed
            fail constant_output: 4 constant outputs not listed ...: s_axi_bresp[0], ...
            fail unread_input: 10 unread inputs not listed ...: s_axi_araddr[0], ...
    FAIL  gatesim      12 of 24 items passed
            fail final/test=workload: fails from seed2: %Error: qdrc_return.sv:172:
            Assertion failed in kinnow_qdrc_tb.dut.u_u_channel4.u_return.g_port[1]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 540 crossings with no [[crossing]] entry: aresetn
            (asynchronous) to u_axi_reset_sync.meta (aclk), ...

The AXI4-Lite byte offsets and protection inputs are not decoded and the
responses are always OKAY, so they are listed under ``[[allow]]``. ``aclk`` is
``ck_core`` divided by two with aligned edges, so the two are declared related,
and the resets and PE# got their ``[[crossing]]`` entries. The gate-level runs
failed because the RTL checks armed on a one-cycle reset pulse from the random
start; they now wait for 8 cycles of reset (commit ``57094e5``), and the top's
gate-level runs then passed 24 of 24.

Flat timing across both levels showed hold misses at FF that neither level's
own timing shows, because the ports' reference there is the mean of every
``ck_core`` register, and the partitions' registers arrive a few ps early at
FF. The ECO stage took three rounds on the routed database:

.. list-table::
   :header-rows: 1

   * - ECO margins
     - Cells added
     - Hold buffers
     - Flow SS setup
     - Flat FF hold
     - Flat misses
   * - 2 ps everywhere
     - 1,347
     - 9.06%
     - +17.8 ps
     - -5.3 ps
     - client write data into staging SRAMs
   * - and 10 ps at the staging SRAMs' write clocks
     - 2,035
     - 9.49%
     - not read
     - -2.0 ps
     - client 7's tag and ready inputs
   * - and 5 ps on every input
     - 3,839
     - 10.62%
     - +0.2 ps
     - not run
     - over the 10% share, not kept
   * - and 5 ps on client 7's inputs
     - 2,245
     - 9.62%
     - not read
     - -0.4 ps
     - two address inputs of clients 5 and 6
   * - and 5 ps on clients 5 to 7's inputs
     - 2,487
     - 9.77%
     - +2.4 ps
     - +1.1 ps
     - none; setup into client 5's staging SRAM fell to 2.4 ps
   * - as above, write data left to the SRAM margin (commit ``6025238``)
     - 2,344
     - 9.68%
     - +17.5 ps
     - +1.2 ps
     - none; sign-off read hold at FF down to +0.1 ps on client 4's address
   * - every client's control inputs, HB delay cells allowed
     - 1,546
     - 8.74%
     - +2.9 ps
     - not run
     - setup into client 4's staging SRAM through a delay cell
   * - as above, hold repair keeping 10 ps of setup (commit ``2c54b6d``)
     - 1,546
     - 8.74%
     - +16.2 ps
     - +2.4 ps
     - none

The stage reports counted only buffers as hold buffers. Since the delay cells
came in, they count the delay cells that hold repair inserts too.

The project's clock check first read 117.9 ps of ``ck_core`` skew at SS across
both levels, because it counted the SRAMs, which the tree clocks early on
purpose, with the registers. The SRAMs are now the top's scheduled group,
planned at -65 ps at SS and -40 ps at FF.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - Cells, cell area
     - 79,397, 11,471.3 um2
     - placement and size pass
   * - Setup WNS at SS, func and shift
     - +16.2 ps, +234.3 ps
     - +37.9 ps func, +238.9 ps shift (slack: 36 of 36 items pass)
   * - Hold WNS at FF
     - +6.1 ps
     - +4.2 ps, at FF on client 8's write flag; +14.7 ps at TT, +26.0 ps at SS
   * - Overflow, router violations, DRC
     - 0, 0
     - drc pass (3 of 3), lvs pass (7 of 7)
   * - Hold buffers, SLVT
     - 8.74% of cell area, 2.8% of cells
     -
   * - Static IR drop, power
     -
     - 4.25% on VDD and 4.35% on VSS (limit 2%), measured by the clean-clone run of ``94ff3ca``
   * - Coverage, mutants
     -
     - coverage pass (3 of 3 items), mutants pass (2 of 2 items)

Flat timing (``make flat-timing``) read each level's final netlist and each
partition copy's parasitics by ``read_spef -path``, in both modes at SS and
FF in one session:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst setup / hold across a partition's edge (ps)
   * - func, SS
     - +39.5
     - +26.3
     - +101.5 / +63.4
   * - func, FF
     - +145.5
     - +2.4
     - +412.6 / +21.5
   * - shift, SS
     - +257.6
     - +26.3
     - +420.6 / +63.4
   * - shift, FF
     - +530.2
     - +2.4
     - +641.4 / +21.5

The worst setup path at SS runs from a client's write data into its staging
SRAM, whose clock is early by plan. No endpoint misses in either mode.

The project's own checks on the routed levels (``make own-checks``):

.. code-block:: text

    PASS scan_shift qdrc_channel: 28 of 28 chains shift 501 cycles, 10951 flops, longest chain 405
    PASS scan_shift kinnow_qdrc: 256 of 256 chains shift 534 cycles, 101257 flops, longest chain 438
    PASS known_outputs: 160 of 209 outputs known for 400 cycles after reset, 49 data buses allowed unknown
    PASS floorplan_targets: partition utilization 58.0% (band 56 to 60%), widest channel 11.772 um,
         M7 left to the chip 33.58%
    PASS clock_targets: ... ck_core at ss insertion 510.5 ps, skew 58.1 ps, top sram offset at ss
         -66.4 ps (plan -65), rclk at ss insertion up to 111.0 ps
    PASS cell_targets: qdrc_channel hold buffers 2.08% (under 8%), SLVT 0.7%; kinnow_qdrc hold
         buffers 8.74% (under 10%), SLVT 2.8%

``check-ir-targets`` reads the reports of whole sign-off runs. No run of the
top had written its report when this was recorded, so it fails, as a check
that can't run must; the top's own drop of 4.35% already exceeds its 2%
share (see below).

Mutants
=======

Two mutants of the top's draw survive the testbench, and neither can be seen
at the top's ports. The first lets the write release in the pick queue fire
for a read entry (``qdrc_cmd_queue.sv``, ``release_hold``). A read's
dependency vector holds only writes, and a write pick leaves ``picked_read``
low, so the term never changes; an unbounded property check of the scheduler
from reset proved it. The second lets port b's hold store take decoded words
while the channel discards them (``qdrc_return.sv``, ``push``). These words
land only in empty entries, which are written again before any read leaves the
window, so they reach only ``rsp_b_data`` while ``rsp_b_valid`` is low, which
the top writes into the reorder SRAM with its write enable low. That holds
while every read returns within the window, which the PHY contract's latency
of 10 to 14 cycles gives and the hold store's assertion checks in every run.
A property check of the return path proved it under that assumption; the step
to the top's ports was read in the RTL, not proved. A device that answered
later would expose the mutant, but the design's response is then undefined,
so no test covers it. A third mutant of an earlier draw, which drops the issue
registers from the drain's busy test, was proved to change no output. These
property checks ran outside the repository and are not kept in it.

Verdict
=======

At commit ``2c54b6d`` these checks of the top had passed when the run was
recorded here: lock, size, design, structure, rtl, equiv, bench (32 of 32),
coverage, gatesim (24 of 24), mutants, placement, lvs, crossings, parasitics,
electrical, slack (36 of 36), corners, grid and drc. The constraint audit
behind clocks, constrained, sdc and exceptions had run for 30 minutes on its
first corner and was still running, and routing, power and ir had not
reported, so this run has no verdict here. The clean-clone run of ``94ff3ca``
had passed the same checks as far as slack, and failed ir::

    FAIL  ir           0 of 2 items passed, 6476 s
            fail drop/VDD: 4.2466 % (at most 2), 29.7 mV at
            g_client[10].u_client_port.u_reorder.u_macro (512.482, 195.36)
            fail drop/VSS: 4.3493 % (at most 2), 30.4 mV at
            g_client[15].u_client_port.u_reorder.u_macro (745.762, 195.36)

The drop sits at the band's SRAMs, 2 mW each, which reach the M6 straps
through 0.12 um M5 straps; the cells beside them sit about 20 mV higher. The
grid over the band must be made stronger and the top laid out again
(``signoff/pending``). The top's configuration now gives every tool three
times its time-out, since the constraint audit of the first run took longer
than a block's.
