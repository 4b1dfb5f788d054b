Concentrator Interface
======================

The concentrator meets its board at five interfaces: the 32 front-end links
with their 50 MHz reference, the four command outputs, the SRAM bus, the USB
FIFO bridge and four status LEDs. The host sees the design through the bridge
alone. It reads one stream of blocks from the bridge and reaches every
register with register commands sent the other way. Words, records, blocks
and bus cycles have the formats of the Readout Concentrator Specification, and
every section named here is a section of that document.

Pins and banks
--------------

Every pin is placed in one of the banks below. The side banks run at 2.5 V and
hold the LVDS pairs, the SRAM and the LEDs. The top banks hold the bridge at
3.3 V. Only the true pin of an LVDS pair is named in the tables, and its
complement pin is counted as used. The 13 pins of bank 8 serve configuration
only. Pin W1 in bank 6 is the only unused pin of the lower banks, and the top
level has no spare port.

====  =====  ====  ====  ======
Bank  VCCIO  Pins  Used  Unused
====  =====  ====  ====  ======
0     3.3 V  32    32    0
1     3.3 V  40    12    28
2     2.5 V  32    18    14
3     2.5 V  48    48    0
4     2.5 V  14    14    0
6     2.5 V  48    47    1
7     2.5 V  32    18    14
====  =====  ====  ====  ======

Run ``make interface-check`` to compare the pin and bank tables of this
document with ``constraints/abiuret.lpf``, the port list of
``rtl/top/abiuret_top.sv`` and the bank of each pin in the Project Trellis
database. The check fails on any difference, on a port without a pin or an
I/O standard, and on a line of either file that it cannot parse. The Clock
column names the clock that launches or captures the pin.

The command, SRAM and bridge signals are registered in their I/O cells. The
number of clock edges between a core port and its pin is given in the I/O
cells section of the Pin and Bank Plan, and the bus cycles in the External
buses section of the specification.

Links and reference
~~~~~~~~~~~~~~~~~~~

Link ``n`` is chip ``n mod 8`` of front-end board ``n / 8``. Each pair enters a
DELAYF and an IDDRX2F that sample it on the edge clock of its side. The
reference feeds the left PLL, and every clock of the acquisition side is
derived from it. These inputs use the on-die 100 ohm termination.

===========  =========  ===  ====  ========  ===========
Port         Direction  Pin  Bank  Standard  Clock
===========  =========  ===  ====  ========  ===========
reference_p  In         W2   6     LVDS      Clock input
link_p[0]    In         C2   7     LVDS      Edge, left
link_p[1]    In         D4   7     LVDS      Edge, left
link_p[2]    In         D2   7     LVDS      Edge, left
link_p[3]    In         F2   7     LVDS      Edge, left
link_p[4]    In         F5   7     LVDS      Edge, left
link_p[5]    In         J6   7     LVDS      Edge, left
link_p[6]    In         K5   7     LVDS      Edge, left
link_p[7]    In         K4   7     LVDS      Edge, left
link_p[8]    In         H3   6     LVDS      Edge, left
link_p[9]    In         K2   6     LVDS      Edge, left
link_p[10]   In         L2   6     LVDS      Edge, left
link_p[11]   In         N1   6     LVDS      Edge, left
link_p[12]   In         P4   6     LVDS      Edge, left
link_p[13]   In         R4   6     LVDS      Edge, left
link_p[14]   In         V4   6     LVDS      Edge, left
link_p[15]   In         W4   6     LVDS      Edge, left
link_p[16]   In         C25  2     LVDS      Edge, right
link_p[17]   In         D23  2     LVDS      Edge, right
link_p[18]   In         D25  2     LVDS      Edge, right
link_p[19]   In         F25  2     LVDS      Edge, right
link_p[20]   In         F22  2     LVDS      Edge, right
link_p[21]   In         J21  2     LVDS      Edge, right
link_p[22]   In         K22  2     LVDS      Edge, right
link_p[23]   In         K23  2     LVDS      Edge, right
link_p[24]   In         H24  3     LVDS      Edge, right
link_p[25]   In         K25  3     LVDS      Edge, right
link_p[26]   In         L25  3     LVDS      Edge, right
link_p[27]   In         N26  3     LVDS      Edge, right
link_p[28]   In         P23  3     LVDS      Edge, right
link_p[29]   In         R23  3     LVDS      Edge, right
link_p[30]   In         V23  3     LVDS      Edge, right
link_p[31]   In         W23  3     LVDS      Edge, right
===========  =========  ===  ====  ========  ===========

Command outputs
~~~~~~~~~~~~~~~

Output ``b`` drives front-end board ``b``. The four outputs leave flip-flops
in their I/O cells on the same command clock edge. The line is low when idle,
and the frames are given in the Command frames section.

