Registers
---------

You reach every register with the register commands of the bridge (see
Register commands). Address bits 15:12 select the clock domain that holds the
register and bits 11:0 select the register in that domain. The register hub
runs on the bridge clock. It answers registers of the bridge domain and the
eye-scan windows itself, and it passes every other access to its domain
through a register crossing, which performs it on the domain's own clock.

Register access
~~~~~~~~~~~~~~~

The bridge reads one command, performs it and queues its register block. It
reads the next command only after that block has been sent. Commands are
therefore performed and answered one at a time and in the order in which you
send them, and a read that follows a write sees the written value. Commands
that you send back to back wait in the receive FIFO of the USB bridge.

=======  ================================================================
Status   Given when
=======  ================================================================
0        The register was read or written
1        The target domain was in reset or had lost its clock when the
         access started, or entered reset or lost its clock before it
         answered
2        The target did not answer within 256 bridge clock cycles, or its
         unit did not answer within 32 cycles of the target clock. Also
         given at once while an earlier access to the same domain waits
         for its late answer (Register crossings)
3        Unknown operation, unknown domain (7, 10 to 15), an address that
         holds no register, or a write to a read-only register
=======  ================================================================

An access with status 1, 2 or 3 changes no register, with two exceptions. A
target can perform an access and then enter reset or lose its clock before
its answer reaches the hub. The answer is then status 1. A reset clears
most registers anyway, but after a clock loss without reset a clear-on-read
counter may have been cleared, and a link filter register keeps a write that
it loaded before a reset that the design starts by itself (Channel filter,
Resets). If the answer and the reset or clock loss
reach the hub's input registers in the same cycle, the answer counts and the
status is 0. An access that was answered with status 2 after a time-out has
reached its target, which can still perform it when its clock runs again.

Every unit answers its local register port within 16 cycles of its clock.
A register crossing holds ``reg_write``, ``reg_address`` and ``reg_write_data``
from its request until the next request or a reset of its domain.
Counters are 32 bits wide, saturate and are cleared on read unless a
register table says otherwise. A count that falls in the cycle of the
clearing read is not lost and appears in the next value. Reserved bits read
as 0 and ignore writes.

Register crossings
~~~~~~~~~~~~~~~~~~

Each target domain has one register crossing, and a crossing carries one
access at a time. Its bridge side raises the request line for an access and
lowers it only when the target's answer has come back or the target side of
the crossing has been reset. The target side is reset with its domain,
including the reset that a clock loss brings, and the bridge side sees that
reset through a synchronizer that is set without a clock edge. An answer
therefore belongs to the one access whose request is up, and it can never be
taken for a later access, whatever the target clock does.

When the hub gives up on an access with status 1 or 2, the crossing keeps
the access open. It waits for the answer and discards it, and until then
every access to that domain is answered with status 2 within 8 bridge clock
cycles of reaching the hub, or of the end of the hub's 255-cycle wait after a
reset (Resets and the bridge), and never reaches the domain. Status 1 takes precedence while the
domain is in reset or has lost its clock. The crossing is free again when
one of these happens:

* The late answer has come back. This takes at most 40 target clock cycles
  and 10 bridge clock cycles once the target clock runs.
* The target domain has been reset.

A reset of the bridge domain leaves an open access open as well, because the
bridge side's request line, its request fields and its acknowledge
synchronizer have no reset. Its answer is discarded in the same way. While
the target clock runs, the answer comes back within the 255-cycle wait that
follows the hub's reset, so the first access after the reset is performed
normally. A domain whose clock stops without a clock-loss flag while an access is open
stays busy until its clock runs again, or until you reset the domain through
the supervisor's domain-reset register (``0x1004``).

The target side accepts a request only after it has seen the request line
low following its own reset, and it tells the bridge side through a
synchronized flag when it has. The bridge side raises a request only while
that flag is set, so no request waits at a target side that cannot take it.

Crossing model
~~~~~~~~~~~~~~

