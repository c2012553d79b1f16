===================================
Koherun-MPA interface specification
===================================

``mpa_top`` takes TCP payload from the TCP receive engine on its ingress port,
hands the ULPDU bytes of each checked FPDU to the DDP placement engine on its
egress port, reports drops, late CRC verdicts and connection errors on its event
port, and is set up through AHB-Lite registers. This document gives everything
that you see at its ports and registers. Which beats and events a stream of
segments gives is set by the rules of the Koherun-MPA specification, section
Segment processing.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 10 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - A beat is offered
   * - ``in_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - The block takes the beat offered
   * - ``in_data``
     - in
     - 512
     - ``core_clk``
     - west
     - Payload, byte ``i`` in bits ``8i+7:8i``
   * - ``in_desc``
     - in
     - 64
     - ``core_clk``
     - west
     - Input descriptor
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - A beat is offered
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - The placement engine takes the beat offered
   * - ``out_data``
     - out
     - 512
     - ``core_clk``
     - east
     - ULPDU bytes, byte 0 in bits ``7:0``
   * - ``out_desc``
     - out
     - 64
     - ``core_clk``
     - east
     - Output descriptor
   * - ``evt_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - An event is offered
   * - ``evt_ready``
     - in
     - 1
     - ``core_clk``
     - north
     - The receive queue manager takes the event
   * - ``evt_data``
     - out
     - 32
     - ``core_clk``
     - north
     - Event
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     - north
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 32
     - ``fabric_clk``
     - north
     - Address
   * - ``ahb_htrans``
     - in
     - 2
     - ``fabric_clk``
     - north
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     - north
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - ``fabric_clk``
     - north
     - Transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fabric_clk``
     - north
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - north
     - Previous transfer done, from the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - north
     - This slave's transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - north
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - north
     - Read data
   * - ``fabric_clk``
     - in
     - 1
     -
     - north
     - 500 MHz register clock
   * - ``fabric_rst_n``
     - in
     - 1
     -
     - north
     - Fabric domain reset, active low
   * - ``core_rst_n``
     - in
     - 1
     -
     - north
     - Core domain reset, active low
   * - ``ref_clk``
     - in
     - 1
     -
     - south
     - 100 MHz PLL reference
   * - ``ref_rst_n``
     - in
     - 1
     -
     - south
     - Reference domain reset, active low
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - Scan test mode
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - Scan shift enable
   * - ``scan_in``
     - in
     - 68
     -
     - north, south
     - Scan chain inputs: bits 0 to 35 on the north edge, bits 36 to 67 on the south edge
   * - ``scan_out``
     - out
     - 68
     -
     - north, south
     - Scan chain outputs: bits 0 to 35 on the north edge, bits 36 to 67 on the south edge

``core_clk`` is not a port. It comes from the PLL, 1.0 GHz from the 100 MHz
reference with the reset divider of 10. Every ``in_*``, ``out_*`` and ``evt_*``
port is sampled or driven on its rising edge. The three clocks are asynchronous
to each other.

All three core-clock interfaces use a valid/ready handshake. A transfer happens
at a rising edge of ``core_clk`` where valid and ready are both 1. Once valid is
1, it and the data that go with it stay unchanged until the transfer. Ready may
change at any time and does not wait for valid. The block follows these rules on
``out_*`` and ``evt_*``, and the TCP receive engine must follow them on
``in_*``.


Ingress
=======

A segment arrives as one or more beats. Every beat carries a full descriptor,
and the first beat also carries the segment's length.

.. list-table:: Input descriptor ``in_desc``
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - ``10:0``
     - ``conn``
     - Global connection 0 to 2047. The segment goes to slice ``conn[2:0]``
       as its connection ``conn[10:3]``.
   * - ``42:11``
     - ``seq``
     - TCP sequence number of the beat's byte 0
   * - ``48:43``
     - ``count_m1``
     - Valid bytes in the beat minus 1
   * - ``49``
     - ``first``
     - First beat of a segment
   * - ``50``
     - ``last``
     - Last beat of a segment
   * - ``63:51``
     - ``seg_len``
     - Segment length in bytes, 1 to 4096, on the first beat only

