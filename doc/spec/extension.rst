Timestamp extension
-------------------

Each link decoder turns the 20 timestamp bits of a hit and the 30 bits of a
marker into a 48-bit epoch time. It places the word in a window just behind
the link's local time, which it takes from its word clock's copy of the time
base, so the result does not depend on earlier words and a retrain or a dead
interval of any length is harmless.

Time base copies
~~~~~~~~~~~~~~~~

The command domain sends the time base, the epoch start, the epoch number, an
epoch valid flag and the silent mask to each copy through a four-phase
handshake of its own. A new transfer starts as soon as the previous one has
finished, so every copy sees the command domain's state again within a few
hundred nanoseconds. A copy is loaded from the second transfer that completes
after its own domain leaves reset, because the first one may carry a value
taken long before, or from the first transfer after the command domain leaves
reset. From then on it runs free. Both sides of the handshake are held in
reset while either domain is, and the command side takes no value meanwhile.

==========  ================================  =================================
Copy        Step                              Added at the load
==========  ================================  =================================
Word clock  8 units every word clock cycle    60 units
Merge       32 units every third merge cycle  64 units
==========  ================================  =================================

Each group of four decoders takes the word copy, the epoch start and the
epoch number through registers of its own, and each decoder takes the ticks
and the epoch flags through its own (``time_fanout``, kept apart in
synthesis), so that no net of the copy spans the side. The decoders
therefore see every value one word clock cycle late, and the word copy adds one more step of 8
units at the load than its handshake latency of 52 units. The merge copy adds
its handshake latency. Every copy thus matches the time base at its own clock
edges, the word copy at the decoders' inputs. The command testbench measures
the difference at four phases of the word clock against the command clock
(``tests/unit/decoder``, ``command_tb``) and fails on a word copy 6 units or
more away. At every decoder's input the word copy differs by -3.9 to +0.4
units, and the merge copy by -15.3 to +6.2 units. A synchronizer that takes one more cycle to resolve
puts a copy up to one step further behind.

Let ``d`` be the delay from the command output register to the chip's counter
reset, and ``a`` the time from a chip's stamp to the word's arrival at the
decoder. The chip's counter runs ``d`` behind ``T - E``, so a word's stamp lies
``a + d`` behind the local time, minus the copy's offset. The window below
reaches 1,024 units (1.28 us) ahead of local time, which covers any copy
offset above. It reaches 2^17 units (163.84 us) back, which covers the chip's
deepest backlog (1,000 hits take 80 us to send) with the link and command
delays.

Extension rule
~~~~~~~~~~~~~~

For each hit or marker the decoder uses these values:

* ``T``, the word clock's copy of the time base when the word is classified,
  about three word clock cycles after ``word_valid``.
* ``E``, the epoch start of the epoch that the link is in (see below).
* ``L = (T - E) mod 2^48``, the local time.
* ``k = 20`` and ``v`` = word bits 19:0 for a hit, ``k = 30`` and ``v`` = word
  bits 29:0 for a marker.

It computes ``d = (v - L) mod 2^k`` and the signed offset ``s``, which is
``d`` when ``d < 2^(k-1)`` and ``d - 2^k`` otherwise. The word is in the
window when

* ``-2^17 <= s < 2^10``, and
* ``L + s >= 0``, taken as integers.

The extended time is then ``X = (L + s) mod 2^48``. Its bits 23:0 go into the
hit or marker entry, and bits 47:24 into a time-high entry when needed.

The second condition matters only in the first 2^17 units (163.84 us) of the
link's epoch. There the window would reach back across the epoch start, and a
time before the start cannot belong to the epoch, so such a word is rejected.
A long epoch whose local time wraps at 2^48 units (97.7 hours) is not clipped
again.

======================  =============  =============  ======  ========================
``L``                   Word           ``d``          ``s``   Result
======================  =============  =============  ======  ========================
``0x0000_0300_0100``    Hit 0xFFF80    ``0xFFE80``    -384    ``0x0000_02FF_FF80``
``0x0000_0300_0100``    Hit 0x00500    ``0x00400``    1,024   Outside the window
``0x0000_0000_0100``    Hit 0xFFF00    ``0xFFE00``    -512    Before the epoch start
``0x0000_0000_0100``    Hit 0x00080    ``0xFFF80``    -128    ``0x0000_0000_0080``
======================  =============  =============  ======  ========================

The first row is a late hit stamped just before a 2^24 boundary that the local
time has already passed, so its time-high entry is ``0x000002`` while that of
the markers around it is ``0x000003``.

A hit or marker outside the window is a window error. It writes no entry and
changes no state except the error count and the register that holds the last
word for the identical-word test (see Link supervision).

Epoch changes
~~~~~~~~~~~~~

