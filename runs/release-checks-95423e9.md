# Full-length checks of commit 95423e9

## What was run

The full-length targets of `make release`, each on its own clean clone of
commit `95423e9` with its own build folder, side by side:

```
make tb-full; make tb-coverage; make fourstate; make netlist-smoke; make training-stats; make model
```

The RTL and tests of `95423e9` are those of the landed design (commit
`07ed95f` returns them after the later trials). Its place and route is
`runs/pnr-full-eighteenth.md`, repeated on `07ed95f` in
`runs/pnr-full-twenty-third.md`. The targets ran as separate commands, not as
one `make release`. `make test` (`.ci/run` with an empty HOME) passed 17 of
17 checks in 13 minutes on a clean clone of commit `fc10dbf`, whose RTL,
constraints and flow are those of `07ed95f`; in its `tb-short`, 1,213
trainings equal the model, the longest merge stall after a stuck input is
0.54 us and the link FIFO peak of the latest link in `burst_latest` is 1,105
of 2,048 entries.

## Result

| Target | Result |
|---|---|
| `make tb-full` | 5 of 5 cases pass, 480 of 480 trainings equal the model (844 s) |
| `make tb-coverage` | 95.6 %, 2,983 of 3,119 lines, target 90 % |
| `make fourstate` | Pass on the unmodified core, 200 us, no unknown control output; the planted fault is caught (`eclk_stop` unknown at 30 ns) |
| `make netlist-smoke` | `traffic_steady` passes on the synthesized netlist (0 misses); the planted stuck data bit fails it with 917 misses and 3,732 records missing |
| `make training-stats` | 1,024 of 1,024 within two taps of the eye centre at 25 ps a tap, 1,007 of 1,024 (98.3 %) at 22 ps with the misses printed, 1,024 of 1,024 at 28 ps, target 95 % |
| `make model` | Both models pass: `merge_protocol` 44,354,882 states, `merge_pipeline` 18,772,185 states |

## Figures

`tb-full` at full dwell, every case checked against the reference model for
record order, count and block CRCs:

| Case | Figures |
|---|---|
| `burst_rate` | 62.5 M records/s into the SRAM over 400 us, 0 required records missing |
| `training_retrains` | 320 trainings equal the model; the first training takes 1.437 ms from power-up and each retrain after it 1.288 to 1.291 ms |
| `sustained_rate` | 338,244 hits in 21 ms, link FIFO peaks 1 to 2 of 2,048, burst FIFO 32 of 4,096, SRAM 517 records after each 10 ms |
| `reference_loss_full` | 723,348 hits, 0 required records missing |
| `host_stall` | SRAM peak 799,988 of 1,048,576 records, 0 required records missing |

```
[  22525.600 us] register 0x4002: 517 of at most 1048576
[  22780.400 us] records: 338244 hits sent, 337691 records received, 0 required missing, 553 allowed losses, 0 unexpected, 0 duplicates, 0 order errors, 0 losses reported in headers
[  51679.600 us] register 0x4002: 799988 of at most 1048576
[  14550.000 us] training: 320 trainings compared, 0 differ from the model, 0 not compared; 320 of 320 model choices within two taps of the eye center
```
