####################
RedBox Design Review
####################

The design was reviewed by reading before its RTL was written. Each review worked concrete cases
through the design step by step (areas and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own hazards),
recomputed its budgets and reported only faults that it could show with a failing case. The
first review gave findings R1 to R12, which were adopted, and B2 and O lesser, which were not. A
second review of the fixed design gave S1 to S5. The closure of the layout gave C1 to C7, each
found by a failing check, a mutant or a trial layout. A review of the plan for release 1.1 gave P1
to P5, all adopted. A single review of the plan for release 1.2, the functional ECO for tagged
frames, gave E1 and E2, both adopted. It worked through the buffer words, the cut-through lead, the
counter widths, the independence of the frame limits from the mode and the ECO rule and found them
sound. The buffer figures were then derived again from the RTL (RedBox Specification, section 8),
which corrected two of the plan's: the FCS of a frame from C never enters link_in, and a PRP frame
without a valid trailer reaches link_out with up to 1,524 bytes (release 1.2; in release 2.0 such a
frame is held to 1,522 bytes on the ring and 1,518 in link_out). A single review of the plan for
release 2.0, 802.1Q-tagged frames in HSR and PRP with a new layout, gave V1 to V4, all adopted. It
found the tag offsets, the sizes L - 12 and N - 22, the tagged frame from C classed as own when it
comes back round the ring, both HSR tag orders, the decision latency after byte 21, the 12-bit
size field, the buffer words, the longer cut-through lead, the word alignment of the insertion at
byte 16 and the throughput with tagged minimum frames sound. A single review of the plan for
release 2.1, design rules and a flow whose estimates agree with sign-off, gave W1 to W5, all
adopted. It found the figures of the plan against the records, the locked RTL and testbench, the
frozen outline, the utilization and pad order, the power goal and the port nets' extraction rules
sound. A single review of the plan for release 2.2, repair buffers from the plan, gave X1 to X5,
all adopted. It found the setup and hold optimism on global routes against the margins, the
placement regions, the clock trunk and SRAM clock lead, run H's figures against the record, and
the count of 4,000 repair buffers against run H's design-rule and clock-tree-repair buffers sound;
the last did not hold (X6 of the table, found in the release's own accounting).

==========
1 Findings
==========

The findings are given in the following table. Sections named in it are those of the RedBox
Specification. The last column names the bench run, script or sign-off report that covers the
case. A case is closed only when that run passes, and the run records say which runs have been
made.

========  ====================================  ========  ====================================  ======================
Case      Failing case                          Severity  Fix, or reason for none               Covered by
========  ====================================  ========  ====================================  ======================
R1        Twins reached A and B in the same     High      No comparison of parser keys.         twins (key offsets of
          cycle. Each request was compared                Requests are ordered by grant only,   0 to 6 cycles, both
          with the other parser's key, and                and the comparison window is the      modes) and
          both copies were discarded. A first             in-flight set from grant to           cut_through_error
          copy that failed its CRC also kept              write-back (6.4).                     (twin 20 us after a
          its key in the window and killed its                                                  failed first copy)
          good twin after the erase.
R2        Keys K1 from A and K2 from B fell in  High      A granted operation holds its key,    bucket_collision (keys
          one bucket with way 3 free. K2 read             bucket and way until its write        2 and 4 cycles apart,
          the bucket before K1's write-back               lands, and neither the arbiter nor    then their twins) and
          and overwrote K1 in way 3, so K1's              the scan touches a bucket in that     the Murphi pipeline
          twin was delivered twice. The aging             set (6.4).                            model
          scan could clear a fresh write-back
          the same way.
R3        A soft reset of C set by a            High      Soft-reset bits clear themselves,     resets (each soft
          configuration frame killed the only             and C's acts after its reply has      reset alone at byte
          port that could clear it and lost               been sent. A port reset rewinds or    100 and byte 1,100, a
          the reply. A soft reset of A at byte            aborts its partial frame, completes   frame on every port in
          1,100 left its partial frame and                its request and erases an accepted    the first cycle after
          pending key behind, so buffers                  key, and releases its claims (9.2,    release, buffers back
          leaked and the good twin on B was               9.3).                                 to empty)
          discarded.
R4        PRP twins of 1,518 bytes both waited  Medium    Frames stage in the ring buffers      prp_traffic
          whole in link_out for their                     until the trailer and the CRC         (concurrent 1,518-byte
          trailers, and one was dropped before            decide, and only the accepted copy    twins, a bit error on
          its CRC was known.                              is copied to link_out. A copy with a  A and then on B, C
                                                          bad CRC makes a PROBE (3.2).          busy)
R5        With mii_a_tx_clk stopped in a local  Medium    A watchdog per port marks it down     clock_stop (each port
          frame, link_in filled in 164 us and             after 160 cycles without progress,    clock stopped in
          C's frames were dropped on B too. A             with the effect of its soft reset.    mid-frame, traffic on
          stopped mii_a_rx_clk left B's egress            The cut-through frame is ended with   the other ports,
          waiting for ever in a cut-through               a wrong FCS and tx_er (4.4).          recovery)
          frame.
R6        C's 64-byte frames grow to 70 bytes   High      Every keyed frame makes exactly one   workload (both modes,
          on the ring, so an egress sends                 request at reception, whatever        every buffer in steady
          138.9 per ms. link_in filled after              becomes of it. The figure is the      state)
          about 3.2 ms, and inserts made at               decided frames over the time they
          link_in entry held the total near               were offered, with a goal of 446.4
          436.5 per ms.                                   (3.3, 11.5).
R7        In PRP mode the trailer is found 8    Medium    The PRP limit counts from the         latency assertions of
          bytes, about 77 cycles, after the               frame's last byte, because PRP        hsr_traffic and
          sequence number, so the decision                forwards nothing and delivers         prp_traffic
          cannot come 8 cycles after it.                  store-and-forward (3.4).
R8        Enable flops on the trunk at 1.6 ns   High      Enables come from leaf logic with     clock skew script
          against leaves at 2.5 to 3 ns gave              about 5.7 ns and meet the             after clock tree
          0.9 to 1.5 ns of skew against the               clock-gating check without exception  synthesis and the
          limit of 0.6 ns.                                (10.5, 11.2).                         gating checks at the
                                                                                                slow corner (run
                                                                                                fourth-full-pass)
R9        Upright SRAMs had their vertical      Medium    SRAMs keep N, FS, FN or S, and the    check_power_grid and
          Metal4 supply pins parallel to the              engine became a north band of two     the floorplan check of
          horizontal Metal5 stripes and would             rows (10.2).                          orientations, and
          have been left unpowered.                                                             sign-off grid (run
                                                                                                fourth-full-pass)
R10       With a very short REFCLK_C tree the   Medium    The REFCLK_C tree is kept between     RMII min-delay reports
          RMII output path summed to about                1.0 and 1.8 ns at the slow corner,    at both corners
          1.90 ns at the fast corner against              with about 0.3 ns of delay on the     (sign-off slack and
          2.05 ns. Input hold at the slow                 RMII outputs (11.3).                  the clock tree script,
                                                                                                run fourth-full-pass)
          corner allows no more than about 2
          ns of tree.
R11       The 2P macro's clock-to-output with   Medium    Read data is registered at the pins,  SRAM setup reports
          5% OCV leaves 0.78 ns, not 1.2, and             and the clock script makes every      after clock tree
          a late SRAM clock within the skew               SRAM clock pin arrive no later than   synthesis
          limit leaves 0.18 ns.                           its read-data flops (11.1).           (sign-off slack and
                                                                                                the clock tree script,
                                                                                                run fourth-full-pass)
R12       Lesser points: mode and node address  Low       Mode and address are latched per      registers, resets, the
          not latched per frame, valid bits               frame. The table is cleared before    four-state reset
          unknown after reset, no start for               the first grant, with the ports in    simulation,
          the latency count, tree figures at              reset. The count starts at the FIFO   hsr_traffic, the clock
          one corner, the 10 pF load beyond               read, and the request opens the       skew script and the
          the output pads' limit, unit                    engine gate. Trees are measured at    sign-off configuration
          estimates not adding up.                        both corners, output pad pins are
                                                          listed for 10 pF, and the estimates
                                                          add to 31,000.
B2        Lock the cell count at 31,000 and     Low       Not adopted. Synthesis settings       clock skew script,
          add locked goals on latency, skew               alone move the count by half, so the  gate coverage script,
          and utilization.                                limit is a ceiling at twice the       floorplan check
                                                          estimate and the design is brought
                                                          near 31,000 by STAT_COUNTERS. The
                                                          sign-off command counts one level's
                                                          registers and its bounding box, so
                                                          the project's own scripts measure
                                                          these targets.
O lesser  link_in holds one frame of the        Low       Not adopted. The sizes of the nine    hsr_traffic (port C
          largest size only.                              SRAMs are fixed. A second such frame  counter 4)
                                                          from C sent back to back is dropped
                                                          and counted when an egress stays
                                                          busy (8).
S1        The write, copy-read and release      High      The manager sits in the writing unit  resets, clock_stop and
          logic of ring_a sat in port A's                 and is reset by rst_core_n only. A    review_cases
          reset. A watchdog trip of A wiped               reset of the egress port releases
          the descriptors of frames from B for            forward claims only, and frames for
          C, and while A was down no frame                C are still stored, copied and
          from B reached C.                               released (4.2).
S2        A 1,518-byte frame for C found        Medium    The copy engine copies piecewise as   review_cases and
          link_out holding the previous long              link_out drains. It drops a whole     prp_traffic (C busy)
          frame. A copy that needed room for              frame only before its copy starts,
          the whole frame dropped it at once,             and only when the ring writer needs
          though the ring buffer could have               the space (4.2, 5.3).
          held it, and a drop in mid-copy
          would have cut a frame to C.
S3        The aging scan read a bucket, a       High      The scan's read and write of a        aging (traffic into
          LOOKUP on that bucket was granted               bucket are one in-flight operation.   the scanned buckets),
          and inserted its key, and the scan              It starts on no bucket in the set     review_cases and the
          then wrote back its stale word over             and holds its own until its write     Murphi pipeline model
          the insert, so the twin was                     lands (6.5).
          delivered too.
S4        Port C's sequence counter restarted   High      The counter is outside C's soft and   resets (numbering
          at 0 after its soft reset, its                  watchdog resets. After rst_n no       across a soft reset of
          watchdog trip or rst_n. Ring nodes              frame from C is numbered or sent      C, no tagged frame
          still held the old keys and                     until one forget time has passed      before the hold-off
          discarded C's new frames as                     (5.2).                                ends) and review_cases
          duplicates for up to a forget time.
S5        A reset of port A rewound its         High      The writer's port reset rewinds a     resets (soft reset of
          partial frame in ring_b after B had             partial frame only if the egress has  A at byte 100 and byte
          started it cut-through. The write               not started reading it. Otherwise     1,100 in cut-through),
          pointer moved back under the reader,            the frame is ended as aborted, with   cut_through_error and
          and B sent stale words as the rest              a wrong FCS and tx_er (4.2).          review_cases
          of the frame.
C1        A first flop of the write-pointer     High      The specification bounds the first    resets (transmit
          synchronizer of A's transmit FIFO               tx_en after a release at exactly the  release on A, B and C,
          without a reset (mutant 29) sampled             sixth transmit clock edge for a word  clock held across the
          the pointer while the MAC was in                written during reset (9.4). The       release) and the
          reset, so a word written then                   resets run counts the edges on each   mutant check
          reached the MAC one edge early and              port and fails at the fifth.
          the crossing settled for one clock.
          No run bounded the transmit start.
C2        link_in's SRAM clock led its          Medium    The clock script plans a lead of      clock tree script
          read-data flops by 6 ps at the slow             0.15 to 0.35 ns and hangs an SRAM     (leads at both
          corner, and trial trees gave                    higher in its branch until it has     corners, fault case
          link_out 17 and 35 ps. Another tree             it. The clock check fails under 0.05  clock_lead)
          could clock the SRAM after its flops            ns slow and 0.02 ns fast (11.1).
          and take up to 0.6 ns from the read
          path.
C3        Hanging ring_a a stage higher led     Medium    A higher hang is kept only while the  clock tree script
          its flops by 0.37 ns and raised the             lead stays within 0.35 ns (11.1).     (CORE_CLK skew)
          CORE_CLK skew, which counts SRAM
          clock pins, to 0.612 ns.
C4        After the scan swap the flow timed    Medium    Every stage's constraints are the     flow reports of the
          with its own copy of the functional             functional constraint file itself,    closing run
          constraints, written before scan                with propagated clocks once the tree
          flops existed, so                               stands, and the final report times
          lockup-to-scan-data paths had no                the shift mode with its own file.
          bound in the flow's reports.
C5        The 48 signal ports had their         Medium    Each signal port's terminal is the    routing and LVS of the
          terminals on the bond pads'                     Metal5 shape of its pad pin, along    closing run, pad order
          TopMetal2, above the Metal5 limit               the bond pad. Bonding stays on the    view
          for signals.                                    bond pads (10.3).
C6        The pad order gave each pad cell's    Medium    The pad order is written from the     rebuilt check, pad
          centre, 125 um inside the bond pad              routed layout with each bond pad's    order fault case
          that is bonded.                                 centre, and a pad without its bond
                                                          pad or port pin fails it.
C7        Port B's egress and read arbiter      Low       Not fixed in release 1.0, where port  regions check in make
          were placed about 1.2 mm west of                C needed 1.25 times its planned       check-floorplan and
          ring_b, and port C and the                      channel. Release 1.1 holds every      make signoff, with its
          configuration unit outside their                logic unit in a placement region      fault case
          planned regions.                                sized from its cell area, with at
                                                          least 85% of its cells inside
                                                          (10.7).
P1        With port B held at the east pads, a  High      No registered stage is added and the  bench latency
          registered stage at each end of its             RTL is unchanged. Links across the    assertions, engine
          request link gave 8 and 9 cycles                core are buffered wires, mostly on    unit bench, sign-off
          from the sequence number, so odd-               Metal4 and Metal5 (10.7).             rtl and equiv
          slot requests missed the limit of 8.
P2        Margins taken from the routed         High      Each repair step's estimate is        repair comparison
          difference alone would be near zero,            compared with sign-off on the same    table (make repair-
          while the repair works from its                 endpoints and nets, and the margins   compare), sign-off
          placement and global-route                      are the largest optimism of the       slack and electrical
          estimates, which extraction moved by            steps that take them plus a guard
          up to 0.17 ns and 1.12 times the                (11.6). The hold margin stays 0.1
          wire load.                                      ns.
P3        About 7,000 um2 of tied-off spare     High      No spare cells are added.             sign-off structure and
          cells would serve no function, and a                                                  constrained
          spare flop with a tied clock is an
          unclocked register.
P4        A bank gate balanced for skew sits a  Medium    Only the ports' banks are gated.      gating check, clock
          gate delay ahead of its flops, so a             SRAM address and read-data            tree script (skew and
          late enable fails the gating check.             registers, the engine and the         SRAM lead at both
          Hung at the leaves with a tree of               configuration unit keep load          corners)
          its own, it put its flops up to 1 ns            enables. A gate drives four flops or
          late (skew 1.665 ns).                           fewer with no tree of its own, as a
                                                          leaf of its regional tree (10.6).
P5        A 15% cut of the whole chip's power   Medium    The target is 27.6 mW or less for     sign-off goal
          counted the pads' 8.04 mW, which the            the chip without its pads, with the   core_power_mw, power
          board loads and the workload set, so            pads' power reported beside it.       by group in the
          the rest would have had to fall by                                                    release record
          18.9%.
E1        The ECO removes the old comparator    High      The except list is written from the   frozen check of
          and ID read gates (1,518 to 1,522               ECO's diff before the layout: each    sign-off on
          changes bits 4 to 2, 1,524 to 1,528             dead logic gate by instance. No flop  redbox-eco1, the
          bits 3 and 2, the ID bit 0), each a             and no clock tree cell is in it.      except list check in
          start cell. The frozen placement                The fill cells that give way stand    make signoff with its
          check allows no start cell to be                in the ECO's placement plan, because  fault case, and the
          removed, and its except list held               the placement check does not count    removed gates listed
          only fill cells, so every run of                fill and fails on a name that         in the run record
          redbox-eco1 would fail.                         matches no change (12.2).             "Release 1.2"
E2        A goal on sign-off's cells added and  Medium    The ECO's own targets count logic     ECO count check in
          removed counts fill. 12 new gates               cells only, without fill, decap and   make signoff (make
          displace at least 12 fill cells and             antenna cells, by the project's own   eco-count), with its
          their gaps are refilled, so 10                  check. Sign-off's cells_added,        fault case (a diff
          removed and 12 added gates read as              cells_removed and nets_rerouted are   over its target), and
          22 removed and 34 or more added                 reported beside them (12.2). The      the run record
          against goals of 20 and 24. A                   sign-off version in use was seen to   "Release 1.2"
          database without fill would read                leave fill out of its counts.
          thousands.
V1        A release 1.2 node on the PRP LANs    High      A tagged frame's trailer is valid     prp_traffic (tagged
          sends a tagged 1,520-byte frame                 with lsdu_size N - 22 or N - 18;      PRP frames with N - 18
          with lsdu_size N - 18. A receiver               only N - 22 is sent (2.3, 3.2).       and N - 22 on both
          that takes only N - 22 finds no                                                       ports, accepted once,
          trailer, and the no-trailer length                                                    twin discarded,
          rule (over 1,522 bytes) then drops                                                    trailer stripped), the
          it on both LANs; shorter ones reach                                                   ring port unit bench
          C twice with the trailer left in.
