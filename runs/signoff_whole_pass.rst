Whole sign-off passes on the routed base
========================================

``signoff_run4`` judged the layout built from RTL commit 09440ab with the
flow of commit 68a6f36 (registers beside the SRAM pins, 200 um channels,
repair after routing, separate tie net names, the clock fanout guard), in
both modes at the slow, typical and fast corners, and ended:

.. code-block:: none

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          8 of 8 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=51240 core_area_um2=5.1127e+06 cell_area_um2=1.0375e+06
     power_mw=117.25 period_ns=8.547 setup_slack_ns=0.94264 hold_slack_ns=0.11207
   SIGNOFF PASS bazarduzu_icic: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record

It ran with ``--record`` and wrote runs/signoff.csv. Between run2 and this
run the fixes were:

* run2 stopped in the netlist reader on names that the grouped tie cells
  shared with their nets (``memory_tie_194``), and 324 tie nets had no
  parasitics; the nets now carry a suffix of their own;
* the root buffer of ``core_clk`` had 9 loads against the limit of 8,
  because a moved root gate or a memory tap had joined it; the tree script
  now moves them only onto nets with a free load.

The static drop in this run fed the rails over whole pin shapes. A run of
``ir`` alone with the feed points at the assumed chip strap crossings
(``signoff_ir``) gave 0.16% on VDD and 0.09% on VSS.

The layout still held 15 clock buffers without loads, which the gate and
tap moves had left; the flow of commit 5ff0c75 removes them, and the next
whole run (``signoff_run5``) judges that layout.

``signoff_run5`` judged the layout that the committed flow builds (commit
5ff0c75, the same RTL), with the static drop fed at the chip strap
crossings, and passed again:

.. code-block:: none

   figures: synth_cells=51240 core_area_um2=5.1127e+06 cell_area_um2=1.0345e+06
     power_mw=117.18 period_ns=8.547 setup_slack_ns=0.56626 hold_slack_ns=0.11299
   SIGNOFF PASS bazarduzu_icic: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record

Setup slack fell from +0.943 to +0.566 ns with the removal of the unloaded
clock buffers, which moved the repair's choices; it is the figure recorded
in runs/signoff.csv.
