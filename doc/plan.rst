=========================
Koherun-MPA specification
=========================

Koherun-MPA is the receive MPA out-of-order recovery engine of a 400GbE
RDMA-over-TCP NIC. It takes TCP payload from the TCP receive engine at 64 bytes
per cycle, finds the MPA markers and FPDUs of each connection, checks their
CRC32c and hands the stripped payload, with a placement descriptor, to the DDP
placement engine. Segments that arrive out of order are kept in their place in
the stream and their FPDUs are completed when the holes before them close.

The block is built in ASAP7 at 1.0 GHz. It has a top level, one hardened
partition placed eight times and the analog team's core PLL as a black box.

.. list-table:: Levels
   :header-rows: 1
   :widths: 12 16 22 24 10

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - Top
     - ``mpa_top``
     - one
     - 16,000 of its own
     - none
   * - Partition
     - ``mpa_slice``
     - ``u_slice0`` to ``u_slice7``
     - 25,000 each
     - 5 each
   * - PLL
     - ``core_pll``
     - ``u_pll``
     - black box, 30 x 40 um
     - none

Each slice owns 256 of the 2,048 connections. Connection ``c`` lives in slice
``c[2:0]`` as row ``c[10:3]`` of that slice's tables. The slices are
instantiated without parameter overrides, so every size that they share is a
constant of the package ``mpa_pkg``. The main one is ``DATAPATH_BYTES``, the
number of stream bytes that a slice processes per cycle. It is 16 now. After
the first synthesis it takes the value whose cell count comes nearest 25,000
among the widths that meet 64 bytes per cycle and the 22-cycle latency. Under
`Latency`_, 8 bytes misses the latency and 12 meets it exactly.

The ports, formats and registers that you see from outside are specified in the
interface specification. This document gives the function behind them and the
way it is built, placed and clocked.


Data flow
=========

A segment arrives on ``in_*`` as beats of 64 payload bytes, each with a 64-bit
descriptor. The ingress port registers the beat at the west edge and steers it
by connection to its slice. The spine carries it east through the ingress
stations to the column of that slice. The slice buffers the segment, looks up
the connection, decides whether to take it, removes the markers, finds the FPDUs
and checks their CRC, and packs the ULPDU bytes back into 64-byte beats. The
egress stations merge the eight slices' beats on their way east to the egress
port. Events from the slices are merged at the centre of the spine and leave on
``evt_*`` at the north edge.

Every link between the spine and a slice is registered on both sides, so no
ready signal crosses it. The slice returns credits instead, and a sender never
sends without one.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - Ingress port
     - Registers ``in_*`` at the west edge, looks up the target slice's ingress
       credit and holds ``in_ready`` low when the beat it holds cannot be sent.
       Back-to-back segments pass without a bubble.
   * - Ingress stations 0 to 3
     - One register stage per column. Each station passes the 576-bit bus east
       and offers it to the north and south slice of its column, with a valid
       for each slice.
   * - Egress stations 0 to 3
     - One per column. Each merges the bus from the west, its north slice and
       its south slice, round robin per beat, with a FIFO for each input. A
       slice's FIFO is as deep as that slice's egress credits.
   * - Egress port
     - Output register and skid FIFO at the east edge, which drive ``out_*``
       and return credits to the last egress station.
   * - Event merge
     - Collects the slices' events 8:1 round robin at the centre of the spine,
       one FIFO per slice, and drives ``evt_*`` unchanged from an output
       register.
   * - Register block
     - AHB-Lite slave in the fabric domain. One handshake crossing leads into
       the core domain and feeds the register ring along the spine to the
       slices. Another leads into the reference domain for the PLL controller.
   * - PLL controller
     - Drives the PLL's divider, bypass and power-down pins in the reference
       domain, qualifies lock and requests the core reset around every change
       of the core clock.
   * - Reset block
     - Reset synchronisers for the three domains, the loss-of-lock path into the
       core reset and the test-mode selection of each reset.

Slice units
-----------

Each unit is a module of its own. ``W`` below is ``DATAPATH_BYTES / 4``, the
number of 4-byte stream words that the slice handles per cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - Ingress buffer
     - Input register, the pair of 64x256 SRAMs (64 rows of 512 bits, the
       store of record), a head of six rows in flops, the descriptor queue
       (64 entries) and the ingress credits
   * - Context lookup
     - The three state SRAMs and their single ports, the SRAM clear,
       forwarding, the decision sequence and the register requests
   * - Hole-list manager
     - Classification, trimming, drop rules and the update of the blocks and
       of pending entry 1
   * - Marker locator
     - The first marker of an out-of-order range, read from the ingress
       buffer and checked against a fresh read of the hole list
   * - Token queue
     - Up to four decided segments, read by the stream stages and the
       write-back, with a record of the rows that each will write
   * - Serialiser
     - ``W`` words per cycle of each decided range from the head rows, freeing
       rows as it passes them
   * - Marker strip
     - Marker positions, back-pointers and header candidates in each word
   * - FPDU delineator
     - Delineation state, the FPDU boundary in each group, marker and length
       checks
   * - CRC32c engine
     - Running CRC of the FPDU that a group ends or continues and of the one
       that it begins, CRC field check, marker removal
   * - Packer
     - 64-byte beats with their output descriptor and status, ``out_*`` and
       its credits, end of each range
   * - State write-back
     - Writes the three rows at the end of each range, runs the fold and
       raises its verdict
   * - Event port
     - Event queue of 8 that takes two events per cycle, ``evt_*`` and its
       credits
   * - Register port
     - Input register of ``reg_req_*``, ordering of requests against segments,
       ``reg_rsp_*`` register
   * - SRAM wrappers
     - Hide the macro pins and register the read data next to the macro

The two protocol hazards are the connection state (context, hole list and
pending row), which back-to-back segments of one connection read and write, and
the CRC fold of fragments that arrive out of order. Both are model-checked, as
`Protocol models`_ describes.


Descriptors and events
======================

The interface specification gives every field's bit position. This section
gives the reasons for the formats.

Each input beat carries a full descriptor: the global connection number (11
bits), the sequence number of the beat's first byte, the count of its valid
bytes and the segment's first and last flags. The first beat also carries the
segment's length, so that the slice can place the whole segment in the stream,
and decide whether to take it, before its last beat arrives. That is what lets
a segment's first output beat leave within 22 cycles whatever the segment's
length.

Each output beat also carries a full descriptor: the connection, the sequence
number of its FPDU's header, the ULPDU offset of its first byte, its byte count,
the flag for the FPDU's last ULPDU byte and a status. Because every beat is
self-contained, the egress stations can interleave the beats of different slices
one by one. The status of an FPDU's last beat gives the CRC verdict when it is
known by then. Otherwise it says that the verdict follows as an event.

An event is 32 bits: the global connection number from the input descriptor (11
bits), a code (4 bits) and 17 bits of a sequence number. The slice puts the
global number into the event itself, so the top passes events unchanged and no
slice number has to be added on the way. The receive window is 65,536 bytes, so
17 low bits name a sequence number within it without ambiguity.


Segment processing
==================

All sequence arithmetic is modulo 2\ :sup:`32`. Every comparison is made
relative to the connection's next sequence ``N``, so ``x`` is before ``y`` when
``x - N`` is less than ``y - N``. ``x - N`` and ``y - N`` are taken as signed
32-bit numbers, as in TCP, so a byte up to 2\ :sup:`31` before ``N`` lies
before it.

Stream format
-------------

The block follows the MPA framing of RFC 5044.

* The stream of a connection is cut into 4-byte words aligned to its marker
  phase (0 to 511). A marker stands at every sequence ``M`` with
  ``(M - phase) mod 512 = 0``.
* A marker is four bytes. Bytes 0 and 1 are reserved and not checked. Bytes 2
  and 3 hold FPDUPTR, big-endian. The marker names the header at
  ``M - FPDUPTR``, except that FPDUPTR = 0 names the header at ``M + 4`` (a
  marker just ahead of a header).
* An FPDU at header ``H`` holds the 2-byte ULPDU_Length ``L``, then ``L`` ULPDU
  bytes, then a pad that brings ``2 + L`` to a multiple of four, then the 4-byte
  CRC. Markers inside the FPDU are skipped and not counted in ``L``. ``L`` must
  lie between 14 and 4,088.
