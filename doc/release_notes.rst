=========================
Koherun-MPA release notes
=========================

Release 1.2
===========

Release 1.2 is release 1.1 with eight faults of its function fixed and with
the documents corrected where they left you to guess or described what the
design does not do. The design review gives each fault's failing case and the
test that covers it (cases 18 to 25).

Release 1.2's sources are those of commit ``ca63636``. Its release run
RL10 (``make signoff RELEASE=1`` from a clean clone) gave SIGNOFF PASS under
the sign-off command's release bars for the slice and for the top, passed
all twelve of the project's own checks and every check of the hand-off. A
first release run, RL9 on ``74bfef1``, had failed the clock insertion check
(597.0 ps against 595 and 123.6 ps of skew against 100): the slice's
layout of the mended RTL clocked its latest registers, behind clock gates
with long wires and repeaters, 24 ps later than release 1.1's. The slice's
clock gates now move to the middle of their registers before the tree is
built, the tree's buffers stand at most 60 um apart, and the slice and the
top keep 13 and 10 ps of hold margin (run GC2).

.. list-table:: Figures of release 1.2 (RL10)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Slice setup and hold
     - +36.4 ps, +8.2 ps
     - +33.4 ps, +5.5 ps
   * - Top setup and hold
     - +47.0 ps, +8.483 ps
     - +21.6 ps, +5.577 ps
   * - Flat func setup and hold; shift hold
     - +48.2 ps, +8.1 ps (FF) and +4.1 ps (SS); +8.4 ps
     - +31.1 ps, +5.9 ps; +5.9 ps
   * - Clock insertion and skew at SS
     - 576.0 ps, 90.7 ps
     - 545.8 ps, 74.2 ps
   * - Power with the slices
     - 186.6 mW
     - 186.3 mW
   * - Placed cells, slice and top
     - 57,506 and 69,069
     - 55,997 and 68,318
   * - Hold delay cells, slice and top
     - 2,293 and 4,028
     - 1,474 and 4,573
   * - Per connection, 1,416-byte segments
     - 15.91 bytes per cycle
     - 15.91 bytes per cycle
   * - Per connection, 1,416-byte segments of 20-byte FPDUs
     - 15.88 bytes per cycle (window 15.89, TR1)
     - window 15.89 bytes per cycle
   * - 48-byte in-order segments of one connection
     - 12.00 bytes per cycle (window 12.04)
     - 11.06 bytes per cycle (window 11.10, DF1)
   * - 32-byte and 44-byte in-order segments of one connection
     - 8.00 and 11.00 bytes per cycle (windows 8.03 and 11.03)
     - 32 bytes: not recorded; 44 bytes: 10.12 (window 10.15, DF1)

What changed and why
--------------------

* The CRC field is read least significant byte first, as RFC 5044 and
  RFC 3720 (section 12.1) give it, also for the residue of a complete tail.
  Release 1.1 read it big-endian, so a stream that follows the standard gave
  status 2 on every good FPDU. A stream with big-endian CRC fields now fails
  its CRC. ULPDU_Length and FPDUPTR stay big-endian (case 19).
* The marker locator waits until the row of an out-of-order range's first
  marker has been written. With 64 or more unread rows ahead of it, the
  distance wrapped and the fetch read another segment's row, so a
  delineable range could be dropped or taken on a stale value (case 18).
* From the end of a core reset, whatever caused it, the block discards beats
  up to a beat with ``first`` set. A segment cut by a core reset left rows
  that no descriptor counted, and every later segment of its slice was read
  from the wrong rows (case 20).
* A fabric reset at any time leaves a PLL_CTRL write applied whole or not at
  all, and no core register access waits for ever after it. It could tear
  the staged divider or leave the core crossing busy with no request sent
  (case 21).
* A tear-down changes the context's valid bit alone and keeps the next
  sequence and the marker phase (case 22).
* A set-up whose next sequence is not a multiple of 4 from its marker phase
  makes every segment DROP_MISALIGNED (case 23).
* In-order decisions take 4 cycles also while a write-back is in progress,
  which short segments of one connection need to reach their rate
  (case 24).
* During a PLL_CTRL change ``in_ready``, ``out_valid`` and ``evt_valid``
  fall on a core clock edge, since the old core clock still runs then
  (case 25).
* The layout's clock trees: the slice's clock gates stand in the middle of
  their registers, and the slice's tree builder places its buffers at most
  60 um apart. On trial B of run GC2 the slice's registers were clocked
  within 42 ps of each other at SS, where RL9's slice spread them over
  81 ps. The function does not change.

Documents
---------

* The per-connection rate is defined as the bytes of a run of segments over
  the cycles between the first beats of the first and of the next segment
  after the run. One connection of 1,416-byte segments of one FPDU takes 89
  cycles a segment, 15.91 bytes per cycle.