V2        The copy engine's own trailer test    Medium    The ring parser's verdict (trailer    prp_traffic (standard
          (lsdu_size against length - 18)                 valid, tag position) travels with     tagged first copy
          decided the strip. A standard                   the frame on copyq and alone          delivered to C at its
          tagged PRP first copy passed the                decides the strip; the copy           exact length), the
          parser but failed that test, so C               engine's own test is gone (5.3).      port C unit bench
          sent it with the trailer inside,
          six bytes long.
V3        A bad forwarded frame cut before its  Medium    A frame that fails at its end leaves  cut_through_error
          end (over 1,528 bytes, writer                   exactly as long as it came; a cut     (bad forwards of every
          reset, watchdog, full receive FIFO)             frame leaves with the bytes stored    length modulo four,
          can only leave with its stored                  up to the cut, its last four          exact and cut over the
          bytes, so an exact-length check                 replaced by the complement FCS        limit), the ring port
          would fail every HSR run with                   (4.2, 4.3).                           unit bench (writer
          1,530-byte frames.                                                                    reset and cut cases)
V4        A 1,529-byte PRP frame with a valid   Low       A frame over its limit requests       hsr_traffic and
          trailer still requested a PROBE (the            nothing and stores at most 1,528      prp_traffic (tagged
          length check let its last byte                  bytes in 382 words (4.1, 8.1).        frames at every limit,
          through) and took 383 words,                                                          PRP 1,529 and 1,530
          against "requests nothing" and the                                                    bytes with no
          382-word budget.                                                                      request), the ring
                                                                                                port unit bench
