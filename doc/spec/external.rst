External buses
--------------

The SRAM and bridge buses are registered in the I/O cells in both directions.
On the bridge bus, a value that the core puts on an output in cycle ``c`` is on
the pin in cycle ``c + 1``, and a pin value in cycle ``c`` reaches the core in
cycle ``c + 1``. The SRAM bus has two more fabric registers in each direction,
because its pins are spread over the left, bottom and right edges of the die,
so its outputs reach the pins in cycle ``c + 3`` and its inputs reach the core
three edges after the pin. The rules below are stated at the core ports, which
is where the testbench connects its SRAM and host models. The bridge flags can
take one cycle more (Bridge bus).

SRAM bus
~~~~~~~~

The SRAM is a 2M x 36 pipelined synchronous SRAM with no turnaround cycles. It
is clocked at 125 MHz from a forwarded clock and the clock enable is held low.
Every access is a single load cycle with ``sram_advance_load`` low, so the
burst counter of the SRAM is never used. A command is the state of
``sram_chip_enable_n``, ``sram_write_n``, ``sram_byte_write_n`` and
``sram_address`` in one cycle.

=================  ==================  =========================================
Command            chip_enable_n       Data at the core ports
=================  ==================  =========================================
Deselect           1                   None
Write              0, write_n = 0      ``sram_data_out`` with ``sram_data_enable``
                                       in cycle ``c + 2``
Read               0, write_n = 1      ``sram_data_in`` in cycle ``c + 8``
=================  ==================  =========================================

A read and a write must be at least two cycles apart in either order, so at
least one deselect lies between them. Without it, the I/O cells would release
the data pins after the SRAM clock edge at which the SRAM starts to drive the
read data, and a write after a read would depend on the SRAM's assumed
turn-off time (see the SRAM budget in Timing Sign-Off).
The core drives the data pins only in the cycles given by the write latency.
``sram_output_enable_n`` is low except while the SRAM domain is in reset. All
four byte writes are asserted with every write.

Bridge bus
~~~~~~~~~~

The bridge is a 32-bit synchronous FIFO bridge that drives the 100 MHz bridge
clock. Its transmit direction carries blocks to the host and its receive
direction carries register commands from the host.

==============  =========  ==================================================
Signal          Direction  Meaning
==============  =========  ==================================================
``txe_n``       In         Low while the bridge can take at least four words
``wr_n``        Out        Low in a cycle that writes a word to the bridge
``rxf_n``       In         Low when the bridge holds a word from the host
``oe_n``        Out        Low while the bridge may drive the data bus
``rd_n``        Out        Low in a cycle that takes a word from the bridge
``data``        In/out     Data, driven by the core only while ``oe_n`` is high
``be``          Out        Byte enables, always ``1111`` on writes
==============  =========  ==================================================

The flags ``txe_n`` and ``rxf_n`` are synchronized, so a change on the pin in
cycle ``c`` reaches the core in cycle ``c + 1`` or ``c + 2``, and the core
must work with either (Timing Sign-Off, Bridge).

At the pins, the bridge takes the word on ``data`` at every edge where
``wr_n`` is low. The bridge raises ``txe_n`` while it can still take the word
of that cycle and three more. After the cycle in which ``txe_n`` goes high
the core writes at most two more words if the change reaches it in cycle
``c + 1`` and at most three if it reaches it in cycle ``c + 2``. More words
are an overrun, which the host model reports as an error.

To read, the core drives ``oe_n`` low for four cycles and stops driving
``data`` in the first of them. From the second cycle on the bridge drives its
oldest word. The core drives ``rd_n`` low in the fourth cycle, and in a cycle
in which ``oe_n`` and ``rd_n`` are both low and ``rxf_n`` is low, the bridge
removes the word it is driving. The core captures the word at the edge that
ends the third cycle, one edge before the bridge sees ``rd_n`` low, so the
word is stable for a whole cycle on either side of the capture edge (Timing
Sign-Off, Bridge). The core releases ``oe_n`` and waits one cycle before it
drives ``data`` again. After each capture it waits two more cycles before it
looks at ``rxf_n`` again, because until then ``rxf_n`` at its port can still
show the word just read. It reads at most one word every eight cycles, which
is ample for register commands.

Register commands
~~~~~~~~~~~~~~~~~

The host sends each register access as two words. Every access is answered by
one register block (type 3) in the block stream.

=====  =======================================================================
Word   Contents
=====  =======================================================================
0      31:28 operation (1 read, 2 write), 27:16 tag, 15:0 address
1      Write data, ignored for a read
=====  =======================================================================

The register block's payload is two words: 31:30 status, 27:16 tag and 15:0
address, then the read data (0 for a write or an error). The status is 0 for
done, 1 when the target domain was in reset or lost its clock during the
access, 2 for a timeout and 3 for an unknown address or operation. Address
bits 15:12 select the clock domain that holds the register.
