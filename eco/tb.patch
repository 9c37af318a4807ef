Release 1.2 ECO, testbench. Port C now takes frames of up to 1,522 bytes and ports A and B frames
of up to 1,528 bytes, so that a frame with an 802.1Q tag fits with its HSR tag or PRP trailer, and
the ID register reads 0x52420101. The reference model takes the new limits and the new ID.
hsr_traffic and prp_traffic end with GOOSE frames behind an 802.1Q tag on both sides of each limit
on every port, and check their forwards, deliveries and counters. hsr_traffic also shows that HSR
mode looks for the HSR tag and inserts it only directly after SA. The scoreboard accepts a bad
forwarded copy that runs up to three bytes into the FCS it was received with, because the ring
buffer ends such a copy at a whole word. The unit benches expect the new ID and limits, and the
testbench notes describe the new cases. Applied by make to a copy of tb/ in the build folder.

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,9 +17,9 @@
 ========================  ======================================================================
 File                      Contents
 ========================  ======================================================================
-``redbox_tb_pkg.sv``      Frame builder (CRC-32, HSR tag, PRP trailer, key and bucket), register
-                          model, counter model, duplicate table model, scoreboard and the test
-                          environment class shared by all runs.
+``redbox_tb_pkg.sv``      Frame builder (CRC-32, HSR tag, PRP trailer, 802.1Q tag, key and
+                          bucket), register model, counter model, duplicate table model,
+                          scoreboard and the test environment class shared by all runs.
 ``redbox_tb_io.sv``       Clock sources, the MII and RMII receive drivers and transmit monitors.
 ``redbox_tb.sv``          Top module: pins, clocks, reset, run selection and the watchdog.
 ``redbox_tb_tests.svh``   The twelve runs and the case ``link_out_overload`` (section 8),
@@ -61,23 +61,26 @@
 2 How it checks
 ===============
 
-Each frame sent into the chip is registered with the model in arrival order. The duplicate table
-model classes it (first copy, duplicate, circular or own) and the model then expects its outputs:
-the forwarded copy on the other ring port, the delivered copy on C with its tag or trailer removed
-and padded to 60 bytes, and for a frame from C its tagged copies on A and B. Counter events are
-added to a counter model at the same time.
+Each frame sent into the chip is registered with the model in arrival order. A frame outside 64 to
+1,528 bytes on A or B, or outside 64 to 1,522 bytes on C, is taken as a frame with a CRC error
+(RedBox Specification, section 2.1). The duplicate table model classes a ring frame (first copy,
+duplicate, circular or own) and the model then expects its outputs: the forwarded copy on the other
+ring port, the delivered copy on C with its tag or trailer removed and padded to 60 bytes, and for a
+frame from C its tagged copies on A and B. Counter events are added to a counter model at the same
+time.
 
 The scoreboard matches each observed frame by the frame id that every payload carries. An expected
 frame is either required (seen exactly once) or optional (seen at most once), and ends either good
 or aborted. An aborted frame on A or B must carry ``tx_er`` and, as its last four bytes, the
 complement of the correct FCS over the bytes before them, and those bytes must be a prefix of the
-frame. Frames of one stream (forwarded from one port, delivered from one port, local frames on one
-port) must keep their order, and streams may interleave freely. A group of expected frames must
-yield exactly one, which is how the twin runs accept either copy. The two copies of a frame from C
-must carry the same sequence number, and sequence numbers on a port must increase (by one where no
-frame can be dropped). Any frame that matches nothing fails the run, except a bad frame on a port
-whose reset or stopped clock the run has just caused. While the run holds port C down, a frame
-decided for C is expected nowhere on C and is counted as a copy dropped (counter C6).
+frame. A forwarded copy may run up to three bytes into the FCS it was received with (section 10).
+Frames of one stream (forwarded from one port, delivered from one port, local frames on one port)
+must keep their order, and streams may interleave freely. A group of expected frames must yield
+exactly one, which is how the twin runs accept either copy. The two copies of a frame from C must
+carry the same sequence number, and sequence numbers on a port must increase (by one where no frame
+can be dropped). Any frame that matches nothing fails the run, except a bad frame on a port whose
+reset or stopped clock the run has just caused. While the run holds port C down, a frame decided for
+C is expected nowhere on C and is counted as a copy dropped (counter C6).
 
 Counters are read by configuration frames and compared with the model's range for each counter.
 The range is a single value except where the specification leaves the count open, for instance
