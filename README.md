# abiuret-daq

Production FPGA image of a 32-link detector readout concentrator on a Lattice
ECP5 LFE5U-85F, speed grade 7, CABGA554. The concentrator trains 32 LVDS
links from four front-end boards, extends every chip's timestamp to 48 bits,
merges the 32 streams into one stream ordered by time at 75 MHz, buffers it in
a 2M x 36 synchronous SRAM and sends it to a readout PC in CRC-checked blocks
over a 32-bit USB FIFO bridge. All RTL is SystemVerilog, built with yosys
(`read_slang`) and nextpnr-ecp5.

## Release 1.2

Release 1.2 is commit `7313fff`. `runs/release-1.2-gate.md` records its
`make release` run from a clean checkout with an empty build folder and
HOME, which passed every target in 119 minutes. Its RTL, constraints and
netlist are those of `1f3736e` (`runs/release-1.2.md`), and its release
gate gives each seed one verdict: a seed passes when nextpnr meets every
clock on it and hold, crossings, start and flags all pass on it, and the
committed seed and at least one other seed must pass. Release 1.2 keeps the
pins, I/O standards and clock inputs of releases 1.0 and 1.1 and fixes six
faults that a lab can meet with release 1.1:

- no reset cuts a command frame while the command clock runs, and a loss of
  lock keeps the training mask (specification, Command outputs through
  resets);
- the filter settings survive every reset that the design starts by itself,
  and the specification gives the filter decision latency;
- a Release register at `0x0005` reads `0x00010002` (specification,
  Releases);
- a block lost at the bridge is counted, with its loss count or status
  event data, by the next data block delivered whole, and the epoch start
  flag survives every reset;
- a register crossing carries one access at a time, so no late answer is
  taken for a later access, and a bridge reset never starts an access that
  was not sent;
- the bridge flag check runs on every routed seed.

Each fix has a test that fails on release 1.1 (`doc/design_review.rst`,
Release 1.2 fixes). The harnesses of the every-cycle comparisons, the
four-way select's truth tables (`make select-check`) and a Murphi model of
the register crossing are in the repository.

Timing closes by nextpnr's figures: on the release 1.2 netlist the
committed seed 8 and seed 4 meet every clock and pass every routed check
(`runs/release-1.2-gate.md`). The stricter bar of release 1.2, no setup-report
endpoint below 0 ns with the larger of the database's setup and hold
figures, is not met: three attempts recorded in
`runs/pnr-full-thirty-third.md` and `runs/pnr-full-thirty-fourth.md` left
at best 1 and 25 endpoints below 0 ns on one seed, so the seed verdict
decides by nextpnr's figures and the routed checks, and reports every
seed's setup count (known issues 1 and 3).

## Release 1.1

Release 1.1 is commit `ced3200`. Its RTL is that of commit `b5c09a2`, its
flow that of `32bdcea`, which commits seed 8, and it brings the documents up
to date on that design. `runs/release-1.1.md` records its `make release`
run from a clean checkout, which passed every target in 48 minutes, and an
identical run on `32bdcea`. Release 1.1 adds the per-chip channel
mask and energy threshold of the later change, fixes six defects of release
1.0 and keeps release 1.0's pins, I/O standards and clock inputs. Timing
closes: the committed seed 8 and seed 4 meet every clock, so `make
pnr-seeds` passes, and `make signoff-seeds` passes on all four seeds
(`runs/release-1.1.md`, `runs/pnr-full-thirty-second.md`). The margins are small, and seeds 1 to 3
miss (known issue 1).

## Release 1.0

Release 1.0 is commit `7e57833`. Its RTL, constraints and flow are those of
commit `750b6a3`, and it brings the documents up to date on that design.
`runs/release-1.0.md` records its `make release` run from a clean checkout,
which passed every target in 46 minutes. Timing closes: the committed seed
and seeds 2 and 4 meet every clock, so `make pnr-seeds` passes, and `make
signoff-seeds` passes on all four seeds.

An earlier commit, `718a459`, was a release candidate that failed three of
its release targets (`pnr-seeds`, `signoff-seeds` and the netlist smoke
test). `runs/release-1.0-candidate.md` records that run and the cause of
each failure.

The status table gives the figures of release 1.0 from the runs that each
row names: the `make release` run of `runs/release-1.0.md` on `7e57833`, the
full place and route of `runs/pnr-full-twenty-fifth.md` on `750b6a3` (the
same netlist, with identical figures), the units out of context on
`d884325` (`runs/ooc-units.md`, same RTL), and `make test` on `750b6a3`. The
link-side RTL is that of `8ccef0d`, and the flow routes with timing-driven
rip-up.

## Since release 1.0

Release 1.1 adds the later change of the requirements, a channel mask and
an energy threshold for each link (specification, Channel filter), and fixes
six defects that release 1.0 left open:

- a command-domain reset no longer cuts a frame on a command output, and the
  training mask keeps its value through it;
- the bridge flags `rxf_n` and `txe_n` are taken on the falling edge in their
  I/O cells and again in the fabric, with 4.52 ns of setup and hold margin;
- the records lost to a merge reset, or to a joint SRAM and bridge reset, are
  counted in the loss counts;
- the SRAM-side pipeline rules are simulation assertions;
- the decoder bench fails when the `link_ready` edge moves by a cycle;
- `merge_status`, `burst_writer` and `fifo_peaks` share one registered
  request block.

