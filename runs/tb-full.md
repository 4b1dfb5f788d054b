# Full-length testbench on the release candidate

## Command

```
make tb-full TB_JOBS=8
```

Run by `make release` on a clean clone of commit `718a459`. The bench is
built with the core's full dwell of 1,024 cycles, and every case drives all
32 decoders through the bit-level line model (no case feeds words directly).
The five cases in `tests/cases/tb/full` ran side by side; the target took
601 s of wall time. The same commit's RTL gave identical figures in an
earlier run of the same cases. Logs are in `build/tb/logs/full`.

## Result

| Case | Simulated time | Wall time | Result |
|---|---|---|---|
| `burst_rate` | 5.2 ms | 39.8 s | pass |
| `training_retrains` | 14.5 ms | 122.2 s | pass |
| `sustained_rate` | 22.8 ms | 141.4 s | pass |
| `reference_loss_full` | 61.5 ms | 385.5 s | pass |
| `host_stall` | 92.1 ms | 568.9 s | pass |

Every case checks record order, count and block CRCs against the reference
model, and no required record is missing, duplicated or out of order in any
of them. Over the five cases 480 trainings were compared with the bit-exact
model and all 480 agree.

## Figures

Sustained 16 M hits/s (`sustained_rate`, 500 k hits/s on each of 32 chips for
21 ms). The peak registers are read and cleared after training, then after
each 10 ms:

```
link FIFO peak: 3 of 2048 entries on link 0, limit 2047
burst FIFO peak: 16 of 4096 records, limit 4095
link FIFO peak: 2 of 2048 entries on link 0, limit 2047
burst FIFO peak: 19 of 4096 records, limit 4095
register 0x4002: 518 of at most 1048576
link FIFO peak: 2 of 2048 entries on link 0, limit 2047
burst FIFO peak: 22 of 4096 records, limit 4095
register 0x4002: 517 of at most 1048576
records: 338244 hits sent, 337691 records received, 0 required missing, 553 allowed losses, 0 unexpected, 0 duplicates, 0 order errors, 0 losses reported in headers
```

The SRAM peak fill stays at about 518 records in both 10 ms intervals, and
the link FIFO and burst FIFO peaks stay within a few entries, so the buffers
do not grow under the sustained rate.

Host stall of 50 ms at 16 M hits/s (`host_stall`). The SRAM peak is read when
the host returns:

```
register 0x4002: 800280 of at most 1048576
link FIFO peak: 2 of 2048 entries on link 0, limit 2047
burst FIFO peak: 14 of 4096 records, limit 4095
records: 1449421 hits sent, 1448860 records received, 0 required missing, 561 allowed losses, 0 unexpected, 0 duplicates, 0 order errors, 0 losses reported in headers
```

The stall fills 800,280 of the SRAM's 1,048,576 records (76 %), and every
record is delivered after the host returns.

Bursts (`burst_rate`): a 1,000-hit burst on every link at once, then one
where link 31 is 6 us late:

```
merge output: peak 62.5 M records/s into the SRAM over 400 us, 50414 records written
records: 100020 hits sent, 99458 records received, 0 required missing, 562 allowed losses, ...
```

Retrains (`training_retrains`): ten full retrains of all 32 links, each
compared with the model. The first training after power-up takes 1,436.6 us
and each full retrain 1,286.0 to 1,289.6 us, against the 5 ms spill gap.

Reference loss (`reference_loss_full`): the host stalls 45 ms, the
reference stops 40 ms into the stall with about 640,000 records in the
buffer, and returns 1 ms later. The reference-loss status block arrives,
every link retrains (64 trainings compared in all), and every record
accepted before the loss is delivered.

The allowed losses are hits that the bench's rules let a link lose (the
testbench's README): hits sent before the link's first training, around the
reference loss, and the late drops that the merge's joining rule allows.

## Not run

A sustained run longer than 21 ms was not made; the boundedness rests on the
two 10 ms readings above.
