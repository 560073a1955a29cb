# vaa: sign-off configuration of the base revision
include = ["signoff/vaa.limits.toml", "signoff/vaa_power.toml"]
design = "design.json"

# Folder of the final layout; a trial layout is judged with -D final=FOLDER
[vars]
final = "build/vaa"

[files]
synth = "build/synth/vaa.v"
def   = "$final/final.def"
gds   = "$final/final.gds"

# Outline, pins and their order, macros and feedthrough registers of the
# held abstract, which every release since 1.2 keeps
[frozen]
start  = "flow/vaa/abstract.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vaa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vaa_shift.sdc"]

# Scan ports in functional mode, where scan_en holds them inactive; the south
# edge's egress budget is used, since they leave the block beside it
[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.25]
output_ns = [0.0, 4.25]

# Crossings between the two clock domains and from the reset ports
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.u_bridge.req_level", "u_csr.u_regfile.bridge_ack"]
reason = "request and acknowledge levels of the four-phase register bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.u_bridge.bridge_addr", "u_csr.u_bridge.bridge_wdata", "u_csr.u_bridge.bridge_we"]
reason = "held while the request is high; the clk side reads them only behind the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.u_regfile.bridge_rdata", "u_csr.u_regfile.bridge_err"]
reason = "held until the next access; the cfg_clk side loads them only behind the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_clk.stage1", "u_rst_clk.stage2", "u_rst_clk_in_cfg.stage1", "u_rst_clk_in_cfg.stage2"]
modes  = ["func"]
reason = "outside pin, into the clk domain's synchroniser and the register port's view of it; the port's access logic reads that view only behind a synchroniser on cfg_clk, which lies inside the cfg_clk domain"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_rst_cfg.stage1", "u_rst_cfg.stage2"]
modes  = ["func"]
reason = "outside pin, into the cfg_clk domain's synchroniser"

# Memories of the kit
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan is stitched by the layout flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# The block has over 10,000 cells, so its DRC runs the kit's main rules
# without the extra ones, as a release run does
[decks]
extra_rules = false
