# the run ends on placement and grid alone: hold and pulse width are not
# meaningful before the clock tree
check_run -allow STA-1556 {placement power_grid}
source flow/check_place.tcl
