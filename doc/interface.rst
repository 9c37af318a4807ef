################
RedBox Interface
################

The RedBox is seen from outside through 48 signal pins and 24 supply pads, through 32-bit
registers that configuration frames on port C read and write, and through per-port statistics
counters. All of them are specified here. The frame handling behind them is given in the RedBox
Specification.

======
1 Pins
======

1.1 Signal pins
---------------

The signal pins are given in the following table. Pad cell names omit the prefix ``sg13g2_``.
The pad instance of a pin is ``pad_`` followed by the pin name and, for a bus, the bit number
(``pad_mii_a_rxd0``, ``pad_core_clk``). Times are at the pins, from the rising edge of the clock
named.

===============  ===  =====  ============  ===============  ==============================================
Pin              Dir  Side   Pad cell      Clock            Budget
===============  ===  =====  ============  ===============  ==============================================
core_clk         in   north  IOPadIn       makes CORE_CLK   120 MHz, 25 MHz in shift mode
rst_n            in   north  IOPadIn       none             asynchronous, active low
test_mode        in   north  IOPadIn       none             static, 0 in function, 1 in shift mode
scan_en          in   north  IOPadIn       CORE_CLK         0 in function, 1 in shift mode
scan_in[3:0]     in   north  IOPadIn       CORE_CLK         shift mode only
scan_out[3:0]    out  north  IOPadOut16mA  CORE_CLK         shift mode only, 10 pF
mii_a_rx_clk     in   west   IOPadIn       makes RXCLK_A    25 MHz
mii_a_rxd[3:0]   in   west   IOPadIn       RXCLK_A          valid from 10 ns before to 10 ns after the
                                                            edge
mii_a_rx_dv      in   west   IOPadIn       RXCLK_A          as mii_a_rxd
mii_a_rx_er      in   west   IOPadIn       RXCLK_A          as mii_a_rxd
mii_a_tx_clk     in   west   IOPadIn       makes TXCLK_A    25 MHz
mii_a_txd[3:0]   out  west   IOPadOut16mA  TXCLK_A          changes 0 to 25 ns after the edge, 10 pF
mii_a_tx_en      out  west   IOPadOut16mA  TXCLK_A          as mii_a_txd
mii_a_tx_er      out  west   IOPadOut16mA  TXCLK_A          as mii_a_txd
mii_b_rx_clk     in   east   IOPadIn       makes RXCLK_B    25 MHz
mii_b_rxd[3:0]   in   east   IOPadIn       RXCLK_B          valid from 10 ns before to 10 ns after the
                                                            edge
mii_b_rx_dv      in   east   IOPadIn       RXCLK_B          as mii_b_rxd
mii_b_rx_er      in   east   IOPadIn       RXCLK_B          as mii_b_rxd
mii_b_tx_clk     in   east   IOPadIn       makes TXCLK_B    25 MHz
mii_b_txd[3:0]   out  east   IOPadOut16mA  TXCLK_B          changes 0 to 25 ns after the edge, 10 pF
mii_b_tx_en      out  east   IOPadOut16mA  TXCLK_B          as mii_b_txd
mii_b_tx_er      out  east   IOPadOut16mA  TXCLK_B          as mii_b_txd
rmii_c_ref_clk   in   south  IOPadIn       makes REFCLK_C   50 MHz
rmii_c_crs_dv    in   south  IOPadIn       REFCLK_C         changes 2 to 14 ns after the edge
rmii_c_rxd[1:0]  in   south  IOPadIn       REFCLK_C         as rmii_c_crs_dv
rmii_c_rx_er     in   south  IOPadIn       REFCLK_C         as rmii_c_crs_dv
rmii_c_tx_en     out  south  IOPadOut16mA  REFCLK_C         changes 2 to 12 ns after the edge, 10 pF
rmii_c_txd[1:0]  out  south  IOPadOut16mA  REFCLK_C         as rmii_c_tx_en
===============  ===  =====  ============  ===============  ==============================================

The budgets are constrained as the input and output delays given in the following table,
together with a load of 10 pF on every output in every mode.

======================  ================  ====================  =====================
Pins                    Clock             Input delay min, max  Output delay min, max
======================  ================  ====================  =====================
MII inputs of A and B   RXCLK_A, RXCLK_B  10 ns, 30 ns
MII outputs of A and B  TXCLK_A, TXCLK_B                        0 ns, 15 ns
RMII inputs             REFCLK_C          2 ns, 14 ns
RMII outputs            REFCLK_C                                -2 ns, 8 ns
======================  ================  ====================  =====================

``rst_n`` reaches every reset synchronizer within one CORE_CLK period (8.333 ns), without clock
latency and without a hold check. The scan pins are timed in the ``shift`` mode at 40 ns, and
their input and output delays are those of the ``shift`` constraints.