With the filter the design packed into 70.8 % of the logic cells, and at
that density no full run placed and routed every seed. Four units were then
made smaller without changing their behaviour at their ports: the link
decoder (`runs/decoder-area.md`, "Flag and compare trim"), the receiver side
(four-way selects of two LUTs per bit, `rtl/lib/select4.sv`), the
asynchronous FIFO's reset synchronizers (`runs/fifo-area.md`) and the merge
tree (one floor copy for two leaves, `doc/spec/merge.rst`). The design now
has 41,289 LUT4, 6,551 CCU2C, 156 TRELLIS_DPR16X4 and 56,903 flip-flops,
and packs into 58,469 logic cells (69.9 %). Timing fixes followed the
reports of each run: each bridge-domain unit has its own copy of the bridge
reset and the filter read-back RAM a link register of its own (twenty-eighth
run), the filter counters take their visit from the registered request and
the FIFO memories are addressed from the binary pointers again
(twenty-ninth), and the register crossings load their read data whenever
the acknowledge is seen (thirtieth). After the thirty-first run the
crossings load their answer flags the same way and stage the target's
answer, the burst and side FIFOs set their read-side reset copies through a
middle level, and the framer, the sample point and the filter units take
registered flags in front of their widest enables
(`runs/pnr-full-thirty-second.md`). On that netlist seeds 4 and 8 of eight
meet every clock, and seed 8 became the committed seed.

`runs/pnr-full-twenty-sixth.md` to `runs/pnr-full-thirty-second.md` record
the full runs since the filter, and the second status table below gives the
state of release 1.1.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Specification: link and command formats, training, extension, supervision, merge, buffering, blocks, registers, clocks and resets |
| `doc/interface.rst` | Every port with pin, bank and standard, the register map, and the outcome wherever requests meet |
| `doc/pinout.rst` | Pin and bank plan, with the arithmetic of the SRAM spill into the side banks |
| `doc/clock_reset_plan.rst` | The primitive and network of every clock, the synchronizer of every reset, the controlled start |
| `doc/floorplan.rst` | Floorplan regions, their sizes, the placer's behaviour and the measured effect |
| `doc/timing.rst` | External interface budgets with their assumed figures, and the clock-crossing list |
| `doc/design_review.rst` | Review findings, their fixes and the test or run covering each |
| `runs/` | Records of the runs that decided something |

## Building and testing

The test command is `make test`; `.ci/run` installs what it needs
(`scripts/install_tools.sh`) and calls it. It runs each check as its own make
target and ends with a `N passed, M failed` line.

| Target | What it does |
|---|---|
| `make test` | Lint, document checks, decoder growth, pin plan check, unit benches, the four-way select's truth tables, short top-level testbench, routed-check, floorplan, kept-copy, seed-wrapper and release-gate self-tests, planted faults, synthesis, packing and the kept-copy check |
| `make release` | Every full-size target from a clean checkout: synthesis, the four seeds with their bitstreams, the routed checks, `tb-full`, coverage, the netlist smoke test, the four-state run, the training statistics and the Murphi models. Run `scripts/install_tools.sh --full` first |
| `make decoder-growth` | The decoder and the per-side filter units against release 1.0's decoder, at most a tenth more LUT positions and flip-flops (`scripts/flow/decoder_growth.py`) |
| `make synth`, `make pack` | Whole design through `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --pack-only` |
| `make kept-copies` | Every listed group of kept register copies has as many flip-flops after synthesis as it has loaded registers in the elaborated design |
| `make pnr SEED=n`, `make pnr-seeds` | Full place and route with the placement picture and bitstream, and the committed seed with seeds 2 to 4 side by side. nextpnr times the clock targets of `constraints/abiuret.lpf` (`PNR_SETUP_MARGIN_NS` is 0). `make pnr-seeds` reports nextpnr's figures and the setup-report count of every seed without a verdict, and fails only when a seed leaves no summary. router2 runs with timing-driven rip-up (`PNR_ROUTER_OPTIONS`); a seed whose rip-up stalls or gives up is placed and routed again without it (`scripts/flow/route_seed.sh`, `doc/floorplan.rst`) |
| `make signoff-seeds` | Hold, clock-crossing, controlled-start and bridge flag checks on every routed seed, then one verdict for each seed (`scripts/flow/seed_verdict.py`). A seed passes when nextpnr meets every clock on it and all four checks pass on it, and the committed seed and at least one of seeds 2 to 4 must pass. The setup-report count is only reported (`PNR_SETUP_RULE=reported`) |
| `make setup-report SEED=n` | Every setup endpoint of a routed seed within `SETUP_MARGIN_NS` (1 ns) of failing, grouped by launching and capturing unit, with the worst paths of each group |
| `make ooc UNIT=name UNIT_MHZ=f`, `make ooc-units` | One unit, or every timed unit, out of context a third above its clock |
| `make model`, `make model-breaks` | Murphi models of the merge and of the register crossing (needs `rumur`), and the crossing model against five planted breaks |
| `make training-stats` | Sample-point statistics over 1,024 trainings at three tap steps |
| `make tb-full`, `make tb-coverage` | Full-length testbench runs and line coverage |
| `make fourstate`, `make netlist-smoke` | Four-state Icarus run of the core, and the top-level bench on the synthesized netlist |

`tests/unit/decoder/every_cycle/run.sh` and `tests/unit/merge/every_cycle/run.sh`
compare the link decoder, with random filter settings, and the merge tree
with those of an earlier commit in every cycle (`runs/comparison-harnesses.md`).
`tests/unit/decoder/lockstep/run.sh` runs the link decoder beside the decoder
of an earlier commit (`--reference`, by default `cd4054a`) on random input
and compares what both write and show. It needs the repository's history and
is not part of `make test`; `runs/decoder-area.md` records its runs.

`build/` holds every generated file. Stages are cached by the content of their
inputs, so `build/` may be a link to a cache folder.

## Status of release 1.0