The I/O flip-flops take the core's ``command_out`` one command clock edge
later. They are cleared asynchronously by the core's ``command_out_reset``,
which is the command output reset after its synchronizer, and by nothing
else. That reset asserts only at configuration and on a reference loss, so a
frame that has started reaches the pin whole through a command domain reset,
a loss of lock and the controlled start. What the line does on a reference
loss is given in the Command outputs through resets subsection.

============  =========  ===  ====  ========  =======
Port          Direction  Pin  Bank  Standard  Clock
============  =========  ===  ====  ========  =======
command_p[0]  Out        T3   6     LVDS      Command
command_p[1]  Out        P2   6     LVDS      Command
command_p[2]  Out        T24  3     LVDS      Command
command_p[3]  Out        P25  3     LVDS      Command
============  =========  ===  ====  ========  =======

SRAM
~~~~

``sram_clock`` is the SRAM clock forwarded by an ODDRX1F with its rising edge
in the middle of each cycle. ``sram_advance_load`` and
``sram_clock_enable_n`` are held low, and every write asserts all four byte
writes. ``sram_output_enable_n`` is high only while the SRAM domain is in
reset, from the cycle after the reset reaches the controller.

====================  =========  ====  ====  ========  ===============
Port                  Direction  Pin   Bank  Standard  Clock
====================  =========  ====  ====  ========  ===============
sram_clock            Out        AA22  4     LVCMOS25  SRAM, forwarded
sram_address[0]       Out        AD26  4     LVCMOS25  SRAM
sram_address[1]       Out        AC26  4     LVCMOS25  SRAM
sram_address[2]       Out        AB26  4     LVCMOS25  SRAM
sram_address[3]       Out        AA26  4     LVCMOS25  SRAM
sram_address[4]       Out        H25   3     LVCMOS25  SRAM
sram_address[5]       Out        H26   3     LVCMOS25  SRAM
sram_address[6]       Out        K24   3     LVCMOS25  SRAM
sram_address[7]       Out        L24   3     LVCMOS25  SRAM
sram_address[8]       Out        K26   3     LVCMOS25  SRAM
sram_address[9]       Out        L26   3     LVCMOS25  SRAM
sram_address[10]      Out        N24   3     LVCMOS25  SRAM
sram_address[11]      Out        M24   3     LVCMOS25  SRAM
sram_address[12]      Out        P21   3     LVCMOS25  SRAM
sram_address[13]      Out        N23   3     LVCMOS25  SRAM
sram_address[14]      Out        H2    6     LVCMOS25  SRAM
sram_address[15]      Out        H1    6     LVCMOS25  SRAM
sram_address[16]      Out        K3    6     LVCMOS25  SRAM
sram_address[17]      Out        L3    6     LVCMOS25  SRAM
sram_address[18]      Out        K1    6     LVCMOS25  SRAM
sram_address[19]      Out        L1    6     LVCMOS25  SRAM
sram_address[20]      Out        N3    6     LVCMOS25  SRAM
sram_data[0]          In/out     M3    6     LVCMOS25  SRAM
sram_data[1]          In/out     P6    6     LVCMOS25  SRAM
sram_data[2]          In/out     N4    6     LVCMOS25  SRAM
sram_data[3]          In/out     R6    6     LVCMOS25  SRAM
sram_data[4]          In/out     T4    6     LVCMOS25  SRAM
sram_data[5]          In/out     U6    6     LVCMOS25  SRAM
sram_data[6]          In/out     U4    6     LVCMOS25  SRAM
sram_data[7]          In/out     W5    6     LVCMOS25  SRAM
sram_data[8]          In/out     W6    6     LVCMOS25  SRAM
sram_data[9]          In/out     R3    6     LVCMOS25  SRAM
sram_data[10]         In/out     P3    6     LVCMOS25  SRAM
sram_data[11]         In/out     T2    6     LVCMOS25  SRAM
sram_data[12]         In/out     R1    6     LVCMOS25  SRAM
sram_data[13]         In/out     V1    6     LVCMOS25  SRAM
sram_data[14]         In/out     U2    6     LVCMOS25  SRAM
sram_data[15]         In/out     U1    6     LVCMOS25  SRAM
sram_data[16]         In/out     T1    6     LVCMOS25  SRAM
sram_data[17]         In/out     V3    6     LVCMOS25  SRAM
sram_data[18]         In/out     R21   3     LVCMOS25  SRAM
sram_data[19]         In/out     T23   3     LVCMOS25  SRAM
sram_data[20]         In/out     U21   3     LVCMOS25  SRAM
sram_data[21]         In/out     U23   3     LVCMOS25  SRAM
sram_data[22]         In/out     W22   3     LVCMOS25  SRAM
sram_data[23]         In/out     W21   3     LVCMOS25  SRAM
sram_data[24]         In/out     R24   3     LVCMOS25  SRAM
sram_data[25]         In/out     P24   3     LVCMOS25  SRAM
sram_data[26]         In/out     T25   3     LVCMOS25  SRAM
sram_data[27]         In/out     R26   3     LVCMOS25  SRAM
sram_data[28]         In/out     V26   3     LVCMOS25  SRAM
sram_data[29]         In/out     U25   3     LVCMOS25  SRAM
sram_data[30]         In/out     U26   3     LVCMOS25  SRAM
sram_data[31]         In/out     T26   3     LVCMOS25  SRAM
sram_data[32]         In/out     V24   3     LVCMOS25  SRAM
sram_data[33]         In/out     W26   3     LVCMOS25  SRAM
sram_data[34]         In/out     W25   3     LVCMOS25  SRAM
sram_data[35]         In/out     W24   3     LVCMOS25  SRAM
sram_byte_write_n[0]  Out        AE25  4     LVCMOS25  SRAM
sram_byte_write_n[1]  Out        AD25  4     LVCMOS25  SRAM
sram_byte_write_n[2]  Out        AF25  4     LVCMOS25  SRAM
sram_byte_write_n[3]  Out        AE26  4     LVCMOS25  SRAM
sram_write_n          Out        AB24  4     LVCMOS25  SRAM
sram_chip_enable_n    Out        AA23  4     LVCMOS25  SRAM
sram_advance_load     Out        AA24  4     LVCMOS25  SRAM
sram_output_enable_n  Out        AB25  4     LVCMOS25  SRAM
sram_clock_enable_n   Out        AA25  4     LVCMOS25  SRAM
====================  =========  ====  ====  ========  ===============

