# Floorplan

source flow/tcl/setup.tcl

open_stage scan

# Stack dimensions
# The outline is the three macro rows with their channels, stacked from the
# south corridor up, and then widened to the 1.6:1 aspect ratio.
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
set corridor 89.76

# North channel and row gaps
# The north row's write buses (38 pins a macro) run along the north channel
# and enter it through the gaps. At 43.5 um and 40 um gaps the global route
# overflowed over the row's west macros, so both are wider.
set north_channel 87.04
set row_gap 60.26
set lane_channel_least 108.8

# Sizing utilization
# The stack is sized at 36%, below the specification's limit of 45%. Sized
# at 45% (42.6% measured) the frozen RTL's global route overflowed 1,746
# times after repair, along the lanes' multiplier trees in channels A and B.
set target_utilization 0.36

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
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

# Size the stack
# Each lane channel must hold its lane at the target density over the core
# width, and all cells must fit the free core at the target. Both lane
# channels grow a row at a time until both hold. A single jump to the lane's
# need overshoots, because that need falls as the outline widens.
set lane_channel $lane_channel_least
set extra 0.0
for {set pass 0} {$pass < 200} {incr pass} {
  set core_height [expr {$corridor + 2 * $state_height + $profile_height + 2 * $lane_channel + $north_channel}]
  set core_height [snap [expr {$core_height + $row_height / 2}] $row_height]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set die_width [snap [expr {1.6 * $die_height}] $site_width]
  set core_width [expr {$die_width - 2 * $margin_x}]
  set lane_need [expr {[tcl::mathfunc::max {*}$lane_area] / $target_utilization / $core_width + 2 * $halo}]
  set free_area [expr {$core_width * $core_height - $keepout_area - $core_width * ($corridor - $halo)}]
  set utilization [expr {$cell_area / $free_area}]
  if {$lane_channel >= $lane_need && $utilization <= $target_utilization} {
    break
  }
  set lane_channel [expr {$lane_channel + $row_height}]
}
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, lane channels %.2f um" \
  $die_width $die_height $core_width $core_height $lane_channel]
puts [format "starting utilization: %.1f%% of %.0f um2 free core" [expr {100 * $utilization}] $free_area]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

# Macro rows
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set south_y [expr {$margin_y + [snap $corridor $row_height]}]
set middle_y [expr {$south_y + [snap [expr {$state_height + $lane_channel}] $row_height]}]
set north_y [expr {$middle_y + [snap [expr {$profile_height + $lane_channel}] $row_height]}]
set middle_gap [expr {($core_width - 2 * $profile_width - 2 * $state_width) / 5.0}]
puts [format "rows: south %.2f, middle %.2f, north %.2f um, middle row gaps %.2f um" $south_y $middle_y $north_y $middle_gap]

set east_x [snap [expr {$core_right - $row_gap - $state_width}] $site_width]
set centre_x [snap [expr {$east_x - $row_gap - $state_width}] $site_width]
set west_x [snap [expr {$centre_x - $row_gap - $state_width}] $site_width]

set middle_x {}
set x [expr {$core_left + $middle_gap}]
foreach width [list $profile_width $profile_width $state_width $state_width] {
  lappend middle_x [snap $x $site_width]
  set x [expr {$x + $width + $middle_gap}]
}

# Macro placement
# Each entry is the instance path, lower left corner and orientation.
# Neighbours in a row are mirrored so that read gaps and write gaps alternate.
set macro_plan [list \
  [list gen_lane\[0\].u_lane.u_bank0_lo.u_ram $west_x $north_y MX] \
  [list gen_lane\[0\].u_lane.u_bank0_hi.u_ram $centre_x $north_y R180] \
  [list gen_lane\[0\].u_lane.u_bank1_lo.u_ram $east_x $north_y MX] \
  [list u_grant.u_profile_even.u_ram [lindex $middle_x 0] $middle_y R0] \
  [list u_grant.u_profile_odd.u_ram [lindex $middle_x 1] $middle_y R180] \
  [list gen_lane\[0\].u_lane.u_bank1_hi.u_ram [lindex $middle_x 2] $middle_y R0] \
  [list gen_lane\[1\].u_lane.u_bank1_hi.u_ram [lindex $middle_x 3] $middle_y R180] \
  [list gen_lane\[1\].u_lane.u_bank0_lo.u_ram $west_x $south_y R0] \
  [list gen_lane\[1\].u_lane.u_bank0_hi.u_ram $centre_x $south_y MY] \
  [list gen_lane\[1\].u_lane.u_bank1_lo.u_ram $east_x $south_y R0]]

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

# Capture corridor
# The capture bus gets the corridor as an exclusive region, which keeps all
# other logic out of it and leaves its tracks to the bus.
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

# Pins
# Horizontal pins are on met3 and vertical pins on met2. The corridor band of
# each side edge takes the 129 capture pins at one met3 pitch.
set north_row_top [expr {$north_y + $state_height}]
set channel_b_bottom [expr {$south_y + $state_height}]
set free_west_right [expr {$west_x - $row_gap}]
set pin_groups [list \
  [format "left:%.2f-%.2f" 0 $south_y] {cap_in_valid cap_in_data[*]} \
  [format "left:%.2f-%.2f" [expr {$south_y + $halo}] [expr {$channel_b_bottom - $halo}]] \
    {core_clk sample_clk fabric_clk core_rst_n sample_rst_n fabric_rst_n test_mode scan_en scan_in[*] scan_out[*]} \
  [format "left:%.2f-%.2f" $channel_b_bottom $north_row_top] {sc_tvalid sc_tready sc_tdata[*] sc_tuser[*] sc_tlast} \
  [format "top:%.2f-%.2f" [expr {$margin_x + $halo}] $free_west_right] {gnt_valid gnt_ready gnt_data[*] ahb_*} \
  [format "right:%.2f-%.2f" $channel_b_bottom $north_y] {rpt_tvalid rpt_tready rpt_tdata[*] rpt_tlast} \
  [format "right:%.2f-%.2f" 0 $south_y] {cap_out_valid cap_out_data[*]}]

# Keep the pin regions in the database, so that later stages can place the
# pins again within them.
odb::dbStringProperty_create $block pin_groups $pin_groups
foreach {region names} $pin_groups {
  set_io_pin_constraint -region $region -pin_names $names
}
place_pins -hor_layers met3 -ver_layers met2 -min_distance 1 -min_distance_in_tracks -corner_avoidance 0

save_stage floorplan