| Requirement | State | Evidence |
|---|---|---|
| Every pair trained by a tap sweep, sample point at the centre of the longest error-free run, word boundary from the pattern | Met in simulation | Receiver unit bench, `tb-short` and `tb-full`: every RTL training equals the bit-exact model in counts, period, tap and slip, 1,213 of 1,213 in `tb-short` (`make test` on `750b6a3`) and 480 of 480 in `tb-full` (`runs/release-checks-c64db13.md`) |
| At least 95 % of sample points within two taps of the eye centre, misses printed | Met in the model | 1,024 of 1,024 at 25 ps a tap, 1,007 of 1,024 (98.3 %) at 22 ps with the misses printed, 1,024 of 1,024 at 28 ps (`runs/release-1.0.md`) |
| Full retrain of 32 links within 5 ms | Met in simulation | 1.287 to 1.291 ms for each of the nine retrains after the first training at full dwell (`training_retrains`, `runs/release-checks-c64db13.md`) |
| Same word phase at every power-up | Met in simulation and in the routed start check | `word_phase_power_up` (four power-ups, each link's slip equal after the release cycle is taken out) in `tb-short`; the 38 start pins change within 1.140 to 1.463 ns of each other, against 5 ns, on the four routed seeds (`runs/pnr-full-twenty-fifth.md`) |
| 48-bit extension, epoch switch at the SYNC acknowledge | Met in simulation | Decoder unit benches; `dead_link_returns` (5.41 s step) and `quiet_pair` (two 25 h steps) at top level |
| Output never decreases, ties by chip, quiet markers advance the others | Met in simulation | Merge unit bench, Murphi models (`runs/model-checking.md`), every top-level scenario |
| 1,000-hit burst on every link without loss, 60 M/s at the merge output | Met in simulation | `burst_rate` at full dwell: 62.5 M records/s over 400 us, no required record missing (`runs/release-checks-c64db13.md`); `burst_all`, `burst_latest` in `tb-short`, link FIFO peak 1,105 of 2,048 entries on the latest link (`make test` on `750b6a3`) |
| 16 M hits/s sustained without loss | Met in a 21 ms run | `sustained_rate`: 338,489 hits in 21 ms, link FIFO peak 2 of 2,048, burst FIFO 31 of 4,096, SRAM 517 and 518 records after each 10 ms (`runs/release-checks-c64db13.md`) |
| 50 ms host stall at 16 M hits/s without loss | Met in simulation | `host_stall`: SRAM peak 799,931 of 1,048,576 records, every record delivered (`runs/release-checks-c64db13.md`) |
| A dead link leaves the merge within 10 us | Met in simulation | Longest merge stall 0.63 us after a stuck input in `stuck_inputs` (`make test` on `750b6a3`) |
| Reference loss holds the output with a flag, links retrain on return | Met in simulation | `reference_loss`, `word_clock_restart`, `bridge_clock_loss` in `tb-short`; `reference_loss_full` with a 40 ms backlog (`runs/release-checks-c64db13.md`) |
| SYNC on all four outputs in one reference cycle | Met in simulation | `tests/unit/decoder/command_tb.sv` |
| Record order, count and block CRCs checked against the reference model on every run | Met | Every top-level scenario; a planted swap and a planted bit flip are caught |
| Each domain's reset alone, in mid-traffic, with an access in the first cycle after it | Met in simulation | `reset_each_domain`, `command_reset_training`, `word_clock_restart`, `bridge_reset`, `register_resets` in `tb-short` |
| Buffer high-water marks as registers cleared on read | Met | Link FIFO, burst FIFO and SRAM peak registers (`doc/interface.rst`), read in `burst_latest`, `sustained_rate` and `host_stall` |
| Whole design synthesizes, packs, routes and packs into a bitstream | Met on four seeds of four | Every seed routes at 68.6 % of the logic cells (57,410 `TRELLIS_COMB`, 56,340 flip-flops) and packs into a bitstream; seeds 1, 2 and 4 in 57 to 72 router2 iterations with rip-up, seed 3 in 118 without it after its rip-up stalled (`runs/release-1.0.md`) |
| Every clock meets its target, hold too, on the committed seed and one of three others | Met on seeds 1, 2 and 4 | Seed 1: word 101.9 and 105.3 MHz against 100, merge 81.5 against 75, SRAM 134.4 against 125, bridge 117.2 against 100, command 68.6 against 50. Seeds 2 and 4 meet every clock too (lowest: word right 100.6, merge 81.2, SRAM 131.4, bridge 114.3). Seed 3 misses the right word (90.4), merge (73.1) and SRAM (117.5) clocks. Hold is shown by the routed check in the next row, because nextpnr 0.11.1 missed a planted hold violation (`runs/release-1.0.md`, commit `7e57833`) |
| Hold, clock crossings and controlled start on the routed seeds | Met on four seeds of four | Hold passes with 0.383 ns, no crossing is over its limit or unclassified, and the 38 start pins change within 1.140 to 1.463 ns of each other against 5 ns (`runs/release-1.0.md`) |
| Each unit about a third faster than its clock out of context | Met for 12 of 12 units | The closest is `register_hub` at 145.9 MHz against 133.3, and `receiver_side` reaches 148.0 (`runs/ooc-units.md`, commit `d884325`) |
| Every port has its pin and I/O standard on the frozen plan | Met | `make pinout-check`, `make interface-check` |
| 90 % line coverage over the short set | Met | 95.7 %, 3,038 of 3,175 lines (`runs/release-1.0.md`) |
| No unknown control output after reset (four-state Icarus run) | Met | No unknown on any control output of the unmodified core, planted fault caught (`runs/release-1.0.md`) |
| Smoke test on the synthesized netlist | Met | `traffic_steady` passes on the netlist of the current design and a planted stuck data bit is caught (`runs/release-1.0.md`) |
| Merge protocol and pipeline model-checked | Met | Both models pass in `make model` (`runs/release-1.0.md`, `runs/model-checking.md`) |
| Planted faults caught by CI | Met | 3 of 3 rows of `tests/mutation/table.tsv` caught in every `make test`; a surviving row fails the run |
| Later change: per-chip channel mask and energy threshold | Not started | |

## Status of release 1.1

The rows below give the requirements that release 1.1 changes, from the
runs that each row names. `b5c09a2`, `32bdcea` and the release commit
`ced3200` have the same RTL, and the last two the same flow. Every other
requirement is as in release
1.0.

| Requirement | State | Evidence |
|---|---|---|
| Per-chip channel mask and energy threshold over the register bus, reset passes every hit, exact drop rule | Met in simulation | Decoder bench `filter_random`, `filter_all_masked`, `filter_edges`, bench `link_filters_tb`, and `filter_thresholds`, `filter_change_mid_traffic`, `filter_word_reset` in `tb-short` (`make test`, see below) |
| A fully masked link neither stalls the merge nor goes down | Met in simulation | `filter_masked_link`: link 3 masked through a 1,000-hit burst on every link, longest merge stall 0.96 us against 10 us (`tb-short` on `b5c09a2`), link up throughout, no link-down event |
| Filtered hits counted per link, saturating, cleared on read | Met in simulation | `link_filters_tb` (reads at every offset from a drop, saturation, reset) and the counter checks of every filter scenario |
| Filtering at full dwell on every link | Met in simulation | `filter_full` in `tb-full`; `tb-full` passes 6 of 6 (`make release` on `ced3200`, `runs/release-1.1.md`) |
| Decoder growth at most a tenth | Met | Decoder 454 to 460 LUT positions (+1.3 %), 448 to 439 flip-flops (-2.0 %); 32 decoders and both filter units +5.6 % and +6.5 % (`make decoder-growth` on `32bdcea`). The whole design has 915 LUT positions and 318 flip-flops more than release 1.0 (`make synth` on `b5c09a2`) |
| Filter off the decoder's critical path, each unit a third above its clock | Met out of context for 13 of 13 units | `link_decoder` 211.1 MHz and `link_filters` 176.4 MHz against 133.3; the closest is `register_hub` at 145.9 against 133.3 (`runs/ooc-units.md`, RTL of `b5c09a2`) |
| 90 % line coverage over the short set | Met | 96.4 %, 3,231 of 3,353 lines (`make release` on `ced3200`, `runs/release-1.1.md`) |
| Pins, I/O standards and clock inputs unchanged | Met | The pin and I/O lines of `constraints/abiuret.lpf` equal release 1.0's, `make pinout-check` |
| Every clock meets its target, hold too, on the committed seed and one of three others | Met on seeds 8 and 4 | Seed 8: word 103.0 and 101.4 MHz against 100, merge 84.2 against 75, SRAM 125.1 against 125, bridge 105.6 against 100, command 62.4 against 50. Seed 4: word 107.5 and 106.2, merge 86.0, SRAM 126.2, bridge 110.1. Seed 2 misses the left word (99.5) and SRAM (123.4) clocks, seed 3 four clocks. Hold is shown by the routed check in the next row (`runs/pnr-full-thirty-second.md`, `runs/release-1.1.md`) |
| Hold, crossings and controlled start on the routed seeds | Met on six routed seeds of six | Seeds 1 to 5 and 8 of `b5c09a2`: hold passes with 0.154 ns or more, all 1,973 crossing paths are within their limits, and the start check passes (`runs/pnr-full-thirty-second.md`) |
| Smoke test on the synthesized netlist, four-state run | Met | `make netlist-smoke`: no miss on the netlist, which maps the receiver side's four-way selects to the kept LUTs, and the planted stuck bit caught with 3,397 records missing. `make fourstate`: no unknown control output, planted fault caught at 30 ns (`make release` on `ced3200`, `runs/release-1.1.md`) |

`make test` passes 19 of 19 checks with an empty HOME on clean clones of
the release commit `ced3200` (824 s) and of `695efbe` (875 s), which has
the same RTL, flow and tests.

## Status of release 1.2

The rows below give the requirements that release 1.2 changes, from the
runs that each row names. `af22e2a` and `1f3736e` have the RTL of release
1.2, and `7313fff` its RTL and release gate. Every other requirement is as
in release 1.1.

| Requirement | State | Evidence |
|---|---|---|
| No reset leaves a partial frame on a command output while the command clock runs | Met in simulation | `lock_loss_frames` in `tb-short` (both PLLs), `lock_loss_sweep_left` and `lock_loss_sweep_right` in `tb-full` (every bit of TRAIN_ON, SYNC and TRAIN_OFF), the frame check on every scenario; `reference_loss_frames` shows the first frame after a reference loss whole |
| Filter settings survive every reset that the design starts by itself | Met in simulation | `filter_recovery` (reference loss, loss of lock of each PLL, settings read back, hits against the filtering model), `filter_write_in_reset`, `link_filters_tb` |
| The release number can be read | Met in simulation | `release_register` in `tb-short` reads `0x00010002` at `0x0005` |
| Every lost record counted once, epoch start flag on the first delivered block of an epoch | Met in simulation | `lost_block_loss_count`, `lost_status_block`, `lost_epoch_start` in `tb-short`, `tb_bridge`, `bridge_reset_losses` |
| No answer taken for a later access | Met in simulation and in the model | `tb_register` late-answer case, `make model-register_crossing` (4,115,184 states), `make model-breaks` (5 of 5) |
| Bridge flag path checked on the full design | Met on the seeds checked | `make signoff-flags` in `make signoff-seeds`; seeds 1, 3, 4 and 8 of `b5c09a2` pass, seed 2 fails at 1.567 ns (`doc/timing.rst`) |
| Every clock meets its target, and hold, crossings, start and flags pass, on the committed seed and one other | Met on seeds 8 and 4 | Seed 8: word 102.3 and 100.6 MHz, merge 83.1, SRAM 129.4, bridge 112.6, command 66.5. Seed 4: word 101.8 and 104.5, merge 83.4, SRAM 128.0, bridge 105.3. Seed 2 misses the left word (55.6) and bridge (89.1) clocks and passes every routed check, so its verdict fails, and seed 3 did not route within the flow's 55-minute limit. All four are reported (`make release` on `7313fff`, `runs/release-1.2-gate.md`) |
| No setup-report endpoint below 0 ns on those seeds | Not met | 25 endpoints on seed 8 (worst -0.453 ns) and 27 on seed 4 (worst -0.594 ns); three attempts recorded (known issue 1) |
| Hold, crossings, controlled start and bridge flags on the routed seeds | Met on three routed seeds of three | Hold 0.383 ns, 1,976 crossing paths within their limits, start spread 1.795 to 3.036 ns against 5 ns, flags 1.317 and 1.342 ns against 1.40 ns (`runs/release-1.2-gate.md`) |
| Full-length runs, coverage, netlist smoke test, four-state run, training statistics, models | Met | `tb-full` 8 of 8, coverage 96.5 % (3,150 of 3,263 lines), netlist smoke test and four-state run with their planted faults caught, 98.3 % at 22 ps, three Murphi models (`runs/release-1.2-gate.md`) |
| Each unit a third above its clock out of context | Met for 13 of 13 units | `register_hub` at 146.6 MHz against 133.3 is the closest (`runs/ooc-units.md`, commit `34ee07b`) |
| Decoder growth at most a tenth | Met | `make decoder-growth` in `make test` |
| Pins and I/O lines unchanged | Met | The pin and I/O lines of `constraints/abiuret.lpf` equal release 1.1's, `make pinout-check` |
| Release gate judges each seed on its clocks and routed checks together | Met | `make gate-selftest` in `make test`: seven sets of stand-in results give their expected verdicts, and three of them passed the gate of `ab5432a` (`runs/release-1.2-gate.md`) |

`make test` passes 21 of 21 checks with an empty HOME on a clean clone of
the release commit `7313fff` (1,048 s, with the release run beside it).

## Known issues

Every test named in `tests/known_misses.txt` runs in every CI pass and is
reported with its cause. The list is empty.

1. **Release 1.2 closes by nextpnr's figures only, with small margins.** On
   the release 1.2 netlist the committed seed 8 and seed 4 meet every clock
   (word 102.3 and 100.6 MHz, merge 83.1, SRAM 129.4, bridge 112.6 on seed
   8; word 101.8 and 104.5, merge 83.4, SRAM 128.0, bridge 105.3 on seed 4).
   Seed 2 misses the left word clock at 55.6 MHz and the bridge clock at
   89.1 MHz after its rip-up stalled, and seed 3 did not route within the flow's 55-minute limit, with and without rip-up (`runs/release-1.2-gate.md`). The lowest margin is the right word
   clock of seed 8 at 100.6 MHz, so a change to any unit can lose the
   release's closure. The bar of release 1.2 is not met: no seed has been
   routed with no setup-report endpoint below 0 ns once the report takes
   the larger of the database's setup and hold figures. The best seeds of
   the three attempts left 1 endpoint (-0.106 ns, release 1.1 RTL, nextpnr
   timed 0.3 ns short), 25 (-0.938 ns) and 27 (-0.594 ns, the committed
   flow); the worst groups are left-word paths from the time copies into
   the decoders' adders, the SRAM controller's read terms and the framer.
   Two causes limit it. The static placer gives the same placement
   whatever the periods, so a shorter period reaches only the rip-up,
   which then stalls on most seeds, and the placement of each seed decides
   its figures (known issue 2). The setup report is also more pessimistic
   than nextpnr on some routes by more than its model accounts for (known
   issue 3). On some seeds of every run the static placer's strict
   legalisation takes 15 to 55 minutes, and the cause was not found.
2. **The seed spread is larger than the gains.** The same commit gives word
   clocks that differ by up to 31 MHz and SRAM clocks that differ by up to
   32 MHz between seeds, and a change to one unit moves the worst path of
   every clock to another unit. Several trials recorded in `runs/` met every
   clock on one seed and not on another; with rip-up, the RTL of `bbe205c`
   met every clock on seeds 1 and 2 but failed the crossing check on seeds 3
   and 4, and that of `07ed95f` lost seed 4 on the left word clock at
   99.3 MHz (`runs/pnr-full-twenty-fourth.md`). On the release 1.2 netlist
   seed 2 routes the left word clock at 55.6 MHz without rip-up, where
   seed 4 reaches 101.8 MHz with it (`runs/pnr-full-thirty-fourth.md`).
3. **The setup report is stricter than nextpnr.** The database lists a
   setup time of 0 ps and a hold time of up to 0.32 ns for the fabric
   inputs, which look exchanged. nextpnr takes the 0 ps, while the setup
   report takes the larger figure (0.27 ns on `M` and `DI`) and adds 0.15 ns
   of clock branch delay (`doc/timing.rst`). The two also differ by more
   than that: on seed 4 of run E of `runs/pnr-full-thirty-fourth.md`
   nextpnr's worst left-word path is 9.73 ns and the report's is 10.95 ns,
   through a 6.20 to 7.54 ns route from a time copy register that nextpnr's
   critical path does not show, and the cause was not found. `make
   pnr-seeds` runs the report on every seed and prints its count. With
   `PNR_SETUP_RULE=required` the seed verdict of `make signoff-seeds` also
   fails a seed with an endpoint below 0 ns (`scripts/flow/seed_verdict.py`).
   On the stand-in results of `tests/cases/gate/two_seeds_pass` that rule
   fails seeds 8 and 4, which meet every clock, for their 25 and 27
   endpoints, and `make gate-selftest` runs only the committed rule. The
   committed flow uses `PNR_SETUP_RULE=reported`, because the bar was not
   met (known issue 1).
   nextpnr can time every clock shorter than its target
   (`PNR_SETUP_MARGIN_NS`), but at 0.3 and 0.42 ns the rip-up stalled on
   seven of eight runs, so the committed flow times the targets.
4. **Keeping the start copies in their boxes fails in tag mode.** Bound, they
   kept the static placer's strict legaliser busy for more than 12 minutes;
   moved by the repair step, five to seven copies a seed found no legal
   flip-flop in their box (`runs/pnr-full-eleventh.md`). The copies are placed
   freely, and the start check passes on every seed of the later runs with
   1.3 ns or more of margin.
5. **The design is larger than the plan in carry logic.** In the release
   design nextpnr counts 43,607 logic LUTs against the plan's 43,740, plus about 17,500 LUT
   positions in carry chains, 20,667 logic cells in all more than the
   plan. Counted in the fifth run's netlist, the 32 decoders and link FIFOs
   take about 22,700 logic cells against 11,840, and the merge tree about
   18,800 against 12,400.
6. **The floorplan is not bound.** Three measured floorplans lifted the
   merge clock by 3 to 17 MHz and cost the word, SRAM, bridge or command
   clock up to 31 MHz, so the committed flow places freely and only tags each
   cell's region for the placement picture (`doc/floorplan.rst`). With
   binding, the static placer leaves a few cells outside their regions, a
   repair step moves them back, and the cause is not found.
7. `make ooc` cannot time `time_fanout`, which holds only registers. The
   out-of-context figures move by a few MHz between runs of the same RTL
   (`receiver_side` gave 142 and 147 MHz), so a small gain there is not
   measured.
8. **Interface budgets rest on assumed figures.** The SRAM, bridge, chip and
   clock network figures in `doc/timing.rst` are assumed, not taken from
   data sheets of the parts on the board. The bridge flags (`rxf_n`,
   `txe_n`) are taken on the falling edge in their I/O cells and again by a
   fabric register placed beside each pin, with 4.52 ns of setup and hold
   against the assumed figures. The synchronizer's MTBF of about 3,100
   years rests on an assumed resolution constant of 50 ps and keeps the
   timing document's 1,000-year bound only up to 51.4 ps. nextpnr times
   every I/O register on the rising edge, so `make signoff-flags`, part of
   `make signoff-seeds`, holds nextpnr's arrival at each flag's fabric
   register (0.5 ns clock-to-output plus the route) to 1.40 ns on every
   routed seed. Seeds 1, 3, 4 and 8 of `b5c09a2` give 1.317 and 1.342 ns,
   and seed 2 fails at 1.567 ns on `rxf_n`, whose route goes round a held
   wire (`doc/timing.rst`). The routes are not bound, so a seed can fail the
   check. The smallest SRAM margin is the read hold at 1.22 ns.
9. The 32-bit keys of the merge tree rely on two operating rules of the merge
   section: no record waits in the tree for more than 1.3 s, and the time
   base steps only while the tree is empty. If every link is silent for more
   than 48.9 hours, two consecutive output records can lie more than half
   the 48-bit key range apart, so `quiet_pair` steps twice by 25 hours.
10. The time-base step is a test port of `concentrator_core` that
    `abiuret_top` ties off, not a register, because a host cannot meet the
    step's conditions (an empty tree, chip counters stepped at the same edge).
11. A link-down that replaces a waiting link-up or epoch entry drops the item
    behind it and counts it. The decoder unit bench fails on the old decoder,
    but the top-level case `entries_at_full_fifos` cannot reach the one-cycle
    window and passes on the old decoder too.
12. The slip found at power-up moves by 8 bits for each reference cycle of
    the start release, because the chips' word framing is not tied to the
    reference. `word_phase_power_up` checks that the slip less 8 bits per
    release cycle is the same on every link at every power-up.
13. Loss counts saturate at 65,535, and what saturation removes is counted
    nowhere, so a lost SRAM-reset status block with a large count shows only
    as 65,535. Every record that the merge hands to the burst writer is
    delivered or counted once: a block lost at the bridge is counted, with
    its records and loss count or its event data, by the first data block
    delivered whole after it, and the bridge keeps the epoch of the last
    data block delivered through every reset, so the first data block of an
    epoch that you receive carries the epoch start flag (specification,
    Blocks). `lost_block_loss_count`, `lost_status_block` and
    `lost_epoch_start` in `tb-short`, and `tb_bridge` and
    `bridge_reset_losses` in the unit benches, cover the three cases. The
    top-level cases rely on windows a few microseconds wide and fail visibly
    (`expect lost_at_bridge`) when a change moves a block out of them. No
    case makes a loss count saturate at the bridge. A bridge reset that
    asserts within the setup window of the edge on which a CRC word leaves
    can make the bridge's count and the host disagree about that block.
14. A command-domain reset, a PLL loss of lock and the controlled start never
    cut a frame, and the training mask keeps its value through all three.
    Only the command output reset, asserted at configuration and from a
    reference loss until the command domain is released, clears the
    serializers, the output registers (the `command_p` I/O registers
    included) and the mask. The top-level bench checks every frame bit by
    bit against the receivers' requests; `lock_loss_frames` in `tb-short`
    aims a loss of lock of each PLL at four frame bits, and
    `lock_loss_sweep_left` and `lock_loss_sweep_right` in `tb-full` at every
    bit of TRAIN_ON, SYNC and TRAIN_OFF. A cut that leaves the bits
    unchanged cannot be seen by any chip, raw command frames (`0x2001`) are
    not checked against requests, and the netlist bench has no request data.
    While the left PLL is unlocked, the rest of a frame is sent on a clock
    that is not held in phase with the reference, and the bench does not
    model the lost sampling margin. A reference loss cuts a frame under way
    while the chips lose the same reference; what a chip does with that
    frame is not specified, and a gap that ends before the 38th oscillator
    edge lets the chips clock the held level for up to 0.16 us. No bench
    simulates `abiuret_top`, so the asynchronous clear of the `command_p`
    I/O registers is checked only by packing.
15. The decoders accept half-swapped words as hits until errors take the
    link down. A word clock restarts only with its word domain in reset,
    which avoids the case, but the detection is unchanged.
16. The register hub's margin between a short domain reset and the request
    line rising is one cycle, swept in one-cycle steps in the unit bench only.
17. The top-level bench places a bridge-domain access 1.8 us after the reset
    write rather than exactly in its first cycle; the unit bench checks the
    first cycle. The timed reads of `reset_access` rely on the 64-cycle reset
    pulse and the start timing of the RTL, and a change shows as a miss.
18. The link FIFO peak scanner samples each level every few cycles and a read
    drops the update due in its cycle, so a peak can read up to about six
    entries low. The side's counters count events two cycles late.
19. The framer's block buffer is a DP16KD with its output register only in
    synthesis; simulation uses a model of the same registers. The registered
    SRAM-side pops keep a guard against a FIFO that enters reset in the cycle
    after the pop was computed, and no bench covers that cycle.
20. `make kept-copies` checks only the copy groups that
    `scripts/flow/kept_copies.py` lists. A new copy group that is left out
    of the list is not checked.
21. The sustained-rate case runs 21 ms, not indefinitely; the buffer levels
    read after each 10 ms show no growth.
22. The filter added 1,444 LUT positions and 1,326 flip-flops to the whole
    design, 9.9 % and 9.2 % of the 32 release decoders. After the decoder
    trim the 32 decoders and both filter units are 5.6 % and 6.5 % above
    release 1.0's decoders (`make decoder-growth`). The settings are cleared
    only at configuration and by a domain-reset write that selects their
    word domain, and they are kept through the controlled start after a
    reference or PLL loss (`filter_recovery`). The filtered-hit counters
    restart at 0 with every word reset. The two settings reset synchronizers
    (6 flip-flops) lie outside the counted units. A filter write cut off by
    an automatic reset may load only some of its bits; it is answered with
    status 1 and must be written again, and the bench avoids that case.
23. `duplicates` shows the top level's start copies repeated in the signoff
    test case, the controller's eight reset copies written out block by
    block where the framer uses a generate loop, and the FIFO's per-group
    advance register written twice in `async_fifo`. Each kept copy needs an
    `always_ff` of its own, which accounts for most of the other pairs,
    including the bridge reset copies, written as the SRAM reset copies
    are, the FIFO's write-side reset copies and, since `b5c09a2`, its
    middle read-side reset copies, which repeat the shape of the other
    reset copy blocks. The routed I/O-cell check of the bridge
    (`tests/unit/bridge/io_cells.py`) repeats most of that of the SRAM, and
    the new unit benches repeat the
    clock and check tasks of the others. In release 1.2 the every-cycle
    harnesses repeat the build script and top level of the lockstep harness
    (`tests/unit/decoder/every_cycle/` and `tests/unit/decoder/lockstep/`),
    the two every-cycle harnesses share their comparison loop, and the new
    planted runs of `readout_tb` and the cases of `tb_register` repeat the
    shape of their neighbours. Since release 1.0 `merge_status`,
    `burst_writer` and `fifo_peaks` take their registered request from
    `status_request`, proved equal to the blocks they replace by yosys
    equivalence.
24. Since release 1.0 the SRAM-side pipeline rules are simulation
    assertions in the framer and the SRAM controller, each shown failing on
    a planted break in `make unit-readout`, and the `loss_total` and
    `block_end` parts of the framer's fold rule have planted breaks of their
    own (`fold_loss`, `fold_block_end`). The SRAM controller's peak flag
    (`fill_above`), which replaces a 21-bit compare in release 1.2, is
    compared with that compare in every cycle and has a planted run. The registered flags added for timing in
    `b5c09a2` are checked the same way: the framer's last-word flag (a
    planted run of `make unit-readout`), the sample point's length tests (a
    planted copy in the receiver unit test) and the filter unit's held
    request fields (a planted run of `link_filters_tb`).
