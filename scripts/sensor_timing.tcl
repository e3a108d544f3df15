source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNERS)
if {[info exists ::env(SENSOR_CORNER)]} {
  set corner $::env(SENSOR_CORNER)
}
set report $::env(SENSOR_REPORT)
set odb $::env(LAYOUT_DIR)/ocala_fpr.odb
set sdc $::env(SENSOR_SDC)
set spef ""
if {[info exists ::env(SENSOR_SPEF)]} {
  set spef $::env(SENSOR_SPEF)
}
set duties {40 45 50 55 60}
if {[info exists ::env(SENSOR_DUTIES)]} {
  set duties $::env(SENSOR_DUTIES)
}
set duty_min [expr {[info exists ::env(SENSOR_DUTY_MIN)] ? $::env(SENSOR_DUTY_MIN) : ""}]
set duty_max [expr {[info exists ::env(SENSOR_DUTY_MAX)] ? $::env(SENSOR_DUTY_MAX) : ""}]

set setup_floor [expr {$::env(CORNERS) eq "slow" ? 0.5 : 0.0}]
set hold_floor 0.10
set lanes {sen_d0[*] sen_d1[*]}
set lane_count 16
set lines {}

# header, tables and verdict, then the end of the session
# A check that cannot be made leaves a FAIL, never a pass.
proc finish {reasons} {
  set verdict "SENSOR PASS $::mode $::corner"
  if {[llength $reasons] > 0} {
    set verdict "SENSOR FAIL $::mode $::corner: [join $reasons {; }]"
  }
  set channel [open $::report w]
  puts $channel "sensor clock in $::mode mode at $::corner"
  puts $channel "layout       $::odb"
  puts $channel "constraints  $::sdc"
  if {$::spef eq ""} {
    puts $channel "parasitics   estimated from placement, since no SPEF was given: every figure is an estimate"
  } else {
    puts $channel "parasitics   $::spef"
  }
  if {[info exists ::period]} {
    puts $channel [format "clock        sen_clk, %.3f ns, high time varied, uncertainty and input delays as constrained" \
      $::period]
  }
  if {$::duty_min ne "" && $::duty_max ne ""} {
    puts $channel "duty range   $::duty_min% to $::duty_max% of the period high"
  }
  puts $channel [format "pass         at both ends of the range, setup and recovery slack at least %.2f ns,\
    hold and removal slack at least %.2f ns" $::setup_floor $::hold_floor]
  if {[llength $::lines] > 0} {
    puts $channel ""
    puts $channel [join $::lines \n]
  }
  puts $channel ""
  puts $channel $verdict
  close $channel
  puts $verdict
  exit [expr {[llength $reasons] > 0}]
}

# duty range
if {![string is double -strict $duty_min] || ![string is double -strict $duty_max]} {
  finish [list "no duty range, SENSOR_DUTY_MIN and SENSOR_DUTY_MAX give it in percent"]
}
foreach duty [concat $duties $duty_min $duty_max] {
  if {![string is double -strict $duty] || $duty <= 0 || $duty >= 100} {
    finish [list "the high time $duty is not a percentage of the period"]
  }
}
if {$duty_min > $duty_max} {
  finish [list "the duty range $duty_min% to $duty_max% is empty"]
}
set duty_min [format %g $duty_min]
set duty_max [format %g $duty_max]
set duties [lsort -real -unique [lmap duty [concat $duties $duty_min $duty_max] {format %g $duty}]]

# design, constraints, parasitics
set inputs [list layout $odb constraints $sdc]
if {$spef ne ""} {
  lappend inputs parasitics $spef
}
foreach {what path} $inputs {
  if {![file readable $path]} {
    finish [list "cannot read the $what $path"]
  }
}