Each link has its own epoch start and epoch number, so that words already in
flight when a SYNC is sent are still extended in the old epoch. A link that is
down and is not waiting for an acknowledge always follows the newest epoch of
its word domain, and so comes up in it.

The command domain sends a SYNC event (the new start ``E``, the new number and
the silent mask) to the word domains in the cycle in which the SYNC start bit
leaves, 24 command cycles (480 ns) before the chips zero their counters. The
command testbench measures its arrival in the word domain 204 to 210 ns after
the start bit, so the event is always in place before any acknowledge can be
sent. Each decoder acts on the event as follows, where *silent* is the link's
bit of the silent mask.

======================================  =========================================
Link state at the SYNC event            Action
======================================  =========================================
Up, not silent, no acknowledge waited   Wait for the acknowledge
Up, waiting for an earlier acknowledge  Link down, retrain request
Up, silent                              Link down, retrain request
Down, waiting for an acknowledge        Stop waiting, retrain request
Down, ``link_ready`` high, not silent   Keep the current epoch and wait for the
                                        acknowledge
Down, otherwise                         Follow the newest epoch
======================================  =========================================

The fifth row covers a chip that left training just before the SYNC. Its first
marker is still in the old epoch and its acknowledge follows. For this to
hold, the receiver must raise ``link_ready`` within 500 ns of seeing
``command_done`` for its TRAIN_OFF request, which is well inside the 32 quiet
cycles (640 ns) that every SYNC waits for.

A SYNC acknowledge is handled as follows.

==================================  ==============================================
Link state                          Action
==================================  ==============================================
Up, waiting                         Move to the newest epoch, write an epoch entry
                                    with its number bits 7:0, drop a held marker
Down, waiting, ``link_ready`` high  Move to the newest epoch, no entry
Up, not waiting                     Control error
Down, otherwise                     Ignored
==================================  ==============================================

The first hit or marker after a link-up or epoch entry is always preceded by a
time-high entry, even when its upper bits equal the last ones written. A
link-down entry is the only entry that can come between them. When
``link_ready`` falls while a link is down, the link stops waiting for an
acknowledge.

The decoder relies on two properties of the chip. A chip that receives
TRAIN_ON discards whatever it still had queued, including an acknowledge, and
a chip's first marker after TRAIN_OFF is in the epoch of its last counter
reset. The command unit guarantees the second by starting no frame between a
SYNC and the chips' counter reset.

With these rules, a burst of 1,000 hits per chip that is 20 us into its 80 us
transmission when the SYNC leaves is extended entirely in the old epoch. The
750 hits still queued are at most 80 us old, inside the 163.84 us window, and
the acknowledge that follows them moves the link on. A link that is retrained
through a SYNC has its bit set in the silent mask. Its chip sends no
acknowledge, the training word continues, and the link comes up in the new
epoch at its first marker. The decoder testbench runs both cases.

Command unit
~~~~~~~~~~~~

The command unit drives the four command outputs from the 50 MHz command
clock. Each output sends the training requests of its eight receivers in
round-robin order, a raw command written by the host, and the SYNC. A frame
starts only after four idle cycles, and ``command_done`` rises in the cycle
after the parity bit.

After the command domain leaves reset, the command unit sends one SYNC before
any other frame. Its counter reset starts epoch 0, and no link can come up
before it, because the word domains have no valid epoch until then. Every
later SYNC is requested by a register write and proceeds in these steps:

1. It waits until 16,384 command cycles (327.68 us) have passed since the
   previous SYNC started. This spacing is twice the window's reach back, so an
   acknowledge of the previous SYNC from a working chip has always arrived.
2. New frames are then held back, so that training requests cannot starve it.
3. When every output has been idle for 32 cycles, the SYNC starts on all four
   outputs in the same cycle.
4. The epoch start ``E`` is the time base in the start bit's cycle plus 384
   units, which is its value in the 16th cycle after the parity bit. The epoch
   number is incremented.
5. No other frame starts before the 29th cycle after the start bit, so every
   chip has reset its counter before it can receive TRAIN_OFF.

The silent mask has bit ``n`` set when TRAIN_ON had been sent to chip ``n``,
singly or by broadcast, and TRAIN_OFF had not been sent since, when the SYNC
started. A raw SYNC frame resets the chip counters without recording an
epoch, so use it only for tests of the chip.

The command domain's registers are:

=======  ======  ===============================================================
Address  Access  Contents
=======  ======  ===============================================================
0x000    R/W     A write requests a SYNC. Bit 0 reads 1 while a SYNC waits
0x001    R/W     Raw command. Bits 2:0 opcode, 7:3 link number (board and chip),
                 8 broadcast. Bit 31 reads 1 until the frame has started. A
                 write while a raw command waits is ignored