The MII ports run full duplex, so CRS and COL are not bonded. The RMII port runs at 100 Mb/s
only. While a port is in reset its ``tx_en``, ``tx_er`` and data outputs are low. ``scan_out``
follows the last flop of its chain and carries no function.

1.2 Supply pads
---------------

Every side carries the six supply pads given in the following table, with side letter s in n, e,
s and w. The per-side order of all pads is a hand-off view (RedBox Integration Notes, section
3).

======================  ==================  ========================
Pads                    Cell                Supply
======================  ==================  ========================
pad_vdd_s0, pad_vdd_s1  sg13g2_IOPadVdd     core VDD, 1.2 V
pad_vss_s0, pad_vss_s1  sg13g2_IOPadVss     core VSS
pad_iovdd_s             sg13g2_IOPadIOVdd   pad ring IOVDD, 3.3 V
pad_iovss_s             sg13g2_IOPadIOVss   pad ring IOVSS
======================  ==================  ========================

===========
2 Registers
===========

2.1 Register map
----------------

Registers are 32 bits wide at 8-bit addresses. They are listed in the following table.
Unimplemented addresses and bits read 0 and ignore writes, and writes to read-only registers are
ignored.

========  ============  ==================  ========================
Address   Name          Access              Reset value
========  ============  ==================  ========================
0x00      ID            RO                  0x52420200
0x01      CONTROL       RW                  0x00000000
0x02      NODE_ADDR_HI  RW                  0x00000200
0x03      NODE_ADDR_LO  RW                  0x00000001
0x04      SOFT_RESET    W1, clears itself   0x00000000
0x05      STATUS        RO                  from the chip state
0x06      AGE_PERIOD    RW                  0x00B71B00 (12,000,000)
0x07      AGE_LIMIT     RW                  0x00000004
0x10 + n  COUNT_A_n     RO, a write clears  0x00000000
0x20 + n  COUNT_B_n     RO, a write clears  0x00000000
0x30 + n  COUNT_C_n     RO, a write clears  0x00000000
========  ============  ==================  ========================

Counter n exists for n below ``STAT_COUNTERS`` (9 as built, so 0x19 to 0x1F, 0x29 to 0x2F and
0x39 to 0x3F read 0).

2.2 Bit fields
--------------

The fields of the ID register are given in the following table. Release 2.0 reads 0x52420200,
release 1.2 0x52420101 and release 1.1 0x52420100.

=====  ========  ===============================================
Bits   Field     Value
=====  ========  ===============================================
31:16  device    0x5242, "RB" in ASCII
15:8   version   0x02 from release 2.0, 0x01 before
7:0    revision  0x00 in release 2.0
=====  ========  ===============================================

The fields of the registers other than ID and the counters are given in the following table.

============  =====  ======================================================================
Register      Bits   Field
============  =====  ======================================================================
CONTROL       0      mode_prp: 0 HSR, 1 PRP
NODE_ADDR_HI  15:8   node address byte 0, the first on the wire
NODE_ADDR_HI  7:0    node address byte 1
NODE_ADDR_LO  31:24  node address byte 2
NODE_ADDR_LO  23:0   node address bytes 3 to 5, byte 5 in bits 7:0
SOFT_RESET    0      writing 1 resets port A
SOFT_RESET    1      writing 1 resets port B
SOFT_RESET    2      writing 1 resets port C, after the reply to the frame that wrote it
                     has been sent
STATUS        0      port A up: not held in reset by a soft reset, the table clear or its
                     watchdog
STATUS        1      port B up
STATUS        2      port C up
STATUS        3      table clear done
STATUS        4      hold-off done
AGE_PERIOD    27:0   core cycles per epoch tick, 0 for no aging, otherwise 2,048 or more
AGE_LIMIT     3:0    age in ticks at which an entry stops matching, 1 to 14
============  =====  ======================================================================

The reset node address is 02:00:00:00:00:01. A soft reset holds the port in reset for 16 core
cycles after the write, and then until its clock domains have left reset. SOFT_RESET reads 0. A
write of ``AGE_PERIOD`` restarts the count toward the next tick. A write of 0 to ``AGE_LIMIT`` is
taken as 1, and a write of 15 as 14. The default forget time is 400 ms. The hold-off after
``rst_n`` lasts ``AGE_LIMIT`` ticks and ends at once while ``AGE_PERIOD`` is 0. Once ended, it
stays ended until the next ``rst_n``.

2.3 Statistics counters
-----------------------

Each counter is 32 bits wide and wraps. A read returns the count and any write clears it. The
events counted are given in the following table. The counters of a ring port count events of
that port.

