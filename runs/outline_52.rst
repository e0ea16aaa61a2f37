Base on the outline at 52%
==========================

The first outline allowed 18% for the clock tree and repair and came out at
49.9% after placement. The floorplan stage now allows the 9.1% that the
routed base of ``signoff_run5`` measured (1,034,540 um2 of cells for
948,537 um2 of scan netlist), which gives a core of 1,879.68 x 2,634.66 um
and a die of 1,889.28 x 2,649.78 um (5,006,176 um2, goal 5,010,000). The
central band lost 42 um and each bank gap 31 um. The channels stay at
200 um.

The flow of commit dcd3ee4 placed and routed the new outline in one pass:
the global route left no overflow after its reroute of 14 nets, the
detailed route ended with 0 violations, and the flow's own report gave
+0.93 ns setup and +0.14 ns hold. The layout went to a whole sign-off
without another attempt.

``signoff_o52_run1``
--------------------

The whole sign-off (both modes, all three corners, ``--record``) passed:

.. code-block:: none

   figures: die_area_um2=5.0062e+06 core_area_um2=4.9523e+06 cell_area_um2=1.0418e+06
     power_mw=116.85 setup_slack_ns=0.93677 hold_slack_ns=0.1237
   SIGNOFF PASS bazarduzu_icic: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record

The utilization check, now two-sided at 52% within one point and measured
on the final layout, failed on the first outline's layout (50.30%) and
passed on this one (52.08%). The other own checks on the run's parasitics
passed but one. The two bank clocks of
branch 3 led their registers by too little at the slow corner:

.. code-block:: none

   clock skew: slow u_branch[3].u_unit.u_bank[0].u_macro/A_CLK leads its 67 registers by 0.597 ns: FAIL
   clock skew: slow u_branch[3].u_unit.u_bank[1].u_macro/A_CLK leads its 67 registers by 0.545 ns: FAIL

The tree stage moves each root clock gate up the tree, so that its memories
can be tapped ahead of its registers. Branch 3's gate came last and found
the root net at its fanout limit of 8: the leaves that the earlier gates
had left still hung on it, since buffers without loads were removed only at
the end of the stage. The gate stayed on its leaf, and its memory taps went
onto the gate's own output. The tree stage of commit c8cd97c removes the
emptied leaves after each gate move. Branch 3's gate then moves 0.198 ns up,
like the others.

``signoff_o52_run2``
--------------------

The layout of flow c8cd97c (same RTL, 09440ab) passed the whole sign-off
again, with ``--record``:

.. code-block:: none

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          8 of 8 items passed
   PASS  lvs          12 of 12 items passed
   figures: die_area_um2=5.0062e+06 core_area_um2=4.9523e+06 cell_area_um2=1.0471e+06
     power_mw=117.02 setup_slack_ns=0.86622 hold_slack_ns=0.12442
   SIGNOFF PASS bazarduzu_icic: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record

The decision loop's slack is a new own check (``scripts/loop_slack.tcl``).
It failed as it should on an SDC that cuts the loop registers ("no path")
and on parasitics of another layout.

``make own_base`` on its parasitics passed every check:

================= ======== ==========================================================
check             verdict  figures
================= ======== ==========================================================
scan shift        pass     8 chains, 8,362 scan flops, each output exact
reset unknowns    pass     no control output unknown after reset (RTL, 1,500 cycles)
utilization       pass     52.18% of the core, against 52 +- 1%
idle power        pass     2.94 mW idle against 85.09 mW at full load (3.5%)
clock arrivals    pass     memory clocks 0.828 to 0.957 ns ahead of their input
                           registers at the slow corner (aim 0.8 +- 0.2 ns)
decision loop     pass     +0.927 ns at the slow corner, all 38 loop registers
                           reached
================= ======== ==========================================================

================================ ================ ================ ================
figure                           signoff_run5     o52_run1         o52_run2
================================ ================ ================ ================
die, um2                         5,167,410        5,006,176        5,006,176
utilization, final layout        50.3%            52.1%            52.2%
placed cells                     60,175           60,623           61,298
setup slack, ns                  +0.566           +0.937           +0.866
hold slack, ns                   +0.113           +0.124           +0.124
power, mW                        117.18           116.85           117.02
static drop VDD / VSS            0.16% / 0.09%    0.20% / 0.16%    0.20% / 0.17%
memory clock lead, slow, ns      0.76 to 0.95     0.55 to 0.97     0.83 to 0.96
================================ ================ ================ ================

The drop rose because the same feed points now serve a smaller die with
the same current. Power is the sign-off's at the typical corner on the
workload, SRAMs included; the SRAM share rests on the kit's typical view
and is an estimate.
