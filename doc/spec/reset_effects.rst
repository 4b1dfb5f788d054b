Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

You can reset any domain but the supervisor's alone through the supervisor's
domain-reset register. No port accepts a transfer while the logic behind it
is in reset. Every FIFO and ``bus_sync`` crossing into or out of the domain,
the handshakes of the time base included, is held in reset on both sides.
The register crossing of the domain lowers its request line, and a register
access to the domain is answered with status 1.

===========  ================================================================
Domain       Effect of its reset alone
===========  ================================================================
Word clock   Every receiver of the side restarts and trains its link again,
             with the side's bit period back at 100 taps. Every decoder
             restarts with its link down, and the 16 link FIFOs of the side
             restart empty, so the merge sees those links absent until they
             come up again in the current epoch. Every filter setting of
             the side returns to 0, so every hit passes, and the
             filtered-hit counters restart at 0. This reset and
             configuration are the only ones that clear the settings
             (Channel filter, Resets). The word clock keeps running.
Merge        Every leaf and node is cleared and every leaf is absent. The 32
             link FIFOs and the burst and side FIFOs restart, so their
             contents are lost, and records are dropped at the burst FIFO
             while it is in reset. The records lost in the burst FIFO and in
             the burst writer's input buffer and those dropped are counted in
             the next data block's loss count. Decoders of up links write a
             link-up entry again when their FIFO leaves reset.
Command      The time base restarts, every up link goes down without a
             retrain request, and the startup SYNC starts the next epoch
             (Timestamp extension, Reset of one domain). The start sequencer
             is outside this reset, so the word clocks keep running and
             every training in progress goes on. The command outputs and
             the training mask are outside it too, since only the command
             output reset clears them (Command outputs through resets). A
             frame that has started is sent whole and followed by the idle
             gap, and the mask keeps every chip in training, which the
             startup SYNC then marks silent. The command unit stops new
             frames two command cycles after the domain reset asserts, as
             that section gives. A training frame whose done the reset
             clears is sent again after the startup SYNC, because the
             receiver keeps its request raised until it sees done.
SRAM         The records in the SRAM and the block being written are
             discarded and reported in an SRAM-reset status block. Finished
             blocks in the output FIFO reach the host intact and the sequence
             number continues (Buffering and readout, Registers). When the
             bridge domain is reset with it, the finished blocks are lost and
             counted as in the Bridge row.
Bridge       The output FIFO is emptied on both sides, the block being sent
             is cut off and the next block carries sequence number 0. The
             records, loss counts and status counts of the lost blocks are
             added to the loss count of the next data block delivered whole,
             because the running counts of the output FIFO and the bridge
             have no reset (Loss counts, Resets and the bridge). The next
             data block delivered whole carries the epoch start flag when
             its epoch differs from that of the last one delivered whole
             before the reset (Epoch start flag). Both hold as well when the
             SRAM domain is reset together with the bridge domain. A
             register access in flight is completed by its crossing, which
             discards the answer.
Oscillator   Only at configuration, which resets every other domain as
             well, so the supervisor is never reset alone. It then holds
             every other domain in reset and runs the power-up sequence.
===========  ================================================================

An access to a domain in the first cycle after its reset ends is answered
normally, because a target accepts a request only after it has seen the
request line low following its reset, and the hub waits until the domain has
been out of reset for 255 bridge clock cycles (Registers). A command that
waits in the bridge's receive FIFO when the bridge domain leaves reset is read
in its first cycle out of reset and answered normally.

Word clock restart
~~~~~~~~~~~~~~~~~~

The word clocks stop and restart only in the controlled start. It runs at
power-up, after either acquisition PLL has lost lock and when the reference
returns, and both word domains are held in reset until ``start_done``. A
reset of any single domain never restarts a word clock.

The register crossing of a word domain behaves as follows when its clock
stops and restarts:

* The target side of the crossing is held in reset while the clock is
  stopped. Its reset is asserted without a clock edge, so the acknowledge
  falls. The bridge side sees the reset through a synchronizer of its own,
  lowers the request line and returns to idle although the target has no
  clock.
* An access that arrives while the domain is held is answered with status 1
  at once. An access in flight when the reference stops is answered with
  status 1 as soon as the hub sees the reference loss, which is within 32
  oscillator cycles, the hub's two synchronizer stages and its two register
  stages, ahead of the 256-cycle timeout.
* An access cut off by the restart is never performed after it, because the
  target side leaves reset waiting for the request line low.
* The first access after the domain leaves reset waits, as after any reset,
  until the hub has seen the domain out of reset for 255 bridge clock cycles,
  and is then performed once on the restarted clock.

The time base copies of the word domains are held in reset on both sides of
their handshake for as long as the word domains are, and reload from the
second transfer after the restart (Timestamp extension, Time base copies).

The link filter settings of both sides are kept through the restart. Their
registers stop with the word clock and are not on the word domain's reset,
so a read after the return gives the settings written before the loss. The
filtered-hit counters restart at 0 with the rest of the domain (Channel
filter, Resets).