Byte ``i`` of ``in_data`` is the stream byte at sequence ``seq + i``. Bytes at
and above ``count_m1 + 1`` are ignored. ULPDU_Length and FPDUPTR are
big-endian. The CRC field is least significant byte first, as RFC 5044 and
RFC 3720 (section 12.1) give it.

The TCP receive engine must keep these rules:

* A segment's beats are sent one after another, with idle cycles allowed and no
  beat of another segment between them.
* Every beat but the last carries 64 bytes. A one-beat segment has ``first`` and
  ``last`` both set.
* All beats of a segment carry the same ``conn``, and beat ``j`` carries
  ``seq`` equal to the first beat's ``seq + 64j``.
* ``seg_len`` equals the sum of the beats' byte counts.

The block does not check these rules. A stream that breaks them leaves the
output of that slice undefined until the next core reset.

``in_ready`` is driven from a register. It is 0 while the core is in reset and
during the SRAM clear that follows, and stays 0 until the slices' first credits
reach the ingress port. It also falls when the beat that the ingress port holds
is for a slice that has no free buffer row. Beats for other slices then wait
behind it, because the ingress port is a single queue. A skid buffer of two
beats covers the cycle in which ``in_ready`` falls, so no beat is lost.

Segments that the block does not take are reported on the event port. A segment
of a connection that is set up, aligned to its marker phase and in order is
always taken.


Egress
======

Each beat carries ULPDU bytes of one FPDU of one segment, and a full descriptor.

.. list-table:: Output descriptor ``out_desc``
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - ``10:0``
     - ``conn``
     - Global connection, as on input
   * - ``42:11``
     - ``fpdu_seq``
     - TCP sequence number of the FPDU's header (its ULPDU_Length field)
   * - ``54:43``
     - ``offset``
     - ULPDU byte offset of data byte 0, 0 to 4087
   * - ``60:55``
     - ``count_m1``
     - ULPDU bytes in the beat minus 1
   * - ``61``
     - ``last``
     - The beat carries the FPDU's last ULPDU byte
   * - ``63:62``
     - ``status``
     - 0 none, 1 CRC good, 2 CRC bad, 3 verdict follows as an event

``out_data`` holds ULPDU bytes only, without ULPDU_Length, marker, pad or CRC
bytes. Byte 0 is in bits ``7:0``, and bytes beyond the count are zero.

A beat never spans two FPDUs or two segments. Within one segment, an FPDU's
beats are cut every 64 ULPDU bytes, counted from its first ULPDU byte in that
segment, so only the last beat of an FPDU's portion in a segment can be short.
A portion that ends inside the ULPDU ends with a beat that has ``last`` 0.

Only the beat with ``last`` set carries a status other than 0. Status 1 or 2 is
the CRC verdict, given when the FPDU's last ULPDU byte and its CRC field came in
the same segment, in order, with the FPDU's header, or in a range that
continues the trailing partial of its block (Koherun-MPA specification,
section Classification, rule 6a). Status 3 means that the
verdict was not known yet, which includes every FPDU completed from an
out-of-order tail. Exactly one FPDU_GOOD or FPDU_BAD event with the same
connection and the low 17 bits of the same ``fpdu_seq`` follows on ``evt_*``,
unless the connection is torn down, set up again, reset or ended by a connection
error first.

``out_valid``, ``out_data`` and ``out_desc`` are driven from registers. The
egress port sends at most one beat per cycle.


Events
======

.. list-table:: Event ``evt_data``
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - ``10:0``
     - ``conn``
     - Global connection, as on input
   * - ``14:11``
     - ``code``
     - Event code
   * - ``31:15``
     - ``info``
     - Low 17 bits of a sequence number, as the code gives

