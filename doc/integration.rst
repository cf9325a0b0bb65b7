=============================
Kinnow-QDRC integration notes
=============================

You place Kinnow-QDRC in the chip as one hard macro, ``kinnow_qdrc``. It holds
eight copies of the channel partition ``qdrc_channel`` in a row along its south
edge, each facing its QDR-IV PHY, the 32 staging and reorder SRAMs in a band
above them, and the sixteen client ports on the north edge. AXI4-Lite enters on
the east edge and scan on the west edge. You never place the partition
yourself. Its views are handed over too, because the top's own timing reads
them and because they let you time the block down to the partition's pins.

Every figure below names the run in ``runs/`` that made it. Figures that rest
on the SRAM's view are marked as estimates. The kit ships one Liberty view of
``fakeregfile_64x64``, at the typical corner, and it stands in at SS and FF
with a 10% derate on its delays. Top-level figures that time the partitions
through their abstract and timing views are marked the same way. The block is
signed off as `What was run`_ says.


Outline and pins
================

Outlines
--------

Both outlines were frozen with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 28 18 36

   * - Level
     - Outline (um)
     - Area (um2)
     - Run
   * - ``qdrc_channel``
     - 81.540 x 141.210
     - 11,514.3
     - ``channel-resized``
   * - ``kinnow_qdrc``
     - 755.460 x 237.600 (3.18:1)
     - 179,497.3
     - ``top-routed``, kept in ``top-grid``

Inside the top, ``u_channel0`` to ``u_channel7`` stand in orientation R0 at
y = 4.32 um, from x = 10.368 um at a pitch of 93.312 um. The channels between
them are 11.772 um wide and the ends 10.368 um (run ``top-grid``). The strip
below the partitions carries the PHY wires to the south edge.

Top-level pins
--------------

Every signal pin is a shape 24 nm wide and 84 nm deep at the die edge. The
north and south edges use M5, and the east and west edges M4. The full port
list is in "Kinnow-QDRC ports and registers", section "Top-level ports".

.. list-table:: ``kinnow_qdrc``, layout of run ``top-grid``
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Layer
     - Pins
     - Content and place
   * - North
     - M5
     - 2,688
     - The sixteen client ports, 168 pins each. Client 2c stands above the
       west half of channel c's slice (port a) and client 2c + 1 above the
       east half (port b).
   * - South
     - M5
     - 2,882
     - The 360 PHY pins of each channel, ``phyC_x_rclk``, ``phyC_cfg`` and
       ``phyC_pe_n`` included, each straight under the partition pin that it
       feeds. ``ck_core`` (x = 375.756 um) and ``core_rst_n``
       (x = 379.692 um) stand in the channel between ``u_channel3`` and
       ``u_channel4``.
   * - East
     - M4
     - 114
     - ``s_axi_*``, ``aclk`` (y = 154.380 um) and ``aresetn``
       (y = 149.772 um)
   * - West
     - M4
     - 514
     - ``scan_in[255:0]``, ``scan_out[255:0]``, ``scan_en`` and
       ``test_mode``, between y = 147.53 and 235.60 um, above the row of
       partitions

Partition pins
--------------

.. list-table:: ``qdrc_channel``, layout of run ``channel-resized``
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Layer
     - Pins
     - Content and place
   * - North
     - M5
     - 416
     - The top-side pins, port a's in the west half and port b's in the east
       half, ``log_*`` and ``core_rst_n`` along the whole edge, and
       ``ck_core`` at the centre (x = 40.764 um)
   * - South
     - M5
     - 360
     - The PHY pins, port a's in the west half and port b's in the east half,
       ``phy_cfg`` and ``phy_pe_n``. ``phy_a_rclk`` (x = 39.852 um) and
       ``phy_b_rclk`` (x = 45.420 um) stand near the centre.
   * - West
     - M4
     - 58
     - ``scan_in[27:0]`` and ``scan_out[27:0]``, the read-clock chains at
       the south end, with ``scan_en`` and ``test_mode`` in the middle

The partition has no pins on its east edge.


