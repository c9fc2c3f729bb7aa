# -----------------------------------------------------------------------------
# unmatched.sdc : slice constraints plus a load on a port that is absent
# -----------------------------------------------------------------------------
source constraints/msb_slice.func.sdc

set_load 5 [get_ports wr4_credit]
