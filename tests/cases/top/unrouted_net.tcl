# -----------------------------------------------------------------------------
# unrouted_net.tcl : the read request valid loses its wires
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set net   [[[$block findInst u_slice2] findITerm rd_valid] getNet]
odb::dbWire_destroy [$net getWire]
