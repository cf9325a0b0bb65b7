# qdrc_channel floorplan

source flow/kit.tcl
source flow/qdrc_channel/settings.tcl

# Read the netlist
read_verilog $::env(FLOW_NETLIST)
link_design $design
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Add up the cell area
# A flop counts at its scan twin's size, since every flop becomes a scan flop.
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach {plain twin} $scan_twins {
    set name [string map [list $plain $twin] [$master getName]]
    if {$name ne [$master getName] && [$db findMaster $name] ne "NULL"} {
      set master [$db findMaster $name]
      break
    }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Take the frozen core
foreach lib [$db getLibs] {
  if {[set row_site [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$row_site getWidth] / double($micron)}]
set row_height [expr {[$row_site getHeight] / double($micron)}]
set sites $core_sites
set rows $core_rows
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
lassign $frozen_die frozen_width frozen_height
if {abs($die_width - $frozen_width) > 1e-3 || abs($die_height - $frozen_height) > 1e-3} {
  error [format "floorplan: the core makes a die of %.3f x %.3f um, not the frozen %.3f x %.3f um" \
    $die_width $die_height $frozen_width $frozen_height]
}
set planned [expr {100.0 * $cell_area * $placement_growth / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2 with scan, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  $cell_area $core_width $core_height $rows $sites $die_width $die_height]
puts [format "floorplan: the cells with %.0f%% growth fill %.1f%% of the frozen core" \
  [expr {100 * ($placement_growth - 1)}] $planned]
lassign $utilization_band low high
if {$planned < $low || $planned > $high} {
  error [format "floorplan: the frozen core would be %.1f%% full, outside %d to %d%%" $planned $low $high]
}

# Make the rows
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Make the tracks
source $kit/openRoad/make_tracks.tcl

# Place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage 1_floorplan
