140 MHz grade of the base
=========================

The grade is the frozen RTL (09440ab) synthesized for core_clk at
7.142 ns and laid out on the base's outline, macro places and pins, with
the base's spares, clock leaves of at most 7 sinks, planned reset trees and
scan chains. Every attempt below ran synthesis, placement, the clock tree
and routing in about four minutes on 8 threads. Slack, TNS and the memory
clock leads are the flow's own figures on estimated (placement) or global
route parasitics, and cell area excludes the macros (1,537,222 um2) and
fill. The base is the routed 1.1 base: 1,056,424 um2 of cells, 52.37%.

Synthesis at the grade's period
-------------------------------

Synthesis against the grade's constraints met 7.142 ns by its own estimate
(0.02 ns short on the memory read paths, which the clock tree's 0.8 ns
lead pays for) with 1,044 um2 more area than the base's netlist at
8.547 ns. It rebuilt the combiner's table path: timed on the synthesized
netlists without wires, the worst path from ``u_combine.base_table`` to
``u_combine.loop_multiples`` is

================================ ============== ==============
synthesized table path           base, 117 MHz  grade, 140 MHz
================================ ============== ==============
gates after the register         43             27
arrival, slow corner, no wires   5.765 ns       4.434 ns
================================ ============== ==============

After placement the table path had +0.618 ns on ideal clocks, and on the
sign-off's parasitics of the grade it has +0.472 ns at 7.142 ns, against
+0.891 ns at 8.547 ns through 43 gates in the base. The timing-driven
placement of the base kept the table and the slicer close enough, so no
region or fence was needed. The same netlist served every attempt.

Attempts
--------

========== ================================= ======== ======= ======== ========== ========= ===============
attempt    change                            WNS      TNS     WNS      cell area  util.     memory leads
                                             place    place   route    vs base              at route
========== ================================= ======== ======= ======== ========== ========= ===============
grade_a1   grade SDC, base flow              -0.17    -80.3   +0.42    +26,408    52.91%    0.817 - 0.995
grade_a2   scan_en bound back to 8.0 ns      -0.17    -80.3   +0.23    +6,421     52.50%    0.561 - 0.945
grade_a3   gates may move onto the port net  -0.17    -80.3   +0.40    +10,130    52.58%    0.785 - 1.195
grade_a4   port net only with no room above  -0.17    -80.3   +0.42    +8,074     52.54%    0.815 - 1.008
grade_a5   tree aims the leads at 0.7 ns     -0.17    -80.3   +0.25    +11,606    52.61%    0.637 - 0.919
grade_a6   tree aims the leads at 0.75 ns    -0.17    -80.3   +0.38    +6,987     52.51%    0.780 - 1.012
========== ================================= ======== ======= ======== ========== ========= ===============

The placement's misses are all memory read paths (``bank_read`` at
-0.17 ns), timed there without the memory clock lead that the tree adds.
Hold after routing was +0.13 ns in every attempt.

grade_a1 met the clock but missed the utilization ceiling of 52.9% by
278 um2. Inverters had grown by 20,673 um2, and the scan enable's buffer
tree held 4,216 cells against the base's 1,812. In functional mode the
scan_en path from the fabric clock was bounded by the grade's crossing
bound of 6.8 ns, and the fabric side's input budget of 4.0 ns left 2.8 ns
for a tree to 8,370 pins, so repair strung chains of inv_16 on it. The
bound on scan_en went back to the base's 8.0 ns (the other crossings stay
at 6.8 ns), and the growth fell to 6,421 um2.

In grade_a2 both branch 3 memories led their registers by only 0.561 and
0.586 ns. The tree's step that moves each root clock gate up the tree, so
that its memories can be clocked ahead, found no net with room above
``u_gate_branch[3]``, which sat on a leaf of the root buffer. grade_a3 let
every gate consider the clock port's net, which moved four gates further
than needed, and leads rose to 1.195 ns. grade_a4 uses the port's net
only for a gate with no room above it.

The routed leads then came out 0.1 to 0.25 ns above the tree's own
estimate for the bank memories (1.008 ns at most in grade_a4), while the
decision and output memories stayed close to it. The tree taps whole
buffer stages, so a lead moves in steps of 0.1 to 0.2 ns: aiming at
0.75 ns still gave 1.012 ns (grade_a6), and 0.7 ns gave 0.637 to
0.919 ns (grade_a5), inside 0.8 +- 0.2 ns at both ends. grade_a5's settings
are the grade's; the same run repeated gave the same DEF.

Sign-off
--------

``signoff_grade_140`` is the whole sign-off of grade_a5's layout (commit
c639a53), with ``--record``: SIGNOFF PASS, 29 checks passed, in 33 minutes
on 8 threads. Against the base's ``signoff_base_1p1``:

=================================== ================ ================
figure                              base, 117 MHz    grade, 140 MHz
=================================== ================ ================
setup slack, slow corner, 5% OCV    +0.892 ns        +0.223 ns
hold slack, fast corner             +0.125 ns        +0.112 ns
power on the workload               117.74 mW        140.84 mW
synthesized cells                   51,240           51,598
cell area                           1,056,424 um2    1,068,030 um2
placed utilization (own check)      52.37%           52.61%
static IR drop, VDD and VSS         0.20%, 0.16%     0.24%, 0.20%
mutants caught, all and control     29/30, 19/20     29/30, 19/20
=================================== ================ ================

