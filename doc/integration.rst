Integration notes
=================

Bazarduzu-ICIC is delivered as a hard block in seven databases. Six of
them, in two speed grades of three stacked revisions each, share one
outline, one set of pin places, the supply straps and the port budgets, so
the chip takes any of those six in the same place. The seventh, the compact
derivative, has the function of the 117 MHz decision-gate revision on an
outline of its own, so the chip gives it a place of its own. This page
gives what the chip needs beyond the ports and registers of the interface
description.

Databases
---------

Within a grade, each revision is made on the routed database of the one
before it, without the base's fill, and keeps its cells in their places.
The 140 MHz grade's base is laid out anew from the same RTL and stands
beside the 117 MHz base; its two revisions are made from the same patches
as the 117 MHz ones. The compact derivative is a new layout of the RTL
with the weight and decision-gate patches, at 60% utilization.

========== ============== ============ ======== ======================= ========================================== ==============================
database   revision       ID           clock    die (um)                sign-off configuration                     views (``make handoff``)
========== ============== ============ ======== ======================= ========================================== ==============================
117 MHz    base           0x1C1C0100   8.547 ns 1,889.76 x 2,649.78     ``signoff/bazarduzu_icic.toml``            ``build/pnr/handoff``
117 MHz    weight         0x1C1C0101   8.547 ns 1,889.76 x 2,649.78     ``signoff/bazarduzu_icic_metal.toml``      ``build/metal/pnr/handoff``
117 MHz    decision gate  0x1C1C0102   8.547 ns 1,889.76 x 2,649.78     ``signoff/bazarduzu_icic_eco.toml``        ``build/eco/pnr/handoff``
140 MHz    base           0x1C1C0100   7.142 ns 1,889.76 x 2,649.78     ``signoff/bazarduzu_icic_140.toml``        ``build/grade/pnr/handoff``
140 MHz    weight         0x1C1C0101   7.142 ns 1,889.76 x 2,649.78     ``signoff/bazarduzu_icic_140_metal.toml``  ``build/grade_metal/pnr/handoff``
140 MHz    decision gate  0x1C1C0102   7.142 ns 1,889.76 x 2,649.78     ``signoff/bazarduzu_icic_140_eco.toml``    ``build/grade_eco/pnr/handoff``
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
base              0x1C1C0100   the RTL, laid out with spare cells;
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

The 117 MHz decision-gate revision adds 189 instances to its weight
revision and the 140 MHz one 212 (own checks ``own_enable_eco`` and
``own_lead_grade_eco``). They remove 30 and 31 gates that were left
without loads, and move none. Their constraints come from their patched
copies and differ from their starts' only in the crossing of the new
configuration registers, which are held data like the segment registers
(the 140 MHz copy takes a second patch for its own constraints).

140 MHz grade
-------------

The grade is a drop-in for the base. Its die (1,889.76 x 2,649.78 um), every
signal pin's layer, place and shape, and the TopMetal1 supply straps are the
base's, which the project's own comparison of the two abstracts shows, and
its function on every cycle is the base's, since both are built from the
same RTL and each is proved equivalent to it. Its netlist, timing views and
parasitics are its own, and the chip must take them from the grade's
hand-off folder. The base and its two revisions may be clocked at up to
117 MHz (8.547 ns), the grade at up to 140 MHz (7.142 ns); each also runs
at any slower clock. A workload symbol takes 17,316 cycles, 123.7 us at
140 MHz against 148.0 us at 117 MHz.

The grade carries its own spare cells (154 clusters, 2,156 cells) and
stays at 52.66% utilization, below the ceiling of 52.9%, which leaves room
for its decision-gate revision within 52 +- 1% (52.73%). Its weight and
decision-gate revisions are made from the 117 MHz ones' patches, so each
revision gives the same output on every cycle in either grade.

Compact derivative
------------------

