External interface
==================

Thionville-FCJ sits inline on one 64GFC link between PHY port A and PHY port B. Traffic received on
link A leaves on link B (direction AB), and traffic received on link B leaves on link A (direction
BA). You configure the block and read its state with packets on the AXI4-Stream input ``cfg_*``,
and every answer and every event leaves as a packet on the AXI4-Stream output ``evt_*``. Both
streams run on ``fab_clk``.

This document gives what is seen at the ports: the port list, the word and frame formats on the
links, the packet formats on the two streams, the register map, and the outcome wherever two
requests can meet on one resource.


Ports
-----

Every port is synchronous to the clock in the Clock column. A reset port may change at any time.

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 12 55

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Main clock, 1.0 GHz
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, ``core_clk`` divided by 2, rising edges aligned with ``core_clk``
   * - ``rxa_clk``
     - in
     - 1
     -
     - Recovered clock of link A, 850 MHz within 100 ppm
   * - ``rxb_clk``
     - in
     - 1
     -
     - Recovered clock of link B, 850 MHz within 100 ppm
   * - ``tx_clk``
     - in
     - 1
     -
     - Transmit clock of both links, 850 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - Shift clock, 100 MHz, used only while ``scan_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     - none
     - Reset of the core domain, active low
   * - ``rst_fab_n``
     - in
     - 1
     - none
     - Reset of the fabric domain, active low
   * - ``rst_rxa_n``
     - in
     - 1
     - none
     - Reset of the link A receive domain, active low
   * - ``rst_rxb_n``
     - in
     - 1
     - none
     - Reset of the link B receive domain, active low
   * - ``rst_tx_n``
     - in
     - 1
     - none
     - Reset of the transmit domain, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects shift mode: every clock root is driven by ``scan_clk`` and every reset is held
       inactive
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan enable, 1 in shift mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - Scan chain inputs, ignored while ``scan_en`` is 0
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Scan chain outputs, 0 while ``scan_en`` is 0
   * - ``rxa_data``
     - in
     - 64
     - ``rxa_clk``
     - Received word pair of link A
   * - ``rxa_ctrl``
     - in
     - 8
     - ``rxa_clk``
     - Control flags of the received pair, 4 per word
   * - ``rxa_valid``
     - in
     - 1
     - ``rxa_clk``
     - The pair on ``rxa_data`` is present in this cycle
   * - ``txa_data``
     - out
     - 64
     - ``tx_clk``
     - Transmitted word pair of link A (direction BA)
   * - ``txa_ctrl``
     - out
     - 8
     - ``tx_clk``
     - Control flags of the transmitted pair
   * - ``rxb_data``
     - in
     - 64
     - ``rxb_clk``
     - Received word pair of link B
   * - ``rxb_ctrl``
     - in
     - 8
     - ``rxb_clk``
     - Control flags of the received pair
   * - ``rxb_valid``
     - in
     - 1
     - ``rxb_clk``
     - The pair on ``rxb_data`` is present in this cycle
   * - ``txb_data``
     - out
     - 64
     - ``tx_clk``
     - Transmitted word pair of link B (direction AB)
   * - ``txb_ctrl``
     - out
     - 8
     - ``tx_clk``
     - Control flags of the transmitted pair
   * - ``cfg_tdata``
     - in
     - 64
     - ``fab_clk``
     - Configuration packet beat
   * - ``cfg_tkeep``
     - in
     - 8
     - ``fab_clk``
     - Byte enables, all ones on every beat
   * - ``cfg_tlast``
     - in
     - 1
     - ``fab_clk``
     - Last beat of a configuration packet
   * - ``cfg_tvalid``
     - in
     - 1
     - ``fab_clk``
     - Beat offered
   * - ``cfg_tready``
     - out
     - 1
     - ``fab_clk``
     - Beat accepted when ``cfg_tvalid`` is also 1
   * - ``evt_tdata``
     - out
     - 64
     - ``fab_clk``
     - Response or event packet beat
   * - ``evt_tkeep``
     - out
     - 8
     - ``fab_clk``
     - Always all ones
   * - ``evt_tlast``
     - out
     - 1
     - ``fab_clk``
     - Last beat of a packet
   * - ``evt_tvalid``
     - out
     - 1
     - ``fab_clk``
     - Beat offered
   * - ``evt_tready``
     - in
     - 1
     - ``fab_clk``
     - Beat accepted when ``evt_tvalid`` is also 1

The parameter ``RULES`` (4 to 12) sets the number of rule slots per direction. The block is built
with ``RULES`` = 4, and you can read the value from the ``ID`` register.


Clocks and resets
-----------------

``core_clk`` and ``fab_clk`` come from one PLL and are timed together. The receive clocks and
``tx_clk`` are asynchronous to them and to each other.