* The CRC is CRC32c (polynomial 0x1EDC6F41, reflected, initial value
  0xFFFFFFFF, final XOR 0xFFFFFFFF) over every byte from ``H`` up to the CRC
  field, markers included. The CRC field holds it least significant byte
  first, as RFC 5044 and RFC 3720 (section 12.1) give it, and is read in that
  order.

The smallest FPDU is therefore 20 bytes (2 + 14 + 0 + 4) and the largest is
4,096 bytes before markers.

Connection state
----------------

Each connection has one row in each of the three state SRAMs. The SRAM clear
leaves every row at zero, which is a connection that is not valid, with no
blocks and no pending entries.

The context holds the valid bit, the next sequence ``N`` (every byte before it
has been taken in order), the marker phase and the delineation state at ``N``.

.. list-table:: Context row (256x64)
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - ``31:0``
     - ``N``, the next sequence
   * - ``40:32``
     - Marker phase
   * - ``41``
     - Valid
   * - ``42``
     - ``N`` lies inside an FPDU, which entry 0 holds
   * - ``53:43``
     - ``R0``, the stripped words of that FPDU still to come at ``N``, its
       CRC word included, 0 at a header
   * - ``63:54``
     - Zero

The hole list holds up to two blocks received out of order beyond ``N``,
``[a1,b1)`` and ``[a2,b2)`` with ``N < a1 < b1 < a2 < b2``. Two blocks mean two
holes, ``[N,a1)`` and ``[b1,a2)``. Each bound is kept as the low 17 bits of its
sequence number and taken relative to ``N`` modulo 2\ :sup:`17`, which is exact
because every block lies within the 65,536-byte window.

.. list-table:: Hole-list row (256x128)
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - ``1:0``
     - Number of blocks, 0 to 2
   * - ``18:2``
     - ``a1``
   * - ``35:19``
     - ``b1``
   * - ``52:36``
     - ``a2``
   * - ``69:53``
     - ``b2``
   * - ``127:70``
     - Zero

The pending row has two entries. Entry 0 holds the FPDU in progress at ``N``.
Entry 0 is reserved for the in-order edge, so an in-order segment never needs
entry 1 and is never dropped for lack of a pending entry. Entry 1 holds at most
one out-of-order partial FPDU. It is either the tail fragment of the FPDU in
progress at ``N``, whose CRC starts from zero at ``a1`` and is folded into entry
0 when ``N`` reaches it, or the trailing partial FPDU at the end of block 1 or
block 2, whose CRC runs from its own header.

.. list-table:: Pending row (256x128)
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - ``31:0``
     - Entry 0's running CRC register from the FPDU's header up to ``N``,
       before the final XOR
   * - ``43:32``
     - Entry 0's ULPDU_Length
   * - ``56:44``
     - Entry 0's ``D0``, the raw bytes from the FPDU's header to ``N`` with
       markers, so the header is at ``N - D0``
   * - ``58:57``
     - Entry 1's kind, 0 none, 1 tail fragment, 2 trailing partial
   * - ``59``
     - For a tail, set when its CRC field has been received (complete). For a
       partial, set when it ends block 2 rather than block 1.
   * - ``91:60``
     - For an unfinished tail, the CRC register from ``a1`` with a zero start.
       For a complete tail, the residue, tail register XOR CRC field XOR
       0xFFFFFFFF. For a partial, its running CRC register from its header.
   * - ``103:92``
     - A partial's ULPDU_Length
   * - ``114:104``
     - A partial's stripped words still to come at its block's end
   * - ``127:115``
     - For a partial, the raw bytes from its header to its block's end. For a
       complete tail, ``n``, the bytes from ``a1`` to the CRC field.

An unfinished tail needs no length of its own, because its FPDU is the one in
entry 0 and its length is ``b1 - a1``.

Classification
--------------

A segment covers ``[s,e)`` with ``e = s + seg_len``. The slice classifies it
from its first descriptor and the connection's tables, before any of its beats
leaves and before any table changes. The rules are applied in this order.

1. If the context is not valid, the segment is dropped as DROP_NOT_SETUP.
2. If ``s - phase``, ``N - phase`` or ``seg_len`` is not a multiple of 4, the
   segment is dropped as DROP_MISALIGNED.
3. The segment is trimmed. ``p`` is the first byte of ``[s,e)`` that is at or
   after ``N`` and lies in no block. If there is none, the segment is dropped as
   DROP_DUPLICATE. ``q`` is the lesser of ``e`` and the start of the first block
   after ``p``. Only ``[p,q)`` is processed.
4. If ``q - N`` exceeds 65,536, the segment is dropped as DROP_WINDOW. A segment
   whose range ``[p,q)`` reaches beyond the window is dropped whole.
5. If ``p = N``, the range is in order and is taken. It continues the
   delineation state at ``N``.
6. If ``p`` lies beyond ``N``, the range is out of order and is taken only when
   its start can be located, by the first of these that applies:

   a. ``p`` is the end ``b_k`` of block ``k``, so the range extends that block.
      It continues inside the FPDU whose partial entry 1 holds when that
      partial, a trailing partial or an unfinished tail, belongs to block
      ``k``. Otherwise it starts at a header.
   b. ``p`` lies inside the FPDU in progress at ``N``, whose raw end ``F0`` is
      known from entry 0, so ``[p, min(q,F0))`` is that FPDU's tail fragment
      and a header follows at ``F0``.
   c. ``p = F0``, the header that follows the FPDU in progress.
   d. The first marker ``M`` in ``[p,q)`` names ``H = p``, that is
      FPDUPTR = ``M - p``, or FPDUPTR = 0 with ``M = p``.

   A range that fits none of these, because it holds no marker or its first
   marker names another header, is dropped as DROP_NOT_DELINEABLE.
7. An out-of-order range that neither starts at the end of a block nor ends at
   the start of one would make a third block. If there are two blocks already,
   it is dropped as DROP_THIRD_HOLE.
8. An out-of-order range that needs more of the pending row than is free is
   dropped as DROP_PENDING_FULL.

Whether a range ends inside an FPDU becomes known only at its end, so the need
for entry 1 is judged from the descriptor and the tables. An out-of-order range
needs entry 1 unless it ends at the start of the next block. A tail range (case
b, or case a continuing an unfinished tail) needs entry 1 for the tail, and a
second entry if it runs past ``F0`` without ending at the start of a block,
which is never free. A range that extends the block whose partial entry 1 holds
takes that entry over. Two entries needed, or one while entry 1 holds a
complete tail or the partial of another block, drop the segment. If a range
that was taken then ends at an FPDU boundary, entry 1 stays empty. For example,
with ``N`` inside an FPDU, a segment that starts inside that FPDU, ends at the
end of a later FPDU and touches no block is dropped as DROP_PENDING_FULL. A
case b range is dropped the same way whenever block 1 starts with a tail.

A tail fragment that ends before ``F0`` stays in entry 1 as an unfinished tail
and is also block 1's end state, and a later range at ``b1`` continues it from
its zero-start CRC.

A dropped segment gives no beats, changes no state and raises only its drop
event, whose info is the segment's start ``s``. A segment that is taken and
leaves some byte of ``[q,e)`` still missing raises TRIMMED with ``q``, unless
its range ends in a connection error.

Stream checks and connection errors
-----------------------------------

Every marker in a range that was taken is checked as it streams past. Inside an
FPDU, from its header to its CRC field, FPDUPTR must equal the raw distance from
the FPDU's header. Between FPDUs, after a CRC field or ahead of the first header
of a range that starts at a header, FPDUPTR must be 0. Every header's
ULPDU_Length must lie between 14 and 4,088. Either failure can come long after
the range's first beats have left, so it is not a drop but a connection error.

* Output stops before the failing marker or header. At a merge or join,
  output stops at the block's start. The bytes before the stop are sent, in a
  partial beat with ``last`` 0 and status 0 where needed. A last beat
  that was waiting for its CRC field is sent with status 3, and no verdict
  follows for it or for any later FPDU of the connection.
* CONN_ERROR_MARKER with the marker's sequence, or CONN_ERROR_LENGTH with the
  header's sequence, is raised. No TRIMMED follows.
* The context becomes not valid. The hole list and the pending row stay as they
  are until the next set-up. Later segments of the connection are dropped as
  DROP_NOT_SETUP, including those that were already decided, until software
  sets the connection up again.

A range also ends in a connection error when it reaches the start of a block
that does not begin with a tail, by an in-order merge or an out-of-order join,
and its delineation is not at a header there. Both sides were located from the
stream's own lengths and markers, so one of them was wrong. CONN_ERROR_LENGTH is
raised with the header of the FPDU whose length runs past the block's start.

