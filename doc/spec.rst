Readout Concentrator Specification
==================================

The concentrator receives 32 serial links from four front-end boards of eight
readout chips each. It trains every link, extends each chip's timestamp to 48
bits, merges the 32 streams into one stream ordered by time, buffers that
stream in a 2M x 36 synchronous SRAM and sends it to a readout PC in blocks
over a 32-bit USB FIFO bridge. The device is an LFE5U-85F, speed grade 7, in
the CABGA554 package.

This document gives every number and rule that you need to verify the design.
Link ``n`` is chip ``n mod 8`` of front-end board ``n / 8``. Links 0 to 15 are
on the left side of the die and links 16 to 31 on the right side.

Front-end link format
---------------------

Each chip sends 32-bit words on one LVDS pair at 400 Mb/s, most significant
bit first, so one word lasts 80 ns and a link carries at most 12.5 M words/s.
The chip and the concentrator share the 50 MHz reference, so there is no
frequency offset, only a phase offset that drifts slowly. The timestamp unit is
1.25 ns, one sixteenth of the reference period.

========  ===========  ====================================================
Word      Bits 31:30   Contents
========  ===========  ====================================================
Hit       1x           Bits 30:27 channel, 26:20 energy, 19:0 timestamp 19:0
Marker    01           Bits 29:0 timestamp 29:0
Control   00           One of the three codes below
========  ===========  ====================================================

============  ================
Control word  Code
============  ================
Idle          ``0x2C5A93A5``
Training      ``0x0F5AC3B1``
SYNC ack      ``0x1B2D9CA7``
============  ================

Any other word with bits 31:30 equal to 00 is illegal. The all-zeros and
all-ones words are never sent. The training word differs from each of its 31
rotations in at least 12 bits, so exactly one word boundary matches it.

A chip sends its hits in time order. A marker carries the chip's current time
and promises that no later hit of this chip has an earlier time. When a chip
has no hit to send for 1 us it sends a marker. A hit with the same time as an
earlier marker is allowed. In training mode the chip sends the training word
continuously and nothing else.

The chip keeps its hits in a queue. When it zeroes its time counter on SYNC it
puts the SYNC acknowledge into that queue, behind every hit stamped before
the counter was zeroed and ahead of every later hit. A chip that is in training
mode when SYNC arrives zeroes its counter but sends no acknowledge. Its first
word after TRAIN_OFF is a marker, and that marker is already in the new epoch.

Command frames
--------------

Each front-end board has one command output, an LVDS pair driven from the 50
MHz command clock at one bit per reference cycle. The line is low when idle. A
frame has nine bits, sent in this order:

=====  ============================================
Bit    Meaning
=====  ============================================
0      Start, always 1
1      Broadcast. 1 addresses all eight chips
2-4    Chip address 2:0, most significant bit first
5-7    Opcode 2:0, most significant bit first
8      Parity, making bits 1 to 8 even
=====  ============================================

At least four idle cycles separate two frames. A chip ignores a frame with bad
parity or an unknown opcode.

===========  ======  ============================================================
Command      Opcode  Effect at the chip
===========  ======  ============================================================
SYNC         001     Time counter zeroed 16 reference cycles after the parity bit
TRAIN_ON     010     Sends the training word from the next word boundary on
TRAIN_OFF    011     Leaves training, first word is a marker
===========  ======  ============================================================

A SYNC is always a broadcast. It waits until all four command outputs are idle
and then starts on all four in the same command clock cycle, so the chips of
all boards zero their counters in the same reference cycle.

Command outputs through resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As long as the reference is present, every frame is sent whole. A frame that
has started goes out to its parity bit and is followed by at least four idle
cycles, whatever reset asserts meanwhile. Three resets of the supervisor act
on the command unit, each synchronized into the command domain by its own
``reset_sync``:

============================  ========================================  ==========================================
Reset                         Asserted                                  Effect on the command outputs
============================  ========================================  ==========================================
Command output                At configuration, and from a reference    Clears the serializers, the output
(``reset_command_output``)    loss until the command domain is          registers, the I/O registers of
                              released                                  ``command_p`` and the training mask at once
Start sequencer               From configuration, a reference loss or   Stops new frames. The frame under way and
(``reset_start``)             a loss of lock of either acquisition PLL  the training mask are kept
                              until the reference and both locks have
                              been present for 1,024 oscillator cycles
Command domain                As the start sequencer, and for 64        Stops new frames. The frame under way and
(``reset_command``)           oscillator cycles from the domain-reset   the training mask are kept
                              register
============================  ========================================  ==========================================

The command unit enters its reset on the second command clock edge after
the command domain reset or the start reset asserts at the unit. A frame can
still start on the first or the second edge, and none starts from the third
edge on. The unit leaves its reset with the later of the two releases, and
no frame starts before the third command clock edge after it. The first
frame after the release is the startup SYNC (Timestamp extension, Command
unit). Neither reset clears a serializer, an output register or the training
mask, and neither does the controlled start, which runs in the start
sequencer and does not touch the command outputs.