Each domain has its own reset port. A reset port passes through a two-stage synchronizer of its
own clock, so the domain enters reset on the second rising edge of its clock after the port falls
and leaves it on the second rising edge after the port rises. Every flop then takes the reset
synchronously, so a domain is reset only while its clock runs. You must hold each reset port low
for at least the number of cycles given below, with the clock running.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Reset port
     - Minimum low time
     - What it clears
   * - ``rst_fab_n``
     - 4 ``fab_clk`` cycles
     - The configuration stream and its parser, every configuration register (rule slots and
       ``LINK_CONTROL`` return to their reset values), the packet builder on ``evt_*``, the event
       queue and the loss counts
   * - ``rst_core_n``
     - 4 ``core_clk`` cycles
     - Every core unit, the exchange table (cleared after the reset), the event queue and the
       loss counts. Configuration registers keep their contents.
   * - ``rst_rxa_n``, ``rst_rxb_n``, ``rst_tx_n``
     - 2 cycles of the port's own clock (``rxa_clk``, ``rxb_clk`` or ``tx_clk``)
     - The elastic buffer of that link side, and through it the other side of the same buffer

A reset of ``fab_clk`` or ``core_clk`` has the following effect on the two streams.

* While the fabric domain is in reset, ``cfg_tready`` and ``evt_tvalid`` are 0. A packet in
  progress on either stream is cut, so the AXI4-Stream partner on ``fab_clk`` must be reset with
  the fabric domain.
* While the core domain is in reset, ``cfg_tready`` is 0. A beat can still be accepted on the first
  ``fab_clk`` edge at which the core domain is in reset, and ``cfg_tready`` is 0 after that edge
  until the core reset has ended. A configuration packet that was in progress resumes after the
  reset. A packet already started on ``evt_*`` completes normally, with ``evt_tvalid`` held
  until each beat is accepted and with ``evt_tlast`` on its last beat. No new packet starts on
  ``evt_*`` while the core domain is in reset.

After ``rst_core_n`` the exchange table is cleared for 256 core cycles. Frames pass unedited
during the clear, and bit 0 of ``STATUS`` is 1.


Link words and frames
---------------------

Each link cycle carries a pair of 32-bit transmission words. Word 0 is sent first and sits in
bits 31:0 of the data port, with its four control flags in bits 3:0 of the control port. Word 1 sits
in bits 63:32 with flags 7:4. Each flag marks a byte as a special character (flag *i* for bits
8\ *i*\ +7:8\ *i*). A data word has flags 0000. An ordered set has flags 1000 and K28.5 (``BC``) in
bits 31:24. A word with any other flag value is a code error.

.. list-table:: Ordered sets
   :header-rows: 1
   :widths: 20 20 60

   * - Name
     - Word
     - Use
   * - IDLE
     - ``BC95B5B5``
     - Fill word
   * - ARB(ff)
     - ``BC94FFFF``
     - Fill word
   * - R_RDY
     - ``BC954A4A``
     - Primitive signal, returns one buffer-to-buffer credit
   * - NOS
     - ``BC55BF45``
     - Primitive sequence
   * - OLS
     - ``BC358A55``
     - Primitive sequence
   * - LR
     - ``BC49BF49``
     - Primitive sequence
   * - LRR
     - ``BC35BF49``
     - Primitive sequence
   * - SOFi2, SOFn2, SOFi3, SOFn3, SOFf
     - ``BCB55555``, ``BCB53535``, ``BCB55656``, ``BCB53636``, ``BCB55858``
     - Start of frame
   * - EOFt, EOFn, EOFa
     - ``BC957575``, ``BC95D5D5``, ``BC95F5F5``
     - End of frame

An EOF is recognized by byte 3 = ``BC``, byte 2 in {``95``, ``B5``}, and bytes 1 and 0 equal and in
{``75``, ``D5``, ``F5``}. A frame may start in either word of a pair.

A frame is an SOF, six header words, 0 to 528 payload words, a CRC word and an EOF (9 to 537
words). The CRC is the CRC-32 of IEEE 802.3 over the header and payload words. Each word is
taken from bits 31:24 down to bits 7:0, and each byte least significant bit first. The state
starts at ``FFFFFFFF``, and the CRC word carries the complement of the final state with its least
significant byte in bits 31:24.

A frame that the next SOF ends with no EOF leaves with EOFa, and its transmit buffer raises
``EV_FRAME_CUT`` (source 9 or 10), either at that SOF or earlier, when the buffer runs dry before
that SOF arrives.

.. list-table:: Header words
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Fields
   * - 0
     - R_CTL [31:24], D_ID [23:0]
   * - 1
     - CS_CTL [31:24], S_ID [23:0]
   * - 2
     - TYPE [31:24], F_CTL [23:0]
   * - 3
     - SEQ_ID [31:24], DF_CTL [23:16], SEQ_CNT [15:0]
   * - 4
     - OX_ID [31:16], RX_ID [15:0]
   * - 5
     - Parameter

A frame belongs to the exchange with key {originator ID, OX_ID}. The originator ID is S_ID when
F_CTL bit 23 is 0 (the frame comes from the originator) and D_ID when it is 1. The counter index
of a frame is bits 7:0 of its originator ID.

On ``rxa_valid`` (or ``rxb_valid``) = 0 the cycle carries nothing. A frame is carried whole with
at most 5 such cycles inside it in all. With more, the transmit buffer may run dry and end the
frame with EOFa (``EV_FRAME_CUT``, source 9 or 10). The transmit ports carry a pair in every
``tx_clk`` cycle, with six fill words between frames, or two while ``fill_two`` of the direction is
set or the transmit buffer is filling.


Stream rules
------------

