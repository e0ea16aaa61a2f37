Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix that the
specification now carries (or the reason for none), and the test or run that
covers it. Runs named ``+test=NAME`` are runs of the top-level testbench.
Rows R18 to R22 come from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - The load pass reached the loop sooner than a sweep. With passes back
       to back, sweep 1 read a single-port bank in a cycle in which the load
       still wrote it, or two carriers shared a loop slot.
     - serious
     - Every pass has the same depth from bank access to loop slot. The load
       writes the bank from its capture register in the cycle in which a
       sweep would read, and the column replaces the read data.
     - RTL assertions (one access per bank per cycle, one carrier per loop
       slot) in every run; ``+test=workload`` has no idle cycle between
       passes
   * - R2
     - A first cut written to its own shorter depth and the regrouped loop
       could not share an output trace, since the regrouped sweep reads
       three cycles earlier.
     - serious
     - The specification fixes the read-ahead, the depth to the loop and the
       output delay before the first cut, and the first cut pads its shorter
       paths to that schedule.
     - cycle-by-cycle output trace comparison of both cuts on every run,
       recorded in the run records
   * - R3
     - Sweep 1 did not write its decisions, so sweep 2 used the load pass's
       decisions for the carriers above.
     - serious
     - Sweep 1 overwrites each decision in place through port A after port B
       has read it ahead.
     - model comparison on ``+test=workload``; RTL assertion that no port
       writes and reads one address in a cycle
   * - R4
     - An AHB write in the first cycle after a synchronized fabric reset
       was answered OKAY while the registers were still held in reset, and
       was lost.
     - serious
     - The fabric domain uses ``ahb_hresetn`` directly, released
       synchronously by the system and timed by recovery and removal.
     - ``+test=registers`` and ``+test=reset_fabric``: write and read in the
       first cycle after the reset ends
   * - R5
     - Clearing and setting ENABLE in mid-symbol with a new SEG_LEN changed
       the segment length within the symbol.
     - serious
     - A holding copy is taken when the synchronized ENABLE rises, and the
       working copy at the first column of a symbol. STATUS.BUSY shows a
       symbol in progress.
     - ``+test=config``: disable, rewrite and enable in mid-symbol
   * - R6
     - An early ``sym_start`` dropped the unfinished segment's words, and
       columns accepted in mid-symbol after ENABLE started a false symbol,
       so the deinterleaver's word count drifted.
     - serious
     - Columns before the first ``sym_start`` are dropped. An early
       ``sym_start`` completes the symbol with zero words to its length.
       Sticky bits and counts record both.
     - ``+test=sync``: word count per symbol and counts checked
   * - R7
     - The core's copy of the decision-gate threshold sat behind the root
       gate of the combiner and slicer, which is closed between symbols, so
       its capture saw no clock edge.
     - serious
     - Configuration copies, and the flops that the decision gate will add,
       sit on the always-on tree.
     - ECO bench run with a threshold written while idle (case gate of the
       patched generator); the new copies are sinks of always-on leaves
       (ECO record in the run records)
   * - R8
     - The branch products did not fit through the 140 um gap between the
       banks of a row (420 signals against about 350 tracks at Q = 2).
     - serious
     - The gap carries only the registered operands, 52 bits per branch.
       Every product is formed in the central band.
     - placed run: global route overflow, recorded in the run records
   * - R9
     - At Q = 3 the multipliers alone come near 27,000 cells.
     - serious
     - Q is chosen from the first synthesis count. The count compared with
       the plan is the placed count without fill.
     - trial synthesis and placement counts in the run records
   * - R10
     - The SRAM input hold of about 0.85 ns at the slow corner would need
       about two delay cells on every data and address pin.
     - minor
     - SRAM clock pins are tapped about 0.8 ns ahead of the registers that
       drive them.
     - hold at the slow and fast corners in the sign-off run
   * - R11
     - The first column after an idle period was accepted while the branch
       capture flops were still gated off, and was lost.
     - minor
     - ``in_ready`` stays low while the branch gates are closed, and rises
       one cycle after ``in_valid`` opens them.
     - ``+test=idle``: first column after a long idle checked against the
       model
   * - R12
     - A reset of one domain alone returned a toggle to 0 while the other
       side's compare flop held 1, which read as a false event.
     - minor
     - Events no longer cross as toggles. See R20 and R22.
     - ``+test=reset_core``, ``+test=reset_fabric``: counts checked
   * - R13
     - With W = 0 every threshold is 0, so a tie fed back a corner decision.
     - minor
     - The table of a data or auxiliary carrier with W = 0 is ZERO, selected
       by a register ahead of the loop. The tie rule of every threshold is
       stated.
     - ``+test=extremes``: all H = 0
   * - R14
     - Z/W was not saturated, so a large Y with a small H wrapped the 12-bit
       soft symbol.
     - minor
     - The soft value is saturated symmetrically when the output word is
       formed.
     - ``+test=extremes``: largest Y with the smallest H
   * - R15
     - Gating every forward term for the decision gate came near the limit
       of 300 instances.
     - minor
     - The weak-carrier flag joins the registered table select that already
       forces S = 0.
     - ECO layout on the 52% base: 198 instances added, 42 removed, none
       moved (``own_eco_changes``; frozen check of ``signoff_eco_o52``)
   * - R16
     - A 150 um bound between the loop and the decision memory pins cannot
       hold, since the pins spread over 400 um.
     - minor
     - Registers sit beside the memory pins, and the loop itself is placed
       compactly.
     - placed timing
   * - R17
     - Carriers 0 to Q-1 of a segment lose their lower neighbours, which are
       still held from the previous segment.
     - minor, no change
     - The next segment is not loaded while a segment is swept, so the band
       is cut at both edges alike and every segment stands alone. The
       specification states the loss.
     - stated in the specification
   * - R18
     - Settings changed between symbols took effect while the previous
       symbol's tail was still in the pipeline and the output buffer, so its
       drain and zero fill used the new length.
     - serious
     - The segment length and last-segment flag travel with every access,
       and each output job carries its own word count, so a symbol's tail
       keeps its settings.
     - ``+test=config``: symbols of different lengths back to back
   * - R19
     - A pilot in a fade (W = 0) fed back zero, so its leakage into its
       neighbours stayed in their Z.
     - serious
     - Only data and auxiliary carriers take table ZERO at W = 0. Pilots
       always feed back their known value.
     - ``+test=extremes``: pilot with H = 0 and a large D
   * - R20
     - Dropped columns in consecutive core cycles toggled an event twice
       between two fabric samples, so the count was lost.
     - serious
     - The counts and their causes stay in the core. A continuous four-phase
       handshake copies a held snapshot to the fabric, and the sticky bits
       are set when a snapshot count rises.
     - ``+test=sync``: runs of back-to-back drops counted exactly
   * - R21
     - The frozen clock tree had too few free sink places for the decision
       gate's new flops: 18 on ``core_clk`` and 9 on ``fabric_clk``.
     - serious
     - The leaves that drive the configuration copies hold at most 6 sinks,
       with at least 10 such leaves on ``core_clk`` and 5 on ``fabric_clk``.
     - closed without the rule: the tree was not built with reserved
       places, but the ECO's 33 flops found free places on always-on
       leaves of the frozen tree within the fanout limit of 8, and the
       clocks, electrical and frozen checks of ``signoff_eco_o52`` passed
   * - R22
     - With the receivers reset by the sender's reset, a reset that fell
       just before a receiving edge could reach the event flop one cycle
       before the reset synchronizer, and set a false sticky bit.
     - serious
     - Each side has a two-flop view of the other side's reset and masks the
       handshake with it. The handshake synchronizers have three flops, so
       the reset is always seen first. Receivers are reset only by their own
       domain's reset.
     - ``+test=reset_both`` at several offsets to the fabric clock

