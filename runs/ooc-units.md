# Units timed out of context

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and routed with
`nextpnr-ecp5 --out-of-context --placer static` at a target a third above its
own clock, so that the full device can take that margin back. The output
FIFO's two clocks are constrained separately (its read side runs on the
100 MHz bridge clock). The figures are nextpnr's after routing. Hold is not
checked out of context.

## Command

```
make -j4 ooc-units
```

## Run on commit `34ee07b`

Run with `make -j4 ooc-units` in the working tree of `34ee07b`, the RTL of
release 1.2, while eight full place-and-route runs shared the machine.
Every unit meets its target. Release 1.2 changes the filter unit (settings
reset), the SRAM controller (registered peak flag), the output FIFO and the
bridge (loss accounting) and the register hub (status 2 for a held
crossing). The register crossing and the command unit are not in the list.
`register_hub` is again the closest to its target.

| Unit | Clock | Target (MHz) | Achieved (MHz) | On `b5c09a2` |
|---|---|---|---|---|
| `merge_tree` | merge | 100.0 | 121.8 | 121.8 |
| `burst_writer` | merge | 100.0 | 184.9 | 184.9 |
| `receiver_side` | word | 133.3 | 155.6 | 155.6 |
| `receiver_side` | eye-scan read | 133.3 | 158.3 | 158.3 |
| `link_decoder` | word | 133.3 | 211.1 | 211.1 |
| `link_filters` | word | 133.3 | 175.0 | 176.4 |
| `link_counters` | word | 133.3 | 185.9 | 185.9 |
| `fifo_peaks` | word | 133.3 | 207.6 | 207.6 |
| `sram_controller` | SRAM | 166.7 | 201.4 | 202.6 |
| `framer` | SRAM | 166.7 | 199.6 | 199.6 |
| `output_fifo` | SRAM / bridge | 166.7 / 133.3 | 284.7 / 165.7 | 251.7 / 167.1 |
| `async_fifo` (2,048 x 36) | both sides at SRAM | 166.7 | 261.9 write, 226.8 read | 261.9, 226.8 |
| `bridge` | bridge | 133.3 | 160.7 | 166.6 |
| `register_hub` | bridge | 133.3 | 146.6 | 145.9 |

## Run on commit `b5c09a2`

Run with `make -j3 ooc-units` in the working tree of `32bdcea`, whose RTL is
that of `b5c09a2` (2 minutes 52 seconds; the stages of `framer`,
`link_filters`, `receiver_side` and `async_fifo` had been run just before
with the same inputs and were taken from the cache). Every unit meets its
target. `async_fifo` is timed with its default parameters, so its middle
level of reset copies, used only by the burst and side FIFOs, is not in
this run.

| Unit | Clock | Target (MHz) | Achieved (MHz) |
|---|---|---|---|
| `merge_tree` | merge | 100.0 | 121.8 |
| `burst_writer` | merge | 100.0 | 184.9 |
| `receiver_side` | word | 133.3 | 155.6 |
| `receiver_side` | eye-scan read | 133.3 | 158.3 |
| `link_decoder` | word | 133.3 | 211.1 |
| `link_filters` | word | 133.3 | 176.4 |
| `link_counters` | word | 133.3 | 185.9 |
| `fifo_peaks` | word | 133.3 | 207.6 |
| `sram_controller` | SRAM | 166.7 | 202.6 |
| `framer` | SRAM | 166.7 | 199.6 |
| `output_fifo` | SRAM / bridge | 166.7 / 133.3 | 251.7 / 167.1 |
| `async_fifo` (2,048 x 36) | both sides at SRAM | 166.7 | 261.9 write, 226.8 read |
| `bridge` | bridge | 133.3 | 166.6 |
| `register_hub` | bridge | 133.3 | 145.9 |

## Run on commit `ea66d5a`

Run with `make -j6 ooc-units` on a clean clone of commit `ea66d5a`, the
design with the channel filter and the six defect fixes since release 1.0
(2 minutes 38 seconds). Every unit meets its target, and `link_filters` is
new in the list.