* The specification states that sequence numbers compare as signed
  differences from the next sequence, as in TCP, that a segment whose range
  reaches beyond the window is dropped whole, that a complete tail in entry
  1 also drops a range that needs that entry, that a range whose last group
  spans two buffer rows takes a cycle more, that a range continuing a
  trailing partial gives status 1 or 2, and that output stops at the block's
  start when a merge or join fails.
* The interface specification states when a core register access that is
  waiting at a core reset ends OKAY, that ``in_ready``, ``out_valid`` and
  ``evt_valid`` fall at once on a core reset from ``core_rst_n``, a loss of
  lock or the reference reset, what a read returns after a connection error,
  that a set-up may start at the marker just ahead of a header, and that
  TRIMMED is the last event of its segment.
* Both specifications state that a PLL_CTRL write that arrives before the end
  of the Down step is applied in the running sequence, and a later one by a
  further sequence.

Release 1.1
===========

Release 1.1 is release 1.0 with the cells, delay cells and power that the
layout spent on hold padding and on idle SRAM clocks taken out, and with a
faster clock trunk at the top. Its sources are those of commit ``3f81274``.
The RTL changed after 1.0's freeze in the three SRAM wrappers only, which now
clock their macros through a clock gate (``bb8768a``); the census of 1.0's
power gave the reason.

Release 1.1 is signed off. Its release run RL8 (``make signoff RELEASE=1``
from a clean clone of ``3f81274`` with an empty build folder, from 19:13 to 22:09
UTC on 2026-12-26) rebuilt both levels, gave SIGNOFF PASS under the sign-off
command's release bars for ``mpa_slice`` and then for ``mpa_top``, passed all
12 of the project's own checks on the same layouts, and its hand-off read all
twelve stand-alone SDC files back within 1 ps of the sign-off figures and
found all twelve Liberty models, each mode at SS, TT and FF of both levels,
within 2% of their level's own timing. An earlier release run, RL7 on
``acfa456``, had failed one read-back; runs HO4 and CK1 give the fix and the
clock trunk. The run records AC1 (census of 1.0), AR1 (the trials and the
recorded layouts), HO4, CK1, RL7 and RL8 give every figure.

What changed and why
--------------------

* Hold repair mends only the ends that miss its margin. In 1.0 it also padded
  ends that met it: at the top's global route it reached its margin after
  2,012 buffers and went on to 6,372, and at sign-off the hold chains of both
  levels left more slack than their own delay (Design review, case 14).
* Hold repair is the only step that may use the delay cells HB*xp67.
  Placement's port buffers and setup repair had taken them as the smallest
  buffer.
* Timing on global routes is repaired by the project's own hook (slew, then
  setup, then hold), and the slice's slew hook repairs hold once more after
  its last slew repair, which in one trial had undone a hold repair.
* Each SRAM is clocked through a clock gate in its wrapper, enabled by the
  cycle's read or write, which the clock-tree hook places beside the SRAM's
  clock pin, sizes to drive it and hangs on the register tree. The SRAMs'
  clock pins took 61% of 1.0's power while each SRAM is selected in at most
  17.5% of the cycles.
* The slice's ingress bus takes a 20 ps hold budget, the least
  clock-to-output of the spine's station registers that drive it.
* Both levels end with a threshold-swap setup ECO on the routed layout (30 ps
  in the slice, 15 ps at the top), since setup moved by up to 20 ps between
  trial layouts once hold was no longer padded.
* The top's root and trunk clock buffers, common to every register of both
  levels, are SLVT, which took the insertion at SS from 588.7 to 545.8 ps;
  the top's hold margin is 7 ps in place of 6, since with the faster trunk
  6 ps left a scan hop at 4.63 ps of hold at sign-off (run CK1).
* The top's sign-off and its hand-off read the slice's sign-off views,
  written on the slice's sign-off run's parasitics. The layout flow's own
  views rest on the flow's extraction and were up to 18 ps a table entry
  off, which failed RL7's read-back (Design review, case 17; run HO4).
