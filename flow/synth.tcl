# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of alcester_ldpc at the slow corner
# ----------------------------------------------------------------------------

yosys -import

set design   alcester_ldpc
set build    [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]]
set reports  $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
set lib      $platform/lib/NLDM
file mkdir $reports

# ============================================================== libraries
# Flops, clock gates and ties come from RVT, logic from LVT.
set seq_lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs {}
foreach group {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
    lappend logic_libs $lib/asap7sc7p5t_$group.lib.gz
}
set tie_lib $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz

foreach file [concat $seq_lib $tie_lib $logic_libs] {
    read_liberty -lib $file
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64} {
    read_liberty -lib $lib/$macro.lib
}

# ============================================================== elaboration
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# ============================================================== generic
# Hierarchy is kept through mapping so that each unit can be counted.
synth -top $design -noabc

# ============================================================== flops
# Flops are named after the register they hold, for constraints and scan.
yosys rename -wire -suffix _reg {t:$_DFF*}

# Only flops with a scan twin are mapped: DFFHQNx1 becomes SDFHx1 at placement.
# The two asynchronous-reset flops of reset_sync map to DFFASRHQNx1.
dfflibmap -liberty $seq_lib \
    -dont_use DFFHQNx2_* -dont_use DFFHQNx3_* -dont_use DFFHQx4_* \
    -dont_use DFFL* -dont_use DHL* -dont_use DLL* -dont_use SDF* -dont_use ICG*

# ============================================================== logic
set constr [open $build/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr

# ABC's Liberty timing commands (&nf, buffer, upsize, stime) crash on these
# libraries, so mapping uses the genlib mapper and OpenROAD sizes and buffers.
# The 600 ps target leaves the rest of the 888 ps period for wires, flop
# timing, uncertainty and derates, which ABC does not see.
set abc_script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;dch,-f;map,-D,600;topo"
set abc_args [list -D 600 -script $abc_script -constr $build/abc.constr \
    -dont_use *xp*_ASAP7* -dont_use *x1p*_ASAP7* -dont_use FAx1_* -dont_use HA*]
# ABC is given the logic libraries as one merged file. With several files
# it builds a merged library in which it finds no inverter, and then drops
# every inversion at a mapped output without an error.
set merged_lib $build/abc_logic.lib
exec python3 flow/merge_liberty.py $merged_lib {*}$logic_libs
lappend abc_args -liberty $merged_lib
abc {*}$abc_args
opt_clean

# A mapped netlist of this size always holds inverters, so none at all means
# that ABC lost its inverter again.
select -assert-min 100 t:INVx*

# ============================================================== unit counts
set stat_args {}
foreach file [concat $seq_lib $tie_lib $logic_libs] {
    lappend stat_args -liberty $file
}
tee -q -o $reports/1_synth_hierarchy.txt stat {*}$stat_args

# One line a unit, summed over its instances.
set stat_file [open $reports/1_synth_hierarchy.txt]
set units [dict create]
set module ""
while {[gets $stat_file line] >= 0} {
    if {[string match "=== *" $line]} {
        set module ""
        regexp {^=== (\S+) ===$} $line -> module
        continue
    }
    if {$module eq "" || ![regexp {^\s+(\d+)\s+([0-9.eE+]+) cells$} $line -> cells area]} {
        continue
    }
    set unit [lindex [split $module \$] 0]
    foreach {key value} [list instances 1 cells $cells area $area] {
        dict set units $unit $key [expr {([dict exists $units $unit $key] ? [dict get $units $unit $key] : 0) + $value}]
    }
    set module ""
}
close $stat_file

set table [open $reports/1_synth_units.txt w]
puts $table [format "%-26s %9s %10s %12s" unit instances cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
    set fields [dict get $units $unit]
    puts $table [format "%-26s %9d %10d %12.1f" $unit [dict get $fields instances] [dict get $fields cells] [dict get $fields area]]
    incr total_cells [dict get $fields cells]
    set total_area [expr {$total_area + [dict get $fields area]}]
}
puts $table [format "%-26s %9s %10d %12.1f" total "" $total_cells $total_area]
close $table

# ============================================================== flat netlist
flatten
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

tee -o $reports/1_synth_area.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
