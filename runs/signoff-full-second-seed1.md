# Routed checks on the second full run, seed 1

## What was run

`make signoff SEED=1` on the routed seed 1 of `runs/pnr-full-second.md`
(commit `2dbec2e`). The target routes the seed again with the export script
and compares the configuration with the flow's. The re-route produced a
configuration identical to the flow's (`cmp` found no difference), but
nextpnr then exited with an error because five clocks miss their targets, so
the make rule stopped before it renamed the export. The three checks were
then run outside make on that export with the same commands the make targets use:

```
python3 scripts/signoff/timing_check.py hold --export .../export.json.partial
python3 scripts/signoff/timing_check.py crossings --export ... --lpf constraints/abiuret.lpf --netlist build/flow/abiuret.json
python3 scripts/signoff/timing_check.py start --export ... --sequencer '(^|\.)(start|deserializer_start)\.'
```

## Results

```
hold: 105413 same-domain register inputs, worst 10 searched
hold: PASS: no violation, worst slack 0.383 ns
start: 32 deserializer reset, 2 divider reset, 4 edge clock stop
  signal               pins  earliest ns  latest ns  spread ns  limit ns
  edge clock stop         4        5.492      7.413      1.921     5.000  ok
  divider reset           2        5.377      6.742      1.365     5.000  ok
  deserializer reset     32        3.740      8.265      4.525     5.000  ok
start: PASS: every start pin changes within one edge clock cycle of its command edge
crossings: 2289 register-to-register paths between clock domains
crossings: FAIL: 385 unclassified, 0 over their limit
```

| Check | Result |
|---|---|
| Hold, same clock domain | Pass, worst slack 0.383 ns |
| Controlled start, spread of the 38 start pins | Pass, 4.525 ns against 5 ns |
| Clock crossings | Fail: 1,904 paths classified and within their limits, 385 unclassified |

The unclassified paths end at data inputs (230 at M, 97 at DI, 20 at WD) and
at asynchronous resets (38 at LSR). The check recognizes a crossing by the
names of its registers. Synthesis renamed the last stage of several reset
synchronizers after the block that uses the reset (for example
`core.bridge.rst`), and the training command opcode reaches the command
unit's `training` register through logic, with no name the check knows. None
of the 385 was over a limit, but an unclassified path is a failure, so the
crossing check does not pass.

## What follows

The start-pin spread leaves 0.475 ns, and it was measured on one seed of a
design whose clocks do not yet meet their targets. The crossing check needs
the synthesis to keep the synchronizer names (a `keep` on those registers) or
a classification by cell rather than by name.
