=====================================================
Closure run of both levels, and the thin top margins
=====================================================

Run ``closure``, 2026-12-21. ``make signoff`` ran from a clean clone at
commit ``db04abc`` with an empty ``build/``. It synthesized and laid out both
levels, ran the sign-off command on the partition while the top was laid out,
then on the top, each with ``-j 8 --record``, and then the project's own
checks. The layout came out identical to that of runs ``channel-resized`` and
``top-grid``: the routed DEF, netlist, parasitics and timing views of both
levels are byte for byte the same, and the GDS differ only in their
timestamps (compared cell by cell).

The commit holds the outline goals that the specification's limits gained
(``die_area_um2``), a floorplan that keeps both outlines frozen, and a clock
check that measures ``aclk`` and the partitions' balance after routing.

Verdicts
========

Both levels passed every check. ``make signoff`` took 4 h 14 min: 10 min to
lay out the partition, 26 min for its run while the top was laid out, and
3 h 36 min for the top's run, of which the constraint audit took 72 and
57 minutes, one mode after the other.

.. code-block:: text

    SIGNOFF PASS qdrc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kinnow_qdrc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        36 of 36 items passed, 4556 s
    PASS  ir           2 of 2 items passed, 13028 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    sign-off steps: all passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qdrc_channel``
     - ``kinnow_qdrc``
   * - Setup at SS, ``func`` and ``shift``
     - +56.0, +692.5 ps
     - +3.7, +218.6 ps
   * - Hold at FF, TT, SS
     - +8.6, +18.6, +34.4 ps
     - +7.1, +16.1, +28.0 ps
   * - Static IR drop, VDD and VSS
     - 0.351%, 0.311%
     - 0.986%, 1.049%
   * - Power at the sign-off's workload
     - 17.7 mW
     - 413.4 mW, the eight partitions' 17.71 mW each included
   * - Coverage of lines and branches; mutants, control mutants
     - 99.3%, 99.4%; 100%, 100%
     - 99.5%, 98.1%; 96.7%, 95%
   * - Die area (goal)
     - 11,514.3 um2 (11,400 to 11,630)
     - 179,497.3 um2 (177,700 to 181,300)

The top's power was 271.7 mW in run ``top-grid``, whose build held no run of
the partition: the sign-off now counts each partition with the power of its
own run. ``runs/signoff.csv`` changed in that figure alone.

Own checks
==========

All seven passed:

.. code-block:: text

    PASS scan_shift qdrc_channel: 28 of 28 chains shift 501 cycles, 10951 flops, longest chain 405
    PASS scan_shift kinnow_qdrc: 256 of 256 chains shift 534 cycles, 101257 flops, longest chain 438
    PASS known_outputs: 160 of 209 outputs known for 400 cycles after reset, 49 data buses allowed unknown
    PASS floorplan_targets: partition die 81.540 x 141.210 um, die area 11514.3 um2 (goal 11400 to 11630),
         utilization 58.0%, top die 755.460 x 237.600 um (3.18:1), die area 179497.3 um2
         (goal 177700 to 181300), widest channel 11.772 um, M7 left to the chip 33.58%
    PASS clock_targets: ... ck_core at ss insertion 505.1 ps, skew 62.8 ps, at ff 314.0 ps, 35.9 ps;
         aclk mean +16.5 ps (ss), -17.7 ps (ff) against the top's registers, skew with ck_core
         62.8 and 36.0 ps; partition balance +0.0 to +22.4 ps (ss), -5.3 to +5.7 ps (ff);
         top sram offset -60.8 ps (plan -65), -36.3 ps (plan -40); issue +39.9 (40), +21.9 (20)
    PASS cell_targets: qdrc_channel hold buffers 2.08%, SLVT 0.7%; kinnow_qdrc 8.54%, 2.2%
    PASS ir_targets: every rail at most 3% (VDD 0.351 + 0.986 = 1.34%, VSS 0.311 + 1.05 = 1.36%)

The clock check of commit ``f6b1e07``, which also writes the measured skew
schedule, was run again on this run's databases and gave the same figures;
its table is in the skew schedule.


Findings on the routed design
=============================

