# -----------------------------------------------------------------------------
# no_vdd_straps.tcl : the VDD straps on M9 removed
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      odb::dbSBox_destroy $box
    }
  }
}
