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
