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

The routed top of run `closure`: the eight partitions along the south edge,
the SRAM band with each client port's logic between its staging and reorder
SRAM, and the client strip on the north edge (supply straps and the chip's M7
tracks left out). The partition is drawn in `doc/images/qdrc_channel_routed.png`.

The chip team's guide is `doc/integration.rst`. The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the
skew schedule in `doc/skew_schedule.rst`. The tools that each step uses are
named in `tools/README.rst`.

## Status

Both levels are **signed off**. Run `closure` built them from synthesis with
`make signoff` in a clean clone at commit `db04abc`, with an empty `build/`:
the sign-off command gave SIGNOFF PASS for `qdrc_channel` (27 checks) and for
`kinnow_qdrc` (29 checks), and the project's own checks passed, 7 of 7
(`runs/2026-12-21-closure.rst`). The RTL is frozen at commit `57094e5`.
Release 1.0, whose run adds `signoff run --release` at both levels and the
hand-off views from its databases, has not been made yet.
Each figure below names its run and commit; `runs/README.rst` lists every run.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Whole sign-off run, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `closure` (`db04abc`) |
| Whole sign-off run, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `closure` (`db04abc`) |
| Own checks | all pass | 7 of 7 pass | `closure` (`db04abc`) |
| Outline | partition 11,400 to 11,630 um2, top 177,700 to 181,300 um2, about 3:1 | 81.540 x 141.210 um (11,514.3 um2); 755.460 x 237.600 um (179,497.3 um2), 3.18:1 | `closure` (`db04abc`) |
| Busy command slots per device port, uniform random addresses, half reads | 94% at `QUEUE_DEPTH` 8 (97% from 16 up) | 96.55% lowest of 16 ports (model: 96.69%) | `closure` (`db04abc`) |
| Testbench at both levels | every run passes | 12 of 12 runs; gate level 24 of 24 at each level | `closure` (`db04abc`) |
| Coverage, mutants (partition) | 90% of lines and branches; 85% and 70% caught | 99.3%, 99.4%; 100%, 100% | `closure` (`db04abc`) |
| Coverage, mutants (top) | as above | 99.5%, 98.1%; 96.7%, 95% | `closure` (`db04abc`) |
| Partition cells | 26,000 estimated (30,000 in the corrected plan), at most 78,000 synthesized | 30,037 synthesized, 36,540 placed instances with taps | `closure` (`db04abc`) |
| Top cells (own logic) | 17,000 estimated (39,000 in the corrected plan), at most 51,000 synthesized | 39,144 synthesized, 98,433 placed instances with taps and macros | `closure` (`db04abc`) |
| Partition setup at SS 0.63 V 100 C, 5% OCV, routed | no violation in either mode | +56.0 ps func, +692.5 ps shift | `closure` (`db04abc`) |
| Partition hold at SS and FF, routed | no violation in either mode | +8.6 ps | `closure` (`db04abc`) |
| Top setup at SS, routed | no violation in either mode | +3.7 ps func, +218.6 ps shift (sign-off); +9.8 ps in the flow | `closure` (`db04abc`) |
| Top hold at SS and FF, routed | no violation in either mode | +7.1 ps at FF, +28.0 ps at SS (sign-off); +7.1 ps in the flow | `closure` (`db04abc`) |
| Flat timing across both levels, both modes | no violation | setup +1.7 ps at SS, hold +7.1 ps at FF; +10.3 ps hold across a partition's edge | `closure` (`db04abc`) |
| Partition utilization | 58% | 58.0% placed | `closure` (`db04abc`) |
| Channels between partitions | at most 12 um | 11.772 um | `closure` (`db04abc`) |
| M7 tracks left to the chip | a third | 33.58% | `closure` (`db04abc`) |
| ck_core insertion across both levels, skew outside groups (`aclk` included) | at most 600 ps, 100 ps | 505.1 ps, 62.8 ps at SS; 314.0 ps, 36.0 ps at FF | `closure` (`db04abc`) |
| rclk insertion and skew | 350 ps, 80 ps | at most 111.0 ps at SS; 3.9 ps in the partition | `closure` (`db04abc`) |
| Scheduled offsets, measured after routing | within 20 ps of plan, at most 150 ps | issue +39.9 ps at SS and +21.9 ps at FF (plan +40, +20); SRAMs -60.8 and -36.3 ps (plan -65, -40) | `closure` (`db04abc`) |
| Hold buffers | under 8% (partition), 10% (top) | 2.08%, 8.54% of cell area | `closure` (`db04abc`) |
| SLVT share | at most 28% | 0.7% partition, 2.2% top | `closure` (`db04abc`) |
| Static IR drop (each SRAM at about 7.5 mW, its model's own power plus the configured 2 mW; the specification counts 2 mW) | 1% partition, 2% top, 3% a rail | 0.35% partition; top 0.99% (VDD) and 1.05% (VSS); 1.34% and 1.36% a rail | `closure` (`db04abc`) |
| Power at the sign-off's workload | none set | 17.7 mW partition, 413.4 mW (partitions included) top | `closure` (`db04abc`) |
| DRC, LVS | no error beyond a stock block's | partition pass, pass; top pass, pass | `closure` (`db04abc`) |
| Scan chains | at most 600 flops, one clock each | longest 405 (partition), 438 (top); the shift simulation passes through all 28 and 256 | `closure` (`db04abc`) |
| Hand-off views | ports as the netlist; partition view within 10 ps of flat timing | 10 of 10 checks pass; at most 6.1 ps (setup, SS) and 2.1 ps (hold, FF) | `handoff-trial` (`f3a039a`) |

The routed layouts of run `closure` are byte for byte those of runs
`channel-resized` and `top-grid` (DEF, netlist, parasitics, timing views; the
GDS differ only in timestamps). Commits after `db04abc` change no input of
the layout or of the sign-off: they add reports, the hand-off, documents and
a GDS writer without timestamps.

## What is closed and what is open

Closed:
- the whole sign-off of both levels from a clean checkout at one commit
  (run `closure`), with every own check passing: scan shift through every
  chain, known outputs after reset, and the floorplan (frozen outlines, area
  goals, 3:1), clock (insertion, skew, scheduled offsets and the `aclk` and
  partition balances after routing), cell and IR targets;
- the specification (`doc/plan.rst`, with the frozen outlines and the size
  corrected from the cell census), the interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`), the skew schedule of both levels
  (`doc/skew_schedule.rst`, its measured table from the clock check) and the
  integration notes (`doc/integration.rst`);
- the reference model and its 154 tests, and the two Murphi models with their
  counterexamples (`make model`);
- the RTL of both levels, frozen, and the self-checking testbench of 12 runs,
  passing at both levels and at gate level, with coverage and mutants in CI;
- constraints by mode, synthesis, floorplan, pins, power grid, scan, placement,
  clock trees, skew schedule, routing, ECO, GDS and views of both levels, and
  flat timing across both levels;
- the hand-off (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF and SDC by mode of both levels with a manifest, and its view checks,
  which passed on the layout of run `closure` (run `handoff-trial`);
- the findings on the thin top margins, the hold cells, `aclk`, the sizes and
  the SRAM power, each answered in `runs/2026-12-21-closure.rst`.

Open:
- release 1.0: `make signoff` at the release commit with `signoff run
  --release` at both levels, and `make handoff` from its databases;
- the fix of the top's thin setup margin at its cause. A port register in
  front of the staging SRAMs together with 20 ps less hold repair on the
  client inputs before routing gave +41.7 ps setup and +6.4 ps hold in
  sign-off's slack check and 11,627 hold cells (7.62%) in a trial on a branch
  (run `margin-trial`); it is not in the design, and taking it in needs a new
  whole run of both levels.
- `signoff/pending` lists nothing.

Known weaknesses:
- the top's setup at SS has 3.7 ps left at sign-off (1.7 ps in flat timing),
  on client write data into the staging SRAMs, which are clocked 120 ps ahead
  of the port reference at SS and padded for the SRAM's 50 ps of hold at FF;
  the hold repair before routing padded these inputs about 40 ps more than
  the routed design needs. A port register alone moved the worst path to
  another client input at +7.2 ps and raised the hold cells to 9.41% (run
  `port-register-trial`); with 20 ps less hold repair before routing as well,
  the trial reached +41.7 ps (run `margin-trial`), not yet in the design;
- the top's hold at FF rests on ECO margins at the client inputs and the
  staging SRAMs, found by flat timing;
- the workload figure (96.55%) rests on 4,000 measured cycles; the model gives
  96.69% over 150,000;
- two surviving mutants of the top's draw are not visible at its ports, one
  proved so and one under the PHY contract's read latency
  (`runs/2026-12-20-top-routed.rst`);
- every figure through an SRAM rests on the kit's typical SRAM view with a
  10% derate, so it is an estimate.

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
| `make release` | the release run: `make signoff` with `--release` at both levels, then `make handoff` |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with their manifest and view checks |
| `make size-census`, `make hold-census-top` | cells by unit and kind, and the top's hold cells by the ends they pad |
| `make own-checks` | the project's own checks alone, on what `build/` holds |
| `make picture-channel`, `make picture-top` | the placed layout pictures |
| `make` | every layout result of both levels |

Results go to `build/`. A stage runs again only when the content of one of its
inputs changes. Every layout tool runs on 8 threads, so that runs repeat
exactly.