Bridge
~~~~~~

The bridge drives ``bridge_clock``. The core drives ``bridge_byte_enable``
with ``1111`` whenever it drives ``bridge_data`` and ignores the received
byte enables. ``bridge_siwu_n`` and ``bridge_reset_n`` are held high.
``bridge_txe_n`` and ``bridge_rxf_n`` are taken on the falling edge of the
bridge clock in their I/O cells and on the next rising edge by a fabric
register beside the pin, so a change reaches the core one or two cycles after
the pin.

======================  =========  ===  ====  ========  ===============
Port                    Direction  Pin  Bank  Standard  Clock
======================  =========  ===  ====  ========  ===============
bridge_clock            In         A12  0     LVCMOS33  Clock input
bridge_data[0]          In/out     A2   0     LVCMOS33  Bridge
bridge_data[1]          In/out     A3   0     LVCMOS33  Bridge
bridge_data[2]          In/out     B4   0     LVCMOS33  Bridge
bridge_data[3]          In/out     A4   0     LVCMOS33  Bridge
bridge_data[4]          In/out     D5   0     LVCMOS33  Bridge
bridge_data[5]          In/out     C5   0     LVCMOS33  Bridge
bridge_data[6]          In/out     E6   0     LVCMOS33  Bridge
bridge_data[7]          In/out     D6   0     LVCMOS33  Bridge
bridge_data[8]          In/out     C6   0     LVCMOS33  Bridge
bridge_data[9]          In/out     B6   0     LVCMOS33  Bridge
bridge_data[10]         In/out     A5   0     LVCMOS33  Bridge
bridge_data[11]         In/out     A6   0     LVCMOS33  Bridge
bridge_data[12]         In/out     A8   0     LVCMOS33  Bridge
bridge_data[13]         In/out     A9   0     LVCMOS33  Bridge
bridge_data[14]         In/out     B8   0     LVCMOS33  Bridge
bridge_data[15]         In/out     C8   0     LVCMOS33  Bridge
bridge_data[16]         In/out     E8   0     LVCMOS33  Bridge
bridge_data[17]         In/out     D8   0     LVCMOS33  Bridge
bridge_data[18]         In/out     D9   0     LVCMOS33  Bridge
bridge_data[19]         In/out     C9   0     LVCMOS33  Bridge
bridge_data[20]         In/out     E10  0     LVCMOS33  Bridge
bridge_data[21]         In/out     D10  0     LVCMOS33  Bridge
bridge_data[22]         In/out     C10  0     LVCMOS33  Bridge
bridge_data[23]         In/out     B10  0     LVCMOS33  Bridge
bridge_data[24]         In/out     A10  0     LVCMOS33  Bridge
bridge_data[25]         In/out     A11  0     LVCMOS33  Bridge
bridge_data[26]         In/out     C11  0     LVCMOS33  Bridge
bridge_data[27]         In/out     B11  0     LVCMOS33  Bridge
bridge_data[28]         In/out     E11  0     LVCMOS33  Bridge
bridge_data[29]         In/out     D11  0     LVCMOS33  Bridge
bridge_data[30]         In/out     A13  0     LVCMOS33  Bridge
bridge_data[31]         In/out     E13  1     LVCMOS33  Bridge
bridge_byte_enable[0]   In/out     E14  1     LVCMOS33  Bridge
bridge_byte_enable[1]   In/out     D13  1     LVCMOS33  Bridge
bridge_byte_enable[2]   In/out     D14  1     LVCMOS33  Bridge
bridge_byte_enable[3]   In/out     C13  1     LVCMOS33  Bridge
bridge_txe_n            In         C14  1     LVCMOS33  Bridge
bridge_rxf_n            In         B13  1     LVCMOS33  Bridge
bridge_write_n          Out        B14  1     LVCMOS33  Bridge
bridge_read_n           Out        A14  1     LVCMOS33  Bridge
bridge_output_enable_n  Out        A15  1     LVCMOS33  Bridge
bridge_siwu_n           Out        D16  1     LVCMOS33  None, held high
bridge_reset_n          Out        E16  1     LVCMOS33  None, held high
======================  =========  ===  ====  ========  ===============

