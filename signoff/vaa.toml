# vaa: sign-off configuration of the base revision
include = "signoff/vaa.limits.toml"
design = "design.json"

# Folder of the final layout; a trial layout is judged with -D final=FOLDER
[vars]
final = "build/vaa"

[files]
synth = "build/synth/vaa.v"
def   = "$final/final.def"
gds   = "$final/final.gds"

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
reason = "outside pin, into the clk domain's synchroniser and the register port's view of it"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_rst_cfg.stage1", "u_rst_cfg.stage2"]
modes  = ["func"]
reason = "outside pin, into the cfg_clk domain's synchroniser"

[[crossing]]
scheme = "reset"
from   = ["u_rst_clk_in_cfg.stage2"]
reason = "the clk domain's reset as the register port sees it, asserted at once and released on cfg_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_csr.u_bridge.local_access", "u_csr.u_bridge.local_err", "u_csr.u_bridge.req_level", "u_csr.u_regfile.u_req_sync.stage1"]
modes  = ["func"]
reason = "the register port's view of the clk reset asserts at once; a register that samples it as it asserts settles within the cycle and the next cycle sees it steady, so an access in flight ends with csr_err either way, and the clk side, itself in reset, ignores the request until it has seen it low"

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

# Supply feed at the crossings of the chip's TopMetal2 straps with the
# block's TopMetal1 pins. The straps run west to east every 150 um, VDD at
# 37.5 um and VSS at 112.5 um above the die's south edge (block settings,
# section Power grid). The list is printed by the flow's power-sources target.
[power]
mode   = "func"
corner = "typ_1p20V_25C"
sources.VDD = [
  ["TopMetal1", 42.300, 37.500],
  ["TopMetal1", 192.300, 37.500],
  ["TopMetal1", 342.300, 37.500],
  ["TopMetal1", 492.300, 37.500],
  ["TopMetal1", 642.300, 37.500],
  ["TopMetal1", 792.300, 37.500],
  ["TopMetal1", 942.300, 37.500],
  ["TopMetal1", 1092.300, 37.500],
  ["TopMetal1", 1242.300, 37.500],
  ["TopMetal1", 1392.300, 37.500],
  ["TopMetal1", 1542.300, 37.500],
  ["TopMetal1", 1692.300, 37.500],
  ["TopMetal1", 1842.300, 37.500],
  ["TopMetal1", 1992.300, 37.500],
  ["TopMetal1", 2142.300, 37.500],
  ["TopMetal1", 2292.300, 37.500],
  ["TopMetal1", 2442.300, 37.500],
  ["TopMetal1", 2592.300, 37.500],
  ["TopMetal1", 42.300, 187.500],
  ["TopMetal1", 192.300, 187.500],
  ["TopMetal1", 342.300, 187.500],
  ["TopMetal1", 492.300, 187.500],
  ["TopMetal1", 642.300, 187.500],
  ["TopMetal1", 792.300, 187.500],
  ["TopMetal1", 942.300, 187.500],
  ["TopMetal1", 1092.300, 187.500],
  ["TopMetal1", 1242.300, 187.500],
  ["TopMetal1", 1392.300, 187.500],
  ["TopMetal1", 1542.300, 187.500],
  ["TopMetal1", 1692.300, 187.500],
  ["TopMetal1", 1842.300, 187.500],
  ["TopMetal1", 1992.300, 187.500],
  ["TopMetal1", 2142.300, 187.500],
  ["TopMetal1", 2292.300, 187.500],
  ["TopMetal1", 2442.300, 187.500],
  ["TopMetal1", 2592.300, 187.500],
  ["TopMetal1", 42.300, 337.500],
  ["TopMetal1", 192.300, 337.500],
  ["TopMetal1", 342.300, 337.500],
  ["TopMetal1", 492.300, 337.500],
  ["TopMetal1", 642.300, 337.500],
  ["TopMetal1", 792.300, 337.500],
  ["TopMetal1", 942.300, 337.500],
  ["TopMetal1", 1092.300, 337.500],
  ["TopMetal1", 1242.300, 337.500],
  ["TopMetal1", 1392.300, 337.500],
  ["TopMetal1", 1542.300, 337.500],
  ["TopMetal1", 1692.300, 337.500],
  ["TopMetal1", 1842.300, 337.500],
  ["TopMetal1", 1992.300, 337.500],
  ["TopMetal1", 2142.300, 337.500],
  ["TopMetal1", 2292.300, 337.500],
  ["TopMetal1", 2442.300, 337.500],
  ["TopMetal1", 2592.300, 337.500],
  ["TopMetal1", 42.300, 487.500],
  ["TopMetal1", 192.300, 487.500],
  ["TopMetal1", 342.300, 487.500],
  ["TopMetal1", 492.300, 487.500],
  ["TopMetal1", 642.300, 487.500],
  ["TopMetal1", 792.300, 487.500],
  ["TopMetal1", 942.300, 487.500],
  ["TopMetal1", 1092.300, 487.500],
  ["TopMetal1", 1242.300, 487.500],
  ["TopMetal1", 1392.300, 487.500],
  ["TopMetal1", 1542.300, 487.500],
  ["TopMetal1", 1692.300, 487.500],
  ["TopMetal1", 1842.300, 487.500],
  ["TopMetal1", 1992.300, 487.500],
  ["TopMetal1", 2142.300, 487.500],
  ["TopMetal1", 2292.300, 487.500],
  ["TopMetal1", 2442.300, 487.500],
  ["TopMetal1", 2592.300, 487.500],
  ["TopMetal1", 42.300, 637.500],
  ["TopMetal1", 192.300, 637.500],
  ["TopMetal1", 342.300, 637.500],
  ["TopMetal1", 492.300, 637.500],
  ["TopMetal1", 642.300, 637.500],
  ["TopMetal1", 792.300, 637.500],
  ["TopMetal1", 942.300, 637.500],
  ["TopMetal1", 1092.300, 637.500],
  ["TopMetal1", 1242.300, 637.500],
  ["TopMetal1", 1392.300, 637.500],
  ["TopMetal1", 1542.300, 637.500],
  ["TopMetal1", 1692.300, 637.500],
  ["TopMetal1", 1842.300, 637.500],
  ["TopMetal1", 1992.300, 637.500],
  ["TopMetal1", 2142.300, 637.500],
  ["TopMetal1", 2292.300, 637.500],
  ["TopMetal1", 2442.300, 637.500],
  ["TopMetal1", 2592.300, 637.500],
  ["TopMetal1", 42.300, 787.500],
  ["TopMetal1", 192.300, 787.500],
  ["TopMetal1", 342.300, 787.500],
  ["TopMetal1", 492.300, 787.500],
  ["TopMetal1", 642.300, 787.500],
  ["TopMetal1", 792.300, 787.500],
  ["TopMetal1", 942.300, 787.500],
  ["TopMetal1", 1092.300, 787.500],
  ["TopMetal1", 1242.300, 787.500],
  ["TopMetal1", 1392.300, 787.500],
  ["TopMetal1", 1542.300, 787.500],
  ["TopMetal1", 1692.300, 787.500],
  ["TopMetal1", 1842.300, 787.500],
  ["TopMetal1", 1992.300, 787.500],
  ["TopMetal1", 2142.300, 787.500],
  ["TopMetal1", 2292.300, 787.500],
  ["TopMetal1", 2442.300, 787.500],
  ["TopMetal1", 2592.300, 787.500],
  ["TopMetal1", 42.300, 937.500],
  ["TopMetal1", 192.300, 937.500],
  ["TopMetal1", 342.300, 937.500],
  ["TopMetal1", 492.300, 937.500],
  ["TopMetal1", 642.300, 937.500],
  ["TopMetal1", 792.300, 937.500],
  ["TopMetal1", 942.300, 937.500],
  ["TopMetal1", 1092.300, 937.500],
  ["TopMetal1", 1242.300, 937.500],
  ["TopMetal1", 1392.300, 937.500],
  ["TopMetal1", 1542.300, 937.500],
  ["TopMetal1", 1692.300, 937.500],
  ["TopMetal1", 1842.300, 937.500],
  ["TopMetal1", 1992.300, 937.500],
  ["TopMetal1", 2142.300, 937.500],
  ["TopMetal1", 2292.300, 937.500],
  ["TopMetal1", 2442.300, 937.500],
  ["TopMetal1", 2592.300, 937.500],
  ["TopMetal1", 42.300, 1087.500],
  ["TopMetal1", 192.300, 1087.500],
  ["TopMetal1", 342.300, 1087.500],
  ["TopMetal1", 492.300, 1087.500],
  ["TopMetal1", 642.300, 1087.500],
  ["TopMetal1", 792.300, 1087.500],
  ["TopMetal1", 942.300, 1087.500],
  ["TopMetal1", 1092.300, 1087.500],
  ["TopMetal1", 1242.300, 1087.500],
  ["TopMetal1", 1392.300, 1087.500],
  ["TopMetal1", 1542.300, 1087.500],
  ["TopMetal1", 1692.300, 1087.500],
  ["TopMetal1", 1842.300, 1087.500],
  ["TopMetal1", 1992.300, 1087.500],
  ["TopMetal1", 2142.300, 1087.500],
  ["TopMetal1", 2292.300, 1087.500],
  ["TopMetal1", 2442.300, 1087.500],
  ["TopMetal1", 2592.300, 1087.500],
  ["TopMetal1", 42.300, 1237.500],
  ["TopMetal1", 192.300, 1237.500],
  ["TopMetal1", 342.300, 1237.500],
  ["TopMetal1", 492.300, 1237.500],
  ["TopMetal1", 642.300, 1237.500],
  ["TopMetal1", 792.300, 1237.500],
  ["TopMetal1", 942.300, 1237.500],
  ["TopMetal1", 1092.300, 1237.500],
  ["TopMetal1", 1242.300, 1237.500],
  ["TopMetal1", 1392.300, 1237.500],
  ["TopMetal1", 1542.300, 1237.500],
  ["TopMetal1", 1692.300, 1237.500],
  ["TopMetal1", 1842.300, 1237.500],
  ["TopMetal1", 1992.300, 1237.500],
  ["TopMetal1", 2142.300, 1237.500],
  ["TopMetal1", 2292.300, 1237.500],
  ["TopMetal1", 2442.300, 1237.500],
  ["TopMetal1", 2592.300, 1237.500],
]
sources.VSS = [
  ["TopMetal1", 117.300, 112.500],
  ["TopMetal1", 267.300, 112.500],
  ["TopMetal1", 417.300, 112.500],
  ["TopMetal1", 567.300, 112.500],
  ["TopMetal1", 717.300, 112.500],
  ["TopMetal1", 867.300, 112.500],
  ["TopMetal1", 1017.300, 112.500],
  ["TopMetal1", 1167.300, 112.500],
  ["TopMetal1", 1317.300, 112.500],
  ["TopMetal1", 1467.300, 112.500],
  ["TopMetal1", 1617.300, 112.500],
  ["TopMetal1", 1767.300, 112.500],
  ["TopMetal1", 1917.300, 112.500],
  ["TopMetal1", 2067.300, 112.500],
  ["TopMetal1", 2217.300, 112.500],
  ["TopMetal1", 2367.300, 112.500],
  ["TopMetal1", 2517.300, 112.500],
  ["TopMetal1", 2667.300, 112.500],
  ["TopMetal1", 117.300, 262.500],
  ["TopMetal1", 267.300, 262.500],
  ["TopMetal1", 417.300, 262.500],
  ["TopMetal1", 567.300, 262.500],
  ["TopMetal1", 717.300, 262.500],
  ["TopMetal1", 867.300, 262.500],
  ["TopMetal1", 1017.300, 262.500],
  ["TopMetal1", 1167.300, 262.500],
  ["TopMetal1", 1317.300, 262.500],
  ["TopMetal1", 1467.300, 262.500],
  ["TopMetal1", 1617.300, 262.500],
  ["TopMetal1", 1767.300, 262.500],
  ["TopMetal1", 1917.300, 262.500],
  ["TopMetal1", 2067.300, 262.500],
  ["TopMetal1", 2217.300, 262.500],
  ["TopMetal1", 2367.300, 262.500],
  ["TopMetal1", 2517.300, 262.500],
  ["TopMetal1", 2667.300, 262.500],
  ["TopMetal1", 117.300, 412.500],
  ["TopMetal1", 267.300, 412.500],
  ["TopMetal1", 417.300, 412.500],
  ["TopMetal1", 567.300, 412.500],
  ["TopMetal1", 717.300, 412.500],
  ["TopMetal1", 867.300, 412.500],
  ["TopMetal1", 1017.300, 412.500],
  ["TopMetal1", 1167.300, 412.500],
  ["TopMetal1", 1317.300, 412.500],
  ["TopMetal1", 1467.300, 412.500],
  ["TopMetal1", 1617.300, 412.500],
  ["TopMetal1", 1767.300, 412.500],
  ["TopMetal1", 1917.300, 412.500],
  ["TopMetal1", 2067.300, 412.500],
  ["TopMetal1", 2217.300, 412.500],
  ["TopMetal1", 2367.300, 412.500],
  ["TopMetal1", 2517.300, 412.500],
  ["TopMetal1", 2667.300, 412.500],
  ["TopMetal1", 117.300, 562.500],
  ["TopMetal1", 267.300, 562.500],
  ["TopMetal1", 417.300, 562.500],
  ["TopMetal1", 567.300, 562.500],
  ["TopMetal1", 717.300, 562.500],
  ["TopMetal1", 867.300, 562.500],
  ["TopMetal1", 1017.300, 562.500],
  ["TopMetal1", 1167.300, 562.500],
  ["TopMetal1", 1317.300, 562.500],
  ["TopMetal1", 1467.300, 562.500],
  ["TopMetal1", 1617.300, 562.500],
  ["TopMetal1", 1767.300, 562.500],
  ["TopMetal1", 1917.300, 562.500],
  ["TopMetal1", 2067.300, 562.500],
  ["TopMetal1", 2217.300, 562.500],
  ["TopMetal1", 2367.300, 562.500],
  ["TopMetal1", 2517.300, 562.500],
  ["TopMetal1", 2667.300, 562.500],
  ["TopMetal1", 117.300, 712.500],
  ["TopMetal1", 267.300, 712.500],
  ["TopMetal1", 417.300, 712.500],
  ["TopMetal1", 567.300, 712.500],
  ["TopMetal1", 717.300, 712.500],
  ["TopMetal1", 867.300, 712.500],
  ["TopMetal1", 1017.300, 712.500],
  ["TopMetal1", 1167.300, 712.500],
  ["TopMetal1", 1317.300, 712.500],
  ["TopMetal1", 1467.300, 712.500],
  ["TopMetal1", 1617.300, 712.500],
  ["TopMetal1", 1767.300, 712.500],
  ["TopMetal1", 1917.300, 712.500],
  ["TopMetal1", 2067.300, 712.500],
  ["TopMetal1", 2217.300, 712.500],
  ["TopMetal1", 2367.300, 712.500],
  ["TopMetal1", 2517.300, 712.500],
  ["TopMetal1", 2667.300, 712.500],
  ["TopMetal1", 117.300, 862.500],
  ["TopMetal1", 267.300, 862.500],
  ["TopMetal1", 417.300, 862.500],
  ["TopMetal1", 567.300, 862.500],
  ["TopMetal1", 717.300, 862.500],
  ["TopMetal1", 867.300, 862.500],
  ["TopMetal1", 1017.300, 862.500],
  ["TopMetal1", 1167.300, 862.500],
  ["TopMetal1", 1317.300, 862.500],
  ["TopMetal1", 1467.300, 862.500],
  ["TopMetal1", 1617.300, 862.500],
  ["TopMetal1", 1767.300, 862.500],
  ["TopMetal1", 1917.300, 862.500],
  ["TopMetal1", 2067.300, 862.500],
  ["TopMetal1", 2217.300, 862.500],
  ["TopMetal1", 2367.300, 862.500],
  ["TopMetal1", 2517.300, 862.500],
  ["TopMetal1", 2667.300, 862.500],
  ["TopMetal1", 117.300, 1012.500],
  ["TopMetal1", 267.300, 1012.500],
  ["TopMetal1", 417.300, 1012.500],
  ["TopMetal1", 567.300, 1012.500],
  ["TopMetal1", 717.300, 1012.500],
  ["TopMetal1", 867.300, 1012.500],
  ["TopMetal1", 1017.300, 1012.500],
  ["TopMetal1", 1167.300, 1012.500],
  ["TopMetal1", 1317.300, 1012.500],
  ["TopMetal1", 1467.300, 1012.500],
  ["TopMetal1", 1617.300, 1012.500],
  ["TopMetal1", 1767.300, 1012.500],
  ["TopMetal1", 1917.300, 1012.500],
  ["TopMetal1", 2067.300, 1012.500],
  ["TopMetal1", 2217.300, 1012.500],
  ["TopMetal1", 2367.300, 1012.500],
  ["TopMetal1", 2517.300, 1012.500],
  ["TopMetal1", 2667.300, 1012.500],
  ["TopMetal1", 117.300, 1162.500],
  ["TopMetal1", 267.300, 1162.500],
  ["TopMetal1", 417.300, 1162.500],
  ["TopMetal1", 567.300, 1162.500],
  ["TopMetal1", 717.300, 1162.500],
  ["TopMetal1", 867.300, 1162.500],
  ["TopMetal1", 1017.300, 1162.500],
  ["TopMetal1", 1167.300, 1162.500],
  ["TopMetal1", 1317.300, 1162.500],
  ["TopMetal1", 1467.300, 1162.500],
  ["TopMetal1", 1617.300, 1162.500],
  ["TopMetal1", 1767.300, 1162.500],
  ["TopMetal1", 1917.300, 1162.500],
  ["TopMetal1", 2067.300, 1162.500],
  ["TopMetal1", 2217.300, 1162.500],
  ["TopMetal1", 2367.300, 1162.500],
  ["TopMetal1", 2517.300, 1162.500],
  ["TopMetal1", 2667.300, 1162.500],
  ["TopMetal1", 117.300, 1312.500],
  ["TopMetal1", 267.300, 1312.500],
  ["TopMetal1", 417.300, 1312.500],
  ["TopMetal1", 567.300, 1312.500],
  ["TopMetal1", 717.300, 1312.500],
  ["TopMetal1", 867.300, 1312.500],
  ["TopMetal1", 1017.300, 1312.500],
  ["TopMetal1", 1167.300, 1312.500],
  ["TopMetal1", 1317.300, 1312.500],
  ["TopMetal1", 1467.300, 1312.500],
  ["TopMetal1", 1617.300, 1312.500],
  ["TopMetal1", 1767.300, 1312.500],
  ["TopMetal1", 1917.300, 1312.500],
  ["TopMetal1", 2067.300, 1312.500],
  ["TopMetal1", 2217.300, 1312.500],
  ["TopMetal1", 2367.300, 1312.500],
  ["TopMetal1", 2517.300, 1312.500],
  ["TopMetal1", 2667.300, 1312.500],
]
