# vaa_power.toml: supply feed points shared by both revisions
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