* ``make handoff`` compares every Liberty model that it writes (Design
  review, case 15), and ``make census`` counts cells by class, hold chains by
  place and power by class.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``mpa_slice``, 1.1 (1.0)
     - ``mpa_top``, 1.1 (1.0)
     - Flat, both levels, 1.1 (1.0)
   * - Sign-off, release bars
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks
     -
   * - Setup at SS, worst over modes
     - +33.4 ps (+28.4)
     - +21.6 ps (+8.2)
     - +31.1 ps (+17.5)
   * - Hold at FF, worst over modes
     - +5.5 ps (+7.8)
     - +5.6 ps (+10.1)
     - +5.9 ps (+8.3)
   * - Static IR drop
     - VDD 0.20%, VSS 0.22% (0.20%, 0.23%)
     - VDD 0.55%, VSS 0.77%, AVDD 0.03% (0.85%, 1.19%, 0.03%)
     -
   * - Clock insertion and skew at SS
     -
     -
     - 545.8 ps, 74.2 ps (587.7, 83.0)
   * - Placed cells
     - 55,997 (58,757)
     - 68,318 (78,028)
     - 516,294 over both levels (548,084)
   * - Hold delay cells (HB)
     - 1,474 (5,548)
     - 4,573 (13,445)
     - 16,365 over both levels (57,829)
   * - Cell area
     - 10,545.3 um² (10,658.6)
     - 13,652.6 um² (14,089.4)
     -
   * - Power at TT, sustained workload
     - 20.4 mW (31.8)
     - 186.3 mW with the slices (276.9)
     -
   * - Per-connection rate, ingress, first beat
     - 15.91 B/cycle (window 15.89 with 20-byte FPDUs), 64 B/cycle, 21 cycles, as 1.0
     -
     -

Limits
------

RL8 judged both levels against the same locked limits as release 1.0:
1.0 GHz with 30 ps of setup and 10 ps of hold uncertainty and 5% OCV, the
ports' budgets, a static drop of 0.5% in a slice and 2.0% at the top (AVDD
2%), a clock-tree slew of 60 ps, the outlines and the cell counts of the
limits files. Each SRAM's power includes the 1.5 mW that the specification
states for it beside its Liberty view.

Open items
----------

* Two of release 1.1's cell targets are missed and stand in
  ``signoff/pending``: the slice places 55,997 cells against 55,000 (run
  AR1, attempts B, C and D4) and the top 68,318 of its own against 68,000
  (runs AR1 and CK1, attempts A, B, E4 to E6 and K2 to K4).
* Both levels still exceed the planned cell counts (Design review, R14).
* ``runs/signoff.csv`` holds figures recorded on the release's layouts by
  runs RC2 (the slice) and K3 (the top), not by RL8 itself, since the
  sign-off command writes no record in a release run; RL8 compared every one
  of them.

Known weaknesses
----------------

* Hold margins are smaller than 1.0's: +5.5 ps in the slice and +5.6 ps at
  the top alone, on scan hops that hold repair left near its margin, and
  +5.9 ps flat.
* The flat checks (flat timing, clock insertion, clock-tree slew) read both
  levels' layout-flow extractions, as in 1.0, so that their figures compare
  with 1.0's. On the sign-off runs' extractions instead, a trial session on
  K3's layout gave flat hold 5.5 ps at FF against 5.9 ps and setup 31.9 ps
  at SS against 31.1 ps (run HO4).
* The top is placed and routed on the flow's views of the slice and signed
  off on the sign-off views, which ask more hold at some slice inputs; the
  top's sign-off judges those paths on the sign-off views.
* The top's cell count moves by hundreds to thousands of cells with the
  slice's timing model and the hold margin, so a change inside the slice can
  put it further over 68,000.
* The SRAM clock gates are a change of RTL after the freeze. The bench's
  eleven runs, the equivalence and gate-level checks of the sign-off command
  and its mutants passed on it, but no new bench case aims at the gates.
* The SRAMs' and the PLL's timing views are estimates, and the SRAMs' power
  rests on their Liberty views and the specification's 1.5 mW each.
* The weaknesses of release 1.0 that this release did not touch still hold:
  the models' reset and core-clock arcs, the shift mode's two hold-only
  exceptions, the scan enable checked at SS only, the scan-shift simulation
  without cell delays, and the top's surviving mutants.

Release 1.0
===========

Release 1.0 is ``mpa_top``, the receive MPA out-of-order recovery engine of a
400GbE RDMA-over-TCP NIC, as a hardened block in ASAP7 at 1.0 GHz, with its
eight ``mpa_slice`` partitions and the PLL ``core_pll`` as a black box. Its
sources are those of commit ``b5fb774``, with the RTL frozen at ``130dbe0``.

Release 1.0 is signed off. Its release run RL6 (``make signoff RELEASE=1``
from a clean clone of ``b5fb774`` with an empty build folder, from 03:08 to
06:05 UTC on 2026-12-26) rebuilt both levels, gave SIGNOFF PASS under the
sign-off command's release bars for ``mpa_slice`` and then for ``mpa_top`` on
the slice's views, and passed all 12 of the project's own checks on the same
layouts. Its last step, the hand-off, built every view, read every
stand-alone SDC back within 1 ps of the sign-off figures and found each
level's SS models, one a mode, within 2% of that level's own timing. The project's
run record of RL4 to RL6 gives every figure and its log excerpts.

What it contains
----------------

* The RTL of both levels, the testbench, the reference model and the two
  protocol models.