The figures below come from the sign-off's timing reports of run ``top-grid``
(the same layout), from flat timing of the top (``make flat-timing``), from
``make hold-census-top`` and ``make size-census`` on the same databases, and
from the clock check of this run.

Top setup margin
----------------

The worst setup path at SS in sign-off runs from ``cl1_req_wdata[55]`` into
the write port of client 1's staging SRAM. Its time at SS, from the sign-off's
report:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Clock period
     - 1,000.0
   * - Input budget outside, from the reference register's clock
     - -515.0
   * - SRAM write clock against the reference register (363.2 against
       483.2 ps after the pin)
     - -120.0
   * - Setup uncertainty and the SRAM's setup time
     - -80.0
   * - Left for the path from the pin to the SRAM
     - 285.0
   * - Seven buffers on the path, six of them hold cells (five of them on
       the pin's side), and their wires
     - 281.3
   * - Slack
     - +3.7

The same path at FF has 39.3 ps of hold slack in sign-off. Over the 1,040
client pins that reach a staging SRAM, sign-off read at FF a hold slack of
17.4 ps at least and 32.9 ps in the median, and at SS a setup slack of 3.7 ps
at least and 30.8 ps in the median.

Where the time goes:

* The hold that the pin needs at FF is the SRAM's 50 ps, the clock's 10 ps of
  hold uncertainty and the ECO's 10 ps more at the staging SRAMs' write clocks,
  against a minimum input delay of 0 from the reference register, whose clock
  at FF arrives within 1 ps of the SRAM's (264.1 and 265.1 ps in flat timing).
  That is about 70 ps of delay from the pin at FF.
* The hold cells' delay grows by 2.7 times from FF to SS (four cells of
  ``cl12_req_wdata[38]``: 68.4 ps at FF, 186.9 ps at SS in flat timing), so
  those 70 ps cost about 190 ps at SS.
* The SRAM offset's share is the 120 ps by which the SRAM's clock leads the
  port's reference register at SS. At FF it leads it by nothing, so the early
  clock eases no hold on these paths and costs their whole setup share.
* The wire from the north pins to the band costs about 90 ps at SS in port
  and repair buffers (``input343`` 43.5 ps, ``rebuffer11421`` 40.9 ps and
  their wires on ``cl12_req_wdata[38]``).
* The padding is also larger than the paths need: 17 to 40 ps of hold is left
  at FF, that is 45 to 110 ps of setup at SS. The ECO padded these paths
  against flat timing with an extra 10 ps at the write clocks, and the
  reference that flat timing takes differs from the sign-off's.

Moving the SRAMs' offset does not cure this. A later SRAM clock gains setup
at SS one for one but asks for as much more hold at FF, which costs 2.7 times
as much at SS. An earlier one gains about 1 ps at SS for each ps at FF and
costs setup on every other path into the SRAMs. The cause is that the write
data runs from the pins straight into an SRAM that asks for 50 ps of hold at
every corner. A register at the port, in front of the staging SRAM's write
side, was tried as an RTL change on a branch (run ``port-register-trial``,
from ``abbc0a6``): a 64-bit data register behind a clock gate, the SRAM
written one cycle later from it and from the command registers, which already
hold the write's flag and slot. The earliest staging read of a slot comes four
cycles after the SRAM write, and an assertion that fails on a read of a slot
whose write is still pending was seen to fail when the write was delayed by
four cycles. The bench, coverage (99.5%, 98.1%) and mutants (29 of 30, 19 of
20) passed with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-grid``
     - ``port-register-trial``
   * - Synthesized cells, flops
     - 39,144, 13,649
     - 41,239, 14,673
   * - Flat timing, setup at SS, hold at FF
     - +1.7 ps, +7.1 ps
     - +20.3 ps, +5.5 ps
   * - Sign-off ``--only slack``, setup at SS (func), hold at FF
     - +3.7 ps, +7.1 ps
     - +7.2 ps, +5.7 ps
   * - Hold cells, share of cell area
     - 12,066, 8.54%
     - 13,961, 9.41%

