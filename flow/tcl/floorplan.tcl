# Floorplan

source flow/tcl/setup.tcl

open_stage scan

# Macro sizes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72
set state_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set profile_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_8x1024_8]
set state_width [expr {[$state_master getWidth] / double($dbu)}]
set state_height [expr {[$state_master getHeight] / double($dbu)}]
set profile_width [expr {[$profile_master getWidth] / double($dbu)}]
set profile_height [expr {[$profile_master getHeight] / double($dbu)}]

set margin_x 10.12
set margin_y 10.88
set halo 10.0
# Corridor and north channel
# The corridor carries the capture bus end to end (129 wires) and the south
# row's write wiring to its write gaps (76 wires at each gap). At 89.76 um it
# holds about 234 horizontal tracks at the global router's derating. The
# north channel carries only the north row's write wiring and, at its west
# end, the grant pins' 34 wires.
set corridor 89.76
set north_channel 59.84
set target_utilization 0.45

# Row gaps
# Both rows hold four state SRAMs, mirrored in pairs so that a write gap
# (the port 0 side pins of two macros and their write buses, 96 wires)
# alternates with a read gap (the port 1 side pins, 12 wires). A read gap is
# two halos and holds no rows. The east end faces one macro's read side pins
# across a halo. The west end takes the rest of the width, at least 40 um,
# because the AHB-Lite pins' wires reach the band there. A write gap's wires
# leave it along the macro sides, and about 36 nets pass its middle, so at
# 60 um the north row's west write gap also takes the 34 grant wires, and
# the rows fit the width of the 45% outline.
set write_gap 60.0
set read_gap [expr {2 * $halo}]
set east_gap $halo
set west_gap_least 40.0
set row_width_least [expr {4 * $state_width + 2 * $write_gap + $read_gap + $east_gap + $west_gap_least}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Snap a macro edge to the site grid, away from its neighbour
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc plain_name {name} {
  return [string map {/ . \\ ""} $name]
}

# Measure cell areas
# Areas are taken after scan replacement and before taps.
set cell_area 0.0
set lane_area {0.0 0.0}
set keepout_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set keepout_area [expr {$keepout_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
    continue
  }
  set area [expr {$width * $height}]
  set cell_area [expr {$cell_area + $area}]
  foreach lane {0 1} {
    if {[string match "gen_lane\\\[$lane\\\].u_lane.*" [plain_name [$inst getName]]]} {
      lset lane_area $lane [expr {[lindex $lane_area $lane] + $area}]
    }
  }
}
puts [format "cell area %.0f um2, lane 0 %.0f um2, lane 1 %.0f um2, macros with halos %.0f um2" \
  $cell_area {*}$lane_area $keepout_area]

# Size the outline
# The core grows a row at a time from the smallest stack that holds both
# rows and the profile SRAMs, until the cells fill no more than 45% of the
# free core (the core less macros, halos and the capture corridor) at 1.6:1,
# and the rows fit their width.
set core_height [snap [expr {$corridor + 2 * $state_height + $profile_height + 4 * $halo + $north_channel}] $row_height]
for {set pass 0} {$pass < 400} {incr pass} {
  set die_height [expr {$core_height + 2 * $margin_y}]
  set die_width [snap [expr {1.6 * $die_height}] $site_width]
  set core_width [expr {$die_width - 2 * $margin_x}]
  set free_area [expr {$core_width * $core_height - $keepout_area - $core_width * ($corridor - $halo)}]
  set utilization [expr {$cell_area / $free_area}]
  if {$utilization <= $target_utilization && $core_width >= $row_width_least} {
    break
  }
  set core_height [expr {$core_height + $row_height}]
}
puts [format "outline: die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height]
puts [format "starting utilization: %.1f%% of %.0f um2 free core" [expr {100 * $utilization}] $free_area]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

# Rows and band
# The south row stands on the corridor and the north row under the north
# channel. The band between them holds both lanes and the other units, with
# the two profile SRAMs at its west end, centred in height.
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set south_y [expr {$margin_y + [snap $corridor $row_height]}]
set band_bottom [expr {$south_y + $state_height}]
set north_y [expr {$margin_y + floor(($core_height - $north_channel - $state_height) / $row_height) * $row_height}]
set band_height [expr {$north_y - $band_bottom}]
set profile_y [expr {$margin_y + [snap [expr {$band_bottom + ($band_height - $profile_height) / 2 - $margin_y}] $row_height]}]
puts [format "rows: south %.2f, north %.2f um, band %.2f um tall, profile SRAMs at %.2f um" \
  $south_y $north_y $band_height $profile_y]

set east_x [snap_down [expr {$core_right - $east_gap - $state_width}] $site_width]
set third_x [snap_down [expr {$east_x - $write_gap - $state_width}] $site_width]
set second_x [snap_down [expr {$third_x - $read_gap - $state_width}] $site_width]
set west_x [snap_down [expr {$second_x - $write_gap - $state_width}] $site_width]
puts [format "row gaps: west end %.2f, write %.2f, read %.2f, east end %.2f um" \
  [expr {$west_x - $core_left}] $write_gap $read_gap $east_gap]

# Leave a column west of the profile SRAMs
# On the first two-row build the west profile SRAM stood one halo off the
# west edge, and the global route overflowed 11,872 times, most of it in the
# north-west: the north pins' wires came down the north row's west end gap
# and found only the halo beside the SRAM on their way to the register slave
# and the SRAMs' write ports. The column gives them tracks and rows.
set profile_column 90.0
set profile_west_x [snap_up [expr {$core_left + $profile_column}] $site_width]
set profile_east_x [snap_up [expr {$profile_west_x + $profile_width + $read_gap}] $site_width]

# Macro placement
# Each entry is the instance path, lower left corner and orientation. Both
# rows turn their read data to the band: the north row is mirrored about x
# (MX, R180) and the south row is not (R0, MY). The profile SRAMs face their
# read side pins across one read gap.
set macro_plan [list \
  [list gen_lane\[0\].u_lane.u_bank0_lo.u_ram $west_x $north_y R180] \
  [list gen_lane\[0\].u_lane.u_bank0_hi.u_ram $second_x $north_y MX] \
  [list gen_lane\[0\].u_lane.u_bank1_lo.u_ram $third_x $north_y R180] \
  [list gen_lane\[0\].u_lane.u_bank1_hi.u_ram $east_x $north_y MX] \
  [list u_grant.u_profile_even.u_ram $profile_west_x $profile_y R0] \
  [list u_grant.u_profile_odd.u_ram $profile_east_x $profile_y MY] \
  [list gen_lane\[1\].u_lane.u_bank0_lo.u_ram $west_x $south_y MY] \
  [list gen_lane\[1\].u_lane.u_bank0_hi.u_ram $second_x $south_y R0] \
  [list gen_lane\[1\].u_lane.u_bank1_lo.u_ram $third_x $south_y MY] \
  [list gen_lane\[1\].u_lane.u_bank1_hi.u_ram $east_x $south_y R0]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [plain_name [$inst getName]] $inst
  }
}
if {[dict size $macros] != [llength $macro_plan]} {
  error "found [dict size $macros] macros, expected [llength $macro_plan]"
}

foreach entry $macro_plan {
  lassign $entry path x y orientation
  if {![dict exists $macros $path]} {
    error "macro $path not found"
  }
  set inst [dict get $macros $path]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" $path $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Rows around macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# Leave the north row's west end gap without rows
# The gap carries the AHB-Lite pins' wires into the band. Cells that the
# pins pulled into the corner above it spilled into its rows when legalized,
# and every net between the two halves then crossed the gap as well.
set gap_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= round($west_x * $dbu) && [$box yMin] >= round($north_y * $dbu)
      && [$box yMax] <= round(($north_y + $state_height) * $dbu)} {
    odb::dbRow_destroy $row
    incr gap_rows
  }
}
puts "rows removed from the north row's west end gap: $gap_rows"

