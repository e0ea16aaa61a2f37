Weight and decision-gate revisions of the 140 MHz grade
=======================================================

The grade's two revisions are made from the base's patches on the routed
grade of release 1.2, whose DEF and netlist the layout of commit a2731cb
rebuilt byte for byte. Each was laid out once and signed off once; no
attempt failed. Slack in the layout stages is the flow's own figure on
extracted wires; the sign-off and own-check figures are on the sign-off's
parasitics.

Weight revision (``signoff_grade_metal``)
-----------------------------------------

Structure found. The grade's synthesis at 7.142 ns built the weight cone
as the base's did: each of ``word[31:24]`` is an a21oi whose A2 comes from
a single-load inverter of ``W[8+i]`` and whose A1 is the nor2 of
``W[16]`` and ``W[17]``; read data bits 18 to 20 and 26 to 28 share one
ID net. Unlike the base, repair had buffered the nor2's output for 7 of
the 8 bits (``fanout17748``). The first run of the weight script on the
grade stopped with "word bit 4 has its own saturation gate"; the script
now follows the term through buffers (and stops on an odd number of
inverters), and on the base it still chooses the same cells.

Slack before the change, from ``make own_grade_metal``
(``own_weight_slack``) on the grade's netlist and the parasitics of
``signoff_grade_140``, at 7.142 ns, setup at the slow corner:

* from ``divisor[10][7]``, the new register's source: +3.982 ns;
* through the inverters into ``word[24..31]``: +5.951 to +6.056 ns;
* through the nor2's W[16] input (saturation): +5.534 ns;
* through the ``ahb_hrdata[0]`` buffer: +6.343 ns;
* through the scan successor's SCD: +6.128 ns.

The base's weight revision wired its flop 110 um and its multiplexer
140 um away, about 0.1 to 0.2 ns of Metal2 and Metal3 for 250 um, so
the rewire was budgeted at 0.5 ns against at least +3.98 ns; nothing in
the change could approach the grade's worst path (+0.223 ns, a memory
read).

Spares and rewires, from ``eco/weight_metal.tcl`` (commit a2731cb, 4
threads, under a minute):

=================== ================= ================================================ ==========
spare               kind              use                                              distance
=================== ================= ================================================ ==========
``spare_83_flop``   ``sdfrbp_1``      renamed ``u_output_unit.divisor[11][7]``, W[7]   65.9 um
``spare_83_mux2``   ``mux2_1``        W[15] or W[16] into the saturation nor2          158.0 um
``spare_96_mux2``   ``mux2_1``        read data bit 0 or the ID read                   107.5 um
=================== ================= ================================================ ==========

The flop took clock leaf ``clknet_leaf_205__000710_`` (6 loads, 19.3 um
away), reset net ``reset_tree_core_0_432_net`` (7 loads), a scan enable
copy with 6 loads, and the scan link ``partial_q[8][9]`` ->
``divisor[9][16]`` on chain 5, which now passes through it. Each of the 8
inverters moved to the divisor bit below its own, the nor2 took the
multiplexer's output, and the read buffer of ``ahb_hrdata[0]`` took the
second multiplexer. 22 pins of 14 cells changed, on 22 nets, which the
router drew on Metal1 to Metal3 with Via1 and Via2, every other net held
as special wire: 0 router violations, 0 in the final check, 0 antenna
nets, 0 wiring faults. No other cluster and no rebuilt cone was needed.

Slack after the change, on the revision's netlist and the parasitics of
``signoff_grade_metal``:

================================================ ============= ============= ============= =============
pin                                              setup before  setup after   hold before   hold after
================================================ ============= ============= ============= =============
``divisor[11][7]`` D (new register)              --            +6.025        --            +0.197
``divisor[11][7]`` SCD (new link)                --            +6.130        --            +0.189
scan successor ``divisor[9][16]`` SCD            +6.128        +6.073        +0.176        +0.176
inverters into ``word[24..31]``                  +5.951 to     +5.839 to     +0.223 to     +0.225 to
                                                 +6.056        +6.020        +0.243        +0.259
saturation, nor2 input                           +5.534        +4.895        +0.261        +0.427
``ahb_hrdata[0]`` buffer                         +6.343        +5.841        +0.282        +0.419
================================================ ============= ============= ============= =============

Setup is at the slow corner and hold at the fast corner; "--" marks a
spare pin that was tied off before. The saturation term lost 0.64 ns
through the multiplexer and its 158 um of wire, inside the budget.

