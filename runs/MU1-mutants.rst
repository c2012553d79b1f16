=========================
Mutant checks, MU1 to MU5
=========================

The sign-off command's mutant check plants a fault in a drawn set of RTL
statements and counts how many the testbench catches. It draws 30 mutants from
all modules, of which at least 85% must be caught, and 20 from control logic,
of which at least 70% must be caught. Each run here was a partial run of the
bench and mutant checks (MU2 also ran coverage) with its own output folder, on
the working tree of that day.

.. list-table:: Runs
   :header-rows: 1
   :widths: 10 18 10 22 22 18

   * - Run
     - Time
     - Level
     - All modules
     - Control
     - Verdict
   * - MU1
     - 01:20 to 01:25
     - slice
     - 26 of 30 (3 more equivalent)
     - 16 of 20
     - PARTIAL, passed
   * - MU2
     - 01:42 to 01:50
     - top
     - 25 of 30
     - 17 of 20
     - FAIL
   * - MU3
     - 02:13 to 02:22
     - top
     - 26 of 30
     - 17 of 20
     - PARTIAL, passed
   * - MU4
     - 02:27 to 02:32
     - slice
     - 27 of 30 (3 more equivalent)
     - 17 of 20
     - PARTIAL, passed
   * - MU5
     - 02:36 to 02:46
     - top
     - 26 of 30
     - 17 of 20
     - PARTIAL, passed

Cause
=====

MU2 failed the top's bar by one mutant::

  FAIL  mutants      1 of 2 items passed, 474 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see ...
        note: survivors were not tried for differences that no output uses: the design is too large
        ...
        note: survivor 18 (all): rtl/top/mpa_ahb_slave.sv:80: u_reg_block.u_ahb.settled stuck at 0 as the condition of 'settle_count <= settle_count + 1'b1;', in the logic of u_reg_block.u_ahb.settle_count

Each survivor was looked at with a local copy of its mutation. Survivor 18 only
delays register accesses by up to three fabric cycles, which the interface
specification did not bound at the time. The other four survivors of the draw
from all modules are very likely equivalent in effect, but the check could not
prove it for a design of this size:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no test sees it
   * - 1, ``commit_pending[77]`` inverted in ``mpa_state_writeback``
     - The write-data register is written in the cycle that the row is
       committed and used in the next, so the held value never reaches the
       SRAM.
   * - 12, ``first_credit_seen`` not reset in ``mpa_ingress_port``
     - Every slice finishes its SRAM clear at the same time, so STATUS and
       ``in_ready`` do not change.
   * - 19, ``access_ready`` stuck at 1 in ``mpa_pll_ctrl``
     - The crossing that reads it is reset with it.
   * - 28, ``valid_q`` not reset in an ingress station
     - The clock runs through every core reset, so the flop clears one cycle
       into the reset.

Fix
===

The interface specification now says that ID and STATUS answer after one wait
state, and the testbench checks it. MU3 and MU5 caught survivor 18 and passed.
MU5 reported::

  PASS  mutants      2 of 2 items passed, 586 s
        note: survivors were not tried for differences that no output uses: the design is too large

The checks are in the commit "Test register wait states, stopped reference
clock and the model counterexamples" (02:36). MU3 ran on the working tree
before that commit and MU5 as it was made. On the slice, MU4 also caught MU1's
survivors 7 (a bit of ``u_lookup.projected_conn`` stuck at 0) and 107
(``desc_pop`` inverted in ``mpa_register_port``).

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Top, all modules
     - 25 of 30, 83.3% (MU2)
     - 26 of 30, 86.7% (MU5)
   * - Top, control
     - 17 of 20, 85% (MU2)
     - 17 of 20, 85% (MU5)
   * - Slice, all modules
     - 26 of 30, 86.7% (MU1)
     - 27 of 30, 90% (MU4)
   * - Slice, control
     - 16 of 20, 80% (MU1)
     - 17 of 20, 85% (MU4)

Not checked
===========

The top passes its bar by one mutant, and four survivors of its draw remain,
believed equivalent but not proved. The slice keeps three survivors from all
modules (12, 16 and 20) and three from control logic (99, 103 and 104), which
these runs leave open. A new draw comes with every RTL edit, so the
margin can change with the next one. MU2 also ran the coverage check and passed
it, and the other runs did not run coverage.
