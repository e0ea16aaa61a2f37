source [file join [file dirname [info script]] common.tcl]

# the fill stage's metal shapes, as rectangles
set fill_dir $results_dir/fill_parasitics
file mkdir $fill_dir
set shapes_file $fill_dir/fill_shapes.txt
exec python3 $flow_dir/../scripts/fill_shapes.py $results_dir/6_fill.gds $shapes_file >@ stdout 2>@ stderr

# layout from the DEF
# the sign-off extracts with OpenROAD, which reads the DEF but not the
# router's database, and the router's own extraction differs from it
foreach lef [concat [list $tech_lef $cell_lef] [lmap macro $macros {macro_view $macro lef}]] {
  read_lef $lef
}
set layout $results_dir/6_fill.def
read_def $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# fill as the wires of a grounded net
# The extraction passes over the database's fill shapes, but it takes the
# wires of a special net into account, and a ground net is the
# pessimistic model for setup. Fill that the database already holds would
# be missed, so it is refused.
set fill_net_name fill_ground
if {[llength [$block getFills]]} {
  error "fill parasitics: [llength [$block getFills]] fill shapes in $layout would be left out of the extraction"
}
if {[$block findNet $fill_net_name] ne "NULL"} {
  error "fill parasitics: $layout already has a net $fill_net_name"
}
set fill_net [odb::dbNet_create $block $fill_net_name]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]

set layers [dict create]
set counts [dict create]
set shapes [open $shapes_file]
set line_number 0
while {[gets $shapes line] >= 0} {
  incr line_number
  if {[scan $line "%s %f %f %f %f %s" name x1 y1 x2 y2 rest] != 5} {
    error "fill parasitics: unparsed line $line_number of $shapes_file: '$line'"
  }
  if {![dict exists $layers $name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      error "fill parasitics: $name on line $line_number of $shapes_file is no routing layer"
    }
    dict set layers $name $layer
  }
  odb::dbSBox_create $fill_wire [dict get $layers $name] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
  dict incr counts $name
}
close $shapes
if {![dict size $counts]} {
  error "fill parasitics: no fill in $shapes_file"
}
dict for {name count} $counts {
  puts "fill parasitics: $count fill rectangles on $name"
}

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
        [$tech findLayer $layer] setResistance [lindex $words 1]
      }
    }
    END {
      set layer ""
    }
  }
}
close $tech_file

# extraction
# the kit's copy of the rules, which the sign-off reads
set fill_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set typical_spef $fill_dir/typ_1p20V_25C.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $fill_rules
write_spef $typical_spef

# The SPEF holds signal nets only. A fill net in it would be a net that
# the netlist lacks, so its absence is checked.
set spef [open $typical_spef]
while {[gets $spef line] >= 0 && ![string match {[*]D_NET *} $line]} {
  if {[regexp "^\\*\\d+ $fill_net_name\$" $line]} {
    error "fill parasitics: $typical_spef names the fill net"
  }
}
close $spef

# corner scale
# the sign-off times the slow and fast corners with the nominal
# extraction's capacitance scaled by 1.12 and 0.88, written as C_UNIT
proc write_corner {nominal_spef spef capacitance_scale} {
  set nominal [open $nominal_spef]
  set scaled [open $spef w]
  while {[gets $nominal line] >= 0 && ![string match {[*]C_UNIT *} $line]} {
    puts $scaled $line
  }
  if {$line ne "*C_UNIT 1 PF"} {
    error "fill parasitics: $nominal_spef has '$line' where *C_UNIT 1 PF was expected"
  }
  puts $scaled "*C_UNIT $capacitance_scale PF"
  fcopy $nominal $scaled
  close $nominal
  close $scaled
}
write_corner $typical_spef $fill_dir/slow_1p08V_125C.spef 1.12
write_corner $typical_spef $fill_dir/fast_1p32V_m40C.spef 0.88

# extraction without fill
# A chip's hold check at the block's ports gains margin from capacitance, so
# the fast hand-off view is timed without fill, the smaller capacitance.
odb::dbNet_destroy $fill_net
set plain_dir $fill_dir/without_fill
file mkdir $plain_dir
extract_parasitics -ext_model_file $fill_rules
write_spef $plain_dir/typ_1p20V_25C.spef
write_corner $plain_dir/typ_1p20V_25C.spef $plain_dir/fast_1p32V_m40C.spef 0.88
puts "fill parasitics: [dict size $counts] layers of fill on $fill_net_name, SPEFs in $fill_dir, without fill in $plain_dir"