25. The receiver's one-hot step encoding exists only in synthesis
    (`fsm_encoding`), so simulation never runs it. Since release 1.0 the
    decoder bench fails when its model or the decoder acts on `link_ready`
    or `epoch_valid` a cycle early or late (planted runs in
    `make unit-decoder`). The bench model still ignores a marker decided
    in the seventh cycle after a SYNC event, which the decoder takes; no
    case places a marker there.
26. The bridge clock has missed 100 MHz on some seeds (84.6 to 93.7 MHz in
    the single-seed runs of `runs/pnr-sram-clock.md`) on the output FIFO's
    fetch enable into its block RAM, which the free placement puts up to 40
    rows from the bridge. The read side of the output FIFO has no region of
    its own.
27. **The static placer puts the link FIFOs' block RAMs where sites are
    free.** A FIFO's block RAM, and with it the stage register of its write
    port, can land at the far corner of the die from its decoder (column 8,
    row 93 for a decoder at column 102, row 7 in `runs/pnr-full-nineteenth.md`),
    and yosys maps a zero condition of the decoder's entry onto the stage
    flip-flops' LSR inputs. Binding the block RAMs to their sides cost the
    SRAM clock 15 to 40 MHz on every seed (`runs/pnr-full-twenty-first.md`),
    and an input register per link FIFO lost seed 1 (`runs/pnr-full-twenty-second.md`).
