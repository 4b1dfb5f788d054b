# Link decoder area

## Result

The link decoder (`rtl/link/link_decoder.sv`) was rebuilt around a narrower datapath and a shallower decision stage. It writes the same entries and events and shows the same status as before, except for the two corrections listed below, and a link-down entry now reaches the FIFO one cycle later. It uses 13 % fewer LUT positions (LUT4 plus two per CCU2C) and 31 % fewer flip-flops, and it now meets its out-of-context target. The figures come from yosys 0.69 (`synth_ecp5 -nowidelut -top link_decoder`, read as in `make ooc`) and from `make ooc UNIT=link_decoder UNIT_MHZ=133`, which places the unit alone at 177.33 MHz with nextpnr 0.11.1 on the default seed.

| Figure | Before | After |
|---|---|---|
| LUT4 | 347 | 315 |
| CCU2C | 80 | 63 |
| LUT positions (LUT4 + 2 x CCU2C) | 507 | 441 |
| TRELLIS_FF | 512 | 353 |
| nextpnr logic cells | 529 | 459 |
| Out-of-context Fmax, target 177.33 MHz | 147.86 (FAIL) | 182.68 (PASS) |

Placement seeds 1 to 4, on a netlist synthesized from the package and the decoder alone, gave 178.6 to 192.9 MHz. The target of 300 LUT positions per decoder was not met. The 32 decoders now use about 14,100 positions instead of 16,200.

## Changes

The extension used three wide adders: local time, the 30-bit offset, and a 48-bit sum that added the offset back. Local time is still one 48-bit subtraction. The word is now subtracted from it in one 50-bit chain, which is evaluated twice. The first pass fills the bits above the word's timestamp with ones and gives the distance back from local time. The window test then looks only at that distance: the word is in the window when the distance less one is below 2^17, or at least 2^k - 2^10 (k is 20 for a hit, 30 for a marker). The borrow out of bit 47 marks a time before the epoch start. In the second pass the fill becomes zeros when the word lies ahead of local time, and the chain then gives the extended bits 47:20 directly. The local-time register holds for the two cycles between the passes, so that both passes see the same value. T is still the time base in the cycle of `word_valid`, as before.

The time-high test compared 24 bits of every item with the last time high that was written. It now compares bits 26:24 only. The last time high is forgotten at the third change of local time bit 24 after it was written. By then local time has moved on by more than 2^25 units, so every later item has other upper bits. Until then an item differs from the last written value by -1 to +4 in bits 47:24, and three bits tell those apart. The stall test compares bits 19:0 instead of 23:0. While a link is up, an advancing word and the latest time lie less than 2^18 apart: the window is under 2^17 + 2^10 wide, and the link goes down after 9 us without an advance. Both tests therefore decide exactly as the full-width ones.

The decision stage failed timing at 147.86 MHz. Its longest paths ran from the window test and the link-down decision into the enables of the FIFO queue registers. The window result is now kept as two flags, ahead and behind, and combined in the decision cycle. The silence, stall and error limits have flags of their own. The FIFO queue takes a link-down one cycle after the link state does. A marker that arrives in that cycle brings the link up as before, and its link-up entry is written behind the down entry. With these changes the unit meets its out-of-context target.

## Corrections

Two deviations of the previous RTL from the specification were found while comparing the versions, and both were corrected:

- After an epoch switch at a SYNC acknowledge, the previous RTL cleared `young` one cycle later, from bit 17 of the old epoch's local time. Whenever that bit was set, a word dated before the new epoch start was accepted. The rule "L + s >= 0" of the specification (Timestamp extension, Extension rule) rejects it.
- After an epoch entry the previous RTL compared the next hit or marker with a latest time of zero. A time with bit 23 set then did not count as an advance. By the specification (Link supervision, Link down), time advances at a hit or marker that is later than every earlier one since the last epoch entry, which the first one always is. The decoder bench model treats it the same way.

## Checks

| Check | Result |
|---|---|
| `tests/unit/decoder/run.sh`, Verilator and Icarus four-state | PASS |
| `make unit-test` | 58 passed, 0 failed, planted runs failed as required |
| `make tb-short` | 19 passed, 3 listed misses failed as listed, both planted faults caught |
| `make lint` | passed |