It mends the write-data path (+106.5 ps into the register, +478.0 ps from it
into the SRAM), but the worst setup path moves to another client input
(``cl11_rsp_ready`` into ``rsp_status``) at +7.2 ps, and the hold cells grow:
the client inputs now take 7,274 cells at the port's registers (4.9 a write
data pin), against 6,176 before. The trial found the deeper cause. The client
ports' registers are clocked 36 to 40 ps after the port reference at FF (72 ps
at SS), so every client input needs that much more hold at FF, and the hold
repair before routing padded these paths about 40 ps more than the routed
design needs (15 to 35 ps of hold left at FF after routing). The register
alone was therefore not taken into the design. Two more trials followed on branches, each laid out from the floorplan on
the routed partition, with flat timing and the hold census:

* Run ``hold-relief-trial`` raised the client inputs' minimum delay by a
  relief while the stages before routing repair hold, so that the ECO pads on
  the routed wires what they need. With 30 ps, the hold cells before routing
  fell from 10,023 to 6,671, but the first global route then left one gcell
  edge one track over its adjusted capacity, and the flow stopped there. With
  20 ps the top routed.
* Run ``margin-trial`` combined the port register with the 20 ps relief.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-grid``
     - ``hold-relief-trial`` (20 ps)
     - ``margin-trial``
   * - Flow, setup at SS, hold at FF
     - +9.8, +7.1 ps
     - +8.8, +6.7 ps
     - +49.3, +6.3 ps
   * - Flat timing, setup at SS, hold at FF
     - +1.7, +7.1 ps
     - +2.2, +6.7 ps
     - +47.3, +3.9 ps
   * - Worst flat setup path at SS
     - ``cl12_req_wdata[38]`` into a staging SRAM
     - ``cl5_req_wdata[28]`` into a staging SRAM
     - inside ``u_channel1`` (the partition's own)
   * - Worst flat hold path at FF
     - ``s_axi_awaddr[5]`` into ``write_addr[5]``
     - the same
     - ``cl6_req_addr[14]`` into ``cmd_addr[14]``
   * - Hold cells, share of cell area
     - 12,066, 8.54%
     - 10,941, 7.73%
     - 11,627, 7.62%
   * - Client inputs' hold cells (into SRAMs, into registers)
     - 4,163, 2,013
     - 3,235, 1,758
     - 0, 5,328

The relief alone saves hold cells but leaves the write data thin, because the
ECO still pads those paths into an SRAM. Together with the port register, the
top's own paths leave the worst setup path of the flat design (+47.3 ps, the
partition's own), and the hold cells fall by 439 below ``top-grid``. The hold
at FF of the client address inputs is then the thinnest, at +3.9 ps in flat
timing. ``signoff run signoff/kinnow_qdrc.toml --only slack,electrical -j 4``
on the top of ``margin-trial`` passed both checks: setup +41.7 ps at SS and
hold +6.4 ps at FF in ``func`` (+220.4 and +6.4 ps in ``shift``), against
+3.7 and +7.1 ps on the layout of this run. These trials ran after the closure run had started, on
branches that are not part of the closure commit.

The port register and the 20 ps relief were then taken into the design
together, as commits ``7d74f85`` (RTL), ``7ed15b8`` (the client inputs' ECO
margin) and ``b799cf5`` (the relief), whose RTL, constraints and flow are
those of ``margin-trial``. The release run, a whole ``make signoff`` of both
levels from a clean checkout, judges them; its record gives the figures.

Hold buffers at the top
-----------------------

``make hold-census-top`` on the routed top:

.. list-table::
   :header-rows: 1
   :widths: 56 14 14 16

   * - Group of ends
     - Cells
     - Area (um2)
     - Share of hold area
   * - Client inputs to the staging SRAMs' write ports
     - 4,163
     - 323.3
     - 33.3%
   * - PHY inputs (read data, ``qvld``, ``rdinv``) to the partitions' pins
     - 2,780
     - 250.0
     - 25.8%
   * - Client inputs to the top's registers
     - 2,013
     - 164.8
     - 17.0%
   * - Scan shift between the top's registers, and from the scan inputs
     - 1,782
     - 130.6
     - 13.4%
   * - Partition outputs to the top's outputs
     - 779
     - 57.9
     - 6.0%
   * - ``aclk`` crossings (top registers into the AXI4-Lite registers)
     - 167
     - 13.9
     - 1.4%
   * - Partition outputs to the top's registers
     - 164
     - 12.6
     - 1.3%
   * - The rest (between the top's registers, into the SRAMs from registers,
       to outputs)
     - 218
     - 17.0
     - 1.8%
   * - Total, 8.54% of the top's cell area
     - 12,066
     - 970.1
     - 100%

No hold cell stands on a path from the top into a partition. The largest
group is the one of the setup finding above, and has the same cause and fix
(in ``margin-trial``, no client input reaches an SRAM, and the top has 11,627
hold cells, 7.62% of its cell area).
The PHY inputs need their padding: the read data's minimum input delay is 0
at the rclk pin, and the partition's capture registers see the read clock
about 59 ps later at FF, with 10 ps of hold uncertainty. The candidate that
the partitions' registers arrive earlier than the top's at FF does not hold
after routing: the clock check measures the partitions' balance at -5.3 to
+5.7 ps at FF (and +0.0 to +22.4 ps at SS), and no hold cell stands on a path
into a partition.

``aclk`` in the skew schedule
-----------------------------

The ``aclk`` balance is no scheduled offset. It is held, with every ``ck_core``
register outside the groups of both levels, to the 100 ps skew target, and the
project's clock check measures it after routing: the ``aclk`` registers'
mean arrival is +16.5 ps at SS and -17.7 ps at FF from that of the top's
``ck_core`` registers, and the joint skew is 62.8 ps at SS and 36.0 ps at FF.
The earlier figure of -39.8 ps at FF was the flow's estimate after the clock
tree, against the 86 crossing registers alone. The check was seen to fail
with the ``aclk`` arrivals moved 80 ps late. The skew schedule now gives every
offset and balance from the clock check's output.

Sizes
-----

``make size-census`` counts each level's synthesized cells by unit (a gate
counts with the unit of the registers that it feeds) and its routed instances
by kind. The specification's size section now holds both tables and the
corrected plan: 30,000 cells synthesized and 36,500 placed instances for each
partition, taps included, and 39,000 and 98,500 at the top, about 390,000
placed instances in all against the first estimate of 225,000. The top's
placed count is 2.5 times its synthesized count: 20,391 repair buffers on the
long wires between the north strip, the band and the partitions, 18,469 well
taps, 12,066 hold cells, 5,810 port buffers, 2,458 clock buffers and gates and
2,113 tie cells come on top of 37,086 logic cells.