Power
=====

Supply pins
-----------

Both levels have one supply pair, ``VDD`` and ``VSS``, with no power domains.

.. list-table::
   :header-rows: 1
   :widths: 16 10 50 24

   * - Level
     - Layer
     - Supply pins
     - Run
   * - ``kinnow_qdrc``
     - M7
     - 70 ``VDD`` and 70 ``VSS`` straps, 0.544 um wide, running north to
       south over the whole height (y = 1.071 to 236.529 um). One pair stands
       in the middle of every lane between the reserved M7 stripes, at a
       pitch of 10.752 um, the first ``VSS`` at x = 7.144 um and the first
       ``VDD`` at x = 8.232 um.
     - ``top-grid``
   * - ``qdrc_channel``
     - M6
     - 26 ``VDD`` and 26 ``VSS`` straps, 0.288 um wide, running east to west
       from x = 1.08 to 80.46 um at a pitch of 5.4 um
     - ``channel-resized``

Inside the top, M5 and M6 straps every 5.4 um feed the rails of the top's rows,
and the M7 straps cross each partition's M6 straps and join them with vias.
Each SRAM's M4 supply bars are crossed by 0.216 um M5 straps every 2 um. You
join the block from your own grid above M7 with vias onto the M7 straps. Keep
your vias on the straps and off the reserved stripes, which are for your
signal wires.

IR drop
-------

The specification allows a static drop of 3% on each rail, split between the
levels because their drops add. The partition has 1% from its M6 pins and the
top 2% from its M7 pins to every partition pin and SRAM.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - ``qdrc_channel``
     - 1%
     - 0.351%
     - 0.311%
     - ``channel-resized``
   * - ``kinnow_qdrc``
     - 2%
     - 1.10% (estimate)
     - 0.967% (estimate)
     - ``reset-lead``
   * - Both levels
     - 3%
     - 1.45% (estimate)
     - 1.28% (estimate)
     - ``reset-lead``

The figures count from the block's M7 pins held at the supply. The drop of your
own grid down to those pins is not in them. The worst ``VDD`` node lies by the
SRAM band at x = 529 um, at a hold buffer (7.67 mV). The drop analysis counts
each SRAM at about 7.5 mW, more than the 2 mW that the specification counts,
and its SRAM power rests on the typical view (run ``reset-lead``). The
first grid of the top dropped 4.25% and 4.35% at the band (run
``top-routed``), and the grid as built replaced it.


M7 tracks reserved for the chip
===============================

A third of the M7 tracks over the whole block belong to your buses. M7 runs
north to south at a 64 nm pitch. In every stripe pitch of 168 tracks
(10.752 um), starting at the block's west edge, the first 56 tracks (3.552 um)
are a routing blockage in the top's layout, over the full height. That gives
71 stripes, the last one cut at the east edge (x = 752.640 to 755.424 um). The
top's own wires and its M7 supply straps use the other two thirds.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Run
   * - M7 left to the chip
     - 33.58%
     - ``top-grid``

The top's abstract blocks M7 only in the lanes between the stripes, so the
stripes are open in it, and the top's layout has no M7 shape on them.


Clocks
======

Entry points
------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 44

   * - Clock
     - Pin
     - Frequency
     - What you deliver
   * - ``ck_core``
     - South edge, M5, x = 375.756 um
     - 1,000 MHz, 100 MHz in shift
     - The core clock from the PHY's PLL, 1:1 with the device clock
   * - ``aclk``
     - East edge, M4, y = 154.380 um
     - 500 MHz, 100 MHz in shift
     - The AXI4-Lite clock, ``ck_core`` divided by two, each rising edge at
       its pin aligned with a rising edge of ``ck_core`` at its pin
   * - ``phyC_x_rclk`` (16)
     - South edge, M5, under the partition's ``phy_x_rclk``
     - 1,000 MHz, 100 MHz in shift
     - The read clock of device port x of channel c, from the PHY's
       echo-clock deskew, with its read data. Its phase to ``ck_core`` is
       free and may drift.

