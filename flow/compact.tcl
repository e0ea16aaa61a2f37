# compact derivative
# The patched copy's constraints hold the decision gate's registers as
# configuration.
set sdc_file build/compact/src/constraints/bazarduzu_icic.sdc
set shift_sdc_file build/compact/src/constraints/bazarduzu_icic_shift.sdc
set view_name bazarduzu_icic_compact

# outline
# the first layout of the derivative (compact_a1) grew 9.6% from the scan
# netlist by the trees and repair, and placed 85 spare clusters of 16,348 um2
set utilization 0.60
set repair_allowance 0.096
set spare_area 16348.0

# pins in the base's order
set pin_order_source build/pnr/1_floorplan.def

# memory clocks
# Every net above the branch 3 root gate was full on the derivative's first
# layouts, so the gate stayed on its leaf and its banks' clocks led their
# registers by only 0.51 to 0.55 ns. Such a gate moves onto the clock
# port's own net, as on the 140 MHz grade.
set gate_port_tap 1
