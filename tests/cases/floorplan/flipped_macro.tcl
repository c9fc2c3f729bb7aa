# -----------------------------------------------------------------------------
# flipped_macro.tcl : bank 0 low half turned back to R0
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set macro [$block findInst u_bank0.u_sram_low.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