Status LEDs
~~~~~~~~~~~

The LEDs are driven from the core without an I/O register and carry no timing
requirement.

======  =========  ===  ====  ========  ==========
Port    Direction  Pin  Bank  Standard  Clock
======  =========  ===  ====  ========  ==========
led[0]  Out        C4   7     LVCMOS25  Oscillator
led[1]  Out        C3   7     LVCMOS25  Oscillator
led[2]  Out        C23  2     LVCMOS25  Merge
led[3]  Out        C24  2     LVCMOS25  Bridge
======  =========  ===  ====  ========  ==========

======  ===============================================
LED     Lit while
======  ===============================================
led[0]  The supervisor sees the bridge clock
led[1]  The supervisor sees the reference
led[2]  At least one link is present in the merge
led[3]  A finished block waits in the output FIFO
======  ===============================================

An LED is lit while its pin is high.

Registers
---------

The host reaches a register with a register command of two words, as the
Register commands section describes. Address bits 15:12 select the domain and
bits 11:0 the register in it. Every command is answered by one register block
whose status is 0 when the access was done, 1 when the target domain was in
reset or without its clock, 2 on a timeout and 3 for an unknown operation, an
address that holds no register or a write to a read-only register. Status 2
is also given at once while an earlier access to the same domain that timed
out still waits for its answer. An access with a non-zero status returns read
data 0. The Registers section of the specification lists what each release
adds.

In a domain that holds two units, address bit 11 selects the second unit, so
the first answers at ``0x000`` to ``0x7FF`` and the second at ``0x800`` to
``0xFFF``.

======  ==========================  =========================================
Domain  Clock                       Units and addresses
======  ==========================  =========================================
0       Bridge, 100 MHz             Register hub, ``0x0000`` to ``0x0FFF``
1       Oscillator, about 38.75     Supervisor, ``0x1000`` to ``0x1FFF``
        MHz
2       Command, 50 MHz             Command unit, ``0x2000`` to ``0x2FFF``
3       Merge, 75 MHz               Merge status from ``0x3000``, burst
                                    writer from ``0x3800``
4       SRAM, 125 MHz               SRAM controller from ``0x4000``, framer
                                    from ``0x4800``
5       Word, left, 100 MHz         Receivers of links 0 to 15 from
                                    ``0x5000``, link counters from ``0x5800``
6       Word, right, 100 MHz        Receivers of links 16 to 31 from
                                    ``0x6000``, link counters from ``0x6800``
8       Bridge, 100 MHz             Eye-scan window of the left side,
                                    ``0x8000`` to ``0x87FF``
9       Bridge, 100 MHz             Eye-scan window of the right side,
                                    ``0x9000`` to ``0x97FF``
======  ==========================  =========================================

Domains 7 and 10 to 15 hold no register. The access types are these:

======  =====================================================================
Access  Meaning
======  =====================================================================
RO      Read only. A write is answered with status 3
RW      Read and write
WO      Write only. A read returns 0
RC      Read only, and a read clears the value. A write is answered with
        status 3
W1C     Read, and a write of 1 to a bit clears that bit
======  =====================================================================

Every counter is 32 bits wide and saturates. A reset of a domain returns its
registers to the values in the Reset column, in which *live* marks a value
that follows the design and is not stored. The link filter registers of the
word domains are the exception (Word domains). Each domain's registers run on the
clock of the domain table.

Bridge domain
~~~~~~~~~~~~~

