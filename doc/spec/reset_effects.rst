Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

You can reset any domain alone through the supervisor's domain-reset
register. The table gives what each reset does. No port accepts a transfer
while the logic behind it is in reset: every crossing into or out of the
domain is held in reset on both sides, and a register access to the domain is
answered with status 1.

===========  ================================================================
Domain       Effect of its reset alone
===========  ================================================================
Word clock   Every receiver of the side restarts and trains its link again,
             with the side's bit period back at 100 taps. Every decoder
             restarts with its link down, and the 16 link FIFOs of the side
             restart empty, so the merge sees those links absent until they
             come up again in the current epoch.
Merge        Every leaf and node is cleared and every leaf is absent. The 32
             link FIFOs and the burst and side FIFOs restart, so their
             contents are lost and records are dropped and counted at the
             burst FIFO while it is in reset. Decoders of up links write a
             link-up entry again when their FIFO leaves reset.
Command      The time base restarts, every up link goes down, and the
             startup SYNC starts the next epoch (Timestamp extension, Reset
             of one domain). The command clock reset also restarts the
             controlled deserializer start, which stops the word clocks and
             interrupts every training.
SRAM         The records in the SRAM and the block being written are
             discarded and reported in an SRAM-reset status block. Finished
             blocks in the output FIFO reach the host intact and the sequence
             number continues (Buffering and readout, Registers).
Bridge       The output FIFO is emptied on both sides, the block being sent
             is cut off and the next block carries sequence number 0. The
             records of the lost blocks are added to the loss count of the
             next data block, because the record totals of the output FIFO
             and the bridge are kept through the reset (Registers, Resets
             and the bridge).
Oscillator   Only at configuration. The supervisor then holds every other
             domain in reset and runs the power-up sequence again.
===========  ================================================================

An access to a domain in the first cycle after its reset ends is answered
normally, because a target accepts a request only after it has seen the
request line low following its reset (Registers). A command that waits in
the bridge's receive FIFO when the bridge domain leaves reset is read in its
first cycle out of reset and answered normally.