The specification gives every clock an uncertainty of 30 ps for setup and
10 ps for hold, and the block was timed with them. Keep every clock
running whenever a reset is asserted, read clocks included, because every
flop in the block has a synchronous reset.

ck_core
-------

The insertion budget of 600 ps counts from the edge at the ``ck_core`` pin to
every flop and SRAM of both levels. The specification plans 230 ps from the
pin to each partition's pin and 200 ps inside the partition, so that a late
group of up to 150 ps still fits. The top's tree balances its registers and the
partitions' registers to one mean arrival, which is the reference of every
port budget.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Figure
     - SS (ps)
     - FF (ps)
     - Run
   * - Mean arrival of the top's ``ck_core`` registers after the pin,
       flow's estimate after the clock tree
     - 482.7
     - 312.9
     - ``reset-lead``
   * - Latest flop or SRAM of both levels after routing (limit 600)
     - 509.4
     - 317.1
     - ``reset-lead``
   * - Skew outside the scheduled groups after routing, ``aclk`` registers
       included (limit 100)
     - 56.8
     - 49.3
     - ``reset-lead``
   * - Mean arrival inside the partition, from its own pin
     - 181.6
     - 109.0
     - ``channel-resized``

The port budgets assume that your registers on the far side of each
``ck_core`` port are clocked at the block's mean arrival, about 486 ps after
the pin at SS and 317 ps at FF. Any difference between your arrival and that
moves from one side of each budget to the other. The block's Liberty views
carry its inner clock latency, so your timing sees it from the pins.

aclk
----

``aclk`` and ``ck_core`` come from one PLL and are timed as synchronous 2:1
clocks, with the same zero phase at their pins in both modes. The block
delays its short ``aclk`` tree with a chain of LVT buffers, so that the
``aclk`` registers meet the mean arrival of the 86 ``ck_core`` registers that
they exchange data with.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Figure
     - SS (ps)
     - FF (ps)
     - Run
   * - Mean arrival of the ``aclk`` registers against the top's ``ck_core``
       registers, after routing
     - +22.9
     - -6.7
     - ``reset-lead``

The ``aclk`` balance is not a scheduled offset. The project's clock check
holds the ``aclk`` registers, with every ``ck_core`` register outside the
groups, to the skew target of 100 ps (56.8 ps at SS, 49.3 ps at FF, run
``reset-lead``).
The constraints allow no offset between the two clocks at their pins. An offset
that your tree leaves there comes out of the margin of the paths between
``aclk`` and ``ck_core``, which has not been measured on its own.

Read clocks
-----------

Each ``phyC_x_rclk`` runs from its pin straight to the partition's pin with
no buffer at the top, beside its read data. Inside the partition it clocks the
write side of the capture FIFO and two scan chains. Its crossings into
``ck_core`` pass through two-flop synchronizers and are bounded to 1,000 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Run
   * - Insertion from the top's pin to the partition's registers at SS
       (limit 350)
     - at most 111.1 ps
     - ``reset-lead``
   * - Skew inside the partition at SS (limit 80)
     - 3.9 ps
     - ``channel-resized``

The skew schedule at the ports
------------------------------

Port budgets count from the mean clock arrival of the port's clock, and
sign-off holds every register on a port path within 50 ps of that mean. No
register on a top-level port path carries a scheduled offset. Two offsets
still lie close to the ports:

* The partition clocks its issue registers late (+39.9 ps at SS and +21.9 ps
  at FF, planned +40 and +20, run ``channel-resized``). They drive the
  partition's staging read request to the top, which is inside the block.
  The PHY outputs leave registers without offset.
* The top clocks its 32 SRAMs early by plan (-53.7 ps at SS and -31.3 ps at
  FF, planned -65 and -40, measured on the databases of run
  ``reset-lead``). The SRAMs are macros, not registers, so this is no
  port register offset. No pin reaches an SRAM: client write data
  (``clP_req_wdata``) goes into a register at the port, enabled by the
  accepted write, and the staging SRAM is written from it one cycle later,
  so the early clock takes nothing from a port budget.