Closing a hole
--------------

When an in-order range reaches ``a1`` (``q = a1``), it merges with block 1.
``N`` moves to ``b1`` and block 2 becomes block 1. Entry 1 is then used.

* A tail is folded into entry 0. A complete tail gives the verdict, FPDU_GOOD
  when the folded residue is zero and FPDU_BAD otherwise. After an unfinished
  tail there is no verdict yet, and entry 0 continues from ``b1`` with the
  folded CRC.
* A trailing partial of block 1 becomes entry 0.
* A trailing partial of block 2 now belongs to block 1.

An out-of-order range whose ``q`` is the start of the next block joins that
block, so the list has one block fewer when the range also extends the block
before.

Output and events
-----------------

Each FPDU portion in a range that was taken gives beats of its ULPDU bytes in
stream order. A beat never spans two FPDUs or two ranges. An FPDU's beats are
cut every 64 ULPDU bytes, counted from its first ULPDU byte in the range. A
range that ends inside an FPDU's ULPDU ends with a partial beat with ``last`` 0
and status 0.

The beat that carries an FPDU's last ULPDU byte has ``last`` set. Its status is
1 (CRC good) or 2 (CRC bad) when that byte and the CRC field lie in the same
range and the CRC ran from the header, that is in order, with the header in
the range, or in a range that continues the trailing partial of its block.
Otherwise its status is 3, which includes every tail fragment. Then
exactly one FPDU_GOOD or FPDU_BAD event follows, when the CRC field is processed
in a later range or at the fold. Every other beat has status 0.

Beats and events of one connection keep their order. A segment raises either
its drop event alone, or these events in this order: the verdicts of status-3
FPDUs whose CRC field lies in its range, in stream order, a connection error,
the fold's verdict and TRIMMED.

Connection set-up
-----------------

A set-up request writes all three rows in one cycle: the context (valid, ``N``
from the initial sequence, the marker phase, at a header) and empty hole-list
and pending rows. A tear-down request clears the context's valid bit alone and
leaves ``N`` and the phase as they were. A read request reads the context and
returns ``N``, the phase and the valid bit. A set-up whose ``N`` is not aligned
to its phase makes every segment DROP_MISALIGNED (rule 2). Operation 0 answers
with zero and changes nothing.

Requests reach the slice over the register ring, one at a time in the whole
chip. The ring runs from the register block at the centre of the spine through
one register per column to the slices, and each response returns through a
register per slice and a merge register. In the slice a request waits for every
segment that reached the slice before it (a segment that arrives in the same
cycle goes first), then for that row's segments in flight to be written back.
It is held while the SRAM clear runs. ``reg_rsp_valid`` pulses two cycles after
the rows are written, or after the read's data. A segment that reaches the
slice before the request sees the old state, and one after it sees the new one.
This keeps a completed set-up from being overwritten by the write-back of a
segment that read the old context, or by the clear.

Control pipeline
================

Decision
--------

The lookup decides one segment at a time. It takes the head of the descriptor
queue, or the first descriptor of an idle slice straight from the input
register, and reads the three rows of its connection.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Cycle
     - Phase
     - Work
   * - ``c``
     - Idle
     - Latch the segment. The SRAM addresses are taken at edge ``c + 1``.
   * - ``c + 1``
     - Read
     - Macro output. Check for a hazard with segments in flight, and retry
       from Idle if there is one.
   * - ``c + 2``
     - Rows
     - Wrapper registers. Choose the SRAM rows or the forwarded state, and
       take offsets from ``N``.
   * - ``c + 3``
     - Early
     - Decide descriptor drops and in-order segments. The token is pushed at
       edge ``c + 4``.
   * - ``c + 4``
     - Late
     - For an out-of-order segment, ``F0``, cases a to d and the drop rules
   * - ``c + 5``
     - Late push
     - Push the token, or start the marker check of case d

An in-order decision takes 4 cycles and an out-of-order one 6, plus the marker
check of case d. The next segment can start in the cycle after the push. Each
SRAM has a single port, shared in this order of priority: clear, write-back,
register request, segment lookup, marker check.

Stream
------

The decided segment, its token, passes through the stream stages one group of
at most ``W`` words per cycle. A group carries words of one range. It can end
one FPDU and begin the next, but it never holds two FPDU boundaries, because the
smallest FPDU (20 bytes, five words) is longer than a group. A marker between
FPDUs travels with the FPDU before it.

The delineator cuts a group at its boundary into two parts. The first part ends
the FPDU in progress and is handled as a group of its own. The second part
begins with the next header and holds at most ``W - 1`` words. Both parts leave
the delineator in the same cycle, and the second one starts a new CRC in the
CRC engine and a new beat in the packer. The second part waits for the next
cycle, while S1 and S2 hold, in two cases only:

* The range ends inside the group. The new FPDU's bytes then need a partial
  beat of their own, in the same cycle as the last beat of the FPDU before.
* The new header's length is illegal, or a marker after the new header has the
  wrong back-pointer. The connection error is then raised from a group that
  starts at the header, as for any other group.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Stage
     - Loaded at
     - Work
   * - S1 serialiser
     - push + 1
     - Words ``p`` to ``q`` from the two front head rows. A dropped segment
       gives one empty group.
   * - S2 marker strip
     - push + 2
     - Marker flags, FPDUPTR, header candidates, the range's start state
   * - S3 delineator
     - push + 3
     - FPDU boundary and cut, marker and length checks. A second part that
       waits is sent in the next cycle while S1 and S2 hold.
   * - S4 CRC
     - push + 4
     - Running CRC of both parts, CRC field, marker removal, ULPDU bytes of
       both parts
   * - S5 packer
     - push + 5
     - Beats into the slice's ``out_*`` register, status, events, end of
       range. The second part's bytes begin the next beat.
   * - Write-back
     - push + 6
     - Rows registered, written at push + 7, fold, token freed

The whole stream advances on one enable made of registered flags only. It
stops when the next group could find no place for its beats, while the event
queue has fewer than 6 of its 8 places free, and while the write-back is busy
with a fold. A group's beats go to the slice's output register, given an egress
credit, and to one held register in the packer. The stream therefore goes on
while one beat waits for a credit, and stops while a held beat has none. A group
gives two beats only when the beat being assembled already holds more than 48
bytes, and the stream then also stops while either place is taken. A credit is
spent in the cycle that it reaches the slice.

Forwarding and hazards
----------------------

A token is in flight from its push until its rows are written. The lookup uses
a connection's SRAM rows only when no token of that connection is in flight,
checked in the cycle after the read, so a token still in flight then is written
after the read and the segment is retried.

After an in-order segment is taken, and unless it merges with block 1, the
lookup keeps the resulting context, block list and entry 1 as the projected
state. The next segment of the same connection is classified from it at full
rate, since it reads no SRAM and so does not wait for a write-back, and is
marked to resume. The delineator and the CRC engine continue from their
own state at the end of the previous range, because the delineation, the running
CRC and entry 0 are known only there. Any other outcome clears the projected
state: a drop, an out-of-order segment taken, a merge, a register request for
that row, a retry, or any decision for another connection. A segment classified
from the projected state that turns out to be out of order is retried once the
connection's tokens are written back.

CRC32c
======

An FPDU's CRC starts from the standard initial value at its header and is
carried as a running value, in entry 0, while the FPDU arrives in order. An
FPDU that lies inside one range, or arrives in order across segments, therefore
needs no fold. Markers inside an FPDU are in its CRC, and markers between FPDUs
are in none.

The engine has two word steps side by side. The first continues the running
value over the words of the FPDU that the group ends or continues, up to its CRC
field. The second starts from the initial value at a header that follows a
boundary inside the group and takes the rest of the group. The running value
after the group is the second step's when a header followed a boundary, and the
first step's otherwise.

Only a tail fragment, the out-of-order tail of the FPDU in progress at ``N``, is
computed from a zero start. When an in-order range reaches ``a1`` and entry 1 is
a tail, the write-back multiplies the running CRC at ``a1`` by x\ :sup:`8n` mod
P, where ``n`` is the tail's length in bytes, and adds the tail. The fold unit
multiplies by one stored power x\ :sup:`32·2^i` mod P for each set bit of the
tail's length in words, one bit per cycle, and adds the tail in its last step,
so it takes ``FOLD_CYCLES`` = 12 cycles. The whole stream waits meanwhile, about
14 cycles per folding segment.