Decision-gate ECO
-----------------

The first build of the ECO left weaknesses of its own. The table gives the
state of each on the base of the 52% outline.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - weakness
     - state
     - covered by
   * - The 24 new core flops joined one core chain and the 9 fabric flops
       chain 7, and no scan shift was simulated on the ECO netlist.
     - closed
     - Each new flop joins the chain nearest to it: chains 0 to 5 hold
       1,180 flops, chain 6 1,178 and chain 7 137. ``own_scan`` on the ECO
       netlist (``make own_eco``) shifts every chain exactly.
   * - 43 base gates left without loads stayed in the layout.
     - closed
     - The ECO removes them (42 on this base) and counts them:
       ``own_eco_changes`` finds 198 added, 42 removed, none moved, 240
       against the limit of 300.
   * - To balance the chains, three flops link to a chain whose nearest
       register is 652 to 1,037 um away.
     - open
     - The shift mode's setup and hold in ``signoff_eco_o52`` pass.
   * - The 8 flops of the third threshold copy sit on clock leaves 550 to
       720 um from their logic, since the frozen tree had no closer place.
     - open
     - Setup and hold in ``signoff_eco_o52`` pass.
   * - The four-state reset check runs the patched RTL with the gate off,
       since its bench does not write DECISION_GATE.
     - open
     - Not covered by the four-state check. The patched bench reads
       DECISION_GATE as 0 after each fabric reset (``+test=reset_fabric``)
       and unchanged after a core reset.
   * - The cone matcher works from random patterns.
     - standing
     - Only the proof vouches for the result: the equivalence check of every ECO layout
       against the patched RTL (``make eco``).