The groups, their paths and their measured values are given in "Kinnow-QDRC
skew schedule".


I/O budgets
===========

Reference
---------

Every budget counts from the mean clock arrival at the registers of the port's
clock. The constraints place each reference on the register whose arrival lies
nearest that mean at every corner (``-reference_pin``). The outside share is the
external delay, and the inside share is what remains of the period after the
30 ps setup uncertainty. Every minimum external delay is 0, so data from your
side may change no earlier than the reference itself. The constraints drive
every input with a ``BUFx4_ASAP7_75t_R`` and load the PHY outputs with 5 fF and
every other output with 10 fF.

The top holds no register of its own on a read clock, so the read data's
budget at the top counts from the rclk edge at the top's pin. The partition
counts its own read data budget from the mean arrival of its rclk registers,
about 99 ps after its pin at SS (run ``channel-resized``).

Top level
---------

The outside figures are the specification's limits.

.. list-table:: ``kinnow_qdrc``, mode ``func``
   :header-rows: 1
   :widths: 40 18 14 14 14

   * - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
     - Load (fF)
   * - ``phyC_x_*`` commands and write data, ``phyC_cfg``
     - ``ck_core``
     - 375
     - 595
     - 5
   * - ``phyC_x_qvld``, ``phyC_x_rdata``, ``phyC_x_rdinv``
     - its own rclk, edge at the pin
     - 375
     - 595
     - 
   * - ``clP_*``
     - ``ck_core``
     - 515
     - 455
     - 10
   * - ``s_axi_*``
     - ``aclk``
     - 940
     - 1,030
     - 10

In ``shift`` every port keeps 40% of the 10 ns period (4,000 ps) outside, on
the clock of the chain or of the port's data, with 10 fF on every output. In
``func`` you hold ``scan_in`` low and leave ``scan_out`` unread, so the scan
ports are timed in ``shift`` alone.

``core_rst_n``, ``aresetn`` and every ``phyC_pe_n`` have no budget. Each is
asynchronous at its pin and enters a two-flop synchronizer. Its wire to the
first stage is bounded to 1,000 ps in both modes and has no hold check.

Partition
---------

The partition's budgets split the top's paths at its pins. You need them only
to time the block down to the partition's pins.

.. list-table:: ``qdrc_channel``, mode ``func``
   :header-rows: 1
   :widths: 46 18 18 18

   * - Pins
     - Clock
     - Outside (ps)
     - Inside (ps)
   * - ``cmd_x_*``, ``core_rst_n`` and every top-side output
     - ``ck_core``
     - 300
     - 670
   * - ``stg_x_rd_data``
     - ``ck_core``
     - 370 (estimate)
     - 600 (estimate)
   * - ``phy_x_*`` outputs, ``phy_cfg``
     - ``ck_core``
     - 395
     - 575
   * - ``phy_x_qvld``, ``phy_x_rdata``, ``phy_x_rdinv``
     - its own rclk
     - 395
     - 575
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 400
     - 570

The PHY pins take 20 ps more outside than the top's PHY pins, for the wire in
the south strip. ``stg_x_rd_data`` comes straight from the staging SRAM's read
pins, and its 370 ps rest on the SRAM's typical clock-to-data of 218 ps with
the 10% derate. The specification derives each figure under "Port budgets".


Resets
======

