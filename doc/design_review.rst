=============
Design review
=============

The first table comes from a review of the architecture plan by reviewers who
had no part in it and were given only the requirements and the plan. Each
finding is a case that fails under the plan as it was, and each fix is now part
of the specification. The second table comes from a second reading of the plan
and the requirements, the third from a measurement of the testbench after the
RTL freeze, whose fix is a change of function on the frozen RTL, the fourth
from a reading of the implementation, the fifth from a reading of release
1.0 with a clean-clone release run beside it, and the sixth from cases run in
simulation on the RTL of release 1.1 at ``DATAPATH_BYTES`` 16 and 12.

The changed stream plan of case 7 was reviewed in the same way as the first
plan, from the requirements and the changed plan alone, with concrete cases
worked through it. That review found that the egress credits still held
20-byte FPDUs to about 15 bytes per cycle, and that the plan had narrowed the
rate requirement to FPDUs of 24 bytes and longer. Both are fixed in case 7.
The other cases it worked (an FPDU boundary at each word of a group, markers
on either side of it, range ends, tails, a bad CRC beside a good one and the
projected state) showed no fault.

Severity is blocking when the design cannot meet a requirement at all, serious
when it fails in a case that traffic or software will produce, and minor when it
costs margin or clarity only.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 23-beat in-order segment into an idle slice keeps both single-port
       ingress SRAMs writing for 23 cycles, so its first beat leaves after about
       41 cycles and a busy connection loses some 19 cycles per segment.
     - blocking
     - A head of six rows in flops serves the serialiser during write bursts,
       and the first beat of an idle slice bypasses the SRAMs.
     - +test=latency (1, 5, 23 and 64 beats), +test=single, +test=workload
   * - R2
     - With every slice busy, a station that grants a whole segment at a time
       passes one slice's rate, 16 to 22 bytes per cycle against 63 needed.
     - blocking
     - Round robin per beat, with a complete descriptor on every output beat.
       The interface specification defines the interleaving.
     - +test=workload with all slices loaded, +test=backpressure, and the
       scoreboard on interleaved beats
   * - R3
     - A segment that follows another of its connection reads the context and
       pending CRC before the first has written them back, is taken as out of
       order and fails its CRCs. Waiting for the write-back gives 7.1 bytes per
       cycle at 64-byte segments.
     - serious
     - Context, hole list and pending row are forwarded from segments of the
       same connection still in the pipeline.
     - pipeline model, +test=single (back-to-back segments of 64 and 1,460
       bytes), +test=ooo and +test=markers (back-to-back out-of-order
       segments of one connection)
   * - R4
     - With every FPDU's CRC started from zero, each FPDU needs a fold. 52-byte
       FPDUs arrive every 3.25 cycles against a fold of 3 to 4 cycles.
     - serious
     - In-order data keeps a running CRC from the standard start. Only
       out-of-order tails are folded, at most once per segment, and the stream
       waits while a fold runs.
     - +test=small, +test=ooo with folds back to back
   * - R5
     - The state SRAMs have no reset. After a core reset, or a set-up that left
       old rows, the marker check reads unknown or stale holes and a good FPDU
       folded onto an old partial CRC is reported bad.
     - serious
     - All rows are cleared after a core reset with credits withheld. The
       context has a valid bit, set-up clears the hole-list and pending rows,
       and segments of connections not set up are dropped and reported.
     - four-state reset simulation, +test=resets and +test=pll (connections
       set up again after each core reset), +test=regs, +test=markers
       (connection reuse)
   * - R6
     - Two holes can leave three partial FPDUs, 192 bits against a 128-bit
       pending row. A segment with no marker, whose header lies in a hole,
       would be recorded as received.
     - serious
     - Each segment is taken or dropped from its first descriptor and the
       tables. A third hole, an undelineable start or a full pending row drops
       it with an event. The first descriptor carries the segment length.
     - message model, +test=ooo from its counterexamples
   * - R7
     - A divider change powers the PLL down, which resets the core, so later
       writes through the core crossing end with ERROR and the core clock never
       returns.
     - serious
     - The PLL registers have their own crossing into the reference domain and
       answer during a core reset. The PLL controller carries out the divider
       change itself.
     - +test=pll (PLL registers answer while a PLL change holds the core in
       reset, core registers end with ERROR)
   * - R8
     - If ``ref_clk`` stops, the PLL free-runs while an unclocked lock
       synchroniser keeps showing lock. In scan shift the divider and
       power-down flops take shifted bits.
     - serious
     - Raw lock falling asserts the core reset at once, and release waits for
       16 reference cycles of stable lock. The PLL pins hold while
       ``test_mode`` is 1.
     - +test=pll (loss of lock through power-down, relock), scan shift
       simulation checking the PLL pins. A stopped ``ref_clk`` is beyond the
       PLL's model, which keeps lock.
   * - R9
     - A core reset between request and acknowledge keeps ``ahb_hreadyout`` low
       through the reset and performs the stale write later. A fabric reset
       during a read leaves an acknowledge that ends the next access with old
       data.
     - serious
     - Either domain's reset resets both sides of its crossings, an access
       waiting at a core reset ends with ERROR, and each reset has a minimum
       length.
     - +test=resets (core and fabric resets in each cycle of a register
       transfer, and an access in the first cycle after each reset)
   * - R10
     - The 64x256 SRAM has all 522 signal pins on M4 along one vertical edge.
       Turned a quarter, they face a horizontal edge that M4 cannot leave.
     - serious
     - R0 and MY only. The pair faces a channel of about 30 um at the
       partition's far edge.
     - floorplan check in CI, global route of the partition without overflow
       at the SRAM pins
   * - R11
     - At 8 bytes the slices together match 64 bytes per cycle exactly, and
       with connections spread at random the sustained rate falls several
       percent short.
     - serious
     - The width is chosen from the trial synthesis. With clock gating the
       slice came to 41,344 cells at 8 bytes, 42,736 at 12 and 44,212 at 16.
       8 bytes misses the latency (25 cycles), and 12 meets it with no cycle
       to spare. No width comes near 25,000, because the slice is bound by
       its queues and flop head, not by its datapath. 16 bytes is kept: it
       costs 3.5% more cells than 12, keeps a cycle of latency margin and
       gives a connection 16 bytes per cycle instead of 12.
     - run S0 (cell counts at 8, 12 and 16 bytes), +test=workload and
       +test=latency at 16 bytes
   * - R12
     - Counting the required two cycles from the registered read data puts
       the marker decision at edge ``k + 3``, one cycle late.
     - serious
     - The decision is registered at edge ``k + 2`` after the hole-list
       address at edge ``k``.
     - assertion in the marker locator, +test=markers with back-to-back
       out-of-order segments of one connection
   * - R13
     - A 32-bit slice event plus a 3-bit slice number needs 35 bits on a
       32-bit port.
     - minor
     - The slice puts the global connection number from the descriptor into
       the event, and the top passes it unchanged.
     - scoreboard check of the event's connection in every run, notably
       +test=ooo and +test=errors
   * - R14
     - The top's registers and station FIFOs come to about 12,000 flops and
       16,700 cells before the register block, and every slice's 878 SRAM
       inputs need hold delay because the SRAM Liberty is typical only.
     - minor
     - FIFO depths are given in the specification, and cell counts as placed
       are reported against the estimates. The slice synthesizes to 45,441
       cells and places to 55,110, against 25,000. The top's own logic
       synthesizes to 44,114 cells against 16,000, mostly the 576-bit
       entries of the station and egress FIFOs, which three egress credits a
       slice keep as small as the credit loop allows, and places to 70,627
       with its scan and hold cells. Both levels together place 511,507
       cells against about 216,000.
     - runs S0, P1, the whole sign-offs SO5 and TS3 (cell counts), T1

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two out-of-order blocks that each end inside an FPDU fill both pending
       entries. The missing in-order segment also ends inside an FPDU, so it is
       dropped as a third partial every time it is resent, and the connection
       hangs.
     - serious
     - Entry 0 is reserved for the in-order edge. Out-of-order data uses entry
       1 only, and an in-order segment is never dropped for lack of an entry.
     - message model, +test=ooo
   * - 2
     - An out-of-order segment starts with the end of one FPDU and a whole
       second one, and its first marker names a later header. It was taken
       because it holds a marker, so a length and a CRC field would go out as
       payload.
     - serious
     - An out-of-order range is taken only when its start is located: at the
       end of a block, in or just after the FPDU in progress, or at the header
       that its first marker names. Otherwise it is dropped as
       DROP_NOT_DELINEABLE.
     - message model, +test=ooo, +test=markers
   * - 3
     - A retransmission with new boundaries overlaps an out-of-order fragment.
       Taken in order, the fragment's bytes enter the CRC twice. Taken as a
       duplicate, the gap never closes.
     - serious
     - Each segment is trimmed to the bytes still missing before any CRC or
       table update, and only a segment with none missing is a duplicate.
       TRIMMED reports missing bytes that were not taken.
     - message model, +test=ooo with overlapping retransmissions
   * - 4
     - A set-up issued during the SRAM clear is zeroed when the clear reaches
       its row. A segment that read the old context writes it back over a
       newer set-up.
     - serious
     - Register operations wait for the clear and enter the control pipeline
       between segments, and the AHB write ends only when all three rows are
       written. Core registers answer ERROR until the clear is done.
     - pipeline model, +test=regs (set-up while the connection's segments
       stream), +test=resets (set-up during the SRAM clear, set-ups after it)
   * - 5
     - A bad back-pointer late in a long in-order segment is found after the
       segment's first beats have left, so the rule to take or drop a segment
       whole cannot hold within 22 cycles.
     - serious
     - A segment is taken from its first descriptor and the tables. A later
       marker or length failure is a connection error. Output stops before
       it, the context becomes not valid and an event is raised.
     - +test=markers, +test=errors
   * - 6
     - Software sets bypass and the core clock switches to the reference while
       the core runs, so a runt pulse can corrupt credits and pointers. Leaving
       test mode does the same with scanned values in the PLL controller.
     - serious
     - The PLL controller holds the core in reset around every change of
       bypass, power-down or divider until the new clock is stable. All three
       resets must be held low across every change of ``test_mode``.
     - +test=pll (divider, power-down and bypass changes in mid-traffic,
       resets held across both changes of ``test_mode``)