The new RTL was also run in lockstep with the previous RTL in Verilator, from a harness kept outside the repository. The same random inputs drove both versions: hits and markers around local time, words just ahead of it and far outside the window, control, stuck and repeated words, FIFO full, level and reset, `link_ready` drops, SYNC events, and local times near 2^24 boundaries. The harness compared the written entries in order, the event totals, and `link_up`, `link_ack_pending`, `link_epoch` and `retrain_request` to within two cycles. With both corrections applied to the previous RTL, the versions agreed on 40 runs of 2 million cycles and on 16 runs of 60 to 80 million cycles with FIFO-full periods of up to 31 million cycles. A copy without the rule that forgets the last time high failed 2 of 6 long runs. A copy that compares bit 24 alone passed all 6, because its fault appears only when the first item written after a long FIFO-full period falls between the second and third change of bit 24. That fault is not shown to be caught.

## Open points

- The target of 300 positions needs about a third less logic than is left. Local time and the extension chain alone take 98 positions, and the stall test 20. The constant compares (idle, training, acknowledge, all zeros, all ones) take about 46 LUT4, the identical-word test 21 to 38, and the entry multiplexer 25 to 40. The abc mapping moves by up to 20 LUT4 on small edits, so single gains below that could not be measured. Further savings would need one extension engine shared by the 16 links of a side, which changes the core's structure and the decoder's ports.
- A waiting link-up entry that a link-down replaces leaves the marker behind it queued. That marker is written before the down entry, without a link-up ahead of it. The previous RTL behaves the same way, and the specification (Link supervision, FIFO writes) does not say what should happen.
- `rtl/link/link_counters.sv` was not changed. It uses 627 LUT4, 77 CCU2C, 8 TRELLIS_DPR16X4 and 184 flip-flops per side. Most of it is the per-kind sum over 16 links (about 26 positions per kind) and the 16-way epoch read multiplexer (about 120 LUT4).
- Hold timing is not checked by `make ooc`. The full-dwell testbench was not run.

## Registered extension chain and classification

In the fourteenth full run, seeds 2 and 4 missed the right word clock inside the decoder. On seed 2 the path ran from the end of the 50-bit `difference` chain through a 4.8 ns route and one LUT into the window group flags, `borrow` or `item_time` (-0.556 ns). On seed 4 it ran from `hit0` through four LUT levels and a 4.9 ns route into the deciding flags such as `item_taken2` and `error2` (-1.067 ns).

The chain now ends in `difference_late`, 39 flip-flops that take the sum outputs directly with no enable. In the routed out-of-context netlist of seed 2, every one of the 87 flip-flops fed by a chain sum (these and `local_time`) sits in the slice of its own chain cell. The window group flags, `borrow` and the item time are taken from `difference_late`. The word-only classes (marker, acknowledge, illegal, stuck, clean, fault and break) are registered in the word's second cycle, and the window result (`accept`) in its third. The deciding flags then combine them through two LUT levels, where main needed five. The local time and the span registers hold for four cycles so that the second pass can run a cycle later.

Every decision on a word is now taken two cycles later, in the fifth cycle after `word_valid` instead of the third. Its entries, events and status changes move by the same two cycles. T is still the time base in the cycle of `word_valid`. Because a marker is decided two cycles later, the settling count after a SYNC event is raised from 4 to 6, so a down link now ignores markers decided in the seven cycles from the event. Every marker whose local time was taken with the previous epoch is still ignored. A marker that arrives up to five cycles before the event is now ignored too, where main ignored it from three cycles before. The new `sync_settle` case of the decoder bench fails with the old count. Inputs that are not words (`link_ready`, `epoch_valid`, the SYNC event, the ticks and the FIFO signals) act in the same cycle as before.

| Figure | main (cd4054a) | After |
|---|---|---|
| LUT4 | 327 | 326 |
| CCU2C | 59 | 59 |
| LUT positions (LUT4 + 2 x CCU2C) | 445 | 444 |
| TRELLIS_FF | 397 | 446 (+12 %) |
| LUT4 levels into the deciding flags, in the yosys netlist | 5 | 2 |
| `make ooc UNIT=link_decoder UNIT_MHZ=133`, default seed | 200.2 MHz | 205.6 MHz |
| Seed 1 | 193.91 MHz | 207.56 MHz |
| Seed 2 | 194.21 MHz | 205.13 MHz |
| Seed 3 | 218.10 MHz | 211.06 MHz |
| Seed 4 | 220.41 MHz | 212.13 MHz |