28. The heap placer stops in legalisation on every seed (`Unable to find
    legal placement` on a bridge LUT after 10,001 attempts,
    `runs/pnr-full-sixteenth.md`), and on the filter netlist it had not
    finished its first legalisation on any seed after 35 minutes
    (`runs/pnr-full-twenty-ninth.md`), so only the static placer is
    measured. `PNR_PLACER` selects the placer. The static placer's strict
    legalisation itself takes more than 30 minutes on some seeds of every
    netlist since the filter (seeds 1 and 3 of the thirtieth run, seed 6 of
    the thirty-second), and the cause is not known.
29. Alone, the SRAM controller reaches 176.3 MHz against 166.7, 13.7 MHz less
    than on `bbe205c`, because its decisions are now LUT4 cells of their own
    (`logic_cut`) that abc may not merge; on the full device its clock rose on
    every seed (`runs/ooc-units.md`).
30. A link reset copy serves four links, and on two seeds of a trial its
    route into a link FIFO's reset synchronizer came 0.07 ns over the
    crossing check's one-period limit (`runs/pnr-full-nineteenth.md`). It
    passes on every seed of the release. Each copy resets about 1,800
    registers, and on seed 3 of the thirty-first run one of its routes into
    a decoder register took 9.4 ns. With a copy per link the static placer's
    strict legalisation did not finish on any of twelve seeds in two runs
    (14 to 35 minutes each), while the same netlist with a copy per four
    links legalised in minutes (`runs/pnr-full-thirty-third.md`), so the copy
    per four links stays.
