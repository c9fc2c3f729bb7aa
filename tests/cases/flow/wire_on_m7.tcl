# -----------------------------------------------------------------------------
# wire_on_m7.tcl : one data net rerouted on M7, above the top layer
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set net   [$block findNet rd_data_valid]
odb::dbWire_destroy [$net getWire]

set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint 20000 100000
$encoder addPoint 40000 100000
$encoder end
