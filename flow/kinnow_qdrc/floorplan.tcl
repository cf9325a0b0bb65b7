# kinnow_qdrc floorplan

source flow/kit.tcl
source flow/kinnow_qdrc/settings.tcl

# Read the netlist
read_verilog $::env(FLOW_NETLIST)
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Round to a grid, in um
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Measure the partition and the SRAM
set partition_master [$db findMaster $partition]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set sram_master [$db findMaster $sram]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
puts [format "floorplan: partition %.3f x %.3f um, SRAM %.3f x %.3f um" \
  $partition_width $partition_height $sram_width $sram_height]

# Find the partitions and SRAMs
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $partition && [regexp {^u_channel(\d+)$} $name -> channel]} {
    dict set partitions $channel $inst
  } elseif {$master eq $sram && [regexp {g_client\\?\[(\d+)\\?\]\.u_client_port\.u_(\w+)\.} $name -> client role]} {
    dict set srams $client $role $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: no place is planned for $name"
  }
}
set channels [dict size $partitions]
if {[dict size $srams] != 2 * $channels} {
  error "floorplan: [dict size $srams] clients have SRAMs, not [expr {2 * $channels}]"
}

# Lay out the row of partitions
set pitch [snap_down [expr {$partition_width + $channel_width}] $partition_step]
set row_start [snap_up $end_margin $partition_step]
set row_width [expr {($channels - 1) * $pitch + $partition_width}]
set die_width [snap_up [expr {2 * $row_start + $row_width}] $site_width]
set partition_y [snap_up $phy_strip $partition_lift]
set partition_top [expr {$partition_y + $partition_height}]

# Stack the gap, the SRAM band and the north strip on it
# The SRAMs stand on a row and on the M4 track grid, so that their pins are on
# track: 2.16 um is the least multiple of both pitches.
set band_bottom [snap_up [expr {$partition_top + $gap_height}] $row_height]
set sram_y [snap_up [expr {$band_bottom + $band_margin}] 2.16]
set band_top [snap_up [expr {$sram_y + $sram_height + $band_margin}] $row_height]
set die_height [snap_up [expr {$band_top + $north_height}] $row_height]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), channels %.3f um, band %.3f to %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$pitch - $partition_width}] $band_bottom $band_top]

lassign $frozen_die frozen_width frozen_height
if {abs($die_width - $frozen_width) > 1e-3 || abs($die_height - $frozen_height) > 1e-3} {
  error [format "floorplan: the plan makes a die of %.3f x %.3f um, not the frozen %.3f x %.3f um" \
    $die_width $die_height $frozen_width $frozen_height]
}

# Make the rows
# The rows stop short of the die's edge, so that only the M7 straps reach it.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Make the tracks
source $kit/openRoad/make_tracks.tcl

# Place the partitions
# u_channel0 stands at the west end. Each is R0, so its PHY pins face the south edge.
dict for {channel inst} $partitions {
  set x [expr {$row_start + $channel * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
}

# Place the SRAMs
# A channel's slice spans its partition and half of each channel beside it.
# Client 2c takes the west half and client 2c+1 the east half.
set half [expr {$pitch / 2.0}]
dict for {client roles} $srams {
  set channel [expr {$client / 2}]
  set half_start [expr {$row_start + $channel * $pitch - ($pitch - $partition_width) / 2.0 + ($client % 2) * $half}]
  dict for {role inst} $roles {
    if {![dict exists $sram_roles $role]} {
      error "floorplan: [$inst getName] has no planned role"
    }
    lassign [dict get $sram_roles $role] side orientation
    if {$side eq "west"} {
      set x [snap_up [expr {$half_start + $sram_edge}] $site_width]
    } else {
      set x [snap_down [expr {$half_start + $half - $sram_edge - $sram_width}] $site_width]
    }
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation -exact
  }
}

# Cut the rows and place the taps
# The halo keeps the rows clear of every macro's edge, so that the SRAM pins and
# the partitions' pins have room for their wires.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Keep logic out of the partition row
# The channels and the ends of the row take only the buffers that repair and
# the clock tree put there. The PHY strip stays open, so that each PHY port's
# buffer lands between its pin and the partition pin above it. Under the
# blockage those buffers went up the channels, and the strip and the channels
# overflowed in global routing.
create_blockage -soft -region [list 0 $partition_y $die_width $partition_top]

# Reserve the chip's M7 tracks
# Each stripe covers its tracks' wires, so a wire on the next track keeps its
# spacing.
set layer [[ord::get_db_tech] findLayer $reserve_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set half_wire [expr {[$layer getWidth] / 2}]
set top [expr {round($die_height * $dbu)}]
set stripes 0
for {set first 0} {$first < [llength $tracks]} {incr first $reserve_pitch_tracks} {
  set last [expr {min($first + $reserve_tracks, [llength $tracks]) - 1}]
  set x1 [expr {max(0, [lindex $tracks $first] - $half_wire)}]
  set x2 [expr {[lindex $tracks $last] + $half_wire}]
  odb::dbObstruction_create $block $layer $x1 0 $x2 $top
  incr stripes
}
puts "floorplan: $stripes $reserve_layer stripes of $reserve_tracks tracks in every $reserve_pitch_tracks"

save_stage 1_floorplan
