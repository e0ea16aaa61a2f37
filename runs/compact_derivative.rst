Compact derivative at 60% utilization
=====================================

.. image:: ../doc/images/layout_compact.png
   :alt: routed layout of the compact derivative: bank rows at the north
         and south edges, the narrower gap between the banks of a row,
         decision memories at the centre, output memories at the east
   :width: 300

The derivative is the frozen RTL with ``eco/weight_resolution.patch`` and
``eco/decision_gate.patch`` applied to a copy (``build/compact/src``),
synthesized at 8.547 ns against the copy's constraints and laid out by the
base's stage scripts with ``FLOW_DERIVATIVE=compact``. Synthesis gave
51,265 cells by its own count (51,253 by the sign-off's), the netlist that
the 117 MHz decision-gate revision's synthesis also gives. Each attempt
ran the layout from the floorplan to the GDS in about eight minutes on
8 threads. Slack is the flow's own figure on estimated or global-route
parasitics unless a sign-off is named; cell area excludes the macros
(1,537,222 um2) and fill.

Attempts
--------

============== =================================== ============ ======== ======== ======== ====== ========== =================
attempt        change                              die (um2)    WNS      WNS      WNS      hold   util.      memory leads
                                                                place    tree     route    route             at sign-off
============== =================================== ============ ======== ======== ======== ====== ========== =================
compact_a1     base's allowance of 9.1%, no        4,345,858    +1.02    +0.56    +0.86    +0.12  60.44%     not signed off
               spares in the sum, pins placed
               anew
compact_a2     allowance 9.6% and 16,348 um2 of    4,383,677    +1.19    +0.83    +1.09    +0.14  59.94%     0.509 to 0.952
               spares from compact_a1; base's
               pin order
compact_a3     branch 3 root gate may move onto    4,383,677    +1.19    +0.83    +1.19    +0.14  59.92%     0.821 to 0.961
               the clock port's net
============== =================================== ============ ======== ======== ======== ====== ========== =================

compact_a1 sized the outline as the base's was, from the patched netlist's
829,634 um2 of cells, 121,870 um2 of scan growth and the base's 9.1% for the
trees and repair, over 0.60: a core of 1,751.04 x 2,453.22 um and a gap of
182.08 um between the banks of a row. It routed clean and filled 60.44%.
Its trees and repair added 9.6% to the scan netlist, and its 85 spare
clusters 16,348 um2 (1,190 cells), which the base's sum leaves out. The pin
placer, run anew on the new outline, put the pins on the right edges and
regions but in another order than the base's on both edges (the first
difference on the west edge at the lowest pin, ``in_data[161]`` against
``in_data[195]``).

compact_a2 took both figures into the sum, which gave the outline of the
specification (core 1,758.24 x 2,464.56 um, gap 189.28 um, central band
1,299.20 um), and placed each pin at the base's share of its group's region.
Its whole sign-off (``signoff_compact_a2``, layout of commit f9e05f2)
passed with 29 checks: setup +1.067 ns, hold +0.131 ns, 117.42 mW, drop
0.12% on VDD and 0.11% on VSS, DRC clean. ``make own_compact`` failed on the
memory clock leads: the branch 3 banks' clocks led their registers by only
0.549 and 0.509 ns at the slow corner. The tree's log showed the cause. Every
net above the branch 3 root gate (``u_gate_branch[3]``) was full, so the
gate stayed on its leaf, and both banks could only tap the gate's own
output, at 1.26 and 1.39 ns against registers at 1.69 and 1.73 ns; in the
base the same gate moved 0.184 ns up the tree. The 140 MHz grade met the
same case.

compact_a3 lets such a gate move onto the clock port's own net
(``gate_port_tap``), as the grade does. The gate moved 0.383 ns up with
three delay buffers after it, its registers stayed within 0.014 ns of where
the tree had them, and the tree's estimate of the leads rose to 0.646 to
0.936 ns. The routed leads are 0.821 to 0.961 ns at the slow corner.

Congestion
----------

Global routing left no edge without a free track in any attempt. The
global router reports the edges whose use exceeds the capacity after its
layer derating (0.65 on Metal2, 0.5 on Metal3, 0.15 above):

============ ============= ================ =============================================
layout       edges over    tracks over      where
============ ============= ================ =============================================
base (1.1)   1,341         2,127            channel mouths west of the gaps, x 600 to 800
compact_a1   2,572         4,251            the same, plus the gaps' neighbourhood
compact_a2   2,061         3,410            the same places as the base
compact_a3   1,858         3,126            the same places as the base
============ ============= ================ =============================================

