Integration notes
=================

Bazarduzu-ICIC is delivered as a hard block in seven databases of release
1.4. Six of them, in two speed grades of three stacked revisions each,
share one outline, one set of pin places, the supply straps and the port
budgets, so the chip takes any of those six in the same place. The
seventh, the compact derivative, has the function of the 117 MHz
decision-gate revision on an outline of its own, so the chip gives it a
place of its own. This page gives what the chip needs beyond the ports and
registers of the interface description.

Databases
---------

Within a grade, each revision is made on the routed database of the one
before it and keeps its cells in their places. The 140 MHz grade's base is
laid out anew from the frozen RTL and stands beside the 117 MHz base; its
two revisions are made from the same patches as the 117 MHz ones. The
compact derivative is a new layout of the frozen RTL with the weight and
decision-gate patches, at 60% utilization.

========== ============== ============ ======== ======================= ========================================== ==============================
database   revision       ID           clock    die (um)                sign-off configuration                     views (``make handoff``)
========== ============== ============ ======== ======================= ========================================== ==============================
117 MHz    base           0x1C1C0100   8.547 ns 1,889.28 x 2,649.78     ``signoff/bazarduzu_icic.toml``            ``build/pnr/handoff``
117 MHz    weight         0x1C1C0101   8.547 ns 1,889.28 x 2,649.78     ``signoff/bazarduzu_icic_metal.toml``      ``build/metal/pnr/handoff``
117 MHz    decision gate  0x1C1C0102   8.547 ns 1,889.28 x 2,649.78     ``signoff/bazarduzu_icic_eco.toml``        ``build/eco/pnr/handoff``
140 MHz    base           0x1C1C0100   7.142 ns 1,889.28 x 2,649.78     ``signoff/bazarduzu_icic_140.toml``        ``build/grade/pnr/handoff``
140 MHz    weight         0x1C1C0101   7.142 ns 1,889.28 x 2,649.78     ``signoff/bazarduzu_icic_140_metal.toml``  ``build/grade_metal/pnr/handoff``
140 MHz    decision gate  0x1C1C0102   7.142 ns 1,889.28 x 2,649.78     ``signoff/bazarduzu_icic_140_eco.toml``    ``build/grade_eco/pnr/handoff``
compact    derivative     0x1C1C0102   8.547 ns 1,767.84 x 2,479.68     ``signoff/bazarduzu_icic_compact.toml``    ``build/compact/pnr/handoff``
========== ============== ============ ======== ======================= ========================================== ==============================

The ID names the function, not the grade: both grades of a revision
answer the same ID and do the same thing on every cycle. The grade is told
by the chip's clock setting, so a chip takes the 117 MHz database of the
function it needs when core_clk runs at up to 117 MHz, and the 140 MHz one
when it runs faster, up to 140 MHz. Either grade runs at any slower clock.

================= ============ ===========================================================
revision          ID           made from, and what differs
================= ============ ===========================================================
base              0x1C1C0100   the frozen RTL, laid out with spare cells;
                               DECISION_GATE (0x024) is reserved and reads 0
weight            0x1C1C0101   the routed base of its grade, by a change of Metal1 to
                               Metal3, Via1 and Via2 alone: the output word's weight
                               field is W / 128, saturated at 255, in place of W / 256
decision gate     0x1C1C0102   the routed weight revision of its grade, by a functional
                               ECO: DECISION_GATE is read-write, [7:0] THRESHOLD,
                               [8] ENABLE. With ENABLE at 1, a data or auxiliary carrier
                               whose channel power W is below THRESHOLD x 256 feeds back
                               zero. Like the segment registers it can be written only
                               while CTRL.ENABLE is 0, and takes effect from the next
                               symbol. With DECISION_GATE at its reset value of 0 the
                               output equals the weight revision's
================= ============ ===========================================================

