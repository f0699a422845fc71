# ----------------------------------------------------------------------------
# alcester_ldpc.toml : sign-off configuration of the decoder macro
# ----------------------------------------------------------------------------

include = "signoff/alcester_ldpc.limits.toml"
design  = "design.json"
patience = 3

[vars]
build = "build/alcester_ldpc"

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

# ---------------------------------------------------------------- hand-off views
# The abstract and the timing models handed to the controller, from 'make views'.
[[rebuilt]]
committed = "views/alcester_ldpc.lef"
built     = "$build/views/alcester_ldpc.lef"

[[rebuilt]]
committed = "views/alcester_ldpc_*.lib"
built     = "$build/views/alcester_ldpc_*.lib"
