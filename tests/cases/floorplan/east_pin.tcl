# -----------------------------------------------------------------------------
# east_pin.tcl : wr0_valid moved from the north edge to the east edge
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
place_pin -pin_name wr0_valid -layer M4 -location [list [expr {[$die xMax] / 1000.0}] 80.0] -force_to_die_boundary