Changes against the grade, from ``make own_grade_metal``: 0 cells added,
removed, moved or resized (fill included), one rename; changed layers
Metal1 (5 shapes removed, 8 added), Metal2 (49, 172), Metal3 (21, 132),
Via1 (5, 8) and Via2 (10, 64): five masks, with Via3, Metal4, Via4,
Metal5, TopVia1 and TopMetal1 unchanged.

``signoff_grade_metal`` is ``signoff run
signoff/bazarduzu_icic_140_metal.toml --record`` on the layout of commit
a2731cb: SIGNOFF PASS, 30 checks passed (not applicable: rebuilt, levels,
faults, record), in 41 minutes on 6 cores. Its frozen check held ports,
placement, base layers, pins, pin order, outline and Via3 to TopMetal1 to
the routed grade (1 rename allowed, 22 nets rerouted). Setup +0.223 ns
(slow), hold +0.112 ns (fast), power 140.87 mW, static drop 0.24% on VDD
and 0.20% on VSS, 51,710 synthesized cells, mutants 29 of 30 and 19 of
20, DRC 0.

``make own_grade_metal`` on its parasitics passed every check: changes
and masks as above; scan shift through all 8 chains with 8,363 flops
(chain 5 has 1,178); no unknown control output after reset on the
patched RTL; utilization 52.61% (ceiling 52.9%); standard-cell power
3.46 mW idle against 103.06 mW at full load at 140 MHz, 3.4% (estimate);
memory clock leads 0.623 to 0.912 ns, read margin +0.223 ns, memory input
hold margin +0.147 ns; decision-loop slack +0.479 ns; abstract equal to
the base's.

Decision-gate revision (``signoff_grade_eco``)
-----------------------------------------------

.. image:: ../doc/images/layout_140_eco.png
   :alt: routed layout of the 140 MHz grade's decision-gate revision
   :width: 300

The copy applies ``eco/weight_resolution.patch``,
``eco/decision_gate.patch`` and ``eco/decision_gate_140.patch``; the third
adds ``u_regs.weak_threshold*`` and ``u_regs.weak_enable*`` to the held
configuration of the copy's 140 MHz constraints. Synthesis of the copy
against those constraints gave 51,912 cells by its own count.
``eco/cone_patch.py`` matched it with the routed weight revision: 33 new registers, 15 changed endpoints
(the six coefficient registers and read data bits 0 to 8), 138 gates to
add and 28 routed gates left without loads, the same counts as on the
base. None of the 28 is a spare; one of them is a repair buffer of the
grade (``rebuffer9159``).

``eco/eco.tcl`` (commit a2731cb, 4 threads, about 3 minutes) placed the
new cells in gaps of the start, put each new register on an always-on
clock leaf with a free place (the fabric copies 71 to 139 um from their
logic, the core's holding copies 19 to 90 um, the working copies 161 to
215 um, and the third copies 553 to 656 um, where the leaves with room
were) and into the scan chains, which came out at 1,180 (six chains),
1,179 and 137 flops. Three of the new scan links, of 521, 837 and
1,056 um, balance the core chains. Repair of the new logic alone added
43 cells. The flow's worst slack was -0.14 ns after placement (placement
parasitics), +0.19 ns at global route and +0.25 ns setup, +0.12 ns hold
on extracted wires; routing left 0 violations and 0 antenna nets.

============================= =========== ===================================
instances against the start   count       what
============================= =========== ===================================
added                         214         33 registers, 138 patch gates,
                                          43 repair cells
removed                       28          gates left without loads
moved or resized              0
all                           242         limit 300
============================= =========== ===================================

