# abiuret-daq

Production FPGA image of a 32-link detector readout concentrator on a Lattice
ECP5 LFE5U-85F, speed grade 7, CABGA554. The concentrator trains 32 LVDS
links from four front-end boards, extends every chip's timestamp to 48 bits,
merges the 32 streams into one stream ordered by time at 75 MHz, buffers it in
a 2M x 36 synchronous SRAM and sends it to a readout PC in CRC-checked blocks
over a 32-bit USB FIFO bridge. All RTL is SystemVerilog, built with yosys
(`read_slang`) and nextpnr-ecp5.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Specification: link and command formats, training, extension, supervision, merge, buffering, blocks, registers, clocks and resets |
| `doc/interface.rst` | Every port with pin, bank and standard, the register map, and the outcome wherever requests meet |
| `doc/pinout.rst` | Pin and bank plan, with the arithmetic of the SRAM spill into the side banks |
| `doc/timing.rst` | External interface budgets and the clock-crossing list |
| `doc/design_review.rst` | Review findings, their fixes and the test or run covering each |
| `runs/` | Records of the runs that decided something |

## Building and testing

The test command is `make test`; `.ci/run` installs what it needs and calls it.
It runs each check as its own make target and ends with a `N passed, M failed`
line.

| Target | What it does |
|---|---|
| `make test` | Lint, document checks, pin plan check, unit benches, short top-level testbench, routed-check self-tests, planted faults, synthesis and packing |
| `make synth`, `make pack` | Whole design through `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --pack-only` |
| `make pnr SEED=n`, `make pnr-seeds` | Full place and route, and the committed seed with three others side by side |
| `make signoff-seeds` | Hold, clock-crossing and controlled-start checks on the routed seeds |
| `make ooc UNIT=name` | One unit out of context, a third above its clock |
| `make model` | Murphi models of the merge (outside CI, needs `rumur`) |
| `make training-stats` | Sample-point statistics over 1,024 trainings |
| `make tb-full`, `make tb-coverage` | Full-length testbench runs and line coverage (outside CI) |

`build/` holds every generated file. Stages are cached by the content of their
inputs, so `build/` may be a link to a cache folder.

## Status

Figures name the run record in `runs/` that holds them, and each record names
its commit. The design they describe is the one at commit `f4d755f`; later commits change only documents and records.

| Requirement | State | Evidence |
|---|---|---|
| Every pair trained by a tap sweep, sample point at the centre of the longest error-free run, word boundary from the pattern | Met in simulation | Receiver unit bench and `tb-short`: every RTL training equals the bit-exact model in counts, period, tap and slip, 631 of 631 in `runs/tb-short.md` |
| At least 95 % of sample points within two taps of the eye centre | Met in the model | 1,024 of 1,024 at 25 ps a tap, 98.3 % at 22 ps, 100 % at 28 ps (`runs/training-stats.md`) |
| Full retrain of 32 links within 5 ms | Met in simulation | 1.39 ms at full dwell in the receiver unit bench; 1.351 ms derived in the training section |
| Same word phase at every power-up | Met in the routed check of one seed | The start sequencer releases at fixed reference edges, and the 38 start pins change within 4.525 ns of their command edge against 5 ns on routed seed 1 (`runs/signoff-full-second-seed1.md`) |
| 48-bit extension, epoch switch at the SYNC acknowledge | Met in simulation | Decoder unit benches (directed, spec-based, and a lockstep comparison in `runs/decoder-area.md`) |
| Output never decreases, ties by chip, quiet markers advance the others | Met in simulation | Merge unit bench (28 scenarios, 9 case files), Murphi models (`runs/model-checking.md`), every `tb-short` scenario |
| 1,000-hit burst on every link without loss, 60 M/s at the merge output | Met in short simulation | `burst_all`, `burst_latest` in `tb-short`; SRAM unit bench `burst` (32,000 records at 60 M/s in 533.4 us) |
| 16 M hits/s sustained, 50 ms host stall without loss | Open | Derived in the buffering section; the full-length runs (`make tb-full`) have not been run |
| A dead link leaves the merge within 10 us | Met in simulation | Longest merge stall 0.33 us after a stuck input (`runs/tb-short.md`) |
| Reference loss holds the output with a flag, links retrain on return | Met in simulation | `reference_loss` and `bridge_clock_loss` in `tb-short` |
| SYNC on all four outputs in one reference cycle | Met in simulation | `tests/unit/decoder/command_tb.sv` |
| Record order, count and block CRCs checked against the reference model on every run | Met | Every `tb-short` scenario; a planted swap and a planted bit flip are caught |
| Whole design synthesizes, packs, routes and packs into a bitstream | Met | Routed on seeds 1 to 4 at 71.6 % of the logic cells, seed 1 packed into a bitstream (`runs/pnr-full-third.md`) |
| Every clock meets its target, hold too, on the committed seed and one of three others | Not met | Third run: merge 55.3 to 61.6 MHz against 75, word 69.5 to 79.1 against 100, SRAM 87.6 to 95.0 against 125, bridge 78.0 to 84.7 against 100 (`runs/pnr-full-third.md`). Hold passed with 0.383 ns on seed 1 of the second run (`runs/signoff-full-second-seed1.md`) |
| Each unit about a third faster than its clock out of context | Met for every timed unit | `runs/ooc-units.md` |
| Every port has its pin and I/O standard on the frozen plan | Met | `make pinout-check`, `make interface-check` |
| 90 % line coverage | Met | 92.8 % (2,118 of 2,283 lines) over the short set at commit `94caafe` (`make tb-coverage`) |
| No unknown control output after reset (four-state Icarus run) | Met | `make fourstate` on the unmodified core (`runs/fourstate.md`) |
| Smoke test on the synthesized netlist | Met at `94caafe` | `traffic_steady` passes on the netlist with 0 misses and a planted fault is caught (`runs/netlist-smoke.md`); not run on later commits |
| Planted faults caught by CI | Met | 3 of 3 rows of `tests/mutation/table.tsv` caught in every `make test`; a surviving row fails the run |

