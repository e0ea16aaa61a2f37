# 140 MHz grade
set sdc_file constraints/bazarduzu_icic_140.sdc

# outline, macros and pins as the base
# The core is read from the base's floorplan, so the macros land on the
# base's places, and each signal pin is copied from the same file.
set outline_source build/pnr/1_floorplan.def
set pin_source build/pnr/1_floorplan.def

# memory clocks
# A root gate whose tree nets above it have no room left moves onto the
# clock port's own net, so that its memories can still be clocked ahead.
set gate_port_tap 1

# The routed memory clock leads came out 0.1 to 0.25 ns above the tree's own
# estimate on the grade, so the tree aims 0.1 ns short of the 0.8 ns lead.
set sram_clock_advance 0.7
