# -----------------------------------------------------------------------------
# wire_on_m8.tcl : the read request valid rerouted on M8, a supply layer
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set net   [[[$block findInst u_slice2] findITerm rd_valid] getNet]
odb::dbWire_destroy [$net getWire]

set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 200000 220000
$encoder addPoint 260000 220000
$encoder end
