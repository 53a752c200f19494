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
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Scan chain outputs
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

The parameter ``RULES`` (4 to 12, default 8) sets the number of rule slots per direction. You can
read it from the ``ID`` register.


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
     - 4 ``fab_clk`` cycles, and as long as the elastic buffers need for the other clocks
     - Every core unit, the exchange table (cleared after the reset), the event queue and the
       loss counts. Configuration registers keep their contents.
   * - ``rst_rxa_n``, ``rst_rxb_n``, ``rst_tx_n``
     - as the elastic buffers need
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

On ``rxa_valid`` = 0 the cycle carries nothing. The transmit ports carry a pair in every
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
  value [31:0]}. Every field of the slot changes on one ``fab_clk`` edge after the last beat, so a
  header is never matched against a mix of old and new fields. A slot number of ``RULES`` or more
  is answered with status ADDRESS and nothing is written.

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
  Requests to one buffer that arrive before its next write are merged into one injection.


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
     - A frame ends with a bad CRC
   * - ``02``
     - EV_UNTRACKED
     - A frame passes without lookup because its direction's previous request still waits
   * - ``03``
     - EV_CLEAR_PASS
     - A frame passes unedited during a table clear
   * - ``04``
     - EV_RULE_ACTION
     - A rule action is taken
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
     - A frame is cut by a reset
   * - ``10``
     - EV_ECC_CORRECTED
     - An elastic buffer corrects a single-bit error
   * - ``11``
     - EV_ECC_UNCORRECTED
     - An elastic buffer detects a double-bit error
   * - ``12``
     - EV_OVERFLOW
     - An elastic buffer overflows
   * - ``20``
     - EV_LOST
     - Events were lost (see below)

Each source holds one event while it waits for the event queue. An event is lost when its source
raises another one before the waiting event has entered the queue. Lost events add to the
``EVENT_LOST`` register and are reported by an ``EV_LOST`` record (source 15), which enters the
queue like any other event. Its data gives the number of events lost since the previous
``EV_LOST`` record in bits 31:0 (saturating at 2\ :sup:`32` - 1) and, in bits 42:32, one bit per
source that lost an event in that time. Its timestamp is the cycle in which the record entered the
queue. Events raised while either the core or the fabric domain is in reset are discarded and not
counted, and a reset of either domain discards the events that wait in the queue.

An elastic buffer collects repeated ECC results of one kind until it can raise the event, so one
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
     - Bits 7:0 = frames sent toward the receiver of the direction and not yet answered by R_RDY
   * - ``0100`` + 16 *d* + *s*
     - HIT_COUNT *d*, *s*
     - read
     - 0
     - Frames that matched rule slot *s* of direction *d* (0 AB, 1 BA), for *s* below ``RULES``.
       Kept by the jam engine and cleared by the core reset.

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

The table gives the outcome wherever two requests can meet on one register, table entry or
counter. Where it says that the order is free, a testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both directions look up one exchange entry in one round
     - Direction AB is served first. BA sees the AB update of the same round, and the next AB
       lookup sees both updates.
   * - TABLE_READ or TABLE_WRITE against a lookup of the same entry
     - The access takes the debug slot of a round, after both lookups of that round. A read returns
       the entry with both updates of the round applied, and a write is seen by every later
       lookup. Which round the access falls into is free.
   * - TABLE_WRITE against a kept victim or restore of the same entry
     - A restore takes the debug slot first, and the access waits for a later round.
   * - TABLE_READ or TABLE_WRITE against a table clear
     - The access waits until the clear has finished.
   * - COUNTER_READ_CLEAR against an update of the same counter
     - An update counted before the clear is returned by the read. An update after it counts from
       0. No update is lost or counted twice. Which side of the clear an update falls on is free.
   * - COUNTER_READ against an update of the same counter
     - The read returns the counts with or without that update. The order is free.
   * - RULE_WRITE while the slot matches frames
     - A header is matched against the whole old slot or the whole new slot. A header whose match
       runs in the ``fab_clk`` cycle of the change may see either, and the order is free. Headers
       matched later see the new slot.
   * - REG_WRITE then REG_READ of the same register
     - The read returns the written value, because commands are carried out in order.
   * - REG_READ of ``HIT_COUNT``, ``CREDIT_OUTSTANDING``, ``STATUS`` or ``EVENT_LOST`` while it
       changes
     - The read returns the value at one ``fab_clk`` edge while the command is carried out. A
       change within two core cycles of that edge may or may not be included.
   * - REG_WRITE of ``LINK_CONTROL`` while frames pass
     - A frame whose header arrives after the response sees the new value. A frame in progress
       may see either value.
   * - Two INJECT_ERROR to one buffer before its next write
     - Merged into one injection. Whether the merged injection flips one or two bits is free.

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
       or error injection already requested is carried out.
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
