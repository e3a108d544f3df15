source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[info exists ::env(PORT_CORNER)]} {
  set corner $::env(PORT_CORNER)
}
set report $::env(PORT_REPORT)
set odb $::env(LAYOUT_DIR)/ocala_fpr.odb
set sdc $::env(PORT_SDC)
set spef $::env(PORT_SPEF)

set setup_budget 7.5
set hold_budget -2.0
set board_load 8.0
set setup_floor [expr {$::env(CORNERS) eq "slow" ? 0.5 : 0.0}]
set lines {}

# header, table and verdict, then the end of the session
# A check that cannot be made leaves a FAIL, never a pass.
proc finish {reasons} {
  set verdict "PORT PASS $::corner"
  if {[llength $reasons] > 0} {
    set verdict "PORT FAIL $::corner: [join $reasons {; }]"
  }
  set channel [open $::report w]
  puts $channel "result port at $::corner"
  puts $channel "layout       $::odb"
  puts $channel "constraints  $::sdc"
  puts $channel "parasitics   $::spef"
  puts $channel [format "budget       output delay %.1f ns (setup) and %.1f ns (hold) against res_clk, %.0f pF on every output" \
    $::setup_budget $::hold_budget $::board_load]
  puts $channel [format "pass         setup slack at least %.1f ns at this corner, hold slack at least 0" $::setup_floor]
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

foreach {what path} [list layout $odb constraints $sdc parasitics $spef] {
  if {![file readable $path]} {
    finish [list "cannot read the $what $path"]
  }
}

read_db $odb
if {[catch {read_sdc $sdc} message]} {
  finish [list "constraints: $message"]
}
set_propagated_clock [all_clocks]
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

if {[llength [get_clocks -quiet {res_clk clk_core}]] != 2} {
  finish [list "the constraints define no res_clk or no clk_core"]
}

# port targets
set result_port [get_ports {res_d[*] res_valid}]
set port_names [lsort -dictionary [lmap port $result_port {get_full_name $port}]]
set_load $board_load [all_outputs]
set_output_delay -clock res_clk -max $setup_budget $result_port
set_output_delay -clock res_clk -min $hold_budget $result_port

# OpenROAD gives a generated clock its waveform only when it first times, so
# res_clk's is asked for here.
sta::update_generated_clks
set clock [get_clocks res_clk]
set period [expr {[$clock period] * 1e9}]
set core_period [expr {[[get_clocks clk_core] period] * 1e9}]

# The change window is read from the slacks, with the clock uncertainty of
# the constraints counted against the data, and counts from the res_clk edge
# at its pad that captures the previous beat.
proc port_path {port side} {
  set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return [list "no $side path to $port"]
  }
  set end [lindex $ends 0]
  set clock [$end target_clk]
  if {$clock eq "NULL" || [get_property $clock name] ne "res_clk" || ![$end is_output_delay]} {
    return [list "the $side path to $port is not checked against res_clk"]
  }
  set budget [expr {$side eq "max" ? $::setup_budget : -$::hold_budget}]
  if {abs([$end margin] * 1e9 - $budget) > 1e-6} {
    return [list "the $side path to $port is not checked against the budget"]
  }
  if {[$end target_clk_delay] <= 0.0} {
    return [list "res_clk has no latency at its pad, so the constraints do not trace it from its source"]
  }
  set slack [expr {[$end slack] * 1e9}]
  if {$side eq "max"} {
    set change [expr {$::period - $slack - $::setup_budget}]
  } else {
    set change [expr {$slack - $::hold_budget}]
  }
  return [list {} $slack $change]
}

set reasons {}
set worst_setup {}
set worst_hold {}
set earliest {}
set latest {}
lappend lines [format "%-12s %8s %8s %9s %9s" port setup hold earliest latest]
foreach port $port_names {
  lassign [port_path $port max] problem setup latest_change
  if {$problem eq ""} {
    lassign [port_path $port min] problem hold earliest_change
  }
  if {$problem ne ""} {
    if {$problem ni $reasons} {
      lappend reasons $problem
    }
    continue
  }
  lappend lines [format "%-12s %8.3f %8.3f %9.3f %9.3f" $port $setup $hold $earliest_change $latest_change]
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
    set worst_setup_port $port
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
    set worst_hold_port $port
  }
  if {$earliest eq "" || $earliest_change < $earliest} {
    set earliest $earliest_change
  }
  if {$latest eq "" || $latest_change > $latest} {
    set latest $latest_change
  }
}
if {[llength $port_names] != 17} {
  lappend reasons "[llength $port_names] result ports found instead of 17"
}
if {$worst_setup eq ""} {
  finish $reasons
}
lappend lines [format "%-12s %8.3f %8.3f %9.3f %9.3f" worst $worst_setup $worst_hold $earliest $latest]

# duty cycle of clk
# A res_clk that rises on a falling edge of clk moves by 5% of the core
# period when clk runs at 45% or 55%: earlier against the setup, later
# against the hold. The figures are derived from the slacks above.
set rise [expr {[lindex [$clock waveform] 0] * 1e9}]
set offset [expr {fmod($rise, $core_period)}]
lappend lines ""
if {abs($offset - $core_period / 2.0) < 0.01} {
  set shift [expr {0.05 * $core_period}]
  lappend lines [format "%-12s %8.3f %8.3f %9.3f %9.3f   clk high 45%% (setup) or 55%% (hold), res_clk moved %.3f ns" \
    "duty 45/55" [expr {$worst_setup - $shift}] [expr {$worst_hold - $shift}] \
    [expr {$earliest - $shift}] [expr {$latest + $shift}] $shift]
  lappend lines "The verdict takes the figures at a 50% duty cycle of clk."
} else {
  lappend lines "res_clk rises on a rising edge of clk, so the duty cycle of clk does not move it."
}
lappend lines "Slacks are in ns and hold the constraints' clock uncertainty."
lappend lines "Earliest and latest give the data's change in ns after the res_clk edge at the pads that"
lappend lines [format "captures the previous beat, with the uncertainty counted against the data (res_clk\
  period %.3f ns)." $period]

if {$worst_setup < $setup_floor} {
  lappend reasons [format "setup slack %.3f ns on %s under %.1f ns" $worst_setup $worst_setup_port $setup_floor]
}
if {$worst_hold < 0.0} {
  lappend reasons [format "hold slack %.3f ns on %s under 0 at the %.1f ns budget" $worst_hold \
    $worst_hold_port $hold_budget]
}
finish $reasons