=======  ===============  ======  ============  ==============================================
Address  Name             Access  Reset         Contents
=======  ===============  ======  ============  ==============================================
0x0000   Identification   RO      0xAB1E0001    Design code 0xAB1E and version 1
0x0001   Scratch          RW      0             Any value
0x0002   Domain status    RO      Live          Bit ``d`` (1 to 6) is set while domain ``d`` is
                                                held in reset. Bit ``8 + d`` is set while domain
                                                ``d`` has lost its clock. Bits 10, 11, 13 and
                                                14 follow the loss of the reference, and bits
                                                9 and 12 read 0. Every bit follows the
                                                supervisor two to three bridge clock cycles
                                                late
0x0003   Reset errors     RC      0             Accesses answered with status 1
0x0004   Timeouts         RC      0             Accesses answered with status 2
0x0005   Release          RO      0x00010002    Release 1.2, bits 31:16 the major and bits
                                                15:0 the minor release number. Releases 1.0
                                                and 1.1 answer an access to it with status 3
=======  ===============  ======  ============  ==============================================

Supervisor
~~~~~~~~~~

=======  ===============  ======  ============  ==============================================
Address  Name             Access  Reset         Contents
=======  ===============  ======  ============  ==============================================
0x1000   Clock status     RO      0             Bit 0 reference present, 1 bridge clock
                                                present, 2 left PLL locked, 3 right PLL
                                                locked, 4 SRAM PLL locked, 5 controlled start
                                                done, 6 acquisition side released, 7 output
                                                side released
0x1001   Loss flags       W1C     0             Bit 0 the reference, bit 1 the bridge clock was
                                                lost since the bit was last cleared
0x1002   Reference        RO      0             Reference losses. Not cleared on read
         losses
0x1003   Bridge clock     RO      0             Bridge clock losses. Not cleared on read
         losses
0x1004   Domain reset     RW      0             A write resets the domains selected by bits 5:0
                                                (0 word left, 1 word right, 2 merge, 3 command,
                                                4 SRAM, 5 bridge) for 64 oscillator cycles,
                                                starting 32 cycles after the write. Bits 0 and
                                                1 also clear the link filter settings of their
                                                side. A write within 255 cycles of the last
                                                accepted one is ignored. Reads return the last
                                                accepted value
=======  ===============  ======  ============  ==============================================

Command unit
~~~~~~~~~~~~

=======  ===============  ======  ============  ==============================================
Address  Name             Access  Reset         Contents
=======  ===============  ======  ============  ==============================================
0x2000   SYNC             RW      0x00000001    A write of any value requests a SYNC. Bit 0
                                                reads 1 while a SYNC waits, which after reset
                                                is the startup SYNC
0x2001   Raw command      RW      0             Bits 2:0 opcode, 7:3 link number, 8 broadcast
                                                to the eight chips of board bits 7:6. Bit 31
                                                reads 1 until the frame has started, and a
                                                write meanwhile is ignored. Bits 8:0 read the
                                                last accepted command
0x2002   Training mask    RO      0             Bit ``n`` set while chip ``n`` has been sent
                                                TRAIN_ON and no TRAIN_OFF since. Kept
                                                through a command domain reset, a loss
                                                of lock and the controlled start. Cleared
                                                at configuration and by a reference loss
0x2003   Epoch            RO      0             Bit 31 epoch valid, bits 11:0 epoch number
0x2004   Epoch start low  RO      0             Epoch start bits 31:0, in 1.25 ns units
0x2005   Epoch start      RO      0             Epoch start bits 47:32
         high
=======  ===============  ======  ============  ==============================================

Merge domain
~~~~~~~~~~~~

=======  ===============  ======  ============  ==============================================
Address  Name             Access  Reset         Contents
=======  ===============  ======  ============  ==============================================
0x3000   Tree epoch       RO      0             Epoch number of the merge tree, bits 11:0
0x3001   Late records     RO      0             Records the merge dropped as late. Not cleared
                                                on read
0x3002   Links present    RO      0             Bit ``n`` set while the leaf of link ``n`` is
                                                not absent
0x3003   Links done       RO      0             Bit ``n`` set while the leaf of link ``n``
                                                waits for the next epoch
0x3004   Burst FIFO peak  RC      0             Highest write-side level of the burst FIFO
                                                since the last read, 0 to 4,096 records. A
                                                read restarts it from the current level
0x3800   Dropped absent   RC      0             Records dropped while the SRAM side was absent
0x3801   Records written  RC      0             Records written into the burst FIFO
0x3802   Burst status     RO      Live          Bit 0 set while the SRAM side is absent
=======  ===============  ======  ============  ==============================================

SRAM domain
~~~~~~~~~~~

=======  ===============  ======  ============  ==============================================
Address  Name             Access  Reset         Contents
=======  ===============  ======  ============  ==============================================
0x4000   Dropped full     RC      0             Records dropped at the burst FIFO's read side
0x4001   Fill level       RO      0             Records in the buffer
0x4002   Peak fill level  RC      0             Highest fill level since the last read. A read
                                                restarts it from the current fill level
