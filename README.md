# Kinnow-QDRC

Kinnow-QDRC is the packet processor's controller for eight x36 QDR-IV XP SRAM
devices, on ASAP7 at 1,000 MHz. Each device is served by one hardened channel
partition (`qdrc_channel`, placed eight times along the south edge), which
schedules both device ports every cycle, keeps the two ports off one bank,
encodes addresses with inversion and parity and data with SEC-DED and DBI, and
replays every access of the parity-error window when the device reports an
address parity error. The top level (`kinnow_qdrc`) holds sixteen valid/ready
client ports with their 32 staging and reorder SRAMs, an error log for each
channel and the AXI4-Lite registers.

![Top level after detailed placement](doc/images/kinnow_qdrc_placed.png)

The picture shows the top after detailed placement (run `placement-depth8`):
the eight partitions along the south edge, the SRAM band with the client port
logic between each port's staging and reorder SRAM, and the client strip on the
north edge.

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size; clock trees, routing, GDS, the hand-off views and a whole sign-off
run are open. The figures below come from commit `c509f02` (`QUEUE_DEPTH` 8)
unless the run says otherwise, and each names the run in `runs/` that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Busy command slots per device port, uniform random addresses, half reads | 94% at `QUEUE_DEPTH` 8 (97% from 16 up) | 96.55% lowest of 16 ports (model: 96.86%) | `bench-depth8` |
| Testbench at both levels (`signoff run --only lock,design,bench`) | pass | 12 of 12 runs pass | `bench-depth8` |
| Partition cells | 26,000 estimated, at most 78,000 | 30,037 synthesized, 32,136 placed | `first-synthesis`, `placement-depth8` |
| Top cells (own logic) | 17,000 estimated, at most 51,000 | 39,138 synthesized | `first-synthesis` |
| Partition setup at SS, placed, ideal clocks | WNS no worse than -50 ps at this stage | +49.9 ps | `placement-depth8` |
| Top setup at SS, placed, ideal clocks | WNS no worse than -50 ps at this stage | +104.4 ps | `placement-depth8` |
| Partition utilization | 58% | 60% placed | `placement-depth8` |
| Channels between partitions | at most 12 um | 11.988 um | `placement-depth8` |
| SLVT share | at most 28% | 1.2% partition, 4.6% top | `placement-depth8` |
| Scan chains | at most 600 flops, one clock each | at most 405 (partition), 438 (top) | `placement-depth8` |
| Setup and hold at SS and FF, both modes, routed | no violation | not yet run | |
| ck_core insertion, skew, rclk insertion, skew schedule | 600 ps, 100 ps, 350 ps, 80 ps, offsets within 20 ps | not yet run | |
| Hold buffers | under 8% (partition), 10% (top) | not yet run | |
| Static IR drop | 1% partition, 2% top | not yet run | |
| DRC, LVS | clean | not yet run | |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and
  the review table (`doc/design_review.rst`);
- the reference model and its 152 tests, and the two Murphi models with their
  counterexamples (`make model`);
- the RTL of both levels and the self-checking testbench, passing at both
  levels in the sign-off command's bench check;
- constraints by mode, synthesis, floorplan, pins, power grid, scan, and
  placement of both levels, with the floorplan and scan checks.

Open:
- clock trees and the skew schedule, routing, GDS, the hand-off views
  (GDS, LEF, Liberty, netlist, SPEF, SDC) and a whole sign-off run at both
  levels;
- coverage and mutants in CI, RTL freeze;
- the scan shift simulation, the four-state reset simulation and flat timing
  across the hierarchy.

## Building

The project needs the sign-off command `signoff`, OpenROAD, Yosys,
Verilator, KLayout and Python 3 with pytest, and the team's synthesis, place
and route, simulation and equivalence tools; `tools/README.rst` names them and
the step each runs. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks that CI runs (the project's test command) |
| `make test` | the reference model's tests |
| `make model` | the two Murphi models and their fault runs |
| `make place-channel`, `make place-top` | synthesis through detailed placement of each level |
| `make picture-channel`, `make picture-top` | the layout pictures |
| `make` | every result that the flow builds so far |

Results go to `build/`. A stage runs again only when the content of one of its
inputs changes.
