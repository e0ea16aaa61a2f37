source [file join [file dirname [info script]] common.tcl]

# one corner a session
# with several corners loaded, a timing view takes the slow corner's
# clock-to-output, which would hide hold at the chip level
set corner $::env(HANDOFF_CORNER)
set cell_libs [dict create $corner [dict get $cell_libs $corner]]
if {![info exists view_name]} {
  set view_name $design_name
}
set handoff_dir $results_dir/handoff
file mkdir $handoff_dir

# the SDC's driving cells would be counted into every arc of the view, and
# the chip's own drivers then a second time, so the view is timed from a
# copy without them
set view_sdc $results_dir/handoff_${corner}.sdc
set source_sdc [open $sdc_file]
set copy_sdc [open $view_sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy_sdc $line
  }
}
close $source_sdc
close $copy_sdc
set sdc_file $view_sdc
load_stage 5_final 1

# cut resistances
# The platform's RC settings leave most cut layers at a tenth of the
# technology LEF's resistance, which the extraction would take, so each cut
# layer gets the LEF's value back, as in the sign-off's extraction.
set tech_file [open $tech_lef]
set layer ""
foreach line [split [read $tech_file] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    LAYER {
      set layer [lindex $words 1]
      set cut 0
    }
    TYPE {
      set cut [expr {[lindex $words 1] eq "CUT"}]
    }
    RESISTANCE {
      if {$layer ne "" && $cut} {
        [[ord::get_db_tech] findLayer $layer] setResistance [lindex $words 1]
      }
    }
    END {
      set layer ""
    }
  }
}
close $tech_file

# parasitics of a filled database
# Its fill stage extracts as the sign-off does and scales each corner. The
# slow view takes the parasitics with the fill grounded, and the fast view
# those without fill, the smaller capacitance, so that a chip's hold check
# at the ports gains no margin from the fill.
set spef_file $handoff_dir/${view_name}_$corner.spef
set fill_spefs [dict create slow $results_dir/fill_parasitics/slow_1p08V_125C.spef \
  fast $results_dir/fill_parasitics/without_fill/fast_1p32V_m40C.spef]
set filled [file exists $results_dir/6_fill.gds]
if {$filled} {
  file copy -force [dict get $fill_spefs $corner] $spef_file
} else {
  # extraction
  set nominal_spef $results_dir/handoff_${corner}_nominal.spef
  extract_parasitics -ext_model_file $rc_rules
  write_spef $nominal_spef

  # corner scale
  # The sign-off times the slow corner with 1.12 times and the fast corner
  # with 0.88 times the capacitance of the kit's nominal extraction, and
  # keeps its resistance. It writes the factor as the SPEF's C_UNIT, so the
  # view's SPEF does the same.
  set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
  set nominal [open $nominal_spef]
  set scaled [open $spef_file w]
  while {[gets $nominal line] >= 0 && ![string match {[*]C_UNIT *} $line]} {
    puts $scaled $line
  }
  if {$line ne "*C_UNIT 1 PF"} {
    error "handoff: $nominal_spef has '$line' where *C_UNIT 1 PF was expected"
  }
  puts $scaled "*C_UNIT $capacitance_scale PF"
  fcopy $nominal $scaled
  close $nominal
  close $scaled
  file delete $nominal_spef
}

# timing from the scaled SPEF
# the extraction alone leaves the timer without wires, so the view is
# written only once every driver with loads has the file's parasitics
read_spef $spef_file
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split [string trim $annotation] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]
    || ![regexp {^Found (\d+) partially unannotated drivers\.$} [lindex $lines $unannotated+1] -> partial]} {
  error "handoff: unparsed annotation report: [lindex $lines 0]"
}
if {$partial > 0} {
  error "handoff: $partial drivers are only partly annotated from $spef_file"
}
foreach line [lrange $lines 1 $unannotated] {
  set name [string map {\\ {}} [string trim $line]]
  if {[llength [get_ports -quiet $name]] == 1} {
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
  } else {
    # the spare cells' outputs have no net
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
    }
  }
  if {$loads > 0} {
    error "handoff: the net of $name drives $loads pins and has no parasitics from $spef_file"
  }
}
write_timing_model -library_name ${view_name}_$corner $handoff_dir/${view_name}_$corner.lib

# abstract, netlist and layout, once
# each corner's constraints follow in sessions of their own
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$view_name.lef
  write_verilog -remove_cells $fill_cells $handoff_dir/$view_name.v
  file copy -force $results_dir/[expr {$filled ? "6_fill.gds" : "5_final.gds"}] $handoff_dir/$view_name.gds
}
puts "handoff: $corner views in $handoff_dir"
