set out [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out

# libraries, slow corner, memories last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# cells the kit advises against
# the scan flops are barred too: the layout swaps each sg13g2_dfrbp_1 and
# sg13g2_dfrbpq for its scan twin, which has the same pins and SCD and SCE
# besides, and stitches the chains by place.
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# design
read_rtl -top bazarduzu_icic $sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1
# the grade's constraints come from SYNTH_SDC, and its options from
# SYNTH_OPTIONS; the base takes neither
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/bazarduzu_icic.sdc"}]
read_sdc -read_dir /opt/signoff $sdc

# build
synthesize -stages $out/hints {*}[expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : {}}]
write_hints $out/hints
report_results
report_checks -path_count 1 > $out/worst_path.txt
report_cell_usage > $out/cells.txt
write_netlist $out/mapped.v

# cell counts
set buffers [llength [get_cells * -filter "is_buffer == 1"]]
set total [llength [get_cells *]]
set channel [open $out/cell_count.txt w]
puts $channel "cells $total"
puts $channel "buffers $buffers"
puts $channel "cells_without_buffers [expr {$total - $buffers}]"
puts $channel "registers [llength [all_registers -cells]]"
close $channel

# test enables of inferred gates
# gatesyn ties the test enable of the gates that it infers low, which would
# stop their flops in scan shift. Every sg13g2_slgcp_1 takes scan_en instead,
# as the root gates do; with scan_en low the netlist is unchanged.
set channel [open $out/mapped.v]
set text [read $channel]
close $channel
set gates [regsub -all {(sg13g2_slgcp_1 [^;]*\.SCE\()[^)]*\)} $text {\1scan_en)} text]
puts "clock gates with scan_en on SCE: $gates"
set channel [open $out/bazarduzu_icic.v w]
puts -nonewline $channel $text
close $channel
