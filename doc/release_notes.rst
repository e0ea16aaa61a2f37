Release notes
=============

After release 1.4
-----------------

The databases of release 1.4 and earlier share a sequencer defect: when
the core's ENABLE falls between symbols, a symbol's first column offered
at that moment can be taken, dropped and counted in DROP_COUNT, with
STATUS.DROP set, and the rest of that symbol is then dropped too once
ENABLE is set again. It needs a window of about one core cycle while the
block is being disabled. The seven databases below are laid out again
from the corrected RTL (commit 68ea20b) and are not yet released; the
three of the 140 MHz grade are laid out a second time with their memory
taps priced anew (commit 12415d4).

======================== ============ ============================================
database                 state        whole sign-off
======================== ============ ============================================
117 MHz base             signed off   SIGNOFF PASS, 29 checks (``signoff_enable_base``)
117 MHz weight           signed off   SIGNOFF PASS, 30 checks (``signoff_enable_metal``)
117 MHz decision-gate    signed off   SIGNOFF PASS, 30 checks (``signoff_enable_eco``)
140 MHz base             signed off   SIGNOFF PASS, 29 checks (``signoff_lead_grade``)
140 MHz weight           signed off   SIGNOFF PASS, 30 checks (``signoff_lead_grade_metal``)
140 MHz decision-gate    signed off   SIGNOFF PASS, 30 checks (``signoff_lead_grade_eco``)
compact derivative       signed off   SIGNOFF PASS, 29 checks (``signoff_enable_compact``)
======================== ============ ============================================

Changes since 1.4
~~~~~~~~~~~~~~~~~

* Sequencer. Between symbols ``in_ready`` rises only on the ENABLE value
  that will judge the column it admits, so a first column offered while
  ENABLE falls is either refused or starts a symbol that runs to its end.
  After a fabric reset the core stops taking dropped columns at the 3rd or
  the 4th core edge (one edge sooner than before); test mode stops
  exactly two edges earlier.
* New layouts of all seven databases by the flow, from the corrected RTL;
  the revisions are remade by their scripts on the new bases. The six
  databases of the shared outline have a die of 1,889.76 x 2,649.78 um,
  0.48 um wider than release 1.4's, because the corrected netlist is
  slightly larger and the floorplan rounds the core width up by one site;
  the chip must take the new abstract. The compact derivative keeps its
  outline. Every figure of the layouts is new (README, integration notes).
* Memory clocks of the 140 MHz grade. Its tree prices the wire from a
  memory's tap buffer to the memory's clock pin at 0.14 ps a micron, as
  the grade's routed taps took, against 0.4 ps before, and aims at 0.8 ns.
  The memories now lead their registers by 0.75 to 0.93 ns at the slow
  corner in all three 140 MHz databases, against up to 1.065 ns, within
  0.8 +- 0.2 ns. Their worst setup slack is now the memory read path
  (+0.396 ns, against +0.426 ns), and their hold slack +0.064 ns (against
  +0.133 ns).
* Fill. The two bases and the compact derivative carry decap cells, Activ
  fill, metal fill on Metal1 to TopMetal1 and the kit's no-fill markers,
  and are signed off on their filled GDS; their slow views are timed with
  the fill grounded, their fast views without fill. The four revisions
  carry no fill.
* Hand-off constraints. Each database hands off one SDC per mode and
  corner (``NAME_slow.sdc``, ``NAME_fast.sdc``, ``NAME_shift_slow.sdc``,
  ``NAME_shift_fast.sdc``) in place of the project's two files, which
  sourced the sign-off tool's own Tcl file and stopped in any timer without
  it. The port delays hold that corner's clock insertion delay as numbers.
  The own check ``own_sdc_read`` reads all 28 files in a fresh timer
  without the sign-off installation and requires every data port's worst
  setup and hold slack to equal the project's constraints' within 1 ps.
* Documents. The interface description gives STATUS's reset value (0x2),
  the clamping of the whole written word, the bits outside the fields, the
  snapshot lag in core and fabric cycles, the counts while and after each
  reset, and the shortest ENABLE low time for new settings; the
  specification says what the reset minimum covers and which symbols
  count as unfinished.

Main figures
~~~~~~~~~~~~

Every figure below is from the whole sign-offs and the own checks on the
layouts of commit 7bdb751 (``signoff_enable_*``, ``own_enable_*``) for the
117 MHz databases and the compact derivative, and of commit 12415d4
(``signoff_lead_*``, ``own_lead_*``) for the 140 MHz ones; the README
gives the full tables.

======================================== ============== ============== ============== ==============
figure, 117 MHz                          base           weight         decision gate  compact
======================================== ============== ============== ============== ==============
die                                      5,007,448 um2  5,007,448 um2  5,007,448 um2  4,383,677 um2 
utilization                              52.39%         52.39%         52.45%         59.90%        
setup slack, slow corner                 +0.808 ns      +0.808 ns      +0.806 ns      +1.012 ns     
hold slack                               +0.126 ns      +0.125 ns      +0.127 ns      +0.129 ns     
decision loop slack, slow corner         +0.818 ns      +0.951 ns      +0.948 ns      +1.186 ns     
static drop VDD / VSS                    0.22% / 0.16%  0.18% / 0.16%  0.18% / 0.16%  0.22% / 0.11% 
power on the workload (estimate)         117.8 mW       117.7 mW       117.9 mW       118.3 mW      
memory read margin, slow corner          +1.662 ns      +1.681 ns      +1.681 ns      +1.854 ns     
memory clock lead, slow corner           0.65 to 0.97   0.65 to 0.95   0.65 to 0.95   0.83 to 0.99
======================================== ============== ============== ============== ==============