The compact derivative answers ID 0x1C1C0102 and does on every cycle what
the 117 MHz decision-gate revision does, with DECISION_GATE read-write from
reset, and it shares the module name ``bazarduzu_icic`` with both
decision-gate revisions. Its die is 1,767.84 x 2,479.68 um
(4,383,677 um2), 12.5% smaller than the other six's, so it cannot take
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
``in_data[51:0]``             west   2,351.16 to 2,432.64   2,181.06 to 2,262.54
``in_data[103:52]``           west   2,270.94 to 2,313.78   2,100.84 to 2,143.68
common pins                   west   893.34 to 1,774.92     858.90 to 1,637.16
``core_clk``                  west   1,334.76               1,248.66
``in_data[155:104]``          west   315.42 to 373.80       315.42 to 373.80
``in_data[207:156]``          west   219.66 to 288.96       219.66 to 288.96
``ahb_*``, ``fabric_clk``     east   1,576.26 to 2,049.18   1,491.00 to 1,879.08
``out_*``                     east   1,301.58 to 1,362.48   1,216.32 to 1,277.22
``test_mode``, ``scan_*``     east   601.02 to 1,073.52     601.02 to 988.26
============================= ====== ====================== ======================

The common pins are ``in_valid``, ``in_ready``, ``core_rst_n`` and
``in_data[213:208]``. The exact place of every pin is in the derivative's
abstract.

Views
-----

``make handoff`` writes the views of each database into the folder that
the databases table names. Each revision's and the derivative's views come
from their patched copies, so the decision-gate revisions and the
derivative hand off constraints that hold the gate's configuration
registers. Each 140 MHz abstract matches the 117 MHz base's in size, pins
and supply pins, the derivative's matches its own outline and the base's
pin order (own check ``own_abstract``), and every revision keeps its
start's pins and outline (the sign-off's frozen check).

