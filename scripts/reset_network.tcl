source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(RESET_CORNER)
set mode $::env(RESET_MODE)
set report $::env(RESET_REPORT)
set odb $::env(LAYOUT_DIR)/ocala_fpr.odb
set sdc $::env(RESET_SDC)
set spef $::env(RESET_SPEF)
set lines {}

# report and the end of the session
# Any figure that cannot be found ends the session with a FAIL line.
proc finish {problem} {
  set channel [open $::report w]
  puts $channel "core reset network at $::corner in $::mode mode"
  puts $channel "layout       $::odb"
  puts $channel "constraints  $::sdc"
  puts $channel "parasitics   $::spef"
  if {[llength $::lines] > 0} {
    puts $channel ""
    puts $channel [join $::lines \n]
  }
  puts $channel ""
  if {$problem eq ""} {
    set verdict "RESET DONE $::corner $::mode"
  } else {
    set verdict "RESET FAIL $::corner $::mode: $problem"
  }
  puts $channel $verdict
  close $channel
  puts $verdict
  exit [expr {$problem ne ""}]
}

if {$mode ni {func capture}} {
  finish "mode $mode is neither func nor capture"
}
foreach {what path} [list layout $odb constraints $sdc parasitics $spef] {
  if {![file readable $path]} {
    finish "cannot read the $what $path"
  }
}

read_db $odb
if {[catch {read_sdc $sdc} message]} {
  finish "constraints: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} {
  finish "parasitics: $message"
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial > 0} {
  finish "the parasitics do not match the layout"
}

# arrivals in ns, as the Liberty views give them
proc arrival {pin side edge} {
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
    finish "no $side $edge arrival at [get_full_name $pin]"
  }
  return $value
}

proc is_repeater {instance} {
  set cell [get_lib_cells -quiet -of_objects $instance]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    finish "[get_full_name $pin] is not connected"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    finish "net [get_full_name $net] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# multiplexer and source
set mux [get_cells -quiet u_core.u_clk_rst.u_core_rst_mux]
if {$mux eq ""} {
  finish "no core reset multiplexer u_core.u_clk_rst.u_core_rst_mux"
}
set mux_input [expr {$mode eq "func" ? "A0" : "A1"}]
set mux_output [get_pins -quiet u_core.u_clk_rst.u_core_rst_mux/X]
if {$mux_output eq ""} {
  finish "the core reset multiplexer has no pin X"
}

# Walk back from the multiplexer input through the repair's buffers, which
# can sit on either branch.
set source [driver_of [get_pins u_core.u_clk_rst.u_core_rst_mux/$mux_input]]
set net_drivers [list [get_full_name $source]]
set source_levels 0
set source_inversions 0
while {[is_repeater [get_cells -of_objects $source]]} {
  set instance [get_cells -of_objects $source]
  incr source_levels
  if {[[get_lib_cells -of_objects $instance] is_inverter]} {
    incr source_inversions
  }
  set source [driver_of [get_pins -of_objects $instance -filter "direction == input"]]
  lappend net_drivers [get_full_name $source]
}
set source_name [get_full_name $source]
if {$mode eq "func"} {
  if {![string match u_core.u_clk_rst.u_core_rst_sync.* $source_name]} {
    finish "A0 of the multiplexer comes from $source_name, not from the synchroniser"
  }
} else {
  set pad_pins [get_pins -quiet -of_objects [get_cells -of_objects $source] -filter "direction == input"]
  set pad_nets [lmap pin $pad_pins {get_full_name [get_nets -quiet -of_objects $pin]}]
  if {[lsearch -exact $pad_nets rst_n] < 0} {
    finish "A1 of the multiplexer comes from $source_name, not from the rst_n pad"
  }
  set source [get_ports rst_n]
  set source_name rst_n
}
if {$source_inversions % 2} {
  finish "the multiplexer input $mux_input is inverted from $source_name"
}
set source_rise [arrival $source max rise]

# Walk the tree from the multiplexer output. Every load that is neither a
# buffer, an inverter nor a reset pin is listed.
set endpoints {}
set other_loads {}
lappend net_drivers [get_full_name $mux_output]
set tree_buffers 0
set tree_area 0.0
set front [list $mux_output 0 0]
while {[llength $front] > 0} {
  set next {}
  foreach {driver levels inversions} $front {
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set instance [get_cells -of_objects $load]
      if {[is_repeater $instance]} {
        set output [get_pins -of_objects $instance -filter "direction == output"]
        lappend net_drivers [get_full_name $output]
        incr tree_buffers
        set tree_area [expr {$tree_area + [get_property [get_lib_cells -of_objects $instance] area]}]
        lappend next $output [expr {$levels + 1}] \
          [expr {$inversions + [[get_lib_cells -of_objects $instance] is_inverter]}]
      } elseif {[get_property $load lib_pin_name] eq "RESET_B"} {
        lappend endpoints $load [expr {$source_levels + $levels}] $inversions
      } else {
        lappend other_loads [get_full_name $load]
      }
    }
  }
  set front $next
}
set endpoint_count [expr {[llength $endpoints] / 3}]
if {$endpoint_count == 0} {
  finish "no RESET_B pin found behind the core reset multiplexer"
}
set unannotated [lmap line [lrange [split $annotation \n] 1 end] {string trim $line}]
foreach driver $net_drivers {
  if {$driver in $unannotated} {
    finish "the reset net driven by $driver has no parasitics"
  }
}

