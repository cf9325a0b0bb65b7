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

The design is **not signed off**. The partition is routed, with its GDS and
views, and its whole sign-off run misses only the items in `signoff/pending`
(a gate-level assertion from a random start, and figures not yet recorded).
The top is placed; its clock tree, routing, GDS, views and whole sign-off run
are open. Each figure below names the run in `runs/` that made it, and the
run names its commit.

![Partition after routing](doc/images/qdrc_channel_routed.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Busy command slots per device port, uniform random addresses, half reads | 94% at `QUEUE_DEPTH` 8 (97% from 16 up) | 96.55% lowest of 16 ports (model: 96.86%) | `bench-depth8` |
| Testbench at both levels | every run passes | 12 of 12 runs | `bench-depth8`, `channel-routed-depth8` |
| Coverage, mutants (partition) | 90% of lines and branches; 85% and 70% caught | 99.2%, 99.3%; 100%, 95% | `channel-routed-depth8` |
| Partition cells | 26,000 estimated, at most 78,000 synthesized | 30,037 synthesized, 34,584 routed | `first-synthesis`, `channel-routed-depth8` |
| Top cells (own logic) | 17,000 estimated, at most 51,000 synthesized | 39,138 synthesized | `first-synthesis` |
| Partition setup, SS 0.63 V 100 C, 5% OCV, routed | no violation in either mode | +46.4 ps func, +699.9 ps shift | `channel-routed-depth8` |
| Partition hold, SS and FF, routed | no violation in either mode | +7.2 ps | `channel-routed-depth8` |
| Top setup at SS, placed, ideal clocks | WNS no worse than -50 ps at this stage | +104.4 ps | `placement-depth8` |
| Partition utilization | 58% | 60% placed, 63.7% routed | `placement-depth8`, `channel-routed-depth8` |
| Channels between partitions | at most 12 um | 11.988 um | `placement-depth8` |
| ck_core insertion and skew in the partition | about 200 ps of the 600 ps; 100 ps outside groups | 186 ps at SS; 13 ps | `channel-routed-depth8` |
| rclk insertion and skew | 350 ps, 80 ps | about 100 ps, 4.5 ps | `channel-routed-depth8` |
| Scheduled offset (issue registers) | within 20 ps of plan, at most 150 ps | +42.4 ps at SS (plan +40), +23.1 ps at FF (plan +20) | `channel-routed-depth8` |
| Hold buffers | under 8% (partition), 10% (top) | 2.31% partition; top open | `channel-routed-depth8` |
| SLVT share | at most 28% | 1.5% partition routed, 4.6% top placed | `channel-routed-depth8`, `placement-depth8` |
| Static IR drop | 1% partition, 2% top | 0.34% partition; top open | `channel-routed-depth8` |
| DRC, LVS (partition) | no error beyond a stock block's | pass, pass | `channel-routed-depth8` |
| Scan chains | at most 600 flops, one clock each | at most 405 (partition), 438 (top); shift simulation passes on both | `placement-depth8` |
| Top routing, clocks across levels, flat timing | as above | open | |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and the skew schedule
  (`doc/skew_schedule.rst`);
- the reference model and its 152 tests, and the two Murphi models with their
  counterexamples (`make model`);
- the RTL of both levels and the self-checking testbench, passing at both
  levels, with mutants in CI;
- constraints by mode, synthesis, floorplan, pins, power grid, scan and
  placement of both levels;
- the partition's clock trees, skew schedule, routing, GDS and views.

Open (each miss with its figure in `signoff/pending`):
- the top's clock tree, routing, GDS and views, its whole sign-off run, and
  flat timing across the hierarchy;
- the gate-level runs, which stop on an RTL assertion from a random start;
- recorded sign-off figures (`runs/signoff.csv`) and RTL freeze.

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
| `make channel` | the partition through routing, GDS and views |
| `make own-checks` | the project's own checks that the sign-off command does not make |
| `make picture-channel`, `make picture-top` | the layout pictures |
| `make` | every result that the flow builds so far |

Results go to `build/`. A stage runs again only when the content of one of its
inputs changes.