In compact_a2 the horizontal excess summed over the congestion report's
gcells was 2,713 tracks (base 1,507) and the vertical 859 (base 559); the
worst gcell was 8 tracks over against 7 in the base. Nearly all of it sits
where the channels meet the gap between the banks: channel B at x 600 to
800 um, y 200 to 400 um (1,605 tracks against the base's 767) and channel A
at y 2,000 to 2,400 um (845 against 514), the turn from the channels into
the narrower gap that the specification names. Detailed routing ended with
0 violations in every attempt.

Placed timing of the paths in the central band
----------------------------------------------

On the placed database with placement parasitics and ideal clocks (the
same placement in compact_a2 and compact_a3):

============================================= =========== ===========
path                                          base        compact
============================================= =========== ===========
combiner table path (``u_combine.base_table``  +1.129 ns   +1.187 ns
to ``loop_multiples``)
decision loop (``u_slicer.select_by_*`` to     +1.278 ns   +1.295 ns
``loop_decision``)
transport registers into the regeneration     +1.520 ns   +2.037 ns
products (``transport`` to ``u_regen``)
============================================= =========== ===========

The denser band cost none of them slack: the shorter distances to the
central memories and between the band's units outweigh the density.

Whole sign-off
--------------

``signoff_compact`` is ``signoff run signoff/bazarduzu_icic_compact.toml
--record`` on the layout of compact_a3 (commit 4da4f9c), 38 minutes on
8 threads: SIGNOFF PASS with 29 checks (frozen, rebuilt, levels, faults
and record not applicable). It judged 4,383,677 um2 of die, 1,059,357 um2
of standard cells, 49,455 cells with buffers and ties aside (at most
96,000), 4.30 m of wire, setup +1.151 ns at the slow corner with 5% OCV,
hold +0.119 ns, 117.42 mW on the workload (33.63 mW of it in the SRAMs,
from the kit's typical view; an estimate), a static drop of 0.119% on VDD
and 0.111% on VSS fed at the derivative's own 752 strap crossings, 0 DRC
markers, LVS clean, and 29 of 30 mutants killed (19 of 20 control). The
comparison of the final netlist with the RTL leaves 5 of 28,214 compare
points (``u_sequencer.hold_total``) to 20,000 random cycles, as in the
117 MHz decision-gate revision; the proof of the routed netlist is the
sign-off's complete equiv of the final netlist with the synthesized one,
and ``make compact`` proves the synthesized netlist equal to the patched
RTL.

Excerpt of the run's summary (timestamps and the log folder left out):

.. code-block:: none

   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      12 of 12 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS bazarduzu_icic_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two goals are the symbol time (17,316 of at most 17,500 cycles) and
the die area (4,383,677 of at most 4,450,000 um2). The drop items read
``0.1185 % (at most 3), 1.42 mV`` on VDD and ``0.11142 % (at most 3),
1.34 mV`` on VSS, and the size item ``49455 cells (at most 96000), buffers
and ties aside; 64000 planned``.

``scripts/worst_paths.tcl`` reported the slowest setup path of each group
at the slow corner and the smallest hold at the fast corner, on the final
layout and the run's parasitics. Launch and capture are the clock's arrival
at the start and end registers in ns (for a port, the budget counts from
the mean arrival).

============= ===== ================================================ ======= ======= ========
group         check path                                             launch  capture slack
============= ===== ================================================ ======= ======= ========
register to   setup ``u_combine.z_q_far_carry[2]`` to                1.910   1.733   +1.151
register            ``u_combine.base_z[323]``
memory to     setup ``u_branch[2].u_unit.u_bank[0]`` A_DOUT to       1.035   1.690   +1.841
register            ``bank_read[0][14]``
register to   setup ``u_branch[2].u_unit.bank_enable[0]`` to its     1.854   0.936   +4.504
memory              bank
input to      setup ``in_valid`` to ``u_sequencer.state[1]``         budget  1.486   +1.403
register
register to   setup ``u_output_unit.out_valid`` to ``out_valid``     1.789   budget  +2.414
output
register to   hold  ``u_branch[0].u_unit.load_hold[38]`` to          0.762   0.880   +0.119
register            ``load_column[2]``
memory to     hold  ``u_decision[1]`` to ``decision_read[1][12]``    0.367   0.834   +1.793
register
register to   hold  ``u_output_unit.memory_write_data_0[21]`` to     0.704   0.386   +0.149
memory              ``u_output[0]``
input to      hold  ``ahb_haddr[2]`` to ``u_regs.data_address[0]``   budget  0.269   +0.133
register
============= ===== ================================================ ======= ======= ========

What limits each path:

* Register to register, setup: the combiner's far-sum carry into the base
  Z, a chain of adders, with its capture clock 0.18 ns before its launch.
  The base's worst, the table path, now has +1.208 ns (+0.892 ns in the
  decision-gate revision), and the transport registers into the
  regeneration products +1.577 ns (+1.202 ns).
* Memory read: the bank's access time at the slow corner with the derate,
  less the clock lead of 0.655 ns against this read register.
* Input and output: the port budgets of 3.4 ns and 4.3 ns against the
  tree's insertion delay of about 1.8 ns.
* Hold: the repair's margin of 0.1 ns at the registers and ports, and the
  write data's short wire at the output memories.

Own checks
----------

``make own_compact`` on the parasitics of ``signoff_compact`` passed every
check:

================================= ==========================================
check                             result
================================= ==========================================
scan shift                        8,396 flops on 8 chains (6 of 1,180, 1,179,
                                  137), every chain shifts
reset                             no unknown control output after reset on
                                  the patched RTL
utilization                       59.92% (60 +- 1%), 1,059,357 um2 of cells
spare cells                       1,218 cells in 87 clusters, every site
                                  within 198.7 um of each kind (limit 230);
                                  1,503 clock leaves, each with a free place
power (estimate, typical corner)  idle 3.12 mW of 85.21 mW at full load
                                  with the gate enabled, 3.7% (limit 15%)
memory clock leads, slow corner   0.821 to 0.961 ns (0.8 +- 0.2 ns)
memory read margin, slow corner   +1.841 ns
memory input hold margin, fast    +0.149 ns
decision loop, slow corner        +1.209 ns
abstract                          own outline 1,767.84 x 2,479.68 um, 358
                                  signal pins on the base's edges, layers
                                  and order
slow view's ``out_valid`` arc     3.0987 ns against the sign-off's
                                  3.0784 ns, +0.020 ns (tolerance 0.05 ns)
================================= ==========================================

The mean clock arrival at the registers is 1.774 ns for ``core_clk`` and
0.560 ns for ``fabric_clk`` at the slow corner (base 1.710 and 0.574 ns),
1.142 and 0.353 ns at the typical corner, and 0.779 and 0.240 ns at the
fast corner.

Checks of the build
-------------------

``make compact`` compares the committed feed points with those that
``scripts/power_sources.py`` writes from the final DEF. With one VDD point
moved by 1 um in a copy of the file it stopped with ``feed points ...
differ from those of the final DEF``, and it passed again on the committed
file. The floorplan check fails the derivative's placed DEF without its
settings (``utilization 58.9% is not within 5 points of 52%``) and the
base's placed DEF with them (``utilization 51.6% is not within 1 points of
60%`` at a tolerance of one point), and passes the derivative's with them.