The weight field sits in bits 31 to 24 of ``out_data``; the soft values in
bits 23 to 0 are the same in all six. A channel power of 32,768 or more
saturates the field in the weight and decision-gate revisions, where the
base saturates at 65,536. The ID register tells the revisions apart.

The 117 MHz decision-gate revision adds 200 instances to its weight
revision and the 140 MHz one 214; each removes 28 gates that were left
without loads and moves none. Their constraints come from their patched
copies and differ from their starts' only in the crossing of the new
configuration registers, which are held data like the segment registers
(the 140 MHz copy takes a second patch for its own constraints).

140 MHz grade
-------------

The grade is a drop-in for the base. Its die (1,889.28 x 2,649.78 um), every
signal pin's layer, place and shape, and the TopMetal1 supply straps are the
base's, which the project's own comparison of the two abstracts shows, and
its function on every cycle is the base's, since both are built from the
same RTL and each is proved equivalent to it. Its netlist, timing views and
parasitics are its own, and the chip must take them from the grade's
hand-off folder. The base and its two revisions may be clocked at up to
117 MHz (8.547 ns), the grade at up to 140 MHz (7.142 ns); each also runs
at any slower clock. A workload symbol takes 17,316 cycles, 123.7 us at
140 MHz against 148.0 us at 117 MHz.

The grade carries its own spare cells (105 clusters, 1,470 cells) and
stays at 52.61% utilization, below the ceiling of 52.9%, which left room
for its decision-gate revision within 52 +- 1%. Its weight and
decision-gate revisions are made from the 117 MHz ones' patches, so each
revision gives the same output on every cycle in either grade.

Compact derivative
------------------

The compact derivative answers ID 0x1C1C0102 and does on every cycle what
the 117 MHz decision-gate revision does, with DECISION_GATE read-write from
reset, and it shares the module name ``bazarduzu_icic`` with both
decision-gate revisions. Its die is 1,767.84 x 2,479.68 um
(4,383,677 um2), 12.4% smaller than the other six's, so it cannot take
their place, and their views cannot stand in for its own. Its view files
are named ``bazarduzu_icic_compact`` (``bazarduzu_icic_compact.lef``,
``bazarduzu_icic_compact_slow.lib`` and so on), and the Liberty libraries
inside them ``bazarduzu_icic_compact_slow`` and
``bazarduzu_icic_compact_fast``; the LEF macro and the netlist's module
stay ``bazarduzu_icic``. It may be clocked at up to 117 MHz.

Its pins have the base's names, directions, layers and edges, and lie on
each edge in the base's order (own check ``own_abstract`` against the
base's abstract). Each group keeps its share of its region, so the pins of
the channels keep their distance from the die's bottom or top edge and
those of the central band move closer together:

============================= ====== ====================== ======================
pins                          edge   y in the six (um)      y in the compact (um)
============================= ====== ====================== ======================
``in_data[51:0]``             west   2,351.16 to 2,433.90   2,181.06 to 2,263.80
``in_data[103:52]``           west   2,265.06 to 2,318.40   2,094.96 to 2,148.30
common inputs                 west   894.18 to 2,011.38     859.74 to 1,845.90
``core_clk``                  west   1,334.76               1,248.66
``in_data[155:104]``          west   336.42 to 378.00       336.42 to 378.00
``in_data[207:156]``          west   213.78 to 298.62       213.78 to 298.62
``ahb_*``, ``fabric_clk``     east   1,576.26 to 2,049.18   1,491.00 to 1,879.08
``out_*``                     east   1,296.12 to 1,362.48   1,210.86 to 1,277.64
``test_mode``, ``scan_*``     east   600.60 to 1,073.52     600.60 to 988.26
============================= ====== ====================== ======================

The common inputs are ``in_valid``, ``in_ready``, ``core_rst_n`` and
``in_data[213:208]``. The exact place of every pin is in the derivative's
abstract.

Views
-----