W1        A slew rule scoped to clock data      Medium    set_max_transition 1.0 on the         sign-off electrical
          paths covers CORE_CLK only, since               design in both modes' constraints     and sdc checks;
          every port clock's data reaches a               and max_slew_ns = 1.0 in the          electrical check with
          board-side pin; the rmii_c_tx_en                sign-off configuration (11.7). The    the new constraints
          path through its hold cells to the              output pads' bond pads, which         on release 2.0's
          pad stays at the pad's 2.5 ns. The              sign-off judges and cannot list,      layout (flags the
          repair reads no clock-scoped                    stay open in a tool: row, with make   1.9 ns net); make
          limit, and sign-off's max_slew_ns               slew-check standing in.               slew-check with its
          bar reads only a limit set on the                                                     fault case
          design.
W2        The repair comparison, the timing     High      One committed file of fitted values   make fit-check on the
          scripts and the ECO scripts sourced             (flow/layer_rc.tcl, from              2.1 layout at slow
          the platform's stock layer RC (and              scripts/fit_rc.py), read by the       and fast, with its
          the comparison routes global routes             flow, the repair comparison, the      fault cases; make
          again), so the 601 um net would                 timing scripts and the ECO scripts;   repair-compare on the
          still read about 57 fF against 148              the fit is judged on the flow's own   2.1 layout
          fF whatever the flow estimated.                 global-route estimate (11.8).