After the RTL freeze
====================

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 7
     - Over the testbench's window, a connection of 20-byte FPDUs runs at
       9.99 bytes per cycle against 16. A streaming group carried the words
       of one FPDU, so every group that held the end of one FPDU and the
       start of the next took two cycles.
       With that fixed, the egress credits still held a slice to three beats
       in four cycles, 0.75 per cycle, while one beat per 20-byte FPDU at 16
       bytes per cycle needs 0.8 (window 14.98 bytes per cycle).
     - serious
     - A group can end one FPDU and begin the next. The delineator passes
       both parts in one cycle, the CRC engine starts the new FPDU's CRC in a
       second word step, and the packer starts its beat. The packer holds one
       beat for a credit while the stream goes on, and spends a credit in the
       cycle that it reaches the slice, so three credits give a beat in every
       cycle.
     - +test=small (15.89 bytes per cycle over its window, run F3),
       +test=single (15.91 bytes per cycle, 89 cycles between the first beats
       of 1,416-byte segments), the reference model's unit test of 20-byte
       FPDUs cut at every word, +test=ooo and +test=markers (they fail
       without the stop for a group that gives two beats, run F2),
       +test=small (it fails when a beat sent with a late credit stays held,
       run F3)

Implementation
==============

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8
     - The test-mode reset selection of each synchroniser and column stage, the
       core reset request and the crossing-reset ANDs were left to synthesis,
       which folded them into OA222 gates. The reset crossings and the shift
       constraints were reasoned on that form. A later synthesis or repair can
       build the same function in a form where a raw reset or lock edge
       reaches the clears as a glitch, and the written reasons no longer hold.
     - serious
     - Each of these gates is a kit OA21x2 behind a wrapper, kept from
       synthesis through the router's repair. Each reads every input once and
       test_mode is static, so an edge at a selection gate follows one input.
       The request gate reads the controller's bypass register directly. The
       crossing resets no longer have gates of their own (case 21).
     - test-mode reset proof with its check of the 9 kept cells by name and
       type on the synthesized and final netlists, the crossings check,
       +test=resets, +test=pll and the four-state reset run (run RK1)
   * - 9
     - In shift mode the fabric clock was asynchronous to the core and
       reference clocks, with max-delay and hold false paths between them.
       With ``scan_en`` at 1 those exceptions removed chiefly the setup and
       hold checks of chain 3's hops through its three lockup latches, so a
       hold failure at a clock change would break chain 3 on the tester with
       no run showing it. The flat shift timing also left 180,640 endpoints
       unclocked, because the timer passes no edge through a clock gate whose
       test enable is held at 1.
     - serious
     - The three shift clocks are timed as one synchronous clock of one shift
       period, in phase, as the interface asks, and the four exceptions are
       gone. One hold-only exception remains, for a named non-scan path: the
       D pins of the 36 scan flops of the core crossing's payload, which do
       not sample D while ``scan_en`` is 1. The fabric reset no longer reaches
       a core-clock clear (case 21). The flat checks read the kit's
       sequential libraries with the clock gate's enable condition on its
       output edge removed, and fail on any unconstrained endpoint.
     - sign-off timing in mode ``shift`` at SS and FF, flat timing of every
       hop (run SC1)
   * - 10
     - ``scan_en`` is held constant in both modes and false-pathed in the
       layout constraints, so the delay of its tree across the die into every
       slice was timed nowhere. A late ``scan_en`` at the change between shift
       and capture corrupts the first bit taken.
     - serious
     - A project check reads the routed layouts of both levels flat with
       parasitics at SS and reports the arrival of ``scan_en`` at every scan
       multiplexer, scan flop, clock-gate test enable and lockup latch. It
       fails where an arrival plus the endpoint's setup exceeds the shift
       period less the port's 40% outside budget.
     - ``make scan-enable-timing`` among the sign-off checks, seen to fail at
       a shortened period (run SE1)
   * - 11
     - The layouts held no spare cells, so a fix found after tape-out would
       need new base layers instead of a change in the metal layers alone.
     - minor
     - Both levels hold a regular grid of spare groups, about 1% of their
       placed cells: ties, small gates, inverters, buffers, an AO22 in place
       of a multiplexer and a scan flop, with every input tied and every
       output open. They are laid before detailed placement, outside the
       synthesized netlist, and kept from repair and the clock tree.
     - LVS, equivalence and the RTL match of both levels, the floorplan
       check's test of the spare flops' tied pins, the generated table in
       the integration notes (run SP1)
   * - 12
     - Flat timing of both levels failed setup by 70.9 ps at SS in mode
       ``func`` (run RL3 layouts): the controller's applied bypass reached
       the recovery checks of the slices' registers through the lock gate,
       the core reset request and a column's reset gate in 1,106 ps, against
       one core period set for every path from ``ref_clk`` to ``core_clk``.
       The top's sign-off, which reads each slice as its timing model, did
       not see it.
     - serious
     - The bound was wrong for that input, not the layout. A column's gate
       is the request AND its stage register; the register is cleared by the
       same request and rises on the third core edge after the request's
       release at the earliest, so a release that reaches the gate within two
       core periods passes no edge. The functional constraints bound the
       request into each column's gate by two core periods: both edges from
       ``ref_clk`` (the controller lowers the core enable a reference period
       before it powers the PLL down) and the release from
       ``core_rst_n``. Every other path from ``ref_clk`` to ``core_clk``
       keeps one core period.
     - ``make column-release``: assertions on the controller, the reset
       generation and four stages under random settings and resets (a
       column's reset rises only with a core edge and its stage register; the
       stage rises no earlier than the third edge; the bypass changes only
       with the enable low), each seen to fail on a planted fault; flat
       timing (run CR1)
   * - 13
     - The slice's functional timing model at SS gave the input
       ``evt_credit`` 69.6 ps of setup where the timer on the routed netlist
       gave 83.6 ps (-16.8% against the comparison's 2%), in release run
       RL5. The model writer follows no Liberty arc that starts at an output
       pin; the cells' full adder and half adder have one from CON to SN,
       and the port's worst path runs through a full adder's CON into its
       SN. The top's sign-off read the same writer's views of the slice, so
       it saw those paths 14 ps short too.
     - minor
     - Every timing model is finished after it is written: a timer session
       on the same netlist, parasitics and constraints times each port that
       reaches such an arc with the arcs on and with them disabled, and the
       differences are added to that port's tables. Only ``evt_credit``
       reaches one, at every corner and mode of the slice (setup +12.8 to
       +14.2 ps at SS); no port of the top does. The top's synthesis and
       layout keep reading the written views, since the change is on paths
       that keep over 200 ps of setup at the top; its sign-off and the
       hand-off read the finished ones.
     - ``make handoff``'s model comparison, which fails on the written model
       and passes on the finished one (runs MA1 and RL6); the top's sign-off
       on the finished views (RL6)

Review of release 1.0
=====================

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - Each slice held 5,548 delay cells among 58,757 placed cells and the
       top 13,445 among 78,028, and the top's thinnest setup path was an
       ingress input that hold repair had loaded with 330 ps of delay cells.
       At sign-off the hold chains of both levels left more slack than their
       own delay, on average, at FF and at SS. Hold repair padded ends that
       already met its margin, placement and setup repair took the delay
       cell as their smallest buffer, and the slice's input registers sat
       24 ps late against the port budget's reference. The SRAMs' clock pins,
       clocked every cycle, took 61% of the chip's power.
     - minor
     - Hold repair mends only ends that miss, in the project's own steps, and
       is the only step that may use delay cells; a last hold repair follows
       the route stage's slew repair. Each SRAM is clocked through a gate in
       its wrapper, placed beside the SRAM and sized to drive it. The ingress
       bus takes a 20 ps hold budget from the spine registers'
       clock-to-output. Threshold-swap ECOs on the routed layouts keep the
       setup margins.
     - runs AC1 and AR1, ``make census``; the release run of 1.1
   * - 15
     - ``make handoff`` compared only each level's SS model of each mode
       with the level's own timing, while the TT and FF models were handed
       off too.
     - minor
     - All twelve models are compared under the same rule.
     - run HO3; ``make handoff``
   * - 16
     - The release run's record quoted report lines with a build machine's
       absolute paths.
     - minor
     - Paths are quoted relative to the checkout.
     - reading of ``runs/``
   * - 17
     - The top was signed off on the slice's views from the layout flow,
       whose extraction gave the slice's data paths 10 to 16 ps more delay
       than the sign-off run's on the paths timed both ways. Those views
       asked up to 16.5 ps less hold and up to 18.3 ps more setup at the
       slice's inputs than models on the sign-off run's parasitics, and the
       hand-off, which wrote its models on the latter, read the top's
       functional constraints back 5.3 ps away from the sign-off figure.
     - minor
     - The top's sign-off and its hand-off read the slice's sign-off views,
       written on the slice's sign-off run's parasitics the way the hand-off
       writes its models; the top's layout keeps the flow's views.
     - run HO4; ``make handoff`` (read-backs and ``handoff-signed-layouts``)

Cases run on release 1.1
========================

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - An out-of-order segment of one connection starts at a header and has
       its first marker in its sixth to eighth beat. It arrives just after
       three 40-beat segments of another connection of the same slice, so the
       marker's row lies 64 or more rows past the oldest unread row and has
       not been written. The 6-bit distance to it wraps, and the marker
       locator reads the oldest unread row, which belongs to the other
       segment. The range is dropped as DROP_NOT_DELINEABLE, or taken with
       wrong data when the stale row holds the value that the check expects.
       In a plain loss on two interleaved connections of one slice, 1 to 4 of
       6 losses were dropped this way.
     - serious
     - The distance is counted in 7 bits, as the segment's first row from the
       oldest unread row plus the marker's row step, so the fetch waits
       until the marker's row has been written.
     - the testbench's markers run (markers in the first to eighth beat of
       a range behind three 40-beat segments of another connection) and ooo
       run (six losses behind four segments of another connection)
   * - 19
     - The CRC field was read big-endian. RFC 5044 uses the CRC32c of RFC 3720
       (section 12.1), whose field is sent least significant byte first
       (RFC 3720, appendix B.4, gives the CRC of 32 zero bytes, 0x8A9136AA,
       as the bytes aa 36 91 8a). A stream that follows the standard got
       status 2 on every good FPDU and FPDU_BAD from every fold.
     - serious
     - The field is read least significant byte first wherever it is read,
       the residue of a complete tail included, in the RTL, the reference
       model and the generated cases. ULPDU_Length and FPDUPTR stay
       big-endian.
     - every testbench run, whose generated cases carry the field least
       significant byte first, and the errors run's FPDU whose CRC32c is
       RFC 3720's 0x8A9136AA, sent whole and as a folded tail, beside a copy
       with the field reversed
   * - 20
     - ``core_rst_n`` falls for 8 to 28 ns in the middle of a segment while
       the TCP receive engine keeps offering the same beat, as a PLL_CTRL
       change, a loss of lock or the reference reset would have it, since
       none of them resets that engine. After the reset the block took the
       beat and the rest of the segment. Each made a buffer row that no
       descriptor counted, so every later segment of the slice was read from
       the wrong rows until the next core reset, and the first segment after
       a new set-up ended in CONN_ERROR_LENGTH.
     - serious
     - From the end of a core reset, whatever caused it, beats are discarded
       up to a beat with ``first`` set.
     - the testbench's resets run (core resets of 8 to 28 ns after 2 to 20
       beats of a 24-beat segment, then a new set-up beside another
       connection of the slice)
   * - 21
     - ``fabric_rst_n`` cleared the answering side of each register crossing
       at any phase of its own clock, while its one-cycle issue pulse
       enabled registers on that domain's reset. A fall in the reference
       cycle in which a PLL_CTRL write from divider 10 to 20 was issued could
       leave the staged divider a mix of the two (0, 30 or another value),
       which the controller then applied and qualified. On the core side it
       could leave the command busy with no request sent, so the next access
       to any core register waited with ``ahb_hreadyout`` low for good and
       held the AHB-Lite bus. A zero-delay simulation cannot show it.
     - serious
     - Each answering side is cleared at once by its own domain's reset,
       together with the responder that it enables, and by the fabric reset
       only through a two-flop synchroniser on its own clock, on an edge.
       The crossing-reset AND gates of case 8 are gone, and the sign-off
       configuration names the fabric reset's synchronisers as a crossing of
       their own.
     - the register crossing bench (``make reg-crossing``): 82 fabric resets
       at every phase of the issue, waiting and acknowledge cycles, each
       answering side's state checked to change only on its own clock edge,
       and its two planted faults (a torn PLL_CTRL write, a lost request)
   * - 22
     - A tear-down wrote the context as a set-up does, with the next
       sequence from CONN_SEQ and the phase from the write, so a read after
       it returned those values in place of the connection's own.
     - minor
     - A tear-down clears the valid bit alone.
     - the testbench's regs run (a tear-down after CONN_SEQ and the
       write's phase field are given other values, then a read of all three
       fields)
   * - 23
     - A set-up whose next sequence lay two bytes off the marker phase still
       took a segment that started at a later FPDU's header, by rule 6d, and
       sent its beats, where every segment must be dropped as
       DROP_MISALIGNED.
     - minor
     - Rule 2 checks the alignment of the next sequence as well as the
       segment's start and length.
     - the testbench's regs run (a set-up two bytes off the phase, then
       segments that start on the phase)
   * - 24
     - One connection of 48-byte in-order segments ran at 11.07 bytes per
       cycle against 12, because a segment classified from the projected
       state waited for a write-back that it does not need, and took 5
       cycles about a third of the time. 44-byte segments ran at 10.1 against
       11, and 32-byte segments at 12 bytes at 7.38 against 8.
     - minor
     - A segment classified from the projected state reads no SRAM and
       starts during a write-back, so in-order decisions take 4 cycles for
       every segment length from 4 to 64 bytes at both widths.
     - the testbench's single run (48-byte and 32-byte segments) and small
       run (44-byte segments), each window with its minimum rate
   * - 25
     - A PLL_CTRL change cleared the PLL controller's core enable on a
       reference clock edge at the start of the Hold step, while the old core
       clock ran on. ``in_ready``, ``out_valid`` and ``evt_valid`` then fell
       at any phase of the core clock, with only the reset exceptions'
       maximum delays bounding them. A fall inside a neighbour's capture
       window can split its flops on one handshake, so that the TCP receive
       engine counts a beat as taken or the placement engine takes part of a
       withdrawn beat.
     - serious
     - The controller raises a hold request at the start of the Hold step,
       which passes a two-flop synchroniser on the core clock and drops the
       three outputs on a core clock edge, and requests the core reset only
       in the step's last cycle. The other causes of a core reset still drop
       them at once, which the interface specification now states.
     - the testbench's pll run (PLL_CTRL changes with beats and events
       waiting at stalled ports, each fall checked against the PLL's clock
       edge)
