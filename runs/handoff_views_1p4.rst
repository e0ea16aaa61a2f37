Corner parasitics in the hand-off views
=======================================

A chip times Bazarduzu-ICIC with the Liberty view of each corner that
``flow/handoff.tcl`` writes into the hand-off folder of each database. The
sign-off times the slow corner (slow_1p08V_125C) with the capacitance of the
kit's nominal extraction scaled by 1.12 and the fast corner
(fast_1p32V_m40C) scaled by 0.88, with the resistance unchanged. It writes
the factor as the ``C_UNIT`` of each corner's SPEF, over one extraction
with the kit's rules file (the flow's ``$rc_rules``) and the technology
LEF's cut resistances.

What the 1.3 views were timed from
----------------------------------

The 1.3 script extracted the routed block, wrote the SPEF and then wrote
the timing view in the same session. The router's extraction reaches its
timer only through ``read_spef``, and its log says so:

.. code-block:: none

   [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction; -for_timing brings it at once.

No SPEF was read, so every 1.3 view was timed from pin capacitances alone,
without any wire resistance or capacitance. On the 117 MHz base, OpenSTA on
the final netlist with no parasitics, the view's SDC, no derates and no
load on ``out_valid`` gives 1.7044 ns from ``core_clk`` to ``out_valid``
rising (62,862 drivers without parasitics), and the 1.3 slow view holds
1.70435 ns (early) and 1.70491 ns (late) at the same point. The 1.3 SPEF
files were nominal for both corners (``*C_UNIT 1 PF``). Their vias also
carried a tenth of the technology LEF's resistance (2 ohm against 20 ohm
on Via1 to Via4), which the platform's RC settings leave in the database,
so the resistance per net was 0.16 of the sign-off's (median over the
base's nets).

The old script from ``git show HEAD:flow/handoff.tcl`` was run again on
the present databases into a scratch folder (run ``views_old``). Its 12
Liberty files are byte for byte those of the release run's build of 1.3
(``release_run_1p3``).

Change
------

Each corner still runs in a session of its own. The script now:

* sets each cut layer back to the resistance of the technology LEF before
  it extracts;
* writes the extraction once and copies it into the corner's SPEF with
  ``*C_UNIT 1.12 PF`` (slow) or ``*C_UNIT 0.88 PF`` (fast), as the
  sign-off does;
* reads that SPEF into the timer and stops unless every driver with loads
  has parasitics from it, before ``write_timing_model`` writes the view;
* names the Liberty library, the view files, the SPEF, LEF, netlist and GDS
  from ``view_name``, which is ``$design_name`` unless the configuration
  sets it (the LEF macro and the module stay ``bazarduzu_icic``);
* copies the shift-mode SDC from ``$shift_sdc_file``.

With the scaled SPEF the view folds the wire of the port's own net into the
pin's capacitance (0.0046387 pF on ``out_valid`` of the 117 MHz base at the
slow corner), and the first load index of each output arc is that
capacitance, so the first index stands for no load outside the block.

The router's extraction with the LEF's cut resistances has the sign-off's
resistance (median ratio 0.996 per net). Its capacitance is 8% above the
sign-off's on the median net and 2.7% above in total (761.8 pF against
741.8 pF on the 117 MHz base at the slow corner), which the check below
absorbs.

Port-arc check
--------------

``make own_port_arc`` (``scripts/port_arc.py`` with ``scripts/port_arc.tcl``)
reads the slow view of one database and takes the late arc (the group
without an ``sdf_cond``) from ``core_clk`` to ``out_valid``, the
``cell_rise`` table, at the smallest load index. The input transition index
is the one equal to the slew of ``core_clk`` in the timing run. The view's
SDC has neither a driving cell nor an input transition on the clock port,
so that slew is 0 ns, in the hand-off session as in the check. The timing
run is OpenSTA on the final netlist with the sign-off's slow SPEF, the slow
libraries and the database's SDC without its ``set_driving_cell`` lines,
with the load of that index outside the block. The SDC's derates are
removed, because the views carry none (the 1.3 view above matched the
timing without derates). The check also compares the netlist's cells with
the DEF's, master by master, and fails on a missing file, an unparsed
Liberty or report line, a missing arc, a SPEF of another netlist or a load
that did not reach the port's net.

The tolerance is 0.05 ns. The sign-off's 12% step from the nominal
extraction to the slow corner moves the arc by 0.087 ns (140 MHz) to
0.128 ns (117 MHz), and a slow view written from the nominal extraction
reads 0.082 to 0.106 ns below the sign-off (run ``port_arc_nominal_all``).
A correct slow view differs only by the router's extraction against the
sign-off's, by up to 0.024 ns (run ``port_arc_1p4``). The tolerance lies
about halfway between.

Runs
----

========================= =====================================================================
run                       what was run
========================= =====================================================================
``views_1p4``             the hand-off targets of the six databases with ``make THREADS=8``,
                          12 sessions in 62 s, exit 0
