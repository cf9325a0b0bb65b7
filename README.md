# Kinnow-QDRC

Kinnow-QDRC is the packet processor's controller for eight x36 QDR-IV XP SRAM
devices, on ASAP7 at 1,000 MHz. Each device is served by one hardened channel
partition (`qdrc_channel`, placed eight times along the south edge), which
schedules both device ports every cycle, keeps the two ports off one bank,
encodes addresses with inversion and parity and data with SEC-DED and DBI, and
replays every access of the parity-error window when the device reports an
address parity error. The top level (`kinnow_qdrc`, 755.460 x 237.600 um)
holds sixteen valid/ready client ports with their 32 staging and reorder
SRAMs, an error log for each channel and the AXI4-Lite registers.

<img src="doc/images/kinnow_qdrc_routed_small.png" alt="Top level after routing" width="800">

The routed top of release 1.0 (commit `e4ea1a7`, run `release`): the eight
partitions along the south edge, the SRAM band with each client port's logic
between its staging and reorder SRAM, and the client strip on the north edge
(supply straps and the chip's M7 tracks left out), drawn by `make
routed-picture-top` at 4,000 px and scaled down. The partition is drawn in
`doc/images/qdrc_channel_routed.png`.

The chip team's guide is `doc/integration.rst`. The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the
skew schedule in `doc/skew_schedule.rst`. The tools that each step uses are
named in `tools/README.rst`.

## Status

**Release 1.0 is commit `e4ea1a7`.** Both levels are signed off with the
release bars, and every check of the project's own passes.

Run `release` made it: `make release` in a clean clone at `e4ea1a7` with an
empty `build/` synthesized and laid out both levels, ran flat timing, ran the
sign-off command with `--release` on each level, the project's own checks and
`make handoff`. The sign-off command gave SIGNOFF PASS for `qdrc_channel`
(28 checks) and for `kinnow_qdrc` (30 checks). Their record check found
every main figure equal to the record `runs/signoff.csv` of run
`margin-signoff`, within the 2% allowed. The own checks passed, 7 of 7, and
the hand-off's checks 20 of 20 (`runs/2026-12-21-release.rst`). Every figure
below comes from this run.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Whole sign-off run, partition | SIGNOFF PASS | SIGNOFF PASS with the release bars, 28 checks | `release` (`e4ea1a7`) |
| Whole sign-off run, top | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks | `release` (`e4ea1a7`) |
| Own checks | all pass | 7 of 7 pass | `release` (`e4ea1a7`) |
| Outline | partition 11,400 to 11,630 um2, top 177,700 to 181,300 um2, about 3:1 | 81.540 x 141.210 um (11,514.3 um2); 755.460 x 237.600 um (179,497.3 um2), 3.18:1 | `release` (`e4ea1a7`) |
| Busy command slots per device port, uniform random addresses, half reads | 94% at `QUEUE_DEPTH` 8 (97% from 16 up) | 96.55% lowest of 16 ports (model: 96.69%) | `release` (`e4ea1a7`) |
| Testbench at both levels | every run passes | 12 of 12 runs; gate level 24 of 24 at each level | `release` (`e4ea1a7`) |
| Coverage, mutants (partition) | 90% of lines and branches; 85% and 70% caught | 99.3%, 99.4%; 100%, 100% | `release` (`e4ea1a7`) |
| Coverage, mutants (top) | as above | 99.5%, 98.1%; 96.7%, 95% | `release` (`e4ea1a7`) |
| Partition cells | 26,000 estimated (30,000 in the corrected plan), at most 78,000 synthesized | 30,037 synthesized, 36,540 placed instances with taps | `release` (`e4ea1a7`) |
| Top cells (own logic) | 17,000 estimated (41,000 in the corrected plan), at most 51,000 synthesized | 41,239 synthesized, 99,855 placed instances with taps and macros | `release` (`e4ea1a7`) |
| Partition setup at SS 0.63 V 100 C, 5% OCV, routed | no violation in either mode | +56.0 ps func, +692.5 ps shift | `release` (`e4ea1a7`) |
| Partition hold at SS and FF, routed | no violation in either mode | +8.6 ps | `release` (`e4ea1a7`) |
| Top setup at SS, routed | no violation in either mode | +41.7 ps func, +220.4 ps shift (sign-off); +49.3 ps in the flow | `release` (`e4ea1a7`) |
| Top hold at SS and FF, routed | no violation in either mode | +6.4 ps at FF, +12.4 ps at TT, +19.7 ps at SS (sign-off); +6.3 ps in the flow | `release` (`e4ea1a7`) |
| Flat timing across both levels, both modes | no violation | setup +47.3 ps at SS (inside a partition), hold +3.9 ps at FF; +15.9 ps hold across a partition's edge | `release` (`e4ea1a7`) |
| Partition utilization | 58% | 58.0% placed | `release` (`e4ea1a7`) |
| Channels between partitions | at most 12 um | 11.772 um | `release` (`e4ea1a7`) |
| M7 tracks left to the chip | a third | 33.58% | `release` (`e4ea1a7`) |
| ck_core insertion across both levels, skew outside groups (`aclk` included) | at most 600 ps, 100 ps | 508.9 ps, 71.5 ps at SS; 318.0 ps, 40.5 ps at FF | `release` (`e4ea1a7`) |
| rclk insertion and skew | 350 ps, 80 ps | at most 111.1 ps at SS; 3.9 ps in the partition | `release` (`e4ea1a7`) |
| Scheduled offsets, measured after routing | within 20 ps of plan, at most 150 ps | issue +39.9 ps at SS and +21.9 ps at FF (plan +40, +20); SRAMs -62.2 and -37.0 ps (plan -65, -40) | `release` (`e4ea1a7`) |
| Hold buffers | under 8% (partition), 10% (top) | 2.08%, 7.62% of cell area | `release` (`e4ea1a7`) |
| SLVT share | at most 28% | 0.7% partition, 2.9% top | `release` (`e4ea1a7`) |
| Static IR drop (each SRAM at about 7.5 mW, its model's own power plus the configured 2 mW; the specification counts 2 mW) | 1% partition, 2% top, 3% a rail | 0.35% partition; top 0.99% (VDD) and 1.03% (VSS); 1.34% and 1.34% a rail | `release` (`e4ea1a7`) |
| Power at the sign-off's workload | none set | 17.7 mW partition, 413.6 mW (partitions included) top | `release` (`e4ea1a7`) |
| DRC, LVS | no error beyond a stock block's | partition pass, pass; top pass, pass | `release` (`e4ea1a7`) |
| Scan chains | at most 600 flops, one clock each | longest 405 (partition), 471 (top); the shift simulation passes through all 28 and 256 | `release` (`e4ea1a7`) |
| Hand-off views | ports as the netlist; partition view within 10 ps of flat timing | 20 of 20 checks pass; at most 5.9 ps (setup at SS) and 2.9 ps elsewhere, SS, TT and FF in both modes | `release` (`e4ea1a7`) |

Run `closure` (commit `db04abc`) had signed off the design before the client
write data was registered: SIGNOFF PASS at both levels, with 3.7 ps of setup
at the top (`runs/2026-12-21-closure.rst`).

## What is closed and what is open

Closed:
- release 1.0 (commit `e4ea1a7`, run `release`): the whole sign-off of both
  levels with the release bars from a clean checkout, with every own check
  passing: scan shift through every chain, known outputs after reset,
  and the floorplan (frozen outlines, area goals, 3:1), clock (insertion,
  skew, scheduled offsets and the `aclk` and partition balances after
  routing), cell and IR targets;
- the top's thin setup margin, fixed at its cause: the client write data is
  registered ahead of the staging SRAMs, and the client inputs' hold is
  repaired on the routed wires rather than before routing (commits `b28d2c6`
  and `a51d2f9`; the reason is in `runs/2026-12-21-closure.rst`);
- the specification (`doc/plan.rst`, with the frozen outlines and the size
  corrected from the cell census), the interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`), the skew schedule of both levels
  (`doc/skew_schedule.rst`, its measured table from the clock check) and the
  integration notes (`doc/integration.rst`);
