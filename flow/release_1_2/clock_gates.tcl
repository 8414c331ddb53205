# ==========================================================================
# clock_gates.tcl
# Clock tree branches behind the clock gates
# ==========================================================================

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/$::env(GATES_STAGE).odb

report_clock_gates [ord::get_db_block] $::env(GATES_REPORT)