A fold is needed at most once per segment, and only by the in-order segment
that closes a hole before a tail. When folds come faster than the stream can
absorb, as when every segment closes such a hole, the stream stalls for each.
Nothing is dropped and the order is kept.

The fold rate is not tied to the FPDU rate. The smallest FPDU is 20 bytes, so at
16 bytes per cycle an FPDU can end every 1.25 cycles. Had every FPDU needed a
fold, a 12-cycle fold unit would fall behind almost tenfold. Because the
smallest FPDU is longer than a 16-byte group, at most one CRC field is checked
and at most one CRC is started per cycle. This holds for any
``DATAPATH_BYTES`` up to 20.


Protocol models
===============

Two Murphi models check the protocol at the smallest sizes at which requests
collide. ``make model`` runs both, outside CI, and fails when a model finds an
error, runs past five minutes or leaves a scenario uncovered. It also runs
variants that take one rule out, each of which must stop at its named
property, so that every check has been seen to fail.

Message model
-------------

The message model follows one connection's stream of 12 words, with a marker
every 4 words at each of the four possible phases. The nine unmarked words are
cut into FPDUs of 2 to 4 words in all 11 ways, with one CRC field bad or none
and the last marker's back-pointer corrupt or not. The sender offers any
segment of whole words, at any time and any number of times, so segments arrive
in order, out of order, duplicated and resent with new boundaries. The receiver
keeps the context, both blocks and both pending entries by the rules of
`Segment processing`_, and a CRC is kept as the range that it covers, its start
value and whether it is sound.

The placement side checks every message as it arrives, and a message that its
state does not expect is an error: each beat's word, header, offset, last flag
and status, each verdict (only after a status-3 beat, once, after every ULPDU
byte), each drop against the bytes taken, TRIMMED against the placement, and
nothing but DROP_NOT_SETUP after a connection error. The model also holds these
invariants: the blocks equal the bytes taken beyond ``N``, entry 0 is used
exactly when ``N`` is inside an FPDU, every block that ends inside an FPDU owns
entry 1, a tail starts its block, and every FPDU has exactly one verdict once
``N`` reaches the end of the stream. Its liveness property is that from every
state the in-order edge can still reach the end of the stream or the connection
has failed, because the sender can always resend from ``N``. That is the second
review's case 1.

It leaves out a second connection, which shares no state at this level, the
wrap of the sequence space and the window, misalignment, illegal lengths,
tear-down and a second set-up, the cutting of beats every 64 bytes and the CRC
values themselves. It corrupts only back-pointers that locate nothing. A
corrupt back-pointer that happens to name the start of an out-of-order range is
trusted by case d, and only the CRC of the FPDUs that follow shows it.

Pipeline model
--------------

The pipeline model follows the slice's control pipeline cycle by cycle, as
`Control pipeline`_ gives it: the lookup of one segment at a time with the
hazard check and retry, the projected state, the case d re-read of the hole
list at edge ``k`` with its verdict at ``k + 2``, the single SRAM ports with
their priority, the clear, the token queue, the stream on one enable, the
write-back, the fold that stalls the whole stream, and set-up requests ordered
with segments. A second connection shares the lookup, the ports, the queue, the
stream and the fold unit. Every segment of the checked connection carries the
state that processing one segment at a time would give it, and the model
checks it against what the segment sees at its decision and at the serialiser.
It also checks that no work is held for more than ``FOLD_CYCLES`` + 2 cycles
while nothing moves.

The model follows the stream per segment, not per group, so the cut of a group
at an FPDU boundary and the hold of S1 and S2 for a second part lie outside it.
The table rows carry one-bit versions instead of data. Sizes are cut to a fold
of 3 cycles, a token queue of 2, segments of 1 or 2 beats and one descriptor
ahead of the lookup, and case d has its re-read but not its row fetch. The
ingress buffer, credits, back-pressure, tear-down and read requests and resets
in mid-traffic are left out, and the kind of each segment is chosen freely
rather than computed from the tables.

What the models showed
----------------------

Each counterexample below gave a rule of this document and a directed test for
the testbench's cases.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Counterexample
     - Rule that it gave
     - Directed test
   * - Rule 6a as first written restarted a block's extension at a header,
       even where the block ended inside an unfinished tail, and misread a
       CRC field as a header.
     - An extension continues the partial that entry 1 holds for that block,
       an unfinished tail included.
     - FPDUs of three words with markers on words 1, 5 and 9, segments of
       words (0,1), (4,4), (2,1), (2,2) and (1,1). No drop, one FPDU_GOOD for
       the first FPDU after the fold.
   * - The projected state of connection A, cleared only by A's own verdicts,
       let A's next segment continue from the end of B's range.
     - Any verdict of another connection clears the projected state too.
     - In-order A of two beats, a segment of B in the same slice, in-order A,
       with the gaps swept from 0 to 12 cycles and FPDUs of A across A's
       segment boundary.
   * - A hazard check made one edge late missed a token that was written at
       that edge, so the decision used the old context.
     - Tokens in flight are checked in the cycle after the read.
     - As above.
   * - A write-back and a lookup read met on one SRAM port.
     - Clear, write-back and set-up take the ports before a lookup.
     - Back-to-back one-beat segments of one connection with gaps of 0 to 6
       cycles.
   * - A segment that followed a merge at once started from the unfolded CRC.
     - The whole stream waits for a fold.
     - A merge with a fold followed at once by an in-order segment of the
       same connection.
   * - A segment decided just after a segment with a bad marker was taken as
       valid.
     - A connection error turns the connection's segments already decided
       into DROP_NOT_SETUP.
     - A marker error followed at once by a segment of the same connection.
   * - A set-up written straight into the SRAMs, as the architecture plan had
       it, was seen by an older segment, whose write-back then undid it.
     - Set-up is ordered with segments in the control pipeline.
     - A set-up request one cycle after a segment of that row.

Writing the models also settled four rules that `Segment processing`_ now
states. The last beat of a tail has status 3 and its verdict comes at the fold.
A merge raises a verdict only when the tail reached the CRC field, and
otherwise entry 0 continues with the folded CRC. The need for entry 1 is judged
from the descriptor, and the message model keeps every invariant and its
liveness both with this rule and with one that knows where the range ends, so
the rule costs retransmissions only. Case d accepts a range that starts with a
marker whose FPDUPTR is 0.


Rates and latency
=================

Throughput
----------

The input takes a beat of 64 bytes in every cycle when the traffic is spread
over the slices. Each slice, and so each connection, processes
``DATAPATH_BYTES`` per cycle when its FPDUs and segments are long against a
group of ``W`` words. At 16 bytes the eight slices together can process 128
bytes per cycle, twice the input rate, which gives room for uneven spread and
for the stalls of small FPDUs and segments. At 8 bytes they would match the
input exactly and have none.

A group can end one FPDU and begin the next, so FPDUs of any length down to the
smallest of 20 bytes pass the stream stages at ``DATAPATH_BYTES`` per cycle. A
range ends with its group, which leaves the rest of that group's cycle unused,
and a range whose last group spans two buffer rows takes one more cycle, to
free the second row. At 16 bytes that happens only to a range that does not
start at a row boundary, that is a trimmed one. A range whose last group also
begins an FPDU takes one more cycle, for the partial beat of the new FPDU. A
connection's in-order decisions take 4 cycles each, also while a write-back is
in progress, so segments shorter than ``4 x DATAPATH_BYTES`` (64 bytes at 16)
are limited by the decision rather than by the stream.

The per-connection rate is the bytes of ``n`` segments over the cycles between
the first beats of the first and of the ``n + 1``\ th segment, with no stall, in
steady state. A 1,416-byte segment of one FPDU is 354 words, so at 16 bytes it
takes 89 cycles (15.91 bytes per cycle). At 12 bytes it takes 119, since its
last group spans two rows (11.90 bytes per cycle).

Every FPDU gives at least one beat, so a connection of 20-byte FPDUs at 16
bytes per cycle needs 0.8 beats per cycle. The egress credits let a slice send
a beat in every cycle (see `Buffers and credits`_), and the packer holds one
beat while the stream goes on, so such a connection runs at the full rate.

The egress port sends one beat per cycle, and every FPDU portion in a segment
ends with a beat of its own. The input rate of a beat per cycle therefore holds
only while the segments give no more output beats than they take input beats.
Segments that carry one FPDU each meet this, because an FPDU's ULPDU is shorter
than the segment. A 1,460-byte segment of 20-byte FPDUs gives 73 output beats
for 23 input beats, and such traffic is limited by the egress to about a third
of the input rate. The sustained workload carries one FPDU per segment.

