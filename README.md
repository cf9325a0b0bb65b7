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

The routed top at commit `9dac733` (run `reset-lead`): the eight partitions
along the south edge, the SRAM band with each client port's logic between its
staging and reorder SRAM, and the client strip on the north edge (supply
straps and the chip's M7 tracks left out), drawn by `make routed-picture-top`
at 4,000 px and scaled down. The partition is drawn in
`doc/images/qdrc_channel_routed.png`.

The chip team's guide is `doc/integration.rst`. The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the
skew schedule in `doc/skew_schedule.rst`. The tools that each step uses are
named in `tools/README.rst`.

## Status

**Release 1.0 is commit `e4ea1a7`.** The head adds two core reset repairs.
Client ready and response valid are 0 at every `ck_core` edge more than two
cycles after `core_rst_n` falls (commits `b1b5001` and `0261831`). The
stretched core reset now starts two cycles after the synchronized one, so the
AXI4-Lite readies, last high at E3 or E4, close before any register behind
them is in reset (commit `6c1ee70`). Run `reset-lead` signed the design at
`9dac733` off at both levels with `make signoff`, and every check of the
project's own passes. No release run has been made of it, so it is not a
release.

Run `reset-lead`: `make signoff` in a clean clone at `9dac733`, on the build
of the trial `lead-trial`, which had synthesized and laid out the top again
from the same inputs (every layout stage's inputs matched, so none ran
again), ran flat timing, the sign-off command with `--record` on each
level and the project's own checks, and then `make handoff`. The sign-off
command gave SIGNOFF PASS for `qdrc_channel` (27 checks) and for
`kinnow_qdrc` (29 checks); the record check does not compare in a recording
run. The own checks passed, 7 of 7, and the hand-off's checks 20 of 20
(`runs/2026-12-23-reset-lead.rst`). Every figure below comes from run
`reset-lead`.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Whole sign-off run, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `reset-lead` (`9dac733`) |
| Whole sign-off run, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `reset-lead` (`9dac733`) |
| Own checks | all pass | 7 of 7 pass | `reset-lead` (`9dac733`) |
| Client ports after `core_rst_n` falls | ready and response valid 0 at every edge more than two cycles later | 0 from E3 in ten pulses at 10% to 90% of a cycle (`reset_fall`) | `reset-lead` (`9dac733`) |
| AXI4-Lite readies after `core_rst_n` falls | no ready high at an `aclk` edge at which the logic behind it is in reset | last high at E3 or E4 (5 edges in ten pulses); PHY outputs stopped from E7, so the logic is in reset from E5 at the earliest (`reset_fall`) | `reset-lead` (`9dac733`) |
| Outline | partition 11,400 to 11,630 um2, top 177,700 to 181,300 um2, about 3:1 | 81.540 x 141.210 um (11,514.3 um2); 755.460 x 237.600 um (179,497.3 um2), 3.18:1 | `reset-lead` (`9dac733`) |
| Busy command slots per device port, uniform random addresses, half reads | 94% at `QUEUE_DEPTH` 8 (97% from 16 up) | 96.55% lowest of 16 ports (model: 96.69%) | `reset-lead` (`9dac733`) |
| Testbench at both levels | every run passes | 12 of 12 runs; gate level 24 of 24 at each level | `reset-lead` (`9dac733`) |
| Coverage, mutants (partition) | 90% of lines and branches; 85% and 70% caught | 99.3%, 99.4%; 100%, 100% | `reset-lead` (`9dac733`) |
| Coverage, mutants (top) | as above | 99.5%, 98.1%; 96.7%, 100% | `reset-lead` (`9dac733`) |
| Partition cells | 26,000 estimated (30,000 in the corrected plan), at most 78,000 synthesized | 30,037 synthesized, 36,540 placed instances with taps | `reset-lead` (`9dac733`) |
| Top cells (own logic) | 17,000 estimated (41,000 in the corrected plan), at most 51,000 synthesized | 40,692 synthesized, 101,231 placed instances with taps and macros | `reset-lead` (`9dac733`) |
| Partition setup at SS 0.63 V 100 C, 5% OCV, routed | no violation in either mode | +56.0 ps func, +692.5 ps shift | `reset-lead` (`9dac733`) |
| Partition hold at SS and FF, routed | no violation in either mode | +8.6 ps | `reset-lead` (`9dac733`) |
| Top setup at SS, routed | no violation in either mode | +12.2 ps func, +281.8 ps shift (sign-off); +21.5 ps in the flow | `reset-lead` (`9dac733`) |
| Top hold at SS and FF, routed | no violation in either mode | +5.9 ps at FF, +16.3 ps at TT, +24.0 ps at SS (sign-off); +5.8 ps in the flow | `reset-lead` (`9dac733`) |
| Flat timing across both levels, both modes | no violation | setup +24.7 ps at SS, hold +2.9 ps at FF; +21.5 ps hold across a partition's edge | `reset-lead` (`9dac733`) |
| Partition utilization | 58% | 58.0% placed | `reset-lead` (`9dac733`) |
| Channels between partitions | at most 12 um | 11.772 um | `reset-lead` (`9dac733`) |
| M7 tracks left to the chip | a third | 33.58% | `reset-lead` (`9dac733`) |
| ck_core insertion across both levels, skew outside groups (`aclk` included) | at most 600 ps, 100 ps | 509.4 ps, 56.8 ps at SS; 317.1 ps, 49.3 ps at FF | `reset-lead` (`9dac733`) |
| rclk insertion and skew | 350 ps, 80 ps | at most 111.1 ps at SS; 2.7 ps across the partition's capture registers | `reset-lead` (`9dac733`) |
| Scheduled offsets, measured after routing | within 20 ps of plan, at most 150 ps | issue +39.9 ps at SS and +21.9 ps at FF (plan +40, +20); SRAMs -53.7 and -31.3 ps (plan -65, -40) | `reset-lead` (`9dac733`) |
| Hold buffers | under 8% (partition), 10% (top) | 2.08%, 7.25% of cell area | `reset-lead` (`9dac733`) |
| SLVT share | at most 28% | 0.7% partition, 3.1% top | `reset-lead` (`9dac733`) |
| Static IR drop (each SRAM at about 7.5 mW, its model's own power plus the configured 2 mW; the specification counts 2 mW) | 1% partition, 2% top, 3% a rail | 0.35% partition; top 1.10% (VDD) and 0.97% (VSS); 1.45% and 1.28% a rail | `reset-lead` (`9dac733`) |
| Power at the sign-off's workload | none set | 17.7 mW partition, 414.4 mW (partitions included) top | `reset-lead` (`9dac733`) |
| DRC, LVS | no error beyond a stock block's | partition pass, pass; top pass, pass | `reset-lead` (`9dac733`) |
| Scan chains | at most 600 flops, one clock each | longest 405 (partition), 471 (top); the shift simulation passes through all 28 and 256 | `reset-lead` (`9dac733`) |
| Hand-off views | ports as the netlist; partition view within 10 ps of flat timing | 20 of 20 checks pass; at most 5.9 ps (setup at SS) and 3.2 ps elsewhere, SS, TT and FF in both modes | `reset-lead` (`9dac733`) |

Run `release` (commit `e4ea1a7`) made release 1.0 with the release bars
before the core reset repair: SIGNOFF PASS at both levels, with +41.7 ps of
setup and +6.4 ps of hold at the top (`runs/2026-12-21-release.rst`).

## What is closed and what is open

Closed:
- the AXI4-Lite readies after `core_rst_n` falls (commit `6c1ee70`, run
  `reset-lead`): the stretched core reset starts two cycles after the
  synchronized one, so every ready, last sampled high at E3 or E4, closes
  before the logic behind it is in reset; the testbench's `reset_fall` judges
  the readies against the edge at which the PHY outputs show the reset and
  fails on the design before the repair (commit `b26e9cd`); the whole sign-off
  of both levels with every own check passing, and the hand-off rebuilt from
  its databases (`runs/2026-12-23-reset-lead.rst`);
- the documents' figures for the replay's waits, which count from the later
  of the stop and the last access, and for when a clear has failed, at the
  60th edge after it leaves the PHY port (commit `6f7c5e5`);
- the client ports' core reset repair (commits `b1b5001` and `0261831`, run `core-reset`):
  client ready and response valid are gated at the pins by the early and the
  stretched core reset, so they are 0 at every `ck_core` edge more than two
  cycles after `core_rst_n` falls, for any pulse width;
- the testbench's checks of the ports while `core_rst_n` falls (`reset_fall`,
  commit `0c7599e`), which fail on the design before the repair, and of a
  staging pool run empty on every port (commit `320d088`), which catches a
  mutant that had survived (`runs/2026-12-22-core-reset.rst`);
- the interface's, specification's and integration notes' figures for the
  resets (minimum pulse widths, when each output falls), the register
  latencies, the PE# clear, requests not yet transferred and reads of a
  channel that becomes fatal (commit `aabfc1a`);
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
  `reset-lead` (its manifest names `9dac733` with `runs/signoff.csv` changed
  by that run's record);
- the closure findings on the top's margins, the hold cells, `aclk`, the
  sizes and the SRAM power, each answered in `runs/2026-12-21-closure.rst`.

Open:
- the head is signed off with `make signoff`, not with a release run (`make
  release`); release 1.0 stays `e4ea1a7`;
- `signoff/pending` lists nothing. What the checks leave out is listed below
  and in the integration notes' "What was run".

Known weaknesses:
- the top's setup at SS is thin: +12.2 ps at sign-off, from `cl12_rsp_ready`
  into the port's registered response valid, where about 200 ps of the path
  are hold cells that pad the client input for the ECO's 8 ps of extra hold
  (run `release` had +41.7 ps on the same kind of path);
- the top's hold at FF is thin and rests on the ECO's margins: +5.9 ps at
  sign-off (AXI4-Lite write data into its register) and +2.9 ps in flat
  timing (`cl12_rsp_ready` into its response tag), which missed by 0.1 ps
  before the ECO's input margin went from 5 to 8 ps;
- after routing the `aclk` registers lie 22.9 ps after the top's mean at SS;
  the joint skew, 56.8 ps, is within the target;
- no test drives a channel fatal by `RETURN_TIMEOUT`; only the failed-clear
  and repeated-replay routes are tested;
- the simulator misses a `ck_core` edge in one process when another resumes
  from a delay on that edge and then waits on `ck_core`; `reset_fall` starts
  its checks from the fall itself to avoid it;
- the workload figure (96.55%) rests on 4,000 measured cycles; the model gives
  96.69% over 150,000;
- one mutant of the top's draw survives, not visible at its ports under the
  PHY contract's read latency (`runs/2026-12-20-top-routed.rst`); the other
  known survivor, proved invisible, was set aside by the sign-off's rule in
  run `reset-lead`;
- `reset_fall`'s errors for PHY outputs stopping later than E7, or not at
  all, did not fire in any run, and no faulty design was built to make them
  fire;
- every figure through an SRAM rests on the kit's typical SRAM view with a
  10% derate, so it is an estimate;
- the sign-off's DRC runs the kit's deck on a sample of each die's windows
  (36 of 135 in the partition, 365 of 1,824 at the top), and does not judge
  the markers of 11 and 14 rules that stock blocks break too (run
  `reset-lead`).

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