Release 1.1
-----------

A reading of the plan for spare cells, the metal-only weight change and the
decision-gate ECO stacked on it gave rows S1 to S8. The last rows cover the
remaining parts of the release and what its runs found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - The cone matcher takes any register whose name the start lacks as
       new. After the weight change the low weight bit's register would sit
       under a spare's name, and the stacked ECO would stop on it or add it
       twice.
     - serious
     - The used spare flop is renamed to the patched register's name, and
       the frozen table lists the rename with its reason.
     - ``make metal``: the matcher on the weight revision finds 0 new
       registers and 0 changed endpoints (on the base it finds 1 and 9)
   * - S2
     - Leaves built to the fanout limit of 8 leave no place for a spare
       flop, and metal alone cannot add a buffer.
     - serious
     - Leaves hold at most 7 sinks on every tree, and later moves keep a
       place free. Reset tree leaves hold at most 7 pins.
     - ``own_spares`` (most sinks on a leaf 7, every tree reachable within
       91 um); fanout in ``signoff_base_1p1`` and ``signoff_metal_1p1``
   * - S3
     - The decision-gate patch applied after the weight patch fails the
       regenerated gate case, and leaves the ID at the weight revision's.
     - serious
     - The gate patch is recut on the weight-patched tree, its case
       regenerated, ID 0x1C1C0102; make compares every case of each copy
       with the generator's output.
     - ``make eco-source``; the stacked copy's bench passes its 12 runs,
       ID 0x1C1C0102 read in the gate bench; ``signoff_eco_1p1``
   * - S4
     - A 100 um reach needs about 330 clusters and puts the databases past
       53%; a reach measured from rows alone passes a single column.
     - serious
     - A pitch near 190 um from the budget, reach from every row site by
       Manhattan distance.
     - ``own_spares``: 206 um worst against 230; ``own_utilization``
       52.37% for the base and the weight revision
   * - S5
     - Views and power were planned only for the two ECO revisions.
     - serious
     - ``make handoff`` writes the views of the three databases, and each
       has its own power check.
     - ``make handoff`` writes the views of the three databases into
       their own folders; ``own_power`` of each (``make own_base``,
       ``make own_metal``, ``make own_eco``); ``release_run_1p1``
   * - S6
     - W = 32,767 and 32,768 both give 255 under a wrong saturation term.
     - minor
     - Bench cases between 32,768 and 65,535 (W = 40,000 gives 255, the
       old term 56).
     - the weight copy's ``+test=extremes``; the old term fails 5 runs
   * - S7
     - Without a buffer or delay cell in the mix, hold on a new scan link
       could be mended only with inverter pairs.
     - minor
     - Each cluster holds a buffer and a hold delay cell.
     - the new links hold by 0.18 and 0.20 ns in shift mode without them;
       ``signoff_metal_1p1``
   * - S8
     - Clocks route on Metal3 to Metal5, and Metal4 is held.
     - minor
     - The new flop's clock branch runs on Metal2 and Metal3.
     - the run record; frozen layers in ``signoff_metal_1p1``
   * - S9
     - The held layers could change where a rerouted net had wire above
       Via3.
     - serious
     - Unchanged nets are routed as fixed special wire, and the stage
       fails if any wire from Via3 up differs.
     - ``own_metal_changes`` (changed layers Metal1, Metal2, Metal3, Via1, Via2;
       seen to fail on a moved Metal4 via); frozen in
       ``signoff_metal_1p1``
   * - S10
     - The reset reached the bank registers through a chain of about 40
       buffers, 6.5 ns of the period.
     - serious
     - A planned tree by region from the synchronizer, 5 levels.
     - the run record "Release 1.1: spares, base, weight and decision-gate revisions": recovery +4.57 ns against +1.77 ns
   * - S11
     - The weight revision's database is read from DEF and keeps no global
       connection rules, so the stacked ECO's new cells and fill get no
       supply pins on their nets without any message.
     - serious
     - The ECO sets the power grid's rules again, and stops when any
       supply pin of a placed cell stays open.
     - grid and IR in ``signoff_eco_1p1``; the guard fails on the first
       build, with 361,932 open pins, the count of the sign-off's grid
       check