.. list-table:: Event codes
   :header-rows: 1
   :widths: 8 28 64

   * - Code
     - Name
     - ``info``
   * - 1
     - FPDU_GOOD
     - ``fpdu_seq`` of an FPDU whose last beat had status 3, CRC good
   * - 2
     - FPDU_BAD
     - ``fpdu_seq`` of an FPDU whose last beat had status 3, CRC bad
   * - 3
     - DROP_DUPLICATE
     - Start sequence of a segment whose bytes were all taken before
   * - 4
     - DROP_WINDOW
     - Start sequence of a segment beyond the 65,536-byte window
   * - 5
     - DROP_THIRD_HOLE
     - Start sequence of a segment that would make a third block
   * - 6
     - DROP_NOT_DELINEABLE
     - Start sequence of an out-of-order segment whose start cannot be located
   * - 7
     - DROP_PENDING_FULL
     - Start sequence of an out-of-order segment that needs a pending entry in
       use
   * - 8
     - DROP_NOT_SETUP
     - Start sequence of a segment for a connection that is not set up
   * - 9
     - DROP_MISALIGNED
     - Start sequence of a segment whose start or length is not a multiple of
       4 from the marker phase, or of any segment of a connection whose next
       sequence is not
   * - 10
     - TRIMMED
     - ``q``, where the bytes from ``q`` to the segment's end were not taken
       and some of them are still missing
   * - 11
     - CONN_ERROR_MARKER
     - Sequence of the marker whose back-pointer failed
   * - 12
     - CONN_ERROR_LENGTH
     - ``fpdu_seq`` of the header with an illegal ULPDU_Length, or of the FPDU
       whose length runs past the start of a block received earlier

Codes 0, 13, 14 and 15 are not used. The receive window is 65,536 bytes, so the
low 17 bits name a sequence number in it without ambiguity. A dropped segment
gives no beats and no event but its drop event, whose info is the segment's
start. A segment that is taken raises its events in this order: the verdicts of
earlier status-3 FPDUs whose CRC field it carries, in stream order, a
connection error, the verdict of a fold, and TRIMMED. TRIMMED is the last
event of its segment and never follows a connection error.

After a connection error the connection's output stops before the failing
marker or header, or at the start of the block when the error comes where a
range meets a block received earlier. The bytes before the stop still leave,
and a last beat that was waiting for its CRC field leaves with status 3, with
no verdict to follow. The connection's later segments are dropped as
DROP_NOT_SETUP until it is set up again.

``evt_valid`` and ``evt_data`` are driven from registers. The event port sends
at most one event per cycle.


Order
=====

Order within a connection
-------------------------

A connection lives in one slice. Its beats leave ``out_*`` in stream order, and
its events leave ``evt_*`` in the order in which its segments raised them. The
two ports are not ordered with each other. While ``out_ready`` or ``evt_ready``
holds one port back, the other can run ahead. An FPDU_GOOD or FPDU_BAD event can
therefore arrive before the status-3 beat that it belongs to, and you match them
by connection and ``fpdu_seq``.

Two slices on egress
--------------------

Beats of different slices interleave beat by beat in any order, and beats of
different segments of different connections may alternate. Each egress station
serves its three inputs round robin per beat, so every slice that has a beat
waiting gets one through within a bounded time whatever the others send. When
``out_ready`` holds the egress back, the slices in the eastern columns get a
larger share than those in the west.

Events from several slices
--------------------------

The event merge takes one event per cycle from the eight slices, round robin.
Events of different slices interleave in any order. Each slice's events keep
their order.

Ingress to several slices
-------------------------

The ingress port passes beats to the slices in the order that they arrive. A
beat for a slice whose buffer is full holds ``in_ready`` low and so holds back
beats for every slice behind it.


Registers
=========

