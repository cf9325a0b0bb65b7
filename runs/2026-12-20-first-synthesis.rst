==========================================
First synthesis and the choice of depth
==========================================

Run ``first-synthesis``, 2026-12-20. Both levels were synthesized at full size
from the RTL of commit ``4a684b9`` (``QUEUE_DEPTH`` 16), and again from commit
``c21ae62`` (``QUEUE_DEPTH`` 8), with ``make synth-channel`` and ``make synth-top`` at
the SS corner (0.63 V, 100 C), 1,000 ps and 5% OCV.

Result
======

.. list-table::
   :header-rows: 1

   * - Level
     - ``QUEUE_DEPTH``
     - Cells
     - Flops
     - Area (um2)
     - SLVT
     - Estimate in the requirements
   * - ``qdrc_channel``
     - 16
     - 36,419
     - 12,255
     - 6,299.5
     - 3.4%
     - 26,000
   * - ``qdrc_channel``
     - 8
     - 30,037
     - 10,951
     - 5,349.2
     - 2.4%
     - 26,000
   * - ``kinnow_qdrc`` (own logic)
     - 8
     - 39,138
     - 13,649
     - 6,827.1
     - 0.5%
     - 17,000

The synthesis log of the partition at depth 8 reads::

    synthesis: 30037 cells, 5349.2 um2, 10951 flops, SLVT 2.4%

Cause of the excess over the estimates
======================================

The estimate of 26,000 cells predates the type FIFOs, which the second review
of the plan showed are needed to reach the throughput floor (doc/design_review.rst,
case R3). Four FIFOs of 32 entries take about 4,300 flops and 6,500 cells in
each partition. The only flops of the kit that have a scan twin have an
inverted output, so every register also costs an inverter.

The top's own logic is more than twice its estimate. Each client port holds a
64 x 6 tag array, a status and a done array in flops with their read
multiplexers (about 1,150 cells a port), which the estimate did not count.
Both levels stay under the size bar of 1.5 times the specification's planned
cells (78,000 for the partition, 51,000 for the top).

Decision
========

The specification accepts ``QUEUE_DEPTH`` from 8 to 24, and the depth is set
to the value whose partition comes nearest the estimate of 26,000 cells. That is
8 (30,037 cells, against 36,419 at 16). At depth 8 the throughput floor is 94%;
the reference model gives 96.86% and the workload run 96.55% (run
``bench-depth8``), so the margin over the floor is larger than at depth 16
(97.40% in the model against a floor of 97%).

Not checked in this run: any corner other than SS, and timing with a clock tree.