0x4003   Write words      RC      0             SRAM write commands
0x4004   Read words       RC      0             SRAM read commands
0x4005   Demand cycles    RC      0             Cycles with a command issued or a record or
                                                read waiting
0x4800   ECC corrected    RC      0             Records corrected
0x4801   ECC              RC      0             Records with an uncorrectable error
         uncorrectable
0x4802   Data blocks      RC      0             Data blocks written to the output FIFO
0x4803   Status blocks    RC      0             Status blocks written to the output FIFO
=======  ===============  ======  ============  ==============================================

Word domains
~~~~~~~~~~~~

The addresses are those of the left side, and the right side answers at the
same addresses plus ``0x1000``. Link ``n`` is link ``n`` of the side, which is
link ``16 + n`` on the right. The counters at ``0x5800`` to ``0x5807`` add up
the events of all 16 links of the side.

=========  ===============  ======  ============  ============================================
Address    Name             Access  Reset         Contents
=========  ===============  ======  ============  ============================================
0x5000     Side control     RW      0x00000001    A write with bit 0 set starts a full retrain
                                                  of every link of the side. Bit 0 reads 1
                                                  while the bit period calibration runs,
                                                  which after reset or a full retrain lasts
                                                  until every link of the side has swept
0x5001     Bit period       RW      100           Bits 6:0, the bit period in taps that every
                                                  sample point choice of the side uses
0x5002     Retrain          WO      0             A write retrains every link ``n`` whose bit
                                                  ``n`` is set
0x5010+n   Link status      RO      0             Bits 2:0 state (0 idle, 1 waiting for
                                                  TRAIN_ON, 2 sweep and choice, 3 tap load,
                                                  alignment and TRAIN_OFF, 4 ready, 5 dead),
                                                  5:4 rule of the last choice (0 dead, 1 full
                                                  eye, 2 truncated eye, 3 longest run), 14:8
                                                  chosen tap, 20:16 slip
0x5020+n   Trainings        RC      0             Trainings of link ``n`` started
           started
0x5030+n   Trainings        RC      0             Trainings of link ``n`` that ended dead
           failed
0x5800     Hits written     RC      0             Hit entries written to the link FIFOs
0x5801     Markers written  RC      0             Marker entries written
0x5802     Markers          RC      0             Held markers replaced or dropped
           compacted
0x5803     Window errors    RC      0             Hits and markers outside the window
0x5804     Illegal words    RC      0             Illegal and stuck words
0x5805     Control errors   RC      0             Unexpected training words and SYNC
                                                  acknowledges
0x5806     Link-down        RC      0             Links taken down
           events
0x5807     FIFO overflows   RC      0             Entries dropped at a full or reset FIFO
0x5808     Links up         RO      0             Bit ``n`` set while link ``n`` is up
0x5809     Ack pending      RO      0             Bit ``n`` set while link ``n`` waits for a
                                                  SYNC acknowledge
0x580A     Links went down  RC      0             Bit ``n`` set when link ``n`` went down
                                                  since the last read
0x580B     Links with       RC      0             Bit ``n`` set when link ``n`` had a window,
           errors                                 illegal-word or control error since the
                                                  last read
0x5810+n   Link epoch       RO      0             Epoch number bits 7:0 of link ``n``
0x5820+n   Link FIFO peak   RC      0             Highest write-side level of the FIFO of
                                                  link ``n`` since the last read, 0 to 2,048
                                                  entries, sampled every 16 cycles (up to
                                                  six entries low). The next value can
                                                  include levels sampled in the few cycles
                                                  before the read
0x5830+n   Hits filtered    RC      0             Hits of link ``n`` dropped by its filter
0x5840+n   Link filter      RW      0, see below  Bits 15:0 channel mask, bit ``c`` set drops
                                                  channel ``c``. Bits 22:16 energy threshold,
                                                  a hit with a lower energy is dropped
=========  ===============  ======  ============  ============================================

The filter registers and their timing are specified in the specification's
Channel filter section. A write of a link filter register takes effect in
the word domain before its register block is sent, and a read returns the
settings that the decoder uses.

A link filter register is set to 0 only at configuration and by a write of
the domain-reset register (``0x1004``) that selects its word domain. It keeps
its value through every other reset of the domain, which the design starts
by itself: the controlled start after a reference loss and return or after a
PLL loss of lock. A read after the return therefore gives the settings that
judge the hits. The filtered-hit counters at ``0x5830+n`` restart at 0 with
every reset of the domain, like the other counters.

Eye-scan windows
~~~~~~~~~~~~~~~~

The register hub reads the eye-scan memories on the bridge clock, so the
windows answer whatever state the word domains are in.

