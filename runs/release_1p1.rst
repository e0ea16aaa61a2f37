Release 1.1: spares, base, weight and decision-gate revisions
=============================================================

The base was laid out again from the frozen RTL (09440ab) with spare
cells, clock leaves of at most 7 sinks and a planned reset tree (commit
5331fc3). ``signoff_base_1p1`` is the whole sign-off of that layout, with
``--record``. The weight revision was then made on its routed database as
a metal-only change (commits c46ef47 to 3bdbebd), and
``signoff_metal_1p1`` is its whole sign-off, also with ``--record``. The
decision-gate revision was then made on the weight revision's routed
database (commit 9882d12), and ``signoff_eco_1p1`` is its whole sign-off,
with ``--record``.

Base with spares
----------------

``signoff_base_1p1`` ended with SIGNOFF PASS, 29 checks passed. The
figures against release 1.0 (``release_run``) are:

=================================== ================ ================
figure                              1.0              1.1
=================================== ================ ================
setup slack, slow corner            +0.866 ns        +0.892 ns
hold slack, fast corner             +0.124 ns        +0.125 ns
power on the workload               117.02 mW        117.74 mW
cell area                           --               1,056,400 um2
placed utilization (own check)      52.18%           52.37%
most sinks on a clock leaf          8                7
clock leaves                        1,740            1,754
spare cells                         none             1,484 in 106 clusters
=================================== ================ ================

The spares sit on a 188.0 x 188.2 um grid, 36 grid points that fell on
memories dropped and 2 added at the memories' edges. Every row site lies
within 206.0 um of each spare type (``own_spares``, limit 230 um). Each of
the ten clock trees has a spare flop within 91 um of one of its free leaf
places. ``make own_base`` passed every check on the run's parasitics:
scan (8 chains, 8,362 flops; the 106 spare flops with tied clocks are on
no chain), reset, utilization 52.37%, spares, power (idle 2.88 mW, full
load 85.82 mW, idle share 3.4%), memory clock leads 0.748 to 0.944 ns at
the slow corner and loop slack +1.053 ns.

The first run of ``own_power`` and ``own_clock`` failed: 1,396 drivers had
no parasitics, above their 1% allowance. They are the outputs of the
unused spares, which drive no wire. The checks now allow for them, and
passed.

Reset distribution
------------------

Repair had strung the synchronized core reset into a chain of buffers.
The flow now removes those buffers after timing-driven placement and
builds a tree by recursive bisection from ``u_core_reset``: 1,348 buffers
in 5 levels for 8,183 pins, at most 8 loads on a net and 7 reset pins on
a leaf. The figures at route are from the flow's own report.

=========================================== ============ ============
core reset                                  1.0          1.1
=========================================== ============ ============
buffers                                     1,715        1,348
insertion delay, slow (latest pin)          5.875 ns     2.767 ns
insertion delay, fast (earliest pin)        0.276 ns     0.710 ns
recovery slack, slow, at route              +1.902 ns    +4.846 ns
removal slack, fast, at route               +0.287 ns    +0.720 ns
recovery slack, slow, sign-off              +1.77 ns     +4.567 ns
removal slack, fast, sign-off               --           +0.707 ns
=========================================== ============ ============

Worst paths of the base
-----------------------

The paths below were reported by ``scripts/worst_paths.tcl`` on the
layout and parasitics of ``signoff_base_1p1`` with the functional SDC,
the slowest setup at the slow corner and the smallest hold at the fast
corner, for each group and clock.

================ ========= ================================================== ========
group            check     path                                               slack
================ ========= ================================================== ========
register to      setup     ``u_combine.base_table[1]`` to                     +0.892
register                   ``u_combine.loop_multiples[149]``, core_clk
register to      recovery  ``u_core_reset.stage[1]`` to                       +4.567
register                   ``u_branch[3].u_unit.u_regen.product_a[11]``
memory to        setup     ``u_branch[3].u_unit.u_bank[1].u_macro`` A_DOUT    +1.807
register                   to ``bank_read[1][27]``
register to      setup     ``u_branch[2].u_unit.bank_address[0][5]`` to its   +4.646
memory                     bank
input to         setup     ``out_ready`` to ``u_output_unit.out_data[23]``    +1.401
register
register to      setup     ``u_output_unit.out_valid`` to ``out_valid``       +2.394
output
register to      hold      ``u_branch[3].u_unit.load_column[36]`` to          +0.125
register                   ``load_hold[22]``, core_clk
memory to        hold      ``u_decision[1].u_macro`` to                       +1.791
register                   ``u_slicer.decision_read[1][8]``
register to      hold      ``u_output_unit.memory_write_data_0[11]`` to       +0.147
memory                     ``u_output[0].u_macro``
input to         hold      ``ahb_haddr[8]`` to ``u_regs.data_address[6]``,    +0.135
register                   fabric_clk
================ ========= ================================================== ========

