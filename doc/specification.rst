=============================
Thionville-FCJ specification
=============================

Thionville-FCJ sits inline on one 64GFC link, between PHY port A and PHY port B.
Frames received on link A leave on link B (direction AB) and frames received on
link B leave on link A (direction BA). On the way through, the block tracks every
exchange in one table of 2,048 entries and, where a configured rule matches,
rewrites a header, withholds credit, holds a frame back so that later frames
overtake it, or injects an ABTS abort. Configuration arrives and events leave on
a 64-bit AXI4-Stream pair at fab_clk. The chip carries four copies, so the block
is built and signed off as one flat hard block (top module ``fcj``).

What you see at the ports and in the registers (packet formats, register map,
event codes and the order of requests that meet on one resource) is specified in
`interface <interface.rst>`_.

Design
======

Each direction is a pipeline from a receive elastic buffer to a transmit elastic
buffer. Both directions use the one context engine and the one set of
originator counters.

=================================  =======  ================  ===============================================
Unit (module)                      Copies   Clock             Function
=================================  =======  ================  ===============================================
Receive buffer (fcj_rx_elastic)    2        rx, core_clk      Drops fill words, SECDED, Gray pointers
Parser (fcj_parser)                2        core_clk          Delimiters, CRC check, header capture, R_RDY
Context engine (fcj_context)       1        core_clk          Hash, 4-way lookup and update, bypass, clear
Jam engine (fcj_jam)               2        core_clk          Rule match, BB_Credit count, action sequencing
Editor (fcj_editor)                2        core_clk          Delay line, rewrite, CRC, hold buffer, ABTS
Transmit buffer (fcj_tx_elastic)   2        core_clk, tx_clk  Fill-word insertion, SECDED, Gray pointers
Counters (fcj_counters)            1        core_clk          Frame and jam count per originator
Configuration (fcj_config)         1        fab_clk           AXI4-Stream parser, registers, rule slots
Events (fcj_events)                1        core, fab_clk     Event packets and their FIFO
=================================  =======  ================  ===============================================

In normal operation a frame is read from the receive buffer one pair of words
per cycle. The parser checks its CRC and hands the six header words to the jam
engine, which matches them against its rule slots and asks the context engine
for the exchange's entry. The context engine returns the entry's state and
decides whether the rule's action is taken. The jam engine passes that decision
to the editor, which has delayed the frame long enough to rewrite its header
before the start-of-frame delimiter (SOF) reaches the transmit buffer. Frames
are forwarded cut-through, so the table is updated at header time, before the
frame's CRC verdict is known.

Words and frames
================

The link words, the ordered sets, the frame format with its CRC, the header
words and the exchange key are given in `interface <interface.rst>`_. Inside the block each
cycle carries a pair of words with their flags (``pair_t`` in ``fcj_pkg``). Word
0 is sent first.

==========  =====  ==========================================================
Field       Bits   Meaning
==========  =====  ==========================================================
data        64     Word 0 in bits 31:0, word 1 in bits 63:32
ctrl        8      Control flags, word 0 in bits 3:0, word 1 in bits 7:4
error       2      Code error from the PHY, or an uncorrectable buffer error
lane_valid  2      Word i is present
==========  =====  ==========================================================

The sizes below use the shortest frame (9 words: SOF, six header words, CRC and
EOF) and the largest (537 words, with 528 payload words). An ABTS has no
payload, so it is 9 words long.

Elastic buffers
===============

Each of the four buffers (receive A and B, transmit A and B) holds 32 entries
in two regfile macros, one per word lane, written on the source clock and read
on the destination clock. An entry is one PHY cycle on the receive side and one
accepted pair on the transmit side. Words keep their lane, so a word that
arrived in lane 1 leaves in lane 1.

Lane format
-----------

A lane is 46 bits wide, which is the regfile's width. It carries 39 bits of
information and a 7-bit SECDED code.

=====  ===================================================================
Bits   Content
=====  ===================================================================
31:0   Data word
35:32  Control flags of the word
36     Error (PCS code error, or an uncorrectable error upstream)
37     Lane valid
38     Start-of-frame mark (the word is an SOF)
45:39  SECDED check bits
=====  ===================================================================

A single-error-correcting code over k = 39 bits needs r check bits with
2^r >= k + r + 1, which gives r = 6 (64 >= 46, while r = 5 gives 32 < 45). One
more check bit makes it detect double errors, so 39 + 7 = 46 bits fill the lane
exactly.

The code is a (46,39) Hsiao code with odd-weight columns. Information bit i (0 to
38) has a 7-bit column c(i). The columns are the 35 values of weight 3 in
increasing order, followed by the four lowest values of weight 5 (31, 47, 55 and
59). Check bit r is the XOR of the information bits whose column has bit r set,
and the check bits have the unit columns. On a read the syndrome is the
recomputed check XOR the stored one.

===================  ===============================================================
Syndrome             Outcome
===================  ===============================================================
Zero                 No error
Equal to c(i)        Bit i is flipped back, EV_ECC_CORRECTED
Weight 1             Check bit error, data unchanged, EV_ECC_CORRECTED
Any other            EV_ECC_UNCORRECTED, the lane is delivered valid with its error
                     bit set
===================  ===============================================================

An error-injection request (a change of ``inject_toggle``) flips bit 0 of lane
0's code word on the next write of that buffer, and bits 0 and 1 when
``inject_double`` is 1. Lane 0 is flipped even if it is empty in that entry.
Requests seen while the buffer is in reset are ignored.

Receive side
------------

The PHY inputs are registered first. A cycle with rxa_valid (or rxb_valid) at 0
carries nothing and is not an error. A word is a code error when a control flag
is set on byte 2, 1 or 0, or when the flag of byte 3 is set and byte 3 is not
K28.5. Each word of a valid cycle is kept or dropped in stream order (lane 0
before lane 1).

==============================  =============================================================
Word                            Kept when
==============================  =============================================================
Code error                      Always, with the error bit set
IDLE or ARB(ff)                 Only right after a primitive sequence (the fill marker)
NOS, OLS, LR, LRR               Only when the previous word was not the same sequence
SOF                             Always
EOF                             Only inside a frame
Data word (flags 0000)          Only inside a frame
Other ordered sets (R_RDY)      Always
==============================  =============================================================

The previous word is the last word received in a valid cycle, kept or not. A
primitive sequence therefore leaves one word in the buffer, followed by one fill
word that marks its end. The marker is what lets a link reset complete through
the block, because port A answers LRR with IDLE and port B must see that IDLE to
become active.

An entry is written when at least one of its words is kept. When the buffer is
full the entry is dropped and EV_OVERFLOW is reported. After a reset the receive
side is outside a frame with no previous word, so the tail of a frame cut by a
reset is dropped and a primitive sequence in progress is written once more.

The read side reads whenever its view of the write pointer differs from its
read pointer. It registers the macro output, then decodes and corrects, and
drives ``rd_valid`` and ``rd_pair`` from flops. ``rd_valid`` is never high with
both lanes empty.

Transmit side and fill words
----------------------------

The write side (core_clk) takes a pair when ``wr_valid`` and ``wr_ready`` are
both high. ``wr_ready`` is low while either side is in reset and while all 32
entries are taken, so an accepted pair is never lost for lack of room.
``wr_free`` (0 to 32) is registered and never more than the true number. A data
word or an EOF that arrives outside a frame is written as an empty lane, so the
tail of a frame cut by a reset never leaves.