31. **Rip-up stops by a rule of the flow's, and a stalled seed costs a second
    run.** nextpnr 0.11.1's rip-up goes on until no arc fails or gives up at
    iteration 1000, so `scripts/flow/route_seed.sh` stops it after 40
    iterations without overuse and with failing arcs, a limit drawn from the
    twelve runs of `runs/pnr-full-twenty-fourth.md` (every run that ended did
    so on its first legal iteration), and places and routes that seed again
    without rip-up. That seed's figures are those of a run without rip-up,
    and `make pnr-seeds` takes about 20 minutes longer for it. Rip-up also
    ended on seeds that missed a clock (seeds 3 and 4 of `d8477cd`) with no
    arc counted as failing, so it does not rip up every failing path.
32. Release 1.0's RTL passed the full-length checks on `c64db13` and the
    lockstep harness against `95423e9` on `8ccef0d`
    (`runs/pnr-full-twentieth.md`). The decoder trim was run against
    `fde04c0` with `tests/unit/decoder/lockstep/run.sh --reference fde04c0`
    (52 runs agree, `runs/decoder-area.md`), but that harness leaves the
    filter ports open and allows status changes two cycles late. The
    stricter comparisons are now in the repository and compare every output
    in every cycle. `tests/unit/decoder/every_cycle/run.sh` drives random
    channel masks and energy thresholds into the decoder and that of
    `fde04c0` (26 runs, 88 million cycles), and
    `tests/unit/merge/every_cycle/run.sh` runs the merge tree beside that of
    `fde04c0`, the parent of the shared floor copy, on the merge bench's
    scenario generators (260 runs). Both agree on the RTL of `b5c09a2` and
    fail on planted faults (`runs/comparison-harnesses.md`). They need the
    repository's history and are not part of `make test`. The decoder
    comparison keeps words eight cycles apart, and a merge floor one cycle
    younger was caught only by `fifty_hours` and one other run.
