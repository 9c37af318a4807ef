####################
RedBox Specification
####################

========
1 Design
========

The RedBox attaches an Ethernet segment without redundancy to a redundant 100 Mb/s substation
network. Ring ports A and B connect to MII PHYs and serve either as the two ports of an HSR ring
or as the attachments to PRP LANs A and B. Interlink port C connects to an RMII PHY. Frames from
C are tagged with an HSR tag or a PRP trailer and sent on both A and B. Frames from A or B are
looked up in a duplicate table keyed by its source address and sequence number. The first copy
is delivered to C without its tag and, in HSR mode, forwarded cut-through on the other ring
port. Later copies, frames that come back to the port that first saw them and frames that the
RedBox sent itself are discarded. In PRP mode A and B are separate LANs and nothing is forwarded
between them. A configuration unit answers in-band configuration frames on C.

The chip is one flat level, ``redbox``, that holds the pad ring and one instance ``u_core`` of
``redbox_core``. It is built in IHP SG13G2 with a core clock of 120 MHz, nine SRAMs and an
estimated 31,000 standard cells. The parameter ``STAT_COUNTERS`` of the configuration unit sets
the number of 32-bit statistics counters per port (8 to 16 accepted) and moves the size most.
It is set to 9, the value that brings the first synthesis nearest 31,000 cells: 29,962 cells at
9 counters before the bench's fixes, and 30,748 at 9 against 31,473 at 10 after them (section 13).
Counters 9 to 15 of the counter table are then not built, and their addresses read 0.

The units are listed in the following table with their clock regions and first cell estimates.
SRAMs, clock gates, clock muxes and synchronizers are used only through their wrappers. Measured
counts replace the estimates at the first synthesis (section 13).

========================  ============  ==============================  =============  ======
Unit                      Instance      Module                          Region gate    Cells
========================  ============  ==============================  =============  ======
Ring port A               ``u_port_a``  ``ring_port``, ``PORT_B`` = 0   port A         5,600
Ring port B               ``u_port_b``  ``ring_port``, ``PORT_B`` = 1   port B         5,600
Interlink port C          ``u_port_c``  ``port_c``                      port C         5,800
Duplicate-discard engine  ``u_engine``  ``engine``                      engine         5,000
Configuration             ``u_config``  ``config_unit``                 configuration  8,600
Clocks and resets         ``u_clocks``  ``redbox_clocks``               none           400
Total                                                                                  31,000
========================  ============  ==============================  =============  ======

The duplicate table and its comparison window follow the reference design (HSR: Ethernet
Redundancy Protocol for Critical Applications, sections IV-D and IV-E1). The table keeps four
ways per bucket, as the reference keeps four bins, and the comparison window becomes the
engine's in-flight set (section 6.4). The reference's error sequence and table of failing nodes
(section IV-E2 of the same document) are not used. A forwarded frame that turns out bad is ended
with a wrong FCS and ``tx_er`` instead.

===============
2 Frame formats
===============

2.1 Ethernet frames
-------------------

Bytes of a frame are numbered from 0, the first byte of DA, to the last byte of the FCS. Fields
of more than one byte are sent most significant byte first. A frame without an HSR tag or a PRP
trailer is 64 to 1,522 bytes long, the length that IEEE 802.3 allows a frame with an 802.1Q tag,
and a frame with a tag or trailer is up to 1,528 bytes long. A ring port treats a frame outside 64
to 1,528 bytes, and port C a frame outside 64 to 1,522 bytes, as a frame with a CRC error, in both
modes. Release 1.1 took frames of up to 1,524 and 1,518 bytes and so rejected tagged frames of full
length, which substation traffic carries (IEC 61850 GOOSE and sampled values are priority tagged).
Frames are sent with a gap of 12 bytes.

A frame is tagged when bytes 12 and 13 hold the 802.1Q TPID 0x8100. Its tag takes bytes 12 to 15,
and the HSR tag and the PRP ``lsdu_size`` take it into account as sections 2.2 and 2.3 give, as IEC
62439-3 does. Only one tag is recognized: a frame with TPID 0x88A8 in bytes 12 and 13, or with a
second 0x8100 in bytes 16 and 17, is handled like a frame with any other EtherType.

The MACs check the FCS over the whole frame, whose residue must be 0xC704DD7B. A frame built
from ``link_in`` or ``link_out`` gets a new FCS from its transmit MAC. A frame forwarded from
ring to ring keeps the FCS it was received with.

2.2 HSR tag
-----------

The HSR tag is inserted after SA, or after the 802.1Q tag of a tagged frame. Its fields are given
in the following table, with the byte numbers of an untagged frame and, in the second column, of a
tagged one.

========  ========  ==========================  ========================================
Untagged  Tagged    Field                       Value
========  ========  ==========================  ========================================
12 to 13  16 to 17  HSR EtherType               0x892F
14 to 15  18 to 19  path[3:0], lsdu_size[11:0]  path 0 on A, 1 on B
16 to 17  20 to 21  sequence[15:0]              from the sequence counter of port C
18 to 19  22 to 23  original EtherType          unchanged
========  ========  ==========================  ========================================

``lsdu_size`` counts the bytes from the path field to the end of the payload, and leaves the
802.1Q tag out. A frame of L bytes from C, counted without its FCS, therefore carries ``lsdu_size``
= L - 8 untagged and L - 12 tagged (52 for the shortest untagged frame and 1,510 for the longest).
The egress inserts the tag at byte 16 of a tagged frame from C and at byte 12 of any other, both
word boundaries. The path field is not checked on receive.

A frame received in HSR mode carries an HSR tag when bytes 12 and 13 hold 0x892F, or when it is
tagged and bytes 16 and 17 hold 0x892F. Its key is complete with byte 17 in the first case and with
byte 21 in the second. A frame whose HSR tag stands ahead of an 802.1Q tag, as release 1.2 sent
them, is an HSR frame by bytes 12 and 13.

2.3 PRP trailer
---------------

The redundancy control trailer takes the last six bytes before the FCS. Its fields are given in
the following table for a frame of N bytes including the FCS.

===========  ==========================  ========================================
Bytes        Field                       Value
===========  ==========================  ========================================
N-10 to N-9  sequence[15:0]              from the sequence counter of port C
N-8 to N-7   lan[3:0], lsdu_size[11:0]   lan 0xA on A, 0xB on B
N-6 to N-5   PRP suffix                  0x88FB
N-4 to N-1   FCS                         over the whole frame
===========  ==========================  ========================================

``lsdu_size`` is the payload length plus 6 and leaves the 802.1Q tag out, so it is N - 18 for
an untagged frame and N - 22 for a tagged one. The egress sends exactly these values. A received
frame has a valid trailer when its suffix is 0x88FB and its ``lsdu_size`` equals N - 18, or, for a
tagged frame, N - 22 or N - 18. The second value of a tagged frame is taken because nodes that
count the 802.1Q tag, release 1.2 among them, may still be on the LANs. The LAN field is not
checked. Whether a frame carries a trailer is known only at its end.

2.4 Key and bucket
------------------