- the reference model and its 154 tests, and the two Murphi models with their
  counterexamples (`make model`);
- the RTL of both levels and the self-checking testbench of 12 runs, passing
  at both levels and at gate level, with coverage and mutants in CI;
- constraints by mode, synthesis, floorplan, pins, power grid, scan, placement,
  clock trees, skew schedule, routing, ECO, GDS and views of both levels, and
  flat timing across both levels;
- the hand-off (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF and SDC by mode of both levels with a manifest, and its view checks,
  at every corner in both modes, built from the signed-off databases of run
  `release`;
- the closure findings on the top's margins, the hold cells, `aclk`, the
  sizes and the SRAM power, each answered in `runs/2026-12-21-closure.rst`.

Open:
- nothing is pending: `signoff/pending` lists nothing. What the checks
  leave out is listed below and in the integration notes' "What was run".

Known weaknesses:
- the top's hold at FF is thin and rests on the ECO's margins, found by
  flat timing: +6.4 ps at sign-off (a scan shift path between the AXI4-Lite
  registers) and +3.9 ps in flat timing (from `cl6_req_addr[14]` into the
  port's command register);
- after routing the `aclk` registers lie 46.7 ps after the top's mean at SS,
  where the flow balanced them to -0.1 ps on the clock tree's estimate; the
  joint skew, 71.5 ps, is within the target;
- the workload figure (96.55%) rests on 4,000 measured cycles; the model gives
  96.69% over 150,000;
- two surviving mutants of the top's draw are not visible at its ports, one
  proved so and one under the PHY contract's read latency
  (`runs/2026-12-20-top-routed.rst`);
- every figure through an SRAM rests on the kit's typical SRAM view with a
  10% derate, so it is an estimate;
- the sign-off's DRC runs the kit's deck on a sample of each die's windows
  (36 of 135 in the partition, 365 of 1,824 at the top), and does not judge
  the markers of 11 and 13 rules that stock blocks break too (run
  `release`).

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
| `make channel`, `make top` | each level through routing, GDS and views; `make top` also runs flat timing |
| `make signoff` | both levels from synthesis to GDS, the sign-off command on each with `--record` (the top laid out while the partition's run goes on), and the project's own checks |
| `make release` | the release run: `make signoff` with `--release` at both levels, which compares its figures with the committed record of an earlier `make signoff`, then `make handoff` |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with their manifest and view checks |
| `make size-census`, `make hold-census-top` | cells by unit and kind, and the top's hold cells by the ends they pad |
| `make own-checks` | the project's own checks alone, on what `build/` holds |
| `make picture-channel`, `make picture-top` | the placed layout pictures |
| `make` | every layout result of both levels |

Results go to `build/`. A stage runs again only when the content of one of its
inputs changes. Every layout tool runs on 8 threads, so that runs repeat
exactly.