Release 1.2
-----------

A reading of the plan for the 140 MHz grade, with its budgets recomputed
from the run records and the kit's Liberty, gave rows T1 to T4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - T1
     - The plan let the grade take the whole headroom of the 1.1 base,
       about 31,000 um2 (52.37% to 53.0%). The decision-gate ECO added
       3,420 um2 (0.07 points) to the base, so the same ECO on a grade built
       to that allowance gives 53.07% and fails 52 +- 1% on the fixed
       outline. A chip that needs 140 MHz cannot use the 117 MHz gate
       revision, since 17,316 cycles then take 148 us.
     - serious
     - The grade stays at or below 52.9%, about 26,000 um2 (2.5%) of cells
       over the base's.
     - ``own_utilization`` in ``make own_grade``, failing above 52.9%; it
       failed the first attempt (``grade_a1``, 52.91%) and passes the grade
       at 52.61%
   * - T2
     - The plan gave the register-to-output slack at 140 MHz as +1.28 ns;
       it is +2.394 - 1.405 + 0.042 = +1.03 ns.
     - minor
     - Corrected.
     - worst register-to-output path in the grade's sign-off record
   * - T3
     - The SRAM read budget used the Liberty's 6.4 to 6.6 ns without the 5%
       derate. With 6.84 ns and the base's 0.39 ns of wire and setup,
       +0.5 ns remains at a 0.8 ns lead and +0.3 ns at 0.6 ns, not 1.0 ns.
     - minor
     - Corrected; the lead stays at 0.8 +- 0.2 ns.
     - ``own_clock`` on the grade: memory leads, the read margin at the
       slow corner and the memories' input hold margin at the fast corner,
       at 7.142 ns
   * - T4
     - The plan said the table path passes at 117 MHz only because its
       capture clock is about 1.5 ns late. The required time of 9.77 ns
       holds the mean insertion delay, which the launch clock shares, and
       the tree's skew is bounded at 0.15 ns. Repair closed the path, and
       timing repair added about 49,000 um2 of cells, more than the grade's
       whole allowance.
     - minor
     - Corrected: arithmetic structure at synthesis is the first fix, and
       each worst path's launch and capture latency is recorded.
     - the grade's run record: table path depth before and after
       synthesis, and the worst path of each group with its launch and
       capture latency

Release 1.3
-----------

