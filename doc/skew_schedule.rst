=========================
Kinnow-QDRC skew schedule
=========================

The channel partition balances its ``ck_core`` tree and then clocks one group
of registers late on purpose: the issue registers. Every other ``ck_core``
register, the pick loop's own registers included, is held within the tree's
ordinary skew. The read clocks ``phy_a_rclk`` and ``phy_b_rclk`` carry no
offset.

An offset is the mean clock arrival of a group's registers less the mean
arrival of the clock's other registers, at one corner. A buffer's delay at FF
is about half its delay at SS, so each offset is planned and measured at both
corners. After routing, each offset must lie within 20 ps of its plan at its
own corner, and none may exceed 150 ps.


Offsets
=======

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 12 34

   * - Group
     - Registers
     - Plan at SS (ps)
     - Plan at FF (ps)
     - Paths served
   * - Issue
     - ``u_scheduler.iss_*`` and ``u_scheduler.stg_*_rd_*`` (76 registers:
       the issue register of each port and its staging read duplicate)
     - +40
     - +20
     - From the pick queue's entries through the payload multiplexer into the
       issue register, cycle P to P+1

The issue register loads the picked entry's address, slot, AINV and AP. The
multiplexer that selects them branches off the pick loop, so the loop's own
registers launch these paths but do not capture them, and a late clock at the
issue register adds to their time without taking any from the loop. The paths
that the issue register starts have time to spare: the PHY command register
(P+1 to P+2), the replay window and the turnaround history that feeds back
into the pick.

The offset is built behind the balanced tree. Every leaf net that reaches the
group gets one ``BUFx4_ASAP7_75t_R`` in front of the group's clock pins, 15
leaf nets in all. The buffers are kept from later repair, which would size or
remove them as ordinary buffers.


Why the offset is applied
=========================

The offset was chosen from the path report of the built tree, before any
offset and before timing repair, at SS with the wires estimated from the
placement. The worst paths into the issue registers were among the worst of the
partition, while the paths that they start had over 300 ps to spare.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst setup slack at SS
     - Without offset (ps)
     - With the planned offset (ps)
   * - Into the issue registers
     - 23.6
     - 64.7
   * - Out of the issue registers
     - 312.5
     - 263.2

One buffer gives about 40 ps at SS, which takes the issue paths clear of the
pick loop's own paths, so that repair spends its effort on the loop. A larger
offset would gain nothing while the loop binds the period, and would cost hold
buffers at FF on the paths into the group.


Candidates left without offset
==============================

The plan names two more candidate groups. Neither is applied, because no path
report asks for it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Candidate
     - Reason for no offset
   * - Staging-data registers at the north edge (``stg_*_data_q``)
     - On the built tree at SS, the input path from ``stg_x_rd_data`` had
       300 ps of setup slack after the 370 ps that the top takes, and the
       path on to the SEC-DED encode register had 117 ps. Neither needs an
       offset.
   * - Staging SRAMs' read clock pins (early)
     - The SRAMs stand at the top level, so an early offset is the top's
       decision. The partition's staging data input keeps its full budget.


Measured after routing
======================

The tables below come from run ``channel-resized`` (``QUEUE_DEPTH`` 8,
34,734 cells), recorded in ``runs/``. ``flow/report_skew.tcl`` (``make
skew-report-channel``) wrote them from the routed database ``final.odb`` with
the parasitics that the final stage extracted, in one session at SS and FF.
The script fails when an offset lies more than 20 ps from its plan or above
150 ps, when the skew outside the groups exceeds 100 ps on ``ck_core`` or
80 ps on a read clock, or when any register's insertion exceeds the limit.
``ck_core`` may take 370 ps in the partition, the specification's 600 ps less
the 230 ps that the top takes to the partition's clock pin, and each read
clock 350 ps.

.. list-table:: Offsets after routing
   :header-rows: 1

   * - Group
     - Corner
     - Registers
     - Planned (ps)
     - Measured (ps)
     - Arrivals (ps)
   * - Issue
     - SS
     - 76
     - 40
     - 39.9
     - 212 to 227
   * - Issue
     - FF
     - 76
     - 20
     - 21.9
     - 126 to 136

.. list-table:: Clock arrivals outside the groups after routing
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``ck_core``
     - SS
     - 9639
     - 181.6
     - 227.4
     - 20.8
   * - ``phy_a_rclk``
     - SS
     - 618
     - 98.5
     - 100.9
     - 3.9
   * - ``phy_b_rclk``
     - SS
     - 618
     - 99.1
     - 101.5
     - 3.7
   * - ``ck_core``
     - FF
     - 9639
     - 109.0
     - 135.5
     - 18.0
   * - ``phy_a_rclk``
     - FF
     - 618
     - 58.9
     - 60.1
     - 2.7
   * - ``phy_b_rclk``
     - FF
     - 618
     - 58.9
     - 60.5
     - 3.3

The latest ``ck_core`` arrival is that of the issue group. Every figure is an
estimate of the flow's own extraction. Sign-off extracts afresh and times
each corner in a session of its own.


Top level
=========

