Decision-gate ECO
=================

The change: a data or auxiliary carrier whose W is below THRESHOLD x 256
feeds back zero in every pass while the gate is enabled; DECISION_GATE
(0x024) holds THRESHOLD [7:0] and ENABLE [8]. It is built as a patch of the
frozen RTL (``eco/decision_gate.patch``, also the model, bench, a new case
and the constraints) and a layout script on the routed base of
``signoff_run5`` (``eco/eco.tcl``). ``make eco`` applies the patch to a copy,
synthesizes it, copies the changed cones into the base, routes the touched
nets and proves the result equal to the patched RTL.

=================================== ======================================
figure                              value
=================================== ======================================
instances added                     217, of which 33 flops
instances moved, removed, resized   0, 0, 0
nets rerouted                       466
equivalence with the patched RTL    proved (no point open)
setup, slow corner                  +0.559 ns
hold                                +0.092 ns
power on the workload               117.34 mW
static drop                         0.15%
=================================== ======================================

The new flops (9 in the fabric registers and 24 in the core) are sinks on
leaves of the existing always-on tree; the tree's own cells and places are
unchanged. The core needs three copies of the 8-bit threshold, not two: a
working copy loaded at a symbol's first column changes before the previous
symbol's last carriers reach the table select, so a third copy beside the
sums reloads at every load-pass carrier. The patched specification states
this. The weak flag joins the registered table select ahead of the loop.

Known weaknesses of the ECO: the 24 core flops all joined one core chain and
the 9 fabric flops chain 7, so the chains are unbalanced, and no scan shift
was simulated on the ECO netlist; 43 base gates left without loads stay in
place, so that no base cell is moved or removed; the cone matcher works from
random patterns, so only the final proof vouches for the result, and it runs
after every layout.

Sign-off of the ECO (configuration ``signoff/bazarduzu_icic_eco.toml``, same
limits): a whole run without the decks (``eco_signoff``) passed every check
but ``record``, frozen included, and a run of the decks alone
(``eco_decks``) passed DRC and LVS, both on the same DEF (sha256 51f2fb58).
The record row was missing because neither run had ``--record``; a short
run with ``--record`` (``eco_record``) wrote it. No single whole run has
given SIGNOFF PASS on the ECO yet, so signoff/pending keeps a row for it.

On the 52% base
---------------

``make eco`` rebuilt the ECO on the base of ``signoff_o52_run2`` (flow
c8cd97c). Two changes to the ECO script came with it: the base gates that
the patch leaves without loads are removed, and each new flop joins the
scan chain nearest to it, taking the shorter chains first.

=================================== ======================================
figure                              value
=================================== ======================================
instances added                     198, of which 33 flops
instances removed                   42 base gates without loads
instances moved or resized          0, 0
changes against the limit of 300    240 (``own_eco_changes``)
scan chains                         1,180 x 6, 1,178, 137 (fabric_clk)
equivalence with the patched RTL    proved
=================================== ======================================

``signoff_eco_o52`` is the whole sign-off of this layout
(``signoff/bazarduzu_icic_eco.toml``, both modes, all three corners, with
``--record``):

.. code-block:: none

   PASS  frozen       5 of 5 items passed
         note: clock_tree: frozen.except allows 33 changes
         note: placement: frozen.except allows 42 changes
   PASS  slack        36 of 36 items passed
   PASS  drc          8 of 8 items passed
   PASS  lvs          12 of 12 items passed
   figures: synth_cells=51427 die_area_um2=5.0062e+06 cell_area_um2=1.0503e+06
     power_mw=117.2 setup_slack_ns=0.86384 hold_slack_ns=0.12446
   SIGNOFF PASS bazarduzu_icic_eco: 30 passed; not applicable: rebuilt,
     levels, faults, record

The 33 clock-tree changes are the new flops joining existing always-on
leaves; the 42 placement changes are the removed gates. The pending row of
the ECO is removed.

``make own_eco`` on the parasitics of ``signoff_eco_o52`` passed every
check:

================= ======== ==========================================================
check             verdict  figures
================= ======== ==========================================================
changed instances pass     240 against 300 (198 added, 42 removed, none moved)
scan shift        pass     8 chains, 8,395 scan flops, each output exact
reset unknowns    pass     patched RTL, no control output unknown after reset
utilization       pass     52.25% of the core, against 52 +- 1%
idle power        pass     3.10 mW idle against 84.98 mW at full load (3.7%), with
                           the gate enabled at THRESHOLD 32 in every set
clock arrivals    pass     memory clocks 0.828 to 0.957 ns ahead of their input
                           registers at the slow corner
decision loop     pass     +0.906 ns at the slow corner
================= ======== ==========================================================

The count of changed instances (``scripts/eco_changes.py``) was seen to
fail with a limit of 10, on a copy of the DEF with 120 cells moved by
0.48 um (363 changes), and on a truncated DEF.

The idle and workload runs leave the gate off, so the power check runs
copies of their cases with ENABLE and THRESHOLD 32 in every configuration
set, with the expected words from the patched model
(``scripts/gate_cases.py``). THRESHOLD 32 changes 1,109 of the workload's
11,234 words.