Latency
-------

An in-order segment that enters an idle slice, with no contention, has its
first output beat leave ``out_*`` at most 22 cycles after its first beat is
taken on ``in_*``, whatever the segment's length. The slice decides from the
first descriptor and its tables and does not wait for the segment's later
beats. The architecture plan budgets 19 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Cycles
   * - Ingress port input register
     - 1
   * - Ingress stations, column 0 to column 3
     - 1 to 4
   * - Slice, at 16 bytes, through the head bypass
     - 12
   * - Egress stations, column 0 to column 3
     - 4 to 1
   * - Egress port output register
     - 1
   * - Total
     - 19

A slice in column ``c`` passes ``c + 1`` ingress stations and ``4 - c`` egress
stations, so the top adds seven register stages for every column. Counted in
edges, if the first beat is taken on ``in_*`` at edge ``k`` and ``S`` edges pass
from the edge that loads the slice's input register to the edge that loads its
output register, ``out_valid`` rises after edge ``k + 7 + S`` and the beat
leaves at edge ``k + 8 + S`` at the earliest. The limit of 22 cycles allows
``S`` up to
14. The plan's 12 cycles in the slice are ``S`` = 11.

The slice as designed needs more. Its first full beat carries 64 ULPDU bytes,
which with the ULPDU_Length are 17 words. The decision takes 4 edges from the
input register, the stream stages S1 to S4 another 4, and the packer then
collects the 17 words in ``ceil(17 / W)`` groups.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - ``DATAPATH_BYTES``
     - ``S`` = 8 + ceil(17 / W)
     - Total, 8 + ``S``
     - Against 22
   * - 16
     - 13
     - 21
     - 1 cycle spare
   * - 12
     - 14
     - 22
     - at the limit
   * - 8
     - 17
     - 25
     - 3 over

A width of 8 bytes therefore fails the latency rule, because a first beat may
not leave before it holds 64 ULPDU bytes or the FPDU's end. An FPDU shorter than
64 bytes leaves its beat sooner.

Marker decision
---------------

A slice accepts or rejects a marker within two cycles of reading the
connection's hole list. If the hole list's address is taken at edge ``k``, the
read data is registered in the wrapper at edge ``k + 1`` and the verdict is
registered at edge ``k + 2``.

The marker locator makes this decision for an out-of-order range of case d.
After the late phase it fetches the stored row that holds the range's first
marker from the ingress buffer, which takes at least three cycles. That row
lies up to seven rows after the segment's first row, and the fetch waits
until it has been written. The locator then reads
the hole list again at edge ``k`` and registers the verdict at edge ``k + 2``.
The lookup uses a connection's rows only while none of its segments is in
flight, so the hole list that it reads is the one that the segment ahead left.
An assertion in the marker locator checks the verdict edge.


Buffers and credits
===================

Each depth below covers the credit loop or handshake that it serves, so that
the link runs at one beat per cycle when the receiver keeps up.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Buffer
     - Depth
     - Loop covered
   * - Ingress port head and skid registers
     - 2 beats
     - Registered ``in_ready``. A beat may arrive in the cycle after
       ``in_ready`` falls, and the skid register takes it.
   * - Ingress stations
     - 1 beat
     - None. A beat leaves the ingress port only with a credit of its slice,
       so a station never has to hold one.
   * - Slice ingress buffer (SRAM pair)
     - 64 rows
     - Ingress credits (``INGRESS_CREDITS``). One maximum segment of 64 beats
       at a beat per cycle fills 48 rows while the slice drains 16 of every
       64 bytes. A credit to a slice in column ``c`` takes 2c + 3 cycles in
       the top (the beat reaches the slice's input register c + 2 edges after
       it is sent, and the returned pulse passes c + 1 station registers) plus
       the slice's own few cycles, at most about 14. 48 + 14 = 62 rows, within
       64.
   * - Ingress head
     - 6 rows
     - Serves the serialiser. A beat is copied in as it arrives while every
       older unread row is already there, otherwise the head is refilled from
       the SRAMs in cycles without an input write, with up to two reads in
       flight (address at edge ``k``, head at ``k + 2``). At 16 bytes per cycle
       the serialiser uses a row in 4 cycles.
   * - Descriptor queue
     - 64
     - One entry per segment, so never more than one per buffer row.
   * - Token queue
     - 4 segments
     - Decided segments from the push to the write-back. The lookup waits
       while it is full, which happens only when decisions run four segments
       ahead of the stream.
   * - Slice event queue
     - 8 events
     - Two events per cycle in, one out against the event credits. The stream
       stops while fewer than 6 places are free, so that the events of the
       stages already under way always find a place.
   * - Egress station FIFO, per slice
     - 3 beats
     - Egress credits (``EGRESS_CREDITS``). The slice's output register is
       loaded at edge ``t``, the FIFO is written at ``t + 1`` and popped at
       ``t + 2`` at the earliest, with the credit register, and the slice
       spends the credit in the cycle that it arrives, to send again at
       ``t + 3``. 3 credits therefore let a slice send a beat in every cycle,
       as a stream of 20-byte FPDUs at 16 bytes per cycle needs 0.8 beats per
       cycle. The depth is kept this small because every entry is 576 flops
       in each of 8 places.
   * - Egress station FIFO, from the west
     - 2 beats
     - 2 credits between neighbouring stations. A beat is sent from the west
       station's FIFO straight into this one at edge ``t``, popped at
       ``t + 1`` with its credit register, and the west station spends the
       credit in the cycle that it arrives, a loop of 2 cycles.
   * - Egress port output register and skid FIFO
     - 1 + 1 beats
     - 2 credits from the last station. ``out_ready`` frees the output
       register in the same cycle, its credit register follows, and the last
       station sends again one cycle later, a loop of 2 cycles.
   * - Event merge FIFO, per slice
     - 4 events
     - Event credits (``EVENT_CREDITS``). The loop is 4 to 5 cycles, as for
       the egress, so a slice can raise an event in almost every cycle while
       the merge serves it.
   * - Event output register
     - 1 event
     - ``evt_ready`` frees it in the same cycle. The merge takes a new event
       only when the register is empty or being read.

The slice starts with ``EGRESS_CREDITS`` and ``EVENT_CREDITS`` credits and gets
one back for each pulse. It starts with no ingress credits of its own to give.
When its SRAM clear is done it sends one ``in_credit`` pulse for each of its 64
rows, then one each time a row is freed. The ingress port's counters reset to
zero with the core.

The register ring carries one request at a time in the whole chip, so it has
no buffer. The top waits for the response before it ends the AHB access.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 12 26

   * - Clock
     - Source
     - Period (func)
     - Period (shift)
     - Logic
   * - ``core_clk``
     - ``u_pll/clk_out`` (func), ``ref_clk`` through the PLL bypass (shift)
     - 1.0 ns
     - 10 ns
     - Slices, spine, ingress, egress, events, core side of the registers
   * - ``fabric_clk``
     - port ``fabric_clk``
     - 2.0 ns
     - 10 ns
     - AHB-Lite slave and fabric registers
   * - ``ref_clk``
     - port ``ref_clk``
     - 10 ns
     - 10 ns
     - PLL reference and PLL controller

The three clocks are asynchronous to each other. Setup uncertainty is 30 ps,
jitter included, and hold uncertainty is 10 ps, at every level and in both
modes. The slice's clock port is ``clk`` and its constraints call the clock
``core_clk`` in both modes.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1, the PLL is bypassed so that ``ref_clk`` clocks the core
domain, ``scan_en`` opens every clock gate through its test pin and each
domain's reset comes straight from its port. With ``test_mode`` at 1 and
``scan_en`` at 0 the gates work as in functional operation, so a capture
cycle loads only the registers that the function would load. No chain mixes clocks without a lockup
latch.

Resets
------

Each domain has its own active-low reset port, asserted asynchronously and
released through a two-flop synchroniser in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Resets
   * - ``ref_rst_n``
     - 40 ns (4 ``ref_clk`` cycles)
     - PLL controller, its registers and the answering side of the
       fabric-to-reference crossing. The PLL is powered down, so the core is
       reset too.
   * - ``fabric_rst_n``
     - 40 ns (4 ``ref_clk`` cycles)
     - AHB-Lite slave, its synchronisers of the other domains' state, the
       requesting side of both register crossings and, through a synchroniser
       in each answering domain, their answering sides
   * - ``core_rst_n``
     - 8 ns (4 ``fabric_clk`` cycles)
     - Slices, spine, ports, event merge, core registers, register ring and the
       answering side of the fabric-to-core crossing