Both streams follow AXI4-Stream. A beat moves on a rising edge of ``fab_clk`` at which ``tvalid``
and ``tready`` are both 1. ``tlast`` marks the last beat of a packet, and a packet has at least one
beat.

* ``cfg_tkeep`` must be all ones on every beat. A packet with any other value on any beat is
  answered with status LENGTH and has no other effect.
* ``evt_tkeep`` is all ones.
* ``cfg_tready`` may fall and rise anywhere inside a packet. It is 0 for at least one cycle after
  every beat with ``cfg_tlast``, while the command of that packet is carried out.
* Once ``evt_tvalid`` is 1 it stays 1, and ``evt_tdata`` and ``evt_tlast`` stay unchanged, until
  the beat is accepted. The only exception is a fabric reset.
* Every packet on ``evt_*`` is complete inside the block before its first beat is offered, so
  ``evt_tvalid`` never falls inside a packet. It can fall only between packets.

All multi-byte fields are little endian within the 64-bit beat: bit 0 of a field is the lowest
numbered bit of its range.


Configuration packets
---------------------

Every configuration packet begins with a header beat. Some commands carry further beats.

.. list-table:: Request header beat
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - opcode
     - Command, from the table below
   * - 55:48
     - tag
     - Any value. It is returned in the response.
   * - 47:32
     - address
     - Register address or command operand
   * - 31:0
     - data
     - Register value or command operand

.. list-table:: Commands
   :header-rows: 1
   :widths: 8 20 8 64

   * - Opcode
     - Command
     - Beats
     - Operands
   * - ``01``
     - REG_WRITE
     - 1
     - address = register address, data = value
   * - ``02``
     - REG_READ
     - 1
     - address = register address. data is ignored.
   * - ``03``
     - RULE_WRITE
     - 8
     - address bit 4 = direction (0 AB, 1 BA), address bits 3:0 = slot, data = rule control word.
       Beats 1 to 7 carry the rest of the slot (see Rule slots).
   * - ``04``
     - TABLE_READ
     - 1
     - address bits 10:9 = way, address bits 8:0 = set
   * - ``05``
     - TABLE_WRITE
     - 3
     - address as TABLE_READ. Beat 1 = entry bits 63:0, beat 2 = entry bits 127:64.
   * - ``06``
     - COUNTER_READ
     - 1
     - address bits 7:0 = counter index (originator ID bits 7:0)
   * - ``07``
     - COUNTER_READ_CLEAR
     - 1
     - As COUNTER_READ. Both counts of the index are set to 0 as they are read.
   * - ``08``
     - TABLE_CLEAR
     - 1
     - none
   * - ``09``
     - INJECT_ERROR
     - 1
     - address bits 1:0 = buffer (0 receive A, 1 receive B, 2 transmit A, 3 transmit B), data bit
       0 = double (0 flips one bit, 1 flips two bits)

Operand bits that the table does not name are ignored. The beat count must be exactly the one in
the table.

The commands are carried out one at a time, in the order in which their packets arrive. A command
takes effect after the last beat of its packet, and its response leaves after it has taken
effect. You can send the next packet without waiting for the response.

RULE_WRITE
  Beats 1 to 3 carry the match value and beats 4 to 6 the match mask, two header words per beat
  with the lower numbered word in bits 31:0. Beat 7 carries the rewrite word {mask [63:32],
  value [31:0]}. Every field of the slot changes on one ``fab_clk`` edge after the last beat, and a
  header is matched and acted on with the whole old or the whole new slot (see Requests that
  meet). A slot number of
  ``RULES`` or more is answered with status ADDRESS and nothing is written.

TABLE_READ and TABLE_WRITE
  These access one 128-bit entry of the exchange table, in the layout that the context engine
  uses. If a table clear is in progress, the access waits until it has finished.

COUNTER_READ and COUNTER_READ_CLEAR
  These return the frame count and the jam count of one originator index. The clear is part of
  the same access, so no update is lost between the read and the clear.

TABLE_CLEAR
  Clears every entry of the exchange table, the same as the clear after a core reset. The
  response leaves when the clear has finished. If a clear is already in progress, the command
  waits for it to finish and then starts a new one.

INJECT_ERROR
  Asks the chosen elastic buffer to corrupt the next word that it writes into its memory, with
  one flipped bit (corrected by the SECDED code and reported with ``EV_ECC_CORRECTED``) or two
  (detected, reported with ``EV_ECC_UNCORRECTED``, and passed on as a code error). The response
  leaves when the request has been sent to the buffer, not when the error has been injected.
  Requests to one buffer that arrive before its next write are merged into one injection, and a
  request that reaches a buffer whose write side is in reset is dropped.


Responses
---------

Every configuration packet gets exactly one response, well formed or not, unless a fabric reset
intervenes. A response is a header beat, followed by data beats for a successful read.

.. list-table:: Response header beat
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - type
     - ``01`` (response)
   * - 55:48
     - opcode
     - Opcode of the request
   * - 47:40
     - tag
     - Tag of the request
   * - 39:32
     - status
     - Outcome, from the table below
   * - 31:16
     - reserved
     - 0
   * - 15:0
     - address
     - Address field of the request

For a packet with status LENGTH or OPCODE, opcode, tag and address are taken from the packet's
first beat.