The key of a frame is {SA, sequence}, 64 bits wide. SA byte 0, the first on the wire, is in bits
63:56 and SA byte 5 in bits 23:16. The sequence number's high byte is in bits 15:8 and its low
byte in bits 7:0. The 9-bit bucket of key k is the XOR of its 9-bit slices:

  k[8:0] ^ k[17:9] ^ k[26:18] ^ k[35:27] ^ k[44:36] ^ k[53:45] ^ k[62:54] ^ {8'b0, k[63]}

2.5 Configuration frames
------------------------

A frame from C whose DA is the node address and whose EtherType (bytes 12 and 13) is 0x88B5 is a
configuration frame. It goes to the configuration unit and never to the ring. Its commands and
the reply are specified in the RedBox Interface, section 3.

================
3 Frame handling
================

3.1 HSR mode
------------

A ring port latches the mode and the node address when the first byte of a frame is read from
its receive FIFO, and handles the whole frame with them. The handling of a frame received on
ring port P, with Q the other ring port, is given in the following table.

======================  ==================  ============  ====================  ====================  ================
Case                    Request             Class         Sent on Q             Delivered to C        Ring buffer of Q
======================  ==================  ============  ====================  ====================  ================
No HSR tag              none                none          no                    no                    rewound
First copy              LOOKUP              first         cut-through, if Q is  after its CRC passes  kept until sent
                                                          up                                          and copied
Duplicate               LOOKUP              duplicate     no                    no                    rewound
Circular                LOOKUP              circular      no                    no                    rewound
Own, seen from C        LOOKUP              own           no                    no                    rewound
SA is the node address  LOOKUP              taken as own  no                    no                    rewound
First copy, CRC fails   LOOKUP, then ERASE  first         ended with a wrong    no                    released when
                                                          FCS and tx_er if Q                          sent, otherwise
                                                          has started it,                             rewound
                                                          otherwise not sent
Ends before its key     none                none          no                    no                    rewound
Over 1,528 bytes        LOOKUP, then ERASE  first         ended with a wrong    no                    released when
                                                          FCS and tx_er if Q                          sent, otherwise
                                                          has started it,                             rewound
                                                          otherwise not sent
======================  ==================  ============  ====================  ====================  ================

A frame ends before its key when it is shorter than 18 bytes, or, with its HSR tag behind an 802.1Q
tag, shorter than 22 bytes. A frame without HSR tag that ends with byte 13, or with byte 17 behind
an 802.1Q tag, also ends before its key. The rows after the first copy show only a first copy's
outcome. A duplicate, circular or own frame that fails or is too long is rewound like any other of
its class.

Every tagged frame makes exactly one LOOKUP, issued when its key is complete, whatever becomes
of the frame afterwards. An ERASE, when needed, is a second request for the same key. A first
copy is erased when its CRC fails, when it is dropped for lack of room in the ring buffer, or
when its port is reset before its end, so that its twin can still be accepted. The twin is lost
only if it was decided before the ERASE was granted, because it was then discarded as a
duplicate. A first copy that fails its CRC therefore costs the frame when its twin arrived
before the failure was known, and the testbench shows this case.

The ring ports do not filter on DA. All first copies are delivered to C and, in HSR mode,
forwarded, because the RedBox holds no table of the nodes behind C.

3.2 PRP mode
------------

In PRP mode nothing is forwarded between A and B. Each ring port stages its frames in the ring
buffer that it writes until the trailer and the CRC decide. The handling of a frame received on
LAN P is given in the following table. Requests are made at the frame's end.

==========================================  =======  ===============  ==============================
Case                                        Request  Class            Delivered to C
==========================================  =======  ===============  ==============================
PRP frame, CRC good, not seen before        LOOKUP   first            yes
PRP frame, CRC good, seen on the other LAN  LOOKUP   duplicate        no
PRP frame, CRC good, seen on P or from C    LOOKUP   circular or own  no
PRP frame, CRC good, SA is the node         LOOKUP   taken as own     no
address
PRP frame, CRC bad                          PROBE    from the lookup  no
No valid trailer, CRC good, 1,522 bytes or  none     none             yes, without duplicate check
fewer
No valid trailer, over 1,522 bytes          none     none             no, length error
No valid trailer, CRC bad                   none     none             no
Over 1,528 bytes                            none     none             no, length error
==========================================  =======  ===============  ==============================

A PROBE writes nothing, so the good twin of a corrupted copy is accepted and no ERASE is needed
in PRP mode. A PRP frame that could not be stored whole for lack of room is treated like one
with a bad CRC. A frame over its port's limit is a length error before it is a PRP frame, so it
makes no request, whatever its trailer. A frame without a valid trailer over 1,522 bytes would be
longer than port C accepts itself, so it is counted as a length error and not delivered.

A frame with a valid trailer is delivered without its trailer, whichever ``lsdu_size`` it carried.
The ring parser's verdict, trailer valid or not, is stored with the frame and decides the copy
engine's strip (section 5.3).

3.3 Frames from C
-----------------

The handling of a frame received on C is given in the following table.

==============================  ============================================================================
Case                            Action
==============================  ============================================================================
Configuration frame             Passed to the configuration unit and not stored in link_in.
CRC good, before hold-off ends  Dropped without number or request.
CRC good, after hold-off        Numbered and inserted with INSERT_C. Queued for A and B if the whole frame
                                fit in link_in, otherwise rewound after its request.
CRC bad                         Rewound, no request.
==============================  ============================================================================

A frame from C that is dropped for lack of room still makes its INSERT_C, so that every keyed
frame on every port makes exactly one request and the count of decided frames equals the count
offered (section 11.5). The entry of a frame that was never sent is harmless, because its
sequence number is not used again within the table's span.

Both copies of a frame from C carry the same sequence number. In HSR mode each ring egress
inserts the tag with its own path value, after SA or after the 802.1Q tag of a tagged frame, and in
PRP mode it appends the trailer with its own LAN value. ``lsdu_size`` is L - 8 untagged and L - 12
tagged in both modes (sections 2.2 and 2.3). The transmit MAC appends a new FCS.

3.4 Decision latency
--------------------

In HSR mode cycle 0 is the core cycle in which the last byte of the sequence number is read from
the receive FIFO: byte 17, or byte 21 for a frame whose HSR tag follows an 802.1Q tag. The decision
reaches the port in cycle 6, or in cycle 7 when the request meets an odd slot (section 6.3),
against the limit of 8 cycles without contention.

In PRP mode cycle 0 is the core cycle in which the frame's last byte is read from the receive
FIFO, and the decision again comes in cycle 6 or 7. The count starts there because PRP forwards
nothing and delivers to C only after the whole frame and its CRC are known, and because the
trailer, which tells whether the frame has a sequence number at all, is known only at the
frame's end. That is 8 bytes, about 77 core cycles, after the sequence number.

Under contention a request waits two cycles for every operation granted ahead of it, and until
the write of an earlier operation on the same bucket has landed. Twins that reach the engine in
the same cycle are decided in cycles 6 and 10.

============
4 Ring ports
============

The ring ports are two instances of ``ring_port``, ``u_port_a`` with ``PORT_B`` = 0 and
``u_port_b`` with ``PORT_B`` = 1. Each runs on its regional clock ``clk_port_a`` or
``clk_port_b``, on its receive and transmit clocks, and on ``clk_free`` for its wake-up
synchronizers. Port A writes ``ring_b`` and reads ``ring_a``, and port B the reverse.

4.1 Receive path
----------------

The MII receive MAC assembles bytes from nibbles, checks the CRC and writes each byte with its
end and error flags into the receive FIFO (``async_fifo``, 8 words). A frame is marked bad when
``rx_er`` is high in any nibble from the first with ``rx_dv`` high, preamble included. The core side reads at most
one word per cycle, and a byte arrives every 9.6 core cycles. The parser latches the mode and
node address with the frame's first byte, and notes whether bytes 12 and 13 hold 0x8100. In HSR
mode it checks the tag at byte 12 or, in a tagged frame, at byte 16, forms the key with byte 17 or
21 and requests a LOOKUP. In PRP mode it keeps the last ten bytes, finds the trailer when the
frame ends and requests a LOOKUP or a PROBE. It passes no byte past index 1,527 to the writer, and
a frame longer than that requests nothing at its end. Each byte is also passed to the writer of
the other ring port's buffer, and the parser's verdict (HSR tag position, PRP trailer valid) goes
with the frame's end into its descriptor.

A request is held on ``req_valid_P`` until ``req_grant_P``, and its response arrives as a pulse
on ``rsp_valid_P``. A port has at most one keyed frame and one ERASE outstanding.

4.2 Ring buffer writer and manager
----------------------------------

A ring buffer holds the frames of one ring port on their way to the other one and to C. Its
writer and its manager, which keeps the write pointer, the frame descriptors and the release
pointer, sit in the writing unit. The manager of ``ring_a`` is in ``u_port_b`` and that of
``ring_b`` in ``u_port_a``. Frames are stored whole, DA to FCS, four bytes to a 32-bit word with
byte 0 in bits 7:0, and each frame starts on a word boundary.

A frame may hold two claims, one to be forwarded (a first copy in HSR mode with the egress port
up) and one to be delivered (a frame decided for C whose CRC passed). Frames are released in the
order written, each once both of its claims are released. The copy engine releases the words of
the head frame piecewise as it copies them, once that frame has no forward claim. A discarded
frame is rewound by moving the write pointer back to its start. The egress starts a frame only
after its forward decision, so a discarded frame has never been read.

The manager is reset by ``rst_core_n`` only, and never by the port reset of either port. A port
reset of the egress port, the buffer's owner, releases the forward claim of every queued and new
frame, while frames for C are still written, copied to C and released. The traffic from the
healthy ring port to C therefore survives a stopped clock or a soft reset on the other ring
port.

A port reset of the writer ends its partial frame. If the egress has not started reading it (no
``ringq_start_read`` yet), the frame is rewound. Otherwise it is marked as ending, aborted, at
the current write pointer, and the egress ends it with a wrong FCS and ``tx_er``. A rewind under
a running egress would move the write pointer behind the reader and send stale words as the rest
of the frame. An aborted frame keeps the whole words stored before the cut, and the bytes of a
partial word at the cut are not kept.

When the writer needs a word and the buffer is full, the manager raises ``copyq_drop_request``
if the copy of the head frame to C has not started. The copy engine then drops that copy and
answers with ``copyq_done``. If no word is free when the next word must be stored, the incoming
frame is dropped. It is rewound if its egress has not started it and is otherwise ended as
aborted. A forward claim is never given up for room, and a copy that has started is never
dropped.

4.3 Egress
----------

The egress of port X sends the frames in ``ring_X`` and the frames from C in ``link_in``. A ring
frame goes first and is sent cut-through as soon as its forward decision is known. A frame from
``link_in`` starts only while ``ring_X`` holds no frame to forward, and a frame already started
is never preempted. The egress reads ``ring_X`` through its read port, which it shares with the
copy engine, and ``link_in`` through the word reads that port C serves.

A cut-through frame is read behind ``ringq_write_pointer`` and never at or past it. The forward
decision comes with 18 bytes stored, or 22 when the HSR tag follows an 802.1Q tag, and the preamble
still to be sent, so the reader stays well behind the writer over the longest frame (section 8.3).

When a forwarded frame of N bytes fails at its end (CRC error, ``rx_er`` or a length under 64
bytes), the egress sends bytes 0 to N - 5 and then the complement of the correct FCS over them,
with ``tx_er`` asserted during those four bytes, so the frame leaves exactly as long as it came.
The transmit MAC asserts ``tx_er`` from the last byte before them, as it did in release 1.2. A
first copy that fails, or reaches byte 1,528, before its egress has started it is rewound instead
and counts in counter 13. A frame cut before its end (over 1,528 bytes, a port reset of its writer
or a watchdog trip) is aborted. It leaves with the whole words stored up to the cut, the last four
bytes of them replaced by the complement of the correct FCS over the bytes before them, again with
``tx_er``. A cut frame's length is therefore a multiple of four unless its transmit FIFO ran empty
first, as when the writer's receive clock stops. A frame over the limit leaves with exactly 1,528
bytes. A frame that meets a full receive FIFO loses the bytes that do not fit and is ended by the
receive MAC with an error at its real end, so it leaves with the bytes that were stored, the last
four replaced in the same way.

A frame from ``link_in`` gets its tag or trailer inserted on the fly, with the sequence number from
``linkq_sequence_X``, and a new FCS. The egress reads bytes 12 and 13 of the frame before it must
place the HSR tag, and inserts the tag at byte 16 behind an 802.1Q tag (section 2.2).

4.4 Watchdog
------------

Each ring port has a watchdog on CORE_CLK that is reset by ``rst_core_n`` only. It counts the
cycles in which the port has work that its port clocks must move (a receive frame open with no
new byte, or transmit data waiting with no byte taken) and no progress is made. After 160 core
cycles, about 16 byte times, it asserts ``port_down``, which resets the port like its soft
reset. ``port_down`` falls when each port clock has been seen running again, by a toggle flop in
that clock's domain whose synchronized copy on ``clk_free`` has changed at least four times.

A stopped receive clock under a cut-through frame thus ends that frame on the other ring port
with a wrong FCS and ``tx_er`` (section 4.2), and a stopped transmit clock releases the port's
claims on ``link_in``, so port C's traffic continues on the healthy ring port.

==================
5 Interlink port C
==================

Port C, ``u_port_c`` (``port_c``), runs on ``clk_port_c``, on ``clk_ref_c`` for its MACs and on
``clk_free`` for its wake-up synchronizers. It contains the RMII MACs, two asynchronous FIFOs,
the parser, the ``link_in`` writer and manager, the sequence counter, the copy engine and the
``link_out`` reader.

5.1 Receive path
----------------

The RMII receive MAC takes dibits on REFCLK_C at 100 Mb/s only, using ``crs_dv`` and ``rx_er``,
and writes bytes with end and error flags into the receive FIFO. A frame is marked bad when
``rx_er`` is high in any dibit from the first with ``crs_dv`` high, preamble included. The parser passes a
configuration frame to the configuration unit byte by byte (``cfg_rx_*``) with a pulse for each
SA byte, and writes all other frames into ``link_in``.

5.2 link_in and numbering
-------------------------

A frame from C is written into ``link_in`` without its FCS. At its end, with a good CRC and
after the hold-off, it is numbered by the 16-bit sequence counter and inserted with INSERT_C,
key {SA, sequence}. It is queued for A and B if it fit, and rewound otherwise. A frame is
released when both ring ports have sent it or skipped it, and a ring port in reset counts as
done for every frame. The ``link_in`` manager and its read service are reset by ``rst_core_n``
only, so a frame that a ring port has started is always finished and a reset of C rewinds only
C's partial frame.

The sequence counter is reset by ``rst_core_n`` only, and neither by ``port_reset_c`` nor by the
watchdog. A soft reset or a watchdog trip of C continues the numbering, so no ring node sees a
key again. After ``rst_n`` the counter starts again at 0, and other nodes may still hold the
keys used before. Port C therefore numbers and sends no frame until ``hold_off_done``, one
forget time after reset (section 6.5), and drops and counts the frames offered until then.
Configuration frames are served during the hold-off.

5.3 Copy engine
---------------

The copy engine takes the head frames offered on ``copyq`` by the managers of ``ring_a`` and
``ring_b``, alternating when both offer one, and copies each into ``link_out``. It strips the
FCS, and what the ring parser's verdict, offered with the frame on ``copyq``, names: bytes 12 to
17 of an HSR frame, bytes 16 to 21 of an HSR frame whose tag follows an 802.1Q tag, or the trailer
of a PRP frame with a valid trailer. It has no trailer test of its own, so the parser and the copy
engine cannot disagree on a frame. A copy starts when
``link_out`` has a free descriptor and a free word, and proceeds piecewise as ``link_out``
drains. The ring words behind it are released as it goes.

A frame is dropped from the copy only on ``copyq_drop_request`` and only before its copy starts,
so the interlink never holds up the ring and a frame for C is never cut. A copy waits for
``link_out`` to drain rather than give up, because a waiting copy costs the ring nothing until
the ring writer needs the room. While C is in reset the copy engine answers every head frame
with ``copyq_done`` without copying it, and a copy in progress is abandoned together with its
partial frame in ``link_out``.

5.4 link_out and transmit
-------------------------

``link_out`` holds the frames for C in the same word format, with their lengths in a descriptor
FIFO in flops. The reader starts a frame only when its copy is complete, and sends ``link_out``
frames and configuration replies whole, never interleaved, each in the order it became ready.
The RMII transmit MAC pads a frame to 60 bytes and appends the FCS. ``cfg_tx_sent`` pulses when
the last byte of a reply has left the MAC.

==========================
6 Duplicate-discard engine
==========================

The engine, ``u_engine`` (``engine``), runs on ``clk_engine``. It hashes the key of each
request, reads the bucket from five SRAMs, compares four ways at once and writes back the
result. It also runs the aging scan and clears the table after reset.

6.1 Table
---------

The table has 512 buckets of four ways. Way SRAM w (``way0`` to ``way3``, 512 x 64) holds the
key of way w, and the ``state`` SRAM (512 x 32) holds eight bits for each way, as given in the
following table.

================  ====================
State bits        Field
================  ====================
8w + 7            valid
8w + 6            seen from A
8w + 5            seen from B
8w + 4            seen from C
8w + 3 to 8w + 0  epoch at insert
================  ====================

The age of an entry is the epoch counter minus its epoch, modulo 16. An entry is live when it is
valid and its age is below ``AGE_LIMIT``. Only live entries match.

6.2 Operations
--------------

The four request operations are given in the following table, for a request from port P.

=========  ======================================  ==============================  ==========================
Operation  On a hit                                On a miss                       Response
=========  ======================================  ==============================  ==========================
LOOKUP     Class own if seen from C, else          Inserts the key, seen from P    forward = first and HSR
           circular if seen from P, else           only. Class first.              mode, deliver = first
           duplicate. Sets seen from P.
INSERT_C   Sets seen from C.                       Inserts the key, seen from C    forward = deliver = 0
                                                   only.
ERASE      Clears the valid bit of the way.        No write.                       forward = deliver = 0
PROBE      No write. Class as for LOOKUP.          No write. Class first.          forward = deliver = 0
=========  ======================================  ==============================  ==========================

A ring port forwards a first copy only when it latched HSR mode for that frame and
``rsp_forward`` is set. An insert writes the key into the victim way's SRAM only and sets the
entry's epoch to the epoch counter of the compare cycle. A hit keeps the epoch. The victim is
the first way in order 0 to 3 that is not live. If all four are live, it is the oldest, and ties
go to the first way at or after a 2-bit pointer that advances with every insert. Without the
pointer, ties within one epoch would always evict way 0 and leave the bucket one way deep.

6.3 Pipeline
------------

The pipeline is given in the following table, counting cycle 0 as defined in section 3.4. The
request raises the engine's clock enable directly, so a closed gate costs no cycle.

=====  ========================================  ==============================================================
Cycle  Port                                      Engine
=====  ========================================  ==============================================================
0      Reads the last key byte from the receive
       FIFO, key complete at the edge ending
       the cycle.
1      req_valid, req_op and req_key from        Registers the key and its 9-bit bucket.
       flops.
2      Sees req_grant.                           Grants one request whose bucket is not in the in-flight set.
                                                 Registers the SRAM address and read enables.
3                                                The five SRAMs read the bucket.
4                                                Read data registered in flops at the SRAM pins.
5                                                Four-way 64-bit compare with age check, class and victim.
                                                 Response and write-back words registered.
6      rsp_valid with forward, deliver and       The SRAMs write the bucket at the end of the cycle, and the
       class.                                    bucket leaves the in-flight set.
=====  ========================================  ==============================================================

Grants are made only in even cycles, so SRAM reads land on odd edges and write-backs on even
edges, and one operation can start every two cycles. A request whose cycle 2 is odd is granted
in cycle 3 and answered in cycle 7. The order among requests raised in the same cycle is free
(fixed priority or round robin), because requests are ordered only by their grant. The aging
scan takes the slots that no request takes.

6.4 In-flight set
-----------------

Each granted operation, request or scan step, holds its bucket, key and chosen way in flops from
its grant until its write has landed. No operation is granted on a bucket in this set. A bucket
stops blocking in the cycle in which its write lands, because the next read samples one edge
later. Since each operation takes one grant slot and lasts five cycles, at most three are in
flight.

A copy racing in on the other ring port therefore reads its bucket after its twin's write-back
and is found as a duplicate, and two keys in one bucket never choose the same victim. Of two
copies that arrive together exactly one is accepted. The ports compare no keys among themselves,
because such a comparison discarded both twins when they arrived together and let a failed first
copy kill its good twin.

6.5 Aging
---------

A 4-bit epoch counter advances on each ``age_tick``, which the configuration unit sends every
``AGE_PERIOD`` core cycles (no ticks when it is 0). An entry stops matching at age ``AGE_LIMIT``
(1 to 14). The forget time is ``AGE_PERIOD`` x ``AGE_LIMIT`` cycles, 400 ms with the reset
values. Because ticks are not aligned to inserts, an entry lives between ``AGE_LIMIT`` - 1 and
``AGE_LIMIT`` periods.

At each tick the aging scan starts a pass over buckets 0 to 511. For each bucket it reads the
state word in a free slot, clears the valid bit of every way whose age has reached ``AGE_LIMIT``
and writes the word back. The read and the write of one bucket are one in-flight operation. The
scan does not start on a bucket in the set and holds its bucket until its write lands. If a
request could be granted between the two, its insert would be overwritten by the scan's stale
word and the twin of that frame would be delivered too.

A pass takes 1,024 cycles without traffic and about 1,032 at full line rate. Each entry is
visited once per tick, so a stale entry is cleared at age ``AGE_LIMIT``, or 15 at most if one
pass is overrun, before its age wraps to 0. A nonzero ``AGE_PERIOD`` must therefore be at least
2,048 cycles. A tick that arrives during a pass starts the next pass when the current one ends.

6.6 Table clear
---------------

After ``rst_core_n`` the engine writes zero into all 512 state words, one per cycle, before it
grants any request. ``table_clear_done`` rises after 512 cycles (4.3 us), and the ports stay in
reset until then. The way SRAMs are not cleared, because validity lives in the state word alone.

6.7 Model
---------

The request handling and the pipeline are model-checked in Murphi (``make model``) at one bucket
and two keys, with all the tables of this section and only the stalls stated here: even grant
slots and the in-flight set, with no bypass. Each counterexample becomes a test. The model's
figures stand in section 13.

====================
7 Configuration unit
====================

The configuration unit, ``u_config`` (``config_unit``), runs on ``clk_config``. It parses
configuration frames from port C, executes their commands in order once the frame's CRC has
passed, builds the reply and holds the registers and ``3 x STAT_COUNTERS`` statistics counters.
Registers, counter events and frame formats are specified in the RedBox Interface, sections 2
and 3.

``port_reset_X`` is high from ``rst_core_n`` on while the table clear is not done, for 16 cycles
after a soft-reset write for port X, and while ``port_down`` of X is high. A soft reset of C set
by a configuration frame takes effect after ``cfg_tx_sent`` of its reply, so the reply is never
lost. ``hold_off_done`` rises at the ``AGE_LIMIT``-th age tick after ``rst_core_n``, or at once
while ``AGE_PERIOD`` is 0. ``AGE_PERIOD`` is not 0 after reset, so only a write of 0 during the
hold-off cuts it short.

=========
8 Buffers
=========

The buffers and their drop policies are given in the following table. The four frame buffers are
2P 512 x 32 SRAMs of 2,048 bytes. Words are written and read on CORE_CLK.

========  ===========  ==================  ==================================  ======================================
Buffer    Writer       Readers             Holds                               When it has no room
========  ===========  ==================  ==================================  ======================================
ring_a    u_port_b     u_port_a egress,    At most eight frames from B, DA to  Copy of the head frame dropped if not
                       copy engine         FCS, until forwarded on A and       started, else the incoming frame
                                           copied to C.                        dropped (section 4.2).
ring_b    u_port_a     u_port_b egress,    At most eight frames from A, as     As ring_a.
                       copy engine         ring_a.
link_in   u_port_c     egresses of A and   At most eight frames from C         Incoming frame rewound after its
                       B                   without FCS until both ring ports   request and counted.
                                           have sent or skipped them.
link_out  copy engine  u_port_c reader     At most four frames for C without   The copy waits. A copy not yet started
                                           tag and FCS, and their              is dropped only on the ring writer's
                                           descriptors.                        request.
RX FIFOs  receive MAC  core side of the    8 words of a byte and its flags.    Cannot fill while the core side runs.
                       port                                                    A frame that meets a full FIFO ends as
                                                                               bad.
TX FIFOs  core side    transmit MAC        8 words of a byte and its flags.    The core side waits. While the FIFO is
          of the port                                                          empty within a frame, the MAC sends
                                                                               tx_er, and the frame ends with a wrong
                                                                               FCS.
========  ===========  ==================  ==================================  ======================================

The sizes of the nine SRAMs are fixed. The figures below are derived from the limits of
section 2.1 and the RTL of release 2.0.

8.1 Frame words
---------------

A frame starts on a word boundary and takes a quarter of its bytes, rounded up. The longest frame
of each buffer is given in the following table.

==============  ==================================================  =====  =====  ==========
Buffer          Longest frame                                       Bytes  Words  Words left
==============  ==================================================  =====  =====  ==========
ring_a, ring_b  From A or B, DA to FCS                              1,528  382    130
link_in         From C, without its FCS                             1,518  380    132
link_out        For C, without tag or trailer and FCS               1,518  380    132
==============  ==================================================  =====  =====  ==========

The ring parser passes no byte at index 1,528 or beyond to the writer, so a longer frame takes no
more than 382 words before it fails. Port C's parser passes each byte on four bytes late and drops
the last four at the frame's end, so the FCS of a frame from C never enters ``link_in``. A frame
from C that is longer than 1,522 bytes is written as far as ``link_in`` has room and rewound at its
end. A second longest frame from C does not fit beside the first, so one sent back to back is
dropped and counted when an egress stays busy. With both egresses stopped, ``link_in`` fills from
C in 164 us.

The copy engine strips by the ring parser's verdict, which comes with the frame on ``copyq``: the
six bytes of the HSR tag and the FCS of an HSR frame, the last ten bytes (trailer and FCS) of a PRP
frame with a valid trailer, and only the FCS of any other frame. It never writes a stripped byte to
``link_out``, so no copy takes back words at its end. An HSR or PRP ring frame of 1,528 bytes
leaves 1,518 bytes. A PRP frame without a valid trailer reaches C only up to 1,522 bytes, since a
longer one is a length error (section 3.2), and so leaves at most 1,518 bytes as well.

8.2 HSR backlog
---------------

The largest backlog in a ring buffer arises in HSR mode when the egress starts a longest local frame
just before a longest ring frame is decided for forwarding (section 4.3). The events are given in
the following table in byte times from the ring frame's decision, with 8 bytes of preamble and a
gap of 12 bytes.

=====================================================  ==========
Event                                                  Byte times
=====================================================  ==========
Local frame starts, 1,528 bytes with its tag and FCS   0
Ring frame complete in the ring buffer, 382 words      1,510
Next ring frame may start arriving                     1,530
Egress free, ring frame starts with its preamble       1,548
Last word of the ring frame read                       about 3,076
=====================================================  ==========

The ring frame takes 382 words and leaves 130, so it fits, and it stays below the 496 used words at
which the manager asks for the head frame's copy to be dropped. Its copy to C starts once it is
complete. A frame with a forward claim is released whole once it has been sent and copied (section
4.2), so ring frames that follow within those 3,076 byte times share the other 130 words (520
bytes), and a longer one finds no free word and is dropped. In PRP mode nothing is forwarded, and a
frame leaves its ring buffer as it is copied to C.

8.3 Cut-through lead
--------------------

The forward decision comes with 18 bytes of the frame stored, or with 22 bytes when the HSR tag
follows an 802.1Q tag, since the key is then complete with byte 21 and the decision follows within
7 cycles, less than a byte time. The transmit MAC then sends 8 bytes of preamble before it takes the
first byte, so the writer leads the MAC by at least 26 bytes when the first byte leaves, and by 30
bytes for a tagged frame. The longer lead of a tagged frame only moves the reader further from the
writer. The egress fetches a word of a frame still being written only while the write pointer, seen
through two registers, is three words past it, which keeps the reader up to 12 bytes behind the
writer. A frame that turns out bad at its end therefore still holds its last four bytes unread, and
the egress can end it before them (section 4.3). The read, the register stages and the transmit
FIFO's crossing add about 2 byte times, so about 12 bytes of the lead remain, and 16 for a tagged
frame. These figures are estimates from the RTL's structure.

The receive clock of the writing port and the transmit clock of the egress may differ by 200 ppm,
which moves the reader against the writer by 1,528 x 0.0002 = 0.31 bytes over the longest frame.

8.4 Counters
------------

The counters whose range depends on the frame limits are given in the following table, with the
largest value each reaches at the limits of release 2.0.

=======================  ==============================  =====  =============  ========
Unit                     Counter                         Bits   Largest value  Capacity
=======================  ==============================  =====  =============  ========
``ring_parser``          ``count``, byte index           11     1,529          2,047
``ring_parser``          ``size_count``, trailer size    12     1,511          4,095
``port_c_parser``        ``byte_count``, frame bytes     11     1,522          2,047
``ring_buffer_manager``  ``copy_length``, words          9      382            511
``ring_buffer_manager``  ``space_used``, words           10     512            1,023
``copy_engine``          ``pick_length``, bytes          11     1,528          2,047
``copy_engine``          ``words_left``                  10     382            1,023
``copy_engine``          ``byte_index``                  11     1,528          2,047
``copy_engine``          ``bytes_left``                  11     1,528          2,047
``copy_engine``          ``out_count``, bytes kept       11     1,518          2,047
``copy_engine``          ``descriptor_length``           11     1,518          2,047
``link_out_reader``      ``remaining``, lengths          11     1,518          2,047
``egress_scheduler``     ``frame_words``                 9      380            511
``egress_scheduler``     ``lsdu_size``                   12     1,510          4,095
=======================  ==============================  =====  =============  ========

The ring parser's byte index stops at 1,529 when a byte at index 1,528 is not the last. Its size
count reaches 1,511 in a frame within the limit and runs on and wraps in a longer one, where it is
no longer used. The size of a tagged trailer (N - 22) is not counted apart: the match of the size
count against the trailer's field is kept four bytes in ``tagged_size_history``, so no second
counter and no subtraction at the frame's end is needed. Port C's byte count holds at 2,047 in a
frame of that length or more, which is still rejected. The lengths of ``link_out_reader`` are its
down count and the four lengths of its descriptor FIFO. The HSR and PRP ``lsdu_size`` fields are 12
bits wide and carry at most 1,510 (sections 2.2 and 2.3), the tagged frames' L - 12 and N - 22
included. The copy engine's trailer size count of release 1.2 is gone with its own trailer test.

The MACs count no frame length. Their counters are the nibble phase of the MII receive MAC, the
preamble, FCS and gap counts of the MII transmit MAC (5 bits, at most 23), the dibit index and the
preamble count of the RMII receive MAC (2 and 3 bits, the latter held at 7), and the dibit step
and pad byte count of the RMII transmit MAC (6 bits each, the step's two low bits used in data and
the byte count held at 63). The buffer pointers are one bit wider than the 512-word address and
wrap by design.

==========================
9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The clocks are given in the following table. They are mutually asynchronous in functional mode.
Setup uncertainty is 3% of the period and hold uncertainty 50 ps.

========  ==============  ========  =================  ========================
Clock     Source pin      Period    Setup uncertainty  Domain
========  ==============  ========  =================  ========================
CORE_CLK  core_clk        8.333 ns  0.25 ns            core logic, all SRAMs
RXCLK_A   mii_a_rx_clk    40 ns     1.2 ns             MII receive MAC of A
TXCLK_A   mii_a_tx_clk    40 ns     1.2 ns             MII transmit MAC of A
RXCLK_B   mii_b_rx_clk    40 ns     1.2 ns             MII receive MAC of B
TXCLK_B   mii_b_tx_clk    40 ns     1.2 ns             MII transmit MAC of B
REFCLK_C  rmii_c_ref_clk  20 ns     0.6 ns             RMII MACs of C
========  ==============  ========  =================  ========================

``u_clocks`` makes the core's clocks, given in the following table. No clock is divided or
derived, and the MACs keep byte timing with enables.

=================================================  ============================================================
Signal                                             Made from
=================================================  ============================================================
clk_free                                           CORE_CLK after the trunk, ungated. Wake-up and reset
                                                   synchronizers only.
clk_port_a                                         CORE_CLK behind the port A gate.
clk_port_b                                         CORE_CLK behind the port B gate.
clk_port_c                                         CORE_CLK behind the port C gate.
clk_engine                                         CORE_CLK behind the engine gate.
clk_config                                         CORE_CLK behind the configuration gate.
clk_rx_a, clk_tx_a, clk_rx_b, clk_tx_b, clk_ref_c  Port clock after its test mux, CORE_CLK in test mode.
=================================================  ============================================================

Clock domains are crossed only by Gray-pointer asynchronous FIFOs and two-flop synchronizers
behind their wrappers. Each crossing and the ``rst_n`` input carry a maximum delay of one
CORE_CLK period (8.333 ns) without clock latency and no hold check. No clock group or blanket
false path is used.

9.2 Resets
----------

All resets are active low, asserted asynchronously and released on their own clock through a
two-flop synchronizer. They are given in the following table.

======================  =================  ======================
Reset                   Clock              Asserted by
======================  =================  ======================
rst_core_n              CORE_CLK           rst_n
rst_rx_a_n, rst_tx_a_n  RXCLK_A, TXCLK_A   rst_n or port_reset_a
rst_rx_b_n, rst_tx_b_n  RXCLK_B, TXCLK_B   rst_n or port_reset_b
rst_ref_c_n             REFCLK_C           rst_n or port_reset_c
======================  =================  ======================

Inside the core a port unit sees ``port_reset`` as a synchronous level. While it is high, the
port's MACs, FIFOs and core-side frame logic are held idle, accept nothing, and nothing is
queued toward the port. A request already raised is held until granted, its response is ignored,
and an ERASE follows if its frame had been accepted. In test mode ``rst_n`` drives all resets
directly.

Each domain leaves reset on its own clock, so a domain whose clock is stopped stays in reset
alone. What such a domain does, and what the rest of the chip sees, is given in the following
table.

=======================  ====================================================================================
Domain in reset alone    Behaviour
=======================  ====================================================================================
Core (CORE_CLK stopped)  The port resets stay high with the core, so all port domains stay in reset too.
                         Outputs stay low and inputs are ignored.
Receive of A or B        The MAC writes nothing and the core side sees an empty FIFO. No frame is open, so
                         the watchdog does not trip.
Transmit of A or B       tx_en and tx_er stay low. A frame queued to the port fills the transmit FIFO, the
                         watchdog trips after 160 cycles and the port goes down until the clock runs.
REFCLK_C                 As the receive and transmit cases together, for port C.
=======================  ====================================================================================

9.3 Soft resets and the watchdog
--------------------------------

A soft reset of one port, or its watchdog trip, acts on the rest of the chip as given in the
following table. The engine and the configuration unit are never reset by it, and statistics
counters keep their values.

=============  ==============================================================================================
Port reset     Effect
=============  ==============================================================================================
A              A's partial frame in ring_b is rewound, or ended as aborted if B has started it. Complete
               frames in ring_b are still forwarded by B and copied to C. Every frame in ring_a loses its
               forward claim, and frames from B for C are still stored and copied. A counts as done for every
               link_in frame, so C's frames go out on B alone.
B              As A, with A and B exchanged.
C              C's partial frame in link_in is rewound. Numbered frames in link_in are still sent on A and B.
               The copy engine releases every frame offered to it uncopied and abandons a copy in progress. A
               frame being sent on C is cut. The sequence counter keeps its value.
Watchdog of X  As the soft reset of X, held until each port clock of X is seen running.
=============  ==============================================================================================

9.4 First cycle after a reset
-----------------------------

When ``port_reset_X`` falls, the core side of X takes a word from its receive FIFO in the first
cycle, and its egress may start a frame from its ring buffer or from ``link_in`` in the first
cycle. Frames queued in ``link_in`` while X was in reset have been skipped by X. The receive MAC
leaves reset two edges of its own clock later and takes the next frame whose start it sees after
``rx_dv`` (``crs_dv`` on C) has been low, so a frame in progress at the release is ignored. On C
``crs_dv`` counts as low only in two REF_CLK cycles in a row, since it toggles at the end of a
frame. A request raised in the first cycle after ``table_clear_done`` rises is granted as usual.

The transmit MAC of X also leaves reset at the second rising edge of its own clock (TX_CLK on A and
B, REF_CLK on C) after ``port_reset_X`` falls. It leaves reset into its interframe gap, because the
reset may have cut a frame on the line, and holds ``tx_en`` low for the next 24 edges (48 on C).
Its copy of the transmit FIFO's write pointer passes a two-flop synchronizer that is reset with the
MAC, so a word written while the MAC is in reset is seen at the second edge after the MAC leaves
reset, and a word written later at the second edge after the write. Once the gap has ended, the MAC
leaves its idle state at the edge after it sees a word and raises ``tx_en`` one edge after that.
The first ``tx_en`` after a release therefore rises no earlier than the 28th rising edge of the
transmit clock after ``port_reset_X`` falls (the 52nd on C), exactly then when its first word was
written by the 24th edge (the 48th on C), and never earlier than the fourth edge after that word is
written. Each edge of the synchronizers is a settling time of a crossing and must not be
shortened.

9.5 Modes
---------

The modes are ``func`` and ``shift``, with one constraint file each. In ``shift``, ``test_mode``
and ``scan_en`` are 1, a clock mux in front of each port clock tree selects ``core_clk``, all
domains run at 25 MHz from that pad, and all clock gates are open through their test enables.
Capture cycles are not a separately constrained mode.

9.6 Scan
--------

The flops are stitched into four chains of balanced length, from ``scan_in[3:0]`` to
``scan_out[3:0]``. A chain that passes from one clock tree to another gets a lockup latch. No
chain ends on the first stage of a synchronizer, to keep the long wire and the pad off a node
that can go metastable in function. ``scan_out`` is tied low in the RTL and driven by the
stitching in layout, each chain's last flop through an AND gate with ``scan_en``. The pads so
stay low in functional mode instead of following the last flop into their 10 pF board loads,
which took 2.97 mW on ``scan_out[1]`` in release 1.0.1 (run record "Release 1.1", section 1).
The bank clock gates of section 10.6 open on ``scan_en`` as well, so scan shift clocks every
flop. Bank gates do not start a clock tree of their own for the lockup latches, since their
registers are balanced against the rest of their region.

=========================
10 Floorplan and clocking
=========================

10.1 Area and outline
---------------------

The core is sized from the macro and cell areas at a starting utilization of 54%, with the
keep-out excluded. The RTL was frozen at the commit that fixed the outline, and the cell area is
the one measured at the floorplan of that RTL, after the scan swap (first placement run, the
floorplan stage's design area of 1,895,264 um2). The derivation is given in the following table.
Macro sizes are from the PDK's LEF views.

=================================  ==========================================  =============
Item                               Derivation                                  Area
=================================  ==========================================  =============
way0 to way3                       4 x 784.48 x 191.34 um                      0.600 mm2
state                              416.64 x 191.34 um                          0.080 mm2
ring_a, ring_b, link_in, link_out  4 x 685.49 x 219.77 um                      0.603 mm2
SRAMs                              measured                                    1,282,730 um2
Standard cells with scan flops     measured at the floorplan                   612,534 um2
Placeable core                     (1,282,730 + 612,534) / 0.54                3,509,748 um2
Keep-out                           300 x 300 um                                90,000 um2
Core area needed                   placeable core plus keep-out                3,599,748 um2
Core height                        424 rows of 3.78 um                         1,602.72 um
Core width                         3,599,748 / 1,602.72, rounded to 0.48 um    2,245.92 um
Core                               2,245.92 x 1,602.72 um                      3,599,581 um2
Starting utilization               1,895,264 / (3,599,581 - 90,000)            54.00%
Die                                core plus 360 um a side, 2,965.92 x         6,883,663 um2
                                   2,320.92 um
=================================  ==========================================  =============

The height is set by the two SRAM bands and the logic between them, so the width takes up the
difference. The outline is written in the flow settings (``CORE_AREA`` and ``DIE_AREA``). From
the freeze on, a change of the RTL needs a reason from a report, a review or a failing test.

The changes made since the freeze are given in the following table.

==================  ==============================================  ========================================
Unit                Change                                          Reason
==================  ==============================================  ========================================
``copy_engine``     A copy starts only once the descriptor of the   Failing testbench case
                    frame before has been pushed into the           ``link_out_overload`` (RedBox Testbench
                    descriptor FIFO of ``link_out``                 Notes, section 8)
==================  ==============================================  ========================================

10.2 Macro placement
--------------------

The engine is a band along the north of the core. ``way0`` and ``way1`` form the upper row with
pins facing down, and ``way2``, ``way3`` and ``state`` the lower row, mirrored with pins facing
up, around a horizontal channel of about 200 um that holds the read-data flops and the compare.
A slot of about 60 um between ``way0`` and ``way1`` lets the clock trunk in from the north pads.
The upper row is 1,629 um wide and ends well west of the keep-out. The lower row, 1,986 um of
macros, reaches under the keep-out, whose lower edge is 1,300 um from the south against the
row's top at about 1,170 um.

The south edge carries ``ring_a`` in the west, ``link_in`` in the middle and ``ring_b`` in the
east, pins facing up. Their 2,056 um leave gaps of 74.35 and 74.83 um, which the 40 um halos
cover, so the RMII pads' flops stand in the rows just above the south SRAMs. ``link_out`` sits
above ``link_in`` with pins facing down, and the channel between them holds the read-data flops
of both. The logic units are placed round these SRAMs as given in section 10.7.

SRAMs keep orientations N, FS, FN or S only, because their supply pins are vertical Metal4
strips that the horizontal Metal5 stripes must cross. Macros keep a halo of at least 40 um, and
the mouths of channels between SRAMs carry soft placement blockages. The 300 um keep-out at the
core's north-east corner holds no cells, macros, signal wires or supply wires below TopMetal1.

10.3 Pads
---------

The pads per side are given in the following table. Each side carries two VDD, two VSS, one
IOVDD and one IOVSS pad. Pad cells are 80 um wide and the corner cells 180 um. Taking about 140
um outside the pad cells for the bond pads and the seal ring, an estimate until the ring is
placed, a west or east row has 1,680 um, or 21 slots, and a north or south row 2,420 um, or 30
slots.

=====  ========================  ===========  ====  =====
Side   Signals                   Signal pads  Pads  Slots
=====  ========================  ===========  ====  =====
West   port A (MII)              14           20    21
East   port B (MII)              14           20    21
South  port C (RMII)             8            14    30
North  clock, reset, test, scan  12           18    30
Total                            48           72    102
=====  ========================  ===========  ====  =====

Bonding is on the bond pads, 70 by 70 um of TopMetal2 just outside each pad cell, and the pad
order of the hand-off gives each bond pad's centre. A signal port's terminal is the Metal5 shape
of its pad cell's ``pad`` pin, the 70 by 3 um strip along the cell's outer edge that the pin
carries from Metal2 to TopMetal2, so that no signal pin lies above Metal5. A supply port has a
terminal on each of its bond pads, six supply pads a side and 24 in all, so that bonding, LVS
and the drop analysis see every one. The routed DEF carries the keep-out's placement and routing
blockages, and the LEF abstract leaves the keep-out open on Metal1 to Metal5 and the vias between
them.

10.4 Power grid
---------------

The grid uses Metal1 rails, Metal5 stripes over each SRAM to cross its Metal4 supply pins, and
TopMetal1 and TopMetal2 straps fed from the core supply pads through a core ring. Signals route
on Metal1 to Metal5. Static IR drop must stay within 3% per rail at the workload's power, and
the DC current density in each strap and via within the technology LEF's limits. As the chip is
one level, the whole 3% belongs to it.

10.5 Clock trunk and gates
--------------------------

CORE_CLK runs from the ``core_clk`` pad on a trunk of placed buffers, routed on Metal4 and
Metal5 with double width and spacing, to five regional gates (``clock_gate``, an
``sg13g2_slgcp_1``) for ports A, B and C, the engine and the configuration unit. The trunk is
balanced so that the five gate clock pins are reached within 0.15 ns of each other and no later
than 1.6 ns after the pad. The branch to port B's gate runs south of the keep-out and is padded
to match the others. A leaf tree is built under each gate and a small ungated tree for
``clk_free``. At least 85% of CORE_CLK flops must be behind a regional gate.

A unit's ``clk_en`` is its registered busy flop, ORed with every request, valid or pulse that
enters it from another unit and with its wake-up synchronizers. It must be high in every cycle
at whose end a flop of the unit, or an SRAM port it drives, changes or captures. The gate
latches the enable while CORE_CLK is low, so an enable high during a cycle lets the edge that
ends it through. A unit behaves the same with its gate closed by ``clk_en`` or free running, and
its unit test runs both ways. All enables meet the clock-gating check without exception.

The clock targets are given in the following table. The project's clock skew script measures
them from the clock pads at both corners.

=======================================  ================================  ===============
Clock                                    Insertion delay                   Skew
=======================================  ================================  ===============
CORE_CLK, all flops and SRAM clock pins  3.5 ns or less                    0.6 ns or less
CORE_CLK trunk at the five gates         1.6 ns or less                    0.15 ns or less
Each port clock                          3.5 ns or less                    0.5 ns or less
REFCLK_C                                 1.0 to 1.8 ns at the slow corner  0.5 ns or less
=======================================  ================================  ===============

Hold buffers must stay below 8% of the cell area.

10.6 Bank clock gates
---------------------

Below the regional gates of ports A, B and C, every register bank of 4 bits or more that loads under
an enable is clocked through a bank gate of its own, an ``sg13g2_slgcp_1`` that synthesis puts in
place of the bank's load multiplexers. A gate drives at most four flops with no tree of its own,
because the gate's output into eight flops gave a clock slew of 214 ps against the limit of 150 ps
at the typical corner (layout E8, run record "Release 1.1"). A bank keeps its multiplexers where its
enable would not meet the gate's clock-gating check. The SRAM read-data and address registers keep
their load enables, so that the SRAM clock lead of section 11.1 keeps its budget, and so do the
engine and the configuration unit. Their regional gates already hold their flops still most of the
time (0.70 and 0.29 mW for 283 and 1,411 enable flops in release 1.0.1), and the engine's compare
path keeps its budget.

The test enable of every bank gate is tied to ``scan_en``, so all gates are open in scan shift.
Flops behind a bank gate count as behind their regional gate, and bank gate enables must meet the
clock-gating check at both corners without exception. Each gate is a leaf of its regional tree,
which the tree builder balances for the delay behind it. After the tree, an early gate gets delay
buffers and a late leaf buffer is resized, as the clock targets of section 10.5 require. One
enable can serve registers of distant logic, and in release 2.0 two gates of port C had loads
spanning 303 and 232 um, which put 195 ps of slew on their clock pins at the typical corner. A gate
whose loads span more than 180 um (half perimeter of the net) therefore drives them through an
``sg13g2_buf_4`` at their centre (layout G2 and run G, run record "Release 2.0").

The gated banks are given in the following table, with the power of each port in run E of
release 1.1 against run D of release 1.0.1 (run record "Release 1.1"). Both figures come from the sign-off power
check at the typical corner on the workload, and the unit power includes the unit's share of the
clock tree (``scripts/power_table.py``).

=================  ===================================================  =====  =====  =======  =======
Unit               Gated banks                                          Flops  Gates  1.0.1    1.1
                                                                                      mW       mW
=================  ===================================================  =====  =====  =======  =======
Ring port A        parser key, node and trailer shifts, ring buffer       489    130    6.824    4.781
                   slots and words, egress buffer and addresses, FIFO
                   pointers
Ring port B        as port A                                              489    130    6.853    4.831
Interlink port C   link_in descriptors and words, copy engine buffers     763    203    9.318    6.439
                   and counters, link_out reader
Total                                                                   1,741    463   22.995   16.051
=================  ===================================================  =====  =====  =======  =======

Note that the unit figures also hold the effect of the placement regions of section 10.7 on each
unit's wires and leaf trees. The flops of the whole chip take 10.25 mW in 1.1 against 17.58 mW,
and the bank gates themselves 0.91 mW.

10.7 Placement regions
----------------------

Each logic unit is held in a placement region next to the pads and SRAMs that its data flows
through, from global placement to the end of detailed placement. Port A lies by the west pads
and ``ring_a``, port B by the east pads and ``ring_b``, port C west of ``link_out`` above the east
half of ``ring_a`` and beside the west ends of ``link_in`` and ``link_out``, the configuration unit
in the middle between ``link_out`` and the engine, and the engine in the channel of its five
SRAMs. The clock unit and the SRAM wrappers have no region. The boxes are kept in one table that
the flow and the regions check both read (``flow/regions.txt``).

A region is sized for its unit's cell area as routed in release 1.0.1, taken from the regions
check on the routed layout of the run record "Release run of version 1.0.1", with 5% more for
the cells that clock gating adds, at the placement density of 0.60. The regions are derived in
the following table, with coordinates in um.

============  =============  ===========  ===========  ===================================  =====
Unit          Cell area um2  Needed um2   Region um2   Box, x and y                         Fill
============  =============  ===========  ===========  ===================================  =====
``u_port_a``       113,033      197,808      197,815   360.00-659.04, 657.72-1319.22        0.57
``u_port_b``       112,754      197,320      197,815   2306.88-2605.92, 657.72-1319.22      0.57
``u_port_c``       138,381      242,167      243,357   659.04-1100.00, 657.72-1209.60       0.57
``u_config``       148,168      259,294      259,346   1100.00-1968.48, 1020.60-1319.22     0.57
``u_engine``        40,387       70,677      140,289   450.24-2305.92, 1614.06-1689.66      0.29
============  =============  ===========  ===========  ===================================  =====

Needed area is the cell area times 1.05 over 0.60, and fill is the cell area over the region's
area. Boxes lie on the site and row grid. The engine's region spans its channel and so holds the
unit at a lower fill. Five rows (18.9 um) beyond the halo of each SRAM's pin edge stay outside
every region, for the wrappers' read-data flops.

Port C's region is one box, because a region that wrapped round ``link_out`` spread port C's leaf
clock tree over 1,650 um and raised the CORE_CLK skew to 0.780 ns at the slow corner (run record
"Placement regions pass", section 2).

The router keeps every cell outside a region's group off that region's rows, whatever the type
of the region, so the regions act as fences both ways. The glue, the SRAM wrappers, the clock
cells and the buffers of global placement therefore stand outside them. The regions are dropped
after detailed placement, so that clock tree and repair buffers, which join no group, can stand
among the cells they serve. Each unit must keep at least 85% of its cells inside its region,
both after placement and in the routed layout.

The SRAMs keep the places of section 10.2. Port A writes ``ring_b`` and port B writes
``ring_a``, the copy engine in port C reads both ring buffers and both egresses read
``link_in``, so these links cross the core whatever the place of ``link_out``, and a move of
``link_out`` would not shorten them. A link that crosses the core is a buffered wire routed
mostly on Metal4 and Metal5 (run record "Placement regions pass", section 3).

======================
11 Budgets and margins
======================

11.1 SRAM read
--------------

The read path from an SRAM to its read-data flop is the binding path class. Its budget at the
slow corner is given in the following table. The clock-to-output is from the macros' Liberty at
1.08 V and 125 C for a flop beside the pins, and the other terms are estimates until the setup
reports after clock tree synthesis.

===========================================================  ======
Term                                                         ns
===========================================================  ======
Period                                                       8.333
Setup uncertainty                                            -0.25
Clock-to-output, 6.60 ns with 5% OCV                         -6.93
OCV on the unshared clock path, about 1.5 ns at 5% each way  -0.15
Wire and setup of the read-data flop                         -0.22
Left                                                         0.78
===========================================================  ======

A late SRAM clock within the skew limit of 0.6 ns would leave 0.18 ns, so each SRAM clock pin
leads its read-data flops. The four-way compare then starts from registered data and fits in one
cycle if the key is broadcast from registers along the engine channel.

The lead is planned at 0.15 to 0.35 ns with placement estimates at the slow corner. The clock
script hangs an SRAM that falls short one buffer, or one pair of inverters, higher in its branch,
but not where it would lead by more than 0.35 ns, because SRAM clock pins count in the CORE_CLK
skew of 0.6 ns and a stage is about 0.2 ns. A tree net that already drives the fanout limit of
8 is passed over for the next one up, at most twice. Without that step the first release 2.0
layout left link_out and link_in, whose leaf buffer hung from a full net, at 0.012 and 0.081 ns
of planned lead, and link_out at -0.008 ns after extraction (run record "Release 2.0"). After
extraction the lead must be at least 0.05 ns at
the slow corner and 0.02 ns at the fast corner. The lead costs only slack that is not needed. In
the run record "Fourth pass to GDS and a whole sign-off run" the read paths had 0.49 to 0.88 ns of
setup slack at the slow corner and 2.2 ns of hold slack at the fast corner, and the write paths had
3.5 ns or more of setup slack, so a lead of several tenths of a nanosecond would still pass. The
placement estimate put link_in's lead 80 ps above the extracted 6 ps of that run, the largest
difference seen, so a planned 0.15 ns keeps the bound of 0.05 ns over trees. Tree delays at the
fast corner are about 0.45 of those at the slow corner, which gives the fast bound.

11.2 Gate enables
-----------------

Enables launch from leaf flops about 3.0 ns after the pad into gates clocked near 1.5 ns. Their
budget is given in the following table as an estimate until the gating checks.

=====================================  ======
Term                                   ns
=====================================  ======
Period                                 8.333
Leaf clock later than gate clock       -1.5
Setup uncertainty                      -0.25
Clock-to-output of the launching flop  -0.35
Setup of the gate latch                -0.3
OCV                                    -0.2
Left for enable logic and wire         5.7
=====================================  ======

11.3 REFCLK_C tree
------------------

RMII inputs change 2 ns after REF_CLK. Since the clock and the data enter through the same input
pad cell, input hold at the slow corner allows a tree of about 1.9 ns with OCV and the flop's
hold time. RMII outputs may change no earlier than 2 ns after REF_CLK, which is checked at the
fast corner as given in the following table, for a tree of 1.0 ns at the slow corner.

=======================================================  =====
Term at the fast corner                                  ns
=======================================================  =====
Clock input pad                                          0.05
Tree, about 0.55 of its slow-corner delay                0.55
Clock-to-output of the flop                              0.1
Delay budgeted on the output, 0.3 ns at the slow corner  0.17
Output pad falling into 10 pF, from the pad Liberty      1.49
Sum, with 5% early derate                                2.24
Needed, 2 ns plus hold uncertainty                       2.05
=======================================================  =====

The tree is therefore kept between 1.0 and 1.8 ns at the slow corner. The min-delay reports on
``rmii_c_*`` at both corners decide.

11.4 Port budgets
-----------------

The port budgets are given in the RedBox Interface, section 1.1. Their margins after extraction,
with the pad delays from the pad Liberty and the board driver and load of the constraints, are
given in the following table. They were measured on the layout of the run record "Closing pass to
GDS and a whole sign-off run" with the port path report. Setup is worst at the slow corner and
hold at the fast corner, except the RMII input hold, which is worst at the slow corner.

============  ========================================  ========  ========
Interface     Check                                     Estimate  Measured
============  ========================================  ========  ========
MII inputs    setup, data at 30 ns of 40                8 ns      6.944 ns
MII inputs    hold, data held 10 ns                     6 ns      10.056 ns
MII outputs   arrival by 25 ns, 4.6 ns pad into 10 pF   15 ns     16.885 ns
MII outputs   hold, change no earlier than 0 ns         none      1.988 ns
RMII inputs   setup, data at 14 ns of 20                5 ns      4.243 ns
RMII inputs   hold, data held to 2 ns                   none      1.806 ns
RMII outputs  arrival by 12 ns                          4 ns      1.645 ns
RMII outputs  hold, change no earlier than 2 ns         none      1.214 ns
============  ========================================  ========  ========

The budgets are taken at the port, on the board side of the pad cell, so each pad's own delay is
spent inside them. The RMII output setup margin is smaller than estimated because about 2.7 ns of
delay cells stand between each output flop and its pad to meet the 2 ns hold at the fast corner.

Output pads drive the 10 pF board load beyond their Liberty capacitance limit (2.1 pF) but
inside their delay tables. The sign-off configuration lists each output pad pin for this load.

11.5 Throughput
---------------

The engine's capacity against the load of three ports at line rate is derived in the following
table.

=================================================  ===================================
Item                                               Value
=================================================  ===================================
Shortest frame on the wire, with preamble and gap  84 bytes, 6.72 us
Frames per port                                    148.81 per ms
Three ports                                        446.43 per ms
Core cycles per request at three ports             268.8
Engine capacity, one operation every two cycles    60,000 per ms, 134 times the load
Workload goal, decided frames per ms               446.4
=================================================  ===================================

The workload sends minimum-size frames at line rate on all three ports until all buffers have
reached steady state and reports ``FIGURE decisions_per_ms``, the decided frames divided by the
time over which they were offered, from the ports and the statistics counters. A share of the
frames carries an 802.1Q tag, whose HSR tag follows it, so that the goal is measured with the
later key byte of a tagged frame. A frame from C grows from 64 to 70 bytes on the ring, tagged or
not, so an egress sends at most 138.9 of them per ms. The goal
holds only because every keyed frame makes its request at reception, including the frames from C
that ``link_in`` has no room for.

At 446.4 inserts per ms the table's 2,048 entries span about 4.6 ms, far more than the time
between two copies of a frame.

11.6 Repair margins
-------------------

Timing repair after the clock tree and on global routes, and load repair at placement and on
global routes, judge the layout by their own estimates: placement or global-route parasitics,
until release 2.0 at the platform's nominal RC, where sign-off's slow extraction takes 1.12 times
the nominal wire capacitance, and from release 2.1 with the values fitted to sign-off's extraction
at each corner (section 11.8). Each repair therefore keeps a margin in hand. The margins are set from the differences between every
repair step's estimate and sign-off's timing of the final layout, on the same endpoints and nets,
as ``make repair-compare`` measures them. Endpoints are matched by name and nets by name, driver
and load pins, so cells added by a later step are left out of the earlier steps' figures.

The differences on the layout of release 1.0.1 (run D) are given in the following table, as
estimate minus sign-off, so that a positive difference is optimistic. The setup and hold figures
are the largest over the 100 endpoints worst at sign-off, in both modes and at both corners, and
the load figure is the lowest ratio of estimate to sign-off on nets that the estimate puts at half
their limit or more.

===========================================  ============  ==============  ===============
Difference                                   Clock tree    Global routes   Flow extraction
===========================================  ============  ==============  ===============
Setup, 100 worst endpoints, largest          +0.697 ns     +0.679 ns       +0.501 ns
Setup, worst endpoint (func, slow)           +0.528 ns     +0.519 ns       +0.342 ns
Hold, 100 worst endpoints, largest           +0.299 ns     +0.519 ns       +0.050 ns
Load ratio, nets loaded in the estimate      0.581         0.751           0.876
===========================================  ============  ==============  ===============

The margins follow from the largest optimism of the steps that take them, plus a guard, as
given in the following table. The setup margin is taken at the clock tree and global-route
repairs. The load margin is taken on global routes alone, because loads that placement misjudges
are repaired again there.

==============  =================  ========  =======  ================================================
Margin          Largest optimism   Guard     Value    Reason for the guard
==============  =================  ========  =======  ================================================
Setup slack     +0.697 ns          0.05 ns   0.75 ns  the router's own estimate read the clock tree
                                                      stage's worst setup slack 0.03 ns above the
                                                      comparison's (+0.725 against +0.694 ns)
Capacitance     24.9% of a limit   5 points  30%      the comparison routes the global-route stage
                                                      again with the open router, whose routes are
                                                      not the flow's
Hold slack      not set from it    none      0.1 ns   needed by the SRAM inputs at the fast corner
==============  =================  ========  =======  ================================================

A trial layout with these margins (run record "Repair margins measured on release 1.0.1 and
tried") met setup at +0.812 ns and hold at +0.049 ns at sign-off, with 6,418 repair buffers in
place of 5,750 and its highest load at 93.9% of its limit.

Note that the difference scatters widely from endpoint to endpoint and from net to net. Over the
100 worst endpoints at the slow corner its mean is only +0.02 to +0.09 ns, and release 1.0.1 met
setup at +0.466 ns with a margin of 0.5 ns because the endpoints with the largest optimism had
estimates far above the margin. Nets that sign-off loads to half their limit or more were read
down to 0.35 of their sign-off load on global routes, which no margin covers at a tolerable cost.
The hold optimism of up to +0.52 ns is larger than the hold margin as well, and hold was met
at +0.044 ns at sign-off.

The same comparison on the layout of release 1.1 (run E) is given in the following table, with
the margins above. Its largest setup optimism, +0.898 ns at the clock tree step, exceeds the
setup margin, so by the rule above the margin would be 0.95 ns. It was not raised for release
1.1, because the endpoints concerned have sign-off slack of +0.65 ns or more and the mean
optimism over the 100 worst endpoints is only +0.044 ns. The load ratio stays inside the
capacitance margin.

===========================================  ============  ==============  ===============
Difference, run E                            Clock tree    Global routes   Flow extraction
===========================================  ============  ==============  ===============
Setup, 100 worst endpoints, largest          +0.898 ns     +0.207 ns       +0.445 ns
Setup, worst endpoint (func, slow)           +0.055 ns     -0.049 ns       -0.001 ns
Hold, 100 worst endpoints, largest           +0.295 ns     +0.347 ns       +0.049 ns
Load ratio, nets loaded in the estimate      0.634         0.765           0.873
===========================================  ============  ==============  ===============

Release 2.0 was laid out anew with release 1.1's flow. On its first layout (layout G1 of the run
record "Release 2.0"), made with the margins above, the largest setup optimism was +0.755 ns, at
the clock tree step at the fast corner, on the RMII receive flops of port C, whose input paths the
global-route step later gives hold cells. The load ratio on global routes fell to 0.691, so the
estimate read loaded nets 30.9% of their limit below sign-off. Both exceeded their margins, so by
the rule above the setup margin became 0.81 ns and the capacitance margin 36% for the layout of
release 2.0 (run G). The comparisons on both layouts are given in the following table.

===========================================  ==========  ==========  ==========  ==========  ==========  ==========
Difference, release 2.0                      G1, tree    G1, routes  G1, flow    G, tree     G, routes   G, flow
===========================================  ==========  ==========  ==========  ==========  ==========  ==========
Setup, 100 worst endpoints, largest          +0.755 ns   +0.561 ns   +0.446 ns   +0.887 ns   +0.934 ns   +0.447 ns
Setup, worst endpoint (func, slow)           +0.027 ns   -0.034 ns   +0.032 ns   +0.040 ns   -0.049 ns   -0.002 ns
Hold, 100 worst endpoints, largest           +0.261 ns   +0.263 ns   +0.052 ns   +0.270 ns   +0.347 ns   +0.052 ns
Load ratio, nets loaded in the estimate      0.642       0.691       0.874       0.635       0.758       0.873
===========================================  ==========  ==========  ==========  ==========  ==========  ==========

On run G the setup margin covers the optimism of every endpoint but one. At the slow corner the
other 99 worst endpoints differ by +0.062 ns at most, and at the fast corner the RMII receive
flops read +0.743 ns. The exception is ``u_core.u_engine.mask_seen_a[2]``, which the clock tree
and global-route estimates read +0.887 and +0.934 ns better than sign-off. Its path ends in an
``xnor2_1`` that drives a 601 um wire along the engine band. The placement and global-route
estimates put 106 and 57 fF on that wire, where sign-off extracts 148 fF, and the weak driver turns
the difference into 1.8 ns of delay with a slew of 1.9 ns. The endpoint's estimated slack, +1.79 ns
on global routes, lay far above any margin, so no margin would have acted on it, and it keeps
+0.853 ns at sign-off. The 0.81 ns margin therefore does not cover every step's optimism in
release 2.0. Its cause, the global-route estimate of a long net's capacitance, was already seen at
0.35 of sign-off in release 1.0.1 and is not fixed. The load ratio of run G, 0.758 (24.2% of a
limit), is inside the capacitance margin.

Release 2.1 changes both the estimates and the rule. The repair steps now read wire values fitted
to sign-off's extraction at each corner (section 11.8) and hold every data net to 1.0 ns of slew
(section 11.7). The rule takes two changes. Endpoints whose sign-off slack at their mode and corner
is 1 ns or more are left out of the setup margin, since a margin under 1 ns never acts on them:
the 0.81 ns of release 2.0 came from the clock tree step's optimism on the RMII receive flops at
the fast corner (+0.755 ns in G1, +0.743 ns in G), endpoints with nanoseconds of slack whose input
paths the global-route step later gives hold cells, not from wire RC. The load figure is taken on
the nets that sign-off loads to half their limit or more, since a ratio taken on the nets that
the estimate loads never sees a net that the estimate under-reads (run G: 0.345 on a net loaded at
sign-off). The hold margin may be raised where the comparison shows it spent: at run G's worst
hold pin, an SRAM write-data input (``link_in`` A_DIN[26]), the estimate read +0.120 ns where
sign-off read +0.030 ns, so the repair saw nothing to fix with a margin of 0.1 ns.

The comparisons on the three layouts of release 2.1 (run record "Release 2.1") are given in the
following table. H1 was laid out with a setup margin of 0.15 ns, a hold margin of 0.15 ns, a
capacitance margin of 36% and a slew margin of 20%; H2 with the setup margin of 0.20 ns and the
capacitance margin of 24% that H1's comparison gave by the rule; H3, the layout of release 2.1,
with the setup margin of 0.24 ns that H2's gave. "Near" is the largest setup difference over
those of the 100 worst endpoints that have less than 1 ns of sign-off slack.

==============================================  ==========  ==========  ==========  ==========  ==========  ==========
Difference, release 2.1                         H1, tree    H1, routes  H2, tree    H2, routes  H3, tree    H3, routes
==============================================  ==========  ==========  ==========  ==========  ==========  ==========
Setup, 100 worst endpoints, largest             +0.534 ns   +0.046 ns   +0.787 ns   +0.044 ns   +0.549 ns   +0.042 ns
Setup, near endpoints, largest                  +0.152 ns   +0.046 ns   +0.185 ns   +0.044 ns   +0.111 ns   +0.042 ns
Setup, worst endpoint (func, slow)              +0.077 ns   -0.005 ns   +0.043 ns   -0.022 ns   +0.019 ns   -0.031 ns
Hold, 100 worst endpoints, largest              +0.254 ns   +0.353 ns   +0.165 ns   +0.185 ns   +0.286 ns   +0.129 ns
Load ratio, nets loaded at sign-off, lowest     0.567       0.811       none        none        none        0.713
==============================================  ==========  ==========  ==========  ==========  ==========  ==========

The margins of release 2.1 are given in the following table against those of release 2.0.

==============  ===========  ===========  ==================================================================
Margin          Release 2.0  Release 2.1  Source
==============  ===========  ===========  ==================================================================
Setup slack     0.81 ns      0.24 ns      H2's largest optimism on near endpoints, +0.185 ns at the clock
                                          tree step (``u_core.u_engine.tie_pointer[0]``), plus the guard of
                                          0.05 ns
Hold slack      0.1 ns       0.15 ns      raised by what the SRAM write-data inputs spent at the fast corner
                                          in release 2.0 (0.09 ns)
Capacitance     36%          24%          H1's lowest load ratio on global routes of a net loaded at
                                          sign-off, 0.811 (18.9% of a limit), plus 5 points
Slew            none         20%          the same ratio, since a net's slew follows its load
==============  ===========  ===========  ==================================================================

On H3, the layout of release 2.1, the setup margin covers every near endpoint's optimism with the
guard: the rule gives 0.16 ns there (+0.111 ns plus 0.05 ns), under the 0.24 ns in use, and the
setup optimism over all 100 worst endpoints (+0.549 ns, at the fast corner) falls on endpoints
with more than 3.9 ns of sign-off slack. The capacitance margin does not cover one net by the
rule: ``net12873``, the only net that sign-off loads to half its limit (150.9 of 300 fF at the
slow corner), read 0.713 of it on global routes, which by the rule asks 34%. It was kept at 24%,
because the slew margin binds before it on every net (the net's sign-off slew stays under
1.0 ns and its load at 50.3% of its limit); by the rule the next layout takes 34%. Worst hold at
the fast corner is +0.115 ns in both modes, at ``ring_b`` A_ADDR[2], and the 0.15 ns hold margin
costs 600 hold cells (1.08% of cell area, against the limit of 8%), where release 2.0 had 420
(0.73%) with 0.1 ns.

Release 2.2 takes the margins again by the same rule. Its first layout, I1, was laid out with
release 2.1's margins and the new flow (section 11.9); I2, I3 and I4, the layout of release 2.2,
with the setup margin that I1's comparison gave and the capacitance margin that H3's had asked
for, since I1 matched no net that sign-off loads to half its limit. The comparisons are given in
the following table (``runs/repair-margins-2.2-i1.txt`` and ``runs/repair-margins-2.2.txt``).

==============================================  ==========  ==========  ==========  ==========
Difference, release 2.2                         I1, tree    I1, routes  I4, tree    I4, routes
==============================================  ==========  ==========  ==========  ==========
Setup, 100 worst endpoints, largest             +0.497 ns   +0.027 ns   +0.496 ns   +0.065 ns
Setup, near endpoints, largest                  +0.068 ns   +0.026 ns   +0.227 ns   +0.065 ns
Setup, worst endpoint (func, slow)              +0.014 ns   -0.020 ns   +0.109 ns   +0.023 ns
Hold, 100 worst endpoints, largest              +0.083 ns   +0.128 ns   +0.117 ns   +0.161 ns
Load ratio, nets loaded at sign-off, lowest     none        none        0.677       0.770
==============================================  ==========  ==========  ==========  ==========

The margins are given in the following table: those of release 2.1, those that release 2.2 was
laid out with, and those that I4's comparison gives by the rule for the next layout.

==============  ===========  ===========  ===========  ==============================================
Margin          Release 2.1  Release 2.2  By I4's      Source of release 2.2's value
                                          comparison
==============  ===========  ===========  ===========  ==============================================
Setup slack     0.24 ns      0.12 ns      0.28 ns      I1's largest optimism on near endpoints,
                                                       +0.068 ns at the clock tree step, plus the
                                                       guard of 0.05 ns
Hold slack      0.15 ns      0.15 ns      0.15 ns      unchanged: I1's estimate read its worst fast
                                                       hold pin 0.006 ns below sign-off
Capacitance     24%          34%          28%          H3's lowest load ratio of a net loaded at
                                                       sign-off, 0.713 (28.7% of a limit), plus 5
                                                       points, which release 2.1 deferred
Slew            20%          20%          25%          unchanged (H1's 0.811): the worst data net
                                                       read 0.96 ns at sign-off on run H
==============  ===========  ===========  ===========  ==============================================

On I4 the setup margin in use does not cover the clock tree step's optimism on near endpoints by
the rule (+0.227 ns at ``u_core.u_port_c.u_copy.final_byte``, which asks 0.28 ns), although
sign-off's worst setup slack is +0.682 ns at the slow corner and the global-route step's optimism
(+0.065 ns) stays under it: the clock tree repair met 0.12 ns on an estimate that the global-route
repair read again. The next layout takes 0.28 ns, 28% and 25% by the rule.

Release 2.3 is laid out with 0.28 ns, 0.15 ns, 28% and 25% (run J, run record "Release 2.3"). Its
comparison (``runs/repair-margins-2.3.txt``) reads +0.256 ns of setup optimism on near endpoints at
the clock tree step (at ``u_core.u_port_c.u_copy.end_zone``), which asks 0.31 ns by the rule, +0.054
ns on global routes and +0.145 ns of hold optimism on global routes, under the hold margin. It
matches no net that sign-off loads to half its limit, so the capacitance and slew margins are not
measured on it, and the worst data net reads 0.850 ns at sign-off. Sign-off's worst setup slack is
+0.681 ns at the slow corner. The next layout takes 0.31 ns, 0.15 ns, 28% and 25% by the rule.

The repair cells of release 1.0.1 (run D, ``make repair-cells``) are given in the following
table, against 688,148 um2 of standard cells without taps, fill and antenna diodes. Most of the
rebuffer cells date from before the clock tree: 1,066 after the floorplan's repair and 5,289
after placement, of which the clock tree repair left 4,988.

============================  =====  ==========  ==============
Cells                         Count  Area um2    Share of area
============================  =====  ==========  ==============
Rebuffer                      4,988  34,743.9    5.05%
Fanout                        487    3,692.3     0.54%
Slew                          255    3,129.8     0.45%
Capacitance                   20     156.0       0.02%
All repair buffers            5,750  41,722.1    6.06%
Hold cells                    577    6,646.1     0.97%
============================  =====  ==========  ==============

The repair can weigh power only against a simulated test of the ports or against random inputs
(redbox tools, section 5). It takes no table of pin activities such as sign-off's workload activity,
and its power recovery gives slack to area and power without activity, so power is not priced
from the workload in the repair steps.

11.7 Design rules
-----------------

Every data net is held to a slew of 1.0 ns or less at every corner, in both modes. The standard
cells' Liberty tables allow 2.5 ns, and until release 2.0 no tighter rule applied: run G has a
601 um engine net driven by an ``xnor2_1`` (the path ending at ``u_core.u_engine.mask_seen_a[2]``)
with 1.9 ns of slew and 1.8 ns of delay. Sign-off has no crosstalk analysis, and a long, slow,
weakly driven net is the one that it cannot judge, since a neighbour that switches beside a slow
edge moves it most. The limit of 1.0 ns is about 12% of the CORE_CLK period and the SRAM views'
default limit; the SRAM inputs are held to 0.595 ns by their own views already.

The rule is set on the design, ``set_max_transition 1.0 [current_design]``, in the constraints
of both modes, so that the repair steps and sign-off read the same limit, and the sign-off
configuration of ``redbox`` sets ``max_slew_ns = 1.0`` under ``[timing]``, so that sign-off's
constraint check requires it. The repair steps keep a slew margin under it (section 11.6).

What the rule leaves out:

* the board side of the output pads: each output pad's pad pin and its bond pad (a cover cell on
  the same net, with no wire between them) carry the slew of the 10 pF board load, about 1.3 ns at
  the fast corner and 2.8 ns at the slow one. The pad pins are listed under ``[[timing.macro_pin]]``
  in the sign-off configuration, so that sign-off does not judge their slew. Sign-off refuses the
  bond pads there ("matches no macro or pad pin") and judges them against the limit, so its slew
  items stay open in a pending row whose reason starts with "tool:", and the project's
  ``make slew-check`` stands in for them: it times the routed layout with sign-off's parasitics in
  both modes at every corner and fails on any pin over 1.0 ns other than the pins on an output
  port's net and the ports;
* the input ports, which read about 0.4 ns from the board's driver;
* fanout, which stays at the library's limit of 8, and capacitance, which stays at Liberty's
  limits; sign-off holds both already.

Sign-off's electrical check with these constraints on release 2.0's routed layout, before the
layout of release 2.1, is given in the run record "Release 2.1".

11.8 Estimates fitted to the extraction
---------------------------------------

The repair steps judge wires by estimates: the resistance and capacitance per micron of each
routing layer and the resistance of each via, times the wires that placement or global routing
foresees. Until release 2.0 the flow and the project's timing scripts used the platform's stock
values, which were never fitted to sign-off's extraction. The values are now fitted by
``scripts/fit_rc.py`` to sign-off's extraction of release 2.0's routed layout (run G): for every
routed net of 20 um or more, the routed DEF's wire length on each layer and its vias on each via
layer against the SPEF's total capacitance (ground and coupling) and the sum of its resistors,
by least squares in which every net's relative error counts alike, with no value below zero.
Sign-off extracts once and scales capacitance by 1.12 for its slow corner and 0.88 for its fast
one, so the fit gives one set of values for each corner, and each set goes to that corner's scenes
in both modes. The router starts at Metal2, so Metal1 takes Metal2's values.

The values stand in ``flow/layer_rc.tcl``, which names its generator. The flow reads them through
its platform's ``setRC.tcl`` (the flow runs on a folder of links to the installed platform, whose
``setRC.tcl`` reads the fitted file), and ``make repair-compare``, the project's timing scripts
and the ECO scripts read the same file. The fit and its residuals are kept in
``runs/fit-rc-2.0.txt``.

The fit is judged on the layout of release 2.1, not on the one that it was fitted on, from the
flow's own global-route estimate of each net after the global-route repairs (written by the flow
as ``5_1_grt_net_caps.tsv``), against sign-off's extraction at the slow and at the fast corner
(``make fit-check``). The targets are: for signal nets of more than 100 um, the estimate within
5% of the extracted capacitance in the median and within 20% for 90% of the nets; and a load
ratio of 0.9 or more on the nets that sign-off loads to half their limit or more. The nets outside
20% are listed with their cause.

