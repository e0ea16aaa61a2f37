Runs
====

Every run that decided something. Slack is the flow's own figure unless the
run is a sign-off run; hold before the clock tree is on ideal clocks and is
not a result. Area is the design area of standard cells and macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - flow
     - stage
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area um2 or verdict
   * - trial_q1
     - d31b735
     - none
     - synthesis
     - met
     -  
     -  
     -  
     -  
     - 2,252,835 (44,673 cells)
   * - trial_q2
     - d31b735
     - none
     - synthesis
     - met
     -  
     -  
     -  
     -  
     - 2,504,553 (65,414 cells)
   * - trial_q3
     - d31b735
     - none
     - synthesis
     - met
     -  
     -  
     -  
     -  
     - 2,723,950 (83,848 cells)
   * - place_first_cut
     - e83943c
     - 2c79bb8
     - placement
     - -4.781
     - -506.98
     -  
     -  
     -  
     - 2,762,873 (82,290 cells)
   * - place_q1
     - 132ca46
     - 2c79bb8
     - placement
     - +0.69
     - 0.00
     -  
     -  
     -  
     - 2,531,376 (59,660 cells)
   * - route_q1
     - 132ca46
     - 2c79bb8
     - final
     - -0.05
     - -0.05
     - +0.13
     - 21 edges
     - 586
     - 2,578,234
   * - signoff_run1
     - 132ca46
     - 2c79bb8
     - sign-off
     - -0.224
     -  
     - +0.099
     -  
     - 729 + 162
     - 5,068,000 core
   * - route_fix
     - 132ca46
     - 8ff3f69
     - final
     - +0.78
     -  
     - +0.13
     - 0
     - 0
     - (61,129 cells)
   * - route_main
     - 09440ab
     - 8ff3f69
     - final
     - +0.94
     - 0.00
     - +0.13
     - 0
     - 0
     - 2,575,594 (59,156 placed)
   * - signoff_run2
     - 09440ab
     - 8ff3f69
     - sign-off
     - stopped: tie net names, and a clock fanout of 9
     -  
     -  
     -  
     -  
     -  
   * - signoff_run4
     - 09440ab
     - 68a6f36
     - sign-off
     - +0.943
     -  
     - +0.112
     - 0
     - 0
     - SIGNOFF PASS
   * - signoff_ir
     - 09440ab
     - f49d3b9
     - ir only
     - drop 0.16% VDD, 0.09% VSS at the chip strap crossings
     -  
     -  
     -  
     -  
     -  
   * - signoff_run5
     - 09440ab
     - 5ff0c75
     - sign-off
     - +0.566
     -  
     - +0.113
     - 0
     - 0
     - SIGNOFF PASS
   * - place_o52
     - 09440ab
     - dcd3ee4
     - final
     - +0.93
     - 0.00
     - +0.14
     - 0
     - 0
     - 2,579,067 (60,623 placed, 52.1%)
   * - signoff_o52_run1
     - 09440ab
     - dcd3ee4
     - sign-off
     - +0.937
     -  
     - +0.124
     - 0
     - 0
     - SIGNOFF PASS; own clock check failed (branch 3 memory clock lead)
   * - signoff_o52_run2
     - 09440ab
     - c8cd97c
     - sign-off
     - +0.866
     -  
     - +0.124
     - 0
     - 0
     - SIGNOFF PASS; own checks pass
   * - signoff_eco_o52
     - 09440ab with the ECO patch
     - 6fc7ada
     - sign-off
     - +0.864
     -  
     - +0.124
     - 0
     - 0
     - SIGNOFF PASS; own checks pass
   * - release_run
     - 09440ab and the ECO patch
     - a1f975f
     - make signoff, clean checkout
     - +0.866, +0.864
     -  
     - +0.124, +0.124
     - 0
     - 0
     - SIGNOFF PASS both; own checks pass; 88 minutes
   * - signoff_base_1p1
     - 09440ab
     - 5331fc3
     - whole sign-off, --record
     - +0.892
     -  
     - +0.125
     - 0
     - 0
     - SIGNOFF PASS (29); own checks pass
   * - signoff_metal_1p1
     - 09440ab and the weight patch
     - ca0a22f
     - whole sign-off, --record
     - +0.892 ns
     -  
     - +0.125 ns
     - 0
     - 0
     - SIGNOFF PASS (30, frozen included); own checks pass
   * - signoff_eco_1p1
     - 09440ab, weight and decision-gate patches
     - 9882d12
     - whole sign-off, --record
     - +0.892 ns
     -  
     - +0.125 ns
     - 0
     - 0
     - SIGNOFF PASS (30, frozen included); own checks pass
   * - release_run_1p1
     - 09440ab and both patches
     - 26d9d95
     - make THREADS=8 signoff, clean checkout, 132 min
     - +0.892 ns
     -  
     - +0.125 ns
     - 0
     - 0
     - SIGNOFF PASS on all three (29, 30, 30); own checks pass
   * - release_base_1p1, release_metal_1p1, release_eco_1p1
     - 09440ab and both patches
     - 26d9d95
     - signoff run --release
     -  
     -  
     -  
     -  
     - 0
     - SIGNOFF PASS (29, 30, 30)
   * - grade_a1
     - 09440ab
     - c639a53 (bound 6.8 ns on scan_en)
     - route, flow
     - +0.42
     - 0
     - +0.13
     - 0
     - 0
     - 2,620,054 (52.91%, over the 52.9% ceiling)
   * - grade_a2
     - 09440ab
     - scan_en bound 8.0 ns
     - route, flow
     - +0.23
     - 0
     - +0.13
     - 0
     - 0
     - 2,600,067 (52.50%), leads down to 0.561 ns
   * - grade_a3
     - 09440ab
     - gates onto the port net
     - route, flow
     - +0.40
     - 0
     - +0.14
     - 0
     - 0
     - 2,603,776 (52.58%), leads up to 1.195 ns
   * - grade_a4
     - 09440ab
     - port net only without room
     - route, flow
     - +0.42
     - 0
     - +0.13
     - 0
     - 0
     - 2,601,720 (52.54%), leads up to 1.008 ns
   * - grade_a5
     - 09440ab
     - c639a53, lead aim 0.7 ns
     - route, flow
     - +0.25
     - 0
     - +0.13
     - 0
     - 0
     - 2,605,252 (52.61%), leads 0.637 to 0.919 ns
   * - grade_a6
     - 09440ab
     - lead aim 0.75 ns
     - route, flow
     - +0.38
     - 0
     - +0.13
     - 0
     - 0
     - 2,600,633 (52.51%), leads up to 1.012 ns
   * - signoff_grade_140
     - 09440ab
     - c639a53
     - whole sign-off, --record
     - +0.223
     - 0
     - +0.112
     - 0
     - 0
     - SIGNOFF PASS (29); make own_grade passes
   * - release_run_1p2
     - 09440ab and both patches
     - b8785ee
     - make THREADS=8 signoff, clean clone
     -  
     -  
     - +0.112 ns
     - 0
     - 0
     - SIGNOFF PASS on all four (29, 30, 30, 29); own checks pass
   * - release_base_1p2, release_metal_1p2, release_eco_1p2, release_grade_1p2
     - 09440ab and both patches
     - b8785ee
     - signoff run --release
     -  
     -  
     -  
     -  
     - 0
     - SIGNOFF PASS (30, 31, 31, 30)
   * - grade_metal_layout
     - 09440ab and the weight patch
     - a2731cb
     - metal-only layout on the routed grade
     - +0.25
     - 0
     - +0.13
     -  
     - 0
     - 0 cells changed; Metal1 to Metal3, Via1, Via2
   * - grade_eco_layout
     - 09440ab and three patches
     - a2731cb
     - functional ECO on the grade's weight revision
     - +0.25
     - 0
     - +0.12
     -  
     - 0
     - 242 instances changed
   * - signoff_grade_metal
     - 09440ab and the weight patch
     - a2731cb
     - whole sign-off, --record
     - +0.223
     - 0
     - +0.112
     - 0
     - 0
     - SIGNOFF PASS (30); make own_grade_metal passes
   * - signoff_grade_eco
     - 09440ab and three patches
     - a2731cb
     - whole sign-off, --record
     - +0.223
     - 0
     - +0.113
     - 0
     - 0
     - SIGNOFF PASS (30); make own_grade_eco passes
   * - release_grade_metal_1p3, release_grade_eco_1p3
     - 09440ab and the patches
     - a2731cb
     - signoff run --release
     -  
     -  
     -  
     -  
     - 0
     - SIGNOFF PASS (31, 31)
   * - release_run_1p3
     - 09440ab and the patches
     - 5813cb4
     - make THREADS=8 signoff, clean clone
     -  
     -  
     - +0.112 ns
     - 0
     - 0
     - SIGNOFF PASS on all six (29, 30, 30, 29, 30, 30); own checks pass
   * - rel1p3_base, rel1p3_metal, rel1p3_eco, rel1p3_grade, rel1p3_grade_metal, rel1p3_grade_eco
     - 09440ab and the patches
     - 5813cb4
     - signoff run --release
     -  
     -  
     -  
     -  
     - 0
     - SIGNOFF PASS (30, 31, 31, 30, 31, 31)
   * - views_1p4, port_arc_1p4
     - 09440ab and the patches
     - e749bdc
     - hand-off views of the six, port-arc check
     -  
     -  
     -  
     -  
     -  
     - slow views within 0.024 ns of the sign-off's out_valid arc
   * - compact_a1
     - 09440ab and both patches
     - f9e05f2, 9.1%, no spares in the sum
     - detailed route
     - +0.86
     - 0.00
     - +0.12
     - 0 (2,572 edges over the derated capacity)
     - 0
     - 2,596,128 (60.44% of 4,295,727 um2 core)
   * - compact_a2, signoff_compact_a2
     - 09440ab and both patches
     - f9e05f2
     - whole sign-off
     - +1.067
     - 0.00
     - +0.131
     - 0 (2,061 edges over the derated capacity)
     - 0
     - SIGNOFF PASS (29); own clock check fails, branch 3 leads 0.51 and 0.55 ns
   * - compact_a3, signoff_compact
     - 09440ab and both patches
     - 4da4f9c
     - whole sign-off
     - +1.151
     - 0.00
     - +0.119
     - 0 (1,858 edges over the derated capacity)
     - 0
     - SIGNOFF PASS (29); own checks pass; 2,596,585 (59.92%)
   * - rel1p4_compact, rel1p4_base, rel1p4_metal, rel1p4_eco, rel1p4_grade, rel1p4_grade_metal, rel1p4_grade_eco
     - 09440ab and the patches
     - 27c678d
     - signoff run --release
     -  
     -  
     -  
     -  
     - 0
     - SIGNOFF PASS (30, 30, 31, 31, 30, 31, 31)
   * - release_run_1p4
     - 09440ab and the patches
     - b8d2829
     - make THREADS=8 signoff, clean clone
     -  
     -  
     - +0.112 ns
     - 0
     - 0
     - SIGNOFF PASS on all seven (29, 30, 30, 29, 30, 30, 29); own checks pass
   * - rel1p4b_* (seven configurations)
     - 09440ab and the patches
     - b8d2829
     - signoff run --release
     -  
     -  
     -  
     -  
     - 0
     - SIGNOFF PASS (30, 31, 31, 30, 31, 31, 30), after the release run's sign-offs
   * - fill_exp_50, fill_exp_a, fill_exp_b, fill_exp_c (117 MHz base)
     - 09440ab
     - scratch
     - fill and timing with fill
     - +0.602, +0.668, +0.781, +0.781
     -  
     -  
     -  
     -  
     - setup with fill at 50% and 0.42 um, 40% and 0.42 um, 40% and 1 um, and with 2 um from the clock wires
   * - signoff_fill_base
     - 09440ab
     - feb671e
     - whole sign-off of the filled GDS
     - +0.892 (+0.781 with fill)
     - 0.00
     - +0.125 (+0.122 with fill)
     - 0
     - 0
     - SIGNOFF PASS (29); own checks pass; Activ 41.25%, metals 38.2% to 41.4%
   * - signoff_fill_grade
     - 09440ab
     - 8153b81
     - whole sign-off of the filled GDS
     - +0.223 (+0.222 with fill)
     - 0.00
     - +0.112 (+0.119 with fill)
     - 0
     - 0
     - SIGNOFF PASS (29); own checks pass; Activ 41.24%, metals 38.3% to 41.4%
   * - signoff_fill_compact
     - 09440ab and both patches
     - 8153b81
     - whole sign-off of the filled GDS
     - +1.151 (+1.079 with fill)
     - 0.00
     - +0.119 (+0.117 with fill)
     - 0
     - 0
     - SIGNOFF PASS (29); own checks pass; Activ 41.12%, metals 36.6% to 40.6%
   * - density_scratch
     - 09440ab
     - 8153b81
     - signoff run --only drc, density on, scratch configuration
     -  
     -  
     -  
     -  
     - TM2.c
     - SIGNOFF FAIL, as expected: TopMetal2 is the chip's
   * - bench_enable_117, bench_enable_140
     - 68ea20b
     - none
     - bench of the locked testbench at 8.547 and 7.142 ns
     -  
     -  
     -  
     -  
     -  
     - 16 of 16 runs pass at each clock; reset_fabric (seed 4) failed on the old sequencer
   * - signoff_enable_base
     - 68ea20b
     - 7bdb751
     - whole sign-off of the filled GDS
     - +0.808
     - 0.00
     - +0.126
     - 1,518 edges over the derated capacity
     - 0
     - SIGNOFF PASS (29); own checks pass; 52.39%
   * - signoff_enable_metal
     - 68ea20b and the weight patch
     - 7bdb751
     - whole sign-off
     - +0.808
     - 0.00
     - +0.125
     -  
     - 0
     - SIGNOFF PASS (30); own checks pass; 52.39%
   * - signoff_enable_eco
     - 68ea20b and both patches
     - 7bdb751
     - whole sign-off
     - +0.806
     - 0.00
     - +0.127
     -  
     - 0
     - SIGNOFF PASS (30); own checks pass; 52.45%
   * - signoff_enable_grade
     - 68ea20b
     - 7bdb751
     - whole sign-off of the filled GDS
     - +0.426
     - 0.00
     - +0.133
     -  
     - 0
     - SIGNOFF PASS (29); own checks pass but the memory clock lead (to 1.065 ns); 52.71%
   * - signoff_enable_grade_metal
     - 68ea20b and the weight patch
     - 7bdb751
     - whole sign-off
     - +0.426
     - 0.00
     - +0.134
     -  
     - 0
     - SIGNOFF PASS (30); own checks pass but the memory clock lead (to 1.065 ns); 52.71%
   * - signoff_enable_grade_eco
     - 68ea20b and the three patches
     - 7bdb751
     - whole sign-off
     - +0.426
     - 0.00
     - +0.134
     -  
     - 0
     - SIGNOFF PASS (30); own checks pass but the memory clock lead (to 1.065 ns); 52.78%
   * - signoff_enable_compact
     - 68ea20b and both patches
     - 7bdb751
     - whole sign-off of the filled GDS
     - +1.012
     - 0.00
     - +0.129
     - 1,721 edges over the derated capacity
     - 0
     - SIGNOFF PASS (29); own checks pass; 59.90%
   * - sdc_read_enable
     - 68ea20b
     - 7bdb751
     - read of the 28 delivered SDCs without the sign-off installation
     -  
     -  
     -  
     -  
     -  
     - 28 of 28 pass, slacks equal within 1 ps; the project's own SDC fails
   * - lead_trial_080
     - 68ea20b
     - a45117d in a scratch copy
     - 140 MHz grade, tree and route from the placed database of 7bdb751, four threads
     - +0.41
     - 0.00
     - +0.14
     -  
     - 0
     - memory clock leads 0.771 to 0.937 ns at the route stage; taken
   * - lead_trial_070
     - 68ea20b
     - a45117d with an aim of 0.7 ns, scratch copy
     - as lead_trial_080
     - +0.29
     - 0.00
     - +0.13
     -  
     - 0
     - leads 0.604 to 0.835 ns; not taken
   * - lead_trial_075
     - 68ea20b
     - a45117d with an aim of 0.75 ns, scratch copy
     - as lead_trial_080
     - +0.30
     - 0.00
     - +0.14
     -  
     - 0
     - leads 0.622 to 0.890 ns; not taken
   * - signoff_lead_grade
     - 68ea20b
     - 12415d4
     - whole sign-off of the filled GDS
     - +0.396
     - 0.00
     - +0.064
     -  
     - 0
     - SIGNOFF PASS (29); own checks pass; 52.66%; leads 0.753 to 0.928 ns
   * - signoff_lead_grade_metal
     - 68ea20b and the weight patch
     - 12415d4
     - whole sign-off
     - +0.396
     - 0.00
     - +0.064
     -  
     - 0
     - SIGNOFF PASS (30); own checks pass; 52.66%; leads 0.750 to 0.929 ns
   * - signoff_lead_grade_metal_final
     - 68ea20b and the weight patch
     - eb203c7
     - whole sign-off, GDS written again with new header dates
     - +0.396
     - 0.00
     - +0.064
     -  
     - 0
     - SIGNOFF PASS (30); the same figures as signoff_lead_grade_metal
   * - signoff_lead_grade_eco
     - 68ea20b and the three patches
     - 12415d4
     - whole sign-off
     - +0.396
     - 0.00
     - +0.065
     -  
     - 0
     - SIGNOFF PASS (30); own checks pass; 52.73%; leads 0.750 to 0.929 ns
   * - sdc_read_lead
     - 68ea20b
     - 12415d4
     - read of the 28 delivered SDCs without the sign-off installation
     -  
     -  
     -  
     -  
     -  
     - 28 of 28 pass, slacks equal within 1 ps

Records:

* Trial synthesis and the band half-width
* First cut of the decision loop, placed
* Output traces of the first cut and the regrouped loop
* First whole sign-off on a routed layout
* Whole sign-off passes on the routed base
* RTL freeze
* Own checks on the signed-off base
* Decision-gate ECO
* Base on the outline at 52%
* Release run
* Release 1.1: spares, base, weight and decision-gate revisions
* Release run of 1.1
* 140 MHz grade of the base
* Release run of 1.2
* Weight and decision-gate revisions of the 140 MHz grade
* Release run of 1.3
* Corner parasitics in the hand-off views
* Abstract comparison for an own outline
* Compact derivative at 60% utilization
* Release run of 1.4
* Fill of the bases and the compact derivative
* Sequencer ENABLE correction and stand-alone hand-off constraints
* Memory clock lead of the 140 MHz grade