.. list-table:: Status
   :header-rows: 1
   :widths: 10 15 75

   * - Value
     - Name
     - Meaning
   * - ``00``
     - OK
     - The command was carried out.
   * - ``01``
     - LENGTH
     - Wrong number of beats, or a ``cfg_tkeep`` other than all ones. Nothing was done.
   * - ``02``
     - OPCODE
     - Unknown opcode. Nothing was done. This status takes precedence over LENGTH.
   * - ``03``
     - ADDRESS
     - No such register, a REG_WRITE to a read-only register, or a rule slot of ``RULES`` or
       more. Nothing was done.
   * - ``04``
     - CORE_RESET
     - A table, counter, clear or injection command found the core domain in reset, or a core
       reset interrupted it. A TABLE_WRITE or COUNTER_READ_CLEAR may or may not have taken
       effect before the reset, and the core reset clears the table in any case.

.. list-table:: Response length
   :header-rows: 1
   :widths: 30 10 60

   * - Command and status
     - Beats
     - Data beats
   * - REG_READ, OK
     - 2
     - Beat 1: bits 31:0 = register value, bits 63:32 = 0
   * - TABLE_READ, OK
     - 3
     - Beat 1: entry bits 63:0. Beat 2: entry bits 127:64.
   * - COUNTER_READ or COUNTER_READ_CLEAR, OK
     - 2
     - Beat 1: jam count [63:32], frame count [31:0]
   * - Any other command, or any status other than OK
     - 1
     - none

Each packet answered with LENGTH, OPCODE or ADDRESS adds one to ``PACKET_ERRORS``.


Event packets
-------------

The core units raise events, and each event leaves as one event packet of two beats.

.. list-table:: Event packet
   :header-rows: 1
   :widths: 10 15 15 60

   * - Beat
     - Bits
     - Field
     - Meaning
   * - 0
     - 63:56
     - type
     - ``02`` (event)
   * - 0
     - 55:48
     - code
     - Event code, from the table below
   * - 0
     - 47:44
     - reserved
     - 0
   * - 0
     - 43:40
     - source
     - Raising unit, from the table below
   * - 0
     - 39:32
     - reserved
     - 0
   * - 0
     - 31:0
     - timestamp
     - ``core_clk`` cycle in which the event was raised, counted from 0 in the first cycle after
       the core reset, wrapping at 2\ :sup:`32`
   * - 1
     - 63:48
     - reserved
     - 0
   * - 1
     - 47:0
     - data
     - Event data, as the raising unit defines it for the code

.. list-table:: Event sources
   :header-rows: 1
   :widths: 10 90

   * - Source
     - Unit
   * - 0, 1
     - Parser of direction AB, BA
   * - 2, 3
     - Jam engine of direction AB, BA
   * - 4, 5
     - Editor of direction AB, BA
   * - 6
     - Context engine
   * - 7, 8
     - Receive elastic buffer of link A, link B
   * - 9, 10
     - Transmit elastic buffer of link B (direction AB), link A (direction BA)
   * - 15
     - Event collector (``EV_LOST`` only)

.. list-table:: Event codes
   :header-rows: 1
   :widths: 10 25 65

   * - Code
     - Name
     - Raised when
   * - ``01``
     - EV_CRC_ERROR
     - A frame ends with a bad CRC or a code error, ends before its CRC word, or is ended by the
       next SOF with no EOF
   * - ``02``
     - EV_UNTRACKED
     - A frame passes without lookup because its direction's previous request still waits
   * - ``03``
     - EV_CLEAR_PASS
     - A frame passes unedited during a table clear
   * - ``04``
     - EV_RULE_ACTION
     - A rule action is taken. This includes an action whose decision reaches the editor after
       the frame's SOF, which may happen when the word after header word 5 comes more than 4
       pair times after the SOF. The jam count and the entry's act fields then record the action
       and an ABTS or credit action is carried out, but the frame passes without rewrite or hold.
   * - ``05``
     - EV_ABTS_DROP
     - An ABTS action is refused and no ABTS is sent (see Rule slots)
   * - ``06``
     - EV_UNEXPECTED
     - A frame does not fit the tracked state of its exchange
   * - ``07``
     - EV_RESTORE
     - An evicted entry is written back because the evicting frame failed its CRC
   * - ``08``
     - EV_HIT_BAD_CRC
     - A hit's update stands although its frame failed the CRC
   * - ``09``
     - EV_HOLD_REFUSED
     - A hold is not admitted
   * - ``0A``
     - EV_FRAME_CUT
     - A frame is cut by a reset, or by a transmit buffer whose input falls behind inside a frame
       or that meets an SOF inside a frame
   * - ``10``
     - EV_ECC_CORRECTED
     - An elastic buffer corrects a single-bit error
   * - ``11``
     - EV_ECC_UNCORRECTED
     - An elastic buffer detects a double-bit error
   * - ``12``
     - EV_OVERFLOW
     - An elastic buffer overflows, or a word finds an editor's slip queue or hold buffer full
   * - ``13``
     - EV_CODE_ERROR
     - A word with its error bit set (a PHY code error or an uncorrectable buffer error) reaches
       the parser
   * - ``20``
     - EV_LOST
     - Events were lost (see below)

