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

![Top level after routing](doc/images/kinnow_qdrc_routed.png)

The picture shows the routed top (run `top-grid`): the eight partitions
along the south edge, the SRAM band with each client port's logic between its
staging and reorder SRAM, and the client strip on the north edge. The supply
straps and the chip's M7 tracks are left out of the drawing.

## Status

The design is **not signed off**. Both levels are routed at full size, with
GDS and views. The partition passes its whole sign-off run. The top, laid out
again on a stronger power grid at commit `609d32f`, finished its whole
sign-off run there: 27 checks passed, and its static drop of 0.99% (VDD) and
1.05% (VSS) is within the top's 2%. The run failed two checks on its setting
alone: `ir` on the pending row of the old drop, which `signoff/pending` still
held at that commit and no longer holds, and `levels`, because the build that
it ran in held no report of the partition's own run. Both passed when run
again (`--only ir,levels`) at commit `5628ab4`, in the project's build, which
holds the partition's passing run on the same GDS. The RTL is frozen at
commit `57094e5`.
Each figure names the run in `runs/` that made it, and each run names its
commit: `fbebfdf` for the partition's run, `609d32f` for the top's run
`top-grid`, `2c54b6d` for the earlier top of run `top-routed`, and `94ff3ca`
for the clean-clone `make signoff`.

| Level | Last whole sign-off run | Verdict |
|---|---|---|
| `qdrc_channel` | `channel-resized`, commit `fbebfdf`; again from a clean clone by `make signoff` at `94ff3ca` | SIGNOFF PASS (26 checks) |
| `kinnow_qdrc` | `top-grid`, commit `609d32f` | SIGNOFF FAIL: 27 checks passed; `ir` failed on its stale pending row (drop 0.99% and 1.05%, limit 2%), `levels` on the partition's report missing from the run's build; both pass in `--only ir,levels` at `5628ab4` (SIGNOFF PARTIAL) |