Every seed meets the 177.33 MHz target. The figures come from yosys 0.69 and nextpnr 0.11.1, with the seeds passed to nextpnr as `make ooc` calls it. The critical path of the worst seed (seed 2, 4.88 ns) runs from a deciding flag through four LUTs into the clock enable of a write-queue register:

```
clk-to-q  0.46  0.46 Source marker_TRELLIS_FF_DI_Q_LUT4_B_Z_TRELLIS_FF_DI.Q
   logic  0.21  1.44 ...
   logic  0.21  4.21 Source write_full_LUT4_C_1_Z_LUT4_Z_A_LUT4_A_D_LUT4_D.F
 routing  0.66  4.88 Net ... -> write_data_LUT4_Z_9_D_TRELLIS_FF_Q.CE
1.29 ns logic, 3.58 ns routing
```

| Check | Result |
|---|---|
| `tests/unit/decoder/run.sh`, Verilator and Icarus four-state | PASS |
| `make unit-test` | 63 passed, 0 failed, planted runs failed as required |
| `make tb-short` | 28 passed, 0 failed (main: 28 passed) |
| `make lint` | passed |
| `make kept-copies` | PASS, every listed copy kept |
| `make docs-check` | 7 passed, 0 failed |
| `tests/unit/decoder/lockstep/run.sh` | 52 runs agree (40 of 2 million cycles, 12 of 30 million), 440 million cycles in all |
| `tests/unit/decoder/lockstep/run.sh --plant borrow --runs 10 --long-runs 2` | the planted fault failed 13 of 13 runs |
| `tests/unit/decoder/lockstep/run.sh --plant age --runs 10` | not caught, 22 of 22 runs agree |

Full-device runs (`make pnr`) were repeated on seeds 2 and 4 only, the two seeds whose misses lay in the decoder. Neither seed meets every clock. On seed 2 the setup report (`make setup-report`) shows no failing path within the link units (decoder and link FIFO). Their worst paths have 0.473 ns of slack on the left word clock and 0.941 ns on the right. The new misses are elsewhere, and two of them start in the decoder's output registers.

| Seed | Word left | Word right | Other misses | Worst path of the failing word clock |
|---|---|---|---|---|
| 2 | 102.6 MHz | 95.3 MHz | SRAM 110.7 MHz | A decoder output register through six LUTs of `receivers[8]` into its tap enable (-0.653 ns) |
| 4 | 96.1 MHz | 102.6 MHz | merge 69.9 MHz, bridge 99.6 MHz | `time_base.left_copy` event into the copy enable (-0.565 ns), then `item_time` through the time-high compare into the link FIFO's stage register (-0.155 ns) |

The lockstep script compares the decoder with the one of cd4054a in Verilator. Both take the same random inputs: hits and markers around local time, words just ahead of and behind the window edges and far outside it, control, stuck and repeated words, FIFO full, level and reset, `link_ready` and `epoch_valid` drops, SYNC events with epoch starts on 2^24 boundaries, and local times near 2^24 boundaries. The inputs that meet a decision change only while no word is in either pipeline, because the versions decide two cycles apart. The script compares the written entries in order, the event totals and retrain requests at every quiet point and at the end, and each change of `link_up`, `link_ack_pending` and `link_epoch`, which must follow the reference within 0 to 2 cycles.

Some things were not checked or remain open:

- The decision stage itself still has up to five LUT levels, as on main. Examples are the paths from the deciding flags through `take_item` and `down` into `up` and `ack_pending`, and through `write_full` into the write queue. Only the classification in front of it was cut.
- The lockstep inputs keep words away from ticks, input changes and the first 64 cycles of a new epoch. The settling window after a SYNC is therefore covered only by the decoder bench.
- The rule that forgets the last time high needs an up period of more than 2^25 units (4.2 million cycles) with a long FIFO-full period. The runs from seed 1000 on keep the link up for about 300,000 cycles on average, and a copy without the rule (`--plant age`) was not caught. The pipeline change does not touch that rule.
- The class registers are still four LUT levels from the half compares, and `span_middle` is four levels from the group flags. Neither path ends in a decision.

