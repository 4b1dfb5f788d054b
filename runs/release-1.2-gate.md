# Release 1.2 with the one-verdict seed gate

Release 1.2 is commit `7313fff`. Its RTL, constraints and netlist are those
of `1f3736e`, whose run `runs/release-1.2.md` records. The release gate was
changed so that each seed gets one verdict. A seed passes when nextpnr meets
every clock on it and hold, crossings, start and flags all pass on it, and
the committed seed and at least one other seed must pass.

## Cause and fix

`make pnr-seeds` and `make signoff-seeds` each counted the other seeds on
their own, one by nextpnr's clocks and one by the routed checks, so a
release passed when one seed met the clocks and another passed the routed
checks. On `1f3736e` seed 2 misses two clocks and was still counted by
`signoff-seeds`, and the release met the rule only because seed 4 passes
both.

`ab5432a` moved both decisions into targets that read only the result files
(`seeds-report`, `seeds-verdict`) and kept their rules. `f374b1a` gave
`seeds-verdict` the one verdict a seed and left `seeds-report` with the
report alone. The verdict also needs one PASS line in each check's file,
where the old count took the exit status of `make signoff` alone.

`make gate-selftest` runs both targets on seven sets of stand-in results in
`tests/cases/gate`. With the self-test's files applied to `ab5432a`, three
cases gave the wrong verdict:

```
gate-selftest: check_missing: expected fail, gate gave pass (seeds-report exit 0, seeds-verdict exit 0): DIFFERS
gate-selftest: check_without_verdict: expected fail, gate gave pass (seeds-report exit 0, seeds-verdict exit 0): DIFFERS
gate-selftest: cross_counted: expected fail, gate gave pass (seeds-report exit 0, seeds-verdict exit 0): DIFFERS
gate-selftest: FAIL: 3 of 7 cases differ: check_missing, check_without_verdict, cross_counted
```

On `7313fff` all seven give their expected verdict, and `make test` passes
21 of 21 checks on a clean clone with an empty HOME (1,048 s, beside the
release run). `PNR_SETUP_RULE=required` was run by hand on the stand-ins of
`two_seeds_pass` and fails seeds 8 and 4 for their 25 and 27 setup-report
endpoints. The self-test runs only the committed rule.

## What was run

`make release TB_JOBS=8` on a clean clone of `7313fff` into an empty build
folder, after `scripts/install_tools.sh --full`, with an empty HOME. The run
started at 22:49 UTC and ended at 00:48 UTC, 119 minutes, with every target
passing:

```
signoff-seeds: seed 2: FAIL: a clock is missed or not reported
signoff-seeds: seed 3: FAIL: a clock is missed or not reported, setup report: no setup report, a routed check fails or has no result
signoff-seeds: seed 4: PASS
signoff-seeds: PASS: committed seed 8 and seed 4 pass: each meets every clock by nextpnr's figures and passes hold, crossings, start and flags
10 passed, 0 failed
```

| Target | Time (s) | Result |
|---|---|---|
| `synth` | 297 | pass |
| `kept-copies` | 15 | pass |
| `pnr-seeds` | 6,620 | pass, every seed reported |
| `signoff-seeds` | 199 | pass, seeds 8 and 4 pass, seeds 2 and 3 fail |
| `tb-full` | 1,019 | pass, 8 of 8 |
| `tb-coverage` | 186 | pass, 3,150 of 3,263 lines (96.5 %) |
| `netlist-smoke` | 1,686 | pass, and the planted stuck bit fails with 3,397 records missing |
| `fourstate` | 300 | pass, and the planted fault is caught |
| `training-stats` | 54 | pass |
| `model` | 208 | pass, three Murphi models |

## Seeds

Synthesis gives 41,337 LUT4, 6,562 CCU2C, 156 TRELLIS_DPR16X4, 152 DP16KD
and 57,035 flip-flops, and nextpnr packs 58,539 logic cells (70.0 %).

| | Seed 8 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Word, left (100 MHz) | 102.3 | 55.6 | - | 101.8 |
| Word, right (100 MHz) | 100.6 | 107.6 | - | 104.5 |
| Merge (75 MHz) | 83.1 | 78.6 | - | 83.4 |
| SRAM (125 MHz) | 129.4 | 126.9 | - | 128.0 |
| Bridge (100 MHz) | 112.6 | 89.1 | - | 105.3 |
| Command (50 MHz) | 66.5 | 57.3 | - | 63.7 |
| Router2 iterations | 92 | 133 without rip-up | - | 88 |
| Hold, worst slack | 0.383 ns | 0.383 ns | - | 0.383 ns |
| Crossings (1,976 paths, 70 Gray pointers) | pass | pass | - | pass |
| Start spread of 38 pins, limit 5 ns | 1.795 ns | 3.036 ns | - | 2.045 ns |
| Bridge flags `rxf_n` / `txe_n`, limit 1.40 ns | 1.317 / 1.342 ns | 1.317 / 1.342 ns | - | 1.317 / 1.342 ns |
| Setup report, endpoints below 0 ns | 25 (worst -0.453 ns) | 145 (worst -8.414 ns) | - | 27 (worst -0.594 ns) |
| Seed verdict | pass | fail | fail | pass |

The rip-up of seed 2 stalled at iteration 415 with two failing arcs, and its
second run without rip-up misses the left word and bridge clocks. The
rip-up of seed 3 diverged (15,421 overused wires at iteration 42) and was
stopped after 55 minutes, and its second run was stopped after 55 minutes at
iteration 46, so seed 3 has no routed design. Every figure equals that of
`runs/release-1.2.md`, as expected from the same netlist, constraints and
seeds, and the placement picture of seed 8 is byte-identical to the one
below.

![placement of seed 8, coloured by floorplan region](img/pnr-full-thirty-fourth-seed8.png)

## Not checked

The setup-report bar of release 1.2 is still not met, and the verdict only
reports the setup counts (`PNR_SETUP_RULE=reported`).