======================================== ============== ============== ==============
figure, 140 MHz                          base           weight         decision gate
======================================== ============== ============== ==============
die                                      5,007,448 um2  5,007,448 um2  5,007,448 um2 
utilization                              52.66%         52.66%         52.73%
setup slack, slow corner                 +0.396 ns      +0.396 ns      +0.396 ns
hold slack                               +0.064 ns      +0.064 ns      +0.065 ns
decision loop slack, slow corner         +0.306 ns      +0.510 ns      +0.492 ns
static drop VDD / VSS                    0.24% / 0.20%  0.31% / 0.21%  0.31% / 0.21%
power on the workload (estimate)         140.4 mW       140.3 mW       140.5 mW
memory read margin, slow corner          +0.383 ns      +0.396 ns      +0.396 ns
memory clock lead, slow corner           0.75 to 0.93   0.75 to 0.93   0.75 to 0.93
======================================== ============== ============== ==============

Open items
~~~~~~~~~~

* No release run from a clean checkout and no ``signoff run --release``
  has been made on these databases.
* The four revisions carry no fill.

Known weaknesses
~~~~~~~~~~~~~~~~

* the four revisions carry no fill and are below the kit's minimum density
  on Activ and Metal1 to TopMetal1, as the bases are without it (on the
  release 1.4 base: Metal5 12.9% and TopMetal1 5.8% against 35% and 25%);
  the sign-off's DRC does not check density;
* fill costs the 117 MHz base 0.083 ns of setup, the 140 MHz base
  0.102 ns and the compact derivative 0.057 ns; with fill the 140 MHz
  base's worst path is ``u_combine.beyond_far[2]`` to
  ``u_combine.base_z[249]`` (+0.294 ns), without it the memory read path
  of ``u_branch[1]`` bank 0 (+0.396 ns);
* the 140 MHz databases' hold slack is +0.064 ns, at the fast corner from
  ``in_data[100]`` to ``u_branch[1].u_unit.capture[48]``, against
  +0.133 ns in their layouts at 7bdb751: at that corner the register's
  clock arrives 0.148 ns after that of the port budget's reference
  register, ``u_branch[2].u_unit.u_regen.w_carry[14]``; the flow's own
  repair saw +0.14 ns at the route stage, and neither difference was
  traced further;
* in the 140 MHz databases 29 output ports (27 bits of ``out_data``,
  ``out_valid`` and one ``scan_out``) leave through delay cells that
  repair made of their port buffers, so the slow view's ``out_valid`` arc
  is 3.14 ns against 2.58 ns in the layouts at 7bdb751, and the worst
  output setup slack is +0.942 ns (+0.941 ns in the decision-gate
  revision, ``out_data[15]``, slow corner); why repair needed them in the
  new layout was not traced;
* the static drop on VDD differs between databases without a found cause:
  the filled 117 MHz base has 0.22% / 0.16% against 0.18% / 0.16% in its
  unfilled revisions, and the 140 MHz revisions 0.31% / 0.21% against
  their base's 0.24% / 0.20%; every figure stays far below 3%;
* the six databases of the shared outline are 0.48 um wider than release
  1.4's (1,889.76 against 1,889.28 um), since the corrected netlist is
  slightly larger and the floorplan rounds the core width up by one site,
  so a chip that placed a release 1.4 database must take the new abstract;
* the tree prices a memory tap by its Manhattan distance to the
  memory's clock pin, so a tap whose wire runs round a macro comes out
  later than priced (in the 140 MHz base, ``u_branch[1]`` bank 0 has
  1,154 um of wire for 455 um of distance and the lowest lead, 0.753 ns),
  and it taps whole buffer stages, so a lead lies between the aim and one
  step above it; the 117 MHz databases and the compact derivative keep the
  shared price of 0.4 ps a micron, about three times what the grade's
  routed taps took, and their highest leads, 0.97 and 0.99 ns, lie within
  0.03 and 0.01 ns of the window's top;
* the worst clock slew, 0.429 ns at a bank's clock pin in the 140 MHz
  base at the slow corner, is judged only against the kit's Liberty
  limit; the constraints set no clock slew limit;
* the weight revisions take only spares whose output pin no other net's
  Metal2 wire covers, so the new register's flop lies 145.6 um
  (117 MHz) and 168.8 um (140 MHz) from its logic and the
  saturation multiplexer 179.9 um and 94.4 um;
* a weight rewire that does not route stops the layout stage: taking
  another cluster or rebuilding a cone from spare gates beside a reachable
  pin is not written;
* the cone matcher of the decision-gate ECO matches nets on random
  patterns; a false match is caught only by the equivalence proof of the
  routed netlist, which stops the build;
* the decision-gate revisions' third copy of the threshold sits on clock
  leaves 593 to 809 um (117 MHz) and 598 to 684 um (140 MHz) from its
  logic (their layout logs); the revisions use no spare cell;
* ``own_spares`` asks an always-on tree's leaves to reach a spare flop
  only within 230 um of always-on registers; the reset tree's limits are
  reported by the layout flow and not by a check of their own;
* two clock-gate mutants survive in every database (a gate held open
  changes only power, and the testbench may not look inside the block);
* the channels between bank rows are 200 um, not the 70 um of the first
  plan, since global routing failed at 100 um;
* the IR figures assume chip TopMetal2 straps every 150 um from each
  die's bottom edge, as the integration notes state;
* the hand-off views are timed from the router's extraction for the
  revisions, which held about 8% more wire capacitance than the sign-off's
  on the median net of release 1.4's layouts, so those views are slightly
  pessimistic; the timing views leave out path exceptions with -through or
  -to, so they are tighter than the block; only the slow view's
  ``out_valid`` comparison is a make target;
* the global route of every database exceeds the router's derated
  capacity on some gcell edges (1,518 in the 117 MHz base,
  1,721 in the compact derivative), at the mouths of the
  channels into the gap between the banks; every edge has free tracks and
  detailed routing is clean, but a later ECO there has less room;
* the synthesized bases have 51,211 (117 MHz) and 51,641
  (140 MHz) cells, 1.6 times the statement of work's estimate of 32,000;
  the specification's cell plan gives the reasons by unit;
* the combiner and the slicer each hold a copy of the same block of RTL,
  left as two copies since the RTL freeze.

Release 1.4
-----------

