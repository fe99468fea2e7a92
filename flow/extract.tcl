# Extracted parasitics of a routed stage, in a session of its own

source flow/config.tcl

set database $::env(EXTRACT_DB)
set spef $::env(EXTRACT_SPEF)
if {![file exists $database]} {
    error "missing database $database"
}
read_flow_lefs
read_db $database

# Extraction drops the router's patches from the database in memory, so it
# runs apart from any stage that writes one. The platform has one rules
# file, which serves every corner.
file delete -force $spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction wrote no parasitics"
}