==  ==============================================  ==============================================
n   Ring port A or B                                Port C
==  ==============================================  ==============================================
0   Frame received, counted when its end is read    Frame received, configuration frames included.
    from the receive FIFO.
1   Frame with a CRC error, rx_er or a length       Frame with a CRC error, rx_er or a length
    outside 64 to 1,528 bytes, and in PRP mode a    outside 64 to 1,522 bytes, configuration
    frame without a valid trailer over 1,522        frames included.
    bytes.
2   Response to its LOOKUP or PROBE (decided        Response to its INSERT_C (decided frame).
    frame).
3   LOOKUP answered first, SA not the node          Frame numbered and queued to the ring.
    address.
4   LOOKUP answered duplicate, SA not the node      Frame dropped for lack of room in link_in or
    address.                                        during the hold-off.
5   LOOKUP answered circular or own, or SA equal    Frame from link_out sent on C.
    to the node address.
6   Frame sent on this port, aborted ones           Copy dropped before it started, on the ring
    included. Whether one cut by a reset of this    writer's request or while C was in reset.
    port counts is free.
7   Frame received here and dropped for lack of     Configuration frame served.
    room in the ring buffer it is written to.
8   Frame received here and sent whole, with its    Configuration frame with a CRC error.
    own FCS, on the other ring port (HSR).
9   Frame received here and copied completely into  Frame sent on C, replies included.
    link_out.
10  Frame without HSR tag discarded (HSR) that      Frame from link_in skipped by a ring port in
    goes on past byte 13, or past byte 17 behind    reset, once per port.
    an 802.1Q tag.
11  Frame sent here with a wrong FCS and tx_er.     Reserved, reads 0.
12  ERASE requests sent.                            Reserved, reads 0.
13  Frames rewound in the ring buffer this port     Reserved, reads 0.
    writes.
14  Watchdog trips.                                 Reserved, reads 0.
15  Frame received here whose forward claim was     Reserved, reads 0.
    dropped because the other port was in reset.
==  ==============================================  ==============================================

The decided frames of the workload are the sum of counter 2 over the three ports. Whether a
configuration frame's reads of C-0 and C-7 count that frame itself is free.

======================
3 Configuration frames
======================

3.1 Request
-----------

A configuration frame is sent to port C with the fields given in the following table. It carries
up to eight commands of six bytes each. Parsing stops at an operation byte of 0x00, at any
operation other than 0x01 and 0x02, or after eight commands. Commands are executed in order once
the frame's CRC has passed, so a read after a write to the same address returns the new value. A
frame with a CRC error is discarded without reply.

==================  ============================================================
Bytes               Field
==================  ============================================================
0 to 5              DA, the node address
6 to 11             SA, the host, which becomes the DA of the reply
12 to 13            EtherType 0x88B5
14 + 6i             operation of command i: 0x00 stop, 0x01 read, 0x02 write
15 + 6i             register address
16 + 6i to 19 + 6i  data, most significant byte first, ignored for a read
after the commands  padding to 60 bytes, then the FCS
==================  ============================================================

3.2 Reply
---------

For every served frame the configuration unit sends one reply on C with the fields given in the
following table. The reply is padded with zeros to 60 bytes, and port C appends the FCS. With
eight commands the reply is 63 bytes before its FCS.

==================  =========================================================================
Bytes               Field
==================  =========================================================================
0 to 5              DA, the SA of the request
6 to 11             SA, the node address after the frame's commands
12 to 13            EtherType 0x88B5
14 + 6i             operation of command i with bit 7 set (0x81, 0x82)
15 + 6i             register address of command i
16 + 6i to 19 + 6i  value read, or the data of the write command, most significant byte first
14 + 6n             0x00 after the last of n commands
up to 59            zeros
==================  =========================================================================

For example, a request whose first command is 01 00 00 00 00 00 gets a reply whose bytes 14 to
19 are 81 00 52 42 02 00 in release 2.0.

The configuration unit serves one frame at a time. A configuration frame that starts while the
commands of the previous one are being executed, or before its reply has been taken whole by
port C, is discarded without reply and is not counted as served.

====================
4 Requests that meet
====================

Where two requests meet on one address or resource, the outcome, or that the order is free, is
given in the following table. Cycles are CORE_CLK cycles.

=====================================================  ==============================================================
Where they meet                                        Outcome
=====================================================  ==============================================================
Same key from A and B in one cycle                     Order free. The request granted first is classed first, the
                                                       other duplicate once the first write has landed. Exactly one
                                                       copy is accepted.
Same key from A and B a few cycles apart               The later is granted after the earlier write has landed and is
                                                       classed duplicate.
