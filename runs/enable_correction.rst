Sequencer ENABLE correction and stand-alone hand-off constraints
=================================================================

Two defects touched every database. The sequencer could take the first
column of a symbol while the core's ENABLE fell and then drop it, and the
hand-off SDCs sourced the sign-off tool's own Tcl file, so they could not
be read without its installation. Both are mended, the seven databases
are laid out again from the corrected RTL, and each passed a whole
sign-off and its own checks.

The first column while ENABLE falls
-----------------------------------

Between symbols the sequencer raised ``in_ready`` from the present value
of ``enable_settled``, which can fall at the very edge that raises
``in_ready``: in ``STATE_WAKE``, and through ``wait_ready`` in
``STATE_LOAD`` and at the end of the last segment's second sweep. The next
edge took the column, found ENABLE low, did not start a symbol and dropped
and counted the column, against the specification (Input acceptance). The
three places now test ``enable & enable_seen``, the value that
``enable_settled`` takes at that edge, so the column is refused or starts a
symbol that runs to its end. The core also stops taking dropped columns one
core edge sooner after a fabric reset.

The testbench takes the test from the locked copy: ``+test=reset_fabric
+seed=4`` ends with 60 CTRL writes that clear ENABLE while a symbol's first
column is offered, 0 to 9 core edges after the write begins, and the
fabric-reset cut of ``+test=reset_core`` allows the 3rd or the 4th core edge
with test mode exactly two edges ahead. On the old sequencer the run fails
(simulator, one test):

.. code-block:: none

   ERROR at 46889.731 ns: ENABLE race 5, offer 5 core edges after the write began: the first column of a symbol was taken but no symbol started
   ERROR at 47376.910 ns: ENABLE race 6, offer 6 core edges after the write began: the first column of a symbol was taken but no symbol started
   ENABLE races: 35 symbols processed, 23 first columns refused
   ERROR at 156174.100 ns: after the ENABLE races: register 018 read 00000002, expected 00000000 (mask ffffffff)
   BENCH FAIL: 3 errors in test reset_fabric

On the corrected one it passes (34 symbols processed, 26 first columns
refused), and ``signoff run --only lock,design,bench`` passed 16 of 16
bench runs at 8.547 ns and at 7.142 ns (``bench_enable_117``,
``bench_enable_140``). The revisions' patches apply to the corrected RTL;
the decision-gate patch's context line is refreshed so that it applies
without fuzz.

Layout
------

The correction changes the synthesized netlist of every database, so each
is laid out again by the flow from the corrected RTL rather than patched by
an ECO; the revisions are remade by their scripts on the new bases. The
flow needed four changes on the new netlists, each found by a stage that
stopped:

