# ----------------------------------------------------------------------------
# alcester_ldpc_eco.toml : sign-off configuration of the release 1.3 ECO
# ----------------------------------------------------------------------------

include = "signoff/alcester_ldpc.limits.toml"
design  = "design.json"
patience = 3

[vars]
build = "build/alcester_ldpc_eco"
start = "build/alcester_ldpc/5_eco.odb"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ---------------------------------------------------------------- memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The kit ships only empty stubs for these two, so the models are the project's.
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at placement and the chains are stitched by location after it"

# ---------------------------------------------------------------- reset
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in test_mode reset_sync is bypassed, so the tester drives the reset tree from rst_n directly"

# ---------------------------------------------------------------- frozen start
# The routed 1.2 database as make rebuilds it, before fill.
[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "decoder.first_weight*", "clkbuf_entry", "clkbuf_0_clk", "delaybuf_37_core_clk",
    "output_unit.status_checks[24]*", "output_unit.status_checks[25]*", "output_unit.status_checks[26]*",
    "output_unit.status_checks[27]*", "output_unit.status_checks[28]*", "output_unit.status_checks[29]*",
    "output_unit.status_checks[30]*", "output_unit.status_checks[31]*",
    "_131351_", "_131352_", "_131353_", "_131354_", "_131355_", "_131356_",
    "_131357_", "_131358_", "_131359_", "_131360_", "_131361_", "_131362_",
    "_131363_", "_131364_", "_131365_", "_131366_", "_131515_", "_131516_",
    "_131517_", "_131518_", "_131519_", "_131520_", "_131521_", "_131522_",
    "_131523_", "_131524_", "_131525_", "_131526_", "_131527_", "_131528_",
    "_131529_", "_131530_", "_131644_", "_131645_", "_131646_", "_131647_",
    "_131648_", "_131649_", "_131650_", "_131651_", "_131652_", "_131653_",
    "_131654_", "_131655_", "_131656_", "_131657_", "_131658_", "_131659_",
]
reason = "the sixteen registers of the syndrome weight are new sinks of the decode and unload trees, clkbuf_entry is the new clock entry cell at the clk pin, which now drives clkbuf_0_clk and delaybuf_37_core_clk in place of the pin, and the 48 gates (24 AND3 and 24 AO21) fed only the D pins of output_unit.entry bits 24 to 31, whose new cones replace them"

# ---------------------------------------------------------------- ECO targets
# The patch's cone is 200 gates, 16 registers and the entry cell (217
# cells); 10% more allows for the slew and hold repair. Its nets are the
# 234 new ones, 115 whose pins changed and the wires crossing the new
# cells, 637 in the trial edit on the release database; 10% more again.
[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "nets_rerouted"
max = 700

[[goal]]
figure = "setup_slack_ns"
min = 0.003

# ---------------------------------------------------------------- hand-off views
[[rebuilt]]
committed = "eco/views/alcester_ldpc.lef"
built     = "$build/views/alcester_ldpc.lef"

[[rebuilt]]
committed = "eco/views/alcester_ldpc_*.lib"
built     = "$build/views/alcester_ldpc_*.lib"