# Release is the rising edge at RESET_B, so the late rising arrival is taken
# at both ends of the spread.
set rows {}
set most_levels 0
foreach {pin levels inversions} $endpoints {
  set edge [expr {$inversions % 2 ? "fall" : "rise"}]
  set insertion [expr {[arrival $pin max $edge] - $source_rise}]
  lappend rows [list [get_full_name $pin] $insertion $levels]
  set most_levels [expr {max($most_levels, $levels)}]
}
set rows [lsort -real -index 1 $rows]
lassign [lindex $rows 0] earliest_pin earliest earliest_levels
lassign [lindex $rows end] latest_pin latest latest_levels

# recovery and removal
# Each endpoint gets its worst check on either side. A check under a
# max_delay bound (the crossings in func, rst_n in capture) is a path delay
# check and is listed apart from the clocked checks.
set checks [find_timing_paths -to [lmap {pin levels inversions} $endpoints {set pin}] -path_delay min_max \
  -group_path_count [expr {4 * $endpoint_count}] -endpoint_path_count 1 -sort_by_slack]
set worst [dict create]
set counts [dict create recovery 0 removal 0 bound_max 0 bound_min 0]
set checked_max {}
foreach check $checks {
  set role [$check check_role]
  if {$role ni {recovery removal}} {
    finish "[get_full_name [$check pin]] has a $role check"
  }
  set kind [expr {[$check is_path_delay] ? ($role eq "recovery" ? "bound_max" : "bound_min") : $role}]
  dict incr counts $kind
  if {$role eq "recovery"} {
    lappend checked_max [get_full_name [$check pin]]
  }
  set slack [expr {[$check slack] * 1e9}]
  if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
    set clock [$check target_clk]
    set clock_name [expr {$clock eq "NULL" ? "none" : [get_property $clock name]}]
    dict set worst $kind [list $slack [get_full_name [$check pin]] $clock_name [$check pin]]
  }
}
set unchecked [expr {$endpoint_count - [llength [lsort -unique $checked_max]]}]
if {$unchecked > 0} {
  finish "$unchecked of $endpoint_count reset pins have no recovery check and no max_delay bound"
}
if {![dict exists $worst recovery] && ![dict exists $worst bound_max]} {
  finish "no recovery check on the core reset pins"
}

# the report
lappend lines "source       $source_name, $source_levels buffers before $mux_input of the multiplexer"
lappend lines "endpoints    $endpoint_count reset pins (RESET_B), [llength $other_loads] other loads"
lappend lines [format "tree         %d buffers and inverters behind the multiplexer, %.1f um2" \
  $tree_buffers $tree_area]
