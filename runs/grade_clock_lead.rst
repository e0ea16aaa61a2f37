Memory clock lead of the 140 MHz grade
======================================

The layouts of the 140 MHz grade at commit 7bdb751 clocked two bank
memories too early: at the slow corner, ``u_branch[2].u_unit.u_bank[1]``
and ``u_branch[3].u_unit.u_bank[1]`` led their input registers by 1.065 and
1.040 ns in the base (1.059 and 1.042 ns in both revisions, which keep its
tree), against the specification's 0.8 +- 0.2 ns (section "140 MHz grade",
constraint table). The own clock check failed on all three databases. The
grade's tree is now priced from its routed taps and aimed at 0.8 ns; the
base is laid out again, both revisions are remade on it by their scripts,
and the three pass their whole sign-offs and their own checks.

Cause
-----

The tree moves each memory's clock pin to a tree net ahead of its
registers and puts a tap buffer (``sg13g2_buf_4``) at that net's driver.
The buffer drives a single wire to the memory's clock pin, up to 1.2 mm.
The tree chooses the latest net whose estimate does not pass the aim, and
estimates a tap as the net's arrival, 0.15 ns for the buffer and 0.4 ps a
micron of Manhattan distance to the pin. It aimed at 0.7 ns, 0.1 ns short
of the plan, to make up for leads that came out above its estimate.

For ``u_branch[2].u_unit.u_bank[1]`` at 7bdb751 the tap buffer stood beside
the branch's root clock gate, on the gate's output net, 1,169 um from the
memory's pin. Slow-corner arrivals in ns: the tree's price from its log,
the others from the grade's databases by a scratch script that walks the
clock path (not part of the build):

============================ ============= ================ ==========
point                        tree's price  placement RC     routed
============================ ============= ================ ==========
clock gate output            0.587         0.610            0.532
tap buffer output                          0.937            0.815
memory clock pin             1.205         1.166            0.850
gate output to the pin       0.618         0.556            0.318
============================ ============= ================ ==========

The placement column is the tree stage's estimate with the platform's
clock wire resistance and capacitance; the routed column is the route
stage's extraction. The tree priced the tap 0.3 ns slower than the router
made it, so it chose a net too early, and the
routed lead came out 1.061 ns at the route stage (1.065 ns in the own
check).

Across the 14 taps of the layout at 7bdb751 and the 14 of the trial below,
the delay from the tap buffer's input to the memory's pin was 0.14 ns plus
0.16 ps a micron of routed wire (residuals -0.027 to +0.038 ns), or
0.17 ns plus 0.14 ps a micron of Manhattan distance (residuals -0.036 to
+0.130 ns). The large residuals are the three bank 0 memories whose wire
runs round a macro: at 7bdb751, ``u_branch[1]`` had 1,134 um of wire for
450 um of distance, ``u_branch[2]`` 1,172 um for 666 um and ``u_branch[3]``
886 um for 744 um; in the new layout they have 1,154 um for 455 um,
1,184 um for 666 um and 911 um for 752 um.

The mend
--------

``flow/grade_140.tcl`` prices the grade's taps at 0.14 ps a micron of
distance and aims at 0.8 ns. The 0.15 ns buffer delay stays. The 117 MHz
databases and the compact derivative keep the shared price of 0.4 ps a
micron and their layouts; their leads stay within the window (0.65 to 0.97 ns and 0.83 to
0.99 ns in their own checks at 7bdb751).

Three trials ran in scratch copies from the grade's placed database of
7bdb751, tree and route with four threads (``lead_trial_*``); leads are
the route stage's, from the router's extraction:

============== ============= ============== ========================= ==============
trial          aim, price    leads          worst setup, route stage  taken
============== ============= ============== ========================= ==============
lead_trial_080 0.8, 0.14 ps  0.771 to 0.937 +0.41 ns                  yes
lead_trial_070 0.7, 0.14 ps  0.604 to 0.835 +0.29 ns                  no
lead_trial_075 0.75, 0.14 ps 0.622 to 0.890 +0.30 ns                  no
============== ============= ============== ========================= ==============