read_db $odb
if {[catch {read_sdc $sdc} message]} {
  finish [list "constraints: $message"]
}
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {$spef eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  if {[catch {read_spef $spef} message]} {
    finish [list "parasitics: $message"]
  }
  # A SPEF of another layout still reads, with warnings, and leaves nets
  # partly annotated. The pads' and SRAMs' own pins are never annotated.
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial > 0} {
    finish [list "the parasitics do not match the layout ([string trim [lindex [split $annotation \n] 1]])"]
  }
}

# sen_clk as constrained
set clock [get_clocks -quiet sen_clk]
if {[llength $clock] != 1} {
  finish [list "the constraints define no sen_clk"]
}
if {[$clock is_generated]} {
  finish [list "sen_clk is a generated clock in the constraints"]
}
set period [expr {[$clock period] * 1e9}]
lassign [lmap time [$clock waveform] {expr {$time * 1e9}}] rise fall
set sdc_duty [expr {($fall - $rise) / $period * 100.0}]
set sources [get_property $clock sources]
set source_names [lmap pin $sources {get_full_name $pin}]
set clock_count [llength [all_clocks]]

proc sensor_ends {side args} {
  find_timing_paths {*}$args -path_delay $side -group_path_count 1000000 -endpoint_path_count 1
}

proc figure_name {key} {
  set parts [split $key ,]
  if {[llength $parts] == 3} {
    return "[string map {max setup min hold} [lindex $parts 0]] [lindex $parts 1]>[lindex $parts 2]"
  }
  return [string map {_ " "} $key]
}

proc path_name {end} {
  return "[get_full_name [get_property $end startpoint]] -> [get_full_name [$end pin]]"
}

# Every path that sen_clk launches or captures, the lanes' input delays and
# the falling edge's inverted clock included, its endpoints counted by check,
# and its four pairs of launch and capture edge apart.
proc measure {} {
  set clock [get_clocks sen_clk]
  set figures [dict create]
  foreach side {max min} {
    set worst [dict create]
    foreach query [list -from -to] {
      foreach end [sensor_ends $side $query $clock] {
        set role [$end check_role]
        if {$role in {recovery removal}} {
          set column $role
        } else {
          set column [expr {$side eq "max" ? "setup" : "hold"}]
        }
        set key [list $column [get_full_name [$end pin]] $role]
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack [path_name $end]]
        }
      }
    }
    dict for {key value} $worst {
      set column [lindex $key 0]
      dict incr figures count,$column
      if {![dict exists $figures $column] || [lindex $value 0] < [lindex [dict get $figures $column] 0]} {
        dict set figures $column $value
      }
    }

    foreach launch {rise fall} {
      foreach capture {rise fall} {
        set pair $side,$launch,$capture
        dict set figures count,$pair 0
        foreach end [sensor_ends $side -${launch}_from $clock -${capture}_to $clock] {
          dict incr figures count,$pair
          set slack [expr {[$end slack] * 1e9}]
          if {![dict exists $figures $pair] || $slack < [lindex [dict get $figures $pair] 0]} {
            dict set figures $pair [list $slack [path_name $end]]
          }
          if {$side eq "max" && $launch eq "rise" && $capture eq "fall"} {
            dict set figures fall_capture [expr {[$end target_clk_time] * 1e9}]
          }
        }
      }
    }
  }

  foreach edge {rise fall} {
    set starts {}
    foreach end [sensor_ends max -${edge}_from $clock -through [get_ports $::lanes] -to $clock] {
      lappend starts [get_full_name [get_property $end startpoint]]
    }
    dict set figures lanes,$edge [llength [lsort -unique $starts]]
  }
  return $figures
}

# redefinition
# create_clock on the same name keeps the clock object, so the input delays,
# uncertainty and exceptions that name sen_clk stay with it. Generated clocks
# take their master's waveform only when first timed, so they are derived again.
proc set_high_time {duty} {
  set high [expr {$::period * $duty / 100.0}]
  create_clock -name sen_clk -period $::period -waveform [list $::rise [expr {$::rise + $high}]] $::sources
  set_propagated_clock [get_clocks sen_clk]
  sta::update_generated_clks
}