## Channel filter

The channel filter adds a registered filter stage to each decoder and one
`link_filters` unit per side, which holds the 16 filter registers, their
read-back copy in distributed RAM and the 16 filtered-hit counters. The
decoder figures come from the same yosys command as above
(`synth_ecp5 -nowidelut -top link_decoder`), run by `make decoder-growth`
on release 1.0 (`7e57833`, figures in `tests/cases/area/release-1.0.txt`)
and on the filter RTL (`f14e490`). A DPR16X4 is counted as six LUT
positions, the four LUTs that hold its bits and the two of the slice that
drives its write port.

| Unit | LUT4 | CCU2C | DPR16X4 | LUT positions | Flip-flops |
|---|---|---|---|---|---|
| `link_decoder`, release 1.0 | 336 | 59 | 0 | 454 | 448 |
| `link_decoder`, filter | 356 | 62 | 0 | 480 (+5.7 %) | 451 (+0.7 %) |
| `link_filters`, one side | 172 | 17 | 15 | 296 | 586 |
| 32 decoders, release 1.0 | | | | 14,528 | 14,336 |
| 32 decoders and two `link_filters` | | | | 15,952 (+9.8 %) | 15,604 (+8.8 %) |

```
growth: decoder LUT positions: 454 -> 480 (+5.7%, limit 10%) PASS
growth: decoder flip-flops: 448 -> 451 (+0.7%, limit 10%) PASS
growth: 32 decoders and 2 x side units, LUT positions: 14528 -> 15952 (+9.8%, limit 10%) PASS
growth: 32 decoders and 2 x side units, flip-flops: 14336 -> 15604 (+8.8%, limit 10%) PASS
```

The unit figures leave out the logic that the change adds in
`concentrator_core`: a copy of the word reset per side and the address
select of the new unit. The whole design was therefore synthesized with
`make synth` before and after the change, on `4fa4919` and on `f14e490`
with the bridge flag change taken out, so that only the filter differs:

| Whole design | LUT4 | CCU2C | DPR16X4 | LUT positions | Flip-flops |
|---|---|---|---|---|---|
| Before the filter | 40,869 | 6,449 | 126 | 54,523 | 56,584 |
| With the filter | 41,873 | 6,579 | 156 | 55,967 | 57,910 |
| Added | 1,004 | 130 | 30 | 1,444 (9.9 %) | 1,326 (9.2 %) |

The percentages are of the 32 release decoders. 368 of each side's 586
flip-flops are the filter registers themselves. The margin to the limit is
small: 9 LUT positions in the whole-design count, and abc moves the decoder
by up to 20 LUT4 on small edits. A first version selected the side's
register data in two levels and took 48 LUT4 more, which the OR of the units'
data removed.

The filter is decided from `word0` and the ports in the word's second cycle
into `filter_drop`, and the decision takes it through `kept_hit2`, a register
beside `hit2`. The deciding flags gain no input, and the window, extension
and take logic are unchanged.

## Flag and compare trim

Several registers of the classification stage only copied values that
already hold until the decision, because `word0` and the class registers
keep their word until the next one, which comes at least eight cycles
later. They were removed, and the decision reads the registers that they
copied:

| Removed | Read instead |
|---|---|
| `illegal2` | `illegal_class` |
| `window_miss2` | `clean_class`, because a word error on a clean word is always a window miss |
| `marker_class`, `ack_class`, `stuck_class` | `word0[31:30]` and the word compares |
| `hit2` | `hit0` (`word0[31]`) |
| `filter_drop` and `kept_hit2` | `kept_hit`, the hit and the filter decision in one register at the word's second cycle |

The five constant compares (zero, all ones, idle, training word and
acknowledge) now register one flag each for the whole word instead of one
per half. abc maps them in three or four LUT levels from `word0`, where the
half compares took two or three. Other paths from `word0` already took four
levels (13 register inputs before, 16 after) and one takes five, before and
after. The class logic leaves out the compares that the others rule
out. The control codes and zero have bits 31:30 clear and differ from each
other, so the fault class needs no training compare and the clean class no
zero compare. The timing copies with keep, the span registers, the window
group flags and the deciding flags are unchanged, and the decoder is still
cycle-exact at its ports.