Same bucket, different keys, from two ports            Both are inserted in grant order, into different ways. The
                                                       later sees the earlier entry when it chooses its victim.
INSERT_C and a ring LOOKUP on one key                  Order of grant. LOOKUP first gives a first copy, later marked
                                                       seen from C. INSERT_C first makes the ring copy own.
ERASE and the LOOKUP of the twin                       Order of grant. ERASE first lets the twin be accepted. LOOKUP
                                                       first discards the twin as a duplicate and the frame is lost.
Aging scan and a request on one bucket                 One waits for the other's write. The scan clears only entries
                                                       that no longer match, so the class is the same either way. The
                                                       victim may differ, and the order is free.
age_tick in the cycle of a compare                     The compare uses the epoch before the tick.
AGE_LIMIT write and a compare                          Compares in the cycles after the write use the new limit.
CONTROL or NODE_ADDR write and a frame start           A ring port latches both with the frame's first byte, so a
                                                       write takes effect for frames whose first byte is read in a
                                                       later cycle. A frame that starts between the writes of
                                                       NODE_ADDR_HI and NODE_ADDR_LO latches old and new bytes
                                                       together.
Mode change and a frame in flight                      A first copy is forwarded only if its port latched HSR and the
                                                       engine saw HSR at its compare. Each egress takes the mode for a
                                                       frame from link_in when it starts sending it.
Counter read and its increment in one cycle            The read returns the old value and the increment is kept.
Counter write and its increment in one cycle           The clear wins and the counter reads 0 afterwards.
Two commands on one address in one frame               Executed in order.
SOFT_RESET write during a soft reset of the same port  The port stays in reset until 16 cycles after the last write.
Word reads of A and B on link_in                       Port C serves one per cycle. Order free. Each read is answered
                                                       two cycles after its grant.
Egress and copy engine on one ring buffer read port    The egress unit grants one per cycle, the egress first or in
                                                       turn. Order free.
Writer and egress on one ring buffer word              Cannot meet. The egress never reads at or past the write
                                                       pointer.
link_out frame and a reply on C                        Whole frames in the order they became ready. Order free when
                                                       both become ready in one cycle.
Frame start and the end of its port's reset            As in the RedBox Specification, section 9.4.
=====================================================  ==============================================================

=========================
5 Soft resets and traffic
=========================

A soft reset or a watchdog trip of one port, with traffic on all three ports, is seen at the
pins as given in the following table. No port takes a frame while the logic behind it is in
reset, and no frame is queued toward it. Counters keep their values.

========  ==============================  ==============================  ==============================
Reset of  Seen on A                       Seen on B                       Seen on C
========  ==============================  ==============================  ==============================
A         A frame being sent is cut.      A cut-through frame from A      Complete frames from A and
          Received frames are ignored     that B has started ends with a  every frame from B are still
          until the next frame start      wrong FCS and tx_er. Frames     delivered. The partial frame
          after release. Frames for A     from C go out on B alone.       from A is not.
          queued meanwhile are not sent.
B         As B for a reset of A, with A   As A for a reset of A, with A   As for a reset of A, with A
          and B exchanged.                and B exchanged.                and B exchanged.
C         Frames from C already queued    As A.                           A frame being sent is cut, and
          are still sent. Forwarding                                      received frames are ignored
          from B continues.                                               until the next frame start
                                                                          after release. Frames for C
                                                                          are dropped and counted.
                                                                          Numbering continues.
========  ==============================  ==============================  ==============================

A soft reset of C written by a configuration frame starts after the reply to that frame has been
sent whole.

=============
6 Limitations
=============

The behaviour given in this section is known and specified as it stands in release 2.0.

6.1 Stacked VLAN tags
---------------------

Only one 802.1Q tag with TPID 0x8100 is recognized (RedBox Specification, section 2.1). A frame
with TPID 0x88A8 (QinQ), or with a second tag behind the first, is handled like a frame with any
other EtherType. In HSR mode a frame from C with TPID 0x88A8 gets its HSR tag after SA, and one
with two 0x8100 tags gets it between them. A ring frame whose HSR tag follows a 0x88A8 tag or two
tags is discarded as a frame without HSR tag. In PRP mode the ``lsdu_size`` of such a frame counts
every tag but a first 0x8100 tag.

6.2 HSR supervision frames
--------------------------

HSR supervision frames (EtherType 0x88FB behind the HSR tag) are handled like any other HSR frame.
They are looked up, forwarded and delivered to C, and the RedBox sends none of its own.

6.3 Counter of frames without HSR tag
-------------------------------------

Counter 10 of a ring port ("Frame without HSR tag discarded") is not built with ``STAT_COUNTERS``
= 9, so a frame discarded in HSR mode for want of an HSR tag shows only in counter 0.
