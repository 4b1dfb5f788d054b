Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every signal that crosses between clock domains goes through one of the cells
in ``rtl/lib`` or through a register crossing. The full list, with the bound
on each crossing's routed delay and the check that measures it on a routed
design, is in the timing document (``doc/timing.rst``).

=============================  ==================================================
Method                         Crossings
=============================  ==================================================
``async_fifo``, Gray pointers  Link FIFOs (word to merge), burst FIFO and side
                               FIFO (merge to SRAM)
Output FIFO block count        Output FIFO (SRAM to bridge), with a Gray word
                               pointer and a Gray count of finished blocks
``bus_sync``                   Time base and SYNC events (command to word and
                               merge domains)
Four-phase handshake           Training command requests (word to command),
                               register accesses (bridge to every domain)
Dual-clock block RAM           Eye-scan memory (word to bridge)
``sync_bits``                  Clock evidence and PLL locks (to oscillator),
                               start request and start done, reference loss
                               flag (to SRAM), domain status (to bridge)
``reset_sync``                 Every domain reset, and each register
                               crossing's view of its target domain's
                               reset on the bridge clock
``pulse_sync``                 None. The cell is in the RTL file list, and no
                               unit instantiates it. A source pulse flips a
                               toggle, which reaches the target through two
                               synchronizer stages. The target pulse lasts
                               one target cycle and starts on the second or
                               third target edge after the source edge. Source
                               pulses must be at least three target cycles
                               apart. Each side clears its registers on its
                               own reset, so a reset of the source side alone
                               while the toggle is high gives one false
                               target pulse
=============================  ==================================================

A ``bus_sync`` holds both of its sides in reset while either domain is in
reset, each side through its own ``reset_sync``, and its source reports busy
meanwhile. A request or acknowledge that one side's reset leaves high, for
example an acknowledge held by a stopped target clock, therefore never ends a
transfer of the other side.

A register crossing works the other way round, because it must never end an
access before the target's answer. Its bridge side keeps the request line,
the request fields and the acknowledge synchronizer through a reset of the
bridge domain, and it lowers the request line only on the acknowledge or on
a reset of its target side, which it sees through a ``reset_sync`` of its
own that asserts without a clock edge. Every request therefore ends either
with its own answer or with the reset of the unit that would give it
(Registers, Register crossings).

The training command opcode crosses from the word clock to the command domain
as handshake data, without a synchronizer. A receiver sets it in the cycle in
which its request rises and holds it until done falls. The command unit
copies every opcode into a register in each command cycle and builds frames
only from that copy. The request passes three synchronizer stages, so the copy
that goes with a new request was taken at least two command cycles after the
opcode settled. A reset of the word domain can change the opcode while the
command unit still sees the old request. A frame started then carries the old
or the new opcode with a correct parity, and the receiver requests TRAIN_ON
again after its reset.

Asynchronous FIFO timing
~~~~~~~~~~~~~~~~~~~~~~~~

Both ports of ``async_fifo`` are registered on the memory side, so no logic of
the writer or the reader reaches the memory. An accepted write is held in a
stage register for one write cycle before it enters the memory. The write
pointer, ``write_level`` and ``write_full`` count the staged entry, so a write
that you issue while ``write_full`` is low is always stored. The level with a
write and the level without one are both computed from registers in every
cycle, and ``write_enable`` only selects between them and enables the pointer
registers. It never reaches a carry chain, so you can drive it late in the
cycle. The reader sees the head entry in a two-entry output stage of
flip-flops. A memory of 2,048 entries or more is built from DP16KD blocks read
through their output register, and a memory of 4,096 entries or more adds a
register that selects the bank. This read pipeline moves only in a cycle that
starts with at most one entry in the output stage, and it keeps its entries
while it stands still. The decision is a register, so ``read_enable`` only
pops the output stage and never reaches the memory or the read pointer, and
you can read one entry in every cycle.

Each side of ``async_fifo`` leaves reset on the third edge of its own clock
after both reset inputs are low. Each side synchronizes the reset in two
stages and copies the second stage into several last stages, so all
registers of one side leave reset on the same edge. The write side has one
copy for its registers and one for ``write_in_reset``. The read side has one
for the pointer synchronizer, the fetch pointers, the level, the output stage,
each 18-bit group of the output and ``read_in_reset``. With
``READ_RESET_TREE`` set, as in the burst and side FIFOs, whose read-side
registers lie too far apart for one net from the synchronizer, the second
stage sets one middle copy per three last copies and the middle copies set
the last ones. That read side leaves reset on the fourth edge, still all on
one edge, and ``read_in_reset`` falls on that edge.

=============================  ================================================
Property                       Value
=============================  ================================================
Write to ``read_empty`` low    One write cycle, the pointer synchronizer (two
                               read cycles) and four read cycles, or five
                               with the bank select register
Capacity                       ``2^ADDRESS_BITS`` entries in the memory and up
                               to four in the read pipeline and output stage,
                               or five with the bank select register
``write_level``                Entries in the memory, never below the true
                               level of the memory. It sees a read one write
                               cycle after the pointer synchronizer does
``read_level``                 Entries in the FIFO three read cycles earlier,
                               so it can lag three pops behind
=============================  ================================================
