# Illegal macros: one outside the core, two on top of each other, one with its pins off the M4 tracks

source tests/checks/damaged_copy.tcl

set core [$block getCoreArea]
set table [find_instance {u_cost_table.g_bank\[1\].u_bank.u_macro}]
shift_instance $table [expr {[$core xMax] - [[$table getBBox] xMin]}] 0

set below [find_instance {g_window_bank\[4\].u_bank.u_macro}]
set above [find_instance {g_window_bank\[10\].u_bank.u_macro}]
shift_instance $below [expr {[[$above getBBox] xMin] - [[$below getBBox] xMin]}] 0

shift_instance [find_instance {u_source_buffer.g_bank\[0\].u_bank.u_macro}] 0 10

write_damaged
