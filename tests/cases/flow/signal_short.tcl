# -----------------------------------------------------------------------------
# signal_short.tcl : a data net given a strap across the spine's wires
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set swire [odb::dbSWire_create [$block findNet rd_data_valid] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M3] 40000 60000 40036 120000 STRIPE