These rules are checked by the Murphi model ``model/murphi/register_crossing.m``
(``make model-register_crossing``). It steps the hub and the bridge side of
one crossing register by register on the bridge clock, and the target side
and its unit on the target clock, with the two clocks interleaved freely. The
request, acknowledge, free flag and target reset cross through their
synchronizers, whose first stage may resolve one edge late. New accesses,
the hub giving up in any cycle of a wait, the target clock stopping and
running again, and resets of the target domain and of the bridge domain
happen at any point. The unit answers each access once after any delay. Each
access carries one of three tags in its request and answer fields, and a new
access takes the lowest tag of which no trace is left.

The model fails when an answer is taken for another access, when the target
performs an access that the hub did not send or performs one twice, when it
reads request fields other than those of the request it sees, or reads them
after that request has ended, and when a unit answer or a lowered request
reaches a target state that does not expect it. More than one earlier access
in flight is an error as well. Once no further reset, stop or give-up comes
and the target clock runs, every state must be able to reach one in which
the hub is idle and the crossing ready. The rules of this release pass with
4,115,184 states in 68 s (``make model-register_crossing`` on commit
``5df61b7``). ``make model-breaks`` plants five breaks in copies of the
model, among them a request lowered on an abort and the bridge reset of
release 1.1, and fails unless each of them fails.

The model leaves out the following:

* Timing. The 256-cycle time-out, the 255-cycle settling wait and the
  acknowledge delays are free choices, so the bounds of 8 cycles for a held
  crossing, of 40 target and 10 bridge cycles for a late answer and the
  normal first access after a bridge reset are tested in the unit bench
  only.
* The reset and clock-loss status as inputs of their own. Their effect at
  the crossing, an abort at any cycle, is the hub's free give-up, and the
  hub may miss a short target reset and stay settled.
* The unit's 32-cycle limit and status 3, a stopped bridge clock, more than
  one crossing, and the width and routed delay of the request and answer
  fields, which are read as one tag at the edge that takes them.
* Long resets. A reset is one step between two clock edges, since a longer
  one adds only cycles in which the hub waits.

These rules were settled while writing the model. A first stage may be late
by one edge only, because with no limit a free flag from before a short
target reset outlived the reset, which no flop can do. Once the
disturbances end, the hub still gives up on an access that the crossing
refused or that a target reset ended, since its time-out does so in the
design, and on no other, or a lost answer would pass. The request fields are
undefined while the request is low, and the answer fields once the target
side has seen the request low after its answer or its reset, so that any
read outside those windows fails. The units of a
domain are reset with its target side, as their reset copies assert
together with it.

Domains
~~~~~~~

===========  ==================  ==============  ===========================
Bits 15:12   Domain              Clock           Notes
===========  ==================  ==============  ===========================
0            Bridge              100 MHz bridge  Answered by the hub
1            Supervisor          Oscillator      About 38 MHz
2            Command             50 MHz
3            Merge               75 MHz
4            SRAM                125 MHz
5            Word, left side     100 MHz         Links 0 to 15
6            Word, right side    100 MHz         Links 16 to 31
8            Eye scan, left      100 MHz bridge  Read only, links 0 to 15
9            Eye scan, right     100 MHz bridge  Read only, links 16 to 31
===========  ==================  ==============  ===========================

Each eye-scan window holds one word per tap at address bits 10:0 = {link
within its side, tap}. Bits 7:0 are the error count of that tap and bits
31:8 read as 0. An address with bit 11 set, and every write, is answered with
status 3. The windows read the eye-scan memories directly on the bridge
clock, so they answer whatever the state of the word domains. A tap that is
written in the cycle of the read returns either its old or its new count.

Bridge-domain registers
~~~~~~~~~~~~~~~~~~~~~~~

=======  ====================  ======  ================================================
Address  Name                  Access  Contents
=======  ====================  ======  ================================================
0x0000   Identification        R       ``0xAB1E0001``, design code 0xAB1E and version 1
0x0001   Scratch               R/W     Any value, 0 after reset
0x0002   Domain status         R       Bit ``d`` (1 to 6): domain ``d`` is in reset.
                                       Bit ``8 + d``: domain ``d`` has lost its clock
