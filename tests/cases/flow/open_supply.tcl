# -----------------------------------------------------------------------------
# open_supply.tcl : one bank macro left off the VDD net
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
[[$block findInst u_bank2.u_sram_high.u_macro] findITerm VDD] disconnect