The register block is an AHB-Lite slave on ``fabric_clk``. It takes a transfer
when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1 at a rising edge,
and treats SEQ as NONSEQ. IDLE and BUSY transfers get the zero-wait OKAY that
AHB-Lite asks for. The block decodes
``ahb_haddr[11:0]`` and ignores the bits above, so it fills a 4 KB window. Only
word transfers (``ahb_hsize`` = 2) to word-aligned offsets below 0x20 are
served. Any other size, an unaligned address and any offset from 0x020 to 0xFFF
end with the two-cycle ERROR response. A write to a read-only register is
ignored and ends with OKAY, and a read of CONN_CMD returns 0. The rules for
core registers during a core reset, below, come first.

Every transfer has at least one wait state. ID and STATUS answer after one. The
other registers answer once their access has crossed into the core or reference
domain and back, and a CONN_CMD write only once the slice has answered, so
allow any number of wait states.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 14 9 10 58

   * - Offset
     - Name
     - Access
     - Domain
     - Fields
   * - 0x00
     - ID
     - RO
     - fabric
     - 0x4D504101
   * - 0x04
     - STATUS
     - RO
     - fabric
     - [0] core ready, [1] lock qualified, [2] PLL busy
   * - 0x08
     - PLL_CTRL
     - RW
     - reference
     - [7:0] divider, [8] bypass, [9] power-down
   * - 0x0C
     - PLL_STATUS
     - RO
     - reference
     - [0] raw lock, [1] lock qualified, [2] busy, [15:8] applied divider
   * - 0x10
     - CONN_SEQ
     - RW
     - core
     - [31:0] initial next sequence for the next set-up
   * - 0x14
     - CONN_CMD
     - WO
     - core
     - [10:0] connection, [24:16] marker phase, [29:28] operation
   * - 0x18
     - CONN_DATA
     - RO
     - core
     - [31:0] next sequence from the last read operation
   * - 0x1C
     - CONN_INFO
     - RO
     - core
     - [8:0] marker phase, [16] valid, from the last read operation

Bits not listed read as 0 and are ignored on write.

ID and STATUS
  ID is constant. STATUS bit 0 is 1 when the core is out of reset and every
  slice has finished its SRAM clear. Bit 1 is lock qualified and bit 2 is the
  PLL controller busy, both taken from the reference domain through
  synchronisers. ID and STATUS answer in every state but the fabric reset.

PLL_CTRL and PLL_STATUS
  PLL_CTRL resets to 0x0000000A (divider 10, not bypassed, powered up) with the
  reference domain, and reads back the requested setting. A write that changes
  it starts the PLL controller's sequence, which resets the core, and the write
  itself ends as soon as the value is held in the reference domain. A write
  while the controller is busy replaces the requested value. The running
  sequence applies it if it arrives before the end of the sequence's Down
  step, and a further sequence applies it when the running one ends
  otherwise (Koherun-MPA specification, section PLL controller).
  PLL_STATUS shows raw lock through a synchroniser, qualified lock (16 reference
  cycles of stable lock), busy and the divider on the PLL's pins. Both answer
  while the core is in reset. They end with ERROR while ``ref_rst_n`` is low, as
  seen through a synchroniser, and after the reference or fabric reset they
  wait about two reference cycles until the reference side of the crossing is
  ready again.

CONN_SEQ
  Holds the initial next sequence that the next set-up uses. It resets to 0 with
  the core.

CONN_CMD
  A write sends one operation to the connection's slice and ends only when the
  slice has carried it out and answered, so ``ahb_hreadyout`` stays low until
  then.

  .. list-table::
     :header-rows: 1
     :widths: 10 16 74

     * - Op
       - Name
       - Effect
     * - 0
       - none
       - Ends with ERROR and does nothing
     * - 1
       - set up
       - Context valid, next sequence from CONN_SEQ, marker phase from the
         write, at an FPDU header. The hole list and pending row are cleared.
     * - 2
       - tear down
       - Context not valid. The next sequence and marker phase stay as they
         were, and the other fields of the write are ignored.
     * - 3
       - read
       - CONN_DATA and CONN_INFO take the connection's next sequence, marker
         phase and valid bit

CONN_DATA and CONN_INFO
  Hold the result of the last read operation. They reset to 0 with the core.
  After a connection error a read returns valid 0 and the phase, and CONN_DATA
  is not defined.