Release 1.4 is commit 03dc468. It differs from commit b8d2829, on which
the release run was made, only in documents and run records. It adds the compact derivative, with its hand-off views, to the
six databases of release 1.3, and re-issues the SPEF and Liberty views of
those six. The six 1.3 databases are unchanged: make still builds them to
the same DEFs and netlists, whose SHA-256 ``release_run_1p4`` compared
with ``release_run_1p3``'s.

======================== ============ ============================================
database                 state        whole sign-off
======================== ============ ============================================
117 MHz base             signed off   SIGNOFF PASS, 29 checks (``release_run_1p4``);
                                      ``--release`` PASS (30)
117 MHz weight           signed off   SIGNOFF PASS, 30 checks (``release_run_1p4``);
                                      ``--release`` PASS (31)
117 MHz decision gate    signed off   SIGNOFF PASS, 30 checks (``release_run_1p4``);
                                      ``--release`` PASS (31)
140 MHz base             signed off   SIGNOFF PASS, 29 checks (``release_run_1p4``);
                                      ``--release`` PASS (30)
140 MHz weight           signed off   SIGNOFF PASS, 30 checks (``release_run_1p4``);
                                      ``--release`` PASS (31)
140 MHz decision gate    signed off   SIGNOFF PASS, 30 checks (``release_run_1p4``);
                                      ``--release`` PASS (31)
compact derivative       signed off   SIGNOFF PASS, 29 checks (``release_run_1p4``);
                                      ``--release`` PASS (30)
======================== ============ ============================================

Changes since 1.3
~~~~~~~~~~~~~~~~~