The grade's cells are 11,606 um2 (1.1%) over the base's, 14,524 um2 below
the ceiling of 52.9%. Against the base's cell plan, timing repair added
46,815 um2 (49,442 in the base) and removed 17,908 um2 (26,322), and slew
and fanout repair added 11,257 um2 (7,435).

``make own_grade`` on the run's parasitics:

* scan: 8 chains, 8,362 flops, every chain shifts; the 105 spare flops
  with tied clocks are on no chain;
* reset: no control output unknown after reset;
* utilization 52.61% against 52 +- 1% and the ceiling of 52.9%;
* spares: 1,470 cells in 105 clusters, every row site within 202.1 um of
  each type (limit 230 um), every clock leaf and reset net with a free
  place;
* power at 7.142 ns (typical corner, an estimate): idle 3.46 mW, full load
  103.03 mW, idle share 3.4% against 15%;
* memory clock leads 0.623 to 0.912 ns at the slow corner, read margin
  +0.223 ns at the slow corner, input hold margin of the memories +0.147 ns
  at the fast corner, worst clock slew 0.441 ns (at a bank's A_CLK; the
  constraints set no clock slew limit, and the sign-off's electrical check
  holds the kit's);
* decision loop: +0.479 ns at 7.142 ns, 38 of 38 decision registers
  reached round the loop;
* abstract: the grade's LEF equals the base's in size (1,889.28 x
  2,649.78 um), in all 358 signal pins (layer, place and shape) and in the
  25 TopMetal1 shapes of each supply.

The first run of ``own_spares`` on the grade failed: an antenna diode that
routing put on a clock net (``ANTENNA_5`` on ``clknet_0__000713_``) was
neither a tree cell nor a clock pin to the check. The diode now counts as a
load of its net but not as a sink, and the check passes.

Worst paths
-----------

``scripts/worst_paths.tcl`` reported the slowest setup path of each group
at the slow corner and the smallest hold at the fast corner, on the final
layout and the run's parasitics with the grade's constraints. Launch and
capture are the clock's arrival at the start and end registers (for a port,
the mean arrival that its budget counts from), so their difference is the
skew that the path takes.

============= ===== ============================================== ======= ======= ========
group         check path                                           launch  capture slack
============= ===== ============================================== ======= ======= ========
register to   setup ``u_branch[0].u_unit.transport[27]`` to        1.886   1.659   +0.352
register            ``u_regen...g_i_sum[11]``
memory to     setup ``u_branch[1].u_unit.u_bank[0]`` A_DOUT to     1.179   1.599   +0.222
register            ``bank_read[0][2]``
register to   setup ``u_branch[2].u_unit.bank_address[0][3]`` to   1.841   0.866   +2.383
memory              its bank
input to      setup ``in_valid`` to ``u_sequencer.state[0]``       1.815   1.491   +0.442
register
register to   setup ``u_output_unit.out_data[2]`` to               1.815   1.642   +1.261
output              ``out_data[2]``
register to   hold  ``u_branch[3]...g_i_sum[0]`` to                0.704   0.818   +0.125
register            ``product_g[0]``
memory to     hold  ``u_decision[0]`` to ``decision_read[0][3]``   0.336   0.801   +1.795
register
register to   hold  ``u_output_unit.memory_write_data_1[18]`` to   0.713   0.483   +0.147
memory              ``u_output[1]``
input to      hold  ``in_data[191]`` to                            0.711   0.810   +0.112
register            ``u_branch[3].u_unit.capture[35]``
============= ===== ============================================== ======= ======= ========

Besides these, the scan enable's bound from the fabric clock has +0.487 ns
and the core reset's recovery +3.050 ns. The combiner's table path, the
base's worst, is no longer among them: synthesis built it in 27 gates.

What limits each path:

* Register to register: the fan-out of a branch's transport register to
  the regeneration's products, rebuffered with small buffers, and a capture
  clock 0.23 ns earlier than the launch.
* Memory read: the bank's access of 6.84 ns at the slow corner with the
  derate. This bank's clock leads its registers by only 0.62 ns, the short
  end of the band, which leaves +0.22 ns against about +0.5 ns at 0.8 ns.
* Input and output paths: the port budgets in nanoseconds, which take a
  larger share of the shorter period. The output has +1.261 ns, more than
  the plan's +1.03 ns.
* Hold: the repair's margin of 0.1 ns at the registers and the input
  ports, and the write data's short wire at the memories.

Density
-------

The sign-off's DRC leaves density out. The kit's density deck
(``run_drc.py --density_only`` with 4 threads) ran once on the final GDS of
the grade (13 minutes) and of the base (14 minutes). Both fail the kit's
minimum on every layer but GatPoly, since neither carries fill: Activ
32.4%, Metal1 25.6%, Metal2 15.3%, Metal3 18.9 to 19.0%, Metal4 18.5%,
Metal5 12.8 to 12.9% and TopMetal1 5.8%, against 35% (25% for TopMetal1).
The integration notes give both in full and leave the fill to the chip.