Core registers (CONN_SEQ to CONN_INFO) end with ERROR while STATUS bit 0 is 0.

Setting up a connection
-----------------------

1. Wait for STATUS bit 0.
2. Write CONN_SEQ with the sequence number of the first byte that you will send
   on the connection, which must be the first byte of an FPDU header, or of the
   marker just ahead of it, and a multiple of 4 from the marker phase.
   Otherwise every segment of the connection is dropped as DROP_MISALIGNED.
3. Write CONN_CMD with the connection, its marker phase and op 1. The write ends
   when all three of the connection's rows are written.
4. Send the connection's segments only after the write has ended.

The marker phase is the sequence number of any marker modulo 512.

Changing the core clock
-----------------------

Write PLL_CTRL with the new divider, bypass or power-down bit, then poll STATUS
until bit 2 is 0 and bit 0 is 1. Every change resets the core, so every
connection must be set up again afterwards.


Resets
======

Each reset port is active low, asserted asynchronously and released through a
synchroniser in its domain.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum low
     - Also
   * - ``core_rst_n``
     - 8 ns
     - The core domain is also reset by a loss of lock while not bypassed and
       by every PLL_CTRL change.
   * - ``fabric_rst_n``
     - 40 ns
     -
   * - ``ref_rst_n``
     - 40 ns
     - Powers the PLL down, so it resets the core domain too.

The core leaves reset three core cycles after the last of its causes ends and
lock has been qualified, then clears its SRAMs for 256 cycles. After a reference
reset that is about 47 reference cycles after ``ref_rst_n`` rises, as the PLL
powers up and locks. The fabric domain leaves reset at the second ``fabric_clk``
rising edge after ``fabric_rst_n`` rises, and the reference domain at the second
``ref_clk`` rising edge after ``ref_rst_n`` rises. The resets may be asserted
and released in any order and overlap in any way.

What each port does
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Behaviour
   * - ``in_*``
     - ``in_ready`` is 0 during the core reset and the SRAM clear, and until
       the first credits arrive. ``in_valid`` is ignored then. The first beat
       is taken in the first cycle in which ``in_ready`` is 1. Beats from the
       end of a core reset, whatever caused it, up to a beat with ``first``
       set are discarded, so the rest of a segment that the reset cut short
       gives no output.
   * - ``out_*``
     - ``out_valid`` is 0 during the core reset. ``out_ready`` is ignored. A
       beat that was offered when the reset came is withdrawn, so a segment's
       output can end without its last beat.
   * - ``evt_*``
     - ``evt_valid`` is 0 during the core reset. ``evt_ready`` is ignored.
   * - ``ahb_*``, fabric reset
     - ``ahb_hreadyout`` is 0, ``ahb_hresp`` is OKAY and ``ahb_hrdata`` is 0,
       so no transfer completes while the slave is in reset. A transfer in
       progress when the reset comes is abandoned. ``ahb_hreadyout`` rises one
       cycle after the slave leaves reset. An address phase that the bus
       completes while the slave is in reset has no effect, and its data phase
       ends with OKAY and read data 0 when ``ahb_hreadyout`` rises. A transfer
       in the first cycle after that is taken, and its answer waits until the
       slave's synchronisers of the other domains have filled, three cycles
       after its reset.
   * - ``ahb_*``, core reset
     - A transfer to a core register ends with ERROR during the core reset and
       the SRAM clear. One that is waiting when the core reset comes ends with
       ERROR, unless its answer left the core before the reset. It then ends
       OKAY, up to three fabric cycles after the reset. ID, STATUS and the PLL
       registers answer as usual.
   * - ``ahb_*``, reference reset
     - A transfer to PLL_CTRL or PLL_STATUS ends with ERROR while
       ``ref_rst_n``, seen through a synchroniser, is low. One that is waiting
       when the reset comes ends with ERROR. After the reset a transfer waits
       about two reference cycles for the answering side of the crossing. The
       core is reset as well.