* Compact derivative (ID 0x1C1C0102). The frozen RTL with the weight and
  decision-gate patches, synthesized at 117 MHz and laid out as a new
  database on an outline of its own: die 1,767.84 x 2,479.68 um
  (4,383,677 um2, 12.4% below the base's 5,006,176 um2), 59.92%
  utilization against the base's 52.37%. Its RTL is the frozen RTL
  with the two patches that the 117 MHz decision-gate revision carries,
  so its function and ID are that revision's, with no ECO stacked on it.
  Ports, pin edges, order and layers, memories, spares (87 clusters), scan
  (8 chains, 8,396 flops) and the 117 MHz targets are the base's. The
  outline sums the patched netlist's cells, scan growth, 9.6% for the
  trees and repair and 16,348 um2 of spares over 0.60; the bands, gap
  (189.28 um), channels (200 um) and central band (1,299.20 um) are
  derived from it by the floorplan script. Its branch 3 root clock gate
  moves onto the clock port's net, as on the 140 MHz grade.
* Hand-off views of all seven databases. Each corner's SPEF carries the
  capacitance as the sign-off scales it (1.12 slow, 0.88 fast) with the
  LEF's via resistances, and each Liberty view is timed from that SPEF.
  The 1.3 views had been timed without any wire, since the extraction was
  never read back into the timer; ``out_valid`` at the slow corner reads
  3.058 ns in the 117 MHz base's 1.4 view against 1.705 ns in 1.3. A chip
  that took the 1.3 views must time the block again. The own check
  ``own_port_arc`` holds each slow view's ``out_valid`` arc within 0.05 ns
  of the sign-off's timing (all seven within 0.024 ns).
* Own checks. ``make own_compact``; the abstract comparison holds a
  derivative to its own outline and to the base's pin names, edges, order
  and layers; ``own_port_arc`` joins every database's list. CI adds the
  derivative's bench, placement checks, placed-netlist equivalence, early
  sign-off and floorplan check.
* README. The size row states what the sign-off applies: logic cells,
  buffers and ties aside, at most 1.5 times the lock's 64,000.

Main figures
~~~~~~~~~~~~

Every figure below is from ``release_run_1p4``, which rebuilt the seven
databases from a clean checkout of b8d2829; the view row is from its
``own_port_arc`` in each database's own checks.

======================================== ============== ============== ============== ==============
figure, 117 MHz                          base           weight         decision gate  compact
======================================== ============== ============== ============== ==============
ID                                       0x1C1C0100     0x1C1C0101     0x1C1C0102     0x1C1C0102
die                                      5,006,176 um2  5,006,176 um2  5,006,176 um2  4,383,677 um2
utilization                              52.37%         52.37%         52.44%         59.92%
setup slack, slow corner                 +0.892 ns      +0.892 ns      +0.892 ns      +1.151 ns
hold slack                               +0.125 ns      +0.125 ns      +0.125 ns      +0.119 ns
decision loop slack, slow corner         +1.053 ns      +1.053 ns      +1.051 ns      +1.209 ns
symbol time                              17,316 cycles  17,316 cycles  17,316 cycles  17,316 cycles
static drop VDD / VSS                    0.20% / 0.16%  0.21% / 0.16%  0.21% / 0.16%  0.12% / 0.11%
power on the workload (estimate)         117.7 mW       117.8 mW       117.9 mW       117.4 mW
idle share of cell power (estimate)      3.4%           3.4%           3.6%           3.7%
memory clock lead, slow corner           0.75 to 0.94   0.75 to 0.94   0.75 to 0.95   0.82 to 0.96
                                         ns             ns             ns             ns
memory read margin, slow corner          +1.807 ns      +1.807 ns      +1.807 ns      +1.841 ns
slow view's ``out_valid`` arc against    +0.0234 ns     +0.0234 ns     +0.0236 ns     +0.0203 ns
the sign-off's
======================================== ============== ============== ============== ==============

======================================== ============== ============== ==============
figure, 140 MHz                          base           weight         decision gate
======================================== ============== ============== ==============
ID                                       0x1C1C0100     0x1C1C0101     0x1C1C0102
die                                      5,006,176 um2  5,006,176 um2  5,006,176 um2
utilization                              52.61%         52.61%         52.68%
setup slack, slow corner                 +0.223 ns      +0.223 ns      +0.223 ns
hold slack                               +0.112 ns      +0.112 ns      +0.113 ns
decision loop slack, slow corner         +0.479 ns      +0.479 ns      +0.477 ns
symbol time                              17,316 cycles  17,316 cycles  17,316 cycles
static drop VDD / VSS                    0.24% / 0.20%  0.24% / 0.20%  0.24% / 0.20%
power on the workload (estimate)         140.8 mW       140.9 mW       141.1 mW
idle share of cell power (estimate)      3.4%           3.4%           3.5%
memory clock lead, slow corner           0.62 to 0.91   0.62 to 0.91   0.62 to 0.91
                                         ns             ns             ns
memory read margin, slow corner          +0.223 ns      +0.223 ns      +0.223 ns
slow view's ``out_valid`` arc against    +0.0045 ns     +0.0045 ns     +0.0042 ns
the sign-off's
======================================== ============== ============== ==============

The six databases of release 1.3 have the DEFs and netlists of
``release_run_1p3``, and the compact derivative the ones that
``signoff_compact`` judged, byte for byte.

Open items
~~~~~~~~~~

None: the seven whole sign-offs of the release run pass, every own check
passes, and ``signoff run --release`` passed on the seven configurations
after the release run's sign-offs, in the workspace on the same files
(30 checks for both bases and the derivative, 31 for each revision). The
project keeps no pending list.

Known weaknesses
~~~~~~~~~~~~~~~~

* The block carries no metal fill and is below the kit's minimum density
  on Activ and Metal1 to TopMetal1 (Metal5 12.9% and TopMetal1 5.8%
  against 35% and 25%, from the kit's density deck run alone on the final
  GDS of the 117 MHz base and the 140 MHz base; 13.7% and 5.8% in the
  compact derivative), so the chip's fill must enter the outline; the
  sign-off's DRC does not check density.
* The 140 MHz grade's memory read margin is +0.223 ns in all three of its
  databases, since one bank's clock leads its registers by 0.623 ns, near
  the short end of 0.8 +- 0.2 ns; its tree aims the memory clocks at
  0.7 ns because its routed leads came out 0.1 to 0.25 ns above the tree's
  own estimate, and the tree taps whole buffer stages, so a lead moves in
  steps of 0.1 to 0.2 ns.
* One root clock gate of the 140 MHz grade (``u_gate_branch[3]``) hangs on
  the clock port's own net, since the tree above it had no room left.
* The 140 MHz grade's worst clock slew, 0.441 ns at a bank's clock pin at
  the slow corner, is judged only against the kit's Liberty limit; the
  constraints set no clock slew limit.
* Spare clusters lie about 190 um apart, so the 117 MHz weight revision's
  flop is 110 um and its saturation multiplexer 140 um from their logic
  (66 um and 158 um at 140 MHz), and the 117 MHz flop's reset leaf is at
  the fanout limit of 8.
* A weight rewire that does not route stops the layout stage: taking
  another cluster or rebuilding a cone from spare gates beside a reachable
  pin is not written, since both grades routed at the first attempt.
* ``own_spares`` asks an always-on tree's leaves to reach a spare flop
  only within 230 um of always-on registers; the reset tree's limits are
  reported by the layout flow and not by a check of their own.
* The decision-gate revisions keep three scan links that balance the
  chains (686, 886 and 1,054 um at 117 MHz; 521, 837 and 1,056 um at
  140 MHz), and the threshold's third copy sits on clock leaves 510 to
  688 um (553 to 656 um) from its logic; they use no spare cell.
* Two clock-gate mutants survive in every database (a gate held open
  changes only power, and the testbench may not look inside the block).
* The channels between bank rows are 200 um, not the 70 um of the first
  plan, since global routing failed at 100 um.
* The IR figures assume chip TopMetal2 straps every 150 um from each
  die's bottom edge, as the integration notes state.
* The router's extraction, from which the hand-off views are written,
  holds about 8% more wire capacitance than the sign-off's on the median
  net (2.7% in total), so the views are slightly pessimistic (the slow
  ``out_valid`` arcs lie 0.004 to 0.024 ns above the sign-off's), and the
  timing views leave out path exceptions with -through or -to, so they
  are tighter than the block; only the slow view's comparison is a make
  target, and the fast views were compared once (``port_arc_fast_1p4``,
  within 0.007 ns).
* The compact derivative's global route exceeds the router's derated
  capacity on 1,858 edges, against 1,341 in the base, at the mouths of the
  channels into the gap between the banks; every edge has free tracks and
  detailed routing is clean, but a later ECO there has less room.
* The compact derivative's branch 3 root clock gate hangs on the clock
  port's own net, as on the 140 MHz grade, because the tree above it had
  no room left.
* The synthesized bases have 51,240 (117 MHz) and 51,598 (140 MHz) cells,
  1.6 times the statement of work's estimate of 32,000; the
  specification's cell plan gives the reasons by unit.
* The combiner and the slicer each hold a copy of the same block of RTL,
  left as two copies since the RTL freeze.

Release 1.3
-----------

Release 1.3 is commit 530d1b0. It differs from commit 5813cb4, on which
the release run was made, only in documents and run records. It adds the
140 MHz grade's weight and decision-gate revisions, made from the base's
patches on the routed grade of release 1.2, to the four databases of
release 1.2, which are unchanged: make still builds them to the same DEFs
and netlists from the frozen RTL, and each of the six has its hand-off
views in a folder of its own.

======================== ============ ============================================
database                 state        whole sign-off
======================== ============ ============================================
117 MHz base             signed off   SIGNOFF PASS, 29 checks (``release_run_1p3``);
                                      ``--release`` PASS (30)
117 MHz weight           signed off   SIGNOFF PASS, 30 checks (``release_run_1p3``);
                                      ``--release`` PASS (31)
117 MHz decision gate    signed off   SIGNOFF PASS, 30 checks (``release_run_1p3``);
                                      ``--release`` PASS (31)
140 MHz base             signed off   SIGNOFF PASS, 29 checks (``release_run_1p3``);
                                      ``--release`` PASS (30)
140 MHz weight           signed off   SIGNOFF PASS, 30 checks (``release_run_1p3``);
                                      ``--release`` PASS (31)
140 MHz decision gate    signed off   SIGNOFF PASS, 30 checks (``release_run_1p3``);
                                      ``--release`` PASS (31)
======================== ============ ============================================

Changes since 1.2
~~~~~~~~~~~~~~~~~

* 140 MHz weight revision (ID 0x1C1C0101), metal only, on the routed
  grade. The same patch as the base's: the weight's next lower bit is
  registered in a spare flop (``spare_83_flop``, 65.9 um from its logic,
  renamed ``u_output_unit.divisor[11][7]``), each of the eight inverters
  into ``word[31:24]`` moves one divisor bit down, and the saturation term
  and read data bit 0 (the ID) take one spare multiplexer each (158.0 um
  and 107.5 um from their logic).
  No cell is added, removed, moved or resized; 22 pins of 14 cells are
  rewired, on Metal1, Metal2, Metal3, Via1 and Via2 only, so five masks
  change against the grade and Via3 to TopMetal1 stay. The saturation
  term lost 0.64 ns of its +5.53 ns; every rewired pin keeps more than
  +4.8 ns of setup.
* 140 MHz decision-gate revision (ID 0x1C1C0102), a functional ECO on the
  routed weight revision: DECISION_GATE becomes a working register, as in
  the base's revision. 242 instances change against the weight revision
  (214 added: 33 registers, 138 patch gates, 43 repair cells; 28 removed
  gates left without loads, one of them a repair buffer; none moved), of
  the limit of 300. The clock tree is frozen; the new registers take free
  places on existing leaves and scan chains. Its patch adds the gate's
  registers to the copy's 140 MHz constraints, so that the qualified
  crossing covers them.
* Flow. The grade's core is read from the base's floorplan DEF; the weight
  script follows the saturation term through repair buffers; each
  revision's layout stage writes the frozen table of its sign-off, and the
  build fails when it differs from the committed one; the revisions of
  both grades are built from one make template each. None of this changed
  a released database.
* Own checks. ``make own_grade_metal`` and ``make own_grade_eco`` add the
  changes checks, the slack before and after through every rewired pin,
  and the abstract comparison with the base's. CI adds the bench of the
  grade's decision-gate copy at 7.142 ns.

Main figures
~~~~~~~~~~~~

Every figure below is from ``release_run_1p3``, which rebuilt the six
databases from a clean checkout of 5813cb4.

============================================ ============== ============== ============== ============== ============== ==============
figure                                       117 MHz base   117 MHz weight 117 MHz gate   140 MHz base   140 MHz weight 140 MHz gate
============================================ ============== ============== ============== ============== ============== ==============
clock                                        117 MHz        117 MHz        117 MHz        140 MHz        140 MHz        140 MHz
ID                                           0x1C1C0100     0x1C1C0101     0x1C1C0102     0x1C1C0100     0x1C1C0101     0x1C1C0102
setup slack, slow corner                     +0.892 ns      +0.892 ns      +0.892 ns      +0.223 ns      +0.223 ns      +0.223 ns
hold slack                                   +0.125 ns      +0.125 ns      +0.125 ns      +0.112 ns      +0.112 ns      +0.113 ns
decision loop slack, slow corner             +1.053 ns      +1.053 ns      +1.051 ns      +0.479 ns      +0.479 ns      +0.477 ns
symbol time                                  17,316 cycles  17,316 cycles  17,316 cycles  17,316 cycles  17,316 cycles  17,316 cycles
utilization                                  52.37%         52.37%         52.44%         52.61%         52.61%         52.68%
static drop VDD / VSS                        0.20% / 0.16%  0.21% / 0.16%  0.21% / 0.16%  0.24% / 0.20%  0.24% / 0.20%  0.24% / 0.20%
power on the workload (estimate)             117.7 mW       117.8 mW       117.9 mW       140.8 mW       140.9 mW       141.1 mW
idle share of cell power (estimate)          3.4%           3.4%           3.6%           3.4%           3.4%           3.5%
memory clock lead, slow corner               0.75 to 0.94   0.75 to 0.94   0.75 to 0.95   0.62 to 0.91   0.62 to 0.91   0.62 to 0.91
                                             ns             ns             ns             ns             ns             ns
memory read margin, slow corner              +1.807 ns      +1.807 ns      +1.807 ns      +0.223 ns      +0.223 ns      +0.223 ns
============================================ ============== ============== ============== ============== ============== ==============

The die is 5,006,176 um2 in all six. The four databases of release 1.2
have the DEFs and netlists of ``release_run_1p2``, and the two new ones
those that ``signoff_grade_metal`` and ``signoff_grade_eco`` judged, byte
for byte.

Open items
~~~~~~~~~~

None: the six whole sign-offs of the release run pass, every own check
passes, and ``signoff run --release`` passed on the six configurations
(30, 31, 31, 30, 31 and 31 checks). The project keeps no pending list.

Known weaknesses
~~~~~~~~~~~~~~~~

* The block carries no metal fill and is below the kit's minimum density
  on Activ and Metal1 to TopMetal1 (Metal5 12.9% and TopMetal1 5.8%
  against 35% and 25%, from the kit's density deck run alone on the final
  GDS of the 117 MHz base and the 140 MHz base), so the chip's fill must
  enter the outline; the sign-off's DRC does not check density.
* The 140 MHz grade's memory read margin is +0.223 ns in all three of its
  databases, since one bank's clock leads its registers by 0.623 ns, near
  the short end of 0.8 +- 0.2 ns; its tree aims the memory clocks at
  0.7 ns because its routed leads came out 0.1 to 0.25 ns above the tree's
  own estimate, and the tree taps whole buffer stages, so a lead moves in
  steps of 0.1 to 0.2 ns.
* One root clock gate of the 140 MHz grade (``u_gate_branch[3]``) hangs on
  the clock port's own net, since the tree above it had no room left.
* The 140 MHz grade's worst clock slew, 0.441 ns at a bank's clock pin at
  the slow corner, is judged only against the kit's Liberty limit; the
  constraints set no clock slew limit.
* Spare clusters lie about 190 um apart, so the 117 MHz weight revision's
  flop is 110 um and its saturation multiplexer 140 um from their logic
  (66 um and 158 um at 140 MHz), and the 117 MHz flop's reset leaf is at
  the fanout limit of 8.
* A weight rewire that does not route stops the layout stage: taking
  another cluster or rebuilding a cone from spare gates beside a reachable
  pin is not written, since both grades routed at the first attempt.
* ``own_spares`` asks an always-on tree's leaves to reach a spare flop
  only within 230 um of always-on registers; the reset tree's limits are
  reported by the layout flow and not by a check of their own.
* The decision-gate revisions keep three scan links that balance the
  chains (686, 886 and 1,054 um at 117 MHz; 521, 837 and 1,056 um at
  140 MHz), and the threshold's third copy sits on clock leaves 510 to
  688 um (553 to 656 um) from its logic; they use no spare cell.
* Two clock-gate mutants survive in every database (a gate held open
  changes only power, and the testbench may not look inside the block).
* The channels between bank rows are 200 um, not the 70 um of the first
  plan, since global routing failed at 100 um.
* The IR figure assumes chip TopMetal2 straps every 150 um, as the
  integration notes state.
* The hand-off SPEFs use the kit's nominal extraction rules at both
  corners, and the timing views leave out path exceptions with -through
  or -to, so they are tighter than the block.
* The synthesized bases have 51,240 (117 MHz) and 51,598 (140 MHz) cells,
  1.6 times the statement of work's estimate of 32,000; the
  specification's cell plan gives the reasons by unit.
* The combiner and the slicer each hold a copy of the same block of RTL,
  left as two copies since the RTL freeze.

Release 1.2
-----------

Release 1.2 is commit 6a97b1b. It differs from commit
b8785ee, on which the release run was made, only in documents and run
records. It adds
a 140 MHz grade of the base to the three databases of release 1.1, which
are unchanged: make still builds them to the same DEFs from the frozen RTL,
and each has its hand-off views in a folder of its own.

================= ============ ============================================
database          state        whole sign-off
================= ============ ============================================
base              signed off   SIGNOFF PASS, 29 checks (``release_run_1p2``);
                               ``--release`` PASS (30)
weight            signed off   SIGNOFF PASS, 30 checks (``release_run_1p2``);
                               ``--release`` PASS (31)
decision gate     signed off   SIGNOFF PASS, 30 checks (``release_run_1p2``);
                               ``--release`` PASS (31)
140 MHz grade     signed off   SIGNOFF PASS, 29 checks (``release_run_1p2``);
                               ``--release`` PASS (30)
================= ============ ============================================

Changes since 1.1
~~~~~~~~~~~~~~~~~

* 140 MHz grade. The frozen RTL (09440ab) is synthesized against the
  grade's constraints (core_clk at 7.142 ns, 0.2143 ns setup uncertainty,
  port budgets in nanoseconds as in the base) and laid out on the base's
  core, macro places, pins and supply grid. Its ID, registers, memories
  and function are the base's.
* Synthesis. At the grade's period synthesis builds the combiner's table
  path in 27 gates after the register, against 43 in the base's netlist,
  for 1,044 um2 more area; the path has +0.472 ns at sign-off. No RTL was
  regrouped.
* Placement and repair are the base's, with the same margins. The cells
  grow by 11,606 um2 (1.1%) over the base's, to 52.61% utilization, below
  the ceiling of 52.9% that keeps room for the decision-gate ECO.
* Tree. A root clock gate with no room on the tree above it moves onto the
  clock port's net, and the tree aims the memory clocks 0.7 ns ahead of
  their registers, since the grade's routed leads came out 0.1 to 0.25 ns
  above the tree's estimate. The skew bound is the base's 0.15 ns.
* Constraints. The crossings are bounded at 6.8 ns, below the shorter
  period; the bound on scan_en between the domains stays at the base's
  8.0 ns, which keeps its buffer tree at the base's size.
* Own checks. ``make own_grade`` adds a utilization ceiling, the
  memories' read and hold margins and the worst clock slew to the clock
  check, and a comparison of the grade's abstract with the base's. CI adds
  the grade's bench at 7.142 ns, its placement checks, its early sign-off
  and its floorplan check.
* The block's density was measured once with the kit's deck: without fill
  it is below the kit's minimum on Activ and Metal1 to TopMetal1.

Main figures
~~~~~~~~~~~~

Every figure below is from ``release_run_1p2``, which rebuilt the four
databases from a clean checkout of b8785ee and repeated the recorded
sign-offs exactly; the final DEFs of the three 1.1 databases are those of
release 1.1.

============================================ ============== ============== ============== ==============
figure                                       base           weight         decision gate  140 MHz grade
============================================ ============== ============== ============== ==============
clock                                        117 MHz        117 MHz        117 MHz        140 MHz
setup slack, slow corner                     +0.892 ns      +0.892 ns      +0.892 ns      +0.223 ns
hold slack                                   +0.125 ns      +0.125 ns      +0.125 ns      +0.112 ns
decision loop slack, slow corner             +1.053 ns      +1.053 ns      +1.051 ns      +0.479 ns
symbol time                                  17,316 cycles  17,316 cycles  17,316 cycles  17,316 cycles
die                                          5,006,176 um2  5,006,176 um2  5,006,176 um2  5,006,176 um2
utilization                                  52.37%         52.37%         52.44%         52.61%
static drop VDD / VSS                        0.20% / 0.16%  0.21% / 0.16%  0.21% / 0.16%  0.24% / 0.20%
power on the workload (estimate)             117.7 mW       117.8 mW       117.9 mW       140.8 mW
idle share of cell power (estimate)          3.4%           3.4%           3.6%           3.4%
memory clock lead, slow corner               0.75 to 0.94   0.75 to 0.94   0.75 to 0.95   0.62 to 0.91
                                             ns             ns             ns             ns
============================================ ============== ============== ============== ==============

Open items
~~~~~~~~~~

None: the four whole sign-offs pass, every own check passes, and
``signoff run --release`` passed on the four configurations (30, 31, 31 and 30 checks). The project keeps no pending
list.

Known weaknesses
~~~~~~~~~~~~~~~~

* The block carries no metal fill, and the kit's density deck finds every
  layer but GatPoly below its minimum in the base and the grade (Metal5
  12.9%, TopMetal1 5.8%), so the chip's fill must enter the outline. The
  sign-off's DRC does not check density.
* The grade's memory read margin is +0.223 ns, since one bank's clock leads
  its registers by 0.623 ns, near the short end of 0.8 +- 0.2 ns. The
  grade's tree aims the memory clocks at 0.7 ns because its routed leads
  came out 0.1 to 0.25 ns above the tree's own estimate; the tree taps
  whole buffer stages, so a lead moves in steps of 0.1 to 0.2 ns.
* One root clock gate of the grade (``u_gate_branch[3]``) hangs on the
  clock port's own net, since the tree above it had no room left.
* The grade's worst clock slew, 0.441 ns at a bank's clock pin at the slow
  corner, is judged only against the kit's Liberty limit; the constraints
  set no clock slew limit.
* The weight and decision-gate revisions exist for the base only. The grade
  stays below 52.9% so that the decision-gate ECO would fit on it.
* Spare clusters lie about 190 um apart, so the weight revision's flop is
  110 um and its saturation multiplexer 140 um from their logic; the
  flop's reset leaf is at the fanout limit of 8.
* The frozen tables of the weight and decision-gate revisions name the used
  spare flop by its cluster number and the removed gates by the base's
  synthesis; both must be renewed whenever the base is laid out or
  synthesized again.
* ``own_spares`` asks an always-on tree's leaves to reach a spare flop
  only within 230 um of always-on registers. The reset tree's limits are
  reported by the layout flow and not by a check of their own.
* Of the decision-gate revision: three scan links of 686, 886 and 1,054 um
  that balance the chains, and the threshold's third copy on clock leaves
  510 to 688 um from its logic; it uses no spare cell.
* Two clock-gate mutants survive in every database: a root gate held open
  changes only power, and the testbench may not look inside the block.
* The channels between bank rows are 200 um wide, since global routing
  failed at 100 um.
* The IR figure assumes the chip's TopMetal2 straps every 150 um, as the
  integration notes state.
* The hand-off SPEFs use the kit's nominal extraction rules at both
  corners, and the timing views leave out path exceptions with -through or
  -to, so they are tighter than the block.
* The synthesized base has 51,240 cells and the grade 51,598, 1.6 times the
  statement of work's estimate of 32,000; the specification's cell plan
  gives the reasons by unit.
* The combiner and the slicer each hold a copy of the same block of RTL,
  left as two copies since the RTL freeze.

Release 1.1
-----------

Release 1.1 is commit 42382af. It differs from commit 26d9d95, on
which the release run was made, only in documents and run records. It
delivers Bazarduzu-ICIC as a hard block in IHP SG13G2 in three stacked
databases, each with its GDS, abstract LEF, Liberty views at the slow and
fast corners, SPEF, netlist without fill and the constraints of both modes
(``make handoff``, one folder each).

================= ============ ============================================
database          state        whole sign-off
================= ============ ============================================
base              signed off   SIGNOFF PASS, 29 checks (``release_run_1p1``);
                               ``--release`` PASS
weight            signed off   SIGNOFF PASS, 30 checks (``release_run_1p1``);
                               ``--release`` PASS
decision gate     signed off   SIGNOFF PASS, 30 checks (``release_run_1p1``);
                               ``--release`` PASS
================= ============ ============================================

Changes since 1.0
~~~~~~~~~~~~~~~~~

* Spares. The base is laid out again from the frozen RTL with 106
  clusters of 14 spare cells (1,484 cells, 20,387 um2) on a grid of about
  188 um: two inverters, a buffer, a hold delay cell, NAND2, NOR2, A21OI,
  O21AI, MUX2, XOR2, a scan flop with reset and three tie cells. Every row
  site lies within 206 um of a spare of each kind. Clock leaves hold at
  most 7 sinks, so each keeps a place for a new flop under the fanout
  limit of 8.
* Reset. The synchronized core reset reaches its registers through a
  planned buffer tree of 5 levels in place of repair's chains: the latest
  pin at 2.77 ns in place of 5.88 ns, recovery slack +4.57 ns at the slow
  corner in place of +1.77 ns.
* Weight revision (ID 0x1C1C0101). The weight field of the output word is
  W / 128, saturated at 255, in place of W / 256. It is a metal-only
  change on the routed base: a spare flop, two spare multiplexers and the
  rewired inverters of the weight field, on Metal1, Metal2, Metal3, Via1
  and Via2 alone; no cell added, removed, moved or resized.
* Decision-gate revision (ID 0x1C1C0102). The functional ECO of 1.0 is
  renewed on the weight-patched RTL and made on the routed weight
  revision: 200 instances added, 28 gates removed, none moved (228 of the
  300 allowed).
* The run records give the worst path of each group for the base, and
  the integration notes cover the three databases.

Main figures
~~~~~~~~~~~~

Every figure below is from ``release_run_1p1``, which rebuilt the three
databases from a clean checkout of 26d9d95 and repeated the recorded
sign-offs exactly.

============================================ ============== ============== ==============
figure                                       base           weight         decision gate
============================================ ============== ============== ==============
setup slack, slow corner, 117 MHz            +0.892 ns      +0.892 ns      +0.892 ns
hold slack                                   +0.125 ns      +0.125 ns      +0.125 ns
decision loop slack, slow corner             +1.053 ns      +1.053 ns      +1.051 ns
symbol time                                  17,316 cycles  17,316 cycles  17,316 cycles
die                                          5,006,176 um2  5,006,176 um2  5,006,176 um2
utilization                                  52.37%         52.37%         52.44%
static drop VDD / VSS                        0.20% / 0.16%  0.21% / 0.16%  0.21% / 0.16%
power on the workload (estimate)             117.7 mW       117.8 mW       117.9 mW
idle share of cell power (estimate)          3.4%           3.4%           3.6%
spare cells                                  1,484          3 used         none used
instances changed                            --             0              228 of 300
masks changed against the base               --             5              all, new cells
============================================ ============== ============== ==============

Open items
~~~~~~~~~~

None: the three whole sign-offs pass, every own check passes, and
``signoff run --release`` passed on the three configurations (29, 30 and 30 checks). The project keeps no pending
list.

Known weaknesses
~~~~~~~~~~~~~~~~

* Spare clusters lie about 190 um apart, so the weight revision's flop is
  110 um and its saturation multiplexer 140 um from their logic; the
  flop's reset leaf is at the fanout limit of 8.
* The frozen table of the weight revision names the used spare flop by
  its cluster number in the base's placement (``spare_55_flop``), and the
  decision-gate table names the 28 removed gates by the base's synthesis;
  both lists must be renewed whenever the base is laid out or synthesized
  again.
* The memory clock leads reach down to 0.748 ns, inside the 0.8 +- 0.2 ns
  window with 0.148 ns to spare.
* ``own_spares`` asks an always-on tree's leaves to reach a spare flop
  only within 230 um of always-on registers, and always-on leaves lie
  only in the central band.
* The reset tree's limits (at most 8 loads on a net, 7 reset pins on a
  leaf) are reported by the layout flow and not by a check of their own;
  the weight revision's new flop takes an eighth pin on its reset leaf.