``make handoff`` writes the views of each database into the folder that
the databases table names. The 140 MHz databases' functional SDC is
``bazarduzu_icic_140.sdc``, and each revision's and the derivative's views
come from their patched copies, so the decision-gate revisions and the
derivative hand off constraints that hold the gate's configuration
registers. Each 140 MHz abstract matches the 117 MHz base's in size, pins
and supply pins, the derivative's matches its own outline and the base's
pin order (own check ``own_abstract``), and every revision keeps its
start's pins and outline (the sign-off's frozen check).

===================================== ============================================
file (the derivative's in brackets)   contents
===================================== ============================================
``bazarduzu_icic.gds``                layout with the kit's cell and SRAM views
(``bazarduzu_icic_compact.gds``)
``bazarduzu_icic.lef``                abstract, every used layer blocked over the
                                      die, pins on their edges
``bazarduzu_icic_slow.lib``           timing view at 1.08 V, 125 C, timed from
                                      the slow SPEF
``bazarduzu_icic_fast.lib``           timing view at 1.32 V, -40 C, timed from
                                      the fast SPEF
``bazarduzu_icic_slow.spef``          parasitics with the wire capacitance
                                      scaled by 1.12
``bazarduzu_icic_fast.spef``          parasitics with the wire capacitance
                                      scaled by 0.88
``bazarduzu_icic.v``                  netlist without fill cells
``bazarduzu_icic.sdc``,               constraints of the functional and scan
``bazarduzu_icic_shift.sdc``          shift modes
===================================== ============================================

The sign-off times the slow corner with the wire capacitance of the kit's
nominal extraction scaled by 1.12 and the fast corner with it scaled by
0.88, resistance unchanged. Each SPEF carries its corner's scale as its
``C_UNIT``, over one extraction with the technology LEF's cut resistances,
and each timing view is timed from that SPEF, so both agree with the
sign-off. The own check ``own_port_arc`` compares the ``out_valid``
clock-to-output arc of each slow view at its smallest load with the
sign-off's slow timing of the same arc and allows 0.05 ns; the seven
views are within 0.024 ns.

Each timing view is written in a session with its corner alone, so that the
fast view carries the fast clock-to-output, and from a copy of the SDC
without its driving cells, which the chip gives itself. The views leave
out the block's path exceptions with -through or -to, so they are tighter
than the block.

Release 1.4 re-issues the SPEF and Liberty views of the six 1.3 databases;
their DEFs, netlists, GDS, abstracts and SDCs are unchanged. The 1.3
timing views were timed without any wire: the extraction was written to
the SPEF but never read back into the timer. Their arcs therefore lack the
wire delay inside the block, and the 1.3 SPEFs held the nominal
capacitance at both corners with a tenth of the vias' resistance. At the
slow corner and the smallest load, ``out_valid`` follows the clock by
3.058 ns in the 1.4 view of the 117 MHz base against 1.705 ns in the 1.3
view, and by 2.469 ns against 1.534 ns in the 140 MHz base's (record
"Corner parasitics in the hand-off views"). A chip that timed a 1.3
database with its views must time it again with the 1.4 views, since its
setup margins at the block's outputs were optimistic by about that much.

Spare cells and metal-only changes
----------------------------------

The base carries 106 clusters of spare cells on a grid of 188.0 x 188.2 um
over the core, 1,484 cells and 20,387 um2 in all. Each cluster holds 14
cells in three rows: two inverters (``sg13g2_inv_1``), a buffer
(``sg13g2_buf_2``), a delay cell (``sg13g2_dlygate4sd3_1``), NAND2, NOR2,
A21OI, O21AI, MUX2 and XOR2 cells of drive 1, a scan flop with reset
(``sg13g2_sdfrbp_1``) and three tie cells. Every input is tied to the
level that keeps its output still: the NAND2, A21OI and XOR2 inputs high,
the others low; the flop's clock, D, SCD and SCE low and its RESET_B high.
Each tie cell drives at most 8 inputs of its own cluster. The spares are
named ``spare_<cluster>_<kind>``, carry dont_touch through the flow, and
every row site lies within 206 um of a spare of each kind. The spare flops
are on no scan chain and no clock tree. Every clock leaf of the base has
at most 7 sinks, so each leaf keeps one place for a new flop within the
fanout limit of 8.

