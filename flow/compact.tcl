# compact derivative
# The patched copy's constraints hold the decision gate's registers as
# configuration.
set sdc_file build/compact/src/constraints/bazarduzu_icic.sdc
set shift_sdc_file build/compact/src/constraints/bazarduzu_icic_shift.sdc
set view_name bazarduzu_icic_compact

# outline
set utilization 0.60
set pin_order_source build/pnr/1_floorplan.def
