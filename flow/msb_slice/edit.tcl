# -----------------------------------------------------------------------------
# edit.tcl : copy of a saved stage with one edit applied
# -----------------------------------------------------------------------------
# The edits are the bad inputs under tests/cases, which the checks must fail.
source [file dirname [info script]]/load.tcl

source $::env(FLOW_EDIT)

write_def $::env(FLOW_EDIT_OUT).def
write_verilog $::env(FLOW_EDIT_OUT).v
