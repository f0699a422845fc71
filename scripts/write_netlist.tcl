# ----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a layout database
# ----------------------------------------------------------------------------

set database $::env(NETLIST_DB)
set netlist  $::env(NETLIST_OUT)

if {![file readable $database]} {
    puts "FAIL netlist_db       missing $database"
    exit 1
}
read_db $database
write_verilog $netlist
