# Measured clock arrivals and skew offsets

source flow/$::env(FLOW_LEVEL)/settings.tcl
set kit_corners $repair_corners
source flow/kit.tcl
source flow/clocks.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
load_stage $stage
set ::clock_tree_built 1
read_constraints $sdc
source $kit/setRC.tcl
read_spef [stage_file $stage spef]
set_propagated_clock [all_clocks]

# Measure every clock at every corner
# An offset is the mean arrival of a group's registers less that of the
# clock's other registers. Skew is taken over those other registers alone.
set rows {}
set clock_rows {}
foreach scene [scene_names] {
  foreach {clock limits} $clock_limits {
    set found [group_arrivals $clock $scene $skew_groups]
    set base [dict get $found base]
    set latest [tcl::mathfunc::max {*}[lmap figures [dict values $found] { dict get $figures latest }]]
    set skew [expr {[dict get $base latest] - [dict get $base earliest]}]
    lappend clock_rows [list $clock $scene [dict get $base count] [dict get $base mean] $latest $skew]
    puts [format "skew: %s %s: %d registers outside groups, mean %.1f ps, latest %.1f ps, skew %.1f ps" \
      $scene $clock [dict get $base count] [dict get $base mean] $latest $skew]
    flow_check [expr {$latest <= [dict get $limits insertion]}] \
      [format "%s insertion at %s %.1f ps, at most %d" $clock $scene $latest [dict get $limits insertion]]
    flow_check [expr {$skew <= [dict get $limits skew]}] \
      [format "%s skew outside groups at %s %.1f ps, at most %d" $clock $scene $skew [dict get $limits skew]]
    dict for {group figures} $found {
      if {$group eq "base"} {
        continue
      }
      set plan [dict get $skew_groups $group plan $scene]
      set offset [dict get $figures offset]
      lappend rows [list $group $scene [dict get $figures count] $plan $offset [dict get $figures earliest] [dict get $figures latest]]
      puts [format "skew: %s %s: %d registers, offset %.1f ps, planned %d ps" $scene $group [dict get $figures count] $offset $plan]
      flow_check [expr {abs($offset - $plan) <= $skew_tolerance}] \
        [format "%s offset at %s %.1f ps lies within %d ps of the planned %d ps" $group $scene $offset $skew_tolerance $plan]
      flow_check [expr {abs($offset) <= $skew_limit}] \
        [format "%s offset at %s %.1f ps, at most %d ps" $group $scene $offset $skew_limit]
    }
  }
}

# Write the tables for the skew schedule
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set table [open $reports/skew_measured_$stage.rst w]
puts $table ".. list-table:: Offsets measured on $stage.odb with its extracted parasitics\n   :header-rows: 1\n"
puts $table "   * - Group\n     - Corner\n     - Registers\n     - Planned (ps)\n     - Measured (ps)\n     - Arrivals (ps)"
foreach row $rows {
  lassign $row group scene count plan offset earliest latest
  puts $table [format "   * - %s\n     - %s\n     - %d\n     - %d\n     - %.1f\n     - %.0f to %.0f" \
    $group [string toupper $scene] $count $plan $offset $earliest $latest]
}
puts $table "\n.. list-table:: Clock arrivals outside the groups on $stage.odb\n   :header-rows: 1\n"
puts $table "   * - Clock\n     - Corner\n     - Registers\n     - Mean (ps)\n     - Latest (ps)\n     - Skew (ps)"
foreach row $clock_rows {
  lassign $row clock scene count mean latest skew
  puts $table [format "   * - \`\`%s\`\`\n     - %s\n     - %d\n     - %.1f\n     - %.1f\n     - %.1f" \
    $clock [string toupper $scene] $count $mean $latest $skew]
}
close $table
puts "skew: wrote $reports/skew_measured_$stage.rst"

flow_verdict