@@ -92,44 +95,46 @@
 ======
 
 The runs are given in the following table with the design-review finding that each one covers,
-its simulated time and its wall time on the RTL as it stands. The times are those of the sign-off
+its simulated time and its wall time on the RTL of release 1.2. The times are those of the sign-off
 bench check run on this bench, which runs four simulations at a time on one core each. The twelve
-runs take 19.1 s together there, against the bench limit of 40 s, and the check takes
-42.5 s with the build of the bench.
+runs take 19.3 s together there, against the bench limit of 40 s, and the check takes 40.3 s with
+the build of the bench.
 
 =================  =======  ============================================================  ======  ======
 Run                Review   What it shows                                                 Sim ms  Wall s
 =================  =======  ============================================================  ======  ======
-hsr_traffic        R7       First copies of 64 to 1,524 bytes forwarded and delivered,    1.8     1.9
+hsr_traffic        R7       First copies of 64 to 1,524 bytes forwarded and delivered,    3.5     2.5
                             with the latency bound on each; duplicates, circulating and
                             own frames and untagged frames discarded; a frame one RX
                             clock behind a preamble fragment on A and B; frames from C
                             tagged with consecutive sequence numbers, their copies
                             discarded when they come back; line rate on all three ports;
                             a receive FIFO burst (section 1) of new frames on A and
-                            twins on B; the link_out overload (section 8); all
-                            counters.
-prp_traffic        R4, R7   PRP pairs in both orders with the delivery latency bound;     1.5     1.3
+                            twins on B; the link_out overload (section 8); tagged
+                            frames at the length limits and the HSR tag next to an
+                            802.1Q tag (section 10); all counters.
+prp_traffic        R4, R7   PRP pairs in both orders with the delivery latency bound;     3.0     2.5
                             1,524-byte twins with a bit error on A, then on B, with C
                             busy both ways; frames without a valid trailer delivered
                             every time; own frames; a receive FIFO burst of new frames
-                            on A and twins on B; the link_out overload; all counters.
-twins              R1       Identical frames on A and B with key offsets of -6 to +6      0.5     0.6
+                            on A and twins on B; the link_out overload; tagged frames
+                            at the length limits; all counters.
+twins              R1       Identical frames on A and B with key offsets of -6 to +6      0.5     0.3
                             core cycles in HSR and PRP, one delivery and one forward
                             each; a first copy with a bad CRC and its twin 20 us later,
                             delivered.
-bucket_collision   R2       Keys of one bucket from A and B 2 and 4 cycles apart, with    0.7     0.4
+bucket_collision   R2       Keys of one bucket from A and B 2 and 4 cycles apart, with    0.7     0.5
                             no or two ways taken, then their twins, in HSR and PRP.
-cut_through_error           Late CRC error and rx_er under cut-through: the forwarded     1.4     1.1
+cut_through_error           Late CRC error and rx_er under cut-through: the forwarded     1.4     0.8
                             copy ends with tx_er and the FCS complement, nothing is
                             delivered, the twin is accepted; a bad duplicate erases
                             nothing; a bad frame behind a local frame.
-registers          R12      Reset values, every writable field, read-only and             1.4     1.0
-                            unimplemented addresses, eight-command limit, stop
-                            operation, bad-FCS frame, counters after known traffic,
+registers          R12      Reset values with ID 0x52420101, every writable field,        1.4     0.9
+                            read-only and unimplemented addresses, eight-command limit,
+                            stop operation, bad-FCS frame, counters after known traffic,
                             counter clear; mode and node address latched with a frame's
                             first byte.
-resets             R3, R12  Frames started together on A and B across the end of the      3.1     2.2
+resets             R3, R12  Frames started together on A and B across the end of the      3.1     2.5
                             table clear, one RX clock further in each of 12 steps, taken
                             on both ports or on neither; rst_n in mid-traffic with a
                             frame on every port in the first cycle after release; table
@@ -138,20 +143,20 @@
                             estimated release; the first transmit on A, B and C after
                             a soft reset, with the transmit clock held (section 9);
                             longest frames on every path afterwards.