The figures come from yosys 0.69 (`synth_ecp5 -nowidelut -top
link_decoder`) and from `make ooc UNIT=link_decoder UNIT_MHZ=100`, which
times the unit at 133.33 MHz. The seeds were passed to nextpnr 0.11.1 on
the same netlist and command line.

| Figure | Before (`fde04c0`) | After |
|---|---|---|
| LUT4 | 356 | 336 |
| CCU2C | 62 | 62 |
| TRELLIS_DPR16X4 | 0 | 0 |
| LUT positions (LUT4 + 2 x CCU2C) | 480 | 460 (-4.2 %) |
| TRELLIS_FF | 451 | 439 (-2.7 %) |
| nextpnr logic cells | 498 | 478 |
| Fmax, default seed | 204.08 MHz | 211.06 MHz |
| Fmax, seed 1 | 191.61 MHz | 198.89 MHz |
| Fmax, seed 2 | 202.27 MHz | 215.70 MHz |
| Fmax, seed 3 | 202.68 MHz | 211.69 MHz |
| Fmax, seed 4 | 196.97 MHz | 204.50 MHz |

Over 32 decoders this is 640 LUT positions and 384 flip-flops. In the
whole design (`make synth`, and the same yosys command on a checkout of
`fde04c0`) the flip-flops fall by exactly that, but the LUT positions only
by 210, because abc maps the decoders in place differently:

| Whole design | LUT4 | CCU2C | DPR16X4 | LUT positions | Flip-flops |
|---|---|---|---|---|---|
| `fde04c0` | 41,968 | 6,579 | 156 | 56,062 | 57,913 |
| After | 41,758 | 6,579 | 156 | 55,852 | 57,529 |

The deepest
paths still have five LUT levels, and they now end in 19 register inputs
instead of 25. The worst paths on every seed run, as before, from the
deciding flags through the take and down decisions into `high_differs` or
the write queue's clock enables. The intermediate states varied between
173.61 and 219.83 MHz on these seeds with the same logic depth, so single
seeds say little about small edits.

```
growth: decoder LUT positions: 454 -> 460 (+1.3%, limit 10%) PASS
growth: decoder flip-flops: 448 -> 439 (-2.0%, limit 10%) PASS
growth: 32 decoders and 2 x side units, LUT positions: 14528 -> 15334 (+5.5%, limit 10%) PASS
growth: 32 decoders and 2 x side units, flip-flops: 14336 -> 15220 (+6.2%, limit 10%) PASS
```

| Check | Result |
|---|---|
| `tests/unit/decoder/run.sh`, Verilator and Icarus four-state | PASS |
| `make unit-test` | 70 passed, 0 failed, planted runs failed as required |
| `make decoder-growth` | PASS |
| `make lint` | passed |
| `tests/unit/decoder/lockstep/run.sh --reference fde04c0` | 52 runs agree |
| `make tb-short` (`TB_JOBS=3`) | 34 passed, 0 failed, planted faults caught |
| `make kept-copies` | PASS, every listed copy kept |

The lockstep script accepts a status change up to two cycles late and
leaves the filter ports unconnected, so a copy of it outside the
repository was also run. It drives random channel masks and energy
thresholds, lets the inputs change in any cycle, and compares every output
of the two versions in every cycle. Against `fde04c0` it agreed on 24 runs
of 2 million cycles and 2 of 20 million. It failed on two planted faults
(an energy compare of less or equal, and a training word that is not an
error).

Some ideas were not carried out:

- Keeping the half compares and making only the other changes gives 345
  LUT4, 62 CCU2C and 444 flip-flops (469 LUT positions), with the compares
  at two or three LUT levels. It is the fallback if the whole-word compares
  show up in a full-device run.
- The ten window group flags could become four, one per group of ten
  difference bits, for six flip-flops. That puts a second LUT level behind
  `difference_late`, whose routes once missed timing in full-device runs.
- The fault and illegal classes could be found from the word compares in
  the deciding stage, for two flip-flops, at the cost of a LUT level in the
  paths to `error2` and `error_limit2`.

Full-device place and route was not run, and hold timing is not checked by
`make ooc`.