Every reset is asserted asynchronously at every flop that it reaches, the
synchronisers that carry it into other domains included. The one exception is
the fabric reset at the answering sides of the register crossings, which it
reaches as a level through a two-flop synchroniser on each side's own clock
and clears on that clock's edges (see `Register crossings`_). The crossings
ignore a request left over from before a reset of either side. No pipeline or
handshake therefore needs a reset to last a number of cycles. The minimum
lengths leave a wide margin over the flops' minimum reset pulse and the spread
of the reset trees, and every synchroniser that a reset reaches sees it low at
four or more of its own edges. ``ref_rst_n`` and ``fabric_rst_n`` reach
synchronisers on ``ref_clk``, and ``core_rst_n`` reaches those on the 1 GHz core
clock.

The core reset is asserted asynchronously by any of these:

* ``core_rst_n`` low,
* the PLL's raw lock low while the PLL is not bypassed, so that a stopped
  ``ref_clk`` cannot hide a loss of lock,
* the PLL controller, from the last cycle of the Hold step of every change of
  bypass, power-down or divider until the new clock is qualified.

It is released through the two-flop synchroniser at the centre of the spine
once all of these have ended, and then through one register in each column,
which gives the long spine wires to the far slices a whole cycle. The ingress
port takes the release of column 0 and the egress port that of column 3. The
assertion stays asynchronous all the way. In test mode only ``core_rst_n``
resets the core.

A PLL_CTRL change stops the core's ports before it resets the core, because
the old clock still runs in the Hold step and the neighbouring engines sample
the ports on it. The controller raises a hold request at the start of the
step, which passes a two-flop synchroniser on the core clock and drops
``in_ready``, ``out_valid`` and ``evt_valid`` on a core clock edge. The
withdrawn beat and event are lost with the reset that follows. The other
causes of a core reset drop the three at once, at any phase of the core clock.

Every gate on a raw reset or lock path is a kit cell behind a wrapper, kept
through synthesis and the router's repair: an OR-AND gate for the test-mode
selection of each synchroniser and column register, for the core reset request
and for the lock term. Each gate reads every input once and ``test_mode`` is
static, so an edge at a selection gate's output follows a single input. A
reset therefore asserts through one gate with its raw request and is released
only by its synchroniser or column register.

Register crossings
~~~~~~~~~~~~~~~~~~

Both register crossings are four-phase handshakes of levels, and each payload is
held steady while its level crosses. The answering side resets with either of
its two domains. Its own domain's reset clears it at once, together with the
responder behind it (the core registers or the PLL controller). The fabric
reset reaches it through a two-flop synchroniser on its own clock and clears
it on a clock edge, so the one-cycle issue pulse that enables the responder's
registers never changes between edges, whatever the phase of the fabric
reset. Each side's synchroniser of the other side's level resets to 1,
and the answering side serves a request only after it has seen the request low
since its own reset. A request left high by a reset of one side is therefore
never served, whatever the reset lengths. The AHB-Lite slave starts a request
only when the answering side is ready, and ends a waiting access with ERROR when
that side stops being ready. After its own reset the slave waits three fabric
cycles, until its synchronisers of the other domains' state have filled, before
it answers anything.

Each reset alone
~~~~~~~~~~~~~~~~

A core reset alone clears every connection. Beats and events in flight are lost,
so a segment's output can end without its last beat. After the reset the block
discards beats up to a beat with ``first`` set, whatever caused the reset,
because each slice counts its buffer rows from the lengths that first beats
carry, and a beat taken after the reset in mid-segment would make a row that
no length counts. A register access that is waiting ends with ERROR unless its
answer had left the core, and core registers answer ERROR until the SRAM clear
is done (interface specification, section Resets). The fabric registers and
the PLL go on as before.

A fabric reset alone ends the AHB access in progress without an answer and
resets both crossings, so their other sides forget any request that has not yet
reached the ring or the PLL controller. A request is therefore passed on whole
or not at all, so a PLL_CTRL write is applied whole or not at all, and no core
register access is left waiting for a request that was never sent. A request
already on the ring completes in the slice, and the ring stays busy until its
response returns, so the next request waits for it. Traffic and connection
state are not touched.

A reference reset alone returns PLL_CTRL to its reset value and powers the PLL
down, which drops lock and so resets the core, with every connection. When it
ends, the PLL controller powers the PLL up with the reset divider of 10 (1 GHz
from 100 MHz), and the core leaves reset once lock is qualified. PLL register
accesses that are pending end with ERROR.

Resets together
~~~~~~~~~~~~~~~

Any combination of the three resets resets the union of what each resets alone.
They can be asserted and released in any order. The core leaves reset last,
once ``core_rst_n`` is high and lock is qualified, and then runs its SRAM clear.

While a domain is in reset, its ports take no transfer. ``in_ready`` is low
during the core reset and the clear, ``out_valid`` and ``evt_valid`` are low
during the core reset, and ``ahb_hreadyout`` is low during the fabric reset. The
interface specification lists every port's behaviour in each reset.

SRAM clear
----------

The SRAMs have no reset. When the core reset ends, each slice writes zero into
all 256 rows of its context, hole-list and pending SRAMs, one row of each per
cycle, which takes 256 cycles. A zero context row is not valid, so every
connection must be set up again. The slice withholds its ingress credits during
the clear, which keeps ``in_ready`` low, and holds any register request until
the clear ends. STATUS bit 0 rises when every slice has finished.

The ingress buffer SRAMs are not cleared, because a row is read only after it
has been written.

PLL controller
--------------

The PLL controller runs on ``ref_clk``. It holds the requested setting (divider,
bypass and power-down, as written through PLL_CTRL) and the applied setting on
the PLL's pins, and it changes the pins only through one sequence. STATUS and
PLL_STATUS show it as busy from the start of the sequence to its end.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Step
     - Action
     - Length
   * - Hold
     - Hold the core's ports, and request the core reset in the last cycle,
       with the old clock still running
     - 5 reference cycles
   * - Down
     - Set ``pwrdn``, and at its end drive the requested divider and bypass
       onto the pins
     - 5 reference cycles
   * - Load
     - Drive the requested power-down onto its pin, one cycle after the
       divider and bypass
     - 1 reference cycle
   * - Up
     - Wait until the clock is qualified by 16 reference cycles in a row of
       synchronised lock, or of bypass
     - 20 cycles to lock in the PLL's model, 2 to synchronise, 16 to qualify
   * - Release
     - Release the core reset request one cycle later. The core leaves reset
       three core cycles after that and runs its SRAM clear.
     - 1 reference cycle

After the reference reset the controller starts at the Down step, two reference
cycles after ``ref_rst_n`` rises, with the divider at 10, no bypass and no
power-down requested. The PLL powers up to 1 GHz from the 100 MHz reference,
and the core leaves reset about 47 reference cycles (470 ns) after ``ref_rst_n``
rises. Every later write that changes PLL_CTRL starts the sequence at the Hold
step, whichever field it changes, so a change of bypass alone also power-cycles
the PLL. The pins change only at the end of the Down step and in the Load step, while
the core is held in reset and the PLL is powered down, so the divider and power-down pins are static
while the PLL is locked. If power-down is requested without bypass, the
sequence ends after the Load step with the core held in reset, because there is
no clock to qualify.

A write to PLL_CTRL while the sequence runs updates the requested setting. A
write that arrives before the end of the Down step is applied in the running
sequence, and a later one by a further sequence when the running one ends.

If raw lock falls while the PLL is not bypassed, the core reset is asserted at
once by the reset block, outside the controller, so a stopped ``ref_clk`` cannot
delay it. The controller sees lock fall through its synchroniser, drops the
qualified flag and releases the core reset again after 16 cycles of returned
lock. It does not power-cycle the PLL by itself. Software can do so through
PLL_CTRL.

While ``test_mode`` is 1 the PLL's pins are forced to bypass, power-down and the
divider of 10, whatever the controller's flops hold, so scan shift through those
flops never reaches the PLL, and ``ref_clk`` clocks the core. Each domain's
reset comes straight from its port. All three resets must be held low across
every change of ``test_mode``. After test mode the controller starts again from
its reset.