===================================== ============================================
file (the derivative's in brackets)   contents
===================================== ============================================
``bazarduzu_icic.gds``                layout with the kit's cell and SRAM views,
(``bazarduzu_icic_compact.gds``)      and the fill of the three filled databases
``bazarduzu_icic.lef``                abstract, every used layer blocked over the
                                      die, pins on their edges
``bazarduzu_icic_slow.lib``           timing view at 1.08 V, 125 C, timed from
                                      the slow SPEF
``bazarduzu_icic_fast.lib``           timing view at 1.32 V, -40 C, timed from
                                      the fast SPEF
``bazarduzu_icic_slow.spef``          parasitics with the wire capacitance
                                      scaled by 1.12, the fill grounded in the
                                      filled databases
``bazarduzu_icic_fast.spef``          parasitics with the wire capacitance
                                      scaled by 0.88, without fill
``bazarduzu_icic.v``                  netlist without fill and decap cells
``bazarduzu_icic_slow.sdc``,          constraints of the functional mode, one
``bazarduzu_icic_fast.sdc``           file for each corner
``bazarduzu_icic_shift_slow.sdc``,    constraints of the scan shift mode, one
``bazarduzu_icic_shift_fast.sdc``     file for each corner
===================================== ============================================

The delivered SDCs stand alone and read in any SDC reader. OpenROAD's
timer writes each from the routed database and its corner's SPEF, so every
object is named and every budget is a number. The project's constraints
give each port delay against the clock arrival at the register nearest
the mean arrival of the block's registers; in the delivered files that
arrival is added to the port delay as a number against the clock port, late for a maximum and early for a
minimum delay, so each file holds its own corner's clock insertion delay.
A chip that times the block's netlist flat therefore takes the SDC of the
corner that it times. The own check ``own_sdc_read`` reads every delivered
SDC of the seven databases in a fresh OpenSTA process with the sign-off
tools' folder hidden, and requires the worst setup and hold slack at every
data port to equal, within 1 ps, those of the same layout under the
project's constraints. The files in ``constraints/`` are the project's
sign-off constraints and are not handed off.

The sign-off times the slow corner with the wire capacitance of the kit's
nominal extraction scaled by 1.12 and the fast corner with it scaled by
0.88, resistance unchanged. Each SPEF carries its corner's scale as its
``C_UNIT``, over one extraction with the technology LEF's cut resistances,
and each timing view is timed from that SPEF. The slow SPEF of a filled
database comes from the extraction with the fill grounded (section "Metal
fill"), and its fast SPEF from the extraction without fill, so that a
chip's hold check at the block's ports gains no margin from the fill.
The own check ``own_port_arc`` compares the ``out_valid`` clock-to-output
arc of each slow view at its smallest load with the slow timing of the
same arc in the routed layout, on the sign-off's parasitics or, in a
filled database, on those with the fill grounded, and allows 0.05 ns:

================ ============ ============ ============
database         view         layout       difference
================ ============ ============ ============
117 MHz base     2.7729 ns    2.7695 ns    +0.0035 ns
117 MHz weight   2.6733 ns    2.6516 ns    +0.0217 ns
117 MHz gate     2.6745 ns    2.6527 ns    +0.0218 ns
140 MHz base     3.1442 ns    3.1382 ns    +0.0060 ns
140 MHz weight   3.0435 ns    3.0174 ns    +0.0261 ns
140 MHz gate     3.0444 ns    3.0184 ns    +0.0261 ns
compact          3.1489 ns    3.1471 ns    +0.0017 ns
================ ============ ============ ============

In the three 140 MHz databases the port buffers of 27 bits of
``out_data``, of ``out_valid`` and of one ``scan_out`` are delay cells that
repair put there, so those outputs settle later in the cycle than the
117 MHz databases' (``out_valid`` 3.14 ns after the clock port at the slow
corner, in the view); the block still meets its output budget of 4.3 ns
before the clock, with +0.942 ns at ``out_data[15]`` (``signoff_lead_grade``).

Each timing view is written in a session with its corner alone, so that the
fast view carries the fast clock-to-output, and from a copy of the SDC
without its driving cells, which the chip gives itself. The views leave
out the block's path exceptions with -through or -to, so they are tighter
than the block.

Spare cells and metal-only changes
----------------------------------

The base carries 107 clusters of spare cells on a grid of 188.0 x 188.2 um
over the core, 1,498 cells and 20,579 um2 in all. Each cluster holds 14
cells in three rows: two inverters (``sg13g2_inv_1``), a buffer
(``sg13g2_buf_2``), a delay cell (``sg13g2_dlygate4sd3_1``), NAND2, NOR2,
A21OI, O21AI, MUX2 and XOR2 cells of drive 1, a scan flop with reset
(``sg13g2_sdfrbp_1``) and three tie cells. Every input is tied to the
level that keeps its output still: the NAND2, A21OI and XOR2 inputs high,
the others low; the flop's clock, D, SCD and SCE low and its RESET_B high.
Each tie cell drives at most 8 inputs of its own cluster. The spares are
named ``spare_<cluster>_<kind>``, carry dont_touch through the flow, and
every row site lies within 203.7 um of a spare of each kind. The spare flops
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
spare flop ``spare_49_flop`` became ``u_output_unit.divisor[11][7]``; the
spare multiplexers ``spare_49_mux2`` and ``spare_96_mux2`` form the new
saturation term and the ID's bit 0.

Against the 140 MHz grade, its weight revision changed the same five masks,
Metal1, Metal2, Metal3, Via1 and Via2, and no other layer; the grade's
placement and every layer from Via3 up are unchanged. There the spare flop
``spare_51_flop`` became ``u_output_unit.divisor[11][7]``, and
``spare_51_mux2`` and ``spare_99_mux2`` form the saturation term and the
ID's bit 0. The script takes the free spare nearest to the logic in the
database that it patches, passing over every spare whose output pin lies
under another net's Metal2 wire or within 0.21 um of one, since the held
wiring cannot move and the router would find no access to the pin. The
frozen table of each revision's sign-off is written by its layout stage
from that database (``eco/bazarduzu_icic_metal.frozen.toml``,
``eco/bazarduzu_icic_140_metal.frozen.toml``).

Clocks and resets
-----------------

``core_clk`` (117 MHz, or 140 MHz for the 140 MHz grade) enters on the west
edge in the central band, and ``fabric_clk`` (50 MHz) on the east edge.
They are asynchronous to each other. In scan shift both run at 20 MHz. The
block's port budgets count from the mean clock arrival at its registers,
which the chip's clock tree must balance against its own. The mean
insertion delays from the whole sign-off of each database
(``signoff_enable_base``, ``signoff_enable_metal``, ``signoff_enable_eco``,
``signoff_lead_grade``, ``signoff_lead_grade_metal``,
``signoff_lead_grade_eco``, ``signoff_enable_compact``) are:

================ =========== =========== =========== =========== =========== ===========
database         core_clk,   core_clk,   core_clk,   fabric_clk, fabric_clk, fabric_clk,
                 slow        typical     fast        slow        typical     fast
================ =========== =========== =========== =========== =========== ===========
117 MHz base     1.787 ns    1.145 ns    0.780 ns    0.551 ns    0.347 ns    0.237 ns
117 MHz weight   1.787 ns    1.145 ns    0.780 ns    0.551 ns    0.347 ns    0.237 ns
117 MHz gate     1.787 ns    1.146 ns    0.780 ns    0.554 ns    0.350 ns    0.239 ns
140 MHz base     1.828 ns    1.163 ns    0.790 ns    0.542 ns    0.342 ns    0.233 ns
140 MHz weight   1.828 ns    1.163 ns    0.790 ns    0.542 ns    0.342 ns    0.233 ns
140 MHz gate     1.829 ns    1.164 ns    0.790 ns    0.547 ns    0.345 ns    0.235 ns
compact          2.026 ns    1.293 ns    0.878 ns    0.439 ns    0.278 ns    0.190 ns
================ =========== =========== =========== =========== =========== ===========

The sign-off times the three filled databases without their fill. With the
fill grounded, their own clock checks put the mean ``core_clk`` arrival at
the slow corner at 1.861 ns in the 117 MHz base, 1.911 ns in the 140 MHz
base and 2.117 ns in the compact derivative, and their slow hand-off SDCs
are written with the fill grounded. The own clock checks give the spread of
``core_clk`` over its registers and the lead of the SRAM clocks over their
input registers at the slow corner, with the fill grounded in the filled
databases (``own_enable_base``, ``own_enable_metal``, ``own_enable_eco``,
``own_lead_grade``, ``own_lead_grade_metal``, ``own_lead_grade_eco``,
``own_enable_compact``):

================ ================ ============================
database         core_clk spread  SRAM clock lead
================ ================ ============================
117 MHz base     0.362 ns         0.647 to 0.974 ns
117 MHz weight   0.370 ns         0.646 to 0.950 ns
117 MHz gate     0.370 ns         0.646 to 0.950 ns
140 MHz base     0.268 ns         0.753 to 0.928 ns
140 MHz weight   0.289 ns         0.750 to 0.929 ns
140 MHz gate     0.272 ns         0.750 to 0.929 ns
compact          0.367 ns         0.829 to 0.986 ns
================ ================ ============================

The revisions keep their bases' trees. The decision-gate revisions' new
registers are sinks on existing leaves, which moves the means by 5 ps at
most. The 140 MHz base's ``core_clk`` arrives 0.041 ns later than the
117 MHz base's at the slow corner, and its ``fabric_clk`` 0.009 ns
earlier, so a chip tree balanced to the 117 MHz base is not balanced to the
grade. Every SRAM clock leads its input registers by 0.8 +- 0.2 ns at the
slow corner in all seven databases. Setup and hold are met on every path,
the memories' included, in each whole sign-off and in the filled
databases' timing with fill (section "Metal fill").

The compact derivative has a tree of its own. Its ``core_clk`` arrives
0.239 ns later than the 117 MHz base's at the slow corner, and its
``fabric_clk`` 0.112 ns earlier. The root clock gate of its branch 3 hangs
on the net in front of the tree's root buffer, which a buffer at the clock
port drives.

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
block's own drop comes from the whole sign-offs (``signoff_enable_base``,
``signoff_enable_metal``, ``signoff_enable_eco``), and the share of the 3%
budget left to the chip's grid is 3% less the largest of them:

============== ================ ================ ================ ===========================
rail           base             weight           decision gate    left to the chip's grid
============== ================ ================ ================ ===========================
VDD            0.22% (2.66 mV)  0.18% (2.21 mV)  0.18% (2.21 mV)  2.78% of the 3% budget
VSS            0.16% (1.91 mV)  0.16% (1.86 mV)  0.16% (1.86 mV)  2.84% of the 3% budget
============== ================ ================ ================ ===========================

At 140 MHz the grade draws more current through the same straps and feed
points. Its databases' drop (``signoff_lead_grade``,
``signoff_lead_grade_metal``, ``signoff_lead_grade_eco``), and the
share of the budget that the largest of them leaves to the chip's grid,
are:

============== ================ ================ ================ ===========================
rail           base             weight           decision gate    left to the chip's grid
============== ================ ================ ================ ===========================
VDD            0.24% (2.91 mV)  0.31% (3.75 mV)  0.31% (3.75 mV)  2.69% of the 3% budget
VSS            0.20% (2.35 mV)  0.21% (2.50 mV)  0.21% (2.50 mV)  2.79% of the 3% budget
============== ================ ================ ================ ===========================

The compact derivative's TopMetal1 straps keep the same width, pitch and
offset from its own left edge, 23 of VDD and 24 of VSS over its narrower
die. With the chip's TopMetal2 straps placed in the same way from its own
bottom edge, its feed points are its own
(``signoff/power_sources_compact.toml``, written by the same script from
its final DEF): 368 on VDD and 384 on VSS. Its drop is 0.22% (2.63 mV) on
VDD and 0.11% (1.37 mV) on VSS (``signoff_enable_compact``), which leaves
2.78% and 2.89% of the 3% budget to the chip's grid.