## Known issues

Every test named in `tests/known_misses.txt` runs in every CI pass and is
reported with its cause.

1. **Timing is not closed.** Five clocks miss their targets after routing
   on all four seeds (`runs/pnr-full-third.md`). Three rounds so far: the
   first placement did not route at 87 % LUTs, the second routed with the
   narrowed merge tree, and the third cut the four chains the second run
   named. The worst paths left are the burst writer's ready decision on the
   burst FIFO's write accept (merge clock), the SRAM controller's command
   decode, and the bridge's advance decision; 80 to 90 % of each is routing.
2. **Hold and crossings are checked on one seed of the second run only.** nextpnr-ecp5 0.11.1
   gives clock routes zero delay in its hold analysis, so hold is checked by
   the project's own post-route export. On routed seed 1 hold passes, but the
   crossing check fails on 385 paths it cannot classify by name, none over a
   limit (`runs/signoff-full-second-seed1.md`). The make rule also stops
   before the checks when nextpnr reports a timing failure, so the checks
   were run by hand on that seed.
3. **The design is larger than the plan.** The routed design uses 59,916
   logic cells against the plan's 43,740 LUTs. The merge tree takes about
   17,500 LUT positions (plan 12,400), the 32 decoders about 14,100 (plan
   8,000) and the receivers about 10,400 (plan 9,600).
4. `tb/dead_link_returns` and `tb/quiet_pair` need a time-base preset
   register that the design does not have, so the 1.34 s outage and the
   50-hour quiet pair are checked only in the decoder and merge unit benches.
5. `tb/register_resets`: after a command-domain reset, `bus_sync` can take
   the target's stale acknowledge as the end of its first transfer, so
   records of a later epoch can arrive in blocks of an earlier one, and two
   records carried a foreign chip number (not traced).
6. A command-domain reset reruns the controlled deserializer start, which
   stops the word clocks and interrupts every training in progress.
7. The bridge bus input setup and hold margins are 0.02 ns with assumed
   figures, and the SRAM read-then-write turnaround has 0.43 ns resting on an
   assumed 3.0 ns turn-off time (`doc/timing.rst`). The interface budgets'
   figures for the SRAM, the bridge, the chips and the global clock network
   are assumed, not taken from data sheets of the parts on the board.
8. The 32-bit keys of the merge tree rely on two operating rules stated in
   the merge section: no record waits in the tree for more than 1.3 s, and a
   test may jump the time base only while the tree is empty.
9. When a waiting link-up entry is replaced by a link-down, its marker stays
   queued and is written without a link-up ahead of it; the specification
   does not cover this case.
10. The peak link FIFO level in the burst where one chip is latest is not
    measured, because no register exposes it.
11. The framer's block buffer is a DP16KD with its output register, used
    only in synthesis; simulation uses a model of the same registers. Its
    out-of-context figure was taken on the simulation form.
12. After a bridge-domain reset alone, the host sees a cut block followed by
    sequence number 0, and blocks waiting in the output FIFO are lost
    without a count.
13. The full-length testbench runs (`make tb-full`) have not been run, and
    the netlist smoke test passed at `94caafe` but has not been run on the
    later FIFO, decoder and SRAM controller changes.
14. The registered SRAM-side pops keep a guard against a FIFO that enters
    reset in the cycle after the pop was computed; no bench covers that
    cycle.
15. `rumur` (for `make model`) is a Debian package that the full-size
    targets need; `.ci/run` does not install it because CI does not run
    those targets.
