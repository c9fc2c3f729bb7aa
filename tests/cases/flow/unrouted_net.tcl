# -----------------------------------------------------------------------------
# unrouted_net.tcl : one routed data net loses its wires
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
odb::dbWire_destroy [[$block findNet rd_data_valid] getWire]