* Constraints for the functional and scan shift modes, the floorplans, power
  grids, scan chains (8 in each slice and 4 at the top, 68 at the block's
  pins), clock trees, spare cells and the layout scripts of both levels.
* The hand-off (``make handoff``): one folder for each level and for the
  PLL, each with a manifest, built from RL6's layouts. Its stand-alone SDC
  files read back within 1 ps of the sign-off figures, and its Liberty models
  at SS agree with each level's own timing within 2%.
* The specification, interface specification, design review, integration
  notes and these notes in ``doc/``.

Figures
-------

All from RL6, whose layouts and sign-off figures equal RL5's; the slice's
are those of its own sign-off, the top's of its
sign-off with the slices as their views, and flat figures from the
project's checks on both levels read together.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mpa_slice``
     - ``mpa_top``
   * - Sign-off, release bars
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks
   * - Setup at SS, worst over modes
     - +28.4 ps
     - +8.2 ps (flat, both levels: +17.5 ps)
   * - Hold at FF, worst over modes
     - +7.8 ps
     - +10.1 ps (flat: +8.3 ps)
   * - Static IR drop
     - VDD 0.20%, VSS 0.23%
     - VDD 0.85%, VSS 1.19%, AVDD 0.03%
   * - Clock insertion and skew, flat, at SS
     -
     - 587.7 ps, 83.0 ps
   * - Placed cells, outline
     - 58,757 in 27,312 um²
     - 78,028 in 299,613 um²
   * - Power at TT, sustained workload
     - 31.8 mW
     - 276.9 mW with the slices
   * - Per-connection rate, ingress, first beat
     - 15.91 B/cycle (window 15.89 with 20-byte FPDUs), 64 B/cycle, 21 cycles
     -

What changed since the first freeze
-----------------------------------

* A streaming group can end one FPDU and begin the next, and a slice spends
  an egress credit in the cycle that it arrives, so a connection of 20-byte
  FPDUs runs at 15.89 bytes per cycle over the testbench's window (Design
  review, case 7).
* The raw reset and lock gates are kit cells behind wrappers, kept through
  synthesis and repair (case 8).
* Shift mode times its three clocks as one shift clock, so every lockup-latch
  hop of chain 3 is timed (case 9), and a check times the scan enable's
  arrival at every scan cell and clock gate (case 10).
* Both levels hold spare cells for metal-only fixes (case 11).
* The core reset request's bound into the columns' reset gates is two core
  periods, which the column stages' structure allows and a bench asserts
  (case 12); flat timing passes with it.
* Every timing model, the slice views that the top's sign-off reads and the
  hand-off's, is finished with the delay of the adders' CON-to-SN arcs,
  which the model writer leaves out (case 13).

Limits
------

The release run judged both levels against the specification's locked
limits: 1.0 GHz with 30 ps of setup and 10 ps of hold uncertainty and 5% OCV,
the ports' budgets, a static drop of 0.5% in a slice and 2.0% at the top
(AVDD 2%), a clock-tree slew of 60 ps, the outlines (a slice at most
27,312 um² and the die at most 299,650 um²) and the cell counts of the limits
files. Under the release bars no item may stay open.

Open items
----------

* Both levels exceed the planned cell counts (Design review, R14).
* ``runs/signoff.csv`` holds figures recorded on the release's layouts, byte
  for byte, but not by the release run itself, since the sign-off command
  writes no record in a release run: the slice's in CL7, the top's
  exceptions and slack in RL4, its size, areas, wire length and power in
  RC1. RL6 compared every one of them and passed.

Known weaknesses
----------------

* Margins are thin: the top alone has +8.2 ps of setup at SS on an ingress
  input that hold repair loaded with six hold buffers, flat hold at FF is
  +8.3 ps, clock insertion leaves 7.3 ps of its 595 ps and clock-tree slew
  5 ps of its 60 ps.
* The top's flow did not repeat exactly between earlier builds (RL1 and
  CL6); RL4, RL5 and RL6 built the same layouts byte for byte.
* The top was synthesized, placed and routed on the slice's models as the
  writer gave them, and signed off on the finished ones; they differ on
  ``evt_credit`` alone, whose paths at the top keep over 200 ps of setup.
* The slice's timing model under-states the reset paths into the slice,
  which flat timing judges (run CR1).
* The top's Liberty models carry no arcs for the core-clock ports and list the
  reset crossings as not comparable; an integrator times those from the
  stand-alone SDC.
* Shift mode keeps two hold-only exceptions on named non-scan paths, and the
  scan enable's check is made at the slow corner only.
* The SRAMs' and the PLL's timing views are estimates, and the scan-shift
  simulation runs without cell delays.
* Four of the top's 30 mutants and three of its 20 control mutants survive
  the bench (86.7% and 85%, against 85% and 70%).
