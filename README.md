# abiuret-daq

Production FPGA image of a 32-link detector readout concentrator on a Lattice
ECP5 LFE5U-85F, speed grade 7, CABGA554. The concentrator trains 32 LVDS
links from four front-end boards, extends every chip's timestamp to 48 bits,
merges the 32 streams into one stream ordered by time at 75 MHz, buffers it in
a 2M x 36 synchronous SRAM and sends it to a readout PC in CRC-checked blocks
over a 32-bit USB FIFO bridge. All RTL is SystemVerilog, built with yosys
(`read_slang`) and nextpnr-ecp5.

## Release 1.0

Release 1.0 is the design at commit `718a459`. Every figure below comes from
one run of `make release` on a clean clone of that commit
(`runs/release-1.0.md`), unless its row names another record. Later commits
change only documents, records and the netlist bench's block RAM model.
Timing is not closed: the word and SRAM clocks miss their targets on both
routed seeds and the merge clock on one, two seeds of four do not route, and
the known issues give the best figure and the cause of each.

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
| `make test` | Lint, document checks, pin plan check, unit benches, short top-level testbench, routed-check and floorplan self-tests, planted faults, synthesis and packing |
| `make release` | Every full-size target from a clean checkout: synthesis, the four seeds with their bitstreams, the routed checks, `tb-full`, coverage, the netlist smoke test, the four-state run, the training statistics and the Murphi models. Run `scripts/install_tools.sh --full` first |
| `make synth`, `make pack` | Whole design through `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --pack-only` |
| `make kept-copies` | Every listed group of kept register copies has as many flip-flops after synthesis as it has loaded registers in the elaborated design |
| `make pnr SEED=n`, `make pnr-seeds` | Full place and route with the placement picture and bitstream, and the committed seed (1) with seeds 2 to 4 side by side |
| `make signoff-seeds` | Hold, clock-crossing and controlled-start checks on every routed seed |
| `make setup-report SEED=n` | Every setup endpoint of a routed seed within `SETUP_MARGIN_NS` (1 ns) of failing, grouped by launching and capturing unit, with the worst paths of each group |
| `make ooc UNIT=name UNIT_MHZ=f`, `make ooc-units` | One unit, or every timed unit, out of context a third above its clock |
| `make model` | Murphi models of the merge (needs `rumur`) |
| `make training-stats` | Sample-point statistics over 1,024 trainings at three tap steps |
| `make tb-full`, `make tb-coverage` | Full-length testbench runs and line coverage |
| `make fourstate`, `make netlist-smoke` | Four-state Icarus run of the core, and the top-level bench on the synthesized netlist |

`build/` holds every generated file. Stages are cached by the content of their
inputs, so `build/` may be a link to a cache folder.

## Status

