======================================================
Client write data registered ahead of the staging SRAM
======================================================

Run ``port-register``, 2026-12-21. Commit ``86b77e6`` changed the client
port's RTL and ``8420ea8`` the top's ECO settings, on a branch from
``abbc0a6``; main took the same changes as ``7d74f85`` and ``7ed15b8``.
``make top`` at ``8420ea8``
synthesized and laid out the top again on the unchanged routed partition (run
``channel-resized``) and ran flat timing. ``make hold-census-top``, the cell
targets check and two sign-off runs with ``--only`` followed.

Cause
=====

In the routed top of run ``top-grid`` the worst setup path at SS ran from
``cl12_req_wdata[38]`` through four hold cells into client 12's staging SRAM
(+3.7 ps at sign-off, +1.7 ps in flat timing). The hold-cell census of that
top put 4,163 of its 12,066 hold cells (33% of their area) on the client
inputs into the SRAM write ports. The SRAMs are clocked early and their view
asks for 50 ps of hold, so every data pin wired straight to a write port was
padded at FF, and the padding cost setup at SS.

Fix
===

The write data goes into a 64-bit register on a clock gate that the accepted
write enables, and the staging SRAM is written from it one cycle after the
transfer. The write flag and slot come from the command registers, which
already hold both, so the port adds 64 flops and a clock gate. The slot is the
write's from the transfer on, and the free list and its two reserved slots are
unchanged.

A write taken at edge T is in the SRAM at T+1. Its command is registered in
the channel at T+1, enters its type FIFO at T+2 and the pick queue at T+3, and
its earliest pick ends at T+4, so the SRAM captures the first staging read of
the slot at T+5. An assertion in the client port marks each slot from its
write's acceptance until the SRAM write and fails on a staging read of a
marked slot. Three scratch copies, outside the repository, checked the count
with the bench (``--only design,bench``):

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - Each staging read's distance from its write's transfer printed
     - at least 5 cycles, in 11 runs over about 106,000 staging reads
   * - SRAM written 3 cycles later than the design (at T+4)
     - 12 of 12 runs pass
   * - SRAM written 4 cycles later than the design (at T+5)
     - 11 of 12 runs fail on the new assertion (``staging_read_after_write``);
       the run of reads alone passes

Write data still reaches the PHY port 5 cycles after its command, at P+7,
because nothing from the pick onward changed. The device model checks this in
every run and reported at worst 5 cycles in each of the 11 runs with writes.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-grid``
     - ``port-register``
   * - Synthesized cells, area, flops
     - 39,144, 6,828.0 um2, 13,649
     - 41,239, 7,177.2 um2, 14,673
   * - Routed cells, area
     - 77,811, 11,364.3 um2
     - 81,976, 11,947.6 um2
   * - Flow, setup at SS (func)
     - +9.8 ps
     - +10.2 ps
   * - Flow, hold at FF
     - +7.1 ps
     - +5.5 ps
   * - Flat timing, setup at SS (func)
     - +1.7 ps
     - +20.3 ps
   * - Flat timing, hold at FF
     - +7.1 ps
     - +5.5 ps
   * - Hold buffers
     - 12,066, 8.54% of cell area
     - 13,961, 9.41% of cell area
   * - SLVT share
     - 2.2%
     - 3.5%

The worst setup path at SS, in the flow and in flat timing, now runs from
``cl11_rsp_ready`` to ``g_client[11].u_client_port.rsp_status[1]``. The write
data's worst setup path at SS is +106.5 ps (pin to data register) and +478.0
ps (data register to SRAM). The worst hold path at FF runs from
``s_axi_wdata[16]`` to ``u_axi_regs.write_data[16]``. Router DRC found no
violation, and the ECO added 409 cells.

.. code-block:: text

    # hold cells of kinnow_qdrc final: 13961 cells, 1124.1 um2 (9.41% of 11947.6 um2 of cells)
    client inputs to top_register                  7274   565.0   50.3
    phy_input to partition inputs                  2780   250.0   22.2
    top_register to scan_shift                     1619   122.8   10.9
    top_register to SRAM ports (staging_sram)       576    48.4    4.3
    top_register to top_register                    532    43.9    3.9
    partition outputs to output                     443    34.2    3.0
    (13 smaller groups)                             737    59.8    5.3

The setup path is mended, but the hold cells grew by 1,895. No client input
reaches an SRAM now, yet the client inputs take 7,274 cells, against 6,176
before (4,163 into the SRAMs and 2,013 into registers): 5,061 on the write
data (4.9 a pin), 1,545 on the address (4.6 a pin) and 543 on the tag (5.7 a
pin). The ports' registers are clocked well after the port reference (the
mean register arrival): on client 3, the address register 36 ps and the write
data register, behind its clock gate, 40 ps at FF, and the data register 72 ps
at SS. On the repair stage's placement parasitics the five hold cells of the
sampled pin ``cl3_req_wdata[5]`` add 59 ps at FF and 113 ps at SS and leave
20.4 ps and 76.7 ps of hold. After routing the same path holds with 34.9 ps
at FF and 102.6 ps at SS, and no client request input has less than 15.0 ps
at FF. A further 576 cells pad the new register paths into the SRAMs' write
pins. Fewer cells on the client inputs need the hold repair or the clock tree
changed, not the RTL.

Sign-off checks
===============

``signoff run signoff/kinnow_qdrc.toml --only lock,design,bench,coverage,mutants -j 4``
at ``8420ea8``, whose RTL is that of ``86b77e6``:

.. code-block:: text

    PASS  lock, design, bench (12 of 12 runs)
    PASS  coverage     lines 99.5%, branches 98.1%
    PASS  mutants      all 29 of 30 caught (96.7%), control 19 of 20 (95%)

The two survivors are those of run ``top-routed``, in ``qdrc_return.sv``
(``push``) and ``qdrc_cmd_queue.sv`` (``release_hold``), neither visible at
the top's ports.

``signoff run signoff/kinnow_qdrc.toml --only slack,electrical -j 4`` on this
layout, against run ``top-grid``'s whole sign-off:

.. list-table::
   :header-rows: 1

   * - Slack
     - ``top-grid``
     - ``port-register``
     - Worst path now
   * - setup, func, SS
     - +3.7 ps
     - +7.2 ps
     - ``cl11_rsp_ready`` to ``g_client[11].u_client_port.rsp_status[1]``
   * - setup, shift, SS
     - +218.6 ps
     - +194.9 ps
     - ``core_rst_n`` to ``u_core_reset.u_sync.meta``
   * - hold, FF
     - +7.1 ps
     - +5.7 ps
     - ``s_axi_wdata[16]`` to ``u_axi_regs.write_data[16]``
   * - hold, SS
     - +28.0 ps
     - +21.8 ps
     - ``u_axi_regs.core_read_addr[2]`` to the scan input of
       ``u_axi_regs.core_read_data[22]``

Both checks passed, and ``electrical`` found no pin over its slew or
capacitance limit.

Not run
=======

No whole sign-off run, gate-level simulation, equivalence proof or own check
other than the cell targets was made on this layout.