The read side (tx_clk) fetches entries into a queue of four, decodes them there,
and drives txa_data and txa_ctrl (or txb_data and txb_ctrl) from flops. Each
output lane carries the same lane of the head entry or a fill word. Fill words
are inserted by holding a word back by whole cycles outside a frame, and an SOF
keeps its lane.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Rule
     - Value
   * - Fill words between an EOF and the next SOF
     - 6, or 2 while ``tx_fill_two`` (synchronized) is set or more than 16
       entries are buffered. Two become three when the SOF is in the same lane
       as the EOF.
   * - Words that count as fill
     - Every word sent outside a frame (IDLE, R_RDY, the fill marker, repeated
       sequences)
   * - Fill word sent
     - IDLE, or the last primitive sequence sent while no other word has been
       sent since
   * - Frame start
     - The head is an SOF, the fill count is met, the frame's EOF has been
       written or at least 8 entries are buffered, and the fetch queue is primed
   * - Empty lane inside a frame
     - Sent as an error word
   * - Word with its error bit set
     - Sent with all four control flags set (4'b1111), which the next device
       reads as a code error
   * - EOF outside a frame
     - Dropped
   * - Input falls behind inside a frame
     - The frame is ended with EOFa, the rest of it is dropped up to its EOF or
       the next SOF, and EV_FRAME_CUT is reported
   * - SOF inside a frame
     - The open frame is ended with EOFa first, and EV_FRAME_CUT is reported

A frame that the next SOF ends with no EOF therefore leaves with EOFa and is
reported by its transmit buffer (EV_FRAME_CUT, source 9 or 10), either at that
SOF or earlier, when its input falls behind before that SOF arrives.

``tx_fill_two`` is set by the editor while its hold buffer holds queued traffic
or while the link's ``fill_two`` configuration bit is set. Sending two fill words
instead of six gives back 4 words a minimum-size frame, while the 200 ppm
worst-case difference between the receive and the transmit clock costs only
0.003 words a frame.

With its buffer empty outside a frame, the transmit side repeats the last
primitive sequence that it has sent until it reads the fill marker, and then
returns to IDLE. While the write side is reset, a frame in progress is ended
with EOFa and IDLE is sent until the buffer leaves reset. While the transmit
side itself is reset, IDLE is sent on both lanes with no EOFa.

The high-water mark (16 entries) is half the buffer. The start threshold of 8
entries covers the jitter of two pointer crossings and of the core pipeline when
a frame's words arrive at the receive rate. At 200 ppm slower a 537-word frame
loses less than one entry against the transmit clock.

Pointers and depth
------------------

Pointers are 6 bits (5 address bits and a wrap bit), kept in binary and
published in Gray code from a flop. The write pointer is published in the cycle
in which the macro takes the write, and the read pointer advances at the edge
that latches the read, so the data needs no timing constraint of its own. The
transmit buffer also publishes a 6-bit Gray count of the EOFs written, which
crosses with the write pointer in one 12-bit ``fcj_sync`` and is delayed one read
cycle more, so a counted EOF is always behind the visible write pointer.

A pointer seen on the other side is at most one source cycle (to register it),
the 1.0 ns path bound and two destination cycles old.

.. list-table::
   :header-rows: 1

   * - Pointer seen
     - Age at most
     - ns
     - Steps
   * - Receive write pointer, at the core
     - 1.177 + 1.0 + 2 x 1.0
     - 4.18
     - 4
   * - Receive read pointer, at the rx side
     - 1.0 + 1.0 + 2 x 1.177
     - 4.35
     - 5
   * - Transmit write pointer, at the tx side
     - 1.0 + 1.0 + 2 x 1.177
     - 4.35
     - 5
   * - Transmit read pointer, at the core
     - 1.177 + 1.0 + 2 x 1.0
     - 4.18
     - 4

The steps are how far the pointer can move in that time at its own side's rate.
A side therefore sees the other side's pointer up to 5 steps late, which only
makes it more cautious, never wrong. Above the transmit buffer's high-water mark
16 entries remain. They cover the 5 steps of pointer age, an injected ABTS (9
words, 5 entries) and the words that arrive before two fill words take effect.

Context engine
==============

Table and entry
---------------

The exchange table has 4 ways of 512 sets of 128 bits. Way w is macros 2w (set
bit 8 = 0) and 2w + 1 (set bit 8 = 1), each at address set[7:0]. The table has
no ECC, because its decoder would sit inside the loop from read to write-back.

The set index is bits 8:0 of a CRC-32 state (reflected polynomial 32'hEDB88320,
initial state all ones, no final inversion) after the 40 key bits are shifted in
one at a time from bit 39 down to bit 0. The full key is the tag, so a lookup
never confuses two exchanges.

=======  ===============  =========================================================
Bits     Field            Meaning
=======  ===============  =========================================================
127      valid            Entry in use
126:87   key              {originator N_Port ID[23:0], OX_ID[15:0]}
86:71    rx_id            RX_ID, from a fresh entry's frame, then from every
                          responder frame whose RX_ID is not FFFF
70:69    state            1 open with no sequence open, 2 originator's sequence
                          open, 3 responder's sequence open
68:67    aborts           Aborts outstanding, 0 to 3, saturating
66       own_abort        An ABTS was seen on the link
65       abort_responder  That ABTS came from the responder side
64       block_abort      An ABTS injected by the block is outstanding
63       answer_accepted  A BA_ACC has answered an abort
62       partial          The entry was made from a frame in mid-exchange
61:54    seq_id           SEQ_ID of the last data frame
53:38    seq_cnt          SEQ_CNT expected next
37       acted            A rule action was taken on the exchange
36:34    last_action      Action of the last act
33:30    last_rule        Rule index of the last act
29:26    taken            Sticky: 29 ABTS, 28 frame held, 27 credit withheld,
                          26 rewrite
25:10    stamp            Use stamp
9:0      reserved         0 in new entries, carried unchanged by updates
=======  ===============  =========================================================

Every lookup carries a use stamp from a 16-bit counter that advances by one per
lookup (AB before BA in a round), and the written entry takes it. The counter is
0 after the core reset, so the first lookup's stamp is 0, and TABLE_CLEAR does
not change it. A miss
allocates the lowest invalid way, or else the least recently used way: the
lowest way w such that no other way has a stamp earlier than w's, where a is
earlier than b when a - b is negative in 16-bit two's complement. If the stamps
of one set are 32,768 or more lookups apart the order can be wrong, and way 0 is
then taken. This costs at worst a poor choice of victim. For BA, the way that AB
wrote in the same round counts as the most recently used.

A TABLE_WRITE stores the 128 bits as given. A valid entry whose key does not hash
to its set is never hit but occupies its way. A key written twice into one set
makes a duplicate, and a lookup then takes the lowest way.

Exchange tracking
-----------------

A frame is an ABTS when R_CTL is 81 and TYPE is 00, an answer when R_CTL is 84
(BA_ACC) or 85 (BA_RJT) and TYPE is 00, and a data frame otherwise. A miss gives
a fresh entry (valid, the frame's key and RX_ID, state 1, partial = 1), and the
rules below are applied to the found or fresh entry.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Frame
     - Condition
     - Outcome
   * - Data from the originator, first_sequence = 1, SEQ_CNT = 0
     - Always
     - Restart: a fresh entry with partial = 0, then the sequence step. Never
       unexpected
   * - Data, entry found
     - Sequence open by the same side, same SEQ_ID, SEQ_CNT as expected
     - In sequence
   * - Data, entry found
     - No sequence open, SEQ_CNT 0 or as expected
     - In sequence
   * - Data, entry found
     - Otherwise
     - Unexpected (EV_UNEXPECTED), and the entry follows the frame anyway
   * - Data, entry found
     - aborts > 0, own_abort, abort_responder is this side, partial = 0
     - Unexpected, because the side that sent an ABTS sends data
   * - Every data frame
     -
     - SEQ_ID and the next SEQ_CNT from the frame. State 1 at End_Sequence,
       else 2 (originator) or 3 (responder)
   * - ABTS
     - own_abort = 0
     - aborts + 1, own_abort = 1, abort_responder = the frame's side
   * - ABTS
     - own_abort = 1
     - No change (a repeated ABTS)
   * - BA_ACC or BA_RJT
     - Entry found, aborts > 0
     - aborts - 1, and a BA_ACC sets answer_accepted. At aborts = 0,
       own_abort and block_abort clear
   * - BA_ACC or BA_RJT
     - No entry, or aborts = 0
     - Passed without allocation, never unexpected
   * - Rule act with ACT_ABTS
     - After the frame's own rule
     - aborts + 1 (saturating), block_abort = 1
   * - Data with End_Sequence and Last_Sequence
     - aborts = 0 after the update
     - Entry freed (written with valid = 0)
   * - Answer that makes aborts 0
     - answer_accepted set
     - Entry freed

A miss allocates only when the updated entry stays valid and the frame is not an
answer. An entry that a frame frees is written with that frame's update and
valid = 0, into its way or into the kept victim that held it. A restart writes a
fresh entry, with reserved bits 0. An answer that finds no abort outstanding is never reported, because an
eviction or a restore can drop an abort's record. The injected ABTS travels in
the direction of the frame that triggered it and carries that frame's side, so
the answer is expected from the other side. The sequence initiative bit
(F_CTL bit 16) is not carried to the engine, so either side may open the next
sequence after End_Sequence.

The action is taken (act) when a rule hits, its condition holds (see the jam
engine's rules below), and the jam engine and editor can carry it now (``rule_admissible``).
The written entry records every act. An injected ABTS needs no table access of
its own.

Round
-----

Both directions share one engine, which works in a fixed round of 5 core cycles
counted from the core reset (slot 0 is the first cycle after it).

=====  ====  ==============================================================
Cycle  Slot  Work
=====  ====  ==============================================================
t      0     AB read (``req_ready[0]``), slot-2 way match for AB registered
t + 1  1     BA read (``req_ready[1]``), AB compare
t + 2  2     Restore or debug write, or debug read; BA compare; AB form
t + 3  3     AB write-back and response; BA form
t + 4  4     BA write-back and response; next slot-2 operation chosen
=====  ====  ==============================================================

An entry goes from read to write-back in 3 cycles, against the limit of 4, and
a lookup is answered 3 cycles after its read slot. The request is registered
with its hash before the read slot, so ``req_valid`` must be seen at least one
cycle before it. From ``req_valid`` to ``rsp_valid`` takes 4 to 8 cycles when
nothing else holds the lookup back. A direction's request is accepted in its
read slot only when no table clear is running or waiting, the verdict of its
previous request arrived in an earlier cycle, and its kept-victim register is
free.

A direction is offered a lookup every 5 cycles. The shortest frame that asks for
one (9 words with two fill words, 11 words) arrives every 5.5 receive cycles,
which is 6.47 ns at the fastest receive clock (1.176 ns). Even 8-word frames
with two fill words, which make no request, arrive only every 5.88 ns, so no
backlog builds up. For a lookup in every round, AB's verdict must arrive by slot
4 of the same round and BA's by slot 0 of the next, and it may come in the same
cycle as the response. A later verdict costs the direction one round or more.

Every lookup sees every earlier update. The operations are ordered slot 2 of
round r, then AB of round r, then BA of round r, and the slot-2 operation is
chosen in slot 4 of the round before. The bypasses are these:

* A restore or debug write in slot 2 replaces its way in the view of both
  lookups of its round.
* BA sees AB's write of the same round for the tag match, the replacement order
  and the victim choice.
* Each lookup compares its key with the other direction's kept victim in the
  form cycle. A match updates the victim in its register, with no table write.
  A direction's own victim is always gone before its next lookup.
* A debug read needs none, because every earlier update has been written by
  slot 2.

Lookup requests
---------------

The parser asks for a lookup (``hdr_valid``) once the word after the sixth
header word has arrived and is not an EOF, so a frame too short to carry a CRC
makes no request. A direction has at most one request waiting. A frame whose
header completes while its direction's previous request still waits passes
without lookup or edit and is reported (EV_UNTRACKED). Rules match on the header
alone, so their hits are ready before the slot comes.

Kept victims and the CRC verdict
--------------------------------

Each direction keeps at most one victim: the previous content of the way that
its last allocating lookup wrote, with its set, its way, and the valid bits and
stamps of the four ways of the set. An invalid way is kept too, with the new
key, so that a failed CRC can undo the allocation. While the victim is kept, the
other direction's lookups compare with it and update it (it is then "used"),
every write to its set updates the kept valid bits and stamps, and any later
write to its way marks the new entry there as "touched". Every new victim starts
untouched, and the allocating write itself does not count as a touch. The other direction's
update of a kept victim is loaded from the write-back register one cycle after
its form stage, and a restore or a verdict in that cycle takes it from a bypass,
so no lookup or restore sees a victim without that update. A new victim's entry
is likewise loaded one cycle after the allocating form stage, and the other
direction's lookup, a restore or a verdict in that cycle reads it through a
bypass. The entry to be written back is loaded in slot 0, one cycle after the
restore is taken, from the victim register, which holds every update by then.
The decision is taken in the cycle of the verdict, which can come about 300 core
cycles after the header for a frame of 537 words.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Verdict
     - Condition
     - Outcome
   * - CRC good
     - Victim not used, or invalid
     - Victim dropped (a normal eviction)
   * - CRC good
     - Victim used and valid
     - Written back into another way, no event
   * - CRC failed
     - New entry untouched
     - Victim written back into its own way, undoing the allocation,
       EV_RESTORE
   * - CRC failed
     - New entry touched, victim valid
     - Written back into another way, EV_RESTORE
   * - CRC failed
     - New entry touched, victim invalid
     - Nothing written, no event
   * - CRC failed
     - The lookup found its entry
     - The update stands, EV_HIT_BAD_CRC unless the frame was already
       reported unexpected

"Another way" is the lowest invalid way of the set, or else its least recently
used way, from the kept valid bits and stamps. The entry that it displaces is
lost as in any eviction. A write-back is taken in the next slot 4 after the
decision (AB's victim first, then BA's, then a debug access) and written in slot
2 of the next round. A frame cut by a reset gives a failed verdict. An edited
frame whose received CRC was bad leaves with a CRC that is still bad.

Table clear and debug access
----------------------------

After a core reset, the engine writes zero to one address of all eight macros
each cycle, addresses 0 to 255, in the 256 cycles after the reset ends, and
``clear_busy`` falls after the last write. A TABLE_CLEAR request raises
``clear_busy`` at once. After 5 cycles, in which every accepted lookup writes
back, the same 256-cycle clear runs and both kept victims are dropped. A request
that arrives during a clear starts another one after it. No lookup is accepted
while ``clear_busy`` is high, so frames pass unedited and are reported
(EV_CLEAR_PASS), and the STATUS register shows the clear. Verdicts of lookups
accepted before the clear are consumed and restore nothing.

A debug access is taken in slot 4 when no write-back is pending and no clear is
busy. Its write flag, way and set are sampled in that cycle and its write data
one cycle later, in slot 0, so all of them must be stable from the request to
the answer. A write is presented in slot 2. A read happens in slot 2 and is
answered at the end of slot 4 of the same round. From the request to the answer
takes at most about 12 core cycles when no write-back is pending.

Jam engine and editor
=====================

Each direction has one jam engine with RULES slots and one editor. The jam
engine matches the header, asks the context engine for a lookup, and passes one
decision for each frame that had ``hdr_valid`` to the editor, in frame order.
The editor delays the stream by a fixed number of cycles, applies the decision,
corrects the CRC, injects ABTS frames, removes R_RDYs for the other direction's
jam engine, and writes the transmit buffer.

Rules
-----

A slot matches when ((header XOR value) AND mask) is 0 over the six header words
(192 bits, word i in bits 32i+31:32i). When several enabled slots match, the
lowest slot index wins, and only the winning slot counts in ``hit_count``, and
only for a frame that gets a lookup request. The field layout of the slot
registers is given in `interface <interface.rst>`_. Its condition on the tracked exchange is
judged on the entry before the update.

=============  ===============================================================
Condition      Holds when
=============  ===============================================================
COND_ANY       Always
COND_NEW       The lookup missed, or the frame restarts the entry
COND_KNOWN     The lookup found the entry and the frame does not restart it
COND_ABORTING  The lookup found the entry with aborts > 0
=============  ===============================================================

=============  =================================================  ===============================
Action         Effect when taken                                  Parameter
=============  =================================================  ===============================
ACT_COUNT      The frame passes unchanged                         Not used
ACT_REWRITE    Header word w becomes (word AND NOT mask) OR       Not used
               (value AND mask); words 6 and 7 rewrite nothing
ACT_CREDIT     R_RDYs toward the frame's sender are withheld      Number withheld, 0 withholds one
ACT_REORDER    The frame is held, and later frames pass it        Frames that pass before the
                                                                  release, 0 releases it after
                                                                  its own EOF
ACT_ABTS       An ABTS for the exchange is queued                 Not used
=============  =================================================  ===============================

Action codes 5 to 7 are never admissible, so they behave as a hit without an
action. With ``track_enable`` at 0 the jam engine makes no request and raises no
event, and frames pass unedited.

An action is admissible (``rule_admissible``) as follows, judged when the
request is formed. An admitted request reserves its resource until its
response, so an action that the context engine takes can always be carried out.

=============================  ==============================================================
Action                         Admissible when
=============================  ==============================================================
ACT_COUNT, ACT_REWRITE         Always
ACT_CREDIT                     No withholding in progress and no credit request in flight
ACT_REORDER                    The hold buffer is empty in direct mode, and no hold request
                               is in flight
ACT_ABTS                       BB_Credit is not 0, and fewer than 4 ABTS requests are queued
                               or in flight
=============================  ==============================================================

A refused hold raises EV_HOLD_REFUSED and a refused ABTS raises EV_ABTS_DROP,
when the request is formed.

Decision timing
---------------

The cycle in which ``hdr_valid`` is high is cycle h.

==============  ==================================================================
Cycle           Step
==============  ==================================================================
h               Masked compare of each slot in twelve 16-bit groups, registered
h + 1           Group AND, enable, priority, admission, request formed
h + 2           ``ctx_req_valid`` high until ``ctx_req_ready``
h + 2 to h + 6  Wait for the direction's read slot
ready + 3       ``ctx_rsp_valid``
ready + 4       ``dec_valid``, and ``cnt_upd_valid`` for a tracked frame
==============  ==================================================================

The latest decision therefore comes at h + 10. A frame whose request is formed
while the previous request still waits passes untracked (EV_UNTRACKED). A frame
that gets no lookup (table clear, request port busy, tracking off) gets a pass
decision as soon as it heads the 4-entry decision queue. The CRC verdict goes to
the context engine in the cycle after the response when the frame's EOF has been
seen, or else in the cycle after the EOF.

The editor's delay line has 16 stages. It covers a header whose completing word
comes at most 4 pair times (4.7 ns) after the SOF, idle receive cycles included.
That word leaves the parser at most 6 cycles after the SOF (one entry per
1.176 ns, with one more cycle for synchronizer jitter), and the decision comes at
most 6 + 10 = 16 cycles after the SOF left the parser, which is when the SOF
reaches the decision stage. That stage also takes ``dec_valid`` of the same
cycle. A header completed later may get its decision late. A decision that
arrives after its SOF has passed that stage is discarded, and the frame passes as
it is. An action taken by such a decision is still reported by EV_RULE_ACTION and
recorded in the jam count and the entry's act fields, and an ABTS or credit
action is carried out as for any act, but the editor applies no rewrite or hold
to the frame.

A request that is still waiting 6 cycles after ``hdr_valid`` (behind a restore,
or when a table clear starts while it waits) is withdrawn before the context
engine accepts it. The frame then gets a pass decision and EV_UNTRACKED, and the
table, the hit count and the counters record nothing (SPEC-7 of the design
review). A restore is taken in the slot 4 in which its verdict arrives, or else
in the next slot 4.

Credit and R_RDY removal
------------------------

``credit_outstanding`` counts the SOFs written into the transmit buffer
(``frame_sent``, injected frames included) less the receiver's R_RDYs, counted
before any removal. It saturates at 0 and 255. An R_RDY is removed from a stream
by the editor of the opposite direction, which carries that receiver's R_RDYs
back toward the sender. The jam engine asks for one removal at a time, the ABTS
at the head of its queue first, then credit withholding. An ABTS behind the head
asks only once the ABTS ahead of it has left. The editor counts up to
3 requests, removes the next R_RDY that enters it (lane 0 first, one a cycle),
and answers one cycle later. The removed word becomes an empty lane.

Injected ABTS
-------------

An ABTS takes its credit first. The jam engine has one R_RDY removed from the
receiver's stream toward the sender, and only then offers the ABTS, and only
while ``credit_outstanding`` is below BB_Credit. The sender has therefore given
up the buffer that the ABTS uses, and cannot overrun the receiver. The R_RDY that
the receiver returns for the ABTS passes to the sender, which gets its credit
back. While the receiver's stream carries no R_RDY, no ABTS leaves.

The editor starts the frame only when its output is between frames, the transmit
buffer is out of reset with at least 8 entries free (5 for the frame, the rest
kept free by the write rule below), and the next SOF is at least 2 cycles from
the output. The frame is 5 pairs: SOFi3 and header word 0, words 1 and 2, words
3 and 4, word 5 and the CRC, then EOFt in lane 0.

====  ==================================================================================
Word  ABTS header
====  ==================================================================================
0     R_CTL 81, D_ID of the frame
1     CS_CTL 0, S_ID of the frame
2     TYPE 00, F_CTL: the frame's exchange context bit, End_Sequence, Sequence_Initiative
3     SEQ_ID of the frame plus 1, DF_CTL 0, SEQ_CNT 0
4     OX_ID and RX_ID of the frame
5     Parameter 0 (abort the exchange)
====  ==================================================================================

The sustainable rate at line rate with minimum-size frames follows from the
fill words that the transmit side gives back. Received minimum-size frames are
15 words apart, an odd number, so their SOFs alternate between the lanes and
two fill words suffice between forwarded frames. The ABTS is 9 words long with
its SOF and EOF in lane 0, and every SOF keeps its lane, so the fill words
before and after an injected ABTS are 2 and 3 in some order.

=========================================================  ======
Step                                                       Words
=========================================================  ======
Line time of one received frame (9 words, 6 fill)          15
Forwarded with two fill words                              11
Given back per frame                                       4
Gap with an ABTS: 2 + 9 + 3, in place of 2                 +12
Frames per ABTS: 12 / 4                                    3.0
With the transmit clock 200 ppm slow: 12 / (4 - 0.003)     3.003
=========================================================  ======

You can therefore sustain one ABTS per 3 minimum-size frames in each direction.
If an SOF could change lanes the ABTS would cost 11 words, and the rate would be
one per 2.75 frames, but the transmit side keeps lanes to avoid a realigning
stage. A rule that fires more often has its surplus requests dropped and
reported, and no forwarded frame is lost.

Hold buffer
-----------

Each direction's hold buffer is two 256 x 64 macros, one pair per memory word,
written or read one row (two pairs at one address, the even pair in
``u_hold_even``) per cycle. When both a write and a read wait, they alternate,
except that the write goes first while its 4-pair queue holds 3 pairs or more.
The flag row written after each block takes one of the write's turns, and at
line rate the queue would otherwise overflow. A data row is read with the flags
of its block: from the write side while the rows in the buffer end inside that
block (the writer is in the same block and round), otherwise from a read-side
copy that the block's flag-row write or a flag-row read loads. The copy names
its block and is dropped when the reader leaves that block, so a block's flags
are never used for its rows of a later round.

=========  ===========================================================================
Rows       Content
=========  ===========================================================================
0 to 223   Data, in 7 blocks of 32 rows (448 pairs)
224 + b    Flags of block b, one 64-bit word per macro. Bit 2r + l flags lane l of row r
=========  ===========================================================================

Ordered sets (delimiters and R_RDYs) are kept in the hold memory with the data,
because a flop queue beside it would need about 108 entries per direction (36
minimum-size frames arrive while a 537-word frame is sent, with 72 delimiters
and up to 36 R_RDYs). A flagged word keeps its low 24 bits and carries its kind
in byte 3.

=======  ====================================================================
Byte 3   Kind of a flagged word
=======  ====================================================================
BC       Ordered set
02       SOF (restored to BC on read)
03       EOF (restored to BC on read)
00       Code error (sent again with its error flag, byte 3 cleared)
01       Empty lane
=======  ====================================================================

=========  =====================================================================
Mode       Traffic
=========  =====================================================================
Direct     Everything through the slip queue (8 pairs) or straight to the output
Holding    The held frame's words go to the hold buffer, all else passes directly
FIFO       From the release on, every word goes through the hold buffer
=========  =====================================================================

A hold is admitted only in direct mode with the hold buffer empty, so all 448
data pairs are free for a frame of up to 537 words (269 pairs). The held frame
is released after the number of EOFs in its parameter has passed directly, and
it waits for them without a time limit. From the release until the buffer is
empty, ``tx_fill_two`` is set and all of the direction's traffic passes through
the buffer, which then drains at 4 words a minimum-size frame. A released
largest frame with minimum-size frames behind it at line rate peaks near 270
pairs and drains in about 135 frames. Frames queued there are exempt from the
24-cycle bound. Words that find the buffer full are dropped and reported
(EV_OVERFLOW).

Header rewrite and CRC
----------------------

The rewrite is applied at the decision stage. The editor keeps the CRC of the
difference between the sent and the received frame and XORs it into the
received CRC word, which it marks as the word before each EOF. The sent CRC is
therefore the received CRC XOR (good CRC of the sent frame XOR good CRC of the
received frame). A frame received with a good CRC leaves with a good CRC, and
one received with a bad CRC leaves with the same error syndrome.

Writing the transmit buffer
---------------------------

The editor writes a pair only while ``wr_free`` is at least 3, because the pair
written in the current cycle is not yet counted there, so ``wr_ready`` falls only
while the buffer is in reset. A frame whose SOF reaches the output while the
buffer is in reset is discarded whole, and a frame that loses the buffer after
its SOF is discarded up to its EOF, which the transmit buffer ends with EOFa.
Both raise EV_FRAME_CUT. No frame tail is written without its SOF, and a SOF lost
to a reset edge is not counted as sent.

Originator counters
===================

The counters macro (256 x 64) holds, for each value of the originator ID's low
byte, a 32-bit jam count (bits 63:32) and a 32-bit frame count (bits 31:0). An
update adds one to the frame count, and one to the jam count when an action was
taken. Both counts wrap at 2^32. You can read a counter, or read and clear it,
from the AXI side.

The counters have a 5-cycle round of their own, counted from the core reset.

====  =============================
Slot  Access
====  =============================
0     AB read
1     BA read
2     AXI read, or read-and-clear
3     AB write
4     BA write
====  =============================

Each direction queues up to 4 updates. An update is read at the direction's
next read slot, 1 to 5 cycles after it arrives or later behind queued updates,
and written 3 cycles after its read. One update per frame at line rate (6.47
cycles apart) is well below one per 5 cycles. An update that finds the queue
full is dropped, and an assertion flags it in simulation.

An AXI access is taken in slot 0 and reaches the macro in slot 2. A
read-and-clear is one write of zero, with the macro returning the old word. The
answer follows at most about 9 cycles after the request. The AXI access of a
round is ordered after every update read in an earlier round and before the
updates read in its own round. The BA update takes its old value from AB's
write of the same round when the index matches, and both updates take zero as
the old value when the AXI access of their round clears the same index. The outcome at
the ports is given in `interface <interface.rst>`_.

After a core reset the counters clear all 256 entries, one per cycle, in the 256
cycles after the reset ends. Updates in those cycles are not counted, and an AXI
access waits for the clear. A fabric reset keeps the counts.

Only frames that get a lookup are counted. A frame that passes untracked, or
during a table clear, is not.

Configuration and events
========================

The configuration registers, rule slots included, are fab-domain flops. They
keep their contents through a core reset, and the core reads them on timed
synchronous paths. A rule slot is written as a whole, so a lookup sees either
the old or the new slot. The jam engine registers every slot's control and
rewrite words on the edge that registers the slot's match, because reading them
a cycle later let a header compared in the cycle that ends on the slot's
loading edge take the old match with the new action (design review SPEC-8).

Each event source holds one event while it waits. A collector takes one waiting
source per core cycle in turn (round robin) into a queue of 8 entries in core
flops, and the fab side builds each packet whole in its output registers before
its first beat is offered on evt_tdata. An offered beat therefore stays offered
until evt_tready takes it, and every packet ends with evt_tlast whatever reset
happens in the core. A source may raise an event at most every 2 core cycles,
and the stream carries at most one event packet per 2 fab cycles. The rules for
lost events and the packet formats are in `interface <interface.rst>`_.

Latency
=======

A frame's SOF is written into the transmit buffer at most 24 core cycles after
it is read from the receive buffer (its ``rd_valid`` cycle), when no frame is
held or queued ahead of it. The testbench checks this on every frame. The path
has a fixed latency of 21 cycles.

===========================================  ======
Segment                                      Cycles
===========================================  ======
Receive read to parser output                3
Editor delay line                            16
CRC correction stage                         1
Output register to the transmit buffer       1
Total                                        21
Margin                                       3
===========================================  ======

The delay line is as long as the latest decision needs. The word that completes
the header leaves the parser at most 6 cycles after the SOF, and the decision
comes at most 10 cycles after ``hdr_valid`` (2 to form the request, up to 4 to
wait for the slot, 3 for the lookup and 1 for the decision). An injected ABTS
starts only when the next SOF is at least 2 cycles from the output, so it
delays that SOF by 3 cycles at most, which the margin covers.

Port to port, the bound adds the latency of each buffer and the wait for six
fill words that the transmit side may have just started::

    L = L_rx + 24 x 1.0 ns + L_tx + 3 x 1.177 ns

The receive buffer writes a word into its macro 4 write-clock cycles after the
PHY port samples it, and presents it on ``rd_valid`` 5 core cycles after the
pointer reaches the core side. The transmit side starts a frame once its EOF is
written or 8 entries are buffered, and the EOF count reaches it one read cycle
after the write pointer. Each crossing is allowed the 1.0 ns path, the wait for
the next edge, and one cycle lost to metastability.

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Term
     - Sum
     - ns
   * - L_rx: port to macro, pointer crossing, read, decode
     - 4 x 1.177 + 1.0 + 1.0 + 1.0 + 5 x 1.0
     - 12.7
   * - Rest of a minimum-size frame (5 entries) written at the receive rate
     - 4 x 1.177
     - 4.7
   * - EOF count crossing and its extra read cycle, with metastability
     - 1.0 + 4 x 1.177
     - 5.7
   * - Fetch queue primed and output register
     - 3 x 1.177 + 1.177
     - 4.7
   * - L_tx for a minimum-size frame
     -
     - 15.1
   * - Six fill words in progress
     - 3 x 1.177
     - 3.5
   * - L for a minimum-size frame
     - 12.7 + 24 + 15.1 + 3.5
     - 55.4

Each entry of a frame beyond 5, up to 8, adds 1.177 ns, so a frame of 8 entries
or more crosses within 58.9 ns. A simulation has no metastability and sees up to
one cycle of each crossing less (10.0 ns measured for L_rx). Frames that enter
while a held or injected frame is ahead of them, and until the hold buffer has
drained, are exempt.

Protocol models
===============

The exchange protocol that the table tracks, and the context engine's round with
its bypasses, are model-checked with Murphi (Rumur). ``make model`` runs them
outside CI and fails on any error, on a run without "No error found", and on a
run longer than 300 s. ``make -C model counterexamples`` rebuilds each
counterexample below by flipping one named constant of the model and expects its
error.

=====================  =============================================  ==========  ===========
Run                    Model and setting                              States      Time
=====================  =============================================  ==========  ===========
exchange               ``fcj_exchange.m``, eviction on                2,158,931   35 s
exchange_no_eviction   ``fcj_exchange.m``, eviction off (liveness)    1,129,681   15 s
context                ``fcj_pipeline.m``, context engine             3,042,736   about 90 s
counters               ``fcj_pipeline.m``, counters                   12,879      1 s
=====================  =============================================  ==========  ===========

Times are on 4 threads. All four runs found no error, as recorded with the
models.

Message model
-------------

One exchange key is used for up to 2 exchanges in turn, between an originator on
link A and a responder on link B, each exchange with up to 2 sequences of up to
2 frames. Each direction is an in-order link of depth 2, so the tracker sees the
frames of both directions interleaved in every order the links allow. A frame
that the tracker takes may be clean, have a bad CRC with its key intact (the
update stands, or a victim is restored) or have a corrupted key. Other exchanges
may evict the entry at any time. The originator may send its own ABTS and repeat
it, and the responder answers every ABTS with BA_ACC or BA_RJT.

A frame that the entry does not expect is an error, unless an update of that
exchange was lost to a bad CRC. An answer without a recorded abort is an error,
unless a record was lost. The model also checks that the initiative has one
holder, that an injected ABTS on its way has its abort recorded, that the
originator can always finish its exchanges, and that no state is stuck.

The model leaves out RX_ID, SEQ_ID, DF_CTL and the other F_CTL bits, SEQ_CNT
continued across sequences, class 2 and ACK frames, an ABTS from the responder,
every rule action other than ABTS, frames lost before the block, and all timing
inside the block. A link depth of 3 took 228 s on an earlier state of the model
and was cut to 2 to stay inside the time limit.

The model fixed these rules, which the context engine follows:

* The write-back records an injected ABTS, and the entry counts outstanding
  aborts, because the originator may send its own ABTS as well.
* A responder frame while an abort is outstanding is checked as a normal
  sequence frame, since the responder may send before the ABTS reaches it. An
  originator frame while only the injected abort is outstanding is expected.
* When the last outstanding abort is answered with BA_ACC, the entry is freed,
  and the exchange's later frames are tracked afresh.
* An answer that finds no outstanding abort passes, and is never unexpected.
* A data frame that misses and is not the first of its exchange allocates an
  entry with the frame's sequence state, and is not unexpected.
* After a frame whose key was corrupted, the next frame of the exchange may show
  a SEQ_CNT gap. Its unexpected-frame report is correct.
* An injected ABTS can leave after its exchange has ended and its OX_ID has been
  reused, because it waits for a frame boundary and credit.

.. open: the model takes the ABTS action only on originator frames with no
   abort outstanding and counts up to 2 aborts, while the engine acts on any
   frame and saturates at 3. The engine also checks SEQ_ID and accepts a new
   sequence at the continued count. Settle which rule holds.

Pipeline model
--------------

One set of 2 ways with 3 keys, so every access collides, two directions with
their kept victims and CRC verdicts, and slot 2 carrying a restore, a debug read,
a debug invalidate or nothing. A reference table and reference victims take the
same policy at once, and the pipeline must match them in every compare,
write-back, victim and slot-2 read. A second run steps the counters' round with 2
counters. The model leaves out more sets, more ways, entry contents beyond key
and version, rule actions, core reset in mid-traffic, and raw debug writes. Its
liveness is replaced by a bound: no request or debug access waits more than 3
round boundaries.

With the victims not searched, as the architecture was first written, the model
fails (second-review case 4) and then finds two entries with one tag in a set.
With the fix it passes. A request is then accepted at the latest in the third
read slot after it arrives, 10 cycles later than without restores.

.. open: the model discards a used victim at a good verdict, and keeps no
   victim for a miss into an invalid way, while the engine writes a used victim
   back into another way and keeps an invalid way so that a bad CRC can undo
   the allocation. Settle each and bring model and engine together.

A debug access that has waited one round boundary goes before a restore read,
as the model requires (counterexample P4), and the engine does the same.

The model's bound of 3 round boundaries lets a request wait 10 cycles more than
the 4 that the delay line allows for (SPEC-7 of `design_review <design_review.rst>`_).

Counterexamples as tests
------------------------

=====  ==========================================  ===================================================
Case   Model setting                               Directed test
=====  ==========================================  ===================================================
X1     Abort not recorded                          ABTS rule on the first frame of an exchange, then
                                                   BA_ACC: abort outstanding until it passes, entry
                                                   freed, no EV_UNEXPECTED
X2     Aborts not counted                          ABTS rule while the ABTS waits, the originator's
                                                   own ABTS, both answered: no EV_UNEXPECTED
X3     Responder not tracked during an abort       ABTS rule on the frame that passes the initiative,
                                                   responder replies at once: no EV_UNEXPECTED
X4     Orphan entry kept                           ABTS queued past its exchange, OX_ID reused, ABTS
                                                   rule again, eviction between: no EV_UNEXPECTED
X5     Unmatched answer not passed                 ABTS, eviction, then BA_RJT: passed, no allocation,
                                                   no EV_UNEXPECTED
P1     Victims not searched (case 4)               Full set, AB frame with a bad CRC evicts E, BA frame
                                                   of E before the verdict: one copy of E, F kept
P2     Lookup during a restore                     Bad CRC on an evicting frame with the next frame of
                                                   the direction right behind: victim restored
P3     Each bypass removed                         Debug read and debug write aimed at the set of a
                                                   lookup, in every slot of the round
P4     Debug after write-backs                     Sustained evicting bad-CRC frames both ways with a
                                                   debug read pending: answered within 3 rounds
P5     No AB-to-BA counter bypass                  AB and BA update one counter in one round
P6     No clear bypass (DR-12)                     Read-and-clear of one originator's counter during
                                                   its traffic both ways: conservation
=====  ==========================================  ===================================================

Clocks and modes
================

==========  ======================  =========  ===================================
Clock       Source                  Period     Relation
==========  ======================  =========  ===================================
core_clk    Chip PLL                1.000 ns   Main
fab_clk     Same PLL divided by 2   2.000 ns   Synchronous, rising edges aligned
rxa_clk     PHY recovered           1.176 ns   Asynchronous
rxb_clk     PHY recovered           1.176 ns   Asynchronous
tx_clk      PHY transmit PLL        1.176 ns   Asynchronous, both transmit sides
scan_clk    Pin                     10.000 ns  Shift mode only
==========  ======================  =========  ===================================

The PHY clocks run at 850 MHz +-100 ppm. Their timed period of 1.176 ns is
850 MHz plus 400 ppm, so it covers the tolerance. The slowest period, 1.177 ns,
is the one used for the reset lengths and pointer ages. core_clk and fab_clk are
timed together with no exception.

Setup uncertainty is 3% of each period (30, 60, 35.28 and 300 ps) and hold
uncertainty is 8 ps. Every cell and net carries 5% early and late derate, and
every macro instance 10%, because the macros' Liberty views are typical only.

Each functional clock passes through an ``fcj_clock_mux`` next to its port. The
kit has no two-input multiplexer cell, so the mux is one AO22x2_ASAP7_75t_R
(functional clock on A1, scan_clk on B1) with an INVx1_ASAP7_75t_R on the static
select.

=====  =========  =======  ============================
Mode   scan_mode  scan_en  Clocks
=====  =========  =======  ============================
func   0          0        Functional clocks
shift  1          1        Every tree driven by scan_clk
=====  =========  =======  ============================

Timing is signed off in both modes at three corners. The supplies are those of
the kit's Liberty headers. The kit has one set of RC rules, so every corner uses
the same extracted RC, with the 5% derate.

======  ==========  ===========  =================================
Corner  Supply      Temperature  Checks
======  ==========  ===========  =================================
SS      0.63 V      100 C        Setup and hold, IR drop
TT      0.70 V      25 C         Hold
FF      0.77 V      0 C          Setup and hold
======  ==========  ===========  =================================

Resets
======

Each domain has its own active-low reset port. Its ``fcj_reset_sync`` passes
both the assertion and the release through two flops on the domain's clock.
Every other flop takes the synchronized reset as synchronous data, because
ASAP7 has no scan flop with an asynchronous reset, so the reset net never
changes inside a flop's setup window. A domain is reset only while its clock
runs, and the minimum lengths below count cycles of each clock. In shift mode
scan_mode holds every synchronized reset inactive.

Each elastic buffer is one reset unit, with one ``fcj_elastic_reset`` per side.
A side exports a run flag (a flop), which reaches the other side through an
``fcj_reset_sync``, so nothing is asserted asynchronously.

=====  ==============================================  =========  ==================
State  Entered when                                    Pointer    Other logic
=====  ==============================================  =========  ==================
RUN    It has seen the other pointer at zero, has      Moves      Works while the
       spent 4 cycles in ZERO, and its own domain                 other run flag is
       reset has ended                                            also seen high
HOLD   Its own domain reset, or the other run flag     Held       Cleared
       falls
ZERO   It sees the other run flag low, or has spent    Zero       Cleared
       14 cycles in HOLD
=====  ==============================================  =========  ==================

A side therefore keeps its Gray pointer unchanged until the other side is in
reset, so a pointer never moves by more than one code step at a sampler that
uses it. A side in RUN leaves only when the other run flag falls, so one that
never saw the flag high (after a flag pulse too short to sample, or at power-up)
keeps its own flag high, its pointer at zero and its logic idle. HOLD therefore
also ends after 14 cycles. A side that did see the flag drops its own flag within
about 11 cycles of the side in HOLD (two path bounds and four edges of each clock),
so the limit only ends the wait for a side that will never answer. The read side shows nothing until both sides are in RUN. A read side
that leaves RUN while its output is inside a frame gives one ``rd_cut`` pulse,
unless its own domain is being reset. Once a side has entered HOLD the
handshake completes on its own, so a buffer needs no long reset, but it needs
both clocks to run. While one side's clock is stopped the other side stays in
reset and shows empty or sends IDLE.

A frame cut by a reset loses its tail. The parser ends a frame whose input was
cut with EOFa and reports it, and the receive side drops the words that follow
up to the next SOF. The transmit side writes the rest of a cut frame as empty
lanes, so no word leaves on a link without its SOF.

A reset of one side alone never reads as a request on the other side. The
request toggles of the fab side (table clear, debug access, counter access and
error injection) follow only the core reset, so a fab reset alone neither makes
nor withdraws a request. The receive or transmit side of an error-injection
toggle ignores requests while it is in reset, because such a reset leaves the
toggle as it is.

No port accepts a transfer while the logic behind it is in reset. The outcome
of each reset for a transfer in progress on the ports is given in
`interface <interface.rst>`_. Inside the block a reset alone has the following effect.

=============  =========================================================================
Reset alone    Effect
=============  =========================================================================
rst_rxa_n      Receive buffer A is emptied on both sides. The frame in progress is
               ended with EOFa toward link B. A cut after the frame's lookup gives a
               failed verdict. Direction BA is not affected.
rst_rxb_n      As rst_rxa_n, for receive buffer B and direction BA.
rst_tx_n       Both transmit buffers are emptied on both sides. IDLE is sent on both
               links while the transmit side is in reset, and the tails of the frames
               being written are dropped as empty lanes.
rst_core_n     Every core unit, the event queue and all four buffers are reset. The
               table is cleared after the release (256 cycles). The fab-domain
               registers keep their contents and the request toggles return to 0.
rst_fab_n      The configuration registers and rule slots return to their reset values
               (every slot disabled), and the event queue and packet builder are reset.
               The request toggles keep their values.
=============  =========================================================================

A port pulse of N cycles of the domain's clock always meets at least one clean
sampling edge when N >= 2, and then holds the synchronized reset for at least
N - 1 cycles. Every flop clears in one cycle of reset, and the buffer handshake
needs no more than that, so 2 cycles suffice for the receive and transmit
domains. The configuration side needs 4 fab cycles, its synchronizer and one
more cycle of internal reset. It must also see the core reset at one fab edge,
which takes 2 fab cycles of core reset.

============  ===================  ===============================================
Reset port    Minimum low time     Buffer sides reset
============  ===================  ===============================================
rst_rxa_n     2 rxa_clk cycles     Write side of receive buffer A
rst_rxb_n     2 rxb_clk cycles     Write side of receive buffer B
rst_tx_n      2 tx_clk cycles      Read sides of both transmit buffers
rst_core_n    4 core_clk cycles    Read sides of both receive buffers and write
                                   sides of both transmit buffers
rst_fab_n     4 fab_clk cycles     None
============  ===================  ===============================================

Every clock must run throughout, and lengths count from the port's falling edge
to its rising edge. Counted from the port's rising edge, a buffer keeps every
input word presented from the following edge on.

* When the reset is on the buffer's write side, from the 5th rising edge of the
  write clock. Two synchronizer stages, one more edge if the first stage goes
  metastable and the step to RUN take 4 edges, and the write side is active at
  the next one.
* When the reset is on the read side, after 4 cycles of the read clock, in which
  the read side reaches RUN, and then 5 cycles of the write clock, in which the
  run flag crosses its 1.0 ns path and the write side's synchronizer. With
  ``rst_core_n`` this is 4 core cycles and 5 rx cycles for a receive buffer, and
  with ``rst_tx_n`` 4 tx cycles and 5 core cycles for a transmit buffer.

These figures need a reset of at least 24 ns, in which the other side finishes
its part of the handshake (HOLD, ZERO and its own RUN). A shorter reset, down to
the minimum, counts as if it had risen 24 ns after its falling edge. After the
core reset the table clear adds 256 core cycles before the first lookup.

.. open: the core minimum covers the buffers and the configuration side; the
   context engine, jam engines, editors and counters have not yet stated theirs.

Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Crossing
     - Scheme
     - Bound
   * - Buffer write and read pointers, and the transmit EOF count
     - Gray code through a two-stage ``fcj_sync`` (12 bits for the transmit
       write pointer with its EOF count)
     - 1.0 ns
   * - Buffer data
     - Read only behind the synchronized write pointer
     - None, the regfile has no arc between its clocks
   * - Run flags between the sides of a buffer
     - ``fcj_reset_sync`` on the other side
     - 1.0 ns
   * - Error injection into the receive domains
     - Toggle and kind through one ``fcj_sync`` of 2 bits, the kind stable
       before the toggle
     - 1.0 ns
   * - ``tx_fill_two`` into the tx domain
     - Level through ``fcj_sync``
     - 1.0 ns
   * - Buffer events into core_clk (overflow, ECC, frame cut)
     - Toggle through ``fcj_sync``
     - 1.0 ns
   * - Reset ports
     - ``fcj_reset_sync`` per domain
     - 1.0 ns
   * - Configuration, status, requests and event packets between core_clk and
       fab_clk, error injection into the transmit buffers' write side
     - Timed together as synchronous paths
     - None needed

Each bound is a set_max_delay with -ignore_clock_latency and the path has no
hold check. The rx, tx and scan clocks are asynchronous to each other and to
core_clk and fab_clk.

Every bound is 1.0 ns, and not one destination period. A Gray bus is safe only
if, at the sampling edge, the bits of two successive values cannot be mixed.
That needs the spread of the bus's path delays to be less than the interval
between the source's changes, as well as within the destination period. A
pointer launched on core_clk changes every 1.0 ns. With a bound of 1.176 ns,
bit 0 of one value on a 1.15 ns path and bit 2 of the next value on a 0.05 ns
path reach the tx_clk sampler together, and it reads 5 for the true 4. A bound
of 1.0 ns is within both the source's step and the destination period for every
pair of clocks here, and the buffer depth assumes it.

Port timing
===========

All budgets count from the mean clock arrival at the registers. Every input is
driven by BUFx4_ASAP7_75t_R. Every output drives 10 fF, which covers one BUFx4
input (0.54 fF) at the end of up to 55 um of route at 0.17 fF/um.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - rxa_data, rxa_ctrl, rxa_valid
     - func
     - rxa_clk
     - 470 / 0 ps
     -
   * - rxb_data, rxb_ctrl, rxb_valid
     - func
     - rxb_clk
     - 470 / 0 ps
     -
   * - txa_data, txa_ctrl
     - func
     - tx_clk
     -
     - 470 / 0 ps
   * - txb_data, txb_ctrl
     - func
     - tx_clk
     -
     - 470 / 0 ps
   * - cfg_tdata, cfg_tkeep, cfg_tlast, cfg_tvalid
     - func
     - fab_clk
     - 1,000 / 0 ps
     -
   * - cfg_tready
     - func
     - fab_clk
     -
     - 1,000 / 0 ps
   * - evt_tdata, evt_tkeep, evt_tlast, evt_tvalid
     - func
     - fab_clk
     -
     - 1,000 / 0 ps
   * - evt_tready
     - func
     - fab_clk
     - 1,000 / 0 ps
     -
   * - scan_in, scan_out, and every data, control and reset port
     - shift
     - scan_clk
     - 4,000 / 0 ps
     - 4,000 / 0 ps

scan_mode and scan_en are constant in each mode (0 in func, 1 in shift). In func
mode the reset ports are asynchronous and bounded as crossings, scan_clk is held
at 0, and scan_in and scan_out carry no timed path. In shift mode the functional
clock ports feed only the deselected input of each clock mux.

Scan and clock gating
=====================

Every flop is an SDFHx1 scan flop except the two flops of each reset
synchronizer. Sixteen chains (scan_in[k] to scan_out[k]) are stitched by
location after global placement and differ in length by one flop at most. The
domains are strung together in the order fab, core, rxa, tx, rxb, and each
domain is ordered by location. A chain that passes from one clock domain to the
next gets a DLLx1 lockup latch there. In shift every tree is driven by scan_clk,
but each tree still has its own insertion delay. The latch is clocked by the
launching flop's clock and is open while that clock is low, so the next domain
takes the bit half a scan_clk period (5 ns) later, which is far more than any
insertion difference (at most 350 ps). It adds no shift cycle. Five domains
need four latches at least, and the stitch uses exactly four. No chain, and no
domain stretch within a chain, starts or ends on the first stage of an
``fcj_sync``.

Each scan_out[k] is driven by an AND2x2 of the chain's last output and scan_en,
so scan_out is 0 in func mode and no functional path reaches it.

ASAP7's SDFHx1 has only an inverted output (QN), so each flop inverts. The
lockup latches do not. A chain with an odd number of flops therefore shows each
bit inverted at scan_out, and one with an even number shows it true. The shift
simulation (``scripts/scan_shift.sh``) checks every chain bit by bit and every
flop's state against the chain list.

==========  ============  ==============================  ===============
Chains      Flops each    Domains                         Lockup latches
==========  ============  ==============================  ===============
0 to 6      1,117         fab                             0
7           1,117         fab, core                       1
8 to 12     1,117         core                            0
13, 14      1,118         core                            0
15          1,118         core, rxa, tx, rxb              3
==========  ============  ==============================  ===============

These are the figures of the first stitched placement (17,875 scan flops, of
which 8,082 are in the fab domain and 7,680 of those are rule slot bits). They
move with the netlist. Chains 0 to 12 invert and chains 13 to 15 do not.

Clock gates are ``fcj_clock_gate`` instances (ICGx1) with their test enable on
scan_en. They gate the rule slot registers, the header capture registers, the
delay lines and the table-clear counter.

Floorplan
=========

The outline is 1.4:1, wide along the south edge, at 309.744 x 221.400 um.
Coordinates are from the core's south-west corner.

==================================================  ==============
Quantity                                            Value
==================================================  ==============
Standard cells at synthesis, scan flops and taps    17,207 um2
The same, grown by 1.19 to the routed design        20,477 um2
Eight 256x128 macros, 16.72 x 84.0 um               11,236 um2
Five 256x64 macros, 16.72 x 42.0 um                 3,511 um2
Eight 32x46 regfiles, 6.08 x 16.8 um                817 um2
Core, 309.744 x 221.400 um                          68,577 um2
Keep-out, 24 x 24 um                                576 um2
Utilization, (20,477 + 15,564) / (68,577 - 576)     53.0%
==================================================  ==============

Utilization counts standard-cell area (taps included, filler and decap
excluded) and macro area over the core less the keep-out, on the routed design.
The core is the die. Its size is computed from the synthesized cell area, the
growth of the scan flops (0.0729 um2 a flop) and the taps, grown by the factor
of 1.19 that repair, the clock trees, hold buffers and the timing ECO added between
the floorplan and the routed design of run R2, for 53% within 2 points. (R2's
outline, 301.428 x 215.460 um, was sized with run B2's 1.08, from before the ECO
existed, and R2 routed at 56.01%.) The plan's 252 x 180 um
outline assumed 8,300 um2 of standard cells; the design at RULES = 4 has about
twice that, so the outline is larger by the same measure.

Regions
-------

===============  ==========================================================================
Region           Contents
===============  ==========================================================================
Keep-out         x 0 to 24, y 0 to 24. Hard placement blockage, no rows, and routing
                 obstructions on M1 to M7, for the process and voltage monitor that
                 also serves the SerDes. The power grid leaves it empty as well.
South band       y 0 to 30. Link A ports from x = 24 eastward, tx_clk, then link B ports.
                 Each buffer's two regfiles (lane 0 in MY, lane 1 in R0) sit at y 10 to
                 26.8, centred over the buffer's own pins.
Middle band      y 30 to 137.4. Parsers at the receive ends, jam engines, editors at the
                 transmit ends (AB west to east, BA east to west). Hold macros for BA at
                 x 0 to 47.44 and for AB at x 262.30 to 309.74, y 30 to 72 (even macro
                 in MY, odd in R0). Context engine under the table's centre. Counters
                 macro in MY 2.16 um under way 2's bank 0 (x 154.88 to 171.60, y 93.22
                 to 135.22), with its pins toward way 2's channel.
North band       y 137.4 to 221.4. The exchange table, flush with the north edge at
                 x 60.00 to 249.76. Ports in the corners west and east of it.
===============  ==========================================================================

Each pair of macros with one function faces a common pin channel of 14 um:
the two macros of one way (bank 0 in MY, bank 1 in R0), the two hold macros of a
direction, and the two regfiles of a buffer. The fakeram macros have all their
pins on the west edge on M4 and block M1 to M4, so they are used only in R0 and
MY and signals cross them on M5 to M7. Pairs abut back to back, and a pair's
outer macro sits flush with the core edge where there is one. Rows shorter than
14 um beside a macro get no taps, so every gap under 14 um between macros, the
keep-out and the core edge gets a hard placement blockage and its rows are cut.
Each pin channel, and 4 um beyond its open ends, carries a soft placement
blockage. The rows along the north and south edges are removed, because their
rails would meet the M5 edge pins.

=================================================  ==========================
Width                                              um
=================================================  ==========================
One way: 16.72 + 14 + 16.72                        47.44
Table: 4 x 47.44                                   189.76
Each north corner: (309.744 - 189.76) / 2          59.99
Hold pair: 16.72 + 14 + 16.72                      47.44
Middle band left for logic: 309.744 - 2 x 47.44    214.86
Regfile pair: 6.08 + 14 + 6.08                     26.16
Four regfile pairs                                 104.64, of 285.74 beside
                                                   the keep-out
=================================================  ==========================

The table is 84 um tall (y 137.38 to 221.38) and the hold macros 42 um (y 30 to 72), so
a hold stack of two macros would not fit between the keep-out and the table.
That is why each direction's hold macros form a facing pair at the edge.

====  =============  =============  =============  ======
Way   Bank 0 (MY)    Pin channel    Bank 1 (R0)    Macros
====  =============  =============  =============  ======
0     60.00-76.72    76.72-90.72    90.72-107.44   0, 1
1     107.44-124.16  124.16-138.16  138.16-154.88  2, 3
2     154.88-171.60  171.60-185.60  185.60-202.32  4, 5
3     202.32-219.04  219.04-233.04  233.04-249.76  6, 7
====  =============  =============  =============  ======

x ranges in um.

Pins
----

Pins on the north and south edges are on M5. The south pins are spread evenly
from x = 24 to the east edge in this order: rxa lane 0 (data 0 to 31, ctrl 0 to
3), rxa_clk, rxa_valid, rxa lane 1, txa lane 0 and lane 1, tx_clk, then link B in
the same order.

=============================================================  ======  ===========================
Ports                                                          Pins    Place
=============================================================  ======  ===========================
Link A receive and transmit                                    146     South, from x = 24
tx_clk                                                         1       South, between the links
Link B receive and transmit                                    146     South, to the east edge
cfg ports, resets, scan_clk, scan_mode, scan_en, scan_in       99      North, x 0 to 60.00
core_clk and fab_clk, 0.5 um apart                             2       North, x = 131.2
evt ports, scan_out                                            91      North, x 249.76 to 309.74
=============================================================  ======  ===========================

core_clk and fab_clk enter at the centre of way 1's pin channel, the point of
the north edge nearest the die's centre, so that both trees start together.

Layers
------

Signals use M1 to M7. M8 and M9 carry only power. Clock trunks run on M6 and M7
under a double-width, double-spacing rule.

Clock trees
===========

Every tree is built from its mux to the registers and macros of its domain,
with trunks on M6 and M7. The clock mux and clock gate wrappers instantiate RVT
cells (AO22x2 and ICGx1), and the tree stage swaps them for SLVT cells of more
drive (AO22x2 and ICGx4) before any tree is built. The tree buffers are SLVT
too. SLVT took the mean core and fab arrival from 490 to 408 ps against LVT in
run B2.

==========================  ======  =====
Figure, at SS               Budget  Limit
==========================  ======  =====
Insertion delay per domain  300 ps  350 ps
Skew per domain             60 ps   80 ps
==========================  ======  =====

Clock gates are split by the location of their registers before any tree is
built. The RTL has 57 gates, from 8 to 1,391 registers each, and a gate's
registers are spread over up to 250 x 100 um. Each gate's registers are divided
into groups of at most 24 within 50 um, the size of a leaf cluster, and each
group gets its own copy of the gate at the group's centre. Every copy shares the
gate's clock, enable and scan-enable nets, so the function, the equivalence and
the scan chains are unchanged, and the enable net gains one load a copy. The
tree builder leaves the gated nets to the copies and reaches each copy as a
sink, so gated registers sit one gate below the tree, where ungated registers
sit one leaf buffer below it. A single gate had put a subtree of its own below
one sink, with its registers 40 to 140 ps ahead of the ungated ones (run B2)
and up to 313 ps of clock slew at TT behind the header capture gate (run R3).

Buffers are placed every 50 um along the tree's branches, and the tree builder
repairs long clock wires. At 100 um the upper nets of run R3's trees spanned up
to 266 um, at up to 144 ps a stage.

core_clk and fab_clk are measured as one set of sinks. After the trees are
built, delay is added at the root of the earlier tree, one buffer at a time,
while the common spread of their sink arrivals at SS falls. Equal means alone
can leave two trees of 60 ps skew each 108 ps apart together. The 2:1 paths
between them then see no more than the common skew. The SRAM
clock pins are taken off the tree builder's macro tree and joined to the
register tree, so that the macros are clocked with the flops around them.
Each macro gets its own buffer at the row nearest its clock pin, fed from the
tree level whose arrival brings it nearest its domain's mean, and padded with
buffers when it is still early. A gate whose registers still arrive early on
average is padded ahead of its clock input in the same way.

The figures of each step at SS, before the trees are routed, are these.

=====================================================  =========  ==========  ===========
Tree, core_clk and fab_clk as one set                  Skew (ps)  Last (ps)   Run
=====================================================  =========  ==========  ===========
One gate per enable, branch buffers every 100 um       140        515         R3
Gates split, gated nets left to the copies, 50 um      95         436         C1 (D)
The same on the placement of commit ae7372a            167        475         C1 (46f60df)
As above, gates clustered within 50 um by the builder  122        427         C1 (M1), R4
As above, root pad set by the common spread             99         430         C1 (B1)
=====================================================  =========  ==========  ===========

The builder groups the gate copies, which it treats as macro sinks, in its own
clusters of up to 168 um unless told otherwise, and on run R4's placement one copy sat
266 um from the leaf that fed it (commit 46f60df). Neither limit is met yet at this stage. The
remaining spread comes from the fab_clk register tree (about 620 ungated
registers over the whole core, with 184 um upper nets) and from the depth of the
core tree (9 to 10 buffer stages after the mux at 94 ps). A designed upper
distribution was tried as an H-tree of buffers from the core's centre with the
builder's leaf clusters below it (run H1), and it came out later than the
builder's tree, so it is not used.

The timing ECO on the first routed layout splits every clock net whose sinks see
more than 60 ps of slew at SS, so that the final route meets the 60 ps clock slew
limit at TT: a leaf net's slew is mostly its wire's and reads only a little
higher at SS (run R4: 75.9 ps at SS against 71.3 ps at TT on its worst net). The
driver, a leaf buffer or a gate copy, is copied onto the same input nets and
takes the sinks beyond the median along the net's longer side. In run R4's first
route 52 nets were over that figure.

The ECO times each net by the best figure that it has for that net. Setup is
repaired first, by cell size and threshold voltage only, on the first route's
extraction alone: a resize keeps every net's pins, so each net keeps its
extracted wire (on run R6's first route this took setup from -122.8 to
+25.7 ps at SS, and reading the extraction again gave the same figure). The
split clock nets, and the nets above each split driver, are timed by their
placement estimate with the tree stage's M5 clock wire, merged into a copy of
the extraction by flow/spef_merge.py, because OpenSTA's read_spef drops every
parasitic that it does not read: with the split nets bare, run R6's hold repair
saw a leaf clock 25 ps early and four endpoints missed hold at FF. Nets that the
electrical and hold repairs make are estimated with M2's wire, the most
resistive signal layer, since on R6's first route the extracted wire was 1.10
times the placement estimate at the median and 1.56 times at the 90th
percentile. Hold is repaired to 20 ps at SS and FF, and to 35 ps at the
endpoints clocked below a split clock driver, whose clock wire is an estimate in
both sessions (run E5). At its end the func session
writes the extraction with every net that it made or gave other pins replaced by
its estimate; the shift session's hold repair and the ECO's closing slack report
read that.

After the final route, a slew ECO (flow/final_eco.tcl) extracts the final layout
as the views do and gives the driver of every signal input pin above 90% of the
320 ps slew limit at SS the next faster flavour of the same cell (R to L, L to
SL). The flavours share the footprint and pin shapes, so no wire changes. The
timing ECO's electrical repair reads the first route's extraction, and the final
route lays every wire anew: on run R8 one net came out 20% heavier and its load
pin reached 322.2 ps. A swap that would take the hold slack through its driver
under 20 ps at FF is undone (run E6: four swaps on R8's final database, the
worst pin at 283.9 ps, hold through the drivers 148 ps or more). The swaps are
chosen in one session and made in another that reads the routed database
afresh, because a database written after extract_parasitics carries reordered
wires that fail the routing, DRC and LVS checks (run R9). A net whose driver is
already SL, or whose slew is set by its wire rather than its driver, is listed
and left: on R9's final route the SE net of u_config's slot clock gates behind a
BUFx16f stayed at 326.9 ps at FF, which no swap reaches.

The same session then repairs setup in the same way. The timing ECO meets setup
on the first route's extraction, and on run R11 the final route's wires left 4
endpoints under zero at SS (-14.5 ps at worst, both way-2 banks' wd_in[69] and
wd_in[70], from u_context.wdata_zero[5] through an OA211x2 and four buffers of L
and R flavour). Each cell on the data path of every endpoint under +10 ps at SS,
the launching register included and the clock network ahead of it left out,
takes the next faster flavour, with the same hold guard at FF on each of its
pins; the paths are found again after each round, for up to six rounds. On R11's
final route (run E7) one round swapped 14 cells on the paths of 5 endpoints and
left none under +10 ps on the session's extraction.

The scan_en and scan_mode trees are constants in every mode, so no timing repair
looks at them, and electrical repair buffers them by the wire estimate, which
reads their wires far lighter than the route lays them: R9's slot-gate SE net
read 140 ps of slew at SS on the placement estimate, 283 ps on the first route's
extraction and 326.9 ps at sign-off. After the global-route stage's electrical
repair, every net of those trees whose loads span more than 40 um (half the
perimeter of their box) is cut by halving the longer side of the box into groups
of at most 16 loads within 25 um; each group of three loads or more gets a
BUFx4f at its centre and the driver keeps the rest. On R9's global-route
database this split 53 of the trees' 513 nets with 260 buffers; in run R10 it
split 53 of 512 with 257, and no pin of the trees was above 288 ps at SS on the
final route. A net whose loads stand apart, so that no group of three forms, is
left to the ECO's electrical repair (R10: 317.2 ps at a request gate's SE pin
on the first route, 247.0 ps after the ECO).

The SI pin of the first register of each scan chain is repaired to 50 ps. Its
path runs from a scan_in port through hold buffers and the port's buffer over
about 100 um of wire, which the ECO times by placement estimates, and the final
route made it faster: on run R9 scan_in[8] to u_jam_ba.abts_queue[2][51] read
+23.7 ps at FF on the shift session's closing parasitics and -1.4 ps on the final
extraction (sign-off -6.0 ps); on run R7 the same path read +59.0 and +21.3 ps
(run E5). Only 16 endpoints take this margin; in run R10 shift-mode hold was
met at every corner (+6.9 ps at FF, on a functional path).

The macros' 50 ps hold time, and the PHY input ports with a minimum input delay
of 0, are the main source of hold buffers. Hold buffers may take at most 10% of
the cell area, and they are counted at the first clock-tree run and after the
ECO. Macro input hold is repaired with hold buffers on the data side. The macro
clock taps are not moved earlier than their domain's mean, because that would
take setup from the paths into the macros, among them the table's write-back in
the 4-cycle loop, and widen the domain's skew.

Power grid
==========

M1 and M2 carry the cell rails. Straps run on M5 and M6, and a mesh of M7, M8
and M9 straps carries the supply from the block pins on M9. The macros' M4
supply pins are joined by a macro grid on M5; over each regfile the macro grid
adds M6 and M7 straps joined to the M8 mesh, since a regfile draws its 0.8 mW
through pins 6 um long. Every M9 strap is a block pin, and the sign-off analysis
feeds the grid over all of them. M8 and M9 carry no signal, so their pitch is
set by the drop alone: at 32.4 um, run R1's layout dropped 6.2% at the regfiles,
with up to 4 mA running 12 um along an M8 strap to the next M9 strap.

=====  =========  =========  ==========================================
Layer  Width, um  Pitch, um  Use
=====  =========  =========  ==========================================
M1     0.018      0.54       Cell rails
M2     0.018      0.54       Cell rails
M5     0.12       5.4        Straps
M6     0.288      5.4        Straps
M7     0.544      21.6       Mesh
M8     1.6        10.8       Mesh
M9     1.6        10.8       Mesh and block pins
M5     0.12       2.7        Macro grid over each macro, to its M4 pins
M6     0.288      2.7        Macro grid over each regfile
M7     0.544      3.0        Macro grid over each regfile, to M8
=====  =========  =========  ==========================================


Static IR drop must stay within 3% of the supply on VDD and on VSS. It is
analysed at SS, with the workload's activity and the SRAM power below, so the
limit is 3% of 0.63 V, 18.9 mV per rail.

=========  =====  ========  ======
Macro      Count  Each      Total
=========  =====  ========  ======
256x128    8      3.0 mW    24.0 mW
256x64     5      1.8 mW    9.0 mW
32x46      8      0.8 mW    6.4 mW
All        21               39.4 mW
=========  =====  ========  ======

The macros alone draw 62.5 mA at 0.63 V. The block is one flat level, so the
whole 3% is its own share.

.. open: the feed points stand for the chip grid, which the architecture does
   not give; the first IR run decides whether the mesh pitches hold.

Sizing parameter
================

RULES sets the rule slots per direction (range 4 to 12). It is the parameter
that moves the size most. Run S1 synthesized 107,295 cells at RULES = 8 and
98,057 at RULES = 4, so each slot costs about 1,150 cells per direction and a
step of RULES moves the total by about 2,300 cells. RULES is fixed at 4, the
smallest accepted value, with the outline at RTL freeze.

Planned and measured size
-------------------------

The plan estimated 47,800 cells at synthesis for RULES = 8 and set the planned
size at about 48,000 placed cells. Every accepted value of RULES gives more than
twice that, so the planned size is corrected to the measured one.

=======================================  ===================  =========================
Stage, RULES = 4                         Cells                Run
=======================================  ===================  =========================
Synthesis                                103,827              R11 (R3: 102,174)
Placement, taps excluded                 112,725              R11 (R3: 111,197)
Routed, with hold and repair buffers     139,558              R11 (R3: 131,069)
=======================================  ===================  =========================

Taps, fill and decap are excluded from the routed count. The original estimate
of about 48,000 placed cells is kept in the table below for comparison, and the
planned size is now about 111,000 placed cells at RULES = 4. Run R11, one clean
run of commit d9714a3, placed 112,725 cells, 1.4% more than R3; the RTL changed after R3
(commits cfd33dd and 037eb1d), and the share of each change in the difference
was not measured.

The synthesis report of run R3 is flat and gives only the total. The unit
figures below come from a synthesis of commit ae7372a with the steps of
flow/synth.tcl and the hierarchy kept, which is not a recorded run. Its units
add up to 115,675 cells, against 102,661 for the same commit synthesized flat,
because a flat synthesis propagates constants and shares logic across the unit
boundaries. Each unit figure is therefore an upper bound on the unit's share of
the flat netlist. Macros are not counted.

=====================================  ===============  ==============  =======
Unit                                   Plan, RULES = 8  Cells           Flops
=====================================  ===============  ==============  =======
Receive buffers, each                  1,500            3,530           851
Parsers, each                          2,500            4,625           911
Context engine                         5,000            18,231          2,765
Jam engines, each                      10,000           10,106          1,743
Editors, each                          4,000            15,825          3,460
Transmit buffers, each                 1,500            5,650           1,184
Counters                               800              1,751           336
Configuration                          see note         10,554          4,537
Events                                 see note         5,587           2,171
Clock muxes and reset synchronizers    not estimated    35              10
Total                                  47,800           115,675         26,117
Placed, taps excluded                  about 48,000     112,725 (R11)
=====================================  ===============  ==============  =======

The plan counted 3,000 cells for configuration and events together, and the
rule slots under the jam engines. In the RTL the slots are fab-domain flops of
the configuration unit: 465 a slot (192 value, 192 mask, 17 control and 64
rewrite bits), so 3,720 of the configuration's 4,537 flops at RULES = 4. Run S1
counted 8,062 configuration flops at RULES = 8, of which 7,440 were slot bits,
and 3,478 flops in each editor.

The units exceed the plan's estimates for these reasons:

* Every flop is a QN-only scan flop, so synthesis adds about 10,000 inverters
  (10,285 INVx1 cells in run R3's netlist).
* Each editor holds a 16-stage delay line of 87 bits a stage, the 8-pair
  slip queue, the hold buffer's write and read queues and the CRC correction as
  XOR matrices, about 15,800 cells against 4,000.
* The context engine holds four per-way copies of the slot-2 entry and a fifth
  copy of its read fields, two kept victims with their summaries, the kept
  entry and the bypasses, about 18,200 cells against 5,000.
* The configuration unit holds the rule slots, the seven staging beats of a
  packet and the response, about 10,600 cells against a shared 3,000.

Size ceiling
------------

The locked limits give a ceiling of cells = 96,000, twice the plan's 48,000.
It applies to synthesized cells, and the size check allows 1.5 times it, which
is 144,000 cells. Run R11's netlist passes at 103,806 cells as the check counts
them (R3's at 102,153). The check therefore does not hold the design to the
planned size.

Figures of run R11
------------------

Run R11 is one ``make signoff`` in a clean checkout of commit d9714a3 (runs/r11_release.rst). It is
not release 1.0: sign-off failed on setup at SS, -14.5 ps on 4 endpoints, and passed every other
check. Its figures against this specification's targets:

====================================  ======================================  ==================
Figure                                R11                                     Target
====================================  ======================================  ==================
Core and fab clock tree at SS         449.4 ps insertion, 128.1 ps skew       350 ps, 80 ps
Same at TT, FF                        363.1 / 110.3 ps, 319.9 / 104.6 ps
rxa, rxb, tx trees at SS              at most 204.7 ps, 27.8 ps of skew       350 ps, 80 ps
Clock slew at TT                      50.0 ps                                 60 ps
Setup at SS, TT, FF                   -14.5, +183.2, +268.4 ps                met
Hold, func and shift, SS, TT, FF      worst +7.3 ps at FF                     met
Hold buffers                          23,274, 8.14% of the cell area          10%
Utilization, routed                   53.53%                                  53% +/- 2
SLVT share                            1.54% of 139,558 cells                  28%
Cells: synthesis, placed, routed      103,827, 112,725, 139,558               about 111,000
Static IR drop, VDD / VSS             1.76% (12.3 mV) / 1.45% (10.2 mV)       3%
Power, TT                             167.1 mW                                --
====================================  ======================================  ==================

The clock-tree figures are the project's own check on the extracted final layout; the rest are
sign-off's, except utilization, SLVT share and the hold-buffer share, which are the own checks', and
the synthesized count, which is the synthesis report's (sign-off counts 103,806).

Departures from the architecture
================================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - One ABTS per 3 minimum-size frames, not per 2.75
     - Every SOF keeps its lane, so an ABTS costs 12 words, not 11
   * - Reset assertion also passes two clocked stages
     - A reset net that falls inside a setup window would clear a flop in part
       (second-review case 3)
   * - A buffer side holds its pointer until the other side is in reset, and
       a reset of 2 cycles is enough
     - A pointer then never moves by more than one code step, and the
       handshake completes by itself
   * - The request toggles of the fab side follow only the core reset
     - A fab reset alone would otherwise start a table clear or an access
   * - A cut frame gives the failed CRC verdict
     - Its lookup may already have updated the table at header time
   * - Each lookup also searches the other direction's kept victim
     - Otherwise an evicted exchange is missed and duplicated (second-review
       case 4)
   * - An ABTS takes its credit by removing an R_RDY first
     - The sender may otherwise use the same credit (second-review case 2)
   * - A fill marker follows each primitive sequence
     - A link reset could not complete through the block (second-review case 1)
   * - Ordered sets of the hold FIFO are kept in the hold memory, and a hold
       is admitted only with the hold buffer empty
     - A flop queue would need about 108 entries, and a frame's length is not
       known at header time (second-review case 6)
   * - Event packets are built whole in the fab domain, and a core reset does
       not withdraw an offered beat
     - AXI4-Stream forbids withdrawing tvalid (second-review case 5)