What limits each:

* The register-to-register setup path is the combiner's multiple table:
  8.88 ns of arrival through 33 cells of adders and multiplexers, against
  9.77 ns required with the capture clock's latency.
* The memory read path is the bank's access: A_DOUT comes 6.84 ns after
  A_CLK at the slow corner, which the 0.8 ns clock lead shortens to the
  register.
* The input and output paths are set by the port budgets of the
  constraints, a share of the period outside the block.
* Hold at the registers is held at the repair's margin of 0.1 ns; at the
  memories the write data's short wire sets it.

Weight revision
---------------

The layout stage (``make metal``) starts from a copy of the routed base
and changes connections only.

* The spare flop ``spare_55_flop`` is renamed
  ``u_output_unit.divisor[11][7]$_DFF_PP0_``, the register of the patched
  synthesis. Its D comes from ``divisor[10][7]``, its clock from leaf
  ``clknet_leaf_406__000710_`` of the output unit's gate (4 to 5 loads),
  RESET_B from a leaf of the core reset tree (7 to 8 loads), and SCE from
  a scan_en net (6 to 7 loads). It is stitched between
  ``shift_q[11][5]`` and ``word[23]`` of its chain.
* The eight inverters in front of ``word[24..31]`` take W[7+i] in place
  of W[8+i].
* ``spare_55_mux2`` forms the new saturation term from W[16] and W[15],
  and ``spare_98_mux2`` adds the ID's bit 0 for address 0.

All new wire is on Metal2 and Metal3 with Via1 and Via2; the clock
branch too, since the held Metal4 is out of reach. Metal1 changes where a
Via1 lands on a rewired pin (its Metal1 enclosure) and where the tie stubs
of the used spares' inputs were taken off: 4 shapes removed, 7 added. The router reported no
violation, the antenna check no net over its ratio.

=============================================== ==========================================
check                                           result
=============================================== ==========================================
equivalence with the patched RTL (make metal)   EQUIVALENT
cone matcher against the weight synthesis       0 new registers, 0 changed endpoints
same matcher on the base, seen to fail          1 new register, 9 changed endpoints
cells added, removed, moved, resized            0, 0, 0, 0 (one renamed)
changed layers (own check)                      Metal1, Metal2, Metal3, Via1, Via2
held layers Via3 to TopMetal1                   unchanged; the check fails on a DEF with
                                                one Metal4 via moved
=============================================== ==========================================

The first whole run of the weight revision's sign-off failed its bench:
11 of 12 runs read the repository's cases, which hold the old weight, and
found the new one (0x6f where 0x37 was expected). The design file now
names the patched copy's cases for every run. ``signoff_metal_1p1`` is the
run after that fix. It ended with SIGNOFF PASS, 30 checks with frozen
(placement, base layers and the held layers Via3 to TopMetal1): setup
+0.892 ns, hold +0.125 ns, 117.76 mW, drop 0.21% and 0.16%, DRC and LVS
clean.

