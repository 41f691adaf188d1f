# ----------------------------------------------------------------------
# pwc.toml: sign-off configuration of the pwc level
# ----------------------------------------------------------------------

include = "signoff/pwc.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/pwc_synth.v"
def   = "build/flow/place/pwc_placed.def"

# ----------------------------------------------------------------------
# Macros and their simulation models
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# ----------------------------------------------------------------------

# Scan ports in functional mode carry the IOTLB budget
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# Clocks, resets and test mode: driver and load only
[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "ring_clk"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "test_mode"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "ring_rst_n"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# Test modes at 100 MHz keep the functional budgets on the interfaces
[[timing.port]]
name      = "tlb_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "snp_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "axi_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "ring_data_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# Scan ports and resets in the test modes
[[timing.port]]
name      = "scan_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "rst_n"
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "ring_rst_n"
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4