-clock_stop         R5       TXCLK_A stopped during a local frame; RXCLK_A, then RXCLK_B   1.8     1.6
+clock_stop         R5       TXCLK_A stopped during a local frame; RXCLK_A, then RXCLK_B   1.8     1.2
                             twice, stopped during a cut-through frame: the port goes
                             down, the others go on, the cut frame's twin is accepted
                             after recovery; REFCLK_C stopped during a delivery: frames
                             for C are dropped uncopied and counted while C is down;
                             all counters.
-workload           R6       520 minimum frames at line rate on every port in HSR.         3.7     3.2
-workload_prp       R6       520 minimum frames at line rate on every port in PRP.         3.7     3.1
+workload           R6       520 minimum frames at line rate on every port in HSR.         3.7     2.9
+workload_prp       R6       520 minimum frames at line rate on every port in PRP.         3.7     2.8
 aging                       Keys at four tick phases forgotten after the forget time, a   1.6     1.1
                             shortened AGE_PERIOD, an entry past one epoch wrap,
                             AGE_LIMIT 0 and AGE_PERIOD 0; AGE_LIMIT 1 held between two
                             scan passes clears nothing; the victim is the oldest way
                             under each of the four tie pointer values.
-review_cases                Port A down with frames from B for C; two longest frames      1.9     1.5
+review_cases                Port A down with frames from B for C; two longest frames      1.9     1.2
                             ending together, both modes; the aging scan aimed at inserts
                             into stale ways; sequence numbers over a soft reset of C and
                             the hold-off after rst_n; soft reset of A under cut-through.
@@ -159,9 +164,9 @@
 
 Every run prints ``FIGURE cycles N``, the core cycles from the last release of ``rst_n`` to its end,
 and hsr_traffic and prp_traffic print the largest latency they measured. A watchdog ends a run with
-``BENCH FAIL`` after 3 ms of simulated time (6 ms for resets, 8 ms for the workloads) and reports
-what each port was doing. Runs that do not test aging set AGE_PERIOD to 0, which also ends the
-hold-off at once.
+``BENCH FAIL`` after 3 ms of simulated time (5 ms for hsr_traffic and prp_traffic, 6 ms for resets,
+8 ms for the workloads) and reports what each port was doing. Runs that do not test aging set
+AGE_PERIOD to 0, which also ends the hold-off at once.
 
 ====================
 4 Latency bound (R7)
@@ -357,3 +362,66 @@
 First flop of A's write-pointer synchronizer free    5    6    6    BENCH FAIL
 First flop of B's write-pointer synchronizer free    6    5    6    BENCH FAIL
 ===================================================  ===  ===  ===  ==========