The own checks of the weight revision ran one by one with the settings of
``make own_metal``, on the parasitics of ``signoff_metal_1p1``, and all
passed: no cell changed, changed layers as above (an earlier version of
this record left Metal1 out of that list; the same check in the release
run, on a DEF of the same content, names it), scan through 8 chains
of 8,363 flops (the new flop in chain 4, 1,178 long), reset, utilization
52.37%, power (idle 2.88 mW, full load 85.84 mW, idle share 3.4%, the
patched copy's cases), memory clock leads 0.748 to 0.944 ns and loop slack
+1.053 ns. The first try of the power check read the repository's cases,
so ``make own_metal`` now names the copy's cases for its idle and workload
runs.

CI (``.ci/run``) passed on a clean clone of commit 17d5756 with an empty
HOME, 6 steps. On the clone of 3bdbebd its floorplan check had failed: it
took the 106 unused spare flops for scan flops left off the chains. The
check now leaves out flops whose clock is on a tie cell.

Decision-gate revision
----------------------

``make eco`` applies the weight patch and then the renewed decision-gate
patch to a copy of the tree, regenerates every case of the copy and
compares it with the patched cases, synthesizes the copy (51,253 cells)
and starts the layout from a copy of the weight revision's routed
database. The cone matcher against the weight revision's netlist found
33 new registers and 15 changed endpoints (six coefficient registers of
the combiner and read data bits 0 to 8), 138 gates to add and 28 routed
gates left without loads. The layout stage added 200 instances, moved
none and removed the 28 gates; the router reported no violation, the
antenna check no net over its ratio. Equivalence of the routed netlist
with the stacked copy's RTL: EQUIVALENT.

The first whole sign-off of it failed and was stopped after its grid
check: 361,932 supply pins of the new cells and the fill were on no net,
and the IR check could not count their current. The weight revision's
database is read from DEF, which keeps no global connection rules, so
the ECO's global_connect tied nothing. The ECO now sets the power grid's
rules again and stops when any supply pin stays open; that guard, run on
the broken database, fails with the same count (commit 9882d12). The
frozen table's list of removed gates was renewed from the matcher: 28
names, where the 1.0 base had 42.

``signoff_eco_1p1`` is the whole sign-off after that fix, with
``--record``. It ended with SIGNOFF PASS, 30 checks with frozen (clock tree, pins, outline and placement of the weight revision, with the 33 new sinks and the 28 removed gates excepted): setup +0.892 ns at the slow corner, hold +0.125 ns at the fast corner, 117.94 mW on the workload, drop 0.21% on VDD and 0.16% on VSS, DRC and LVS clean. Its comparison of the final netlist with the RTL leaves 4 of 28,214 compare points (``u_sequencer.hold_total``) to random cycles, as in the base.

The own checks ran with ``make own_eco`` on its parasitics and all
passed:

=============================================== ==========================================
check                                           result
=============================================== ==========================================
instances changed against the weight revision   228 of 300: 200 added, 28 removed, 0 moved,
                                                0 resized
scan shift on the final netlist                 8 chains, 8,396 flops: 1,180 in chains 0
                                                to 5, 1,179 in chain 6, 137 in chain 7
reset unknowns                                  none on a control output
placed utilization                              52.44%
standard-cell power, gate enabled (estimate)    idle 3.04 mW, full load 85.74 mW, idle
                                                share 3.6%
memory clock lead, slow corner                  0.748 to 0.945 ns
decision loop slack, slow corner                +1.051 ns
=============================================== ==========================================

The 33 new flops took leaves of the always-on trees with room under the
fanout limit of 8. The threshold's third copy, ``u_sequencer.weak_threshold``,
sits on leaves 510 to 688 um from its logic, and three scan links of 686,
886 and 1,054 um balance the core chains. The ECO used no spare cell:
every new cell went into a gap of the weight revision's placement.

Worst paths of the weight and decision-gate revisions
-----------------------------------------------------

``scripts/worst_paths.tcl`` ran the same way on the layout and
parasitics of ``signoff_metal_1p1`` and ``signoff_eco_1p1``, with each
revision's own functional SDC. Every worst path of a group is the base's
path, at the same or nearly the same slack:

================ ========= ================================================== ======== ========
group            check     path                                               weight   decision
                                                                                       gate
================ ========= ================================================== ======== ========
register to      setup     ``u_combine.base_table[1]`` to                     +0.892   +0.892
register                   ``u_combine.loop_multiples[149]``, core_clk
memory to        setup     ``u_branch[3].u_unit.u_bank[1].u_macro`` A_DOUT    +1.807   +1.807
register                   to ``bank_read[1][27]``
register to      setup     ``u_branch[2].u_unit.bank_address[0][5]`` to its   +4.646   +4.646
memory                     bank
input to         setup     ``out_ready`` to ``u_output_unit.out_data[23]``    +1.401   +1.401
register
register to      setup     ``u_output_unit.out_valid`` to ``out_valid``       +2.394   +2.371
output
register to      hold      ``u_branch[3].u_unit.load_column[36]`` to          +0.125   +0.125
register                   ``load_hold[22]``, core_clk
memory to        hold      ``u_decision[1].u_macro`` to                       +1.791   +1.791
register                   ``u_slicer.decision_read[1][8]``
register to      hold      ``u_output_unit.memory_write_data_0[11]`` to       +0.147   +0.147
memory                     ``u_output[0].u_macro``
input to         hold      ``ahb_haddr[8]`` to ``u_regs.data_address[6]``,    +0.135   +0.136
register                   fabric_clk
================ ========= ================================================== ======== ========

The limits are those of the base. ``scan_en``, timed by a maximum delay
of its own and not by a clock, reaches the core's registers with +0.977
ns in the weight revision and +0.892 ns in the decision-gate revision
(``u_sequencer.outstanding[0]``); the base's table did not list that
group.

Not run
-------

* The release run from a clean checkout and ``signoff run --release`` are
  recorded apart, under "Release run of 1.1".
