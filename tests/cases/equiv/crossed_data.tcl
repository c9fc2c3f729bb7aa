# -----------------------------------------------------------------------------
# crossed_data.tcl : data inputs of two queue flops exchanged
# -----------------------------------------------------------------------------
set block  [ord::get_db_block]
set first  [$block findInst {u_bank0.u_queue.entry_data\[0\]\[0\]$_DFFE_PP_}]
set second [$block findInst {u_bank0.u_queue.entry_data\[0\]\[1\]$_DFFE_PP_}]
set first_net  [[$first findITerm D] getNet]
set second_net [[$second findITerm D] getNet]
[$first findITerm D] disconnect
[$second findITerm D] disconnect
[$first findITerm D] connect $second_net
[$second findITerm D] connect $first_net