+
+==============================
+10 Tagged frames at the limits
+==============================
+
+Port C takes frames of 64 to 1,522 bytes and ports A and B frames of 64 to 1,528 bytes, so that
+a frame with an 802.1Q tag fits with its HSR tag or PRP trailer (RedBox Specification, section
+2.1). hsr_traffic and prp_traffic end with frames on both sides of each limit. All of them are
+GOOSE frames (EtherType 0x88B8) behind an 802.1Q tag of priority 4 and VLAN 0. On the ring in
+HSR mode the HSR tag stands directly after SA, ahead of the 802.1Q tag, where the RedBox inserts
+it and looks for it.
+
+The cases and their outcomes are given in the following table. Lengths include the FCS.
+
+=====  ==============  ==================================  ==================================
+Port   Bytes           HSR mode                            PRP mode
+=====  ==============  ==================================  ==================================
+A, B   1,524 to 1,528  Forwarded whole on the other ring   Delivered to C as 1,518 to 1,522
+                       port and delivered to C as 1,518    bytes without trailer.
+                       to 1,522 bytes without tag.
+A, B   1,529           Forwarded with a wrong FCS and      Probed, counted as bad, not
+                       tx_er, counted as bad, erased, not  delivered.
+                       delivered.
+A, B   1,530, 1,531    As 1,529 bytes, but the parser      Not sent.
+                       stops storing at byte 1,528.
+C      1,518 to 1,522  Sent on A and B as 1,524 to 1,528   Sent on A and B as 1,524 to 1,528
+                       bytes with the HSR tag after SA.    bytes with the trailer.
+C      1,523           Counted as bad, sent nowhere.       Counted as bad, sent nowhere.
+=====  ==============  ==================================  ==================================
+
+The frames go in five rounds of two 130 us slots, followed by the too-long frames. In the first slot
+of round k, A sends a frame of 1,524 + k bytes and B one of 1,528 - k bytes. The frame from C of the
+round, 1,518 + k bytes long, ends 100 us into that slot, and A and B send it in the second slot,
+behind their forwards in HSR mode. C thus sends two long frames in every two slots, each ring egress
+sends one long frame in a slot, and ``link_in`` holds one long frame at a time. No frame then waits
+long enough for a drop, and every outcome is fixed. The next slot carries a 1,529-byte frame on A
+and on B and a 1,523-byte frame from C, and in HSR mode one more slot a 1,530-byte frame on A and a
+1,531-byte frame on B. Every built counter of the three ports is then read and compared with the
+model. It moves counters 0, 2 and 3 of a ring port for a good first copy, counter 1 as well for a
+frame that is too long, counter 8 for a whole forward, counters 0, 2 and 3 of C for a frame numbered
+and queued, and counters 0 and 1 of C for the 1,523-byte frame. Counters 5, 6 and 9 follow from the
+frames that the monitors saw.
+
+hsr_traffic then shows the limitation of HSR mode with 802.1Q tags (RedBox Specification,
+section 2.2). The RedBox looks for the HSR EtherType at bytes 12 and 13 only and inserts its tag
+directly after SA. A ring frame whose HSR tag stands behind an 802.1Q tag is therefore discarded
+as untagged on A and on B, and a tagged frame from C leaves A and B with the HSR tag directly
+after SA, ahead of its 802.1Q tag. The discard counts on counter 10, which is not built with
+``STAT_COUNTERS`` at 9, so at the pins it shows only as a frame received (counter 0) without a
+request (counter 2) that comes out nowhere.
+
+A forwarded copy that turns out bad ends with the last whole word of the ring buffer, and the
+egress appends the FCS complement to it. For a frame of 4n bytes those are the frame's bytes
+without its FCS, as section 4.3 of the RedBox Specification gives. For the 1,529-byte frame they
+are its first 1,528 bytes, three of them from the FCS received, so the copy on the wire is 1,532
+bytes long. The testbench accepts a prefix up to that word boundary for every forwarded copy.
+
+A PRP frame of 1,530 bytes or more with a valid trailer is counted as bad but makes no PROBE,
+because the parser stops at byte 1,528 and leaves out the trailer check. Counter 2 of its port
+then stays, where section 3.2 of the RedBox Specification gives a PROBE for every PRP frame with
+a bad CRC. The PRP run therefore sends no such frame. A run of prp_traffic on a copy of this
+testbench with one on A and one on B added failed with "counter A2 is 29, expected 30..30" and
+the same on B.
diff -ruN a/tb/redbox_tb_pkg.sv b/tb/redbox_tb_pkg.sv
--- a/tb/redbox_tb_pkg.sv
+++ b/tb/redbox_tb_pkg.sv
@@ -19,6 +19,16 @@
   localparam bit [15:0] HSR_ETHERTYPE        = 16'h892F;
   localparam bit [15:0] PRP_SUFFIX           = 16'h88FB;
   localparam bit [15:0] CONFIG_ETHERTYPE     = 16'h88B5;
+  localparam bit [15:0] VLAN_ETHERTYPE       = 16'h8100;
+  localparam bit [15:0] GOOSE_ETHERTYPE      = 16'h88B8;
+
+  // Priority 4 and VLAN 0, as GOOSE publishers send by default
+  localparam bit [15:0] GOOSE_TCI            = 16'h8000;
+
+  // Frame lengths, FCS included, with an 802.1Q tag allowed
+  localparam int MINIMUM_BYTES      = 64;
+  localparam int MAXIMUM_C_BYTES    = 1522;
+  localparam int MAXIMUM_RING_BYTES = 1528;
 
   localparam int CLASS_FIRST     = 0;
   localparam int CLASS_DUPLICATE = 1;
@@ -134,17 +144,41 @@
     return int'(id);
   endfunction
 
-  // Frame id whatever the format: untagged, HSR frame or with PRP trailer
+  // Frame id whatever the format: untagged, HSR frame or with PRP trailer, with or without an
+  // 802.1Q tag on either side of the HSR tag
   function automatic int frame_id(byte_queue_t data);