| Unit | Clock | Target (MHz) | Achieved (MHz) | On `d884325` |
|---|---|---|---|---|
| `merge_tree` | merge | 100.0 | 126.6 | 126.6 |
| `burst_writer` | merge | 100.0 | 184.9 | 185.0 |
| `receiver_side` | word | 133.3 | 148.0 | 148.0 |
| `receiver_side` | eye-scan read | 133.3 | 166.8 | 166.8 |
| `link_decoder` | word | 133.3 | 204.1 | 213.6 |
| `link_filters` | word | 133.3 | 174.0 | - |
| `link_counters` | word | 133.3 | 185.9 | 185.9 |
| `fifo_peaks` | word | 133.3 | 207.6 | 187.7 |
| `sram_controller` | SRAM | 166.7 | 202.6 | 176.3 |
| `framer` | SRAM | 166.7 | 189.2 | 197.8 |
| `output_fifo` | SRAM / bridge | 166.7 / 133.3 | 251.7 / 167.1 | 262.4 / 164.7 |
| `async_fifo` (2,048 x 36) | both sides at SRAM | 166.7 | 259.4 write, 248.3 read | 259.4 write, 248.3 read |
| `bridge` | bridge | 133.3 | 166.6 | 156.0 |
| `register_hub` | bridge | 133.3 | 145.9 | 145.9 |

The decoder loses 9.5 MHz to the filter stage and keeps 53 % over its target.
The SRAM controller's logic did not change (only simulation checks were
added), and its 26 MHz gain is a different mapping of the same RTL, which
shows how far these figures move between runs. The command unit is not in
the list; `make ooc UNIT=command_unit UNIT_MHZ=50` gave 80.2 MHz against
66.7 MHz after its reset change, and 81.4 MHz before it.

## Run on commit `d884325`

Run with `make -j6 ooc-units` on a clean clone of commit `d884325`, whose
link-side RTL is that of `8ccef0d` (193 s). Every unit meets its target. Only
the link-side RTL differs from that of the run on `07ed95f` below, and every
other unit gives the same figures.

| Unit | Clock | Target (MHz) | Achieved (MHz) | On `07ed95f` |
|---|---|---|---|---|
| `merge_tree` | merge | 100.0 | 126.6 | 126.6 |
| `burst_writer` | merge | 100.0 | 185.0 | 185.0 |
| `receiver_side` | word | 133.3 | 148.0 | 147.9 |
| `receiver_side` | eye-scan read | 133.3 | 166.8 | 168.2 |
| `link_decoder` | word | 133.3 | 213.6 | 205.6 |
| `link_counters` | word | 133.3 | 185.9 | 185.9 |
| `fifo_peaks` | word | 133.3 | 187.7 | 187.7 |
| `sram_controller` | SRAM | 166.7 | 176.3 | 176.3 |
| `framer` | SRAM | 166.7 | 197.8 | 197.8 |
| `output_fifo` | SRAM / bridge | 166.7 / 133.3 | 262.4 / 164.7 | 262.4 / 164.7 |
| `async_fifo` (2,048 x 36) | both sides at SRAM | 166.7 | 259.4 write, 248.3 read | 259.4 write, 248.3 read |
| `bridge` | bridge | 133.3 | 156.0 | 156.0 |
| `register_hub` | bridge | 133.3 | 145.9 | 145.9 |

The receiver side's worst word path is a receiver's sweep-start logic
(`receivers[13]`), and the decoder's is its `take_item` and `down` decision.

## Run on commit `07ed95f`

Run with `make -j6 ooc-units` on a clean clone of commit `07ed95f`, the
current design (RTL of `95423e9`). Every unit meets its target.

| Unit | Clock | Target (MHz) | Achieved (MHz) | On `bbe205c` |
|---|---|---|---|---|
| `merge_tree` | merge | 100.0 | 126.6 | 126.6 |
| `burst_writer` | merge | 100.0 | 185.0 | 185.0 |
| `receiver_side` | word | 133.3 | 147.9 | 149.9 |
| `receiver_side` | eye-scan read | 133.3 | 168.2 | 167.5 |
| `link_decoder` | word | 133.3 | 205.6 | 200.2 |
| `link_counters` | word | 133.3 | 185.9 | 185.9 |
| `fifo_peaks` | word | 133.3 | 187.7 | 187.7 |
| `sram_controller` | SRAM | 166.7 | 176.3 | 190.0 |
| `framer` | SRAM | 166.7 | 197.8 | 197.8 |
| `output_fifo` | SRAM / bridge | 166.7 / 133.3 | 262.4 / 164.7 | 262.4 / 164.7 |
| `async_fifo` (2,048 x 36) | both sides at SRAM | 166.7 | 259.4 write, 248.3 read | 260.7 write, 223.7 read |
| `bridge` | bridge | 133.3 | 156.0 | 156.0 |
| `register_hub` | bridge | 133.3 | 145.9 | 145.9 |

The SRAM controller is 13.7 MHz slower alone than on `bbe205c`, while on the
full device its clock rose from 119.7 to 132.7 MHz on the worst seed to 126.1
to 139.0 MHz on every seed (`runs/pnr-full-eighteenth.md`). Its worst path out
of context is now the source count (`fill_seen` into `count_source`), not the
decision. The message of commit `51cc7ee` compares its 176.3 MHz with the
170.7 MHz of the release run, not with this table's 190.0 MHz.