The fit's figures are given in the following table: on release 2.0's layout (run G, the layout
that the values were fitted on, from the global routes of its flow, estimated again with the stock
and with the fitted values), and on the layout of release 2.1 (H3), from the flow's own estimate
after its global-route repairs. Signal nets of more than 100 um are counted; the ratio is estimate
over sign-off's extraction.

============================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                        G, stock,   G, stock,   G, fitted,  G, fitted,  H3,         H3,
                                              slow        fast        slow        fast        slow        fast
============================================  ==========  ==========  ==========  ==========  ==========  ==========
Nets over 100 um                              4,447       4,447       4,447       4,447       4,535       4,535
Median ratio (target within 5% of 1)          0.805       1.024       0.969       0.969       0.994       0.994
Within 20% (target 90%)                       44.4%       51.2%       60.6%       60.6%       62.4%       62.4%
10% and 90% of the ratio                      0.56, 1.13  0.72, 1.43  0.72, 1.30  0.72, 1.30  0.74, 1.31  0.74, 1.31
Nets loaded to half their limit at sign-off   229         54          229         54          1           none
Lowest load ratio (target 0.9)                0.373       0.474       0.571       0.573       0.667       none
============================================  ==========  ==========  ==========  ==========  ==========  ==========

The fitted values meet the median at both corners, where the stock values read the median net
19.5% low at the slow corner, and they read both corners alike, since each corner has its own set.
They do not meet the share within 20% (62.4% against 90%) nor the load ratio (0.667 on the one
loaded net of H3, ``net12873``, 100.7 fF against 150.9 fF). The nets outside 20% on H3, 1,706 of
4,535, are listed with their cause by ``make fit-check`` (``runs/fit-check-2.1.txt``): 771 crowded
wires, whose extracted capacitance per micron lies above their layers' mean by the coupling to
neighbours on both sides; 650 lone wires, below it; and 285 whose global route differs from the
detailed route in length or layers by more than 15% (273 longer, 12 shorter). The first two
are the cause of the miss: on run G, the extracted capacitance per micron of nets of more than
100 um routed 90% on one layer spans 0.08 to 0.26 fF/um on Metal3 and Metal5 alike, by the
neighbours around each wire, and no value per layer can follow that; the median per micron does
not change with length (0.14 to 0.16 fF/um from 20 um to over 1,000 um). The nets that sign-off
loads to half their limit are selected by their high extraction, so the lowest ratio among them
falls with the estimate's scatter whatever the values. Three other fits were judged on run G's
global routes and none reached the targets: weighting each femtofarad alike in place of each
net's relative error (median 1.079, 57.5% within 20%, lowest load ratio 0.671), fitting only the
nets of 100 um or more (0.998, 59.0%, 0.579), and the flow's own estimate from sign-off's
extraction rules in place of fitted values (0.905 slow and 1.152 fast, since those rules hold one
corner; 76.8% and 61.2% within 20%; 0.483 and 0.790). An estimate that reads each net's
neighbours would be needed; the installed flow's estimates take one value per layer. The targets
stay open.

