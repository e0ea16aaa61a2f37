Integration notes
=================

Bazarduzu-ICIC is delivered as a hard block in two revisions. The base
revision is the frozen RTL as signed off. The decision-gate revision is the
same layout after a functional ECO that makes DECISION_GATE a working
register. Both have the same outline, pins, supplies and port budgets, and
the chip takes either one. Each comes with its GDS, abstract LEF, Liberty
timing views at the slow and fast corners, SPEF, netlist and constraints.
``make handoff`` writes the base's views into ``build/pnr/handoff`` and the
decision-gate revision's into ``build/eco/pnr/handoff``. This page gives
what the chip needs beyond the ports and registers of the interface
description.

Revisions
---------

================= =========================================================
revision          differences
================= =========================================================
base              DECISION_GATE (0x024) is reserved and reads 0
decision gate     DECISION_GATE is read-write: [7:0] THRESHOLD, [8] ENABLE.
                  With ENABLE at 1, a data or auxiliary carrier whose
                  channel power W is below THRESHOLD x 256 feeds back zero.
                  Like the segment registers it can be written only while
                  CTRL.ENABLE is 0, and takes effect from the next symbol.
                  With DECISION_GATE at its reset value of 0 the output
                  equals the base's.
================= =========================================================

The ports, their budgets and the scan ports are the same in both. The
decision-gate revision's constraints come from its patched copy and differ
only in the crossing of the new configuration register.

Views
-----

===================================== ============================================
file                                  contents
===================================== ============================================
``bazarduzu_icic.gds``                layout with the kit's cell and SRAM views
``bazarduzu_icic.lef``                abstract, every used layer blocked over the
                                      die, pins on their edges
``bazarduzu_icic_slow.lib``           timing view at 1.08 V, 125 C
``bazarduzu_icic_fast.lib``           timing view at 1.32 V, -40 C
``bazarduzu_icic_slow.spef``,         parasitics; the kit's extraction rules are
``bazarduzu_icic_fast.spef``          nominal, so both files hold the same values
``bazarduzu_icic.v``                  netlist without fill cells
``bazarduzu_icic.sdc``,               constraints of the functional and scan
``bazarduzu_icic_shift.sdc``          shift modes
===================================== ============================================

Each timing view is written in a session with its corner alone, so that the
fast view carries the fast clock-to-output, and from a copy of the SDC
without its driving cells, which the chip gives itself. The views leave
out the block's path exceptions with -through or -to, so they are tighter
than the block.

Clocks and resets
-----------------

``core_clk`` (117 MHz) enters on the west edge in the central band, and
``fabric_clk`` (50 MHz) on the east edge. They are asynchronous to each
other. In scan shift both run at 20 MHz. The block's port budgets count from
the mean clock arrival at its registers, which the chip's clock tree must
balance against its own. The mean insertion delays, from the sign-off of
each revision, are:

============ ============= ============= ============= =============
corner       core_clk,     fabric_clk,   core_clk,     fabric_clk,
             base          base          decision gate decision gate
============ ============= ============= ============= =============
slow         1.776 ns      0.638 ns      1.777 ns      0.641 ns
typical      1.126 ns      0.404 ns      1.127 ns      0.405 ns
fast         0.760 ns      0.277 ns      0.761 ns      0.278 ns
============ ============= ============= ============= =============

The spread of ``core_clk`` over its registers is 0.46 ns at the slow
corner. The SRAM clocks are tapped 0.83 to 0.96 ns ahead of their input
registers there.

``core_rst_n`` may be asserted at any time and is released through the
block's own synchronizer. ``ahb_hresetn`` must be released synchronously to
``fabric_clk``, as AHB requires. Each must stay low for at least 80 ns.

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
by ``scripts/power_sources.py``): 450 points on VDD and 425 on VSS.

============== ================ ================ =========================
rail           base             decision gate    left to the chip's grid
============== ================ ================ =========================
VDD            0.20% (2.45 mV)  0.20% (2.45 mV)  2.80% of the 3% budget
VSS            0.17% (1.98 mV)  0.17% (1.98 mV)  2.83% of the 3% budget
============== ================ ================ =========================

A chip grid with fewer straps, or one that feeds the block elsewhere, must
recompute the block's share.

Test
----

Scan has 8 chains. A chain's input is ``scan_in[i]`` and its output
``scan_out[i]``. Chains 0 to 6 are on ``core_clk`` and chain 7 on
``fabric_clk``.

========= ============= ==============
chain     base          decision gate
========= ============= ==============
0 to 5    1,177 each    1,180 each
6         1,172         1,178
7         128           137
========= ============= ==============

In shift mode ``scan_en`` and ``test_mode`` are high. ``test_mode`` bypasses
the reset synchronizers and deselects the SRAMs; the SRAMs have no BIST
connection.

Power
-----

The sign-off measures on the testbench's workload, at the typical corner:

=============================== ============== ==============
figure                          base           decision gate
=============================== ============== ==============
total, SRAMs included           117.0 mW       117.2 mW
SRAMs (kit's typical view)      33.6 mW        33.6 mW
standard cells at full load     85.09 mW       84.98 mW
standard cells while idle       2.94 mW        3.10 mW
idle share (limit 15%)          3.5%           3.7%
=============================== ============== ==============

The standard-cell figures come from the project's own check on zero-delay
activity of the final netlist, with the decision gate enabled in the second
revision. Every figure is an estimate, since it rests on the typical corner
alone and the SRAM figure on the kit's typical view.
