# ----------------------------------------------------------------------------
# eco_insert_extract.tcl : parasitics of a database for the ECO insertion
# ----------------------------------------------------------------------------

# As in flow/eco_extract.tcl, the session writes only the SPEF, since
# extract_parasitics drops the router's patch wires from the database it
# reads.
source flow/setup.tcl
set_thread_count 4
foreach name {ECO_INSERT_DB ECO_INSERT_SPEF} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
read_db $::env(ECO_INSERT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_INSERT_SPEF)

# write_spef only reports an empty extraction.
if {![file exists $::env(ECO_INSERT_SPEF)]} {
    fail "no SPEF written to $::env(ECO_INSERT_SPEF)"
}