# rebuilt clock against the constraints' own clock
proc rebuild_problems {duty figures} {
  set problems {}
  set label [format %g $duty]
  set clock [get_clocks -quiet sen_clk]
  if {[llength $clock] != 1} {
    return [list "sen_clk is gone after its redefinition at $label%"]
  }
  set high [expr {$::period * $duty / 100.0}]
  lassign [lmap time [$clock waveform] {expr {$time * 1e9}}] rise fall
  set names [lmap pin [get_property $clock sources] {get_full_name $pin}]
  if {abs([$clock period] * 1e9 - $::period) > 1e-4 || abs($rise - $::rise) > 1e-4
      || abs($fall - $::rise - $high) > 1e-4} {
    lappend problems [format "sen_clk at %s%% has the waveform {%.3f %.3f} instead of {%.3f %.3f}" $label \
      $rise $fall $::rise [expr {$::rise + $high}]]
  }
  if {$names ne $::source_names || ![get_property $clock is_propagated]} {
    lappend problems "sen_clk at $label% is not a propagated clock on $::source_names"
  }
  if {[llength [all_clocks]] != $::clock_count} {
    lappend problems "[llength [all_clocks]] clocks at $label% instead of $::clock_count"
  }
  dict for {key value} $::baseline {
    if {![string match count,* $key]} {
      continue
    }
    set count [expr {[dict exists $figures $key] ? [dict get $figures $key] : 0}]
    if {$count != $value} {
      lappend problems "$count [figure_name [string range $key 6 end]] endpoints at $label% instead of $value"
    }
  }
  foreach edge {rise fall} {
    if {[dict get $figures lanes,$edge] != $::lane_count} {
      lappend problems "[dict get $figures lanes,$edge] of $::lane_count lanes start paths on the $edge edge at $label%"
    }
  }
  if {![dict exists $figures fall_capture]
      || abs(fmod([dict get $figures fall_capture] - $::rise, $::period) - $high) > 1e-3} {
    lappend problems "the falling edge does not capture at [format %.3f [expr {$::rise + $high}]] ns at $label%"
  }
  return $problems
}

set baseline [measure]
set reasons {}
foreach column {setup hold} {
  if {![dict exists $baseline $column]} {
    lappend reasons "the constraints give sen_clk no $column path"
  }
}
foreach side {max min} {
  foreach pair {rise,fall fall,rise} {
    if {[dict get $baseline count,$side,$pair] == 0} {
      lappend reasons "no $side path from the [string map {, " edge to the "} $pair] edge of sen_clk"
    }
  }
}
foreach edge {rise fall} {
  if {[dict get $baseline lanes,$edge] != $lane_count} {
    lappend reasons "[dict get $baseline lanes,$edge] of $lane_count lanes start paths on the $edge edge"
  }
}
if {[llength $reasons] > 0} {
  finish $reasons
}

# The clock rebuilt with the constraints' own waveform must give their
# figures to the picosecond, or the redefinition has lost something.
set_high_time $sdc_duty
set figures [measure]
set problems [rebuild_problems $sdc_duty $figures]
foreach key [dict keys $baseline] {
  if {[string match count,* $key] || [string match lanes,* $key]} {
    continue
  }
  if {![dict exists $figures $key]} {
    lappend problems "the rebuilt sen_clk gives no figure for [figure_name $key]"
  } elseif {abs([lindex [dict get $figures $key] 0] - [lindex [dict get $baseline $key] 0]) > 1e-3} {
    lappend problems [format "the rebuilt sen_clk gives %.3f ns for %s, the constraints %.3f ns" \
      [lindex [dict get $figures $key] 0] [figure_name $key] [lindex [dict get $baseline $key] 0]]
  }
}
if {[llength $problems] > 0} {
  finish $problems
}