``port_arc_1p4``          ``make own_port_arc`` once for each database, with the variables of
                          its own check list
``port_arc_old_1p3``      ``scripts/port_arc.py`` on the slow views of ``release_run_1p3``
``views_nominal``         the new script with both factors set to 1, into a scratch folder
``port_arc_nominal_all``  ``scripts/port_arc.py`` on the six nominal slow views
``port_arc_nominal``      ``make own_port_arc`` on the 140 MHz decision-gate revision with its
                          nominal slow view, the negative run
``port_arc_fast``         ``scripts/port_arc.py`` on the fast view of the 140 MHz decision gate,
                          with the fast libraries and the sign-off's fast SPEF
``handoff_guard``         the new script without its ``read_spef``, on the 117 MHz base, into a
                          scratch folder
========================= =====================================================================

``views_1p4`` named the six hand-off targets, with ``-o`` on the
``finish.done``, ``metal.done`` and ``eco.done`` of the six layouts. The
``handoff`` target now also builds the compact derivative, whose layout is
not finished, and the stamps of the four revisions' patched copies no
longer matched the tree, so a plain run would have laid out the derivative
and copied and synthesized the revisions again. No layout stage and no synthesis ran.
After the run, each ``5_final.def`` and ``5_final.v`` of the six had the
SHA-256 that ``release_run_1p3`` records.

``out_valid`` rising from ``core_clk`` at the slow corner, late arc, no
load outside the block, in ns:

======================= ========= ========= ========== =========== ============
database                1.3 view  1.4 view  sign-off   1.4 against nominal view
                                                       sign-off    against
                                                                   sign-off
======================= ========= ========= ========== =========== ============
117 MHz base            1.7049    3.0581    3.0348     +0.0234     -0.1046
117 MHz weight          1.7049    3.0581    3.0348     +0.0234     -0.1046
117 MHz decision gate   1.7049    3.0804    3.0568     +0.0236     -0.1057
140 MHz base            1.5337    2.4691    2.4645     +0.0045     -0.0823
140 MHz weight          1.5337    2.4691    2.4645     +0.0045     -0.0823
140 MHz decision gate   1.5337    2.4710    2.4667     +0.0042     -0.0826
======================= ========= ========= ========== =========== ============

The 1.3 views read 0.93 to 1.35 ns below the sign-off, and the six
``port_arc_1p4`` runs pass. The record of release 1.3 gives 1.533 ns (slow)
and 0.661 ns (fast) for the 140 MHz decision gate, the early groups of the
same tables (1.53295 and 0.66054 ns). The 1.4 views of that revision hold
2.47095 ns (slow, late) and 1.05955 ns (fast, late). At the fast corner
only that revision was compared (``port_arc_fast``): 1.0595 ns against
1.0587 ns.

The negative run, ``port_arc_nominal``:

.. code-block:: none

   port arc: view /var/cache/bazarduzu/views_work/views_nominal/grade_eco/handoff/bazarduzu_icic_slow.lib, sign-off parasitics build/signoff/bazarduzu_icic_140_eco/parasitics/slow_1p08V_125C.spef
   port arc: core_clk to out_valid rising, late, input transition 0 ns, load index 0.002222 pF, 0 pF outside the block
   port arc: view 2.3841 ns, sign-off 2.4667 ns from u_output_unit.out_valid$_DFFE_PP0P_/Q
   port arc: difference -0.0826 ns, tolerance 0.050 ns: FAIL
   make[1]: *** [Makefile:181: own_port_arc] Error 1

Compact derivative and fast views
---------------------------------

The compact derivative's views were written later with the same script
(``make compact-handoff``), and ``make own_compact`` on the parasitics of
``signoff_compact`` read its slow arc as 3.0987 ns against the sign-off's
3.0784 ns, +0.0203 ns.

``port_arc_fast_1p4`` ran ``scripts/port_arc.py`` on the fast view of each
of the seven databases, with the fast libraries and each sign-off's fast
SPEF (late arc, no load outside the block, in ns):

======================= ========= ========== ===========
database                1.4 view  sign-off   difference
======================= ========= ========== ===========
117 MHz base            1.2206    1.2140     +0.0066
117 MHz weight          1.2206    1.2140     +0.0066
117 MHz decision gate   1.2283    1.2216     +0.0067
140 MHz base            1.0588    1.0578     +0.0010
140 MHz weight          1.0588    1.0578     +0.0010
140 MHz decision gate   1.0595    1.0587     +0.0008
compact derivative      1.2537    1.2469     +0.0068
======================= ========= ========== ===========

Not run
-------

The whole own-check lists (``own_base`` and the others) and the sign-offs
of the six 1.3 databases were not run again for this change; only
``own_port_arc`` was, once for each database. The fast comparison is not
part of any make target. The hand-off's guard on the timer's parasitics
was seen to stop a session once (``handoff_guard``: "the net of
ahb_haddr[10] drives 1 pins and has no parasitics"), and no view was
written.