A metal-only change on this block is made as the weight revision was:

* the RTL change goes in as a patch, and the patched copy is synthesized
  and proved equivalent to its RTL;
* a layout script (``eco/weight_metal.tcl`` is the example) starts from
  the routed database, renames a spare flop to the new register, rewires
  spare gates and existing nets, and routes the changed nets with Metal4
  and every layer above it held;
* the checks that prove it are the equivalence of the routed netlist with
  the patched RTL; the cone matcher between that netlist and the patched
  synthesis, which must find no new register and no changed endpoint; the
  own check that no cell was added, removed, moved or resized (fill
  included); the own check of changed mask layers; and the whole sign-off,
  whose frozen check holds placement and the layers Via3, Metal4, Via4,
  Metal5, TopVia1 and TopMetal1 to the base.

Against the base, the 117 MHz weight revision changed Metal1, Metal2,
Metal3, Via1 and Via2 and no other layer: five masks. The new wire runs on
Metal2 and Metal3; Metal1 changes only where a Via1 lands on a rewired pin
and where the tie stubs of the used spares' inputs were taken off. Its
cell placement and every layer from Via3 up are those of the base. The
spare flop ``spare_55_flop`` became ``u_output_unit.divisor[11][7]``; the
spare multiplexers ``spare_55_mux2`` and ``spare_98_mux2`` form the new
saturation term and the ID's bit 0.

Against the 140 MHz grade, its weight revision changed the same five
masks, Metal1, Metal2, Metal3, Via1 and Via2, and no other layer; the
grade's placement and every layer from Via3 up are unchanged. There the
spare flop ``spare_83_flop`` became ``u_output_unit.divisor[11][7]``, and
``spare_83_mux2`` and ``spare_96_mux2`` form the saturation term and the
ID's bit 0. The script chooses the spares by distance in the database
that it patches, and the frozen table of each revision's sign-off is
written by its layout stage from that database
(``eco/bazarduzu_icic_metal.frozen.toml``,
``eco/bazarduzu_icic_140_metal.frozen.toml``).

Clocks and resets
-----------------

``core_clk`` (117 MHz, or 140 MHz for the 140 MHz grade) enters on the west edge
in the central band, and
``fabric_clk`` (50 MHz) on the east edge. They are asynchronous to each
other. In scan shift both run at 20 MHz. The block's port budgets count from
the mean clock arrival at its registers, which the chip's clock tree must
balance against its own. The mean insertion delays, from the whole
sign-off of each database, are:

============ ============== ============== ============== ============== ============== ==============
corner       core_clk,      fabric_clk,    core_clk,      fabric_clk,    core_clk,      fabric_clk,
             base           base           weight         weight         decision gate  decision gate
============ ============== ============== ============== ============== ============== ==============
slow         1.710 ns       0.574 ns       1.710 ns       0.574 ns       1.711 ns       0.578 ns
typical      1.087 ns       0.361 ns       1.087 ns       0.361 ns       1.087 ns       0.363 ns
fast         0.731 ns       0.244 ns       0.731 ns       0.244 ns       0.731 ns       0.246 ns
============ ============== ============== ============== ============== ============== ==============

The spread of ``core_clk`` over its registers is 0.46 ns at the slow
corner in all three. The SRAM clocks are tapped 0.75 to 0.95 ns ahead of
their input registers there.

The grade's mean insertion delays, from ``signoff_grade_140`` and its own
clock check, and their difference from the base's:

============ ============== ============== ============== ==============
corner       core_clk,      against the    fabric_clk,    against the
             grade          base           grade          base
