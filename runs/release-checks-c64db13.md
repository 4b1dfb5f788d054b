# Full-length checks of commit c64db13

## What was run

The full-length targets of `make release`, each on its own clean clone of
commit `c64db13` with its own build folder, side by side:

```
make tb-full; make tb-coverage; make fourstate; make netlist-smoke; make training-stats; make model
```

Commit `c64db13` returns the link-side RTL and its tests to those of
`8ccef0d`. The later commits up to the landed one change the flow, its
self-tests, documents and records, not the RTL or its tests. The targets ran
as separate commands, not as one `make release`. `8ccef0d` itself had not
been through these targets; its lockstep runs against `95423e9` are in
`runs/pnr-full-twentieth.md`.

## Result

| Target | Result |
|---|---|
| `make tb-full` | 5 of 5 cases pass, 480 of 480 trainings equal the model (926 s) |
| `make tb-coverage` | 95.7 %, 3,038 of 3,175 lines, target 90 % |
| `make fourstate` | Pass on the unmodified core, 200 us, no unknown control output; the planted fault is caught (`eclk_stop` unknown at 30 ns) |
| `make netlist-smoke` | `traffic_steady` passes on the synthesized netlist (0 misses); the planted stuck data bit fails it with 1,391 misses and 3,321 records missing (1,765 s) |
| `make training-stats` | 1,024 of 1,024 within two taps of the eye centre at 25 ps a tap, 1,007 of 1,024 (98.3 %) at 22 ps with the misses printed, 1,024 of 1,024 at 28 ps, target 95 % |
| `make model` | Both models pass: `merge_protocol` 44,354,882 states, `merge_pipeline` 18,772,185 states |

## Figures

`tb-full` at full dwell, every case checked against the reference model for
record order, count and block CRCs:

| Case | Figures |
|---|---|
| `burst_rate` | 62.5 M records/s into the SRAM over 400 us, 0 required records missing |
| `training_retrains` | 320 trainings equal the model; the first training takes 1.438 ms from power-up and each retrain after it 1.287 to 1.291 ms |
| `sustained_rate` | 338,489 hits in 21 ms, link FIFO peak 2 of 2,048, burst FIFO 31 of 4,096, SRAM 517 and 518 records after each 10 ms |
| `reference_loss_full` | 723,336 hits, 0 required records missing |
| `host_stall` | SRAM peak 799,931 of 1,048,576 records, 0 required records missing |

```
[   1437.600 us] every live link trained after 1437.6 us
[  22536.200 us] register 0x4002: 517 of at most 1048576
[  22790.600 us] records: 338489 hits sent, 337936 records received, 0 required missing, 553 allowed losses, 0 unexpected, 0 duplicates, 0 order errors, 0 losses reported in headers
[  51680.200 us] register 0x4002: 799931 of at most 1048576
[  14547.200 us] training: 320 trainings compared, 0 differ from the model, 0 not compared; 320 of 320 model choices within two taps of the eye center
```
