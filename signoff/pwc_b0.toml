# ----------------------------------------------------------------------
# pwc_b0.toml: sign-off configuration of the B0 ECO layout
# ----------------------------------------------------------------------

include = ["signoff/pwc.limits.toml", "signoff/pwc_bumps.toml"]
design  = "design.json"
patience = 3

# The ECO changes no function, so the synthesized netlist is A0's
[files]
synth = "build/flow/synth/pwc_top.v"
def   = "build/b0/b0.def"
gds   = "build/b0/b0.gds"

# ----------------------------------------------------------------------
# B0 targets over the specification's limits
# ----------------------------------------------------------------------

# Hold uncertainty of 10 ps in every mode. The 75 ps data-net limit is
# eco/b0.sdc's: the included limits already set timing.max_slew_ns, and
# electrical judges the tighter limit of the SDC.
[[timing.clock]]
name           = "clk"
modes          = ["func", "shift", "capture"]
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift", "capture"]
uncertainty_ns = [0.010, 0.025]

# ----------------------------------------------------------------------
# Frozen since A0's routed layout
# ----------------------------------------------------------------------

# Placement is not kept, since the ECO adds, resizes and moves cells. The
# specification's bounds on them (5% of A0's cells, none moved over 5 um),
# the unmoved macros and the unchanged power grid are held by the own check
# checks/eco_disturbance.py (make own-eco-disturbance).
[frozen]
start = "build/flow/repair.def"
keep  = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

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
sdc  = ["constraints/func.sdc", "eco/b0.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "eco/b0.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc", "eco/b0.sdc"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to ring_clk registers"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "the AXI read attributes are fixed: one 64-byte INCR beat, normal non-cacheable, privileged non-secure data (interface specification, section 3)"

[[allow]]
what   = "constant_output"
names  = ["tlb_cpl_data[108]", "tlb_cpl_data[109]", "tlb_cpl_data[110]", "tlb_cpl_data[111]",
            "tlb_cpl_data[112]", "tlb_cpl_data[113]", "tlb_cpl_data[114]", "tlb_cpl_data[115]",
            "tlb_cpl_data[116]", "tlb_cpl_data[117]", "tlb_cpl_data[118]", "tlb_cpl_data[119]",
            "tlb_cpl_data[120]", "tlb_cpl_data[121]", "tlb_cpl_data[122]", "tlb_cpl_data[123]",
            "tlb_cpl_data[124]", "tlb_cpl_data[125]", "tlb_cpl_data[126]", "tlb_cpl_data[127]"]
reason = "reserved completion bits 127:108 are 0 (interface specification, Table 4)"

[[allow]]
what   = "unread_input"
names  = ["tlb_req_data[104]", "tlb_req_data[105]", "tlb_req_data[106]", "tlb_req_data[107]",
            "tlb_req_data[108]", "tlb_req_data[109]", "tlb_req_data[110]", "tlb_req_data[111]",
            "tlb_req_data[112]", "tlb_req_data[113]", "tlb_req_data[114]", "tlb_req_data[115]",
            "tlb_req_data[116]", "tlb_req_data[117]", "tlb_req_data[118]", "tlb_req_data[119]",
            "tlb_req_data[120]", "tlb_req_data[121]", "tlb_req_data[122]", "tlb_req_data[123]",
            "tlb_req_data[124]", "tlb_req_data[125]", "tlb_req_data[126]", "tlb_req_data[127]"]
reason = "reserved walk request bits 127:104 are ignored (interface specification, Table 3)"

[[allow]]
what   = "unread_input"
names  = ["snp_req_data[46]", "snp_req_data[47]", "snp_req_data[48]", "snp_req_data[49]",
            "snp_req_data[50]", "snp_req_data[51]", "snp_req_data[52]", "snp_req_data[53]",
            "snp_req_data[54]", "snp_req_data[55]"]
reason = "reserved snoop bits 55:46 are ignored (interface specification, Table 6)"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast", "axi_rresp[0]"]
reason = "every read is one beat, so rlast must be 1, and rresp bit 0 only tells OKAY from EXOKAY; neither changes the walk (interface specification, section 3)"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge"]
reason = "four-phase handshake of the ring node; each strobe passes a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.request_*"]
reason = "request data is held while request is 1, and the ring side samples it only when the synchronized request is seen with no acknowledge out"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.answer_*"]
reason = "answer data is held while acknowledge is 1, and the clk side takes it only while request and the synchronized acknowledge are both 1"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage"]
modes  = ["func"]
reason = "asynchronous core reset into its three-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage"]
modes  = ["func"]
reason = "asynchronous ring reset into its three-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives both resets in step with the clocks, which the test modes' constraints time"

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

# Clocks: the chip's clock tree, at least as strong as a BUFx8
[[timing.port]]
name      = "clk"
driver    = "BUFx8_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "ring_clk"
driver    = "BUFx8_ASAP7_75t_L"
load_ff   = 4

# Resets and test mode: driver and load only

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
