# -----------------------------------------------------------------------------
# broken_chain.tcl : scan input of one flop cut from its chain
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