============ ============== ============== ============== ==============
slow         1.729 ns       +0.019 ns      0.559 ns       -0.015 ns
typical      1.104 ns       +0.017 ns      0.352 ns       -0.009 ns
fast         0.749 ns       +0.018 ns      0.240 ns       -0.004 ns
============ ============== ============== ============== ==============

The grade's ``core_clk`` spreads over 0.261 ns of its registers at the slow
corner, and its SRAM clocks lead their input registers by 0.62 to 0.91 ns.
A chip tree balanced to the base's insertion delay is within 0.02 ns of the
grade's.

The 140 MHz revisions keep the grade's tree. Their mean insertion delays,
from ``signoff_grade_metal`` and ``signoff_grade_eco``, against each one's
start (the grade for the weight revision, the weight revision for the
decision gate):

============ ============== ============== ============== ==============
corner       core_clk,      fabric_clk,    core_clk,      fabric_clk,
             weight         weight         decision gate  decision gate
============ ============== ============== ============== ==============
slow         1.729 ns       0.559 ns       1.730 ns       0.563 ns
             (+0.000)       (+0.000)       (+0.001)       (+0.004)
typical      1.104 ns       0.353 ns       1.105 ns       0.355 ns
             (+0.000)       (+0.000)       (+0.001)       (+0.003)
fast         0.749 ns       0.240 ns       0.749 ns       0.242 ns
             (+0.000)       (+0.000)       (+0.000)       (+0.002)
============ ============== ============== ============== ==============

The decision-gate revision's new registers are sinks on existing leaves,
which moves the means by a few picoseconds; their memory clock leads stay
at 0.62 to 0.91 ns.

The compact derivative has a tree of its own. Its mean insertion delays,
from ``signoff_compact`` and its own clock check, are 1.774 ns for
``core_clk`` and 0.560 ns for ``fabric_clk`` at the slow corner, 1.142 and
0.353 ns at the typical corner, and 0.779 and 0.240 ns at the fast corner,
0.064 ns later than the 117 MHz base's ``core_clk`` at the slow corner.
Its ``core_clk`` spreads over 0.339 ns of its registers there, and its
SRAM clocks lead their input registers by 0.82 to 0.96 ns. Its branch 3
root clock gate hangs on the clock port's own net, as on the 140 MHz
grade.

``core_rst_n`` may be asserted at any time and is released through the
block's own synchronizer, which drives a buffer tree of 5 levels to the
core's registers. ``ahb_hresetn`` must be released synchronously to
``fabric_clk``, as AHB requires. Each must stay low for at least 80 ns,
and ``ahb_hresetn`` alone also for at least two ``core_clk`` cycles.

Port budgets
------------

================================ ============= ============= ================
ports                            input delay   output delay  clock
================================ ============= ============= ================
``in_*``, ``out_*``              3.4 ns        4.3 ns        core_clk
``ahb_*``                        9.0 ns        9.0 ns        fabric_clk
``scan_*``, ``test_mode``        20% of the    20% of the    the chain's
                                 period        period        clock
================================ ============= ============= ================

Every input is assumed driven by ``sg13g2_buf_2`` (the clocks by
``sg13g2_buf_8``) and every output loaded with 20 fF. Hold budgets are 0.

Supplies
--------

VDD and VSS are block pins on TopMetal1: upright straps of 2.2 um at a pitch
of 75.6 um over the whole height, the two nets alternating. The chip's
TopMetal2 is expected to carry horizontal VDD and VSS straps, a pair every
150 um, each VDD strap 75 um above the die's bottom edge plus a whole number
of pitches and each VSS strap half a pitch above it, with a via stack at
every crossing of the same net. The sign-off's static drop is computed with
these crossings as the feed points (``signoff/power_sources.toml``, written
by ``scripts/power_sources.py``): 450 points on VDD and 425 on VSS. The
share of the 3% budget left to the chip's grid is 3% less the block's own
drop:

============== ================ ================ ================ ===========================
rail           base             weight           decision gate    left to the chip's grid
============== ================ ================ ================ ===========================
VDD            0.20% (2.44 mV)  0.21% (2.46 mV)  0.21% (2.46 mV)  2.79% of the 3% budget
VSS            0.16% (1.93 mV)  0.16% (1.95 mV)  0.16% (1.95 mV)  2.84% of the 3% budget
============== ================ ================ ================ ===========================

At 140 MHz the grade draws more current through the same straps and feed
points. Its drop is 0.24% (2.93 mV) on VDD and 0.20% (2.42 mV) on VSS
(``signoff_grade_140``), which leaves 2.76% and 2.80% of the 3% budget to
the chip's grid. Its weight and decision-gate revisions give the same
drop to the hundredth of a percent (``signoff_grade_metal``: 0.2445% and
0.2017%; ``signoff_grade_eco``: 0.2445% and 0.2015%), so the same shares
are left to the chip.

The compact derivative's TopMetal1 straps keep the same width, pitch and
offset from its own left edge, 23 of VDD and 24 of VSS over its narrower
die. With the chip's TopMetal2 straps placed in the same way from its own
bottom edge, its feed points are its own
(``signoff/power_sources_compact.toml``, written by the same script from
its final DEF): 752 crossings in all. Its drop is 0.12% (1.42 mV) on VDD
and 0.11% (1.34 mV) on VSS (``signoff_compact``), which leaves 2.88% and
2.89% of the 3% budget to the chip's grid.

A chip grid with fewer straps, or one that feeds the block elsewhere, must
recompute the block's share.

Metal fill
----------

None of the seven databases carries metal fill. Its GDS holds the cells'
own shapes, the routing and the supply grid, and the filler cells in the
rows hold only their supply rails. The sign-off's DRC does not check
density and says so in a note. The kit's density deck, run once alone on
the final GDS of the base, of the grade and of the compact derivative
(``run_drc.py --density_only``), gives these densities over the whole die:

============ ========= ========= ========== ============
layer        base      grade     compact    kit's range
============ ========= ========= ========== ============
Activ        32.34%    32.36%    32.88%     35 to 55%
GatPoly      24.80%    24.74%    23.21%     at least 15%
Metal1       25.59%    25.65%    27.60%     35 to 60%
Metal2       15.30%    15.35%    17.49%     35 to 60%
Metal3       18.87%    19.03%    21.65%     35 to 60%
Metal4       18.56%    18.52%    21.04%     35 to 60%
Metal5       12.89%    12.81%    13.69%     35 to 60%
TopMetal1    5.79%     5.79%     5.81%      25 to 70%
============ ========= ========= ========== ============

Every layer but GatPoly lies below the kit's minimum, and the deck also
flags the fill windows of Activ and Metal1 to Metal5 (AFil.g, M1Fil.h to
M5Fil.h). The block therefore cannot pass density alone: the chip's fill
must enter the outline on Activ, Metal1 to Metal5 and TopMetal1, as the
kit's density fill run on the merged GDS and spaced from the block's
shapes by the kit's rules. The abstract blocks every used layer over the
whole die, so the chip's router keeps out, but its fill step must not
honour those blockages. No SPEF of the block holds the fill's capacitance,
so the chip's timing must be run again with the fill extracted, against the
block's setup slack of +0.892 ns (117 MHz databases), +0.223 ns (140 MHz
databases) and +1.151 ns (compact derivative).

Test
----

Scan has 8 chains. A chain's input is ``scan_in[i]`` and its output
``scan_out[i]``. Chains 0 to 6 are on ``core_clk`` and chain 7 on
``fabric_clk``.

========= ========= ========= ========= ========= ========= ========= =========
chain     117 MHz   117 MHz   117 MHz   140 MHz   140 MHz   140 MHz   compact
          base      weight    gate      base      weight    gate