The two resets are independent, and either may be asserted and released alone
while the other stays released. The specification sets no order between them.
At power-up you assert both, start ``ck_core``, ``aclk`` and the read clocks,
and release them. Each is active low and asynchronous at its pin.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Pin
     - What it alone does
   * - ``core_rst_n``
     - South edge, M5, x = 379.692 um
     - Hold ``core_rst_n`` low for at least two ``ck_core`` cycles. It is
       synchronized to ``ck_core`` by two flops. With the fall between
       ``ck_core`` edges E0 and E1, the synchronized reset falls after E2 and
       the internal core reset starts after E4. It ends 24 cycles after the
       synchronized release.
       Each partition receives this stretched reset, registers it and
       synchronizes it into each read clock. While it is active every queue,
       window, FIFO and slot pool is emptied and every register takes its
       reset value. Client ready and ``clP_rsp_valid`` are 0 at every
       ``ck_core`` edge from E3 on. The AXI4-Lite ``awready``, ``wready`` and
       ``arready`` can be high at E3 or E4, before the internal core reset
       starts, and are 0 at every ``aclk`` edge from E5 on.
       ``phyC_x_ld`` and ``phyC_cfg`` are 0, and each write word is the
       poisoned one (72'hFC_FFFF_FFFF_FFFF_FFFF with 4'hF), from E7 on.
       Requests accepted before the reset get no response, an AXI4-Lite
       transaction accepted before it completes with OKAY, and read data that
       the PHY returns for commands issued before it is discarded.
   * - ``aresetn``
     - East edge, M4, y = 149.772 um
     - Hold ``aresetn`` low for at least four ``aclk`` cycles. It is
       synchronized to ``aclk`` and resets only the AXI4-Lite engine. It ends
       the transaction in progress without a response, and changes no
       register. The readies, BVALID and RVALID fall within three ``aclk``
       cycles of ``aresetn`` falling, and the readies stay low until the
       synchronized reset ends.
       The client ports and channels are not affected.

Once a reset has ended, the first transfer that a ready accepts, on a client
port or on AXI4-Lite, is served normally. The PHY must keep each read clock
running through a core reset, because the capture FIFO's read-clock side takes
the reset only on its own clock. The full rules are in the specification,
sections "Core reset" and "AXI reset", and what is seen at each port in
"Kinnow-QDRC ports and registers", section "Resets at the ports".


Scan
====

Shift runs with ``scan_en`` = 1, ``test_mode`` = 1 and every clock port at
100 MHz (10 ns), ``ck_core`` and ``aclk`` in phase. In ``func`` both are 0.
Each chain stays inside one clock domain and has no lockup latch, so every
chain shifts on the clock pin of its own domain. The clock gates open on
``scan_en``, and ``test_mode`` is not read inside the partition.

Chain 28c + k at the top is chain k of ``u_channelc``. In each partition,
chains 0 to 23 shift on ``ck_core``, 24 and 25 on ``phyC_a_rclk`` and 26 and
27 on ``phyC_b_rclk``. Chains 224 to 254 are the top's own on ``ck_core``, and
chain 255 shifts on ``aclk``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 24 14 14 18

   * - Level
     - Chains
     - Longest chain (flops)
     - Flops
     - Shift cycles
     - Run
   * - ``qdrc_channel``
     - 28
     - 405 on ``ck_core``, 309 on a read clock
     - 10,951
     - 501
     - ``top-grid``, ``placement-depth8`` (read clocks)
   * - ``kinnow_qdrc``
     - 256
     - 471
     - 102,282
     - 567
     - ``reset-lead``

The shift cycles are those of the project's shift simulation, which passes
through every chain of both levels (run ``reset-lead``). Shift setup at
SS is +281.8 ps at the top (estimate) and +692.5 ps in the partition (run
``reset-lead``). No test patterns have been generated.


PHY contract
============