The top balances its ``ck_core`` tree to its own registers and then sets one
group apart from it: the 32 SRAMs' clock pins, which are clocked early. Two
more balances are built by the flow but are not scheduled offsets. Buffers in
front of each partition's clock pin bring the mean arrival of the partition's
registers to that of the top's registers, and a chain of buffers in front of
the ``aclk`` tree brings the ``aclk`` registers to the ``ck_core`` registers
that they exchange data with. Both are held, with every other ``ck_core``
register outside the groups, to the specification's skew target of 100 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Group
     - Plan (ps)
     - Registers, paths and build
   * - The 32 SRAMs' clock pins (64 pins, ``rclk`` and ``wclk``)
     - -65 at SS, -40 at FF
     - Each SRAM takes its clock from the register tree three levels above
       the leaves. The early clock serves the paths out of the SRAMs (the
       staging read data toward the partitions and the reorder read data
       toward the client response registers), whose clock-to-output is long.
       It eases hold and costs setup on the paths into the SRAMs, whose view
       asks for 50 ps of hold at every corner. Every path into an SRAM starts
       at a register: the client write data is registered at the port and
       written one cycle later, so no client pin reaches a write port.
   * - Each partition's registers against the top's registers
     - none, held to the skew target
     - 15 ``BUFx16f_ASAP7_75t_L`` cells in all, in front of the partitions'
       clock pins, chosen after the tree to bring each partition within 10 ps
       of the top's registers at SS, with the partition's own mean insertion
       (181.6 ps at SS, 109.0 ps at FF) taken from its measured skew report.
       They serve the paths across the partition's edge.
   * - ``aclk`` registers against the top's ``ck_core`` registers
     - none, held to the skew target
     - A chain of 15 ``BUFx4_ASAP7_75t_L`` cells in front of the ``aclk``
       tree, chosen after the tree to bring the 100 ``aclk`` registers within
       15 ps of the 86 ``ck_core`` registers that they exchange data with, at
       SS. They serve the register reads and writes between the two clocks.

The offsets are the mean arrival of a group's clock pins less the mean
arrival of the top's ``ck_core`` registers outside the group at the same
corner. A partition's balance is its clock pin's arrival plus the partition's
own mean insertion outside its groups, less the same mean.

Measured after routing
----------------------

The project's clock check (``make check-clock-targets``) measures every figure
below on the routed databases of both levels, with their extracted parasitics,
at SS and FF. It fails when a scheduled offset lies more than 20 ps from its
plan or above 150 ps, or when the skew of every ``ck_core`` register outside
the groups of both levels, the ``aclk`` registers included, exceeds 100 ps.
The table is its output (``build/checks/clocks/skew_schedule.rst``) on the
databases that run ``reset-lead`` judged and built (commit ``9dac733``). The
partition's issue group is measured within
the partition, from its clock pin; the top's figures count from the top's
``ck_core`` pin.

.. include:: skew_schedule_measured.rst

.. list-table:: Skew outside the groups after routing, both levels
   :header-rows: 1

   * - Corner
     - ``ck_core`` insertion (ps)
     - ``ck_core`` skew outside groups, ``aclk`` included (ps)
     - Partition balances (ps)
   * - SS
     - 509.4
     - 56.8
     - +2.2 to +24.7
   * - FF
     - 317.1
     - 49.3
     - -2.6 to +6.2

After the clock tree (stage ``9_skew``) the flow estimated the ``aclk``
registers at +1.2 ps at SS and -22.8 ps at FF against their 87 crossing
registers. After routing the clock check measures the partitions' balances at
+2.2 to +24.7 ps at SS and the ``aclk`` registers at +22.9 ps at SS and
-6.7 ps at FF against the top's registers, because the flow's estimate of the
top's clock wires differs from their extraction and the crossing registers are
not the top's mean. The routed figures are the ones that count, and they keep
the joint skew within the target (56.8 ps at SS, 49.3 ps at FF). On the layout
of run ``core-reset`` the same figures were +5.3 to +23.8 ps, and +30.0 and
-1.9 ps.


Sign-off
========

Port budgets count from the mean clock arrival, and sign-off holds every
register on a port path within 50 ps of that mean. The staging read
duplicates (``u_scheduler.stg_*_rd_*``) drive the ``stg_x_rd_valid`` and
``stg_x_rd_slot`` outputs directly, so the partition's sign-off configuration
must list them under ``[[timing.offset]]`` with this schedule as the reason.
The late offset costs these outputs about 40 ps of their 670 ps inside budget.


Changing the schedule
=====================

The groups stand in ``skew_groups`` in ``flow/qdrc_channel/settings.tcl``:
for each, its clock, the register name patterns, the delay cell, the number
of cells chained in front of each leaf net's group pins, and the planned
offset at SS and FF. The stage ``flow/skew.tcl`` (``make skew-channel``)
inserts the cells after the tree and before timing repair, reports the worst
setup slack into and out of each group before and after, and checks the
estimated offsets against the plan. Run ``make channel`` to carry a change
through routing, then ``make skew-report-channel`` for the measured tables,
and copy them here.