* Of the decision-gate revision: three scan links of 686, 886 and 1,054 um
  that balance the chains, and the threshold's third copy on clock leaves
  510 to 688 um from its logic, since the ECO's rule that a configuration
  copy joins a leaf of copies first found room there only; it uses no
  spare cell.
* Metal density is not checked: the sign-off's DRC says so in a note in
  every whole run and release run of the three databases, and no other
  run of this project checks it.
* Two clock-gate mutants survive: a root gate held open changes only
  power, and the testbench may not look inside the block.
* The channels between bank rows are 200 um wide, since global routing
  failed at 100 um.
* The IR figure assumes the chip's TopMetal2 straps every 150 um, as the
  integration notes state.
* The hand-off SPEFs use the kit's nominal extraction rules at both
  corners, and the timing views leave out path exceptions with -through or
  -to, so they are tighter than the block.
* The synthesized base has 51,240 cells, 1.6 times the statement of
  work's estimate of 32,000, and the placed base 61,835 with scan, the
  trees, repair and the spares; the specification's cell plan gives the
  reasons by unit.
* The combiner and the slicer each hold a copy of the same block of RTL,
  left as two copies since the RTL freeze.

Release 1.0
-----------

Release 1.0 is commit 2ba8840. It differs from commit a1f975f, on which
the release run was made, only in documents and run records, and the
landing checks passed on a clean checkout of it. It delivers Bazarduzu-ICIC as a hard
block in IHP SG13G2 in two revisions, each with its GDS, abstract LEF,
Liberty views at the slow and fast corners, SPEF, netlist without fill and
the constraints of both modes (``make handoff``).