When the core reset comes from ``core_rst_n``, a loss of lock or the reference
reset, ``in_ready``, ``out_valid`` and ``evt_valid`` fall at once, at any phase
of the core clock. The TCP receive engine, the placement engine and the
receive queue manager must then be reset with the block, or synchronise these
three inputs. During a PLL_CTRL change the three fall on a core clock edge,
ahead of the core reset, while the old core clock still runs.

A core reset ends every connection. Connection state, beats and events in flight
and pending verdicts are lost, and every connection must be set up again. A
fabric reset leaves traffic and connection state alone. A CONN_CMD operation
that had already reached the register ring when the fabric reset came is still
carried out, and the next CONN_CMD write waits until it has been answered. A
PLL_CTRL write that the fabric reset cuts short is either applied whole or not
at all. Both hold whenever the fabric reset comes, and no access to a core
register waits for ever after it.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Beats of two slices ready for the egress in the same cycle
     - Either may go first. See `Two slices on egress`_.
   * - Events of several slices in the same cycle
     - Either may go first. Each slice's events keep their order.
   * - A status-3 beat and its verdict event
     - The two ports are not ordered with each other. Match them by connection
       and ``fpdu_seq``.
   * - A segment of connection ``c`` and a CONN_CMD operation on ``c``
     - The slice orders the operation between two segments in its control
       pipeline. Every segment whose first beat is taken on ``in_*`` after the
       CONN_CMD write has ended sees the operation's result. A segment taken
       earlier, and still in the block, may see the state before or after it.
       Each segment is processed whole with one of the two.
   * - Set-up of ``c`` while segments of ``c`` arrive
     - As above. Segments that see the old state are dropped as DROP_NOT_SETUP
       if ``c`` was not valid, or processed against the old state otherwise.
       Segments that see the new state are classified against it, so one that
       lies before the new next sequence is dropped as DROP_DUPLICATE.
   * - Tear-down or new set-up of ``c`` with beats of ``c`` still in the block
     - Beats of segments processed before the operation can still leave after
       the write has ended. Verdicts still pending for ``c`` are never raised.
   * - A read operation on ``c`` during traffic on ``c``
     - Returns the state between two of the connection's segments. Every
       segment that reached the slice before the request is included, and
       every segment taken on ``in_*`` after the write has ended is not. Read a
       connection while its traffic is idle when you need an exact point.
   * - Two CONN_CMD writes
     - The bus holds the first until the slice has answered, so they never
       overlap.
   * - Access to a core register during the core reset or the SRAM clear
     - Ends with ERROR and has no effect.
   * - PLL_CTRL write during a running sequence
     - A value written before the end of the Down step is applied by the
       running sequence, and a later one by a further sequence when the
       running one ends. Either way the last value written is the one that
       stays applied.
   * - PLL_CTRL change during traffic
     - The core is reset. Traffic, connections and pending verdicts are lost.
   * - AHB access in each reset
     - See `What each port does`_.


Test and scan
=============

``test_mode`` and ``scan_en`` are 0 in functional operation. With ``test_mode``
at 1 the PLL is bypassed and powered down with its divider pins at 10, so
``ref_clk`` clocks the core domain. Each domain's reset comes straight from
its port, and ``scan_en`` at 1 opens every clock gate for shifting. Hold all three resets low across
every change of ``test_mode``, and change a reset port only while the shift
clocks are stopped.

Scan chains 0 to 3 are the top's own. Chain ``4 + 8s + c`` is chain ``c`` of
slice ``s``. Scan shift runs at 100 MHz. The chains are inserted after
synthesis, and until then ``scan_out`` is 0.

Chains 0 to 2 hold core clock registers only. Chain 3 begins and ends on core
clock registers and passes the fabric and reference clock registers in
between, with a lockup latch at each change of clock. Each latch holds the
bit for half a shift period, so you drive ``fabric_clk`` and ``ref_clk`` from
one shift clock, in phase, while you shift.