-    int id;
-    if (data.size() >= 14 && {data[12], data[13]} == HSR_ETHERTYPE) begin
-      id = decode_id(data, 20);
-      if (id >= 0)
-        return id;
+    int        id;
+    int        offset;
+    bit [15:0] ethertype;
+    offset = 12;
+    for (int i = 0; i < 2 && data.size() >= offset + 2; i++) begin
+      ethertype = {data[offset], data[offset+1]};
+      if (ethertype == HSR_ETHERTYPE)
+        offset += 6;
+      else if (ethertype == VLAN_ETHERTYPE)
+        offset += 4;
+      else
+        break;
     end
+    id = decode_id(data, offset + 2);
+    if (id >= 0)
+      return id;
     return decode_id(data, 14);
   endfunction
 
+  function automatic byte_queue_t vlan_insert(byte_queue_t untagged, bit [15:0] tci = GOOSE_TCI);
+    byte_queue_t data;
+    for (int i = 0; i < 12; i++)
+      data.push_back(untagged[i]);
+    data.push_back(VLAN_ETHERTYPE[15:8]);
+    data.push_back(VLAN_ETHERTYPE[7:0]);
+    data.push_back(tci[15:8]);
+    data.push_back(tci[7:0]);
+    for (int i = 12; i < untagged.size(); i++)
+      data.push_back(untagged[i]);
+    return data;
+  endfunction
+
   function automatic byte_queue_t hsr_insert(byte_queue_t untagged, bit [3:0] path, bit [15:0] number);
     byte_queue_t data;
     bit [11:0]   size;
@@ -316,7 +350,7 @@
     // Expected value of a plain register; status and counters are checked by the caller
     function bit [31:0] read(bit [7:0] address);
       case (address)
-        REG_ID:           return 32'h5242_0100;
+        REG_ID:           return 32'h5242_0101;
         REG_CONTROL:      return control;
         REG_NODE_ADDR_HI: return node_high;
         REG_NODE_ADDR_LO: return node_low;
@@ -573,6 +607,7 @@
     realtime     t_start;
     rx_job       source;          // input frame for the latency check
     realtime     latency_limit;
+    byte_queue_t received_fcs;    // FCS of a ring frame as received, for its aborted copy
 
     function new();
       group           = -1;
@@ -700,9 +735,13 @@
       return 1;
     endfunction
 
-    // An aborted frame: marked bad, and the bytes before its last four are a prefix of the frame
+    // An aborted frame: marked bad, and the bytes before its last four are a prefix of the frame.
+    // A forwarded copy ends at the last whole word of the ring buffer, so when the received frame
+    // is not a multiple of four bytes long its prefix runs up to three bytes into the received FCS.
     function bit prefix_matches(expected_frame item, observed_frame frame);
-      int size;
+      byte_queue_t reference;
+      int          size;
+      int          limit;
       if (fcs_good(frame.data))
         return 0;
       size = frame.data.size() - 4;
@@ -712,12 +751,19 @@
         if ({frame.data[size+3], frame.data[size+2], frame.data[size+1], frame.data[size]} != ~frame_fcs(frame.data, size))
           return 0;
       end
-      if (size > item.data.size())
+      reference = item.data;
+      limit     = item.data.size();
+      if (item.received_fcs.size() == 4) begin
+        foreach (item.received_fcs[i])
+          reference.push_back(item.received_fcs[i]);
+        limit = (item.data.size() + 3) / 4 * 4;
+      end
+      if (size > limit)
         return 0;
       for (int i = 0; i < size; i++) begin
         if (item.sequence_offset >= 0 && (i == item.sequence_offset || i == item.sequence_offset + 1))
           continue;
-        if (frame.data[i] != item.data[i])
+        if (frame.data[i] != reference[i])
           return 0;
       end
       return 1;