``signoff_grade_eco`` is ``signoff run
signoff/bazarduzu_icic_140_eco.toml --record`` on the layout of commit
a2731cb: SIGNOFF PASS, 30 checks passed (not applicable: rebuilt, levels,
faults, record), in 39 minutes on 8 cores. Its frozen check held the clock
tree, pins, outline and placement to the grade's weight revision. Setup
+0.223 ns (slow), hold +0.113 ns (fast), power 141.08 mW of which the
SRAMs 40.07 mW (kit's typical view, estimate), static drop 0.24% on VDD
and 0.20% on VSS, 51,900 synthesized cells, 8,396 registers, mutants 29 of
30 and 19 of 20, DRC 0. The qualified crossing of the configuration
registers covers 39 paths against the weight revision's 23: the gate's
fabric registers into the core are bounded by the 6.8 ns crossing bound
(+5.050 ns from ``u_regs.weak_enable`` to
``u_sequencer.hold_weak_threshold[5]``), not timed as synchronous paths.

``make own_grade_eco`` on its parasitics passed every check: 242 of 300
instances changed (fill and decap left out); scan shift through all 8
chains with 8,396 flops; no unknown control output after reset on the
patched RTL; utilization 52.68% against 52 +- 1%; standard-cell power
with the gate enabled (THRESHOLD 32) 3.65 mW idle against 102.94 mW at
full load at 140 MHz, 3.5% (estimate); memory clock leads 0.623 to
0.913 ns, read margin +0.223 ns, memory input hold margin +0.148 ns;
decision-loop slack +0.477 ns, 0.002 ns below the grade's; abstract equal
to the base's.

Worst paths of the two sign-offs
--------------------------------

``scripts/worst_paths.tcl`` reported the slowest setup path of each group
at the slow corner and the smallest hold at the fast corner, on each final
layout with its sign-off's parasitics and the copy's 140 MHz constraints.
Launch and capture are the clock's arrival at the start and end registers,
in ns.

============= ===== ============================================== =============== =============== ========
group         check path                                           weight          decision gate   slack
                                                                   launch/capture  launch/capture  W / G
============= ===== ============================================== =============== =============== ========
register to   setup ``u_branch[0].u_unit.transport[27]`` to        1.886 / 1.659   1.887 / 1.659   +0.352 /
register            ``u_regen...g_i_sum[11]``                                                      +0.352
memory to     setup ``u_branch[1].u_unit.u_bank[0]`` A_DOUT to     1.179 / 1.599   1.179 / 1.599   +0.222 /
register            ``bank_read[0][2]``                                                            +0.222
register to   setup ``u_branch[2].u_unit.bank_address[0][3]`` to   1.841 / 0.866   1.841 / 0.866   +2.383 /
memory              its bank                                                                       +2.383
input to      setup ``in_valid`` to ``u_sequencer.state[0]``       1.815 / 1.491   1.816 / 1.501   +0.442 /
register                                                                                           +0.449
register to   setup ``u_output_unit.out_data[2]`` to               1.815 / 1.642   1.843 / 1.643   +1.261 /
output              ``out_data[2]``                                                                +1.233
register to   hold  ``u_branch[3]...g_i_sum[0]`` to                0.704 / 0.818   0.704 / 0.818   +0.125 /
register            ``product_g[0]``                                                               +0.125
memory to     hold  ``u_decision[0]`` to ``decision_read[0][3]``   0.336 / 0.801   0.336 / 0.801   +1.795 /
register                                                                                           +1.795
register to   hold  ``u_output_unit.memory_write_data_1[18]`` to   0.713 / 0.483   0.714 / 0.483   +0.147 /
memory              ``u_output[1]``                                                                +0.148
input to      hold  ``in_data[191]`` to                            0.711 / 0.810   0.712 / 0.811   +0.112 /
register            ``u_branch[3].u_unit.capture[35]``                                             +0.112
============= ===== ============================================== =============== =============== ========

The paths are the grade's own (record "140 MHz grade of the base",
section "Worst paths"), so
the same things limit them: the fan-out of a branch's transport register
to the regeneration's products; the bank's access of 6.84 ns at the slow
corner with the derate, with this bank's clock only 0.62 ns ahead of its
registers; the port budgets in nanoseconds; and the repair's hold margin
of 0.1 ns at the registers and input ports. Neither change touches them:
the weight change's endpoints keep more than +3.7 ns, and the gate's new
logic sits off the loop and off the memory paths. Besides these, the
scan enable's bound from the fabric clock has +0.487 ns (weight) and
+0.482 ns (decision gate), and the core reset's recovery +3.050 and
+3.047 ns.

Released databases
------------------

With the shared scripts of commit a2731cb (the floorplan reading the
grade's core from the base's DEF, the weight script following buffers,
the layout stages writing frozen tables, the revisions built from make
templates), the base, its two revisions and the grade were laid out again
in ``build/``. Each final DEF and netlist has the SHA-256 that the record
"Release run of 1.2" gives, and the base's scripts chose
``spare_55_flop``, ``spare_55_mux2``, ``spare_98_mux2`` and the same 28
removed gates; no database needed a new sign-off. The four equivalence
proofs of the revisions (base and grade, weight and decision gate) gave
EQUIVALENT again, and each frozen table that a layout stage wrote equals
the committed one. The frozen-table comparison was seen to fail on a
committed table edited to name ``spare_84_flop``, and the endpoint slack
script on a pin missing from the netlist and on an unparsed change line.