The final DEF and netlist that ``signoff_compact`` judged, which the
workspace's build of commit f1891cf keeps after a full ``make``:

=============== ================================================================
file            SHA-256
=============== ================================================================
``5_final.def`` ba67031466af854b77da62da7b152189c16f16dabf82e3f201318a546d862338
``5_final.v``   c9d8a73b2d016270a6ffc80240ee945cbfa5c210c869cf9eb4d2e8c29f283f09
=============== ================================================================

The same build rebuilt the twelve DEFs and netlists of the six released
databases byte for byte as ``release_run_1p3`` records them.

Release bars
------------

``signoff run --release`` ran in the workspace on the seven configurations
one after the other (``rel1p4_*``, commit 27c678d's configurations and
databases, 7 cores, 15:19 to 16:59 UTC): SIGNOFF PASS on each, with 30
checks for the compact derivative, the 117 MHz base and the 140 MHz base
and 31 for each revision; the lock and record checks passed in every
run.

Against the 117 MHz decision-gate revision
------------------------------------------

================================= ====================== ======================
figure                            decision-gate revision compact derivative
                                  (``release_run_1p3``)  (``signoff_compact``)
================================= ====================== ======================
die                               5,006,176 um2          4,383,677 um2 (-12.4%)
utilization (own check)           52.44%                 59.92%
wire length                       4.39 m                 4.30 m (-2.0%)
setup slack, slow corner          +0.892 ns              +1.151 ns
hold slack                        +0.125 ns              +0.119 ns
decision loop slack               +1.051 ns              +1.209 ns
power on the workload (estimate)  117.94 mW              117.42 mW
idle share (own, estimate)        3.6%                   3.7%
static drop VDD / VSS             0.21% / 0.16%          0.12% / 0.11%
================================= ====================== ======================

Density
-------

The kit's density deck (``run_drc.py --density_only``, 4 threads,
13 minutes) ran once on the derivative's final GDS outside the sign-off.
Without fill it is below the kit's minimum on the same layers as the base:
Activ 32.88%, Metal1 27.60%, Metal2 17.49%, Metal3 21.65%, Metal4 21.04%,
Metal5 13.69% and TopMetal1 5.81%; GatPoly has 23.21% against its minimum
of 15%.
