# Grid shape trial on a final database: the stack shapes of widen_stack_vias
# (flow/grid.tcl) applied to WIDEN_IN's supply wiring, everything else
# unchanged, written to WIDEN_DIR (final.odb and final.def) for streaming
# and for sign-off's drc check (make grid-drc-trial).
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] grid.tcl]
read_db $::env(WIDEN_IN)
set block [ord::get_db_block]
widen_stack_vias $block
write_db $::env(WIDEN_DIR)/final.odb
write_def $::env(WIDEN_DIR)/final.def