The flow's final report read 1.6 to 1.9 pF on each port net, where sign-off reads about 0.24 pF.
The 48 signal port nets join a pad's pad pin to its bond pad and carry no wire; the flow's
extraction gave each of them the capacitance of the two pin shapes, which sign-off's extraction
leaves out, since its parasitics hold only nets with wires (the same 38,524 nets on run G's
layout). The final report now writes its parasitics for the nets with wires alone, and times the
port nets with their pin capacitance, as sign-off does: on the layout of release 2.1 it reads
0.19 to 0.24 pF on the port nets (``core_clk`` and ``rmii_c_ref_clk`` at either corner), against
sign-off's about 0.24 pF, where release 2.0's read 1.88 pF on ``rmii_c_ref_clk``.

11.9 Repair buffers by step
---------------------------

Every repair buffer and hold cell of a layout is traced by ``make repair-trace``
(``scripts/repair_trace.py``) to the step that inserted it. The flow writes a DEF beside each stage
database; a cell is taken as inserted by the first stage from which the same instance name drives
the same net name in every later stage, so that a name that one step frees and a later step gives
to a new cell is told apart by its net. The timing-driven placer removes every buffer before it
starts (its log line RSZ-0026, whose count the trace checks against the buffers standing before
it), so every buffer after that step is counted as its own. For each cell the trace gives the worst
setup slack (slow corner) and hold slack (fast corner) of the paths through its output, the largest
slew on the net that it drives and that net's load, timed by OpenSTA on sign-off's extraction with
the project's constraints in both modes. Cells whose master changed between two stages under the
same name and output net are counted as sized by that step.