0x0003   Reset errors          R, C    Accesses answered with status 1
0x0004   Timeouts              R, C    Accesses answered with status 2
0x0005   Release               R       ``0x00010002`` in release 1.2, bits 31:16 the
                                       major and bits 15:0 the minor release number
=======  ====================  ======  ================================================

R is read, W is write and C is cleared on read. The domain status shows the
supervisor's reset and clock-loss signals two to three bridge clock cycles
late.

Releases
~~~~~~~~

The identification register reads ``0xAB1E0001`` in every release. Releases
1.0 and 1.1 hold no register at ``0x0005`` and answer an access to it with
status 3, so a read of the release register tells release 1.2 from the
earlier ones. A read of ``0x5840`` then tells release 1.0, which answers it
with status 3, from release 1.1, which answers it with status 0, or with
status 1 while the left word domain is in reset.

=======  ====================================================================
Release  Added at the ports and registers
=======  ====================================================================
1.0      Every port, block and register of this specification that the
         later rows do not name
1.1      Link filter registers at ``0x5840+n`` and ``0x6840+n`` (channel mask
         and energy threshold) and filtered-hit counters at ``0x5830+n`` and
         ``0x6830+n``
1.2      Release register at ``0x0005``. Filter settings kept through the
         resets that the design makes itself. No command frame cut by a
         reset while the command clock runs. Loss counts that include the
         losses that a lost data block reported and the records of a lost
         SRAM-reset status block. Epoch start flag on the first data block
         of an epoch delivered whole, whatever was lost before it. Status 2
         at once for an access to a domain whose
         earlier access waits for its late answer
=======  ====================================================================

Block transmission
~~~~~~~~~~~~~~~~~~

The bridge sends a data or status block only when the output FIFO holds all
of it. It writes the block word by word, replaces word 1 with the sequence
number and appends the CRC word, which it computes over the words as they
are sent. In a data block it also adds the count of the blocks lost at the
bridge (Resets and the bridge) to the loss count of word 2, saturating at
65,535, and sets the loss flag when the sum is not 0. It sets the epoch
start flag of a data block by the rule of the Blocks section, from the epoch
of the last data block that it delivered whole, so the flag survives the
loss of the block that the framer marked. The sequence number is 0 in the
first block after a reset of the bridge domain and grows by one with every
block of any type. A reset of the SRAM domain leaves it unchanged.

Register blocks are made in the bridge domain and are placed between other
blocks, never inside one. Word 0 of a register block is ``0x30000000``
(epoch 0, no flags) and word 2 is ``0x00000002``. When a register block and a
finished block both wait, the bridge sends them in turn.

The bridge stops writing in the cycle after it sees ``txe_n`` high at its
port. The flag reaches the core one or two cycles after it changes at the
pin (External buses), so two or three words reach the pins after the
cycle in which ``txe_n`` goes high. It spends one idle cycle before each CRC
word and two before each block, so a block of ``n`` words takes at least
``n + 3`` cycles. A read of a command word holds transmission for five
cycles, between two words of a block if need be, and the bridge reads at
most one word every eight cycles.

The bridge takes block words from a prefetch buffer of four words in
flip-flops, not from the output FIFO directly. The buffer reads the FIFO
whenever it has room and the FIFO shows a finished block, and it stops after
the word that the FIFO marks as the last of its block. The buffer's read
request is a register that depends only on the buffer's own fill count and
the FIFO's ready flag and mark, so no bridge input reaches the block RAM read
in the same cycle. The FIFO's fetch and pointers depend on that request and
on the FIFO's own registers alone. A block starts
when its first three words are in the buffer. The output FIFO shows the next
finished block four cycles after the buffer has read a block's last word, and
the next three words are in the buffer four cycles after that. Back-to-back
data blocks of ``n`` words therefore take ``n + 6`` cycles each while the
host does not stall, 1,029 cycles for a block of 510 records.