* Compact derivative, placement: timing-driven placement put an inverter
  pair (``rebuffer379``) between the core reset synchronizer and its bypass
  mux, and the reset-tree builder stopped at the first inverter. An
  inverter pair now counts as buffers, and a load below an odd number of
  inverters is refused. The other layouts came out unchanged by this (the
  bases' fill candidates kept their SHA-256).
* 117 MHz weight revision: repair had folded word bit 30 into a nor2 of
  ``final_zero`` and a nor3 of W[16], W[17] and W[14], which the script
  refused (``_044410_ is a sg13g2_nor2_1, not sg13g2_a21oi_*``). The script
  now takes that form and moves the nor3's weight and W[16] pins.
* 140 MHz weight revision: the nearest spare flop had another net's
  Metal2 wire over its Q pin, which the held wiring cannot move, and the
  router found no access point (``DRT-0073``). Spares whose output pin lies
  under or within 0.21 um of another net's Metal2 wire are no longer taken.
  A narrower rule (a wire along half the pin's height) let the 117 MHz
  revision take a mux whose new connection made the router redraw W[16]
  above Metal3, which the script refuses; the wider rule routes both.
* Decision-gate revisions: the cone matcher matches nets by random
  patterns, and no pattern ever set all 18 bits of ``w_sum`` to 0, so it
  took the routed net ``~flags_sum[0] & (w_sum != 0)`` for the patched
  synthesis's ``~flags_sum[0]``. The equivalence check ended without a
  proof and named that net; the ECO gave a data carrier with W = 0 the QPSK
  table bit. Patterns in which all sources lean the same way in each word
  alone made a false gate on ``ahb_hrdata[1]``, which the check refused as
  not equivalent. The matcher now uses both kinds of words, and both
  revisions prove equivalent.

Hand-off constraints
--------------------

The delivered SDCs were copies of the project's constraints, which source
the sign-off tool's own Tcl file and take every port budget from its
procedure ``at_mean_arrival``. A timer without that installation stopped at
the ``source`` line and lost every port delay and exception after it. The
hand-off now writes one SDC per mode and corner with OpenROAD's timer from
the routed layout and the corner's view SPEF (``flow/handoff_sdc.tcl``):
each port delay holds the reference register's clock arrival as a number
(late for -max, early for -min, found by comparing both ways), every bound
that ignores clock latency is repeated on the output ports it reaches with
that arrival taken off (the timer ignores the reference arrival of an
output delay under such a bound, though not of an input delay), and the
driving cells come from the project's file. The project's own constraints
keep the helper for sign-off.

``make own_sdc_read`` reads each delivered SDC of the seven databases in a
fresh OpenSTA process inside a mount namespace in which the installation's
folder is covered by an empty one, refuses any error or warning of the
read, and requires the worst setup and hold slack at each of the 356 data
ports to equal those of the hand-off session under the project's
constraints within 1 ps. It was seen to fail on the project's functional
SDC:

.. code-block:: none

   sdc read: FAIL: Error: bazarduzu_icic.sdc, 30 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory

and on a copy of the base's slow SDC with one group of port delays 0.1 ns
lower (53 ports beyond 1 ps). Before the bounds on output ports were
repeated, the shift-mode SDC gave ``ahb_hrdata[1]`` 0.42 ns more setup
slack than the project's constraints, and the check failed on it.

Sign-off
--------

Each database had one whole ``signoff run ... --record`` with 7 threads
(``signoff_enable_*``), on the layouts that make builds at commit
7bdb751; the reports record the SHA-256 of each DEF, netlist and
GDS judged, and the build of the final commit has the same files. The
sign-offs ran in two lanes: the filled databases one after the other, and
the four unfilled revisions one after the other beside them. The whole
machine peaked at 44.4 GB with a filled and an unfilled sign-off side
by side and the own checks of a third database, within its 47 GB. The own
checks (``own_enable_*``) ran on each database's parasitics after its
sign-off, and ``make own_sdc_read`` on the hand-off views of all seven.

============================== ================ ========================== ======================
database                       whole sign-off   time                       own checks
============================== ================ ========================== ======================
117 MHz base                   SIGNOFF PASS, 29 13:15 to 13:56 UTC, 40 min all pass
117 MHz weight revision        SIGNOFF PASS, 30 14:09 to 14:45 UTC, 35 min all pass
117 MHz decision-gate revision SIGNOFF PASS, 30 14:45 to 15:18 UTC, 33 min all pass
140 MHz base                   SIGNOFF PASS, 29 14:09 to 14:57 UTC, 47 min all but the clock lead
140 MHz weight revision        SIGNOFF PASS, 30 15:18 to 15:52 UTC, 33 min all but the clock lead
140 MHz decision-gate revision SIGNOFF PASS, 30 15:40 to 16:11 UTC, 31 min all but the clock lead
compact derivative             SIGNOFF PASS, 29 14:57 to 15:40 UTC, 42 min all pass
============================== ================ ========================== ======================

Figures of the seven (the README gives every row):

============================== ======== ======= ======= ============= ======== ============== ===========
database                       setup ns hold ns loop ns IR VDD / VSS  power mW read margin ns port arc ns
============================== ======== ======= ======= ============= ======== ============== ===========
117 MHz base                   +0.808   +0.126  +0.818  0.22% / 0.16% 117.8    +1.662         +0.0035
117 MHz weight revision        +0.808   +0.125  +0.951  0.18% / 0.16% 117.7    +1.681         +0.0217
117 MHz decision-gate revision +0.806   +0.127  +0.948  0.18% / 0.16% 117.9    +1.681         +0.0218
140 MHz base                   +0.426   +0.133  +0.444  0.24% / 0.20% 140.6    +0.413         +0.0040
140 MHz weight revision        +0.426   +0.134  +0.589  0.31% / 0.21% 140.5    +0.426         +0.0210
140 MHz decision-gate revision +0.426   +0.134  +0.588  0.31% / 0.21% 140.7    +0.426         +0.0213
compact derivative             +1.012   +0.129  +1.186  0.22% / 0.11% 118.3    +1.854         +0.0017
============================== ======== ======= ======= ============= ======== ============== ===========

The final DEFs and netlists:

============================== =================== ===================
database                       5_final.def SHA-256 5_final.v SHA-256
============================== =================== ===================
117 MHz base                   570df5a1376d4840... 0816de0fb27c3cd0...
117 MHz weight revision        9a742471ce9572b9... 0ae84d3958bd363c...
117 MHz decision-gate revision b9222f07b1981709... aac6aa0e8ac37080...
140 MHz base                   b7458568f17b5e48... 63ef3ec830591d3f...
140 MHz weight revision        1226ee4c4876cf9e... 5d554d132763e480...
140 MHz decision-gate revision e7d7734dbb5cf728... f91d90529ce6326f...
compact derivative             a9137acfe92949c6... d3002957895bc13d...
============================== =================== ===================

The equivalence of the synthesized or routed netlist with its RTL passed
in all seven (``make equivalence``, ``make grade-equivalence``,
``make compact`` and the four revisions' proofs). The sign-off's comparison of
the final netlist with the RTL leaves a few compare points of
``u_sequencer.hold_total`` to random cycles, as before:

* 5 of 28,112 in ``signoff_enable_base``;
* 4 of 28,115 in ``signoff_enable_metal``;
* 5 of 28,214 in ``signoff_enable_eco``;
* 5 of 28,112 in ``signoff_enable_grade``;
* 5 of 28,115 in ``signoff_enable_grade_metal``;
* 4 of 28,214 in ``signoff_enable_grade_eco``;
* 5 of 28,214 in ``signoff_enable_compact``.

Failed or unchecked
-------------------

* The own clock check fails on the 140 MHz grade's memory clock lead in
  its three databases: two bank memories lead their registers by 1.065
  and 1.040 ns at the slow corner in the grade (1.059 and 1.042 ns in the
  weight revision, 1.059 and 1.042 ns in the decision-gate revision),
  above 0.8 +- 0.2 ns. The tree aims at 0.7 ns; after routing the leads
  spread from 0.76 to 1.07 ns, against 0.69 to 0.90 ns in the tree's own
  estimate. A trial layout of the grade with an aim of 0.6 ns, in a
  scratch checkout, gave 0.603 to 0.965 ns in the router's extraction,
  inside the range but with no margin at either end, so it was not taken.
  The read margin (+0.413 ns) and every sign-off check pass;
  signoff/pending lists the three rows.
* The first layouts stopped at the four places listed under Layout; each
  stage was mended and the seven were built again by make.
* No release run from a clean checkout and no ``signoff run --release``
  ran on these databases.
* The four revisions carry no fill, as before.
* The outline of the six databases of the shared outline is 0.48 um wider
  than release 1.4's.
* The view port-arc comparison covers the slow views only; the fast views
  were not compared.