A reading of the plan for the grade's two revisions, hunting faults in
ordinary operation, at limits and mode changes and against the budgets,
gave rows U1 to U4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - U1
     - The decision-gate patch names ``u_regs.weak_threshold*`` and
       ``u_regs.weak_enable*`` as held configuration in the base's two
       constraint files only. In the grade's gate revision the 9 new fabric
       registers into the threshold's holding copy would be timed as
       synchronous paths, 20 ns against 7.142 ns, about -1 ns of setup, and
       hold timed too; repair would spend the 300 instances on them. Naming
       them in the repository's 140 MHz constraints breaks CI, since the
       unpatched grade has no such cells.
     - serious
     - A second patch for the grade (``eco/decision_gate_140.patch``)
       changes the copy's 140 MHz constraints in the same way; synthesis,
       layout, sign-off, own checks and hand-off of the grade's gate
       revision read the copy's file, and its configuration lists both
       registers under the qualified crossing.
     - ``signoff_grade_eco`` (SIGNOFF PASS: setup +0.223 ns, the qualified
       crossing covering 39 paths against the weight revision's 23) and its
       handed-off constraints, which name both registers
   * - U2
     - The plan budgeted the weight rewire against +1.26 ns, which is the
       register-to-output path ``out_data[2]``. The change's endpoints are
       register to register (``divisor[10][7]`` into the spare flop,
       ``divisor[11]`` through the saturation term into ``word[24..31]``),
       and no slack at 7.142 ns was recorded for them.
     - minor
     - ``make own_grade_metal`` reads the slack through every rewired pin
       on the grade before the change and on the revision after it (setup
       at the slow corner, hold at the fast corner), and the rewire is
       budgeted against it.
     - the grade weight revision's run record: slack through every
       rewired pin before and after, at least +4.895 ns setup and
       +0.176 ns hold after the change
   * - U3
     - Taking another cluster cannot rescue a rewire that ends on a fixed
       pin of the grade (the inverters in front of ``word[24..31]``, the
       nor2, the ``ahb_hrdata[0]`` buffer, the scan successor's SCD); the
       script stopped with unclean routes and the plan had no next step.
       Metal1 is not a routing layer.
     - minor
     - Not needed on the grade: every rewire of its weight revision routed
       clean on Metal1 to Metal3 at the first attempt, held layers
       unchanged. The rebuild of a cone from spare gates is not written; a
       rewire that does not route still stops the layout stage, and a miss
       after three attempts would be listed as a limit of the metal-only
       revision, never routed on a held layer.
     - ``signoff_grade_metal`` (routing, frozen layers Via3 to TopMetal1)
       and ``make own_grade_metal`` (changed masks Metal1 to Metal3, Via1,
       Via2)
   * - U4
     - The plan said the 1.1 scripts name the used spares; they choose
       spares by distance and removed gates by cone already. What ties them
       to the base is the frozen tables' names and the weight script's
       expected gate structure (an a21oi, a nor2, single-load inverters,
       shared ID nets), which the grade's synthesis at 7.142 ns may build
       differently.
     - minor
     - Each layout stage writes its revision's frozen table from the
       database that it patches; the table is committed beside its
       generator, and the build fails when the two differ. The weight
       script follows the saturation term through repair buffers and stops
       naming the structure that it found where the cone differs.
     - the base revisions' DEF and netlist hashes, unchanged against
       release 1.2; the grade revisions' run record; ``frozen.pass`` in
       each revision's build, seen to fail on an edited table

Release 1.4
-----------

A reading of the plan for the compact derivative and of the released
project, with the floorplan, gap and channel figures recomputed from the
kit's SRAM sizes, gave rows V1 to V5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - V1
     - The hand-off extracts once a corner with the kit's nominal rules and
       writes both the SPEF and the Liberty view from it, while the
       sign-off times the slow corner with 12% more wire capacitance and
       the fast corner with 12% less. A chip that times the block with the
       slow views is optimistic. Rescaling only the SPEF would leave the
       slow Liberty view on nominal arcs, and the change re-issues the
       views of the six released databases.
     - serious
     - Each corner's SPEF carries the parasitics as the sign-off scales
       them, and the corner's Liberty view is timed from that SPEF. An own
       check compares the ``out_valid`` clock-to-output arc of each slow
       view with the sign-off's slow timing of the same arc. The release
       notes say that 1.4 re-issues the views of the six 1.3 databases
       with their DEFs and netlists unchanged.
     - ``make own_port_arc`` on all seven databases; the record "Corner
       parasitics in the hand-off views"
   * - V2
     - Every configuration included the feed points written from the
       base's DEF, out to x = 1,870.6 um and y = 2,625 um, which miss the
       derivative's straps. Rewriting the shared file would move the
       released databases' feed points and drop figures.
     - minor
     - The derivative has a feed file of its own
       (``signoff/power_sources_compact.toml``), written by the same
       generator from its final DEF and included only by its
       configuration; the build fails when it differs from the one that
       the final DEF gives.
     - ``signoff_compact``: static drop 0.12% on VDD and 0.11% on VSS
   * - V3
     - The plan called the derivative's targets every target of the base,
       but the statement of work fixes the outline at 52%, and the
       derivative is at 60%. It also read the lock's ``cells = 64000`` as
       a ceiling of 64,000 synthesized cells, which is not how the
       sign-off applies it.
     - minor
     - The derivative's outline is its own, from its specification, and
       the README shows the 52% row for the base and its revisions only.
       The size row states what the sign-off applies: logic cells, buffers
       and ties aside, at most 1.5 times the locked 64,000.
     - README and specification, section "Compact derivative"
   * - V4
     - The plan said the shorter distances help the memory paths, but the
       read register sits in front of its pin, so the read margin is set
       by the access time and the clock lead. The paths in the denser
       central band are the combiner's table path, the decision loop and
       the transport registers into the regeneration products, and the
       band's logic is about 25% denser, not a fifth.
     - minor
     - Claim dropped. The table path, the loop and the transport paths are
       read in placed timing of each attempt and at sign-off; the density
       is corrected in the specification.
     - the derivative's run record: placed and signed-off slack of the
       three paths and the worst path of each group
   * - V5
     - The derivative's views carry the module name ``bazarduzu_icic`` and
       ID 0x1C1C0102, as both decision-gate revisions do, on another die,
       and the integration notes said that a chip takes any database in
       the same place.
     - minor
     - The integration notes give the derivative a row and outline of its
       own, its view files are named ``bazarduzu_icic_compact``, and the
       own abstract check holds it to its own outline and to the base's
       pin names, edges, order and layers.
     - ``make own_compact`` (abstract in the own-outline mode); the
       integration notes

Release 1.5
-----------

A reading of the plan for the filled block, with the densities recomputed
from the kit's rule values, fill scripts and cells and from the landed run
records, gave rows W1 to W5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix or reason
     - covered by
   * - W1
     - Neither fill route of the plan fills this block. The kit's fill
       scripts fill only inside the opening of a seal ring and fill
       TopMetal1 and TopMetal2 in one step. The platform's rules for the
       router's density fill have no Activ or GatPoly entry, do have
       TopMetal2, and their 2 x 5 um Metal1 shape with 1 um of clearance
       fits no row, so Metal1 would reach about 27.7% against 35%.
     - serious
     - The fill stage runs the project's own fill script. It reads the
       kit's rule values in place, fills only inside the die, layer by
       layer, on the layers that the block owns, and uses boxes down to
       the kit's smallest fill square where the space is narrow. The same
       script refills one layer alone for the revisions.
     - ``make own_density`` on each filled database; DRC of the fill in
       each whole sign-off; the record "Fill of the bases and the compact
       derivative"
   * - W2
     - Activ needs about 133,000 um2 more in the base (93,000 in the
       derivative), and fill may go only where no cell stands, which
       reaches about 34.3% at best. The plain fill cells already carry
       about 37% Activ, and the integration notes said that they hold only
       their supply rails.
     - serious
     - Decap cells (about 49% Activ) take the place of plain fill cells
       wherever their Metal1 keeps the kit's wide-metal spacing from every
       other Metal1 shape, checked shape by shape before the database is
       written and again by the router's checker. Activ fill is added in
       the cell-free area. The swap alone reaches 38.0% in the base, so the
       keep-outs stay as released. The integration notes are not yet
       corrected.
     - Activ density of each database (``make own_density``); the router
       check and DRC of each whole sign-off; ``make own_fill_changes``
       (no other cell and no wire changed)
   * - W3
     - The chip's fill avoids only drawn shapes, fill and no-fill markers.
       Without markers it fills every gap of the block, including the
       wider distances kept around its wires, so the block's views would
       no longer describe the chip. The kit's all-layer marker would also
       block TopMetal2, which the chip fills.
     - serious
     - The top cell carries the kit's no-fill markers over the die on
       Activ, Metal1 to Metal5 and TopMetal1, and none on GatPoly or
       TopMetal2.
     - ``scripts/chip_fill_probe.py``: the kit's fill over a filled GDS in
       a scratch seal ring adds no shape inside the outline below
       TopMetal2
   * - W4
     - The run time was planned from the sign-offs alone. Seven density
       runs, the fill, the timing with fill and slower DRC and LVS on
       filled GDS push the release run past a session, and two sign-offs
       at 8 threads need 16 threads on 15 cores.
     - serious
     - The time of one filled database and the peak memory of its DRC,
       LVS and density runs were measured on the first base: a whole
       sign-off peaks at 24 to 26 GB, so two sign-off lanes of 7 threads
       do not fit the machine's 47 GB. The sign-offs run one after the
       other, with the own checks in a second lane, and the layout stages
       keep their pinned 8 threads. Seven sign-offs of 40 to 55 minutes
       one after the other take about 5.7 hours, so the release run does
       not fit in a session as planned (open).
     - the record "Fill of the bases and the compact derivative"
   * - W5
     - If the sign-off cannot see the fill, views written from
       grounded-fill parasitics at both corners would make the fast view's
       port arcs slower than the block, and a chip's hold check at the
       ports would gain margin that is not there.
     - minor
     - The sign-off's extraction was seen to ignore fill in the database,
       so the timing with fill is an own check on grounded-fill
       parasitics. The slow views of the filled databases come from those
       parasitics and the fast views from the extraction without fill,
       the smaller capacitance.
     - ``make own_fill_timing``; ``make own_port_arc`` on the filled
       databases (slow views); the fast port arc is not yet compared