On release 2.1 (run H, ``runs/repair-trace-2.1.txt``) the 6,651 repair buffers and 600 hold cells
came from these steps:

=====================================  ===========  ==========  =====================================
Step                                   Buffers      Hold cells  Setup slack at sign-off
=====================================  ===========  ==========  =====================================
Floorplan repair                       281          none        1.146 ns or more, every one
Global placement (its virtual repair)  4,732        none        1.146 ns or more, every one
Placement repair (design rules)        729          none        0.639 ns or more, 727 over 1 ns
Clock tree repair                      525          540         0.655 ns or more, 521 over 1 ns
Global-route repair                    384          60          0.640 ns or more, 377 over 1 ns
Routed repair                          none         none
=====================================  ===========  ==========  =====================================

The floorplan's repair, asked only to unbuffer, size up and swap, inserted 1,068 buffers (inverter
pairs among them), sized 254 cells (6 up, 248 down) and removed 815 of synthesis' buffers; its 281 inverter pairs
stood at sign-off, since the placer removes only buffers. The placer kept the buffers of its own
virtual repair. No step that the plan's margins govern inserted those 5,013 cells, and all of
them lie on paths with more than 1 ns of setup slack at sign-off.

From release 2.2 each step repairs what the plan gives it, with its reason beside its setting in
the flow:

=====================  ==========================================================================
Step                   Repair
=====================  ==========================================================================
Floorplan              none: synthesis' buffers are removed (``REMOVE_ABC_BUFFERS``)
Global placement       nets weighed by its virtual repair, none of it kept (``GPL_KEEP_OVERFLOW``
                       of 0)
Placement              design rules only: slew, capacitance and fanout, at the slew and
                       capacitance margins of section 11.6
Clock tree             setup and hold, in both modes at both corners, with the trees' latencies,
                       at the setup and hold margins; the first setup buffering and the first hold
                       cells of the flow
Global routes          design rules with ``scan_en`` and ``test_mode`` free; setup and hold; design
                       rules again, since the timing repair keeps no slew margin; then the recovery
Detailed routes        none
=====================  ==========================================================================

The recovery (``flow/recover.tcl``) runs after the global-route repairs. It gives the setup slack
above the setup margin back as area: it removes buffers and sizes cells down, and keeps the hold
margin (the repair's own power recovery, ``repair_timing -recover_power``, with pin swaps and logic rebuilding off, under the
project's holds). It never changes a cell on the clock network, on a net whose global route is
longer than 100 um, on a net into an SRAM input, or on the trees behind ``scan_en`` and
``test_mode``: those cells are held while it runs. Every net that it changes is then judged with
``scan_en`` and ``test_mode`` free in both modes at both corners, and must keep its slew and load
under its limits times 0.713, the lowest ratio of estimated to extracted load on a net loaded at
sign-off that the repair comparison has shown with the fitted wire values (H3, global routes), and
its fanout within the limit; a round that breaks this on any net is taken back whole and run again
with that net's cells held, at most three times. Long nets are held because a link with
nanoseconds of setup slack is held only by the design rules: recovered down to the margins in use
it would read about 8% over the 1.0 ns rule at a load ratio of 0.74, and nothing repairs the layout
after detailed routing.

The layout of release 2.2 (run I) carries 5,917 repair buffers and 598 hold cells, traced by
step in the following table against run H (``runs/repair-trace-2.2.txt``).

=====================================  ====================  ====================
Step                                   Run H: buffers, hold  Run I: buffers, hold
=====================================  ====================  ====================
Floorplan repair                       281, none             none, none
Global placement (its virtual repair)  4,732, none           none, none
Placement repair (design rules)        729, none             4,324, none
Clock tree repair                      525, 540              1,306, 522
Global-route repairs and recovery      384, 60               287, 76
Routed repair                          none, none            none, none
All steps                              6,651, 600            5,917, 598
Area, repair buffers and hold cells    50,814 and 7,410 um2  49,112 and 7,648 um2
=====================================  ====================  ====================

The recovery of run I held the cells on 13,025 nets (1,432 of the clock network, 7,986 over
100 um, 2,372 into SRAMs and 1,235 of the two constant trees), removed 21 buffers and sized 56
cells (45 down), and its one round kept all 124 nets that it changed within 71% of their limits.
With the ratio set to 0.05 on a trial layout's global routes, the same check took the first round
back (215 of 221 changed nets over) and kept nothing in the second.

The placement repair now builds the fanout trees that the placer's virtual repair had built, and
the clock tree repair rebuilds some of them for setup as before. The target of at most 4,000
repair buffers is not met. Liberty's fanout limit of 8 alone asks for 3,080 buffers on the 627
nets of the placed netlist that drive more than eight loads, counted before any repair as
``ceil((F - 8) / 7)`` for a net of F loads, clock nets and tie cells' nets left out: the scan
enable's 6,555 loads ask for 936 of them and the reset nets that the clocks and resets unit drives for 822. Three
attempts at the count besides the plan's own flow were judged on trial layouts (run record
"Release 2.2", section 3), and none came closer:

===============================================================  =========================  ==================
Attempt                                                          Repair buffers             Layout
===============================================================  =========================  ==================
The plan's flow: no floorplan repair, no virtual repair kept,    5,973 routed               I1
global-route repairs and recovery in the flow's hook
Timing repairs that remove no buffer, so that the placement's    6,787 on global routes     trial at global
trees stand (``SKIP_BUFFER_REMOVAL``)                                                       route
Drivers sized up ahead of buffering where that meets the slew    4,887 at placement,        trials at global
target at placement                                              6,186 (6,451 with the      route
                                                                 above) on global routes
The clock tree repair on failing paths alone (``-few_cells``),   7,011 on global routes     trial at global
so that it sizes and rebuffers nothing that met                                             route
===============================================================  =========================  ==================

Without buffer removal the trees that placement built for ``scan_en`` and the resets were
buffered again on global routes (603 and 220 more on the two largest), where the clock tree
repair's rebuffering had replaced them once; sizing the drivers saved 398 buffers at placement
and lost them to the same repairs later; the clock tree repair on failing paths alone left four
endpoints at -1.444 ns, and the global-route repair then buffered more. The lowest count on a
layout that passed every check is run I's, 5,917 (I3, which failed the SRAM clock lead, had
5,801); what limits it is the fanout floor above with the trees' routing, and the long links
between the units and the SRAMs, whose weak drivers need a buffer for the slew rule.