================  ==========  ======  ======  ===========================================
Address           Name        Access  Reset   Contents
================  ==========  ======  ======  ===========================================
0x8000+128n+t     Eye, left   RO      None    Bits 7:0, the error count of tap ``t`` in
                                              the last sweep of link ``n``
0x9000+128n+t     Eye, right  RO      None    The same for link ``16 + n``
================  ==========  ======  ======  ===========================================

An address with bit 11 set, and every write, is answered with status 3.

Block stream
------------

Everything the host receives is a sequence of whole blocks. A block is a
header of three words, its payload and a CRC word. Header word 0 holds the
type, the epoch and the flags, word 1 the sequence number and word 2 the
loss count of a data block (0 in other blocks) and the payload length. The CRC word
equals ``zlib.crc32`` of every earlier word of the block packed
little-endian, and the host checks it on every block.

=====  ==========  ==============================================================
Type   Name        Payload
=====  ==========  ==============================================================
1      Data        Two words per record, bits 63:32 first, 1 to 510 records
2      Status      Event code and event data (reference lost, SRAM reset)
3      Register    Status, tag and address, then the read data
=====  ==========  ==============================================================

The sequence number grows by one with every block of any type. It is 0 in the
first block after a reset of the bridge domain and continues through a reset
of the SRAM domain. Register blocks are placed between other blocks and never
inside one.

A reset of the bridge domain, alone or together with the SRAM domain (as on
a loss of the bridge clock), cuts off the block being sent and loses the
blocks that wait in the output FIFO. The first data block that you then
receive whole counts what the lost blocks accounted for in its loss count
and sets its loss flag, so you can discard the cut block and still account
for every record. Add up the blocks that you receive whole as follows, and
skip every block that fails its CRC:

========  ========================================================
Type      Count
========  ========================================================
Data      Its records and its loss count (word 2, bits 31:16)
Status    Its event data (payload word 2), 0 for a reference loss
Register  Nothing
========  ========================================================

While no loss count reads 65,535, the records and counts add up to the
records that the merge handed to the burst writer. A loss count of 65,535
can stand for more records. The first data block of each epoch that you
receive carries the epoch start flag, after any reset.

The header fields and flags are given in the Blocks section, which states in
its Loss counts and Epoch start flag subsections which block carries each
count and each flag, the block decisions and status events in the Buffering
and readout section, the rules by which you check the delivered records in
its Checking from outside subsection, and the transmission at the bridge in
the Block transmission subsection.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. The order of any two requests that it does not name is free.

=============================================  ================================================
Case                                           Outcome
=============================================  ================================================
Two register commands sent back to back        The bridge reads the second command only after
                                               the first command's register block has been
                                               sent, so both are performed and answered in
                                               order. The second waits in the bridge's
                                               receive FIFO
Register block and finished block both         Sent in turn, each block whole
waiting
Clear-on-read counter of the bridge, merge     The read returns the count up to the cycle
or SRAM domain read while it counts            before the read. An event in the read's own
                                               cycle starts the next value. In the SRAM
                                               domain an event reaches its counter two
                                               cycles after it happens, and the read is
                                               taken one cycle after the request reaches
                                               the unit's port. The burst writer's counters
                                               take each event one merge cycle after it
                                               happens
Clear-on-read counter of a word domain read    A counter at ``0x5800`` to ``0x5807`` returns
while it counts                                every event up to the cycle of the request and
                                               possibly some from the next eight cycles. A
                                               trainings counter takes in each event within
                                               about a hundred cycles, so a read can miss
                                               the latest ones. Every event that a read
                                               does not return lands in the next value
Filtered-hit counter at ``0x5830+n`` read      The read returns every hit of the link
while the link drops hits                      dropped before the request reaches the decoder
                                               unit. A hit dropped in that cycle or later is
                                               in the next value
Link filter at ``0x5840+n`` written while      Each hit is judged wholly by the old or the
hits of the link are in the decoder            new settings. Every hit that the receiver
                                               delivers after the register block of the
                                               write arrives is judged by the new settings,
                                               every hit delivered before the command was
                                               sent by the old ones (Channel filter)
Link flags at ``0x580A`` or ``0x580B`` read    The event sets its bit again after the read
in the cycle of an event
Loss flag cleared in the oscillator cycle of   The write clears the flag and the new loss
a new loss                                     does not set it. The loss is still counted
                                               at ``0x1002`` or ``0x1003``
Bit period written while a link trains         Taken at once. Every choice made after the
                                               write uses it, including that of a link
                                               whose sweep is running. While bit 0 of
                                               ``0x5000`` reads 1, a calibration that
                                               receives at least one report replaces the
                                               written value when it ends