33. The Channel filter section gives the filter decision latency, at most
    200 ns from the word's start on the line in the testbench, and the bench
    checks it on every hit (112.6 to 189.7 ns in `tb-short` on the release
    1.2 RTL). The bound leaves out the `IDDRX2F` delay, as the section says.
    A filter write answered with status 1 during a reset is tested at top
    level (`filter_write_in_reset`). The saturation of a filtered-hit
    counter is tested only in the unit bench.
34. The bridge reads at most one command word every eight cycles, where
    release 1.0 read one every six, because it waits two cycles after each
    read before it looks at `rxf_n` again. The top-level host model allows
    three words after `txe_n` rises, counting the cycle of the rise, one
    fewer than a late capture may send, because the top-level bench never
    delays a flag into the later capture; the bridge unit bench covers it.
35. The receiver side's four-way selects are two kept LUT4 cells a bit
    (`rtl/lib/select4.sv`) in synthesis and a plain select in simulation,
    because thousands of LUT instances made the Verilator build of a side
    take most of an hour. `make select-check`, part of `make test`, maps the
    select at widths 1, 3 and 17, requires two LUT4 a bit, and compares the
    mapped cells under yosys's LUT4 model with the plain select over the
    whole truth table at widths 1 and 3 and on 50,000 random vectors at
    width 17. It fails on a planted wrong INIT
    (`runs/comparison-harnesses.md`). In the whole design only the netlist
    smoke test runs the mapped cells.
