# Short top-level testbench on the release candidate

## Command

```
make tb-short TB_JOBS=4
```

Run on a clean clone of commit `718a459`. `tb-short` runs the model
self-test, the 25 scenarios in `tests/cases/tb/short` and the two planted
faults, with 4 jobs, in about 3 minutes of wall time. Logs are in
`build/tb/logs/short`.

## Result

28 of 28 tests pass, and no scenario is a listed miss.

| Scenario | Result | Hits sent / records received | Trainings compared |
|---|---|---|---|
| block_lengths | pass | 3,021 / 3,021 | 32, all match |
| bridge_clock_loss | pass | 4,846 / 2,455 | 32, all match |
| bridge_reset | pass | 9,015 / 7,398 | 32, all match |
| burst_all | pass | 35,083 / 34,895 | 32, all match |
| burst_latest | pass | 44,400 / 43,907 | 32, all match |
| command_reset_training | pass | 2,359 / 1,991 | 96, all match |
| dead_link_returns | pass | 9,798 / 9,523 | 34, all match |
| domain_reset_sync | pass | 4,922 / 4,321 | 48, all match |
| entries_at_full_fifos | pass | 120,120 / 90,711 | 36, all match |
| link_joins_epoch | pass | 3,191 / 2,820 | 33, all match |
| link_killed | pass | 14,296 / 13,968 | 34, all match |
| quiet_pair | pass | 3,176 / 2,853 | 32, all match |
| reference_loss | pass | 6,037 / 4,855 | 64, all match |
| register_resets | pass | 2,281 / 1,297 | 64, all match |
| reset_each_domain | pass | 4,021 / 3,333 | 64, all match |
| retrain_busy | pass | 3,877 / 3,428 | 33, all match |
| sram_reset | pass | 15,231 / 5,129 | 32, all match |
| stuck_inputs | pass | 4,970 / 4,394 | 34, all match |
| sync_during_burst | pass | 35,220 / 35,072 | 32, all match |
| sync_during_sweep | pass | 3,272 / 2,812 | 33, all match |
| sync_mid_traffic | pass | 8,326 / 7,740 | 32, all match |
| traffic_steady | pass | 4,587 / 4,072 | 32, all match |
| training_all | pass | 0 / 0 | 32, all match |
| word_clock_restart | pass | 2,477 / 1,267 | 96, all match |
| word_phase_power_up | pass | 1,771 / 603 | 128, all match |
| planted swap, planted bit flip | caught | | |

The hits that are not received all fall in loss windows that the scenario
allows, for example hits sent before the first training or the SYNC, hits
that a fault or a domain reset cut off, and the late drops at a join. In
every scenario no required hit is missing, no record is duplicated or out of
order, and every block CRC is good.

Over the 25 scenarios, 1,149 trainings were compared with the bit-exact
model, and all 1,149 gave the same counts, period, tap and slip.

Figures:

```
merge wait: link 11 fault, longest stall of the merge with 595 hits of other links queued 0.53 us (0.66 us in the 40 us before the fault), limit 10.0 us
merge wait: link 27 fault, longest stall of the merge with 623 hits of other links queued 0.63 us (0.53 us in the 40 us before the fault), limit 10.0 us
link FIFO peak: 1105 of 2048 entries on link 31, limit 2047                                   (burst_latest)
burst FIFO peak: 4093 of 4096 records, limit 4096                                             (burst_latest)
word phase: power-up 4, release in reference cycle 46061 (1 mod 4), slips: 4 2 25 30 10 20 26 4 ...
word phase: power-up 4, slips less 8 bits per release cycle: 28 26 17 22 2 12 18 28 ...
word phase: 32 links compared with the first power-up, 0 differ
```

In `burst_latest` the latest link holds 1,105 of its 2,048 entries at its
peak and the others 809 to 822; the burst FIFO fills, which holds the merge
back without loss.