## Run on commit `bbe205c`

Run with `make -j6 ooc-units` on a clean clone of commit `bbe205c`. Every
unit meets its target.

| Unit | Clock | Target (MHz) | Achieved (MHz) |
|---|---|---|---|
| `merge_tree` | merge | 100.0 | 126.6 |
| `burst_writer` | merge | 100.0 | 185.0 |
| `receiver_side` | word | 133.3 | 149.9 |
| `receiver_side` | eye-scan read | 133.3 | 167.5 |
| `link_decoder` | word | 133.3 | 200.2 |
| `link_counters` | word | 133.3 | 185.9 |
| `fifo_peaks` | word | 133.3 | 187.7 |
| `sram_controller` | SRAM | 166.7 | 190.0 |
| `framer` | SRAM | 166.7 | 197.8 |
| `output_fifo` | SRAM / bridge | 166.7 / 133.3 | 262.4 / 164.7 |
| `async_fifo` (2,048 x 36) | both sides at SRAM | 166.7 | 260.7 write, 223.7 read |
| `bridge` | bridge | 133.3 | 156.0 |
| `register_hub` | bridge | 133.3 | 145.9 |

## Run on commit `1ba6351`

Run on a clean clone of commit `1ba6351`. Every unit meets its target, `receiver_side` too since its sample-point
choice is registered a cycle before it is sent.

```
ooc-units: receiver_side: summary: every timed clock meets its target; closure NOT shown, unchecked: hold
```

| Unit | Clock | Target (MHz) | Achieved (MHz) | Candidate `718a459` (MHz) |
|---|---|---|---|---|
| `merge_tree` | merge | 100.0 | 126.6 | 106.2 |
| `burst_writer` | merge | 100.0 | 187.2 | 170.5 |
| `receiver_side` | word | 133.3 | 142.1 | 133.0 (miss) |
| `receiver_side` | eye-scan read | 133.3 | 171.3 | 169.1 |
| `link_decoder` | word | 133.3 | 199.6 | 167.9 |
| `link_counters` | word | 133.3 | 190.8 | 160.3 |
| `fifo_peaks` | word | 133.3 | 187.7 | 207.2 |
| `sram_controller` | SRAM | 166.7 | 192.0 | 170.7 |
| `framer` | SRAM | 166.7 | 184.2 | 175.3 |
| `output_fifo` | SRAM / bridge | 166.7 / 133.3 | 272.0 / 164.5 | 271.4 / 164.4 |
| `async_fifo` (2,048 x 36) | both sides at SRAM | 166.7 | 282.6 write, 232.2 read | 166.9 write, 188.3 read |
| `bridge` | bridge | 133.3 | 163.8 | 151.7 |
| `register_hub` | bridge | 133.3 | 145.9 | 145.9 |

## Run on commit `541668a`

Run with `make -j2 ooc-units` on a clean clone of commit `541668a`, whose
RTL is that of the release candidate `718a459`.

```
ooc-units: receiver_side: summary: FAIL: clk
ooc-units: FAIL: 1 units miss their target or did not finish
```

| Unit | Clock | Target (MHz) | Achieved (MHz) |
|---|---|---|---|
| `merge_tree` | merge | 100.0 | 106.2 |
| `burst_writer` | merge | 100.0 | 170.5 |
| `receiver_side` | word | 133.3 | 133.0 (miss) |
| `receiver_side` | eye-scan read | 133.3 | 169.1 |
| `link_decoder` | word | 133.3 | 167.9 |
| `link_counters` | word | 133.3 | 160.3 |
| `fifo_peaks` | word | 133.3 | 207.2 |
| `sram_controller` | SRAM | 166.7 | 170.7 |
| `framer` | SRAM | 166.7 | 175.3 |
| `output_fifo` | SRAM / bridge | 166.7 / 133.3 | 271.4 / 164.4 |
| `async_fifo` (2,048 x 36) | both sides at SRAM | 166.7 | 166.9 write, 188.3 read |
| `bridge` | bridge | 133.3 | 151.7 |
| `register_hub` | bridge | 133.3 | 145.9 |

`receiver_side` misses by 0.3 MHz. Its worst path is the sweep's delay-move
state logic into the clock enable of a receiver's tap register, seven LUT
levels inside one receiver. It is left as is because the training must stay
bit-exact with the model, and the README lists it. `time_fanout` is not in the
table: it holds only registers between its ports, and the static placer does
not converge on it.
