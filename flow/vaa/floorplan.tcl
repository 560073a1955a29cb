# ============================================================================
# floorplan.tcl : vaa outline, SRAM rows and guides
# ============================================================================

set site_width 0.48
set row_height 3.78

proc snap_x {x} {
  set origin $::die_margin_x
  return [expr {$origin + floor(($x - $origin) / $::site_width + 1e-6) * $::site_width}]
}

proc snap_y {y} {
  set origin $::die_margin_y
  return [expr {$origin + floor(($y - $origin) / $::row_height + 1e-6) * $::row_height}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Lower-left corner of the placed outline goes to x y
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {[um $x] - [$box xMin]}] [expr {[um $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %8.2f %8.2f %s" [$inst getName] $x $y $orient]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set macro_area 0.0
set netlist_cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set netlist_cell_area [expr {$netlist_cell_area + $area}]
  }
}

if {[info exists ::env(CELL_AREA_UM2)]} {
  set cell_area_um2 $::env(CELL_AREA_UM2)
}
set core_area [expr {$macro_area + $cell_area_um2 / $utilisation}]
set core_width [expr {ceil(sqrt($aspect_ratio * $core_area) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts [format "outline: macros %.0f um2, cells %.0f um2 in the netlist (%.0f sized), core %.2f x %.2f um" \
  $macro_area $netlist_cell_area $cell_area_um2 $core_width $core_height]
puts [format "outline: netlist utilisation %.1f %%" \
  [expr {100.0 * $netlist_cell_area / ($core_width * $core_height - $macro_area)}]]

set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $die_margin_x}]
set die_y1 [expr {$core_y1 + $die_margin_y}]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

lassign [master_size $bank_macro] bank_w bank_h
lassign [master_size $cal_macro] cal_w cal_h

# Calibration memories in the north corners, pins down
set cal_y [snap_y [expr {$core_y1 - $cal_h}]]
foreach inst [insts_matching {g_lane\[[0-9]+\]\.u_cal\.}] {
  if {[[$inst getMaster] getName] ne $cal_macro} {
    continue
  }
  regexp {g_lane\[([0-9]+)\]} [plain_name $inst] -> lane
  if {$lane == 0} {
    place_fixed $inst $core_x0 $cal_y R0
  } else {
    place_fixed $inst [snap_x [expr {$core_x1 - $cal_w}]] $cal_y R0
  }
}

# Bank rows north to south: device 0, 2, 1, 3
set bank_y(0) [snap_y [expr {$cal_y - $cal_gap - $bank_h}]]
set bank_y(2) [snap_y [expr {$bank_y(0) - $channel_a - $bank_h}]]
set bank_y(1) [snap_y [expr {$bank_y(2) - $middle_band - $bank_h}]]
set bank_y(3) [snap_y [expr {$bank_y(1) - $channel_b - $bank_h}]]
set south_band [expr {$bank_y(3) - $core_y0}]
puts [format "outline: south band %.2f um" $south_band]
if {$south_band < $south_band_min} {
  error "south band of $south_band um is below $south_band_min um"
}

# Device 0 and 1 rows face south, 2 and 3 are mirrored to face north
set bank_orient(0) R0
set bank_orient(1) R0
set bank_orient(2) MX
set bank_orient(3) MX

# The two gaps between the columns carry the lanes' writes and the banks'
# reads north to south, so they take the width that the side margins do not
# need
set column_gap [expr {($core_width - 2 * $side_margin - 3 * $bank_w) / 2.0}]
puts [format "outline: side margins %.2f um, column gaps %.2f um" $side_margin $column_gap]
foreach inst [insts_matching {g_bank\[[0-9]+\]\.}] {
  if {[[$inst getMaster] getName] ne $bank_macro} {
    continue
  }
  regexp {g_bank\[([0-9]+)\]} [plain_name $inst] -> bank
  set device [expr {$bank / 3}]
  set column [expr {$bank % 3}]
  set x [snap_x [expr {$core_x0 + $side_margin + $column * ($bank_w + $column_gap)}]]
  place_fixed $inst $x $bank_y($device) $bank_orient($device)
}

# The middle band between the bank rows is also the channel between the
# column gaps. Below a density of 1 its rows are filled to that share only,
# so that the cells placed there leave it horizontal tracks.
if {$middle_band_density < 1.0} {
  set band_box [list $core_x0 [expr {$bank_y(1) + $bank_h}] $core_x1 $bank_y(2)]
  set band_blockage [odb::dbBlockage_create [block] {*}[lmap value $band_box {um $value}]]
  $band_blockage setMaxDensity [expr {100.0 * $middle_band_density}]
}

# Keep-out around macros, no slivers of rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ----------------------------------------------------------------------------
# Feedthrough guides
# ----------------------------------------------------------------------------

set middle_y [expr {($bank_y(2) + $bank_y(1) + $bank_h) / 2.0}]
set ft_y0 [snap_y [expr {$middle_y - $ft_region_height / 2.0}]]
set ft_y1 [expr {$ft_y0 + $ft_region_height}]

proc guide_region {name pattern x0 y0 x1 y1} {
  set region [odb::dbRegion_create [block] $name]
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [insts_matching $pattern] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    $group addInst $inst
    incr count
  }
  puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f" $name $count $x0 $y0 $x1 $y1]
}

guide_region ft_west {^u_feedthrough\.u_stage1\.} \
  $core_x0 $ft_y0 [expr {$core_x0 + $ft_region_width}] $ft_y1
guide_region ft_east {^u_feedthrough\.u_stage2\.} \
  [expr {$core_x1 - $ft_region_width}] $ft_y0 $core_x1 $ft_y1

# ----------------------------------------------------------------------------
# Bank registers
# ----------------------------------------------------------------------------

# Read data leaves a bank 7 ns after its clock at the slow corner, so the
# bank's registers are fenced into the rows just outside its pin edge. Left
# free, the placer drew some of them 1.4 mm east. Every region is closed to
# other cells, so each one holds only three rows.
set bank_fence_rows 3

foreach inst [insts_matching {g_bank\[[0-9]+\]\.}] {
  if {[[$inst getMaster] getName] ne $bank_macro} {
    continue
  }
  regexp {g_bank\[([0-9]+)\]} [plain_name $inst] -> bank
  set box [$inst getBBox]
  set x0 [to_um [$box xMin]]
  set x1 [to_um [$box xMax]]
  set fence_height [expr {$bank_fence_rows * $row_height}]
  if {$bank_orient([expr {$bank / 3}]) eq "R0"} {
    set y1 [to_um [$box yMin]]
    set y0 [snap_y [expr {$y1 - $macro_halo - $fence_height}]]
  } else {
    set y0 [to_um [$box yMax]]
    set y1 [expr {[snap_y [expr {$y0 + $macro_halo + $row_height - 0.001}]] + $fence_height}]
  }
  guide_region bank_$bank "^g_bank\\\[$bank\\\]\\.u_bank\\." $x0 $y0 $x1 $y1
}
