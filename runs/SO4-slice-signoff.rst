===========================================
SO4: whole sign-off of the slice, 04:07 UTC
===========================================

The sign-off command ran whole on ``mpa_slice`` with the routed layout that the
committed scripts rebuild (B8's scripts), the RTL frozen at commit ``8402037``
and the configuration of commit ``6645190``, with eight cores. It passed every
check that applies. It was recorded into ``runs/signoff.csv``.

Two earlier whole runs failed and decided the last changes. The first, at
03:03, failed ``gatesim`` from one of its three random start states: the
bench read a random core-ready bit before the core clock had run, and the
simulator had seen no falling edge on the asynchronous resets. It also failed
``structure`` on seven descriptor bits that the slice does not read. The bench
now asserts its resets after time zero and waits for the PLL's lock, the
slice's assertions wait for a reset, and the configuration lists the unread
bits with their reason. The second, at 04:00, stopped at the elaborator, which
takes an asynchronous load only in the if-else form, and was ended.

Lines from the run's log::

    PASS  slack        48 of 48 items passed, 178 s
    PASS  clocks       10 of 10 items passed, 928 s
    PASS  ir           2 of 2 items passed, 1231 s
    PASS  mutants      2 of 2 items passed, 1362 s
    SIGNOFF PASS mpa_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

.. list-table:: Figures of the run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Specification
   * - Setup slack, worst mode and corner
     - +55.8 ps (func, SS)
     - not negative
   * - Hold slack, worst mode and corner
     - +6.8 ps (FF)
     - not negative
   * - Mean clock arrival at the registers
     - 219.3 ps
     - about 230 ps
   * - Clock skew, port skew
     - 45.2 ps, 15.7 ps
     - 100 ps across the chip
   * - Clock-pin slew at typical
     - 41.7 ps
     - 60 ps
   * - Static IR drop
     - 0.26% (1.84 mV)
     - 0.5%
   * - Power on the workload
     - 30.9 mW, of which 21.1 mW in the SRAMs
     - (estimate)
   * - Coverage
     - 99.3% of lines, 98.9% of branches
     - 90%
   * - Mutants
     - 27 of 30, 17 of 20
     - 26 of 30, 14 of 20
   * - Cells synthesized, placed
     - 45,441, 54,963
     - 25,000 planned
   * - Utilisation
     - 63.5%
     -
   * - Router violations, DRC markers judged
     - 0, 0
     - 0

Timing through the SRAMs rests on their typical-only view with a 10% derate,
so the slack and IR figures that involve them are estimates. The kit has no
LVS deck and no antenna rules: the run traced the GDS's metal to the cells'
pins and judged no device. The DRC deck ran on 60 of the die's 299 windows,
as the command samples them.