# Leave the column beside the profile SRAMs without rows
# The column carries the north pins' wires to the register slave and the
# profile SRAMs' host port, and the stream's beat wires from the ingress below
# it to the grant unit above it. On the layout of 7b23a1c its rows filled
# with cells, and the route of the placed database overflowed by 109, mostly
# where the column meets the band above the SRAMs, against 1 on a83b2b5. The
# column keeps only wires, and the cells that sat in it go to the band.
set column_rows 0
set column_bottom [expr {round(($profile_y - $halo) * $dbu)}]
set column_top [expr {round(($profile_y + $profile_height + $halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= round(($profile_west_x - $halo) * $dbu) && [$box yMin] >= $column_bottom
      && [$box yMax] <= $column_top} {
    odb::dbRow_destroy $row
    incr column_rows
  }
}
puts "rows removed from the column beside the profile SRAMs: $column_rows"

# Capture corridor
# The capture bus gets the corridor as an exclusive region, which keeps all
# other logic out of it and leaves its tracks to the bus. Global placement
# moves its two register stages to the corridor's ends.
set corridor_top [expr {$south_y - $halo}]
set region [odb::dbRegion_create $block capture_corridor]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($margin_y * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($corridor_top * $dbu)}]
set group [odb::dbGroup_create $region capture_bus]
set capture_count 0
foreach inst [$block getInsts] {
  if {[string match "u_capture*" [plain_name [$inst getName]]]} {
    $group addInst $inst
    incr capture_count
  }
}
puts "capture corridor: $capture_count cells up to y $corridor_top um"

set profile_top [expr {$profile_y + $profile_height}]

# Pins
# Horizontal pins are on met3 and vertical pins on met2. The corridor band of
# each side edge takes the 129 capture pins at one met3 pitch. The west band
# edge takes the stream pins below the profile SRAMs and the clocks, resets
# and test pins above them. The north edge takes the AHB-Lite pins over the
# north row's west end gap, which leads them to the register slave, and the
# grant pins over the row's west write gap, which passes about 36 nets and
# leads them to the grant unit's FIFO.
set ahb_east [expr {$west_x + 20.0}]
set grant_west [expr {$west_x + $state_width + 5.0}]
set grant_east [expr {$grant_west + $write_gap - 10.0}]
set pin_groups [list \
  [format "left:%.2f-%.2f" 0 $south_y] {cap_in_valid cap_in_data[*]} \
  [format "left:%.2f-%.2f" [expr {$band_bottom + $halo}] [expr {$profile_y - $halo}]] \
    {sc_tvalid sc_tready sc_tdata[*] sc_tuser[*] sc_tlast} \
  [format "left:%.2f-%.2f" [expr {$profile_top + $halo}] [expr {$north_y - $halo}]] \
    {core_clk sample_clk fabric_clk core_rst_n sample_rst_n fabric_rst_n test_mode scan_en scan_in[*] scan_out[*]} \
  [format "top:%.2f-%.2f" 0 $ahb_east] {ahb_*} \
  [format "top:%.2f-%.2f" $grant_west $grant_east] {gnt_valid gnt_ready gnt_data[*]} \
  [format "right:%.2f-%.2f" [expr {$band_bottom + $halo}] [expr {$north_y - $halo}]] {rpt_tvalid rpt_tready rpt_tdata[*] rpt_tlast} \
  [format "right:%.2f-%.2f" 0 $south_y] {cap_out_valid cap_out_data[*]}]

# Keep the pin regions in the database, so that later stages can place the
# pins again within them.
odb::dbStringProperty_create $block pin_groups $pin_groups
foreach {region names} $pin_groups {
  set_io_pin_constraint -region $region -pin_names $names
}
place_pins -hor_layers met3 -ver_layers met2 -min_distance 1 -min_distance_in_tracks -corner_avoidance 0

save_stage floorplan