At 0.75 ns the decision memories found no tree net early enough, took the
earliest, and came out at 0.62 to 0.64 ns. The tree takes the latest net
that does not pass the aim, so a lead lies between the aim and one tap
step above it; with the price now within a few tens of picoseconds of the
router for taps that run straight, the plan's own 0.8 ns is the aim. The build at eight threads
(``make all`` at 12415d4) gave the same route-stage leads as the trial,
0.771 to 0.937 ns.

Layout
------

``make all`` at 12415d4 laid out the grade again with eight threads. The
root clock gates of the four branches moved 0.109 to 0.390 ns up the tree
with two to four buffers after them (0.264 to 0.391 ns and three or four
buffers before). The floorplan and placement read neither setting, and
the spare cells and scan chains are as before (own checks). At the
route stage the flow's worst setup slack is +0.41 ns and its hold slack
+0.14 ns, with no router violation and no net over the antenna ratio.

The revisions were remade by their scripts on the new base with no change
to the scripts. The weight revision takes the same spares as before
(``spare_51_flop``, 168.8 um from its logic, ``spare_51_mux2`` and
``spare_99_mux2``) and routes with no violation. The decision-gate ECO
changes 243 instances (212 added, 31 removed) against 247 before. One of
the 31 gates it removes has a new name (``fanout16102`` for
``fanout14076``), so its committed frozen table was rewritten from the one
its layout stage wrote (12415d4). Both revisions' routed netlists prove
equivalent to their patched RTL, and the frozen tables and the weight
revision's cone check match.

The final DEFs and netlists:

============================== =================== ===================
database                       5_final.def SHA-256 5_final.v SHA-256
============================== =================== ===================
140 MHz base                   52487aec5ceb9de8... 12fadc9186b303a1...
140 MHz weight revision        93c47122e48c486a... c902233c1c12849f...
140 MHz decision-gate revision e075d8490d323a87... e7daaa3ab72c9e05...
============================== =================== ===================

Sign-off
--------

Each database had one whole ``signoff run ... --record`` with 7 threads
(``signoff_lead_*``), on the layouts that make builds at 12415d4, in two
lanes: the filled base alone, and the two revisions one after the other
beside it. The own checks (``own_lead_*``) ran on each database's
parasitics after its sign-off, and ``make own_sdc_read``
(``sdc_read_lead``) read the 28 delivered SDCs of the seven databases, 28
of 28 passing with slacks equal within 1 ps.

The weight revision's layout stage reads the grade's settings file, so the
comment change of 64487ac made it write its GDS again, with new dates in
the header and the same DEF and netlist. Its whole sign-off therefore ran
again on the GDS that the final commit builds
(``signoff_lead_grade_metal_final``, at eb203c7, 19:15 to 19:49 UTC,
33 min): SIGNOFF PASS, 30 checks, every figure in runs/signoff.csv
unchanged. After ``make all`` at the final commit, each of the seven
reports' input SHA-256 equals the build's files.

============================== ================ ========================== ==========
database                       whole sign-off   time                       own checks
============================== ================ ========================== ==========
140 MHz base                   SIGNOFF PASS, 29 17:34 to 18:22 UTC, 48 min all pass
140 MHz weight revision        SIGNOFF PASS, 30 17:34 to 18:09 UTC, 34 min all pass
140 MHz decision-gate revision SIGNOFF PASS, 30 18:09 to 18:42 UTC, 33 min all pass
============================== ================ ========================== ==========

============================== ======== ======= ======= ============= ======== ============== =========== ============
database                       setup ns hold ns loop ns IR VDD / VSS  power mW read margin ns port arc ns lead ns
============================== ======== ======= ======= ============= ======== ============== =========== ============
140 MHz base                   +0.396   +0.064  +0.306  0.24% / 0.20% 140.4    +0.383         +0.0060     0.75 to 0.93
140 MHz weight revision        +0.396   +0.064  +0.510  0.31% / 0.21% 140.3    +0.396         +0.0261     0.75 to 0.93
140 MHz decision-gate revision +0.396   +0.065  +0.492  0.31% / 0.21% 140.5    +0.396         +0.0261     0.75 to 0.93
============================== ======== ======= ======= ============= ======== ============== =========== ============

