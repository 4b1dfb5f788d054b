# Comparison harnesses

Three claims of release 1.1 rested on harnesses outside the repository: the
every-cycle comparison of the trimmed link decoder with `fde04c0`, the
every-cycle comparison of the merge tree with its RTL before the shared floor
copy, and the truth tables of the four-way select. Each is now committed and
was run on the RTL of `b5c09a2` (the branch commits `4ceafd3`, `bb4966f` and
`dccaa60` change no RTL). Every run agreed, and each harness failed on a
planted difference.

| Harness | Command | Reference | Runs | Result | Time |
|---|---|---|---|---|---|
| Link decoder | `tests/unit/decoder/every_cycle/run.sh` | `fde04c0` | 24 of 2 million cycles, 2 of 20 million (88 million) | 26 agree | 2 min 44 s |
| Merge tree | `tests/unit/merge/every_cycle/run.sh` | `fde04c0` (`eb96535^`) | 13 generators x 20 seeds, 2,052,516 cycles | 260 agree | 2 min 0 s |
| Four-way select | `make select-check` | `in[select]` of the simulation branch | widths 1, 3 and 17 | 0 of 66,448 vectors differ | 6 s |

The tools were Verilator 5.046, Icarus Verilog 13.0 and yosys 0.69.

## Link decoder

Both decoders take the same inputs. Words come at least eight cycles apart,
as the decoder requires, and every other input may change in any cycle:
ticks, `link_ready`, epochs and SYNC events, FIFO level, full and reset,
domain resets of one to six cycles, time-base steps, and the channel mask
and energy threshold (zero, one channel, random, all channels, thresholds
from 0 to 127). Every output, `write_data` included, is compared in every
cycle. Every third seed keeps errors rare, so that the link stays up.

```
every-cycle seed 3: 2000000 cycles, 193570 words, 120930 hits, 133193 entries, 40121 filtered, 72 retrains, 81 link-ups, up 100 %, 1002 setting changes, 4 resets, 0 differences: PASS
every-cycle seed 4: 2000000 cycles, 146266 words, 73057 hits, 53223 entries, 7165 filtered, 9243 retrains, 9293 link-ups, up 54 %, 1969 setting changes, 19 resets, 0 differences: PASS
every-cycle seed 101: 20000000 cycles, 1462638 words, 887518 hits, 827204 entries, 226825 filtered, 42365 retrains, 42611 link-ups, up 88 %, 19998 setting changes, 79 resets, 0 differences: PASS
every-cycle seed 102: 20000000 cycles, 1935877 words, 1208243 hits, 1333393 entries, 422743 filtered, 698 retrains, 764 link-ups, up 100 %, 9873 setting changes, 29 resets, 0 differences: PASS
PASS every-cycle: 26 runs agree in every output and every cycle
```

The two planted faults of the earlier harness were run with `--plant energy`
(the energy compare made less or equal) and `--plant train` (a training word
that is no fault), each with `--runs 6 --long-runs 0`:

```
every-cycle seed 1 cycle 12721: write_enable design 0, reference 1
PASS every-cycle: the planted energy fault failed 6 of 6 runs
every-cycle seed 1 cycle 1560: count_event design 0, reference 20
PASS every-cycle: the planted train fault failed 6 of 6 runs
```

## Merge tree

`git log -- rtl/merge` gives `59a7af1` (the node's select compare made 32
bits wide) and before it `eb96535` (one floor copy for two leaves), the last
change to the tree's structure. Both changed only internal logic, so the tree
of `b5c09a2` was compared with that of `eb96535^`, which is `fde04c0`, and
the run covers both. The inputs are those of the merge bench's scenario
generators (`tests/unit/merge/scenarios.cpp`), with junk data behind an
empty flag. Odd seeds draw a readiness of their own between 0.1 and 1.0, and
every fourth seed adds domain resets of 1 to 12 cycles at random cycles
(140 in all). The FIFO reads, the output, the epoch, `late_count`,
`link_present` and `link_done` are compared in every cycle. The runs took
1,122,239 FIFO reads and 598,443 records and 50 boundaries from the trees.

```
every-cycle fifty_hours seed 20: 15004 cycles, 11823 reads, 1455 records, 0 boundaries, late_count 0, readiness 1.00, 0 added resets, 0 differences: PASS
PASS every-cycle: 260 runs agree in every output and every cycle
```

Two faults were planted with `--seeds 4`. `--plant floor` takes each pair's
floor from the region copy without the pair register, one cycle younger.
`--plant tie` sends input B first on a timestamp tie.

```
every-cycle fifty_hours seed 1 cycle 210: out_record design ffc01008600565, reference 1000010000a0565
PASS every-cycle: the planted floor fault failed 5 of 52 runs
every-cycle random_ties seed 1 cycle 18: out_record design 4000000000f840, reference 40000000000040
PASS every-cycle: the planted tie fault failed 48 of 52 runs
```

The floor fault failed only in `fifty_hours` (all four seeds) and in one
`random_backpressure` run. A floor one cycle younger changes the output
only where a record lies within one cycle's step of the floor, so the
comparison is weak on the floor timing in the other generators.

## Four-way select

`make select-check` (`tests/unit/select4/run.sh`) maps `rtl/lib/select4.sv`
with `-D SYNTHESIS` through `synth_ecp5 -nowidelut` at widths 1, 3 and 17,
requires exactly two LUT4 a bit and no other cell, and simulates the mapped
cells with yosys's own LUT4 model against the simulation branch in Icarus
Verilog. Widths 1 and 3 run the whole truth table (64 and 16,384 vectors),
width 17 runs 50,000 random vectors. A copy with `F0CB` for the first LUT's
`F0CA` must then fail.

```
select-check: select4_tb: WIDTH 1, 64 input vectors, 0 differ
select-check: select4_tb: WIDTH 3, 16384 input vectors, 0 differ
select-check: select4_tb: WIDTH 17, 50000 input vectors, 0 differ
select-check: planted copy, first LUT INIT F0CB for F0CA
select-check: select4_tb: WIDTH 3, 16384 input vectors, 2368 differ
select-check: the planted INIT failed as it must
select-check: PASS
```

## Not covered

- The decoder comparison keeps words eight cycles apart. The decoder's own
  simulation check stops at words closer than five cycles, and nothing
  compares the two versions between five and seven.
- The merge comparison drives only the scenarios of the merge bench, and
  its sensitivity to the floor timing rests on `fifty_hours`.
- Neither comparison runs in `make test`, because each needs the
  repository's history and takes minutes. `select-check` runs in
  `make test`.
- The select check simulates one mapped `select4` alone. The receiver side
  runs the mapped cells only in the netlist smoke test.