Cycle P is the pick inside the partition. The PHY and the device must keep the
contract below, which the testbench's device model holds in every run. The
specification gives the rules in full under "PHY contract", and the encoding
of each field under "Address inversion and parity" and "Data bus inversion".

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Contract
   * - Command
     - On the PHY port at P+2 (``phyC_x_ld`` = 1), and 2 cycles from the PHY
       port to the device pins
   * - Write data
     - On the PHY port exactly 5 cycles after its command (P+7), 2 cycles
       inside the specification's limit of 9 cycles after the pick, and 2
       cycles from the PHY port to the device. ``wdata`` has no meaning in
       other cycles.
   * - Read return
     - On ``phyC_x_rclk`` with ``qvld`` high, in issue order, 10 to 14
       ``ck_core`` cycles after the command left the PHY port. The block
       cannot hold the PHY off.
   * - PE#
     - ``phyC_pe_n`` is asynchronous and active low. The device drives PE#
       low within 8 cycles of capturing an address with bad parity (the EDN
       article on QDR-IV data bus inversion and address parity, section
       "Address parity") and keeps it low until it is cleared, and the PHY
       adds 2 cycles.
   * - Parity-error window
     - The replay window holds 24 issue cycles. PE# needs 18 of them
       (1 + 2 + 8 + 2 + 3 + 1 + 1), from the issue register through the PHY
       and device and back through the synchronizer to the stop, and the
       read return needs 23. An access leaves the window at P+25.
   * - Clearing PE#
     - A configuration write on port a's slot (``phyC_cfg`` = 1, ``ld`` = 1,
       ``write`` = 1, register 3 in address bits [7:0], data 8'h01 in bits
       [15:8], no write data, port b idle). The clear leaves the PHY port 13
       cycles after the later of the stop and the last access, or later while
       reads are outstanding. A clear has failed when PE# is still low at the
       pin at the 60th ``ck_core`` edge after the clear leaves the PHY port.
       It times out 2 cycles later.
   * - Read after write
     - A read returns the latest write to its address in command order at the
       device pins, on either port, even when it reaches the device fewer than
       6 cycles after that write. The PHY or the device must provide this.

The block keeps the two ports of a device off one bank in each cycle and
issues no write 2, 3 or 4 cycles after a read on the same port.


Views
=====

Building them
-------------

``make`` builds both levels through routing, GDS and views. ``make channel``
and ``make top`` build one level each, and the top reads the partition's views
and GDS. The views are written from each level's routed database, the timing
models with its extracted parasitics. Each Liberty view is written in a
session that reads its own corner alone, because a session with several
corners gave the fast view the slow clock-to-output.

``make handoff`` collects the views of both levels into ``build/handoff`` with
a manifest that gives the sha256 of every file and the commit that built it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content, for ``qdrc_channel`` and ``kinnow_qdrc``
   * - GDS
     - The routed layout merged with the kit's cells. The top's holds the
       partition's own GDS in place of its abstract.
   * - LEF
     - The abstract, with the outline, the signal pins and the supply straps
       listed under `Supply pins`_
   * - Liberty
     - One timing model at each of SS, TT and FF
   * - Netlist
     - The routed netlist. The top's has the partition as a cell.
   * - SPEF
     - The level's own parasitics. The partition's are read once for each
       copy to time the top flat.
   * - SDC
     - The constraints of each mode, ``func`` and ``shift``, written from
       the routed netlist and its parasitics, with every port budget as a
       plain delay against a named register pin

Corners and modes of the Liberty views
--------------------------------------

Each Liberty view is written from the functional constraints without their
driving cells and case analysis. The scan pins are left free, so the model
keeps the arcs that ``shift`` times, and you set ``scan_en`` and ``test_mode``
in your own constraints of each mode. The top's view of each corner is built
on the partition's view of the same corner.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Corner
     - Conditions
     - Use
   * - SS
     - 0.63 V, 100 C
     - Setup and hold, as the specification signs off
   * - TT
     - 0.70 V, 25 C
     - Not a sign-off corner of the specification, handed over for
       reference
   * - FF
     - 0.77 V, 0 C
     - Hold, as the specification signs off

What the views leave out
------------------------

* The Liberty views hold no power data.
* The SRAM has one typical view in the kit. Every arc that passes through an
  SRAM, at every corner, rests on it with a 10% derate and is an estimate.
* The SRAMs have no layout in the kit, so the 32 SRAM cells of the top's GDS
  are empty.
* The abstract blocks every layer that the level uses over its whole outline,
  M1 to M6 at the top and in the partition. On M7 the top's abstract blocks
  only the lanes between the stripes reserved for the chip (see `M7 tracks
  reserved for the chip`_).
* The hand-off SDC fixes each port's reference register as it was found on
  the routed block. The project's own constraints find it again each time
  they are read, through a procedure that the sign-off command supplies, so
  you use the hand-off SDC rather than those.

How the views were checked
--------------------------