set core_clock [get_clocks -quiet clk_core]
if {$core_clock ne ""} {
  set core_period [expr {[$core_clock period] * 1e9}]
  lappend lines [format "period       clk_core %.3f ns, half period %.3f ns" $core_period [expr {$core_period / 2.0}]]
}
lappend lines ""
lappend lines "Insertion is the late rising arrival at the pin less that at the source, in ns."
lappend lines "Levels count the buffers and inverters between the source and the pin."
lappend lines [format "%-9s %9s %6s  %s" endpoint insertion levels pin]
lappend lines [format "%-9s %9.3f %6d  %s" earliest $earliest $earliest_levels $earliest_pin]
lappend lines [format "%-9s %9.3f %6d  %s" latest $latest $latest_levels $latest_pin]
lappend lines [format "%-9s %9.3f %6d" spread [expr {$latest - $earliest}] $most_levels]
lappend lines ""
lappend lines "ten latest reset pins"
foreach row [lrange [lreverse $rows] 0 9] {
  lassign $row pin insertion levels
  lappend lines [format "%9.3f %6d  %s" $insertion $levels $pin]
}

# by unit of the core
set units [dict create]
foreach row $rows {
  lassign $row pin insertion levels
  set unit [join [lrange [split $pin .] 0 1] .]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $insertion $insertion 0]
  }
  lassign [dict get $units $unit] count low high deepest
  dict set units $unit [list [incr count] [expr {min($low, $insertion)}] [expr {max($high, $insertion)}] \
    [expr {max($deepest, $levels)}]]
}
lappend lines ""
lappend lines [format "%-24s %6s %9s %9s %6s" unit pins earliest latest levels]
foreach unit [lsort -dictionary [dict keys $units]] {
  lassign [dict get $units $unit] count low high deepest
  lappend lines [format "%-24s %6d %9.3f %9.3f %6d" $unit $count $low $high $deepest]
}

set names {recovery "recovery" removal "removal" bound_max "max_delay" bound_min "min_delay"}
lappend lines ""
lappend lines [format "%-10s %6s %9s  %-10s %s" check pins slack clock pin]
foreach kind {recovery removal bound_max bound_min} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] slack pin clock_name
    lappend lines [format "%-10s %6d %9.3f  %-10s %s" [dict get $names $kind] [dict get $counts $kind] \
      $slack $clock_name $pin]
  } else {
    lappend lines [format "%-10s %6d %9s" [dict get $names $kind] 0 none]
  }
}
if {[llength $other_loads] > 0} {
  lappend lines ""
  lappend lines "other loads"
  foreach load [lsort $other_loads] {
    lappend lines "  $load"
  }
}

# the worst path in full
foreach kind {recovery bound_max} {
  if {[dict exists $worst $kind]} {
    set worst_pin [lindex [dict get $worst $kind] 3]
    break
  }
}
sta::redirect_string_begin
report_checks -to $worst_pin -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3
set worst_path [sta::redirect_string_end]
lappend lines "" "worst recovery path" [string trimright $worst_path]

# one line for the table
proc figure {kind} {
  if {![dict exists $::worst $kind]} {
    return [list none -]
  }
  lassign [dict get $::worst $kind] slack pin
  return [list [format %.3f $slack] $pin]
}
set recovery_kind [expr {[dict exists $worst recovery] ? "recovery" : "bound_max"}]
lassign [figure $recovery_kind] recovery_slack recovery_pin
lassign [figure removal] removal_slack removal_pin
lappend lines "" [format "summary %s %s %s %d %.3f %d %.3f %d %d %.3f %s %s %s %s %s" $corner $mode $source_name \
  $endpoint_count $earliest $earliest_levels $latest $latest_levels $most_levels [expr {$latest - $earliest}] \
  [dict get $names $recovery_kind] $recovery_slack $recovery_pin $removal_slack $removal_pin]
finish ""