Loss of lock
^^^^^^^^^^^^

When either acquisition PLL loses lock while the reference is present, the
supervisor asserts the command domain and start resets on the fourth or
fifth oscillator edge after the lock falls, but not the command output reset.
The chips keep their clock, which is the reference. The frame under way is
finished and followed by the idle gap. New frames stop as given above, and
the next one after them is the startup SYNC when the command domain is
released again, 1,024 oscillator cycles (26 us) after both locks are back. The right PLL does not drive the command clock. The left PLL
does, and while it is unlocked its output is not held in phase with the
reference, so the rest of a frame under way is sent without the sampling
margin of the timing document (Command outputs).

The training mask is kept through a loss of lock. The chips run on the
reference and receive every frame whole, so each chip stays in the state that
its last frame left it in, and the mask still describes it. The startup SYNC
after the release takes its silent mask from it, as after a command domain
reset alone, and every receiver then trains its link again, starting with
TRAIN_ON. A mask cleared at the loss would show chips that are still in
training as out of it until their next TRAIN_ON.

Reference loss
^^^^^^^^^^^^^^

The command clock comes from the left PLL, which is locked to the reference,
and the chips run on the same reference, so a reference loss takes away the
chips' clock as well. The supervisor sees the loss after 32 oscillator cycles
without a reference edge. It asserts the command output reset on the 36th to
38th oscillator edge after the last reference edge (0.90 to 0.98 us at
38.75 MHz), and the command domain and start resets one oscillator cycle
later. On each command output:

* A chip samples the line on the reference, so it has sampled at most the
  bits launched before the last reference edge. A frame under way is cut
  there. What a chip does with a frame that it had partly received when its
  clock stopped is not specified.
* Until the command output reset asserts, the line carries whatever the
  command clock launches. If the command clock stops with the reference, the
  line keeps the last bit launched. If the left PLL keeps its output running
  without a reference, the command unit goes on sending until the reset.
  None of these bits meets a chip clock edge.
* The command output reset clears the I/O registers without a clock edge, so
  every line goes low at that moment and stays low until the first frame
  after the return.
* When the reference returns, the line is already low. The command domain is
  released after the reference has been present and both acquisition PLLs
  locked for 1,024 oscillator cycles, and the first frame is the startup
  SYNC, whole and on all four outputs in the same cycle. The line has then
  been low for far longer than the idle gap.

The training mask is cleared with the outputs, because the chips' state after
their own clock loss is not specified. After the return it records only the
frames sent since, and every receiver trains its link again, starting with
TRAIN_ON.

A reference gap shorter than the 32 oscillator cycles of the loss detection
is not a reference loss. If it unlocks a PLL, it is a loss of lock as above.
A gap that is seen as a loss but ends before the 38th oscillator edge can
end before the command output reset asserts. The chips then clock the level
that the line kept for up to six oscillator cycles (0.16 us) before it goes
low.

Time base and epochs
--------------------

The command clock domain keeps the concentrator's 48-bit time base in 1.25 ns
units. It advances by 16 each reference cycle. Each word clock domain keeps a
free-running copy that advances by 8 each word clock cycle, and the merge
domain keeps one that advances by 32 every three merge clock cycles. A copy is
loaded by four-phase handshake when its domain leaves reset and differs from the
time base by a fixed number of cycles, which the extension window absorbs.

An epoch starts at every SYNC and after the reference clock returns. Epochs
are numbered from 0 after power-up. At the cycle in which the chips zero their
counters, the command domain records the time base value as the epoch start
``E`` and increments the epoch number. The chip's time in the new epoch is
then ``T - E``, where ``T`` is the time base.

.. include:: spec/extension.rst

Records
-------

Each hit that passes its link's filter becomes one 64-bit record:

=======  ==========================
Bits     Field
=======  ==========================
63:16    Timestamp, 48 bits
15:11    Chip number, 0 to 31
10:7     Channel
6:0      Energy
=======  ==========================

The merge key is bits 63:11. Keys are compared by timestamp modulo 2^48,
where ``a`` is before ``b`` when bit 47 of ``a - b`` is set, and by chip number
when the timestamps are equal.

Link FIFO entries
-----------------

The decoder writes one 36-bit entry for each hit that passes its link's
filter (Channel filter), for each marker it does not compact away, and for
each change of link state. Hits and markers carry only timestamp bits 23:0. A time-high entry carrying bits 47:24 is written ahead of
any hit or marker whose upper bits differ from the last ones written, and
after every link-up and epoch entry.

===========  ===========  =================================================
Entry        Bits 35:33   Contents
===========  ===========  =================================================
Hit          1xx          34:31 channel, 30:24 energy, 23:0 timestamp 23:0
Marker       010          23:0 timestamp 23:0
Time high    011          23:0 timestamp 47:24
Control      000          32:30 kind, 7:0 epoch number bits 7:0
===========  ===========  =================================================

The control kinds are link down (000), link up (001) and epoch (010).

.. include:: spec/training.rst