A chip grid with fewer straps, or one that feeds the block elsewhere, must
recompute the block's share.

Metal fill
----------

The 117 MHz base, the 140 MHz base and the compact derivative carry fill of
their own, and their GDS is the fill stage's. The fill stage runs on the
routed database and changes filler instances alone, so every logic cell,
wire and via stays as routed. It places decap cells (``sg13g2_decap_8``,
``sg13g2_decap_4``) in place of plain filler wherever their Metal1 keeps
the kit's spacing to the routed Metal1, and plain fill cells
(``sg13g2_fill_2``, ``sg13g2_fill_1``) in the gaps left. The plain fill
cells carry Activ and GatPoly as well as the supply rails. The stage then
adds Activ fill and metal fill on Metal1 to TopMetal1 to the GDS, and the
kit's no-fill markers over the die on Activ, Metal1 to Metal5 and
TopMetal1, so that the chip's fill keeps out of the block on those layers.
There is no marker on GatPoly or on TopMetal2. TopMetal2 and its fill over
the block are the chip's.

The sign-off's DRC does not check density and says so in a note. The own
density check runs the kit's density deck on the GDS of each filled
database and gives these densities over the whole die, with no 800 um
window outside its limits (``own_enable_base``, ``own_lead_grade``,
``own_enable_compact``). The last column but one was measured with the
kit's density deck on the GDS of the release 1.4 117 MHz base, which had
no fill:

============ ========= ========= ========= =============== ============
layer        117 MHz   140 MHz   compact   release 1.4     kit's range
             base      base                base, no fill
============ ========= ========= ========= =============== ============
Activ        41.24%    41.24%    41.13%    32.34%          35 to 55%
GatPoly      26.49%    26.42%    24.61%    24.80%          at least 15%
Metal1       41.36%    41.37%    40.63%    25.59%          35 to 60%
Metal2       38.33%    38.30%    36.55%    15.30%          35 to 60%
Metal3       39.14%    39.06%    37.54%    18.87%          35 to 60%
Metal4       39.94%    39.87%    39.37%    18.56%          35 to 60%
Metal5       39.40%    39.16%    39.09%    12.89%          35 to 60%
TopMetal1    35.00%    35.00%    35.01%    5.79%           25 to 70%
============ ========= ========= ========= =============== ============

The sign-off's extraction passes over the fill, so the whole sign-off
times each filled database without it. The own fill-timing check times the
same layout again with the fill's metal as a grounded net, the pessimistic
case for setup, with the sign-off's extraction rules and corner scales, in
both modes and at both corners. The worst slack of each filled database,
and the memory read margin at the slow corner with fill from its own clock
check, are:

=============================== ============== ============== ==============
figure                          117 MHz base   140 MHz base   compact
=============================== ============== ============== ==============
setup slack without fill        +0.808 ns      +0.396 ns      +1.012 ns
setup slack with fill           +0.725 ns      +0.294 ns      +0.955 ns
hold slack without fill         +0.126 ns      +0.064 ns      +0.129 ns
hold slack with fill            +0.127 ns      +0.081 ns      +0.126 ns
memory read margin with fill    +1.662 ns      +0.383 ns      +1.854 ns
=============================== ============== ============== ==============

The worst setup slack lies at the slow corner and the worst hold slack at
the fast corner in each.