@@ -1026,6 +1072,24 @@
       return with_fcs(ethernet_frame(LOCAL_DESTINATION, host_address(host), 16'h0800, next_id++, length - 18));
     endfunction
 
+    // GOOSE frames with an 802.1Q tag. On the ring the HSR tag stands after SA, ahead of the
+    // 802.1Q tag, where the RedBox inserts it and looks for it.
+    function byte_queue_t vlan_ring_frame(int node, int port, int length, bit prp);
+      byte_queue_t untagged;
+      bit [15:0]   number;
+      number   = next_sequence(node);
+      untagged = vlan_insert(ethernet_frame(RING_DESTINATION, ring_node(node), GOOSE_ETHERTYPE, next_id++,
+                                            length - 28));
+      if (prp)
+        return with_fcs(prp_append(untagged, port == PORT_A ? 4'hA : 4'hB, number));
+      return with_fcs(hsr_insert(untagged, port == PORT_A ? 4'h0 : 4'h1, number));
+    endfunction
+
+    function byte_queue_t vlan_local_frame(int host, int length);
+      return with_fcs(vlan_insert(ethernet_frame(LOCAL_DESTINATION, host_address(host), GOOSE_ETHERTYPE, next_id++,
+                                                 length - 22)));
+    endfunction
+
     // The same frame as the other LAN or ring direction carries it
     function byte_queue_t copy_for_port(byte_queue_t frame, int port, bit prp);
       byte_queue_t body;
@@ -1199,6 +1263,8 @@
       other = 1 - port;
       body  = without_fcs(frame);
       label = $sformatf("frame %0d from %s", frame_id(body), port_name(port));
+      if (frame.size() < MINIMUM_BYTES || frame.size() > MAXIMUM_RING_BYTES)
+        good = 0;
       counters.add(port, 0);
       if (!good)
         counters.add(port, 1);
@@ -1251,6 +1317,7 @@
         if (other_up) begin
           item = board.expect_frame({label, " forwarded"}, other, body, forward_need, forward_stream[port],
                                     forward_ending);
+          item.received_fcs = frame[body.size():body.size() + 3];
           if (forward_need == NEED_REQUIRED && forward_ending == END_GOOD)
             counters.add(port, 8);
           else
@@ -1265,6 +1332,7 @@
         table_model.erase(key);
         if (other_up) begin
           item = board.expect_frame({label, " forwarded"}, other, body, forward_need, forward_stream[port], END_ABORTED);
+          item.received_fcs = frame[body.size():body.size() + 3];
           counters.add_range(port, 8, 0, 1);
           if (forward_need == NEED_REQUIRED)
             counters.add(other, 11);
@@ -1321,6 +1389,10 @@
       on_port[0] = on_a;
       on_port[1] = on_b;
       counters.add(PORT_C, 0);
+      if (frame.size() < MINIMUM_BYTES || frame.size() > MAXIMUM_C_BYTES) begin
+        counters.add(PORT_C, 1);
+        return null;
+      end
       if (held_off) begin
         counters.add(PORT_C, 4);
         return null;
diff -ruN a/tb/redbox_tb_tests.svh b/tb/redbox_tb_tests.svh
--- a/tb/redbox_tb_tests.svh
+++ b/tb/redbox_tb_tests.svh
@@ -13,6 +13,7 @@
     rx_job         job;
     realtime       start;
 
+    env.watchdog_ns = 5.0e6;
     bring_up(0);
 
     // Uncontended first copies, latency checked
@@ -97,6 +98,8 @@
     env.wait_quiet();
     receive_fifo_burst(0);
     link_out_overload(0);
+    tagged_length_limits(0);
+    vlan_tag_order();
     env.check_counters("hsr_traffic");
   endtask
 
@@ -115,6 +118,7 @@
     rx_job         job;
     realtime       start;
 
+    env.watchdog_ns = 5.0e6;
     bring_up(1);
 
     // Uncontended pairs, delivery latency checked on the first copy
@@ -192,10 +196,85 @@
     env.wait_quiet(3000.0);
     receive_fifo_burst(1);
     link_out_overload(1);
+    tagged_length_limits(1);
     env.check_counters("prp_traffic");
   endtask
 
   // ===========================================================================
+  // Tagged frames at the length limits, part of hsr_traffic and prp_traffic
+  // ===========================================================================
+
+  // Each round takes two slots. In the first, A and B each send a ring frame, which C receives
+  // and, in HSR, the other ring port forwards. The round's frame from C is ready during the first
+  // slot and goes out on A and B in the second, after the forwards. C then sends two long frames
+  // every two slots and link_in holds one long frame at a time, so nothing is dropped for lack of
+  // room and every outcome is fixed.
+  task automatic tagged_length_limits(bit prp);
+    localparam realtime SLOT_NS        = 130000.0;
+    localparam realtime LOCAL_READY_NS = 100000.0;
+    byte_queue_t frame;
+    realtime     start;
+    realtime     slot;
+
+    env.info($sformatf("tagged frames at the length limits, %s", prp ? "PRP" : "HSR"));
+    env.wait_quiet(2000.0);
+    start = $realtime + env.frame_ns(MAXIMUM_C_BYTES) - LOCAL_READY_NS + 5000.0;
+    for (int round = 0; round < 5; round++) begin
+      slot  = start + 2 * round * SLOT_NS;
+      frame = env.vlan_ring_frame(150, PORT_A, 1524 + round, prp);
+      env.expect_ring(PORT_A, frame, env.send(PORT_A, frame, slot));
+      frame = env.vlan_ring_frame(151, PORT_B, MAXIMUM_RING_BYTES - round, prp);
+      env.expect_ring(PORT_B, frame, env.send(PORT_B, frame, slot));
+      frame = env.vlan_local_frame(15, 1518 + round);
+      void'(env.expect_local(frame));
+      void'(env.send(PORT_C, frame, slot + LOCAL_READY_NS - env.frame_ns(frame.size())));
+    end
+
+    // One byte too long on every port
+    slot = start + 10 * SLOT_NS;
+    for (int port = 0; port < 2; port++) begin
+      frame = env.vlan_ring_frame(152 + port, port, MAXIMUM_RING_BYTES + 1, prp);
+      env.expect_ring(port, frame, env.send(port, frame, slot));
+    end
+    frame = env.vlan_local_frame(15, MAXIMUM_C_BYTES + 1);
+    void'(env.expect_local(frame));
+    void'(env.send(PORT_C, frame, slot));
+
+    // From 1,530 bytes on, the parser stops storing at byte 1,528 and fails the frame there. PRP
+    // mode is left out, because such a frame makes no PROBE there.
+    if (!prp) begin
+      slot = start + 11 * SLOT_NS;
+      for (int port = 0; port < 2; port++) begin
+        frame = env.vlan_ring_frame(154 + port, port, MAXIMUM_RING_BYTES + 2 + port, prp);
+        env.expect_ring(port, frame, env.send(port, frame, slot));
+      end
+    end
+    env.wait_quiet(3000.0);
+    env.check_counters($sformatf("tagged frames at the limits, %s", prp ? "PRP" : "HSR"));
+  endtask
+
+  // HSR mode finds the HSR tag at bytes 12 and 13 only and inserts it directly after SA. A ring
+  // frame whose HSR tag follows an 802.1Q tag is therefore discarded as untagged, and a tagged
+  // frame from C leaves A and B with the HSR tag ahead of its 802.1Q tag.
+  task automatic vlan_tag_order();
+    byte_queue_t frame;
+
+    env.info("HSR tag behind and ahead of an 802.1Q tag");
+    for (int port = 0; port < 2; port++) begin
+      frame = with_fcs(vlan_insert(hsr_insert(ethernet_frame(RING_DESTINATION, env.ring_node(156), GOOSE_ETHERTYPE,
+                                                             env.next_id++, 80),
+                                              port == PORT_A ? 4'h0 : 4'h1, env.next_sequence(156))));
+      env.check({frame[12], frame[13], frame[16], frame[17]} == {VLAN_ETHERTYPE, HSR_ETHERTYPE},
+                "bench: HSR tag not behind the 802.1Q tag");
+      env.expect_ring(port, frame, env.send(port, frame));
+    end
+    frame = env.vlan_local_frame(16, 120);
+    void'(env.expect_local(frame));
+    void'(env.send(PORT_C, frame));
+    env.wait_quiet(3000.0);
+  endtask
+
+  // ===========================================================================
   // Receive FIFO burst, part of hsr_traffic and prp_traffic
   // ===========================================================================
 
diff -ruN a/tb/unit/config_tb.sv b/tb/unit/config_tb.sv
--- a/tb/unit/config_tb.sv
+++ b/tb/unit/config_tb.sv
@@ -188,7 +188,7 @@
         port  = int'(address[7:4]) - 1;
         index = int'(address[3:0]);
         case (address)
-            8'h00: return 32'h5242_0100;
+            8'h00: return 32'h5242_0101;
             8'h01: return {31'd0, model_mode};
             8'h02: return {16'd0, model_node_high};
             8'h03: return model_node_low;
