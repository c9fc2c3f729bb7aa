# -----------------------------------------------------------------------------
# cell_in_keep_out.tcl : one scan flop moved against a macro pin edge
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set macro [$block findInst u_bank1.u_sram_high.u_macro]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[[$macro getBBox] xMin] - 540}] [expr {[[$macro getBBox] yMin] + 10800}]
    break
  }
}