.. include:: spec/supervision.rst

.. include:: spec/filter.rst

.. include:: spec/merge.rst

Error correction
----------------

Each record is stored with eight check bits of a SECDED (72,64) extended
Hamming code. Data bit ``i`` takes the ``i``-th position, counting from 1, that
is not a power of two among positions 1 to 71. Check bit ``j`` (0 to 6) is the
even parity of every position whose index has bit ``j`` set. Check bit 7 is the
even parity of all 64 data bits and seven check bits. On read a non-zero
syndrome with odd overall parity is corrected, and a non-zero syndrome with
even overall parity is an uncorrectable error. The record is delivered in
both cases and the block's flags say which happened.

A record occupies two consecutive SRAM words at an even address ``2k`` and
``2k + 1``:

=========  ======================  ======================
SRAM bits  Word ``2k``             Word ``2k + 1``
=========  ======================  ======================
31:0       Record bits 31:0        Record bits 63:32
35:32      Check bits 3:0          Check bits 7:4
=========  ======================  ======================

Blocks
------

Everything the host receives is a sequence of blocks of 32-bit words. A block
is a three-word header, its payload and a CRC word.

======  ===================================================================
Word    Contents
======  ===================================================================
0       31:28 block type, 27:16 epoch number, 15:8 reserved (0), 7:0 flags
1       Sequence number, incremented by one for every block of any type
2       31:16 loss count of a data block (Loss counts), 0 in other blocks,
        15:0 payload length in words
3 ...   Payload
last    CRC-32 of every earlier word of the block
======  ===================================================================

The CRC is the common CRC-32 (polynomial ``0x04C11DB7``, reflected, initial
value and final XOR ``0xFFFFFFFF``) over the words taken as four bytes each,
least significant byte first. It equals ``zlib.crc32`` of the words packed
little-endian.

=====  ==========  ======================================================
Type   Name        Payload
=====  ==========  ======================================================
1      Data        Two words per record, bits 63:32 first, 1 to 510 records
2      Status      Event code, then event data (see below)
3      Register    Address and status word, then the data word
=====  ==========  ======================================================

==========  ===================  ============================================
Flag bit    Name                 Set when
==========  ===================  ============================================
0           Epoch start          First data block of an epoch
1           Loss                 The loss count is not 0
2           Reference lost       The reference clock is absent
3           ECC fatal            A record of the block had an uncorrectable error
4           ECC corrected        A record of the block was corrected
5           Timeout              The block was closed by the 100 us timeout
6           Boundary             The block was closed at an epoch boundary
==========  ===================  ============================================

A data block closes at 510 records, at an epoch boundary, or when records are
waiting and the oldest has waited 100 us. The longest block is 1,024 words.

A block is *delivered whole* when its CRC word has been written to the
bridge, so you receive it with a good CRC. A reset of the bridge domain,
alone or together with the SRAM domain, cuts off the block being sent and
loses the blocks that wait in the output FIFO. A block that meets a full
output FIFO is lost as well. These blocks are *lost at the bridge*. A block
that an SRAM domain reset cuts off while the framer writes it never leaves
the framer, and the next SRAM-reset status block counts its records.

Loss counts
~~~~~~~~~~~

Every record that the merge hands to the burst writer is delivered in a data
block or counted once, in the loss count of a data block or in the event
data of an SRAM-reset status block. A data block's loss count is the sum of
two parts:

1. The records that the SRAM side lost just ahead of the block's first
   record (Full buffer and losses). The framer writes this part into word 2.
2. What the blocks lost at the bridge account for, which the bridge adds as
   it sends the block. A lost data block accounts for its records and its
   loss count, and a lost status block for its event data. Each lost block
   is counted by the first data block after it that is delivered whole.

The sum saturates at 65,535, and so does the first part on its own. What
saturation removes is counted nowhere, so a loss count of 65,535 stands for
65,535 records or more. Note that a lost SRAM-reset status block can account
for more than 65,535 records and then saturates the loss count that takes
it.

To account for every record, ignore each block that fails its CRC, a block
cut off by a bridge reset included. Add the loss count of every data block
and the event data of every status block that you receive. While no loss
count reads 65,535, this sum and the records delivered add up to the records
that the merge handed to the burst writer. The records counted in a data
block's loss count, and in the status blocks received since the previous
data block that you received, lie after the last record of that previous
block and ahead of the first record of this one.

Epoch start flag
~~~~~~~~~~~~~~~~

The epoch start flag of a data block is set exactly when no data block has
been delivered whole since configuration, or when the epoch number of the
last data block delivered whole differs from that of this block. The first
data block of each epoch that you receive therefore carries the flag, also
when the first block that the framer built in that epoch was lost at the
bridge, and after any reset of the SRAM domain, the bridge domain or both.
The bridge keeps the epoch of the last data block that it delivered whole
in registers without reset and sets the flag as it sends each block.

.. include:: spec/buffering.rst

.. include:: spec/external.rst

.. include:: spec/registers.rst

.. include:: spec/clocks.rst