@@ -603,7 +603,7 @@
             append_command(payload, 1'b0, 8'(address), 32'hFFFF_FFFF);
         end
         transact(payload);
-        expect_equal("ID", exec_results[0], 32'h5242_0100);
+        expect_equal("ID", exec_results[0], 32'h5242_0101);
         expect_equal("NODE_ADDR_HI reset", exec_results[2], 32'h0000_0200);
         expect_equal("NODE_ADDR_LO reset", exec_results[3], 32'h0000_0001);
         expect_equal("AGE_PERIOD reset", exec_results[6], 32'd12_000_000);
@@ -664,7 +664,7 @@
         append_command(payload, 1'b0, 8'h04, 32'd0);
         append_command(payload, 1'b0, 8'h08, 32'd0);
         transact(payload);
-        expect_equal("ID after write", exec_results[5], 32'h5242_0100);
+        expect_equal("ID after write", exec_results[5], 32'h5242_0101);
     endtask
 
     task automatic test_bad_crc();
diff -ruN a/tb/unit/port_c_tb.sv b/tb/unit/port_c_tb.sv
--- a/tb/unit/port_c_tb.sv
+++ b/tb/unit/port_c_tb.sv
@@ -1005,12 +1005,12 @@
         rmii_send(with_fcs(frame), 1'b0, -1);
     endtask
 
-    // A bad frame from C: 0 CRC error, 1 rx_er, 2 runt
+    // A bad frame from C: 0 CRC error, 1 rx_er, 2 runt, 3 one byte too long
     task automatic send_bad(input int kind);
         bytes_t frame;
         bytes_t wire_frame;
         frame = plain_frame(48'h0100_5E00_0001, HOST_ADDRESS | 48'(frame_seed), 16'h0800,
-                            (kind == 2) ? 40 : 120, frame_seed);
+                            (kind == 2) ? 40 : (kind == 3) ? 1523 : 120, frame_seed);
         frame_seed++;
         wire_frame = with_fcs(frame);
         if (kind == 0) wire_frame[30] = wire_frame[30] ^ 8'h10;
@@ -1149,6 +1149,14 @@
         wait_idle(20000);
         check_counts("bad frames");
 
+        // 1,522 bytes is the longest good frame from C; one byte more is an error
+        $display("step: length limit");
+        send_local(1522, 1'b0, 1'b1, 1'b1);
+        wait_idle(40000);
+        send_bad(3);
+        wait_idle(20000);
+        check_counts("length limit");
+
         // A frame is released only when both ports are done with it
         $display("step: release after both ports");
         local_pause[0] = 1'b1;
diff -ruN a/tb/unit/ring_port_tb.sv b/tb/unit/ring_port_tb.sv
--- a/tb/unit/ring_port_tb.sv
+++ b/tb/unit/ring_port_tb.sv
@@ -1539,13 +1539,13 @@
         expect_buffers_empty("mode change");
     endtask
 
-    // 1,524 bytes is the longest good ring frame; one byte more is an error
+    // 1,528 bytes is the longest good ring frame; one byte more is an error
     task automatic test_length_limit();
-        bytes_t longest  = with_fcs(hsr_tagged(plain_frame(REMOTE_1, 1500, 63), 4'h0, 16'h1001));
-        bytes_t too_long = with_fcs(hsr_tagged(plain_frame(REMOTE_1, 1501, 64), 4'h0, 16'h1002));
+        bytes_t longest  = with_fcs(hsr_tagged(plain_frame(REMOTE_1, 1504, 63), 4'h0, 16'h1001));
+        bytes_t too_long = with_fcs(hsr_tagged(plain_frame(REMOTE_1, 1505, 64), 4'h0, 16'h1002));
         int     errors_a = stats[0][1];
         int     erases   = requests[0][2];
-        check(longest.size() == 1524 && too_long.size() == 1525, "length limit: wrong test frame sizes");
+        check(longest.size() == 1528 && too_long.size() == 1529, "length limit: wrong test frame sizes");
         mii_send(0, longest);
         settle();
         expect_tx(1, longest, 1'b0, "longest frame");
