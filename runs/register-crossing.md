# Register crossing with one access at a time

Up to release 1.1 a register crossing told the answer to the current
access from a stale one by a one-bit parity, and an abort lowered the
request line at once. A target clock that stopped without a clock-loss flag
across two aborted accesses could therefore deliver the first access's
answer while the third was waiting, with the same parity. A bridge reset
also lowered the request line and cleared the request fields while the
target side could still hold a high sample of the line in its
synchronizer, so the target could start an access with fields that were
changing.

Commit `eced2f9` keeps one access open per crossing until its answer has
come back or its target side has been reset. The request line, the request
fields and the acknowledge synchronizer of the bridge side have no reset, a
`reset_sync` of the target's reset tells the bridge side that its target
side was reset, and the target side reports through a synchronized flag
that it has seen the line low since its reset. An abort and a bridge reset
only mark the open access for its answer to be dropped, and the hub answers
an access to a held crossing with status 2 at once (Registers, Register
crossings). The parity bits are gone.

## Runs on `eced2f9`

| Command | Result |
|---|---|
| `make lint` | pass |
| `make unit-bridge` | 10,750 passed, 0 failed (`tb_register` 1,670) |
| `make tb-short` | 34 passed, 0 failed |
| `make kept-copies` | pass, every listed copy kept |
| `make fourstate` | pass, planted fault caught at 30 ns |
| `make decoder-growth` | pass |
| `make signoff-selftest` | pass |
| `make mutation` | every row caught |
| `make ooc-unit-register_hub+100` | 146.6 MHz against 133.3 |
| `make ooc UNIT=register_crossing UNIT_MHZ=100 UNIT_CLOCKS="target_clk=125"` | bridge 342.1 MHz against 133.3, target 308.9 MHz against 166.7 |

The held case of `tb_register` is answered within its bound of 8 cycles,
and the write that follows it 120 bridge cycles after the clock restart is
performed. Three planted breaks were run on copies of the RTL and each
failed the unit bench: a release value of `0x00010001` (the release read), a
hub that ignores the held flag (five checks of the held case) and a
crossing that lowers its request on an abort (the 8-cycle bound).

## Before and after

The crossing out of context was run the same way on the RTL of release 1.1
(`718c039`). Synthesis of the whole design is compared with release 1.1
(`runs/release-1.1.md`).

| Figure | Release 1.1 | `eced2f9` |
|---|---|---|
| `register_crossing`, bridge clock (MHz) | 325.8 | 342.1 |
| `register_crossing`, target clock (MHz) | 340.1 | 308.9 |
| `register_crossing`, flip-flops / logic cells | 264 / 47 | 268 / 41 |
| `register_hub` (MHz) | 145.9 | 146.6 |
| LUT4 | 41,289 | 41,290 |
| CCU2C | 6,551 | 6,547 |
| Flip-flops | 56,903 | 56,935 |

## Not run

No full place and route was run, so the routed crossing and hold checks of
the new paths (the target reset into each crossing's `reset_sync`, the free
flag into its synchronizer and the acknowledge synchronizer without reset)
and the closure of every clock on the new netlist are not shown. The
out-of-context figures do not include hold.