The four revisions carry no fill. Their GDS holds the cells' own shapes,
the routing, the supply grid and plain fill cells in the rows, with no
decap cells and no no-fill markers, and like the bases before fill they lie
below the kit's minimum density on every layer but GatPoly. A chip that
takes a revision must fill the outline itself on Activ, Metal1 to Metal5
and TopMetal1, with the kit's density fill run on the merged GDS and spaced
from the block's shapes by the kit's rules. The abstract blocks every used
layer over the whole die, so the chip's router keeps out, but its fill step
must not honour those blockages. No SPEF of a revision holds the fill's
capacitance, so the chip's timing must be run again with the fill
extracted, against the revisions' setup slack of +0.808 ns (117 MHz
weight), +0.806 ns (117 MHz decision gate) and +0.396 ns (both 140 MHz
revisions) from their whole sign-offs.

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
is in chain 4 between ``u_output_unit.shift_q[11][1]`` and
``u_output_unit.shift_i[11][1]``; the 140 MHz one's is in chain 5 between
``u_output_unit.divisor[11][11]`` and ``u_output_unit.divisor[11][12]``.
The decision-gate revisions' 33 flops join every chain where they keep the
core chains balanced, which costs long scan links: the three longest are
655, 879 and 1,059 um at 117 MHz and 486, 825 and 1,054 um at 140 MHz. The
compact derivative's chains are stitched by location from its own
placement, with the gate's registers among them. The unused spare flops
(107 in the 117 MHz base, 154 in the 140 MHz one, one fewer in each weight
and decision-gate revision, 86 in the compact derivative) are on no chain.
Each database's chains were shifted in simulation on its final netlist (own
check ``own_scan``).

In shift mode ``scan_en`` and ``test_mode`` are high. ``test_mode`` bypasses
the reset synchronizers and deselects the SRAMs; the SRAMs have no BIST
connection.

Power
-----

The sign-off measures on the testbench's workload, at the typical corner.
The own power check takes zero-delay activity of the final netlist from
the testbench's idle and sustained runs. The decision-gate revisions and
the compact derivative run with the gate enabled (THRESHOLD 32), and the
140 MHz databases' bench runs at 7.142 ns.

=============================== ========== ========== ========== ========== ========== ========== ==========
figure                          117 MHz    117 MHz    117 MHz    140 MHz    140 MHz    140 MHz    compact
                                base       weight     gate       base       weight     gate
=============================== ========== ========== ========== ========== ========== ========== ==========
total, SRAMs included           117.8 mW   117.7 mW   117.9 mW   140.4 mW   140.3 mW   140.5 mW   118.3 mW
SRAMs (kit's typical view)      33.6 mW    33.6 mW    33.6 mW    40.1 mW    40.1 mW    40.1 mW    33.6 mW
standard cells at full load     86.88 mW   85.78 mW   85.67 mW   103.81 mW  102.52 mW  102.39 mW  87.02 mW
standard cells while idle       3.07 mW    2.91 mW    3.07 mW    3.56 mW    3.39 mW    3.58 mW    3.28 mW
idle share (limit 15%)          3.5%       3.4%       3.6%       3.4%       3.3%       3.5%       3.8%
=============================== ========== ========== ========== ========== ========== ========== ==========

Every figure is an estimate, since it rests on the typical corner alone and
the SRAM figure on the kit's typical view. The totals and the SRAM figures
come from the whole sign-offs (``signoff_enable_base``,
``signoff_enable_metal``, ``signoff_enable_eco``, ``signoff_lead_grade``,
``signoff_lead_grade_metal``, ``signoff_lead_grade_eco``,
``signoff_enable_compact``), whose extraction passes over the fill. The
standard-cell figures come from the own checks (``own_enable_base``,
``own_enable_metal``, ``own_enable_eco``, ``own_lead_grade``,
``own_lead_grade_metal``, ``own_lead_grade_eco``,
``own_enable_compact``) on the typical parasitics, with the fill grounded
in the three filled databases, so their figures include the fill's
capacitance and the revisions' do not.

The 140 MHz databases' standard cells take about 20% more than the 117 MHz
ones' at full load, in step with the clock, and their idle share stays
within 0.1 points of the 117 MHz ones'. The compact derivative's standard
cells take 1.35 mW more than the 117 MHz decision-gate revision's at full
load, with the fill's capacitance and 0.9% more wire, and its idle share is
0.2 points higher.