================= ============ ============================================
revision          state        whole sign-off
================= ============ ============================================
base              signed off   SIGNOFF PASS, 29 checks (``release_run``)
decision gate     signed off   SIGNOFF PASS, 30 checks (``release_run``)
================= ============ ============================================

The base is the frozen RTL of commit 09440ab on an outline of 1,889.28 x
2,649.78 um at 52% utilization, routed by the flow of this commit. The
decision-gate revision is a functional ECO on the routed base: it makes
DECISION_GATE (0x024) a working register, with which a data or auxiliary
carrier whose channel power is below THRESHOLD x 256 feeds back zero. It
adds 198 instances, removes 42 base gates left without loads and moves
none. Its ports, outline, pins and supplies are those of the base.

Main figures
~~~~~~~~~~~~

Every figure below is from ``release_run``, which rebuilt both revisions
from a clean checkout and repeated the recorded sign-offs exactly.

===================================== ================== ==================
figure                                base               decision gate
===================================== ================== ==================
setup slack, slow corner, 117 MHz     +0.866 ns          +0.864 ns
hold slack                            +0.124 ns          +0.124 ns
decision loop slack, slow corner      +0.927 ns          +0.906 ns
symbol time                           17,316 cycles      17,316 cycles
die                                   5,006,176 um2      5,006,176 um2
utilization                           52.18%             52.25%
static drop VDD / VSS                 0.20% / 0.17%      0.20% / 0.17%
power on the workload (estimate)      117.0 mW           117.2 mW
idle share of cell power (estimate)   3.5%               3.7%
changed instances of the ECO          none               240 of 300
===================================== ================== ==================

Release bars
~~~~~~~~~~~~

``signoff run --release`` passed on both configurations: the base with 29
checks and the decision-gate revision with 30 (``release_run`` record). No
item is open, and ``signoff/pending`` is empty.

Known weaknesses
~~~~~~~~~~~~~~~~

* Two clock-gate mutants survive: a root gate held open changes only
  power, and the testbench may not look inside the block.
* The channels between bank rows are 200 um wide, since global routing
  failed at 100 um.
* The IR figure assumes the chip's TopMetal2 straps every 150 um, as the
  integration notes state. The block's drop leaves about 2.8% of the 3%
  budget to the chip's grid.
* The hand-off SPEFs use the kit's nominal extraction rules at both corners,
  and the timing views leave out path exceptions with -through or -to, so
  they are tighter than the block.
* The cell count is 1.9 times the statement of work's estimate of 32,000;
  the specification's cell plan gives the reasons by unit.
* Of the decision-gate revision: three scan links of 652 to 1,037 um that
  balance the chains, the threshold's third copy on clock leaves 550 to
  720 um from its logic, and a four-state reset check that runs with the
  gate off (see the design review).
* The combiner and the slicer each hold a copy of the same block of RTL,
  left as two copies since the RTL freeze.