Two checks are made on the collected views:

#. The top's Liberty view of each corner and its LEF name exactly the ports of
   the top's routed netlist, with the same direction and bus width, and no
   other pin.
#. At each pin of the partition, its Liberty view agrees with flat timing
   across both levels within a stated tolerance, for setup and hold at SS,
   TT and FF in both modes. Flat timing links every copy of the partition
   from its routed netlist and parasitics, so it is the standard that the
   view is held to.

.. list-table::
   :header-rows: 1
   :widths: 40 14 30 16

   * - Check
     - Corner
     - Figure
     - Result
   * - Ports of each level's netlist against its LEF and Liberty views
     - SS, TT, FF
     - 834 bits in the partition, 6,198 at the top, same names, directions
       and ranges
     - pass
   * - Partition Liberty against flat timing, worst slack through each of
       6,176 partition pins in ``func``, setup
     - SS
     - view less flat -5.9 to +1.3 ps, mean 1.42 ps
     - pass (10 ps)
   * - The same, hold
     - SS
     - -1.7 to +2.9 ps, mean 1.10 ps
     - pass (10 ps)
   * - The same, setup
     - TT
     - -3.2 to +1.0 ps, mean 1.11 ps
     - pass (10 ps)
   * - The same, hold
     - TT
     - -1.8 to +2.4 ps, mean 0.81 ps
     - pass (10 ps)
   * - The same, setup
     - FF
     - -2.7 to +0.8 ps, mean 0.87 ps
     - pass (10 ps)
   * - The same, hold
     - FF
     - -1.0 to +2.1 ps, mean 0.66 ps
     - pass (10 ps)
   * - The same in ``shift``, 6,624 pins (the scan pins included), setup
       and hold
     - SS, TT, FF
     - at most 3.2 ps apart, mean 0.67 to 1.42 ps
     - pass (10 ps)

The tolerance of 10 ps is the constraints' hold uncertainty. The figures come
from run ``reset-lead``: the views that ``make handoff`` collected from the
databases that the run signed off (commit ``9dac733``). The
check was seen to fail with the SS view given as the TT one (up to 166 ps
apart, run ``handoff-modes``). The eight
``phy_pe_n`` pins are reported and not judged. Their paths are bounded by a
maximum delay without clock latency, and the view folds the partition's
clock insertion into the pin's setup arc, so it gives them 143 ps more slack
than flat timing. Flat timing stays their check. Both timings read the
hand-off SDC of the top, of the mode compared.


What was run
============

The block that these notes describe is commit ``9dac733``, release 1.0
(commit ``e4ea1a7``) with the core reset repairs: client ready and response
valid gated at the pins, and the stretched core reset two cycles behind the
synchronized one, so that the AXI4-Lite readies close first. Run
``reset-lead`` ran ``make signoff`` in a clean clone at ``9dac733``, on the
build of a trial that had synthesized and laid out the top again from the
same inputs (no layout stage ran again): flat timing, the sign-off command on each
level with ``--record``, the project's own checks, then ``make handoff``. Both
levels gave SIGNOFF PASS, the partition with 27 checks and the top with 29;
the seven own checks and the 20 hand-off checks passed. The head has not been
through a release run.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Check
     - ``qdrc_channel``
     - ``kinnow_qdrc``
   * - Whole sign-off run
     - SIGNOFF PASS, 27 checks (``reset-lead``)
     - SIGNOFF PASS, 29 checks (``reset-lead``)
   * - Setup at SS, ``func`` and ``shift``
     - +56.0 ps, +692.5 ps (``reset-lead``)
     - +12.2 ps, +281.8 ps, estimate (``reset-lead``)
   * - Hold at FF, TT and SS
     - +8.6 ps, +18.6 ps, +34.4 ps (``reset-lead``)
     - +5.9 ps, +16.3 ps, +24.0 ps, estimate (``reset-lead``)
   * - Flat timing across both levels, both modes, SS and FF
     - Timed within the top
     - No miss. Setup +24.7 ps at SS, hold +2.9 ps at FF. Across a
       partition's edge +233.8 ps setup at SS and +21.5 ps hold at FF,
       estimate (``reset-lead``)
   * - Testbench, RTL and gate level
     - Pass, 17 of 17 bench items and 24 of 24 gate-level items
       (``reset-lead``)
     - Pass, 32 of 32 bench items and 24 of 24 gate-level items
       (``reset-lead``)
   * - Coverage of lines and branches, mutants caught
     - 99.3%, 99.4%; 100%, 100% (``reset-lead``)
     - 99.5%, 98.1%; 96.7%, 100% (``reset-lead``)
   * - DRC, LVS
     - Pass, pass (``reset-lead``)
     - Pass, pass (``reset-lead``)
   * - Hold buffers (limit 8% and 10%), SLVT (limit 28%)
     - 2.08%, 0.7% (``reset-lead``)
     - 7.25%, 3.1% (``reset-lead``)
   * - Busy command slots, lowest of 16 ports (floor 94% at depth 8)
     - 96.55% (``reset-lead``)
     - 96.55% (``reset-lead``)
   * - Own checks (scan shift, known outputs, floorplan, clock, cell and IR
       targets)
     - 7 of 7 pass for both levels (``reset-lead``)
     - 7 of 7 pass for both levels (``reset-lead``)
   * - Hand-off view checks
     - 20 of 20 pass, SS, TT and FF in both modes (``reset-lead``)
     - The same checks