Retrain written for a link that is already     The link restarts from TRAIN_ON in the next
training                                       cycle, whatever step it is in, and its
                                               trainings-started count grows again. A
                                               TRAIN_ON or TRAIN_OFF frame that it has
                                               already requested is completed first. A dead
                                               link restarts without waiting for its retry
                                               interval
Retrain of a link while bit 0 of ``0x5000``    If the link has not yet reported its sweep,
reads 1                                        every link of the side waits for its new
                                               sweep before choosing a tap. Otherwise the
                                               calibration goes on without it
Full retrain written while single links        Every receiver of the side restarts, including
train                                          one in a single-link retrain
SYNC against a training command                The SYNC waits until 16,384 command cycles
                                               have passed since the previous SYNC started.
                                               New frames are then held back, and the SYNC
                                               starts on all four outputs in the same cycle
                                               once every output has been idle for 32
                                               cycles. A frame already on the line is
                                               finished first. A training or raw frame
                                               requested meanwhile starts in the 29th cycle
                                               after the SYNC start bit or later
Second SYNC written before the first starts    Both requests give one SYNC
Raw command written while one waits            Ignored, with status 0
Raw and training frame waiting for one board   The raw frame starts first
Host access to the SRAM domain, or any other   Status 1 and read data 0, answered at once.
domain, while it is in reset                   Finished blocks and register blocks keep
                                               flowing. SRAM-domain accesses are answered
                                               normally while the reference is absent
Access that arrives in the first cycle after   Waits until the domain has been out of reset
its domain's reset ends                        for 255 bridge clock cycles, then is
                                               performed once
Single-domain reset while an access to that    Status 1. The access is never performed
domain is in flight                            after the reset, but the target may have
                                               performed it before. An answer that reaches
                                               the hub in the cycle of the reset counts,
                                               with status 0
Access in flight when the bridge domain is     No register block is sent. The target can
reset                                          still perform the access. Its crossing waits
                                               for the answer and discards it. The next
                                               access to that domain waits for the hub's
                                               255-cycle settling time and is then
                                               performed, or answered with status 2 at
                                               once if a stopped target clock still holds
                                               the answer back
Access to a domain while an earlier access to  Status 2 and read data 0 within 8 bridge
it that was answered with status 2 after its   clock cycles. The access never reaches the
timeout still waits for its answer             domain. The late answer is discarded when
                                               it comes, at most 40 target clock cycles
                                               and 10 bridge clock cycles after the target
                                               clock runs again, or the wait ends with a
                                               reset of the domain. The next access is
                                               then performed normally. A domain in reset
                                               or without its clock gives status 1 instead
Command waiting in the bridge's receive FIFO   Read in the first cycle out of reset and
when the bridge domain leaves reset            answered once. An access to another domain
                                               waits until the hub has been out of reset
                                               for 255 bridge clock cycles
Block being sent when the bridge domain is     Cut off. What it and the blocks waiting in
reset, alone or with the SRAM domain           the output FIFO account for (records, loss
                                               counts, the event data of status blocks) is
                                               added to the loss count of the next data
                                               block received whole
First data block of an epoch lost at a         The next data block of that epoch that is
bridge reset, alone or with the SRAM domain    received whole carries the epoch start flag
Domain reset written while an earlier one      Ignored, with status 0, until 255 oscillator
runs                                           cycles after the accepted write
Domain reset written that selects the bridge   The reset starts 32 oscillator cycles (about
domain                                         0.8 us) after the write is performed. The
                                               write's register block is lost if it has not
                                               been sent by then
Domain reset written that selects the command  The time base restarts and the startup SYNC
domain while links train                       starts the next epoch. The word clocks keep
                                               running and every training goes on, with a
                                               training frame whose done the reset cleared
                                               sent again
Loss of lock of an acquisition PLL while a     The frame is finished and followed by the
frame is on a command output                   idle gap, and the training mask is kept.
                                               New frames stop as for a command domain
                                               reset, and the first frame after the
                                               release is the startup SYNC (Command outputs
                                               through resets)
Reference loss while a frame is on a command   The frame is cut where the chips' clock
output                                         stops, the line goes low with the command
                                               output reset and the training mask is
                                               cleared. The first frame after the return
                                               is the startup SYNC
Access to a word domain while the controlled   Status 1. An access that the restart cuts
start stops and restarts its word clock        off is never performed after it, and the
                                               first access after the domain leaves reset
                                               waits for the 255-cycle settling time, then
                                               is performed once
Link filter written when a reference loss or   Status 1. The write may have loaded before
a PLL loss of lock cuts the access off         the reset, wholly or in part, and the
                                               register keeps what it holds through the
                                               controlled start. Write it again after the
                                               return
Eye-scan read of a tap written in the same     Returns the old or the new count
cycle
=============================================  ================================================
