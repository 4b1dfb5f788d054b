# Full-length checks of the current design

## What was run

The full-length targets of `make release`, one after another on a clean
clone of commit `bbe205c`, after `scripts/install_tools.sh --full`:

```
make tb-full; make tb-coverage; make fourstate; make netlist-smoke; make training-stats; make model
```

The place and route of the same commit is `runs/pnr-full-fourteenth.md`, and
`make test` (`.ci/run` with an empty HOME) ran on a clean clone of commit
`2a1a39e`, whose RTL, constraints and flow are those of `bbe205c`. They were
run as separate commands, not as one `make release`.

## Result

| Target | Result |
|---|---|
| `make test` | 17 passed, 0 failed, in about 11 minutes after the tool check |
| `make tb-full` | 5 of 5 cases pass, 480 of 480 trainings equal the model |
| `make tb-coverage` | 96.3 %, 2,951 of 3,064 lines, target 90 % |
| `make fourstate` | Pass on the unmodified core, 200 us, no unknown control output; the planted fault is caught (`eclk_stop` unknown at 30 ns) |
| `make netlist-smoke` | `traffic_steady` passes on the synthesized netlist (0 misses); the planted stuck data bit fails it with 917 misses and 3,732 records missing |
| `make training-stats` | 1,024 of 1,024 within two taps of the eye centre at 25 ps a tap, 1,007 of 1,024 (98.3 %) at 22 ps with the misses printed, 1,024 of 1,024 at 28 ps, target 95 % |
| `make model` | Both models pass: `merge_protocol` 44,354,882 states in 70 s, `merge_pipeline` 18,772,185 states in 50 s |

## Figures

`tb-full` at full dwell, every case checked against the reference model for
record order, count and block CRCs:

| Case | Wall time | Figures |
|---|---|---|
| `burst_rate` | 38.5 s | 62.5 M records/s into the SRAM over 400 us, 0 required records missing |
| `training_retrains` | 112.6 s | 320 trainings equal the model, each retrain after the first takes 1.288 to 1.291 ms |
| `sustained_rate` | 142.1 s | 338,244 hits in 21 ms, link FIFO peaks 2 to 4 of 2,048, burst FIFO 25 to 32 of 4,096, SRAM 517 records after each 10 ms |
| `reference_loss_full` | 416.7 s | 723,356 hits, 0 required records missing |
| `host_stall` | 579.0 s | SRAM peak 799,988 of 1,048,576 records, 0 required records missing |

```
[  22525.600 us] register 0x4002: 517 of at most 1048576
[  22780.400 us] records: 338244 hits sent, 337691 records received, 0 required missing, 553 allowed losses, 0 unexpected, 0 duplicates, 0 order errors, 0 losses reported in headers
[  51679.600 us] register 0x4002: 799988 of at most 1048576
[  14550.000 us] training: 320 trainings compared, 0 differ from the model, 0 not compared; 320 of 320 model choices within two taps of the eye center
```

`tb-short` in `make test`: 28 of 28 cases pass, 1,213 trainings equal the
model, the longest merge stall after a stuck input is 0.54 us against
10 us (`stuck_inputs`), and the link FIFO peak of the latest link in
`burst_latest` is 1,105 of 2,048 entries.