Memories
========

Every SRAM is an ASAP7 fakeram macro, single port, with all its signal pins on
M4 along one vertical edge, 218 ps from clock to output and 50 ps setup and
hold. Each sits behind a wrapper, and its read data is registered next to its
pins. The macros are placed in R0 or MY only. The 64x256's 522 signal pins use
every M4 track of its edge, and a quarter turn would put them on a horizontal
edge that no M4 wire can leave.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 12

   * - Use
     - Macro
     - Size (um)
     - Per slice
   * - Ingress buffer
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 2
   * - Connection context
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 1
   * - Hole list
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 1
   * - Pending partial FPDUs
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 1

The chip has 40 SRAMs. Their Liberty is a single typical view, so timing through
them carries a 10% derate instead of 5%, and every figure that rests on it is an
estimate. Each slice's 878 SRAM data, address and control inputs need hold delay
at every corner for the same reason.


Floorplan
=========

The die is about 800 x 275 um. Two rows of four partitions lie with their long
sides on a horizontal spine, 65 um high, that holds the top logic.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Place
     - West to east
   * - North row
     - ``u_slice0`` to ``u_slice3``, 10 um channels, centred on the die
   * - Spine
     - Ingress port at the west edge, stations 0 to 3 under the four columns,
       register block and event merge at the centre, egress port at the east
       edge
   * - South row
     - ``u_slice4``, ``u_slice5``, PLL gap, ``u_slice6``, ``u_slice7``, 10 um
       channels

The south partitions use the same abstract mirrored about the x axis, so every
spine edge faces the spine. The PLL sits at the south edge in the middle of the
south row, over its bumps, with an 8 um cell-free halo. Above the halo, the gap
holds the clock root and the PLL controller. The PLL's abstract is 30.024 x
40.500 um, on the site grid, with its 13 signal pins on M5 at its north edge,
so that they leave towards the gap, and its AVDD and AVSS as straps on M8 and
M9. It blocks M1 to M7 but for a narrow strip of M4 to M6 along its north edge
for the pins. Nothing but its own AVDD and AVSS straps passes over the PLL, and
no signal is routed over it. Plain channels are at most 10 um wide.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - West
     - Ingress (``in_*``), from the TCP receive engine
   * - East
     - Egress (``out_*``), to the DDP placement engine
   * - North
     - AHB-Lite (``ahb_*``), events (``evt_*``), ``fabric_clk``,
       ``fabric_rst_n``, ``core_rst_n``, test, and scan chains 0 to 35
   * - South
     - Scan chains 36 to 67, the south slices' chains, over their columns
   * - South, centre
     - ``ref_clk``, ``ref_rst_n``, beside the PLL

Layers
------

Partitions route on M1 to M6 and carry their own power grid up to M6. The top
routes signals on M1 to M7 and keeps M8 and M9 for the power mesh, which is fed
from a bump array. AVDD and AVSS come from two dedicated bump pairs over the
PLL.

Inside a partition
------------------

All five SRAMs stand along the far edge. From west to east they are the hole
list in MY, the context in R0, the first ingress SRAM in MY, a channel of about
30 um, the second ingress SRAM in R0 and the pending SRAM in R0. The hole-list
and pending SRAMs stand at the two short edges with their pins facing inward.
The two ingress SRAMs face each other across the channel, which holds the
buffer's write and read registers and opens onto the logic. The logic fills the
U that opens onto the spine edge.

All partition pins are on the spine edge, alternating between M3 and M5:
ingress over the west part, egress over the east part, and clock, reset,
events, registers and scan in the middle.

Clock tree
==========

The PLL's ``clk_out`` drives one buffer at the edge of its halo, so that its
load stays within 10 fF and its transition within 20 ps. A trunk runs north
through the PLL gap to the centre of the spine. A balanced tree along the spine
reaches four column taps. Each tap drives the clock pins of its north and south
slice and a local tree for its stations, which is delayed to match the slices'
internal insertion.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Clock budget, from the PLL pin
     - Figure
   * - Top, PLL pin to a slice's clock pin
     - 330 ps
   * - Inside a slice, clock pin to every flop and SRAM
     - 230 ps
   * - Spare
     - 35 ps
   * - Insertion to every flop and SRAM, at most
     - 595 ps
   * - Skew across the whole chip, at most
     - 100 ps

The 595 ps matches the neighbouring engines' insertion. The stations' flops get
the same total insertion as the slices' flops, so the station-to-slice crossings
see no more than the chip's skew.


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Budget
     - Figure
   * - Throughput in
     - 64 bytes per cycle, a beat in every cycle, traffic spread over the
       slices
   * - Per slice and per connection
     - ``DATAPATH_BYTES`` per cycle
   * - Marker decision
     - edge ``k + 2`` after the hole-list address at edge ``k``
   * - In-order first beat, no contention
     - at most 22 cycles, any segment length, 19 planned
   * - Port delays (func)
     - ingress 400 ps, egress 500 ps, events 450 ps, AHB-Lite 900 ps
   * - Slice port crossings
     - 0.60 ns outside and 0.40 ns inside the slice, each direction, worst of
       the eight places
   * - Static IR drop
     - 2.0% at the top, also on AVDD, 0.5% inside a slice, 2.5% together
   * - SRAM power for IR analysis
     - 1.5 mW per SRAM
   * - SLVT
     - at most 35% of the cells of each level

The port delays leave 570 ps inside the top from ``in_*`` to its first register,
470 ps for egress, 520 ps for events and 1,070 ps for AHB-Lite (of 2 ns), after
the 30 ps uncertainty.

Every slice port is registered on both sides, so a crossing path is flop, wire,
flop. The spine keeps 0.60 ns of the period for its own register, wire and
repeaters, and the slice keeps 0.40 ns from its pin to its first register, or
from its last register to its pin. The egress credit passes a few gates in the
slice before its registers, because the slice spends it in the cycle that it
arrives. The same slice netlist serves all eight places, so each budget is the
worst over them.

The static drop of the core rails is shared between the levels because their
drops add. The top may drop 2.0% of the 0.7 V supply (14 mV) from the bumps to a
slice's pins, and a slice 0.5% (3.5 mV) inside. AVDD may drop 2% (14 mV), which
at 2 mA allows about 7 ohm from its bumps to the PLL's pins.


Verification
============

The self-checking testbench drives ``mpa_top`` with segments from the reference
model's cases and compares every beat and event with the model's, connection by
connection. Each run is selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - workload
     - 32 connections, four per slice, taken in turn. Segments of about 1,416
       bytes that each hold one FPDU, 23 input beats and 22 output beats, with
       ``in_valid``, ``out_ready`` and ``evt_ready`` held high. Prints
       ``FIGURE ingress_bytes_per_cycle``, 64 times the beats taken from the
       first to the last accepted beat over those cycles, and gives the
       activity for the power analysis.
   * - single
     - One connection with one-FPDU segments of 1,416 bytes back to back, then
       of 64 bytes, then a second connection cut at random into 1,460-byte and
       64-byte segments. Prints the bytes per cycle of 40 segments of 1,416
       bytes, from the first to the last beat taken, and with ``+trace`` the
       time at which each segment starts. Then 48-byte in-order segments back
       to back, whose rate must show one 4-cycle decision each.
   * - latency
     - In-order segments of 1, 5, 23 and 64 beats into idle slices of four
       columns. Checks the 22-cycle limit on the first output beat.
   * - ooo
     - Random in-order, out-of-order, overlapping and duplicate segments on 16
       connections, every drop code and TRIMMED, two blocks joined by the
       range between them, trailing partials completed back to back and after
       a pause, a tail folded by the in-order fill, the review's cases 1 to 3
       and R6, a connection across the wrap of the sequence space, and ranges
       located by a marker in their first to eighth beat that arrive behind
       a full ingress buffer of another connection.
   * - markers
     - Many marker phases, back-to-back out-of-order segments of one
       connection, a bad third marker in a long in-order segment (case 5), a
       bad marker in an out-of-order block, a bad back-pointer at each word of
       a group, ULPDU lengths of 13, 4,089 and 0, and a marker at every word
       offset of small FPDUs.
   * - small
     - 20-byte FPDUs at full rate on 16 connections, tails on eight
       connections of one slice followed by their fills back to back (eight
       folds), small FPDUs out of order on every slice, one connection with
       1,416-byte segments of 20-byte FPDUs back to back, whose rate it prints
       as single does, and 44-byte in-order segments at one decision each.
   * - errors
     - Corrupted CRC fields, pads, payloads and marker reserved bytes, in order
       (status 2), split over segments (FPDU_BAD event) and out of order
       (FPDU_BAD after a fold).
   * - backpressure
     - Mixed traffic on 24 connections with random ``out_ready`` and
       ``evt_ready``.
   * - regs
     - Register read-back, other sizes and unmapped offsets, set-up, read and
       tear-down on every slice, a set-up while the connection's old
       segments still stream, a tear-down after CONN_SEQ and its own phase
       field hold other values, and a set-up off the marker phase.
   * - resets
     - Each reset alone in mid-traffic at its minimum length, all three
       together, a set-up during the SRAM clear, core and fabric resets in
       each cycle of a register transfer, random start states, an access
       in the first cycle after each reset, and core resets in the middle of
       a segment whose beat is held through the reset.
   * - pll
     - Divider changes, power-down and relock and bypass on and off during
       traffic, ``ref_clk`` stopped in mid-segment (the core is held in reset
       at once, ``in_ready`` stays low until the reference returns and lock
       qualifies again), ``test_mode`` on and off with all resets held low
       across each change, and divider changes with beats and events waiting
       at stalled ports, where ``in_ready``, ``out_valid`` and ``evt_valid``
       must fall on an edge of the PLL's clock.