Setup, hold, IR drop and power are the sign-offs'; the loop, the read
margin, the port arc and the lead come from the own checks, with the fill
grounded in the base and on the sign-off's parasitics in the revisions.

Memory clock leads at the slow corner, by pin, from the own clock check
of the 140 MHz base (parasitics with the fill grounded), against the
layout at 7bdb751:

==================== ========== ==========
memory clock pin     7bdb751 ns 12415d4 ns
==================== ========== ==========
u_branch[0] bank 0   0.872      0.873
u_branch[0] bank 1   0.942      0.810
u_branch[1] bank 0   0.764      0.753
u_branch[1] bank 1   0.918      0.786
u_branch[2] bank 0   0.918      0.785
u_branch[2] bank 1   1.065      0.928
u_branch[3] bank 0   0.945      0.817
u_branch[3] bank 1   1.040      0.917
u_decision[0] port A 0.841      0.839
u_decision[0] port B 0.837      0.829
u_decision[1] port A 0.824      0.833
u_decision[1] port B 0.814      0.812
u_output[0]          0.916      0.914
u_output[1]          0.811      0.807
==================== ========== ==========

The weight and decision-gate revisions give 0.750 to 0.929 ns on their
own sign-off's parasitics. At the typical and fast corners the leads are
0.476 to 0.588 ns and 0.326 to 0.405 ns in the base; the own check judges
the slow corner alone.

The memory read path from ``u_branch[1].u_unit.u_bank[0]``'s A_DOUT[29] is
the worst setup path of the three databases (+0.396 ns); with the fill
grounded the own check gives it +0.383 ns, against +0.413 ns at 7bdb751.
That memory leads its registers by 0.753 ns; the specification estimates
+0.5 ns of read margin at a lead of 0.8 ns. With the fill grounded, the
base's worst setup path is ``u_combine.beyond_far[2]`` to
``u_combine.base_z[249]``, +0.294 ns, and its decision loop +0.306 ns (+0.444
ns before). The worst hold path is ``in_data[100]`` to
``u_branch[1].u_unit.capture[48]`` at the fast corner, +0.064 ns (+0.133 ns
before): there the register's clock arrives 0.148 ns after that of the port
budget's reference register, ``u_branch[2].u_unit.u_regen.w_carry[14]``. The
flow saw +0.14 ns of hold at the route stage; neither difference was traced
further.

In the new layouts 29 output ports, 27 bits of ``out_data``, ``out_valid`` and
one ``scan_out``, leave through delay cells (``sg13g2_dlygate4sd3_1`` or
``sg13g2_dlygate4sd2_1``) that repair made of their port buffers. The slow
view's ``out_valid`` arc is therefore 3.14 ns against 2.58 ns before, 0.914
ns of it in the delay cell, and the worst output setup slack is +0.942 ns
(+0.941 ns in the decision-gate revision) at ``out_data[15]``. Why repair
needed them in this layout was not traced.

The sign-off's comparison of the final netlist with the RTL leaves a few
compare points of ``u_sequencer.hold_total`` to random cycles, as before:
4 of 28,112 in ``signoff_lead_grade``, 5 of 28,115 in
``signoff_lead_grade_metal`` and 4 of 28,214 in
``signoff_lead_grade_eco``.

Failed or unchecked
-------------------

* The 117 MHz databases and the compact derivative were not laid out
  again: they keep the shared price of 0.4 ps a micron, and their leads
  (0.65 to 0.97 ns, 0.83 to 0.99 ns) lie within 0.03 and 0.01 ns of the
  window's top.
* The tree prices Manhattan distance, so a tap routed round a macro comes
  out later than priced; this sets the grade's lowest lead.
* No release run from a clean checkout and no ``signoff run --release``
  ran on these databases.
* The hold path above was not traced beyond its report, nor why repair
  made delay cells of 29 output port buffers.