Each source holds one event while it waits for the event queue. An event is lost when its source
raises another one before the waiting event has entered the queue. The waiting event is kept and
the new one is lost. Lost events add to the
``EVENT_LOST`` register and are reported by an ``EV_LOST`` record (source 15), which enters the
queue like any other event. Its data gives the number of events lost since the previous
``EV_LOST`` record in bits 31:0 (saturating at 2\ :sup:`32` - 1) and, in bits 42:32, one bit per
source that lost an event in that time. Its timestamp is the cycle in which the record entered the
queue. Events raised while either the core or the fabric domain is in reset are discarded and not
counted, and a reset of either domain discards the events that wait in the queue.

A source raises at most one event every 2 core cycles. The parsers and the elastic buffers count
the repeats of one code in between, and bits 47:40 of the data give the number of occurrences
since the source's previous event of that code, saturating at 255. The other fields describe the
last occurrence. An editor merges repeats into one event without a count. A source does not wait
for the queue, so an event that it raises while its previous event still waits for the queue is
lost and counted in ``EVENT_LOST``. The data of each code is as follows.

A pair can end two frames, when an SOF in word 0 ends the open frame and word 1 (an SOF or an EOF)
ends the frame that word 0 began. Each of the two frames raises ``EV_CRC_ERROR``. The parser
collects such second frames apart from the others, so their events carry a count of their own and
may leave after later ``EV_CRC_ERROR`` events of the direction.

.. list-table:: Event data
   :header-rows: 1
   :widths: 26 10 64

   * - Code
     - Sources
     - Data
   * - EV_CRC_ERROR
     - 0, 1
     - Bits 47:40 = frames. Bit 11 = CRC mismatch, bit 10 = code error inside the frame, bit 9 = EOF
       before the CRC word, bit 8 = frame ended by an SOF with no EOF, bits 3:0 = frame number. Bit
       11 is judged on the words received when bits 8 and 9 are 0; with bit 8 or 9 set its value
       carries no meaning. Other bits 0. The parser numbers the frames of its direction from 1 after
       the core reset, modulo 16.
   * - EV_FRAME_CUT
     - 0, 1
     - Bits 47:40 = frames, bits 3:0 = frame number, other bits 0
   * - EV_CODE_ERROR
     - 0, 1
     - Bits 47:40 = pairs, bits 5:2 = number of the frame last started, bits 1:0 = the words with
       the error (bit 0 for word 0), other bits 0
   * - EV_RULE_ACTION, EV_UNTRACKED, EV_CLEAR_PASS, EV_HOLD_REFUSED, EV_ABTS_DROP
     - 2, 3
     - Bits 47:45 = action of the winning slot, bits 44:41 = its index, bit 40 = a slot matched
       (1 for EV_RULE_ACTION), bits 39:0 = exchange key. With bit 40 at 0, bits 47:41 are those
       of slot 0.
   * - EV_UNEXPECTED, EV_HIT_BAD_CRC
     - 6
     - Bit 47 = direction (0 AB), bit 46 = abort outstanding, bits 45:44 = sequence state (0 when
       the entry is not valid), bits 43:42 = way, bit 41 = found in the other direction's kept
       victim (the way is then 0), bit 40 = entry valid, bits 39:0 = exchange key. The fields
       give the entry after the frame's update.
   * - EV_RESTORE
     - 6
     - As EV_UNEXPECTED, for the entry written back and the way that it is written to, with bit
       41 = 0. An undone allocation into an empty way gives bit 40 = 0 and the frame's own key.
   * - EV_OVERFLOW
     - 4, 5
     - Bit 0 = 1 when a word found the hold buffer full, 0 when it found the slip queue full
   * - EV_FRAME_CUT
     - 4, 5
     - 1
   * - EV_OVERFLOW
     - 7, 8
     - Bits 47:40 = overflows, other bits 0
   * - EV_ECC_CORRECTED, EV_ECC_UNCORRECTED
     - 7 to 10
     - See the table below
   * - EV_FRAME_CUT
     - 9, 10
     - Bits 47:40 = frames, bit 0 = 1
   * - EV_LOST
     - 15
     - See above

An elastic buffer counts repeated ECC results of one kind between two of its events, so one
``EV_ECC_CORRECTED`` or ``EV_ECC_UNCORRECTED`` event can stand for several pairs. The data of
these two events has the following layout.

.. list-table:: ECC event data
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Meaning
   * - 47:40
     - Number of pairs with this result since the previous event of the same code from the same
       buffer, saturating at 255
   * - 39:24
     - 0
   * - 23:0
     - Receive buffers (sources 7 and 8): bits 22:16 = SECDED syndrome of word 1, bits 14:8 =
       SECDED syndrome of word 0, bits 1:0 = the words with the result of the code (bit 0 for
       word 0, bit 1 for word 1), other bits 0. These fields describe the last pair counted.
       Transmit buffers (sources 9 and 10): 0.


Order on the event stream
-------------------------

Packets never interleave. The order between them follows these rules.

* Responses leave in the order of their requests.
* Events of one source leave in the order in which they were raised, and their timestamps
  increase.
* The order of events of different sources is free. The collector serves the waiting sources in
  turn (round robin), so a busy source cannot hold back the others. A waiting ``EV_LOST`` record
  takes its turn like a source.