The testbench cannot see the marker decision's cycle, which an assertion in the
marker locator checks, or the length of a fold's stall. It does not drive
scan. The PLL's model drops lock when its reference has not toggled for two
reference periods. The ooo run also carries the message model's
tail-extension sequence and the pipeline model's two-connection sequences
with gaps of 0 to 12 cycles, and the regs run a set-up queued behind twelve
segments of its connection.

Outside the testbench, the message model and the pipeline model check the
protocol, a four-state simulation of the top from reset checks that no control
output is unknown, and a scan shift simulation passes a pattern through every
chain. The design review lists which of these covers each finding.


RTL freeze
----------

The RTL was first frozen at commit ``8402037``. Its last changes before that
freeze were the spine's clock-gate test enables on ``scan_en``, the PLL's
divider loaded a cycle before power-up, the in-order ``in_ready`` held through
the SRAM clear, the per-column release of the core reset and the assertions'
wait for a reset, each with its reason in the commit.

It is frozen again at commit ``130dbe0``, after two changes that each had a
failing case: a streaming group that ends one FPDU and begins the next, with
the egress credit spent on arrival, for the rate of 20-byte FPDUs (Design
review, case 7), and the raw reset and lock gates behind wrappers of kept kit
cells (case 8). A later change of function is made as an ECO on the frozen
design, with its own sign-off configuration.

Sizes
=====

The first rows come from the architecture plan and the sizes of the macros.
The rows after them give the outlines and counts that the first synthesis and
placement set, with the run that gave each (see the run records). Figures that
rest on the SRAMs' typical-only Liberty are marked as estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 14 44 18

   * - Figure
     - Value
     - Derivation
     - Basis
   * - Cells per slice
     - 25,000
     - the requirements' estimate
     - plan
   * - Cells of the top's own
     - 16,000
     - the requirements' estimate
     - plan
   * - ``DATAPATH_BYTES``
     - 16
     - the width whose cell count is nearest 25,000 among the widths that meet
       64 bytes per cycle and 22 cycles
     - plan
   * - SRAM area per slice
     - 6,623 um\ :sup:`2`
     - 2 x 33.25 x 46.80 + 16.72 x 42.00 + 2 x 16.72 x 84.00 = 3,112 + 702 +
       2,809
     - macro sizes
   * - Cell area per slice
     - 3,400 um\ :sup:`2`
     - 25,000 cells
     - plan
   * - Partition area at 56%
     - 17,900 um\ :sup:`2`
     - (6,623 + 3,400) / 0.56
     - derived
   * - Partition outline
     - 180 x 100 um
     - 18,000 um\ :sup:`2` at 1.8:1, utilisation 10,023 / 18,000 = 56%
     - derived
   * - Room along the far edge
     - 113 of 146 um
     - 180 - 2 x 16.72 = 146.6 between the short-edge SRAMs, used by 33.25 + 30
       + 33.25 + 16.72 = 113.2
     - derived
   * - PLL gap width
     - 46 um
     - 30 + 2 x 8, the PLL and its halo on both sides
     - derived
   * - PLL gap above the halo
     - 46 x 57 um
     - PLL 40 um and halo 8 um high from the south edge, south row from 5 to
       105 um
     - derived
   * - North row width
     - 750 um
     - 4 x 180 + 3 x 10
     - derived
   * - South row width
     - 786 um
     - 4 x 180 + 2 x 10 + 46
     - derived
   * - Die
     - 800 x 275 um
     - 786 um plus 7 um at each end, 2 x 100 + 65 = 265 um plus 5 um at north
       and south, about 2.9:1
     - derived
   * - Cells per slice, synthesized
     - 45,441
     - 16 bytes with clock gating, 16,319 registers (8 bytes: 41,344; 12:
       42,736)
     - run S0, the slice's sign-off
   * - Cells per slice, placed
     - 54,963
     - synthesized cells plus scan muxes, the clock tree, the scan-enable
       tree, port and hold buffers, without taps
     - the slice's sign-off
   * - Partition outline, as built
     - 220.86 x 123.66 um
     - core 218.7 x 121.5 um, sized for 8,265 um\ :sup:`2` of cells and
       6,623 um\ :sup:`2` of SRAM at 56%, 1.8:1
     - run P3
   * - Partition utilisation, routed
     - 63.5%
     - cells, taps and SRAMs over the core
     - the slice's sign-off
   * - Die, as built
     - 951.7 x 314.8 um
     - four partitions of 220.86 um and channels of 9.9 um in the north row,
       the PLL gap of 46.26 um in the south row, a 65.34 um spine, 3.0:1
     - run T1
   * - Cells of the top's own, synthesized
     - about 44,000
     - mostly the 576-bit FIFO entries of the spine
     - run T1
   * - Slice signal pins
     - 1,304
     - 578 ingress (``in_valid``, ``in_data``, ``in_desc``, ``in_credit``), 578
       egress, 34 events, 95 register ring, 2 clock and reset, 17 scan
     - ports
   * - Ingress pin density
     - 7.2 per um
     - 578 pins over about 80 um of the spine edge, one in seven of the M3 and
       M5 tracks (27.8 and 20.8 per um)
     - derived
   * - Spine tracks used by the buses
     - about 50%
     - 2 x 578 bus wires plus credits and events against 65 / 0.048 = 1,354 M4
       and 65 / 0.064 = 1,015 M6 tracks
     - derived
   * - Beat storage in the top
     - 21,888 flops
     - 576 bits x (8 slices x 3 station FIFO entries + 3 x 2 station-to-station
       entries + 2 at the egress port + 2 at the ingress port + 4 ingress
       stations), against 16,000 cells planned for the whole top
     - derived
   * - Ingress credits per slice
     - 64
     - rows of the SRAM pair, covering 48 + 14 as under `Buffers and credits`_
     - derived
   * - Fold stall
     - about 14 cycles
     - ``FOLD_CYCLES`` = 12, one step for each of 11 bits of the tail's length
       in words and one to add the tail, plus the write-back
     - derived
   * - In-order first beat, planned
     - 19 cycles
     - 1 + 5 + 12 + 1, the slice's 12 including the SRAM reads
     - plan
   * - In-order first beat, as designed
     - 21 cycles
     - 8 + ``S`` with ``S`` = 8 + ceil(17 / 4) = 13 at 16 bytes, one read of
       each state SRAM on the way
     - estimate, typical SRAM views
   * - Per-connection rate, 1,416-byte segments of one FPDU
     - 15.91 bytes per cycle
     - 354 words in 89 groups of 4 at 16 bytes, since a range ends with its
       group
     - derived
   * - SRAM inputs needing hold delay
     - 878 per slice
     - 2 x 264 + 74 + 2 x 138 data, address, enable and write inputs
     - estimate, typical SRAM views
   * - Clock insertion split
     - 330 + 230 + 35 ps
     - 595 ps budget
     - plan
   * - Timing through the SRAMs
     - 10% derate
     - single typical view
     - estimate, typical SRAM views
   * - SRAM power
     - 60 mW
     - 40 x 1.5 mW, for the IR analysis
     - plan