![Partition after routing](doc/images/qdrc_channel_routed.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Busy command slots per device port, uniform random addresses, half reads | 94% at `QUEUE_DEPTH` 8 (97% from 16 up) | 96.55% lowest of 16 ports (model: 96.69%) | `channel-resized`, `top-routed` |
| Testbench at both levels | every run passes | 12 of 12 runs; gate level 24 of 24 at each level | `channel-resized`, `top-routed` |
| Coverage, mutants (partition) | 90% of lines and branches; 85% and 70% caught | 99.3%, 99.4%; 100%, 100% | `channel-resized` |
| Coverage, mutants (top) | as above | 99.5%, 98.1%; 96.7%, 95% | `top-grid` |
| Partition cells | 26,000 estimated, at most 78,000 synthesized | 30,037 synthesized, 34,735 routed | `first-synthesis`, `channel-resized` |
| Top cells (own logic) | 17,000 estimated, at most 51,000 synthesized | 39,144 synthesized, 77,811 routed | `top-grid` |
| Partition setup at SS 0.63 V 100 C, 5% OCV, routed | no violation in either mode | +56.0 ps func, +692.5 ps shift | `channel-resized` |
| Partition hold at SS and FF, routed | no violation in either mode | +8.6 ps | `channel-resized` |
| Top setup at SS, routed | no violation in either mode | +3.7 ps func, +218.6 ps shift (sign-off); +9.8 ps in the flow | `top-grid` |
| Top hold at SS and FF, routed | no violation in either mode | +7.1 ps at FF, +28.0 ps at SS (sign-off); +7.1 ps in the flow | `top-grid` |
| Flat timing across both levels, both modes | no violation | setup +1.7 ps at SS, hold +7.1 ps at FF; +10.3 ps hold across a partition's edge | `top-grid` |
| Partition utilization | 58% | 58.0% placed, 61.4% routed | `channel-resized` |
| Channels between partitions | at most 12 um | 11.772 um | `top-grid` |
| M7 tracks left to the chip | a third | 33.58% | `top-grid` |
| ck_core insertion across both levels, skew outside groups | at most 600 ps, 100 ps | 505.1 ps, 62.8 ps at SS | `top-grid` |
| rclk insertion and skew | 350 ps, 80 ps | at most 111.0 ps at SS; 3.9 ps in the partition | `channel-resized`, `top-grid` |
| Scheduled offsets | within 20 ps of plan, at most 150 ps | issue +39.9 ps at SS and +21.9 ps at FF (plan +40, +20); SRAMs -60.8 and -36.3 ps (plan -65, -40) | `channel-resized`, `top-grid` |
| Hold buffers | under 8% (partition), 10% (top) | 2.08%, 8.54% of cell area | `channel-resized`, `top-grid` |
| SLVT share | at most 28% | 0.7% partition, 2.2% top | `channel-resized`, `top-grid` |
| Static IR drop (each SRAM at about 7.5 mW, its model's own power plus the configured 2 mW; the specification counts 2 mW) | 1% partition, 2% top, 3% a rail | 0.35% partition; top 0.99% (VDD) and 1.05% (VSS), 4.25% and 4.35% on the first grid; 1.34% and 1.36% a rail | `channel-resized`, `top-grid`, `top-routed` |
| DRC, LVS | no error beyond a stock block's | partition pass, pass; top pass, pass | `channel-resized`, `top-grid` |
| Scan chains | at most 600 flops, one clock each | longest 405 (partition), 438 (top); the shift simulation passes through all 28 and 256 | `top-grid` |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and the skew schedule
  (`doc/skew_schedule.rst`);
- the reference model and its 154 tests, and the two Murphi models with their
  counterexamples and the witness of reads passing reads (`make model`);
- the RTL of both levels, frozen, and the self-checking testbench of 12 runs,
  passing at both levels and at gate level, with coverage and mutants in CI;
- constraints by mode, synthesis, floorplan, pins, power grid, scan, placement,
  clock trees, skew schedule, routing, ECO, GDS and views of both levels;
- flat timing across both levels in both modes at SS and FF;
- the project's own checks (`make own-checks`): scan shift through every
  chain, known outputs after reset, and the floorplan, clock, cell and IR
  targets that the sign-off command does not measure, which all pass (the IR
  targets on the partition's whole run and the top's run at `609d32f`: 1.34%
  on VDD and 1.36% on VSS, against 3% a rail);
- the top's static IR drop: the first grid dropped 4.25% and 4.35% at the
  band's SRAMs (run `top-routed`); the grid of `609d32f`, with denser M5 and
  M6 straps, an M7 pair in every lane and wider SRAM straps, drops 0.99% and
  1.05% (run `top-grid`).

Open:
- a whole sign-off run of the top that passes. The run at `609d32f` failed
  only `ir`, on a pending row that is now removed, and `levels`, which found
  no report of the partition's own run in the build that the run used; every
  other check passed, and those two passed in a run of their own at
  `5628ab4`. A whole run of the top in the build that holds the partition's
  run (as `make signoff` gives) has not been made since.
  `signoff/pending` now lists nothing.

Known weaknesses:
- the workload figure (96.55%) rests on 4,000 measured cycles; the model gives
  96.69% over 150,000;
- the top's own logic is 2.3 times its estimate, and the partition 30,037
  cells against 26,000;
- the top's setup at SS has 3.7 ps left at sign-off (1.7 ps in flat timing),
  on client write data into the staging SRAMs, through the hold cells that
  the SRAMs' early clock calls for;
- the top's hold at FF rests on ECO margins at the client inputs and the
  staging SRAMs, found by flat timing, whose port reference is the mean of
  every register of both levels and lies a few ps earlier at FF than the
  top's own;
- two surviving mutants of the top's draw are not visible at its ports, one
  proved so and one under the PHY contract's read latency
  (`runs/2026-12-20-top-routed.rst`).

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
| `make signoff` | both levels from synthesis to GDS, the sign-off command on each with `--record`, and the project's own checks |
| `make own-checks` | the project's own checks alone, on what `build/` holds |
| `make picture-channel`, `make picture-top` | the placed layout pictures |
| `make` | every layout result of both levels |

Results go to `build/`. A stage runs again only when the content of one of its
inputs changes. Every layout tool runs on 8 threads, so that runs repeat
exactly.
