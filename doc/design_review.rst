=============
Design review
=============

The architecture was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards.
Only faults shown with a failing case are recorded. Rows DR-1 to DR-12 come from
the first review of the architecture and rows SR-1 to SR-6 from a second review
of the same architecture. Rows SPEC-n were found while the specification was
written. Rows CT-1 to CT-7 come from a review of the changed clock-tree plan
(gates split by location), given only the requirements and the clock sections. Every fix below is stated as a rule in `specification <specification.rst>`_.

The last column names the testbench run (``test=NAME``), Murphi model, CI check
or flow run meant to show the row. "Open" marks a part that does not exist yet.
A named run may still fail, and its result is in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 7 33 34 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - High
     - In a single row, the eight table macros with their 14 um pin channels,
       the counters macro, a hold stack and the clock channel need 265 um of a
       252 um core. A stack of two hold macros (84 um) does not fit between the
       keep-out and the table.
     - The table is four back-to-back way pairs (189.76 um) flush with the north
       edge. The counters macro abuts its south edge. Each direction's hold
       macros form a facing pair (47.44 um) at the west or east edge. The clock
       pins sit in way 1's pin channel.
     - ``make check-floorplan`` (floorplan check of macro places and orientations, pin
       sides, row cuts), a legal global placement in CI
   * - DR-2
     - High
     - An ABTS on every new exchange, at line rate with minimum-size frames,
       sends 11 words where only 4 are given back, so the 32-pair transmit
       buffer overflows in about 9 frames. Releasing a held 537-word frame at
       line rate backs up about 268 pairs behind it.
     - Injections and releases are admitted, never forced: at a frame boundary,
       with room for the whole frame, with credit, from a bounded queue whose
       drops are reported. After a release, traffic passes through the hold
       buffer as a FIFO with two fill words until it drains. The sustainable
       rate is stated (one ABTS per 3 minimum-size frames, see SPEC-4), and
       queued frames are exempt from the 24-cycle bound.
     - ``test=injection`` (ABTS asked for on every frame at line rate, and a
       537-word frame held while 120 minimum-size frames pass each way)
   * - DR-3
     - Medium
     - Frames of 8 words (no CRC) with two fill words arrive every 5.88 core
       cycles. A 6-cycle round then builds a backlog that passes the 24-cycle
       budget after about 67 frames.
     - A round of 5 cycles. A lookup is requested only when the word after the
       header is not an EOF. A direction has one waiting request at most, and a
       frame that finds one waiting passes untracked and is reported.
     - ``test=short_frames``, Murphi pipeline model
   * - DR-4
     - Medium
     - A pointer launched on core_clk and bounded at 1.176 ns: bit 0 of one
       value on a 1.15 ns path and bit 2 of the next on a 0.05 ns path reach the
       tx_clk sampler together, which reads 5 for the true 4.
     - Every crossing bound is 1.0 ns, which is within both the source's step
       and the destination period. The buffer depth is derived with it.
     - Sign-off timing checks on the SDC bounds. Open: a CI check that every
       set_max_delay is 1.0 ns, because the sign-off limit on the longest
       bound is 1.176 ns and would pass the failing case
   * - DR-5
     - High
     - rst_rxa_n alone with write pointer 40 and read pointer 36: the write
       pointer jumps to 0, changing four Gray bits at once, the core computes 28
       entries and reads a frame one lap old with good SECDED and CRC. It updates
       the table and leaves on link B as a duplicate.
     - Each elastic buffer is one reset unit. Each side's reset reaches the other
       through a reset synchronizer, the read side shows empty until both sides
       are out of reset, and a cut frame is ended with EOFa. A side completes
       the handshake by itself once it has seen the reset, so a reset of 2
       cycles is enough.
     - ``test=resets``, ``test=reset_sweep`` (resets at 12 offsets across a
       write and its pointer crossing)
   * - DR-6
     - High
     - A clear that owns one slot a round takes 3,072 cycles while lookups run.
       An exchange allocated at cycle 63 is wiped at cycle 2,405, and earlier
       lookups hit stale or unknown entries.
     - No lookup until the clear ends. The clear writes all eight macros each
       cycle (256 cycles). Frames pass unedited and are reported meanwhile, and a
       status bit shows the clear.
     - ``test=resets``, ``scripts/xcheck.sh`` (four-state Icarus run, no
       unknown control output after reset)
   * - DR-7
     - Medium
     - cfg_tready, a fab flop, is high when rst_core_n falls. The beat taken at
       the next fab edge reaches a core in reset and is lost.
     - The configuration registers are fab flops and keep their contents through
       a core reset. cfg_tready is low in a fab reset and while the fab side sees
       the core in reset. An interrupted table or counter request is answered
       with an error status.
     - ``test=events`` (core reset inside a configuration packet and during a
       table and a counter command)
   * - DR-8
     - Medium
     - Set s holds four live exchanges. A frame with a bit error in OX_ID
       misses, evicts E1 at header time and then fails its CRC. E1's next frame
       is allocated again in mid-sequence and reported as unexpected.
     - The direction keeps the evicted entry until the CRC verdict and writes it
       back in slot 2 through the bypass when the CRC failed.
     - Murphi pipeline model with the restore; ``test=table`` (case DR-8)
   * - DR-9
     - High
     - NOS, OLS, LR and LRR repeat with no fill word to drop. With the receive
       clock 100 ppm fast and the transmit clock 100 ppm slow the buffer
       overflows in under 188 us. With the opposite signs IDLE is inserted
       inside an LR run.
     - The receive side writes a primitive sequence's ordered set only when it
       changes. The transmit side repeats the last one instead of a fill word
       while its buffer is empty outside a frame.
     - ``test=sequences`` (LR, LRR and OLS runs with either clock 1% slow)
   * - DR-10
     - High
     - With BB_Credit 8, an injected ABTS takes one of B's buffers and B returns
       an R_RDY that A never earned, so A can have 9 frames in flight to 8
       buffers. The jam engine's count drifts by one for each injection.
     - Injected frames are counted as sent and need credit. The opposite
       direction's editor removes one R_RDY from the receiver's stream for each
       one (taken first since SR-2).
     - ``test=injection`` (BB_Credit 8, a receiver that fails on overrun)
   * - DR-11
     - High
     - The ABTS action is known two cycles after the entry's only write-back, so
       the table never records the abort. B's BA_ACC then hits an entry with no
       abort outstanding and raises a false unexpected-frame event.
     - Rules match on the header alone before the slot. Hits and entry are
       combined in the compare cycle and the write-back records the action. The
       message model includes ABTS, BA_ACC and BA_RJT.
     - Murphi message model, ``test=rules`` (ABTS, then the responder's BA_ACC
       with no EV_UNEXPECTED)
   * - DR-12
     - Medium
     - The AXI side clears counter k (read in cycle 0, write 0 in cycle 2) while
       an AB update reads c in cycle 1 and writes c + 1 in cycle 3. The clear is
       undone.
     - The counters have a fixed round of their own with a bypass, one
       read-modify-write per frame after the jam decision, and separate AXI
       slots. `interface <interface.rst>`_ states the outcome when a clear meets an update.
     - ``test=counters``, Murphi pipeline model with the counters' round
   * - SR-1
     - High
     - Port A sends LR and port B answers LRR. A then sends IDLE, which the
       receive side drops as a fill word, so the transmit side toward B repeats
       LR without end. B never becomes active and no frame ever ends the
       repetition.
     - The first fill word after a primitive sequence is written into the
       receive buffer as a marker. On reading it, the transmit side forgets the
       sequence and returns to fill words.
     - ``test=sequences`` (link initialization through the block)
   * - SR-2
     - High
     - Receiver B has granted 2 credits. A sends frame 1 and the block, whose
       count allows one more, injects an ABTS. A still holds a credit and sends
       frame 2, which B has no buffer for. Removing an R_RDY afterwards corrects
       the count only after the overrun.
     - An ABTS takes its credit first: one R_RDY is removed from the receiver's
       stream, and only then is the ABTS sent. The R_RDY that answers the ABTS
       passes to the sender.
     - ``test=injection`` (BB_Credit 8). Open: BB_Credit 2 with a slow
       receiver
   * - SR-3
     - High
     - rst_rxa_n falls alone. The core-side reset synchronizer asserts
       asynchronously, so the reset net of the read pointer and valid flops can
       fall inside core_clk's setup window. They go metastable or clear in part
       while the parser, not in reset, keeps using them. A core reset does the
       same to fab flops.
     - Every reset synchronizer passes assertion as well as release through two
       clocked stages. The resetting side of a buffer keeps its Gray pointer
       unchanged until it sees the other side in reset.
     - ``test=resets``, ``test=reset_lengths``, ``test=reset_sweep``, sign-off
       crossing structure check
   * - SR-4
     - High
     - A 537-word AB frame with a corrupted OX_ID evicts exchange E from a full
       set. Before its verdict, about 300 cycles later, a good BA frame of E
       misses and allocates E' over exchange F. The restore then leaves two
       entries with one tag, and F is lost.
     - Every lookup also compares with the other direction's kept victim (a
       direction's own victim is gone before its next lookup) and updates a
       matching victim there. At the verdict a used victim is written back,
       into another way if the new entry stands.
     - Murphi pipeline model with the victims (P1); ``test=table`` (case SR-4)
   * - SR-5
     - Medium
     - An event packet has three beats. The second is offered with evt_tready
       low when rst_core_n falls alone. evt_tvalid is withdrawn before the
       transfer and no tlast follows, so the receiver joins the fragment to the
       next packet.
     - Each event packet is collected whole in the fab domain before its first
       beat is offered. On a core reset alone the packet being offered is
       finished, and evt_tvalid falls only between packets.
     - ``test=events`` (core reset while a beat waits for evt_tready)
   * - SR-6
     - High
     - A 537-word frame is released while minimum-size frames arrive at line
       rate. 36 frames queue behind it with 72 delimiters and up to 36 R_RDYs.
       A small flop queue for ordered sets overflows and loses EOFs or credits,
       while the hold admission checks only the data memory.
     - Ordered sets are kept in the hold memory with the data, with one 64-bit
       word of flags per 32 pairs in rows of their own. A hold is admitted only
       while the hold buffer is empty, so all 448 data pairs are free for a
       largest frame (269 pairs).
     - ``test=injection`` (537-word frame held while minimum-size frames
       pass each way)
   * - SPEC-1
     - High
     - After one table clear from the AXI side, the fab clear toggle and the
       core's copy of it are both 1. A fab reset alone returns the toggle to 0,
       the core sees a change and clears the whole table in mid-traffic. The
       debug, counter and error-injection toggles start spurious accesses in
       the same way, and a receive or transmit reset alone does so for an
       error-injection toggle.
     - The request toggles follow only the core reset, so a fab reset alone
       leaves them as they are. The receive or transmit side of an injection
       toggle ignores requests that it sees while it is in reset.
     - Open: a fab reset alone after an odd number of clears, debug and
       counter accesses and injections, with no clear, access or ECC event
       following
   * - SPEC-2
     - Medium
     - rst_rxa_n falls in the payload of a frame whose header missed and evicted
       live exchange E. The architecture drops a cut frame without a table
       update, but the update was made at header time, so E is lost.
     - A cut frame gives the failed CRC verdict. Its victim is restored, and a
       hit's update stands and is reported, as for a CRC error.
     - Open: a receive reset in the payload of a frame that evicted a live
       entry
   * - SPEC-3
     - Medium
     - rst_tx_n pulses for a few cycles in the middle of a 537-word frame. Both
       transmit buffers are emptied, but the editors are not reset and go on
       writing the frame's remaining words, which leave on the link after the
       release with no SOF.
     - The editor discards a frame whose SOF meets the buffer in reset, and the
       rest of a frame that loses it, and the transmit buffer writes a data word
       or an EOF that arrives outside a frame as an empty lane. No tail leaves
       without its SOF, and IDLE is sent while the transmit side is in reset.
     - ``test=reset_sweep`` (rst_tx_n at 12 offsets after an SOF, nothing
       duplicated)
   * - SPEC-4
     - Low
     - A rule fires on every frame at line rate with minimum-size frames, and
       4 ABTS per 11 frames are expected. The 9-word ABTS is odd and every SOF
       keeps its lane, so it needs 2 and 3 fill words around it and costs 12
       words against the 4 given back per frame. Only one per 3 frames can be
       admitted, and the rest are dropped.
     - The specification states one ABTS per 3 minimum-size frames. Lanes are
       kept, because moving a frame by one word would need a realigning stage
       in the transmit path.
     - ``test=injection`` (ABTS count against one per 3 frames, drops
       reported, no forwarded frame lost)
   * - SPEC-5
     - Medium
     - Frames with a bad CRC that evict live entries arrive in both directions
       one after another. Each verdict queues a restore, and the engine gives
       restores slot 2 before a debug access, so a waiting TABLE_READ can wait
       without bound and cfg_tready stays low for the whole configuration
       stream meanwhile. Found by the pipeline model (P4).
     - A debug access that has waited one round boundary goes before a restore
       read, never before a due restore write, as the pipeline model does.
     - Murphi pipeline model (P4); ``test=table`` (case P4)
   * - SPEC-6
     - Low
     - A rule acts on every frame in both directions at line rate. Its
       EV_RULE_ACTION packets alone need one per 4.4 core cycles, 91% of the
       event stream (one two-beat packet per 2 fab cycles). The queue stays at
       6 to 7 entries and any further event (cut, CRC error, restore) is lost.
     - None yet. Lost events are counted and reported by EV_LOST, so nothing is
       lost unseen. A one-beat event format or a narrower report of rule
       actions is still to be decided.
     - Open: a bench run that checks EV_LOST against the events raised under a
       rule on every frame
   * - SPEC-7
     - Medium
     - A frame's request waits for its read slot while a restore of the same
       direction is pending, or while a TABLE_CLEAR that started meanwhile runs.
       It is accepted up to 10 cycles late, or after the 256-cycle clear. The
       decision then comes after the frame's SOF has passed the editor's
       decision stage, so the frame leaves without its action, while the entry
       records the action as taken and the slot counts the hit.
     - The jam engine withdraws a request still waiting six cycles after the
       header, so the frame passes untracked (EV_UNTRACKED) and the table
       records nothing. A restore is taken in the slot 4 in which its verdict
       arrives.
     - Murphi pipeline model (wait bound); ``test=table`` (case P2, eight
       phases). Open: a directed case of TABLE_CLEAR during rule traffic
   * - SPEC-8
     - Medium
     - A RULE_WRITE to a slot lands on the fab_clk edge that ends a header's
       compare cycle. The jam engine registers the match against the old value
       and mask, but reads the slot's control word and rewrite word live one
       core cycle later, so the frame is acted on with the new action and
       rewrite. The specification says that a lookup sees either the old or the
       new slot. Found by reading the RTL against the interface.
     - The jam engine registers every slot's control and rewrite words on the
       edge that registers the match (81 flops a slot in each direction).
     - ``test=rules`` (slot swap over 14 phases): two frames mixed the versions
       on the previous RTL and none with the fix
   * - CT-1
     - High
     - The plan has no step that brings insertion delay within 350 ps or skew
       within 80 ps. At about 35 ps a stage after a 94 ps mux, 350 ps allows
       7.3 stages and the tree has 9 to 10, and every balancing step adds delay.
     - Open. Balancing every leaf driver to its domain's mean (late ones moved
       up the tree, early ones padded) ran away in run C1 (4,400 pads, 344 ps
       of skew), and an H-tree came out later than the builder's tree (run H1).
       The tree's depth is the cause left to remove.
     - Runs C1, H1 and R4; insertion delay and skew open
   * - CT-2
     - Medium
     - Root padding matches the mean arrivals of core_clk and fab_clk, not
       their spread. Two trees of 60 ps skew each, with equal means, can span
       108 ps together, and a match made with cells at SS does not hold at FF.
     - The own clock-tree check judges core_clk and fab_clk as one set of
       sinks at SS, TT and FF, so a spread that the mean match hides fails
       there. Matching the roots on the combined spread is still open.
     - check_clock_tree on every full run (R4)
   * - CT-3
     - High
     - Moving a macro's clock tap earlier by its hold shortfall takes setup
       from the paths into the macro (the table's write-back in the 4-cycle
       loop) and widens the domain's skew. The 58 ps bound leaves out derate
       and launch skew.
     - The macro taps are balanced to the domain's mean, not moved earlier.
       Macro input hold is repaired with hold buffers on the data side and
       counted in the 10% share. The sentence that allowed earlier taps is
       removed from the specification.
     - check_hold and the hold-buffer share on every full run (R4)
   * - CT-4
     - Medium
     - In shift mode scan_clk runs from the north edge to the rxa, rxb and tx
       muxes on the south edge ahead of every tree, and no step buffers or
       balances that wire. Chains that cross domains then see the arrival
       difference.
     - The tree stage buffers scan_clk's wires to the muxes and pads it ahead
       of each mux until every tree's mean arrival agrees in shift mode, and
       the chains carry lockup latches where they cross domains.
     - Shift hold in sign-off and check_hold (R3, R4)
   * - CT-5
     - Medium
     - After the split, the 1,391-register line gate becomes about 58 copies
       over 250 x 100 um, so its enable net goes from one load to 58 and its
       path (clock-to-Q, logic, distribution, gate setup) is not budgeted.
     - The gate enables are timed as clock-gating checks in both modes, and the
       tree stage's setup repair and the ECO buffer the enable nets.
     - Setup after the trees and in sign-off (R4)
   * - CT-6
     - Low
     - The clock section names the wrappers' RVT cells, and the clock-tree
       section says the muxes and gates are SLVT.
     - The wrappers instantiate RVT cells, and the tree stage swaps them for
       their SLVT versions (AO22x2 and ICGx4) before the trees are built. Both
       sections say so.
     - Specification
   * - CT-7
     - Low
     - Each gate copy is a new clock gate with its own latch and no partner in
       the RTL, so an equivalence check that pairs state by name sees
       unmatched latches.
     - Equivalence is checked on the synthesized netlist, before the split. On
       the final netlist the copies are covered by sign-off's rtl, gatesim and
       lvs checks and by the scan shift simulation.
     - Sign-off and scan_shift on R4
