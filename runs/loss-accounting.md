# Loss accounting at the bridge

## Cause

Word 1 of every block in the output FIFO carried the records of the data
blocks that the framer had ended before it, and the bridge subtracted the
records it had delivered. The difference therefore left out the loss count
of a data block lost at the bridge and the event data of a lost SRAM-reset
status block, so those records were counted nowhere. A joint SRAM and
bridge reset also cleared the bridge's epoch of the last data block
delivered (`record_count_reset`), and the bridge then left the epoch start
flag to the framer, which had already spent it on a block lost in the
output FIFO.

## Fix

Both running counts now add what a block accounts for: a data block its
records and its loss count, a status block its last word, the event data.
The output FIFO forms the sum of word 2's two fields when it sees word 2 and
adds it, or the last word of a status block, one cycle after the block end.
The bridge takes the difference and the block's own sum into registers in
`TX_LOSS`, adds them when word 2 leaves, and adds the result to its count
when the CRC word is taken, so every step is one registered 32-bit adder.
The bridge's epoch of the last data block delivered has no reset now, and a
data block is flagged when none has been delivered since configuration, so
`record_count_reset` is gone. The rules are in the specification's Loss
counts and Epoch start flag subsections of Blocks.

## Figures

Before is `c298056` (the RTL of `b5c09a2`), after is `74a74e9`. The unit
rows are `make ooc-unit-bridge+100` and
`make ooc-unit-output_fifo+125+read_clk@100` (targets 133.3 MHz for the
bridge clock and 166.7 MHz for the SRAM clock), the full design
`make synth`.

| Figure | Before | After |
|---|---|---|
| `bridge` Fmax | 166.6 MHz | 160.7 MHz |
| `bridge` LUT4 / CCU2C / TRELLIS_FF | 861 / 66 / 469 | 877 / 82 / 533 |
| `output_fifo` Fmax, write / read | 251.7 / 167.1 MHz | 284.7 / 165.7 MHz |
| `output_fifo` LUT4 / CCU2C / TRELLIS_FF | 188 / 70 / 413 | 191 / 79 / 433 |
| Full design LUT4 / CCU2C / TRELLIS_FF | 41,289 / 6,551 / 56,903 | 41,367 / 6,572 / 56,984 |

The bridge's worst path is still the subtract of the delivered count from
word 1 into the saturated loss register, as before the change:

```
Info:   clk-to-q  0.46  0.46 Source accounted_delivered_TRELLIS_FF_Q.Q
Info:                          Sink lost_CCU2C_S1_15$CCU2_COMB0.B
Info:      setup  0.00  6.22 Source tx_word_LUT4_Z_17_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D_TRELLIS_FF_Q_1.DI
Info: Max frequency for clock 'clk': 160.73 MHz (PASS at 133.33 MHz)
```

## Checks

`make lint`, `make unit-bridge` (10,750 passed), `make unit-readout` (11
scenarios and the 9 planted runs), `make tb-short` (34 of 34), `make synth`,
`make kept-copies` and `make fourstate` pass on `74a74e9`, and `make test`
passes 19 of 19 in 830 s. The new `bridge_reset_losses` scenario takes 3 s
and the joint reset case of `tb_bridge` well under a second.

The new unit checks were run on copies of the tree with one break each:

| Break | Failing check |
|---|---|
| Loss counts of data blocks left out of both counts | `tb_bridge` full-FIFO and bridge-reset cases, `bridge_reset_losses` |
| Status blocks left out of both counts | `tb_bridge` joint reset (loss count), `bridge_reset_losses` |
| Delivered epoch cleared by the joint reset, flag only on a known epoch | `tb_bridge` joint reset (epoch start flag) |

## Not checked

No full place and route was run, so the effect on the committed seeds is
not known, and hold was not checked out of context. No top-level case yet
loses a status block or the first data block of an epoch at a bridge reset.
A bridge reset that asserts within the setup window of the edge on which a
CRC word leaves can make the bridge's count and the host disagree about that
block, and no bench places a reset there.
