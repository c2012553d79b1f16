=========================
Koherun-MPA release notes
=========================

Release 1.0
===========

Release 1.0 is ``mpa_top``, the receive MPA out-of-order recovery engine of a
400GbE RDMA-over-TCP NIC, as a hardened block in ASAP7 at 1.0 GHz, with its
eight ``mpa_slice`` partitions and the PLL ``core_pll`` as a black box. Its
sources are those of commit ``2fea2f7``, with the RTL frozen at ``130dbe0``.

Release 1.0 is not signed off. Its release run RL1 (``make signoff
RELEASE=1`` from a clean clone, 16:16 to 17:08 UTC on 2026-12-25) rebuilt both
levels, but the slice's sign-off was killed for lack of memory beside the
project's own checks, so the run did not reach its end. Run apart on the same
sources, both levels pass the release bars of the sign-off command: the slice
on RL1's layout (RL2), and the top on a layout rebuilt with 12 ps of input
hold margin in its flow, commit ``f645054`` (RL3). The project's flat timing
across both levels still misses setup by 70.9 ps on one constraint bound. The
runs, their figures and their failures are in the project's run record of
RL1 to RL3, and the README gives the figures with their runs.

What it contains
----------------

* The RTL of both levels, the testbench, the reference model and the two
  protocol models.
* Constraints for the functional and scan shift modes, the floorplans, power
  grids, scan chains (8 in each slice and 4 at the top, 68 at the block's
  pins), clock trees, spare cells and the layout scripts of both levels.
* The make rules of the hand-off views (``make handoff``), one folder for
  each level and for the PLL, each with a manifest. They have not been built
  from the release's layouts.
* The specification, interface specification, design review, integration
  notes and these notes in ``doc/``.

What changed since the first freeze
-----------------------------------

* A streaming group can end one FPDU and begin the next, and a slice spends
  an egress credit in the cycle that it arrives, so a connection of 20-byte
  FPDUs runs at 15.89 bytes per cycle (Design review, case 7).
* The raw reset and lock gates are kit cells behind wrappers, kept through
  synthesis and repair (case 8).
* Shift mode times its three clocks as one shift clock, so every lockup-latch
  hop of chain 3 is timed (case 9), and a check times the scan enable's
  arrival at every scan cell and clock gate (case 10).
* Both levels hold spare cells for metal-only fixes (case 11).

Limits
------

The release run judges both levels against the specification's locked
limits: 1.0 GHz with 30 ps of setup and 10 ps of hold uncertainty and 5% OCV,
the ports' budgets, a static drop of 0.5% in a slice and 2.0% at the top
(AVDD 2%), a clock-tree slew of 60 ps, the outlines (a slice at most
27,312 um² and the die at most 299,650 um²) and the cell counts of the limits
files. Under the release bars no item may stay open.

Open items
----------

* A whole release run from a clean clone that reaches its end, with the own
  checks run at a memory budget that leaves the sign-off room.
* Flat timing: setup -70.9 ps at SS on the bound from the PLL controller's
  flags into the reset clears inside three slices (RL3). The bound was written for the core reset's own
  asynchronous input. The planned fix is a bound of one reference period,
  which the controller's five-cycle Hold step gives, with more port hold
  margin in the top's flow.
* The hand-off views have not been built from the release's layouts.
* Both levels exceed the planned cell counts.

Known weaknesses
----------------

* Hold at FF is +5.8 ps at the top alone and +2.8 ps in flat timing (RL3).
* Clock insertion is 590.0 ps at SS against 595 ps (RL1).
* The top's flow does not repeat exactly from run to run.
* The top's Liberty models carry no arcs for the core-clock ports and list the
  reset crossings as not comparable; an integrator times those from the
  stand-alone SDC.
* Shift mode keeps two hold-only exceptions on named non-scan paths, and the
  scan enable's check is made at the slow corner only.
* The SRAMs' and the PLL's timing views are estimates, and the scan-shift
  simulation runs without cell delays.
