Release notes
=============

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
------------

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
------------

``signoff run --release`` passed on both configurations: the base with 29
checks and the decision-gate revision with 30 (``release_run`` record). No
item is open, and ``signoff/pending`` is empty.

Known weaknesses
----------------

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