Release bars, CI and hashes
---------------------------

``signoff run --release`` on the same layouts passed on both new
configurations: ``release_grade_metal_1p3`` SIGNOFF PASS, 31 checks
(lock and the record check included, record 24 of 24), about 20 minutes;
``release_grade_eco_1p3`` SIGNOFF PASS, 31 checks (record 24 of 24),
about 16 minutes. At a release of over 10,000 cells the command leaves
out the kit's extra DRC rules; the whole runs ran them. Neither kind of
run checked density, as each run's DRC note says. CI (``.ci/run``) passed 11 of 11 steps on a
clean clone of commit ac730a2 with an empty HOME and 4 threads in 11
minutes 10 seconds, beside ``release_grade_eco_1p3``.

The final DEF and netlist of the two new databases, for the release run to
compare:

================== ===================== ================================================================
database           file                  SHA-256
================== ===================== ================================================================
140 MHz weight     ``5_final.def``       20816f27ef434029668da40baa5168508860f9bba57bb9f749562914de73a481
140 MHz weight     ``5_final.v``         68905e5c14ea89f56e61d928e685e20db4c9e02cfbe29a87bc8038dcafe8ee99
140 MHz gate       ``5_final.def``       3b3b97b344bee0db1fd8fb3736b73dc598cd83a737a966b7e2522f1104c849af
140 MHz gate       ``5_final.v``         63732e51386e6a2ca5e6e46190b34efc8fdea0dfdf3abe16d564d9e2b11c4360
================== ===================== ================================================================

Sign-off excerpts
-----------------

``signoff_grade_metal``, the check lines and the verdict:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  placement    3 of 3 items passed, 103 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  antenna      1 of 1 items passed, 128 s
    PASS  crossings    8 of 8 items passed, 141 s
    PASS  parasitics   3 of 3 items passed, 179 s
    PASS  electrical   19 of 19 items passed, 182 s
    PASS  slack        36 of 36 items passed, 186 s
    PASS  corners      12 of 12 items passed, 188 s
    PASS  bench        16 of 16 items passed, 253 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  frozen       13 of 13 items passed, 257 s
    PASS  clocks       16 of 16 items passed, 369 s
    PASS  constrained  19 of 19 items passed, 369 s
    PASS  exceptions   3 of 3 items passed, 370 s
    PASS  sdc          21 of 21 items passed, 370 s
    PASS  macros       15 of 15 items passed, 497 s
    PASS  coverage     3 of 3 items passed, 500 s
    PASS  routing      6 of 6 items passed, 513 s
    PASS  power        4 of 4 items passed, 554 s
    PASS  rtl          7 of 7 items passed, 684 s
    PASS  ir           2 of 2 items passed, 822 s
    PASS  gatesim      24 of 24 items passed, 829 s
    PASS  lvs          12 of 12 items passed, 925 s
    PASS  mutants      2 of 2 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 2465 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bazarduzu_icic_140_metal: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff_grade_eco``, the check lines and the verdict:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  antenna      1 of 1 items passed, 110 s
    PASS  placement    3 of 3 items passed, 124 s
    PASS  bench        16 of 16 items passed, 133 s
    PASS  grid         7 of 7 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  crossings    8 of 8 items passed, 181 s
    PASS  parasitics   3 of 3 items passed, 211 s
    PASS  electrical   19 of 19 items passed, 212 s
    PASS  slack        36 of 36 items passed, 217 s
    PASS  corners      12 of 12 items passed, 218 s
    PASS  macros       15 of 15 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 274 s
    PASS  frozen       5 of 5 items passed, 282 s
    PASS  clocks       16 of 16 items passed, 391 s
    PASS  constrained  19 of 19 items passed, 391 s
    PASS  sdc          21 of 21 items passed, 392 s
    PASS  exceptions   3 of 3 items passed, 392 s
    PASS  gatesim      24 of 24 items passed, 456 s
    PASS  power        4 of 4 items passed, 467 s
    PASS  routing      6 of 6 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 603 s
    PASS  rtl          7 of 7 items passed, 677 s
    PASS  ir           2 of 2 items passed, 740 s
    PASS  lvs          12 of 12 items passed, 902 s
    PASS  drc          3 of 3 items passed, 2349 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bazarduzu_icic_140_eco: 30 passed; not applicable: rebuilt, levels, faults, record