* The order of a response against an event is free. When both are waiting, the packet builder
  alternates between them.


Registers
---------

Registers are 32 bits wide and are addressed by the 16-bit address field of REG_WRITE and
REG_READ. Bits that the tables do not name are read as 0 and ignored on write. Any address not in
the table is answered with status ADDRESS.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 26 8 12 38

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0000``
     - ID
     - read
     - ``46434Ann``
     - Bits 31:8 = ``46434A``, bits 7:0 = ``RULES``
   * - ``0001``
     - STATUS
     - read
     - see text
     - Bit 0 = table clear in progress. Bit 1 = core domain in reset.
   * - ``0002``
     - EVENT_LOST
     - read
     - 0
     - Events lost since the last reset of the core or fabric domain, saturating
   * - ``0003``
     - PACKET_ERRORS
     - read
     - 0
     - Packets answered with LENGTH, OPCODE or ADDRESS, saturating. Cleared by the fabric reset.
   * - ``0010``, ``0011``
     - LINK_CONTROL AB, BA
     - read, write
     - 0
     - Link control of the direction, layout below
   * - ``0012``, ``0013``
     - CREDIT_OUTSTANDING AB, BA
     - read
     - 0
     - Bits 7:0 = frames sent toward the receiver of the direction and not yet answered by R_RDY.
       The count is the SOFs written to the transmit buffer, injected frames included, less the
       receiver's R_RDYs counted before any removal, saturating at 0 and 255. Cleared by the core
       reset.
   * - ``0100`` + 16 *d* + *s*
     - HIT_COUNT *d*, *s*
     - read
     - 0
     - Frames whose lookup was accepted with slot *s* of direction *d* (0 AB, 1 BA) as the
       winning slot, for *s* below ``RULES``, whether or not the action was taken. A frame that
       passes without lookup is not counted. Wraps at 2\ :sup:`32`, is cleared by the core reset
       and is kept through a fabric reset.

.. list-table:: LINK_CONTROL
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - bb_credit
     - BB_Credit that the receiver of this direction has granted. The jam engine starts an
       injected frame only while fewer frames are outstanding.
   * - 8
     - track_enable
     - 1 enables exchange tracking and rule actions for the direction. At 0 frames pass unedited.
   * - 9
     - fill_two
     - 1 makes the transmit side send two fill words between frames instead of six

After a fabric reset every field is 0, so the block passes traffic unedited and injects nothing
until you configure it. ``LINK_CONTROL`` and the rule slots keep their contents through a core
reset.

Rule slots
~~~~~~~~~~

Each direction has ``RULES`` slots. A slot is written whole by RULE_WRITE and has no register
address, so it cannot be read back. After a fabric reset every field of every slot is 0, so every
slot is disabled.

.. list-table:: Rule slot
   :header-rows: 1
   :widths: 18 12 70

   * - Field
     - Bits
     - Meaning
   * - rule_value
     - 192
     - Header match value, header word *i* in bits 32\ *i*\ +31:32\ *i*
   * - rule_mask
     - 192
     - Header match mask, same layout. A header matches where (header AND mask) equals (value AND
       mask).
   * - rule_control
     - 32
     - Bit 0 enable, bits 3:1 action, bits 5:4 condition, bits 8:6 rewrite word, bits 16:9
       parameter, bits 31:17 reserved
   * - rule_rewrite
     - 64
     - Bits 63:32 = mask of header bits to replace in the rewrite word, bits 31:0 = their new value

.. list-table:: Actions and conditions
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Value
     - Meaning
   * - action
     - 0
     - Count only, the frame passes unchanged
   * - action
     - 1
     - Rewrite header word rewrite word with rule_rewrite
   * - action
     - 2
     - Withhold credit (remove R_RDY)
   * - action
     - 3
     - Reorder: hold the frame
   * - action
     - 4
     - Inject an ABTS for the exchange
   * - condition
     - 0
     - Any frame
   * - condition
     - 1
     - Only a frame of a new exchange
   * - condition
     - 2
     - Only a frame of a known exchange
   * - condition
     - 3
     - Only a frame of an exchange with an abort outstanding

When a header matches several enabled slots, the lowest numbered slot applies. An ABTS action
(action 4) is admitted or refused as the header is matched, before the lookup has judged the
condition. It is refused while ``bb_credit`` of the direction is 0, or while four ABTS of the
direction are already queued or admitted. Each refused frame raises one ``EV_ABTS_DROP`` from the
jam engine, whatever the condition of the slot, and no ABTS is sent for it. A frame that passes
without lookup (with ``track_enable`` at 0, during a table clear, or because its direction's
previous request still waits) is never refused.

The STATUS register reads bit 0 = 1 from a core reset until the table clear after it has finished,
and during a clear started by TABLE_CLEAR.


Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one register, table entry, counter or
output. Where a table says that the order is free, a testbench must accept either outcome. The
context engine and the counters each work in a round of 5 ``core_clk`` cycles counted from the core
reset. In each round the lookup of direction AB is read first, then that of BA, and then one slot
is left for a debug access or a restore of the exchange table, and for a counter access. The
rounds cannot be seen at the ports, and which round a request falls into is free unless a row says
otherwise.

