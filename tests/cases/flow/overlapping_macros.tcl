# -----------------------------------------------------------------------------
# overlapping_macros.tcl : bank 1 low half moved onto bank 0 low half
# -----------------------------------------------------------------------------
set block  [ord::get_db_block]
set target [$block findInst u_bank0.u_sram_low.u_macro]
set moved  [$block findInst u_bank1.u_sram_low.u_macro]
$moved setPlacementStatus PLACED
$moved setLocation [[$target getBBox] xMin] [expr {[[$target getBBox] yMin] + 5000}]
$moved setPlacementStatus FIRM