========= ========= ========= ========= ========= ========= ========= =========
0 to 3    1,177     1,177     1,180     1,177     1,177     1,180     1,180
          each      each      each      each      each      each      each
4         1,177     1,178     1,180     1,177     1,177     1,180     1,180
5         1,177     1,177     1,180     1,177     1,178     1,180     1,180
6         1,172     1,172     1,179     1,172     1,172     1,179     1,179
7         128       128       137       128       128       137       137
all       8,362     8,363     8,396     8,362     8,363     8,396     8,396
========= ========= ========= ========= ========= ========= ========= =========

The 117 MHz weight revision's new flop, ``u_output_unit.divisor[11][7]``,
is in chain 4 between ``u_output_unit.shift_q[11][5]`` and
``u_output_unit.word[23]``; the 140 MHz one's is in chain 5 between
``u_output_unit.partial_q[8][9]`` and ``u_output_unit.divisor[9][16]``.
The decision-gate revisions' 33 flops join every chain; three scan links
of each (686, 886 and 1,054 um at 117 MHz; 521, 837 and 1,056 um at
140 MHz) balance the core chains. The compact derivative's chains are
stitched by location from its own placement, with the gate's registers
among them. The unused spare flops (106 in the 117 MHz base, 105 in the
140 MHz one, one fewer in each weight revision, 87 in the compact
derivative) are on no chain. Each database's chains were shifted in simulation on its
final netlist (own check ``own_scan``).

In shift mode ``scan_en`` and ``test_mode`` are high. ``test_mode`` bypasses
the reset synchronizers and deselects the SRAMs; the SRAMs have no BIST
connection.

Power
-----

The sign-off measures on the testbench's workload, at the typical corner.
The standard-cell figures come from the project's own check on zero-delay
activity of the final netlist, from the testbench's idle and sustained
runs; the decision-gate revisions and the compact derivative run with the
gate enabled (THRESHOLD 32), and the 140 MHz databases' bench runs at
7.142 ns.

=============================== ========== ========== ========== ========== ========== ========== ==========
figure                          117 MHz    117 MHz    117 MHz    140 MHz    140 MHz    140 MHz    compact
                                base       weight     gate       base       weight     gate
=============================== ========== ========== ========== ========== ========== ========== ==========
total, SRAMs included           117.7 mW   117.8 mW   117.9 mW   140.8 mW   140.9 mW   141.1 mW   117.4 mW
SRAMs (kit's typical view)      33.6 mW    33.6 mW    33.6 mW    40.1 mW    40.1 mW    40.1 mW    33.6 mW
standard cells at full load     85.82 mW   85.84 mW   85.74 mW   103.03 mW  103.06 mW  102.94 mW  85.21 mW
standard cells while idle       2.88 mW    2.88 mW    3.04 mW    3.46 mW    3.46 mW    3.65 mW    3.12 mW
idle share (limit 15%)          3.4%       3.4%       3.6%       3.4%       3.4%       3.5%       3.7%
=============================== ========== ========== ========== ========== ========== ========== ==========

Every figure is an estimate, since it rests on the typical corner alone
and the SRAM figure on the kit's typical view. The runs that gave them are
``signoff_base_1p1``, ``signoff_metal_1p1`` and ``signoff_eco_1p1``,
``signoff_grade_140``, ``signoff_grade_metal``, ``signoff_grade_eco`` and
``signoff_compact``, and the own checks (``make own_base``, ``own_metal``,
``own_eco``, ``own_grade``, ``own_grade_metal``, ``own_grade_eco``,
``own_compact``) on their parasitics. The 140 MHz databases' standard cells take 20% more than the
117 MHz ones' at full load, in step with the clock, and their idle share
stays at the 117 MHz ones'.

The compact derivative takes 0.5 mW less than the 117 MHz decision-gate
revision at full load, with 2% less wire, and its idle share is 0.1 points
higher.