Exchange table
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both directions look up one exchange entry in one round
     - Direction AB is served first. BA sees the AB update of the same round, and the next AB
       lookup sees both updates.
   * - A frame of an exchange whose entry the other direction has just evicted, before the CRC
       verdict of the evicting frame
     - The lookup finds the entry in the other direction's kept victim and updates it there. If the
       evicting frame fails its CRC, the updated entry is written back with ``EV_RESTORE``. If the
       frame is good, the updated entry is written back into another way of the set without an
       event, unless the update has freed it. The exchange never has two entries.
   * - TABLE_READ against a lookup of the same entry
     - The read is made after the write-backs of every lookup of the earlier rounds and before the
       write-backs of the two lookups of its own round. It returns the entry either before or after
       each frame's update, with both or neither of the two updates of one round, and never a
       partly written entry. Which of these it returns is free.
   * - TABLE_READ of an entry that a lookup has just allocated, before that frame's CRC verdict
     - The read returns the new entry. If the frame then fails its CRC, the allocation is undone
       and ``EV_RESTORE`` is raised, so a later read returns the evicted entry or an empty way.
   * - TABLE_WRITE against a lookup of the same entry
     - The write is ordered before both lookups of its round, which see the written entry, and
       after the lookups of the earlier rounds, whose updates it replaces. A lookup of its own
       round or later updates the written entry, so its write-back can replace the written value
       at once. Whether a given frame's lookup falls before or after the write is free. If the
       write removes the entry first, the frame misses and allocates a new entry as for any miss.
   * - TABLE_WRITE to the way that a lookup has just allocated, before that frame's CRC verdict
     - The write stands. If the frame then fails its CRC, the evicted entry is written back into
       another way of the set (the lowest invalid way, or else the least recently used one,
       judged with the written entry's valid bit and stamp) with ``EV_RESTORE``, and not over the
       written entry.
   * - TABLE_WRITE to the set of a kept victim, in another way
     - The written valid bit and stamp count when a failed or good verdict chooses the way into
       which the victim is written back.
   * - TABLE_READ or TABLE_WRITE against a restore or write-back of a kept victim
     - A restore and a debug access that wait for the same slot are taken restore first, unless
       the debug access has already waited through one round, in which case it goes first. A debug
       access therefore waits behind at most one restore. The later of the two writes stands where
       both write one way.
   * - TABLE_READ or TABLE_WRITE against a table clear, including the clear after a core reset
     - The access is started only after the clear has finished and reads or writes the cleared
       table.

Table clear
~~~~~~~~~~~

A TABLE_CLEAR sent while frames pass meets the lookups as follows. Which frames fall before the
clear and which fall inside it is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Frame or request
     - Outcome
   * - Lookup accepted before the clear
     - The frame gets its decision in full: its action, ``EV_RULE_ACTION``, its hit count and its
       counter update. Its write-back lands in the table before the first cleared address and is
       then erased.
   * - Frame whose lookup request is formed while the clear runs
     - The frame passes unedited with ``EV_CLEAR_PASS``. It counts in neither ``HIT_COUNT`` nor the
       originator counters.
   * - Request formed before the clear and not yet accepted
     - The request is withdrawn 6 core cycles after the frame's header. The frame passes unedited
       with ``EV_UNTRACKED`` and is not counted.
   * - Kept victims and CRC verdicts of lookups accepted before the clear
     - Both kept victims are dropped. A failed verdict restores nothing and raises no
       ``EV_RESTORE``. A frame whose lookup found its entry and which fails its CRC still raises
       ``EV_HIT_BAD_CRC``.
   * - Frames after the clear
     - Every exchange is new. The next frame of an exchange in progress misses and allocates an
       entry with partial = 1.
   * - Held frames, queued ABTS frames, withheld credit, ``HIT_COUNT``, ``CREDIT_OUTSTANDING`` and
       the originator counters
     - Not affected by the clear.

The response to TABLE_CLEAR leaves after the clear has finished.

Counters
~~~~~~~~

Each direction queues up to 4 counter updates. An update is read in its direction's slot of the
counters' round at most 20 ``core_clk`` cycles after the frame's decision, and the counter access
of a round is made after the updates read in earlier rounds and before those read in its own round.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - COUNTER_READ against an update of the same counter
     - The read returns the counts with every update read before it and none after it. A frame
       that left the block shortly before the read may or may not be included. The order is free.
   * - COUNTER_READ_CLEAR against an update of the same counter
     - The read and the clear are one access. An update read before it is in the returned counts.
       An update read in the same round or later counts from 0. No update is lost or counted
       twice.
   * - Both directions update one counter in one round
     - BA takes AB's result as its old value, so both updates count.
   * - Update during the counters' clear after a core reset
     - Not counted. A counter access waits until that clear has finished.

Configuration registers and rule slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - RULE_WRITE while the slot matches frames
     - The jam engine compares a header with the match value and mask of every slot in the core
       cycle in which the header completes, and registers the slot's control word and rewrite
       word on the same edge as the match. A header compared before the ``fab_clk`` edge that
       loads the slot sees the whole old slot, and a header compared from that edge on sees the
       whole new slot, never a mix. Which headers fall into each case is free.
   * - RULE_WRITE while a frame that matched the slot is still in the block
     - The frame keeps the action, parameter and rewrite that it took when it was matched.
   * - REG_WRITE then REG_READ of the same register
     - The read returns the written value, because commands are carried out in order.
   * - REG_READ of ``HIT_COUNT``, ``CREDIT_OUTSTANDING``, ``STATUS`` or ``EVENT_LOST`` while it
       changes
     - The read returns the value at one ``fab_clk`` edge while the command is carried out. A
       change within two core cycles of that edge may or may not be included.
   * - REG_WRITE of ``LINK_CONTROL`` while frames pass
     - ``track_enable`` and ``bb_credit`` are read for a frame one core cycle after its header
       completes, and ``fill_two`` is read continuously. A frame whose header completes after the
       response sees the new value. A frame in progress may see either value.
   * - ``bb_credit`` lowered while ABTS frames are queued
     - A queued ABTS leaves only while ``CREDIT_OUTSTANDING`` of its direction is below the current
       ``bb_credit``. With ``bb_credit`` at 0 the queued ABTS frames wait, with their R_RDYs already
       removed, until the value is raised.
   * - Two INJECT_ERROR to one buffer before its next write
     - Merged into one injection, which flips one or two bits as the last request that reached the
       buffer asked.
   * - INJECT_ERROR to a buffer whose write side is in reset
     - The request is dropped, and the response is still OK.

Injections and held frames
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each direction's editor writes one of the following to its transmit buffer at a time: a frame from
the direct path, a frame from the hold buffer, or an injected ABTS. A frame that has started on the
editor's output is never split.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Injected ABTS while a frame is held and later frames pass it
     - The ABTS starts between two direct frames, only where the next direct SOF is at least 2
       cycles from the editor's output.
   * - Injected ABTS against the release of a held frame
     - From the release until the hold buffer is empty, every frame of the direction leaves
       through the hold buffer, but the ABTS does not. The ABTS starts at the first boundary
       between frames on the editor's output and so goes ahead of the released frame and of every
       frame queued behind it that has not yet started. The released frame may therefore leave
       after an ABTS that was asked for after it was held.
   * - ABTS and credit withholding of one direction
     - The jam engine asks for one R_RDY removal at a time, for the ABTS at the head of its queue
       first and then for withholding. Withholding waits while an ABTS takes its credit.
   * - Credit withholding or an ABTS's credit against a held frame
     - The R_RDY is removed at the input of the other direction's editor, from the next R_RDY that
       enters it, whether that editor passes its traffic directly or through its own hold buffer.
       A held frame counts in ``CREDIT_OUTSTANDING`` only from the cycle in which its SOF is
       written to the transmit buffer after the release.
   * - ACT_REORDER while a frame is held or the hold buffer drains
     - Refused when the request is formed, with ``EV_HOLD_REFUSED``. The frame passes unchanged,
       and a later hold is admitted once the buffer is empty.
   * - ACT_CREDIT while a withholding is in progress
     - Refused, with no event. The frame passes unchanged.
   * - ACT_ABTS with four ABTS of the direction queued or admitted
     - Refused with ``EV_ABTS_DROP``, and no ABTS is sent for the frame.

Resets during transfers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Fabric reset during a configuration packet
     - The packet is dropped without a response. Send it again after the reset.
   * - Fabric reset while a command waits for its response
     - No response is sent. A table or counter access already passed to the core is still carried
       out there, and ``cfg_tready`` stays 0 after the reset until it has finished. A table clear
       or error injection already requested is carried out. It counts as requested on the third
       ``fab_clk`` edge after the edge that accepted its last beat, or later while the response of
       the command before it still waits to leave and, for a table clear, while another clear
       runs. If the fabric domain enters reset before that edge, the command is dropped. A
       command whose last beat was accepted on the edge on which the fabric domain enters reset,
       or up to 2 ``fab_clk`` cycles before it, is therefore always dropped.
   * - Fabric reset during an event stream packet
     - The packet is cut, and ``evt_tvalid`` is 0 from the first cycle of the reset.
   * - Core reset during a configuration packet
     - ``cfg_tready`` is 0 until the reset ends, and then the packet resumes. The command is
       carried out when the last beat has arrived.
   * - Core reset during a table, counter, clear or injection command
     - The command is answered with CORE_RESET. REG_WRITE, REG_READ and RULE_WRITE are carried out
       normally, because the registers live in the fabric domain.
   * - Core reset during an event stream packet
     - The packet is completed normally. Events that wait in the queue are discarded. A response
       that was complete before the reset and waits behind the packet leaves after the reset
       unchanged, with its status and all its data beats.
   * - First configuration beat after a reset
     - Accepted normally. A table access right after a core reset waits for the table clear
       (about 260 core cycles).
   * - Receive or transmit reset during a frame
     - The frame is dropped at the receive side, or ended with EOFa at the transmit side, and an
       ``EV_FRAME_CUT`` event is raised. The configuration and event streams are not affected.
   * - Transmit reset during traffic
     - A frame whose SOF reaches the editor while the transmit buffer of its direction is held
       by the reset is dropped whole, and the editor raises ``EV_FRAME_CUT`` (source 4 or 5).
       A transmit reset longer than one frame with its fill words, during traffic in both
       directions, therefore gives ``EV_FRAME_CUT`` from both editors.