Output FIFO
~~~~~~~~~~~

The output FIFO carries finished blocks from the SRAM clock to the bridge
clock. It holds 2,048 words of 32 bits in four block RAMs. The framer writes
each block as its three header words and its payload, without the CRC word,
and marks the last word with ``block_end``. The FIFO keeps this mark with
the word, in the spare bits of its block RAMs, and its read side ends each
block on it. The FIFO stores word 1, the
framer's zero placeholder, as its running count of what every block that
the framer ended before this one accounts for, counting blocks that the FIFO
discarded as well. A data block adds its records and its loss count, and a
status block its last word, the event data. The count is 32 bits wide,
wraps at 2^32 and has no reset.

====================  =========  ==========================================
Port                  Direction  Meaning
====================  =========  ==========================================
``write_enable``      In         Write ``write_data`` this cycle
``write_data[31:0]``  In         Block word
``block_end``         In         This word is the last of its block
``write_space``       Out        Words that can be written. This already
                                 allows for the last four words written
``write_discarded``   Out        Words of the open block that the last
                                 SRAM-domain reset discarded
====================  =========  ==========================================

The framer must start a block only when ``write_space`` is at least the
number of words in the block. Its ``write_data`` register must have no reset,
because the FIFO samples every port once per cycle without reset, and a word
sampled in the cycle in which the SRAM reset asserts must be whole. A block that meets a full FIFO all the same is
discarded whole at its ``block_end``, so the bridge never sees a short
block. A block counts as finished when its ``block_end`` word is written, and
the bridge takes the block length from word 2.

Resets and the bridge
~~~~~~~~~~~~~~~~~~~~~

The memory and read side of the output FIFO do not take the SRAM-domain
reset. When the SRAM domain is reset, the write side returns to the end of
the last finished block and discards the open block, and ``write_discarded``
gives its word count once the reset has ended. Every finished block,
including the one being sent, reaches the host intact, and the sequence
number continues. The framer then reports the lost records in a status
block. Register accesses to the SRAM domain are answered with status 1 for
the length of the reset.

A reset of the bridge domain alone empties the output FIFO on both sides.
The blocks waiting in it and the words in the prefetch buffer are lost, and
the rest of the block that the framer is writing is dropped up to its
``block_end``. The block being sent stops at once, so the host sees it cut
off, and the next block carries sequence number 0. Your host software must
treat a cut block followed by sequence 0 as a restart and must not resend a
command that was in flight, since the target can still perform it.

The blocks lost in this way are counted. The bridge keeps a running count
of what the blocks that it delivered whole account for, in the same way as
the output FIFO's count in word 1. A data block adds its records, the loss
count that the framer wrote and the count that the bridge added to it before
saturation, and a status block its event data. Both counts are 32 bits wide
and wrap at 2^32. At the start of each block from the FIFO the bridge
subtracts its count from the block's word 1. The difference is what the
blocks lost at the bridge account for: the cut block, the blocks that
waited in the output FIFO and the prefetch buffer, the block that the framer
was writing, whose rest the FIFO dropped, and any block that met a full
FIFO. It is 0 whenever no block was lost. A data block adds the difference
to its loss count. A status block leaves it to the next data block, and so
does a data block that is not delivered whole, because the bridge's count
grows only with the blocks delivered whole. The difference is exact while
the lost blocks account for fewer than 2^32 records.

The output FIFO's count reaches the bridge clock only as word 1 of a
finished block, through the FIFO's block RAM (Clock crossings), so it needs
no synchronizer of its own. The bridge samples its count and the epoch of
the last data block delivered whole on the edge on which the I/O register
takes the CRC word, so a reset that stops the CRC word also keeps the block
out of both. A bridge reset that asserts within the setup window of that
edge can give the I/O register and the count different values of the write
strobe, and what the block accounts for is then counted twice or not at all.
The counts and that epoch have no reset. At configuration both counts start
at 0 and the bridge starts with no data block delivered. They survive every
reset of the SRAM and bridge domains, alone or together. The two domains are
reset together on a bridge clock loss and when one domain-reset write
selects both. The blocks lost in the output FIFO are then counted in the
same way, and the block that the framer was writing is reported in its
SRAM-reset status block. A command word that the bridge read before the
reset is lost, so you must send no command while the bridge is in reset.
During the reset ``wr_n``, ``rd_n`` and ``oe_n`` are high.