0x002    R       Training mask, bit ``n`` set while chip ``n`` is in training
0x003    R       Bit 31 epoch valid, bits 11:0 epoch number
0x004    R       Epoch start, bits 31:0
0x005    R       Epoch start, bits 47:32
=======  ======  ===============================================================

A write to a read-only address and any unknown address return
``reg_address_error``. Every access is answered in the next cycle.

The command domain also runs the controlled deserializer start. When the
supervisor raises its request, the outputs change at fixed counts of command
cycles, so the release always falls on the same reference edge.

=====  ====================================================================
Cycle  Action
=====  ====================================================================
0      ``eclk_stop`` asserted
8      ``divider_reset`` and ``deserializer_reset`` asserted
16     Both resets released
24     ``eclk_stop`` released
32     ``start_done`` asserted, until the request falls
=====  ====================================================================

The start sequencer has a reset of its own. The supervisor holds it together
with the whole acquisition side (at power-up, while either acquisition PLL is
unlocked and while the reference is lost), but a command domain reset from the
domain-reset register does not reach it. While the sequencer is in reset, both
resets are asserted and ``eclk_stop`` is low. A command domain reset alone
therefore leaves the dividers, the deserializers and the word clocks running.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

============  =================================================================
Domain reset  Effect on the time base and the decoders
============  =================================================================
Command       The time base restarts at 0 and the epoch is invalid until the
              startup SYNC, which starts in the first command cycle after
              the reset. The epoch number is kept through the reset, so the
              startup SYNC takes the next number. Every copy reloads from
              the first transfer after the reset, which carries the first
              flag, and drops its epoch for that transfer even when the
              startup SYNC is already in it. Every up link therefore goes
              down without a retrain request and comes up again in the new
              epoch, which the copy loads from the next transfer.
              ``epoch_next_valid`` falls for the same transfer, and the merge
              tree moves to the new epoch through its epoch barrier.
Word clock    The copy reloads from the second transfer. Every decoder of the
              side restarts with its link down, and the side's counters
              restart at 0.
Merge         The merge copy reloads and ``epoch_next_*`` are loaded again
              with the current epoch.
============  =================================================================

The epoch number has no reset, so that it never falls back below the number
that the merge tree and the readout still hold. A number that restarted at 0
would make every link look older than the tree's epoch (behind), and the
leaves would drop its hits, or it would equal the tree's epoch and merge
records of two epochs without a boundary. Only the first SYNC after
configuration is numbered 0, and every later SYNC, including the startup SYNC
after any reset, takes the next number.

On a reference loss the supervisor holds the command, word and merge domains
in reset together. When they leave reset, the startup SYNC starts the next
epoch, the merge tree loads it as its first epoch, and every link comes up in
it after its retrain. The readout side sees the new epoch through the restart
of the burst FIFO crossing, whose write side first writes the current epoch
number. Because the number always changes, the readout starts a new epoch
there even when no SYNC came between configuration and the loss.

Time base step
~~~~~~~~~~~~~~

A testbench can step the time base forward, so that a run reaches hours of
chip time in microseconds. The core has two test inputs on the command clock.

=============================  =========  =========================================
Port                           Direction  Description
=============================  =========  =========================================
``test_time_step_valid``       In         Add ``test_time_step`` to the time base
                                          in this command cycle
``test_time_step[47:0]``       In         Step in 1.25 ns units
=============================  =========  =========================================

The step is added in the cycle in which ``test_time_step_valid`` is high, and
the transfer that follows it is marked like the first one after a command
domain reset, so every copy reloads from it. After a step of 2^32 + 2^25
units the command testbench measures the word copy at -3.9 to +0.4 units and
the merge copy at -15.5 to +5.9 units (``command_tb``, four phases). The
epoch start does not move, so local time jumps by the step.

The top level ties both inputs to zero, and synthesis removes what they feed.
The step is a port and not a register because it is safe only under rules
that a host cannot keep and the image does not check:

* The merge tree holds no record, because its nodes compare keys of 32 bits.
* The step is a multiple of 2^32 plus 2^25 units. The nodes then see a step
  of 2^25 units in bits 31:0, below the 2^29 that the Key width section
  allows. The decoder writes a time-high entry only when bits 26:24 of an
  item differ from those last written, and a step of 2 in bits 26:24 makes
  every item after it differ. Bits 19:0 do not move, so the stall test goes
  on as before.
* No hit or marker is extended while the copies reload, and the chips step
  their own counters at the same reference edge.

The top-level testbench keeps these rules. Its ``step_time`` statement
refuses to run unless every chip is quiet, holds back every marker from
0.4 us before the step until 1.5 us after it, and steps each chip's counter
at the command edge at which it asserts ``test_time_step_valid``.
