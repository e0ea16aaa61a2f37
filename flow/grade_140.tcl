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

# A memory's tap buffer drives one wire, up to 1.2 mm, to the memory's
# clock pin. In two routed layouts of the grade, extracted, its 28 taps
# took 0.14 ns plus 0.16 ps a micron of routed wire, or 0.17 ns plus
# 0.14 ps a micron of the distance that the tree prices, so the tree prices
# that distance at 0.14 ps a micron and aims at the plan's 0.8 ns lead.
set clock_wire_delay 0.00014
set sram_clock_advance 0.8
