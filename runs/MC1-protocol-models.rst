====================
Protocol models, MC1
====================

``make model`` checks the two Murphi models of the specification's section
Protocol models with Rumur, on 4 threads, and then runs one variant of each
model with a rule taken out, each of which must stop at its named property.
MC1 is the run of ``make model`` on the working tree of that day, before the
commit that adds the models. It took 2 min 25 s and ended with exit status 0.

.. list-table:: MC1
   :header-rows: 1
   :widths: 30 36 18 16

   * - Run
     - Result
     - States
     - Time
   * - Message model
     - no error, 14 of 14 covers hit
     - 41,679
     - 48 s
   * - Pipeline model
     - no error, 8 of 8 covers hit
     - 6,716,587
     - 24 s
   * - Variant ``messages_extend``
     - stops at "header misdelineated"
     -
     - seconds
   * - Variant ``pipeline_projection``
     - stops at "resume after another connection's range"
     - 691,871
     - 7 s
   * - Variant ``pipeline_check``
     - stops at "stale context at the decision"
     - 581,379
     - 6 s

Most of the message model's time is its liveness proof, which holds for every
one of its states. The variants are the models' checks seen to fail. Other
faults put in by hand also failed and are not kept in make: no hazard check at
all and a projection that does not advance ``N`` (both a stale context), and a
fold that never ends (the stall invariant).

Counterexamples and rules
=========================

Each variant puts back a reading of a rule that the models showed to be wrong,
and each counterexample gave a rule of the specification.

The message model with rule 6a as first written (an extension starts from entry
1 if it is the block's trailing partial, and otherwise at a header)
misdelineated a stream of three FPDUs of three words each, with markers on words
1, 5 and 9. After segments of words (0,1), (4,4) and (2,1), the resend (2,2) was
trimmed to word 3 and started at a "header" there, which is the first FPDU's CRC
field. Rule 6a now lets an extension continue the partial that entry 1 holds for
that block, an unfinished tail included.

The pipeline model with the projected state cleared only by the same
connection's verdicts let connection A's second in-order segment resume from the
end of connection B's range (A with two beats, then B, then A). Any verdict of
another connection now clears the projected state too. With the hazard check
sampled one edge late, the same sequence let A's second lookup miss A's first
token, written at that edge, and decide on the old context. Tokens in flight are
now checked in the cycle after the read.

An earlier pipeline model with a four-stage lookup and forwarding gave five more
counterexamples, each with one rule taken out. The specification's section
Protocol models lists them with the rules that they gave. With every rule in,
that model found no error in 2,938,077 states.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Model
     - Rule as first written
     - Rule now
   * - Message model
     - stops at "header misdelineated"
     - no error, 41,679 states
   * - Pipeline model, projected state
     - stops at "resume after another connection's range"
     - no error, 6,716,587 states
   * - Pipeline model, hazard check
     - stops at "stale context at the decision"
     - no error, 6,716,587 states

Writing the message model also settled four more rules: the status of a tail's
last beat, when a merge raises a verdict, that the need for entry 1 is judged
from the descriptor, and that case d accepts a marker whose FPDUPTR is 0. The
rule that judges entry 1 from the data was run too, by hand, and found no error
in 43,269 states in 79 s.

Not checked
===========

The models run at cut sizes: a fold of 3 cycles (12 in the RTL), a token queue
of 2 (4 in the RTL), segments of one or two beats and one descriptor ahead of
the lookup. One run by hand with a fold of 12 cycles found no error in
33,893,099 states in 91 s, and is not part of make. The message model leaves
out a second connection, sequence wrap and the window, misalignment, illegal
lengths, tear-down and the CRC values. The pipeline model leaves out the ingress
buffer, credits, back-pressure, tear-down and read requests, and resets in
mid-traffic. ``make model`` is not part of CI. The RTL is held to these rules
by the testbench's directed sequences taken from the counterexamples, not by
the models.