A target domain accepts a request only after it has seen the request line low
following its own reset. The hub raises a request only when the target domain
has been out of reset, and the hub itself out of reset, for 255 bridge clock
cycles. The 256-cycle timeout starts after that wait. The wait gives the
target side time to see the request line low after its reset. An answer is
never taken for that of a new access in any case, because each crossing
carries one access at a time (Register crossings).

Where requests meet
~~~~~~~~~~~~~~~~~~~

==============================================  ============================================
Case                                            Outcome
==============================================  ============================================
Two commands sent back to back                  Performed and answered in order, the
                                                second after the first's register block
Clear-on-read counter read while it counts      The read returns the count up to the
                                                cycle before. The count of the read's
                                                own cycle starts the next value
Register write to a receiver during training    Performed at once in the word domain.
                                                A setting that steers training is taken
                                                when a training starts, so the write
                                                changes the next training only
Host read from the SRAM domain while it is      Status 1 and read data 0. Finished
in reset                                        blocks and register blocks keep flowing
Access that arrives in the first cycle after    Waits for the 255-cycle settling time,
its domain's reset ends                         then is performed once
Access in flight when its domain enters reset   Status 1, never performed again after
                                                the reset
Access in flight when the bridge is reset       No register block. The target can still
                                                perform it. Its crossing discards the
                                                answer. An access to that domain after
                                                the 255-cycle wait is answered with
                                                status 2 while the answer is missing
Access to a domain whose earlier access         Status 2 at once, never performed. The
timed out and still waits for its answer        late answer is discarded when it comes
Register block and finished data block waiting  Sent in turn, each block whole
==============================================  ============================================

Clock crossings
~~~~~~~~~~~~~~~

=================================  ===============  =========================  ====================
Signal                             Direction        Synchronizer               Routed delay bound
=================================  ===============  =========================  ====================
Finished block count, 12-bit Gray  SRAM to bridge   Two flops (``sync_bits``)  8.0 ns
Read pointer, 12-bit Gray          Bridge to SRAM   Two flops (``sync_bits``)  8.0 ns
Output FIFO memory                 SRAM to bridge   Block RAM, read only       None
                                                    inside finished blocks
Bridge reset to FIFO write side    Bridge to SRAM   ``reset_sync``             None
SRAM reset to FIFO write side      SRAM reset       Two flops                  None
Register request                   Bridge to each   Two flops, inverted        None
                                   domain
Request fields, 45 bits            Bridge to each   Held while the request     One target clock
                                   domain           is high                    period
Acknowledge                        Each domain to   Two flops (``sync_bits``)  None
                                   bridge           without reset
Answer fields, 34 bits             Each domain to   Held while the             10.0 ns
                                   bridge           acknowledge is high
Target side free                   Each domain to   Two flops (``sync_bits``)  None
                                   bridge
Target side reset                  Each domain      ``reset_sync`` in each     None
                                   reset to bridge  crossing, set at once
Reset and clock-loss status        Supervisor to    Two flops in the hub       None
                                   bridge
=================================  ===============  =========================  ====================

Each Gray bus changes by one step at a time. The 8.0 ns bound is the SRAM
clock period, the shorter of the two clocks, so the skew between bits stays
below one period of either clock and every sampled value is a true count.
The block count steps at most once every three SRAM clock cycles, since every
block has at least three words. The bridge reads a block's words at least
two bridge clock cycles after the count shows it, by which time the block
RAM holds every word. The held request and answer fields are sampled two
destination cycles after their handshake line changes, so a routed delay of
one destination period leaves one full cycle of margin.
