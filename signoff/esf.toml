# Balingen-ESF sign-off configuration for level esf (flat block)
include = "signoff/esf.limits.toml"
design = "design.json"

# Synthesised netlist, final database and GDS
[files]
synth = "build/flow/synth.v"
odb = "build/backend/6_final.odb"
gds = "build/backend/6_final.gds"

# SRAM macros: the kit's, and an own model where the kit's is an empty stub
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# Modes: one SDC, selected by a variable
[[mode]]
name = "func"
sdc = ["flow/esf.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/esf.sdc"]

# Scan chains are stitched in the layout; functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches 16 scan chains after synthesis; the RTL ties scan_out low and leaves scan_in unread"

# Scan lockup latches: where a chain passes from pclk to clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latch between the pclk and clk parts of a scan chain; transparent while clk is low in shift, unused in func"

# Core reset into its clk synchroniser
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_q"]
modes = ["func"]
reason = "rst_n is asynchronous and enters only the two-flop synchroniser u_core_reset_sync. Every clk register resets synchronously from its output."

# APB reset into its pclk synchroniser
[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.stage1_q"]
modes = ["func"]
reason = "apb_presetn is asynchronous and enters only the two-flop synchroniser u_apb_reset_sync. Every pclk register resets synchronously from its output."

# Each synchronised reset into the other domain's half of the APB bridge
[[crossing]]
scheme = "reset"
from = ["reset_bridge", "u_apb_reset_sync.stage2_q"]
to = ["u_apb_bridge.u_core_rst_to_pclk.stage1_q", "u_apb_bridge.u_apb_rst_to_clk.stage1_q"]
modes = ["func"]
reason = "The synchronised core reset clears the pclk half of the bridge through the two-flop synchroniser u_core_rst_to_pclk, and the synchronised APB reset clears the clk half through u_apb_rst_to_clk. Either reset alone then leaves the bridge consistent."

# APB request toggle into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle"]
to = ["u_apb_bridge.u_request_sync.stage1_q"]
reason = "request_toggle changes once an access, after the access is held, and reaches clk through the two-flop synchroniser u_request_sync."

# Register acknowledge toggle into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack_toggle"]
to = ["u_apb_bridge.u_ack_sync.stage1_q"]
reason = "ack_toggle changes once an access, together with the response registers, and reaches pclk through the two-flop synchroniser u_ack_sync."

# Interrupt level into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_q"]
to = ["u_apb_bridge.u_irq_sync.stage1_q"]
reason = "irq_q is a registered level (any ERR_STATUS bit set, sticky until software clears it) and reaches pclk through the two-flop synchroniser u_irq_sync."

# Held APB access into clk
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_strb"]
to = ["u_apb_bridge.taken_addr", "u_apb_bridge.taken_write", "u_apb_bridge.taken_wdata", "u_apb_bridge.taken_strb"]
reason = "The access is captured in its setup phase and held until it finishes. request_toggle changes one pclk cycle later at the earliest, and the clk half copies the held access only on serve, which follows from the synchronised toggle out of u_request_sync."

# Register response into pclk
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_rdata", "u_apb_bridge.response_slverr"]
to = ["u_apb_bridge.prdata", "u_apb_bridge.pslverr"]
reason = "The response is written on the clk edge that changes ack_toggle and held until the next request. The pclk half copies it only on finish, which follows from the synchronised toggle out of u_ack_sync."

# APB access phase: the bridge decides from apb_psel alone
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "esf_apb_bridge starts an access in its setup phase (apb_psel while not busy and apb_pready low) and holds apb_pready low for at least four pclk cycles while the access crosses to clk. The access phase always follows, so apb_penable adds nothing."

# AXI fields that esf_axi ties off
[[allow]]
what = "constant_output"
names = ["m_axi_awsize", "m_axi_arsize", "m_axi_awburst", "m_axi_arburst", "m_axi_wstrb"]
reason = "Every burst is INCR with 16-byte beats, and every write beat is a whole 128-bit block. esf_axi ties size, burst and strobes to constants."

# AXI address, ID and length bits that are always 0
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]", "m_axi_arid[1]", "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "Segment, tag and counter-line addresses are 16-byte aligned (the base registers hold no lower bits). IDs are 0 (segment data and tags) or 1 (counter lines). A burst has at most 16 beats."

# AES counter block bits that are always 0
[[allow]]
what = "constant_output"
names = ["aes_req_data[36]", "aes_req_data[37]", "aes_req_data[38]", "aes_req_data[39]", "aes_req_data[96]", "aes_req_data[97]", "aes_req_data[98]", "aes_req_data[99]", "aes_req_data[100]", "aes_req_data[101]", "aes_req_data[102]", "aes_req_data[103]", "aes_req_data[104]", "aes_req_data[105]", "aes_req_data[106]", "aes_req_data[107]", "aes_req_data[108]", "aes_req_data[109]", "aes_req_data[110]", "aes_req_data[111]", "aes_req_data[112]", "aes_req_data[113]", "aes_req_data[114]", "aes_req_data[115]", "aes_req_data[116]", "aes_req_data[117]", "aes_req_data[118]", "aes_req_data[119]"]
reason = "esf_iv_block puts the four zero bits above the channel number at bits 39:36 and counter bits 31:8 at bits 119:96. The block counter runs from 1 (tag mask) to 129, and the key-load request is all zeros."

# Power at the workload: functional mode, typical corner, fed at the block's M9 pins
[power]
mode = "func"