| Requirement | State | Evidence |
|---|---|---|
| Every pair trained by a tap sweep, sample point at the centre of the longest error-free run, word boundary from the pattern | Met in simulation | Receiver unit bench, `tb-short` and `tb-full`: every RTL training equals the bit-exact model in counts, period, tap and slip, 1,149 of 1,149 in `runs/tb-short.md` and 480 of 480 in `runs/tb-full.md` |
| At least 95 % of sample points within two taps of the eye centre, misses printed | Met in the model | 1,024 of 1,024 at 25 ps a tap, 1,007 of 1,024 (98.3 %) at 22 ps with the misses printed, 1,024 of 1,024 at 28 ps (`runs/release-1.0.md`) |
| Full retrain of 32 links within 5 ms | Met in simulation | 1.286 to 1.290 ms over ten full retrains at full dwell (`training_retrains` in `runs/tb-full.md`) |
| Same word phase at every power-up | Met in simulation and in the routed start check | `word_phase_power_up` (four power-ups, each link's slip equal after the release cycle is taken out) in `tb-short`; the 38 start pins change within 1.830 and 2.502 ns of their command edge against 5 ns on the two routed seeds (`runs/release-1.0.md`) |
| 48-bit extension, epoch switch at the SYNC acknowledge | Met in simulation | Decoder unit benches; `dead_link_returns` (5.41 s step) and `quiet_pair` (two 25 h steps) at top level |
| Output never decreases, ties by chip, quiet markers advance the others | Met in simulation | Merge unit bench, Murphi models (`runs/model-checking.md`), every top-level scenario |
| 1,000-hit burst on every link without loss, 60 M/s at the merge output | Met in simulation | `burst_rate` at full dwell: 62.5 M records/s over 400 us, no required record missing (`runs/tb-full.md`); `burst_all`, `burst_latest` in `tb-short`, link FIFO peak 1,105 of 2,048 entries on the latest link (`runs/tb-short.md`) |
| 16 M hits/s sustained without loss | Met in a 20 ms run | `sustained_rate`: 338,244 hits in 21 ms, link FIFO peaks 2 to 3 of 2,048, burst FIFO 16 to 22 of 4,096, SRAM 517 to 518 records in each 10 ms (`runs/tb-full.md`) |
| 50 ms host stall at 16 M hits/s without loss | Met in simulation | `host_stall`: SRAM peak 800,280 of 1,048,576 records, every record delivered (`runs/tb-full.md`) |
| A dead link leaves the merge within 10 us | Met in simulation | Longest merge stall 0.63 us after a stuck input in `stuck_inputs` (`runs/tb-short.md`) |
| Reference loss holds the output with a flag, links retrain on return | Met in simulation | `reference_loss`, `word_clock_restart`, `bridge_clock_loss` in `tb-short`; `reference_loss_full` with a 40 ms backlog (`runs/tb-full.md`) |
| SYNC on all four outputs in one reference cycle | Met in simulation | `tests/unit/decoder/command_tb.sv` |
| Record order, count and block CRCs checked against the reference model on every run | Met | Every top-level scenario; a planted swap and a planted bit flip are caught |
| Each domain's reset alone, in mid-traffic, with an access in the first cycle after it | Met in simulation | `reset_each_domain`, `command_reset_training`, `word_clock_restart`, `bridge_reset`, `register_resets` in `tb-short` |
| Buffer high-water marks as registers cleared on read | Met | Link FIFO, burst FIFO and SRAM peak registers (`doc/interface.rst`), read in `burst_latest`, `sustained_rate` and `host_stall` |
| Whole design synthesizes, packs, routes and packs into a bitstream | Met on two seeds of four | Seeds 3 and 4 route and pack into bitstreams; seeds 1 (the committed seed) and 2 do not route at 77 % of the logic cells (`runs/release-1.0.md`) |
| Every clock meets its target, hold too, on the committed seed and one of three others | Not met | Seeds 3 and 4: word 83.3 to 86.5 MHz against 100, SRAM 77.5 and 77.6 against 125, merge 81.4 and 74.1 against 75, bridge 117.5 and 116.4 against 100, command 65.4 and 67.0 against 50; hold passes with 0.383 and 0.154 ns (`runs/release-1.0.md`) |
| Hold, clock crossings and controlled start on the routed seeds | Met on seed 4 only | Seed 4 passes; on seed 3 one crossing is 0.015 ns over its limit; seeds 1 and 2 have no routed design; no crossing is unclassified (`runs/release-1.0.md`) |
| Each unit about a third faster than its clock out of context | Met for 11 of 12 units | `receiver_side` reaches 133.0 MHz against 133.3 (`runs/ooc-units.md`) |
| Every port has its pin and I/O standard on the frozen plan | Met | `make pinout-check`, `make interface-check` |
| 90 % line coverage over the short set | Met | 95.6 %, 2,450 of 2,562 lines (`runs/release-1.0.md`) |
| No unknown control output after reset (four-state Icarus run) | Met | No unknown on any control output, planted fault caught (`runs/release-1.0.md`) |
| Smoke test on the synthesized netlist | Met after a bench fix | `traffic_steady` passes on the release design's netlist and a planted fault is caught; the release run itself stopped on the bench's block RAM model, which was fixed first (`runs/release-1.0.md`) |
| Merge protocol and pipeline model-checked | Met | Both models pass in `make model` (`runs/release-1.0.md`, `runs/model-checking.md`) |
| Planted faults caught by CI | Met | 3 of 3 rows of `tests/mutation/table.tsv` caught in every `make test`; a surviving row fails the run |
| Later change: per-chip channel mask and energy threshold | Not started | |

## Known issues

Every test named in `tests/known_misses.txt` runs in every CI pass and is
reported with its cause. The list is empty at this release.

1. **Timing is not closed.** On the release run's routed seeds 3 and 4 the
   word clocks reach 83.3 to 86.5 MHz (target 100) and the SRAM clock 77.5
   and 77.6 MHz (target 125); the merge clock meets 75 MHz on seed 3 only
   (81.4 and 74.1). The bridge clock meets its target (117.5 and 116.4). Three
   full runs and three floorplans since the third run each cut the paths the
   run before named (`runs/pnr-full-fourth.md`, `runs/pnr-full-fifth.md`,
   `runs/release-1.0.md`, `runs/pnr-floorplan*.md`). The best routed
   figures of any run are word left 86.0, word right 86.5, SRAM 96.6 (fourth
   run, seed 4) and merge 81.4 MHz. More than 75 % of every worst path is
   routing. The word clocks are limited by logic that spans a side (the
   counters' request into the peak scanner, a link FIFO's level into another
   decoder), the SRAM clock by the burst and side FIFOs' in-reset flags and
   the register paths between framer, controller and burst FIFO across the
   bottom of the die, and the merge clock by node-to-node paths of the tree.
2. **Two seeds of four do not route.** The design fills 77 % of the logic
   cells (64,407 `TRELLIS_COMB`, 53,271 flip-flops), above the static
   placer's density target of 70 %. Seeds 1 (the committed seed) and 2 of
   the release run, and seeds 1 and 3 of the fifth run, diverged in router2
   and were stopped by hand (`runs/release-1.0.md`).
3. **The routed checks pass on seed 4 only.** On seed 3 the bridge-domain
   reset level reaches the output FIFO's SRAM-side synchronizer in 8.015 ns
   against 8 ns. Seeds 1 and 2 have no routed design to check.
4. **The netlist smoke test failed in the release run** because the bench's
   block RAM model refused a clock enable. After the model fix it passes on
   the release design's netlist, but that rerun is not part of the one
   `make release` run (`runs/release-1.0.md`).
5. **The design is larger than the plan in carry logic.** nextpnr counts
   43,607 logic LUTs against the plan's 43,740, plus about 17,500 LUT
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
7. **`receiver_side` misses its out-of-context margin** by 0.3 MHz (133.0
   against 133.3). Its worst path is the sweep's delay-move state logic,
   left as is because the training must stay bit-exact with the model.
   `make ooc` cannot time `time_fanout`, which holds only registers.
8. **Interface budgets rest on assumed figures.** The SRAM, bridge, chip and
   clock network figures in `doc/timing.rst` are assumed, not taken from
   data sheets of the parts on the board. The bridge flag inputs (`rxf_n`,
   `txe_n`) keep 0.02 ns of setup and hold and rely on a one-cycle slip being
   allowed and on the bridge taking three words after raising `txe_n`; their
   metastability rate is not known. The smallest SRAM margin is the read
   hold at 1.22 ns.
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
13. A merge-domain reset alone can lose up to two records uncounted (those in
    the burst writer's input buffer). A reset of the SRAM and bridge domains
    together (a bridge clock loss, or one domain-reset write that selects
    both) loses the output FIFO's blocks without a count. Loss counts
    saturate at 65,535.
14. After a command-domain reset the training mask register (0x2002) reads 0
    while chips still train, so the startup SYNC's silent mask can miss them;
    no test showed a miss. A training frame cut by a command reset is sent
    again by the handshake, but no test shows that a frame was cut.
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
22. The later change (per-chip channel mask and energy threshold, at most a
    tenth more decoder logic, closed again on the same pins) is not started.
23. `duplicates` shows the registered register-request block of
    `status_port` repeated in `merge_status`, `burst_writer` and
    `fifo_peaks`, and the top level's start copies repeated in the signoff
    test case. They are left as they are so that the release design stays the
    one that was run.