Run ``release`` made release 1.0 with the release bars before the repair,
with +41.7 ps of setup and +6.4 ps of hold at the top.

Not run:

* the sign-off's DRC deck on the whole die: it ran on 36 of the partition's
  135 windows and 365 of the top's 1,824, and does not judge the markers of
  11 and 14 rules that stock blocks break too (run ``reset-lead``)
* timing with SRAM views at SS or FF, which the kit does not ship
* flat timing at TT by the project's own script (the sign-off times TT)
* test pattern generation, beyond the shift simulation through every chain
* the block with a real PHY, whose part the testbench's device model plays
* the drop of the chip's grid above M7 together with the block's

Known weaknesses
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Weakness
     - Figure
     - Run
   * - The top's setup at SS is thin. The worst path runs from
       ``cl12_rsp_ready`` into the port's registered response valid, and
       about 200 ps of it are hold cells that pad the client input for the
       ECO's 8 ps of extra hold.
     - +12.2 ps at sign-off, +24.7 ps in flat timing
     - ``reset-lead``
   * - The top's hold at FF rests on the ECO's margins.
     - +5.9 ps at sign-off (AXI4-Lite write data into its register); +2.9 ps
       in flat timing (``cl12_rsp_ready`` into its response tag), estimate
     - ``reset-lead``
   * - The flow balances ``aclk`` against its 87 crossing registers on the
       clock tree's estimate (+1.2 ps at SS). After routing the ``aclk``
       registers lie 22.9 ps after the top's mean at SS, inside the skew
       target but not where the flow put them.
     - +22.9 ps at SS, -6.7 ps at FF; joint skew 56.8 and 49.3 ps
     - ``reset-lead``
   * - No test drives a channel fatal by ``RETURN_TIMEOUT``. The failed-clear
       and repeated-replay routes are tested.
     - none
     - read in the testbench
   * - The workload figure rests on 4,000 measured cycles. The throughput
       model gives 96.69% over 150,000.
     - 96.55%
     - ``bench-depth8``
   * - The top's own logic is 2.4 times its first estimate of 17,000 cells,
       and the partition 30,037 cells against 26,000. The specification's
       size section now plans 41,000 and 30,000.
     - 40,692 cells synthesized
     - ``reset-lead``
   * - One mutant of the top survives the testbench. It stays hidden only
       while every read returns within the PHY contract's 14 cycles, so a PHY
       that answers later would expose it. The other known survivor, proved
       to change no output at the ports, was set aside by the sign-off's rule
       in this draw.
     - 29 of 30 caught, 20 of 20 control mutants
     - ``top-routed``, ``reset-lead``