SRAM power in the IR figures
----------------------------

Sign-off adds the configured 2 mW to each SRAM model's own power, so each SRAM
counts about 7.5 mW in the drop, which is stricter than the specification's
2 mW. The power grid's derivation in the specification and the README's IR
row say so. The grid is unchanged.


Hand-off trial
==============

Run ``handoff-trial``, 2026-12-21, at commit ``f3a039a``. ``make handoff``
collected the views of the layout of runs ``top-grid`` and ``closure`` into
``build/handoff`` and checked them. All 10 checks passed:

.. code-block:: text

    PASS ports kinnow_qdrc.lef: 187 buses and 208 single ports, 6198 bits as in kinnow_qdrc.v, ...
    PASS ports kinnow_qdrc_ss.lib (and _tt, _ff, and the partition's four views) ...
    PASS views qdrc_channel setup at SS: 6176 pins, view less flat from -6.1 to +1.3 ps,
         max |difference| 6.1 ps at u_channel7/stg_a_rd_data[58], mean 1.42 ps, tolerance 10 ps;
         not judged: 8 pins bounded without clock latency (phy_pe_n), +142.9 to +143.1 ps
    PASS views qdrc_channel hold at FF: 6176 pins, view less flat from -1.0 to +2.1 ps,
         max |difference| 2.1 ps at u_channel3/log_fatal, mean 0.66 ps, tolerance 10 ps

Each check was seen to fail on a bad input: a renamed Liberty port, a pin
given the wrong direction in the LEF, a narrowed bus, a deleted view, the
typical view given as both the slow and the fast one (setup differences up to
163 ps), a zero tolerance and a missing SDC. The top's abstract of that trial
still blocked all of M7; commit ``b9eabed`` opens the chip's stripes in it.
Shift mode and TT were not compared.