# high times
set results [dict create]
foreach duty $duties {
  set_high_time $duty
  set figures [measure]
  lappend reasons {*}[rebuild_problems $duty $figures]
  dict set results $duty $figures
}
set_high_time $sdc_duty

proc slack_text {figures key} {
  if {![dict exists $figures $key]} {
    return "-"
  }
  return [format %.3f [lindex [dict get $figures $key] 0]]
}

proc path_text {figures key} {
  if {![dict exists $figures $key]} {
    return "-"
  }
  return [lindex [dict get $figures $key] 1]
}

# tables
lappend lines "every sen_clk path, worst slack in ns (* marks the ends of the duty range)"
lappend lines [format "%-7s %8s %8s %9s %8s  %-s" duty setup hold recovery removal "worst setup path | worst hold path"]
foreach duty $duties {
  set figures [dict get $results $duty]
  set mark [expr {$duty == $duty_min || $duty == $duty_max ? "*" : " "}]
  lappend lines [format "%-7s %8s %8s %9s %8s  %s | %s" "$duty%$mark" [slack_text $figures setup] \
    [slack_text $figures hold] [slack_text $figures recovery] [slack_text $figures removal] \
    [path_text $figures setup] [path_text $figures hold]]
}

lappend lines ""
lappend lines "half-cycle paths, worst slack in ns (setup side with recovery, hold side with removal)"
lappend lines [format "%-7s %11s %11s %11s %11s  %-s" duty "rise>fall" "fall>rise" "rise>fall" "fall>rise" \
  "worst rise>fall setup path | worst fall>rise setup path"]
lappend lines [format "%-7s %11s %11s %11s %11s" "" setup setup hold hold]
foreach duty $duties {
  set figures [dict get $results $duty]
  lappend lines [format "%-7s %11s %11s %11s %11s  %s | %s" "$duty%" [slack_text $figures max,rise,fall] \
    [slack_text $figures max,fall,rise] [slack_text $figures min,rise,fall] [slack_text $figures min,fall,rise] \
    [path_text $figures max,rise,fall] [path_text $figures max,fall,rise]]
}

# duty limits of the half-cycle paths
# A later falling edge gives a rise-to-fall path that much more setup slack
# and less hold slack, and a fall-to-rise path the reverse, so each pair's
# worst slack is linear in the high time and the limits follow from the
# constraints' own waveform.
set step [expr {$period / 100.0}]
set lowest [expr {$sdc_duty - min([lindex [dict get $baseline max,rise,fall] 0] - $setup_floor,
  [lindex [dict get $baseline min,fall,rise] 0] - $hold_floor) / $step}]
set highest [expr {$sdc_duty + min([lindex [dict get $baseline max,fall,rise] 0] - $setup_floor,
  [lindex [dict get $baseline min,rise,fall] 0] - $hold_floor) / $step}]
lappend lines ""
if {$lowest <= $highest} {
  lappend lines [format "The half-cycle paths keep the margins for high times of %.1f%% to %.1f%% of the period." \
    [expr {max($lowest, 0.0)}] [expr {min($highest, 100.0)}]]
} else {
  lappend lines "The half-cycle paths keep the margins at no high time."
}
lappend lines "Paths between like edges and the crossings bounded by max_delay do not move with the duty cycle."
if {$spef eq ""} {
  lappend lines "Every figure is an estimate from placement, since no SPEF was given."
}

# verdict at the ends of the range
# The worst slack is the least of paths that each move linearly with the
# falling edge, so it is lowest at one end of the range.
foreach duty [lsort -unique [list $duty_min $duty_max]] {
  set figures [dict get $results $duty]
  foreach {column floor} [list setup $setup_floor recovery $setup_floor hold $hold_floor removal $hold_floor] {
    if {[dict exists $figures $column] && [lindex [dict get $figures $column] 0] < $floor} {
      lappend reasons [format "%s slack %.3f ns at %g%% under %.2f ns" $column \
        [lindex [dict get $figures $column] 0] $duty $floor]
    }
  }
}
finish $reasons