W3        Sign-off extracts once and scales     Medium    One set of values for each corner;    make fit-check (both
          capacitance by 1.12 and 0.88, so                each figure at slow and fast; the     corners, loaded nets
          one set of layer values reads one               load ratio taken on nets that         at sign-off), make
          corner about 27% off the other; the             sign-off loads to half their limit    repair-compare
          load ratio on nets loaded in the                or more (11.6, 11.8).
          estimate never sees a net that the
          estimate under-reads.
W4        The 0.81 ns setup margin came from    Medium    Endpoints with 1 ns or more of        make repair-compare
          the clock tree step's optimism on               sign-off slack at their mode and      on the 2.1 layout
          the RMII receive flops at the fast              corner are left out of the setup      (margin derivation in
          corner, caused by hold cells that               margin (11.6).                        11.6)
          global route adds later on
          endpoints with nanoseconds of
          slack, not by wire RC.
W5        The hold target of +0.05 ns had no    Medium    The hold margin is raised to 0.15     sign-off slack (worst
          lever: the rule fixed the hold                  ns, where the comparison showed the   hold at fast in both
          margin at 0.1 ns, and at run G's                SRAM write-data inputs spent it,      modes), make
          worst pin the estimate read +0.120              with the hold cells reported          hold-check (hold
          ns, so the repair saw nothing to                against the 8% limit (11.6).          cells against 8%)
          fix.
X1        Recovery down to the margins in use   High      The recovery holds nets over 100 um   make slew-check and
          would leave long links (3.5 ns of               (global route), SRAM input nets and   sign-off electrical
          setup slack, held only by design                the clock network, and keeps each     at every corner;
          rules) at 0.8 ns of estimated slew              net that it changes under its         the recovery's own
          and SRAM inputs at 0.476 ns; at a               limits times 0.713, the lowest load   check of every
          load ratio of 0.74 they read about              ratio of the repair comparison with   changed net (rounds
          1.08 ns and 0.64 ns at sign-off,                the fitted values (11.9).             taken back in the
          over the 1.0 ns rule and the SRAM's                                                   flow log)
          0.595 ns, and nothing repairs the
          layout after detailed routing.
X2        The placement estimate reads setup    Medium    Placement repairs design rules        make repair-trace
          0.47 ns (func) and 1.23 ns (shift)              alone; setup buffering starts at      (cells by step, no
          and hold 0.33 ns worse than                     the clock tree repair, with the       repair cell of a
          sign-off (H3); a setup repair there             trees' latencies; no hold repair      timing step before
          would buffer paths that sign-off                before the trees (11.9).              the clock tree);
          does not need, and a hold repair                                                      make repair-compare
          there adds cells that the buffer
          count never sees.
X3        Both modes hold scan_en and           Medium    The global-route repair and the       make slew-check
          test_mode constant, so a recovery               recovery judge design rules with      (every pin), sign-off
          judged by paths and timed slews                 scan_en and test_mode free; the       electrical in both
          would downsize or remove the scan               recovery holds both trees and the     modes, scan shift
          enable's tree (H1 left 1.870 ns on              clock network (11.9).                 simulation
          scan_out_gate0/B).
X4        The plan misread the flow: the        Medium    Each cell is traced by instance       make repair-trace on
          timing-driven placer removes every              (make repair-trace); the floorplan's  run H and on the 2.2
          buffer before it starts, and the                sizing is dropped; the placer keeps   layout (table before
          floorplan repair only unbuffers,                none of its virtual repair (11.9).    and after)
          sizes up and swaps, so dropping its
          buffers removes nothing while its
          upsizing stays uncounted.
X5        Run H already reads 24.987 mW         Low       Power is held no higher than run      sign-off power by
          without pads, so "below 24.99 mW"               H's and any change is explained by    group against run H
          is met by a rebuild of release 2.1,             group; the buffer count, placed       (release record
          and trial layouts of one netlist                cells and cell area measure the       "Release 2.2")
          differed by 1.25 mW.                            job.
X6        The target of 4,000 repair buffers    Medium    None in the flow: the target stays    make repair-trace and
          assumed that run H's design-rule                open with its best figure and its     the fanout floor in
          buffers were 1,113; its placer's                floor (11.9), and the placer and      the release record
          virtual repair had built the                    floorplan repairs are still dropped
          fanout trees. Liberty's fanout                  as the plan asks.
          limit of 8 alone asks for 3,080
          buffers on 627 nets of the placed
          netlist before any repair.
========  ====================================  ========  ====================================  ======================
