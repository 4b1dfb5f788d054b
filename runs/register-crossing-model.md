# Register crossing model

The one-access rules of the register crossing (specification, Register
crossings and Crossing model) were checked with the Murphi model
`model/murphi/register_crossing.m`. The verifier was generated with Rumur
v2025.02.02, compiled with `cc -O2 -mcx16` (GCC 12.4.0) and run with 15
threads under the runner's 300 s limit.

## Final run

`make model-register_crossing` on commit `5df61b7`:

```
run-model: register_crossing: PASS, 4115184 states, 27833350 rules fired (68 s)
```

No assertion fails and the liveness property holds, so the rules of this
release give no counterexample. The model found no fault in the RTL.

## Cutting the model down

| Step | States | Time | Result |
|---|---|---|---|
| First version, a synchronizer stage late on any number of edges | 14,832,673 | 46 s | `no free access tag`, not a fault of the design |
| Stage late on one edge only, hub status path with its synchronizers and two register stages | over 83.9 M | over 300 s | Stopped by the limit |
| Status path replaced by a free give-up, calm hub gives up only on a refused access | 4,153,248 | 75 s | Liveness violated, not a fault of the design |
| Calm hub also gives up on an access that a target reset ended | 4,115,184 | 62 s | No error |

The first error came from a free flag that a synchronizer kept from before
a target reset shorter than a bridge cycle. The trace kept the old value on
two edges in a row while the input stayed low, which a flop cannot do, so
each first stage may now be late by one edge per change. The second run held
the hub's reset and clock-loss status in a two-flop synchronizer and the
hub's input and selection registers. Their only effect at the crossing is
an abort at some cycle, which the hub's free give-up already gives, so they
were taken out.

The liveness failure was an access whose request a short target reset had
lowered after the crossing took it. The hub waited for an answer that could
not come, because the calm model allowed a give-up only on an access that
the crossing had refused. The design's time-out answers such an access with
status 2, so the calm hub may give up on both kinds of lost access and on
no other.

## Planted breaks

`make model-breaks` copies the model, changes one rule in each copy and
fails unless every copy fails. Run on `5df61b7`:

| Break | States | Failure |
|---|---|---|
| Request lowered on an abort | 29,503 | Request fields read with the line low |
| Request raised without the free flag | 148,749 | Two earlier accesses still in flight |
| Bridge reset lowers the request and clears the fields and the acknowledge synchronizer (release 1.1) | 25,213 | Request fields read with the line low |
| Target side starts from a low request after its reset | 13,317 | Request fields read with the line low |
| Request kept up through a target reset | 3,564,977 | Liveness violated |

The state counts vary from run to run, because the threads find an error in
different orders. In the abort case the hub gave up one cycle after the
request rose, the target had already seen it high and took the fields after
the line fell. In the release 1.1 case the request rose, the target's
synchronizer showed it high after two target edges, and the bridge reset
came before the third edge, at which the target took the cleared fields. The
unit bench resets the bridge two cycles after `reg_request`, after the
fields are taken, so no bench case places a bridge reset in that window.

A harmless change planted the same way passed the model, and the script
stopped with `1 planted breaks passed the model`.

## Not checked

The time-out, the settling wait and every delay are free choices, so the
cycle bounds of the Register crossings section are shown by the unit bench
only. The unit's 32-cycle limit, status 3, a stopped bridge clock and more
than one crossing lie outside the model.