Release 2.3 is laid out on its own netlist with the larger margins of section 11.6 (0.28 ns of
setup, 28% of capacitance and 25% of slew against 0.12 ns, 34% and 20%), and has 6,290 repair
buffers and 667 hold cells (run J, ``make repair-cells``). On the same netlist with release 2.2's
margins (layout J1) the repair placed 656 fewer cells (run record "Release 2.3").

=================
12 Functional ECO
=================

A change of a few gates can be made as a functional ECO on the routed database, with every other
cell in place, where a new layout would move the whole design. The flow below is the block's ECO
flow. It served release 1.2, which was made on the routed database of release 1.1 (run E, run
record "Release 1.1"), and releases 2.0 and 2.3 are new layouts instead, because their changes
are state in several units: pipeline state in three units for 2.0, and for 2.3 the reset state and
sequence of the four MACs and the counting of three counters. Release 1.2 changed the three constants given in the following table. Every latency, the
throughput, the buffers and their drop policies, the ports, the nine SRAMs, ``STAT_COUNTERS`` = 9,
the outline, the pad ring, the six clocks and the modes ``func`` and ``shift`` stay as they are.

======================  ==================  ===========  ===========  ============
Unit                    Constant            Release 1.1  Release 1.2  Bits changed
======================  ==================  ===========  ===========  ============
``port_c_parser``       ``MAXIMUM_BYTES``   1,518        1,522        4 to 2
``ring_parser``         ``INDEX_TOO_LONG``  1,524        1,528        3 and 2
``config_registers``    ``ID_VALUE``        0x52420100   0x52420101   0
======================  ==================  ===========  ===========  ============

12.1 Flow
---------

An ECO is given as a patch of ``rtl/`` (``ECO_PATCH``). The patch is applied to a copy of the RTL
in the build folder (``make eco-sources``), and the patched RTL is synthesized with the main
line's script and settings (``make eco-synth``). The start is the routed database that ``make
finish`` builds from the committed files. Release 1.2 kept release 1.1's RTL and testbench in
``rtl/`` and ``tb/`` and applied its patches of both to copies.

The changed logic is found by comparing the fan-in cones of that netlist with those of the routed
netlist of release 1.1 (``make eco-diff``). Registers, clock gates, SRAMs, pads and ports keep
their names in both, while the names of gates differ. Both netlists are therefore built into one
and-inverter graph over the outputs of the named cells and the input ports, and ABC's fraiging
proves which nets of the two compute the same function. An endpoint (the data input of a register,
the enable of a clock gate, an input of an SRAM or a pad, an output port) has changed when the net
that drives it in the new netlist has no equal in the routed one. The scan pins that the layout
added are not compared. The new cone of each changed endpoint is copied from the new netlist down
to the first nets that the routed netlist already has. Where several routed nets are equal, the one
that a logic gate drives is taken, unless its driver already has the library's fanout limit of
eight loads. The routed gates that then drive nothing are dead. The diff lists the endpoints that
move, the gates added with their connections and the gates removed.

A script on the routed database (``make eco-layout``) then places the new gates and patches the
database. A first pass writes the placement plan. Each new gate takes the nearest free span of
sites inside its unit's placement region (section 10.7) to the mean position of the cells that it
connects to. Free spans are those held by fill cells and by the dead gates. The patch then removes
the dead gates and the fill cells that give way, inserts the new gates at their planned sites with
every other cell in place, moves the endpoints, reroutes only the nets whose pins changed, fills
the gaps that are left and writes the database, the DEF, the netlist and the GDS. The seal ring
and the metal fill follow as in the release. The layout runs at a fixed four threads, so that it
repeats exactly.

A metal-only ECO is not possible, because the layout holds no spare cells (RedBox Design Review,
finding P3). The base layers therefore change where the new cells are placed.

12.2 Targets
------------

The ECO's targets are given in the following table. The cells of release 1.1's routed database are
its start cells.

=================================  ===============================================================
Target                             Limit
=================================  ===============================================================
Logic cells removed                at most twice the gates removed in the diff
Logic cells added                  at most twice the gates added in the diff
Start cells moved                  none
Kept by sign-off's frozen check    ports, pins and pin order, outline, clock tree, placement
                                   except the cells on the except list, and the TopMetal1 and
                                   TopMetal2 layers with their vias
=================================  ===============================================================

Logic cells are counted without fill, decap and antenna cells by the project's ECO count check
(``make eco-count``), which runs in ``make signoff`` and fails when a count is over its target.
Sign-off's own ``cells_added``, ``cells_removed`` and ``nets_rerouted`` are reported beside them.

An ECO is signed off with a configuration of its own whose ``[frozen]`` table starts from the
routed DEF of the start layout (``redbox-eco1`` for release 1.2, at its release commit). The frozen
check keeps the placement of every start cell except those on its except list. The list is written from the diff before the layout is
changed and names each dead gate by instance. It holds no flop and no clock tree cell. The fill
cells that give way to a new gate are named in the placement plan and not in the list, because
the frozen placement check does not count fill cells and fails on a name that matches no change.
``make eco-except ECO_CONFIG=...`` checks that a configuration's list is the one that the build's
diff and plan give, and release 1.2's ``make signoff`` checked its committed diff and plan too.

12.3 Diff
---------

The figures of release 1.2's diff are given in the following table, from the diff committed with
that release.

===================  =====  ============  ============  ============  ===============
Figure               Total  Port A        Port B        Port C        Configuration
===================  =====  ============  ============  ============  ===============
Endpoints moved      20     7             7             5             1
Gates added          74     28            31            7             8
Gates removed        34     11            9             5             8
===================  =====  ============  ============  ============  ===============

One more gate removed, a repair buffer of the routed netlist, belongs to no unit. The patch
placed the 74 gates on the sites of 94 fill cells and of dead gates, and rerouted the 208 nets
whose pins changed. In run F, the closing run of release 1.2 (run record "Release 1.2"), the
project's ECO count read 74 logic cells added and 34 removed, none moved, against targets of 148
and 68, and sign-off's frozen check read ``cells_added`` 74, ``cells_removed`` 34,
``cells_moved`` 0 and ``nets_rerouted`` 264. Sign-off counts more nets than the patch rerouted,
since the router also moved wires of neighbouring nets. The changed
endpoints are the registers that take the length checks (the parser's ``skip``, the ring buffer
manager's ``byte_valid``, ``frame_good``, ``frame_fail`` and ``local_deliver``, the requester's
``is_probe`` and the statistics event of counter 1 in ports A and B, and port C's
``link_frame_good``, ``cfg_rx_good`` and three statistics events) and bit 0 of the configuration
reply's data register, which takes the ID.

=========================
13 Figures to be measured
=========================

The figures that come from runs not yet made are listed in the following table. Each replaces
its estimate above when its run has been recorded. Run G is the closing run of release 2.0 (run
record "Release 2.0").

=======================================  ==================  ==========================================
Figure                                   Estimate or target  Measured
=======================================  ==================  ==========================================
Cells, ring port A                       5,600               5,742 (first placement run); 5,180 in release 2.0
Cells, ring port B                       5,600               5,689 (first placement run); 5,186 in release 2.0
Cells, port C                            5,800               6,868 (first placement run); 5,394 in release 2.0
Cells, engine                            5,000               2,488 (first placement run); 2,492 in release 2.0
Cells, configuration                     8,600 at 12         8,194 at 9 (first placement run); 8,123 in release 2.0
Cells, clocks and resets                 400                 69, and 1,698 at the SRAM pins
Cell area with scan flops                0.69 mm2            0.650 mm2 placed (first placement run)
Flops and scan chain length              none                6,086 flops, chains of 1,521 and 1,522 (run G)
Core and die outline                     2,340 x 1,600 um    2,245.92 x 1,602.72 um core, 6,883,663 um2 die, frozen (section 10.1)
Utilization                              54%                 53.7% (first placement run and run G)
CORE_CLK flops behind a gate             85% or more         98.3%, every enable met (closing run and run G)
Insertion delays, skews, trunk arrivals  section 10.5        CORE_CLK 1.95 to 2.40 ns, skew 0.453 ns (run G)
REFCLK_C tree at the slow corner         1.0 to 1.8 ns       1.149 to 1.162 ns (run G)
SRAM read slack                          0.78 ns             0.678 ns, link_out, slow corner (closing run)
Hold buffer area                         below 8%            0.73% (run G)
Static IR drop per rail                  3% or less          0.20% VDD, 0.19% VSS (run G)
Decided frames per ms, workload          446.4 or more       446.4, HSR and PRP, half of the frames tagged (release 2.0)
Murphi models, states and run time       under 5 minutes     1.0 and 3.0 million states, 6 and 85 s
ECO logic cells removed and added        section 12.2        34 and 74, targets 68 and 148 (run F)
=======================================  ==================  ==========================================
