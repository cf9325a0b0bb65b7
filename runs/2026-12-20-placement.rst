=====================================
First placement of both levels
=====================================

Run ``placement-depth8``, 2026-12-20, from commit ``c509f02`` (``QUEUE_DEPTH`` 8). ``make place-channel`` took the partition through floorplan,
scan swap, pins, power grid, scan stitching, global and detailed placement;
``make place-top`` placed the top with the partition's abstract and slow-corner
view written from that placed database. Timing is at SS with 5% OCV and 30 ps
of setup uncertainty, with ideal clocks, scan flops and clock gates in.

Result
======

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Placed cells
     - Cell area (um2)
     - Utilization
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - SLVT
   * - ``qdrc_channel``
     - 80.028 x 138.510
     - 32,136
     - 6,338.5
     - 60%
     - +49.9
     - 0
     - +24.7
     - 1.2%
   * - ``kinnow_qdrc``
     - 744.876 x 235.440
     - 58,227
     - 9,581.9
     - 61.4% of the free core
     - +104.4
     - 0
     - +1.1
     - 4.6%

The partition's outline is the synthesized area with flops counted at scan
size (6,147.5 um2) divided by 0.58, at the aspect of the plan's partition. The
top's die follows from eight partitions with 11.988 um channels, the SRAM band
and the client strip (3.16:1).

The partition's worst path is the pick loop's payload into the issue
register, the path that the plan gives a late clock offset::

    Startpoint: u_scheduler.u_queue_a.g_entry[7].stored_write$_DFF_P_
    Endpoint: u_scheduler.iss_b_addr[20]$_SDFF_PP0_
    49.9   slack (MET)

The top's worst path runs from a partition's output through the PHY strip to
the port ``phy0_b_ld`` (+104.4 ps), followed by the client response ready into
a port's fetch pointer (+125.6 ps).

The same flow at ``QUEUE_DEPTH`` 16 (run ``placement-depth16``) gave a
partition of 86.346 x 149.580 um, 39,501 placed cells, setup WNS +69.8 ps and
hold +23.0 ps, and a top with setup WNS +98.4 ps and 24 own scan chains.

Scan
====

The partition's 28 chains hold at most 405 flops on ck_core and 309 on each
read clock. The top's 32 own chains hold at most 438 flops, and the floorplan
check (``make check-floorplan-top``) passes every item.

Not run: clock tree, routing, and any corner other than SS. The hold figures
are with ideal clocks and say little until the tree is built.
