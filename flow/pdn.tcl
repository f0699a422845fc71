# ----------------------------------------------------------------------------
# pdn.tcl : VDD and VSS grid from M1 rails to M9 pins
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================== core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# A stack's M6 landing is as tall as its cut array, and M6.W.2 allows
# 640 nm, so under 1.6 um M8 straps the array keeps six rows (0.444 um).
# The 78 nm cut pitch keeps V6 cuts 45 nm apart, as the deck asks.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================== SRAM grid
# Every SRAM has VDD and VSS as M4 stripes across its width. The halo is
# 1.0 um so that the core M5 straps reach past the last rail under a
# macro; at 2.0 um their stacks onto that rail were dropped (PDN-0195).
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.408 -spacing 0.072 -pitch 2.7 -offset 0.675
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen
