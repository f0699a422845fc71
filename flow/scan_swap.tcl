# ----------------------------------------------------------------------------
# scan_swap.tcl : DFFHQNx1 to SDFHx1 with the scan enable
# ----------------------------------------------------------------------------

set block        [ord::get_db_block]
set scan_master  [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_port    [$block findBTerm scan_en]
if {$scan_master eq "NULL" || $scan_port eq "NULL"} {
    fail "scan swap needs SDFHx1_ASAP7_75t_R and the scan_en port"
}
set scan_enable  [$scan_port getNet]

# SI shares the D net until the chains are stitched, so that every flop
# captures the same value whichever way scan_en points.
# The reset tree stays off the chains, as reset_sync does. A shift inside a
# test-mode reset would otherwise load the tree with chain data, and one
# capture edge before the release refills only its root, so the handshake
# outputs rose at the release (gate simulation of 6_final.72d7a655b3e0b76c,
# testmode). Off the chains, the tree follows rst_n on every edge.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_R"} {
        continue
    }
    set name [$inst getName]
    if {[string match reset_leaves.* $name]} {
        lappend kept $name
        continue
    }
    set data  [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set out   [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm D]   connect $data
    [$flop findITerm SI]  connect $data
    [$flop findITerm SE]  connect $scan_enable
    [$flop findITerm CLK] connect $clock
    if {$out ne "NULL"} {
        [$flop findITerm QN] connect $out
    }
    incr swapped
}
puts "scan swap: $swapped flops now SDFHx1_ASAP7_75t_R, [llength $kept] reset tree flops kept"
if {$swapped == 0} {
    fail "scan swap found no DFFHQNx1_ASAP7_75t_R"
}
if {[llength $kept] != 6} {
    fail "scan swap kept [llength $kept] reset tree flops, expected the root and five leaves"
}