36. The filter counters take their visit from the registered request, so a
    filter register is answered three cycles after the request is taken,
    one cycle later than before, and every drop passes two registers before
    it is counted. The register crossings load their read data and answer
    flags in every cycle in which the acknowledge is seen, so they change
    outside `bridge_done` after an aborted access; the hub reads them only
    with `bridge_done`. The target side of a crossing stages the unit's
    answer and raises the acknowledge one target cycle later than before,
    and on a time-out it no longer clears the read data, which the hub
    answers with zero data anyway. Both changes pass the routed hold and
    crossing checks on every routed seed of `runs/pnr-full-thirty-second.md`.
37. Out of context the merge tree reaches 113.1 to 125.1 MHz on five seeds
    against 100 MHz after the floor copy is shared by two leaves, 1 to 3 MHz
    below the earlier netlist on average, and the shared copy drives both
    leaves' compares.
38. Since release 1.2 a register crossing carries one access at a time.
    After a time-out, or an access that a bridge reset left open, it waits
    for the target's answer and discards it, and until that answer comes
    back or the domain is reset the hub answers every access to that domain
    with status 2 at once. A target clock that stops without a clock-loss
    flag while an access is open therefore keeps that domain answering
    status 2 until its clock runs again or you reset the domain. The
    crossing still relies on every unit answering within 16 cycles of its
    clock. `make model-register_crossing` checks the protocol in 4,115,184
    states (`runs/register-crossing-model.md`); the model has no timing,
    joins the clock-loss flag and the reset status into one abort, and
    loads the fields and raises the request in one step, where the RTL
    raises the request one edge after the fields load.
39. The burst and side FIFOs take their read-side reset through a middle
    level of copies (`READ_RESET_TREE`) and leave reset one edge later than
    the other FIFOs. `make ooc` times `async_fifo` with its default
    parameters, so the middle level is timed only in the full runs.
40. Hits in the link FIFOs and decoders when a word domain is reset, by the
    host or in a controlled start, are lost without a count. The loss
    accounting of the Blocks section starts at the merge output, and a
    reference loss shows in the stream as a status block.
41. The top-level bench checks the filter settings, the loss counts and the
    command frames on the RTL only. `make netlist-smoke` runs one scenario
    on the synthesized netlist.
42. The seed verdict of `make signoff-seeds` reads nextpnr's verdict from
    each seed's summary, and only the routed export is checked against the
    age of the netlist. The pnr rule writes the summary and the export of a
    seed together, so they disagree only when a run is stopped between the
    two. `make gate-selftest` runs the verdict on stand-in results and not
    on a routed design, and `make pnr-seeds` alone gives no verdict.
