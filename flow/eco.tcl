source [file join [file dirname [info script]] spef_ports.tcl]

# routed timing
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef_without_ports $::env(RESULTS_DIR)/6_eco.spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
source [file join [file dirname [info script]] shift_view.tcl]
shift_view_enter
set shift_hold [sta::worst_slack -min]
shift_view_leave
puts [format "eco: worst setup slack %.3f ns, worst hold slack %.3f ns, %.3f ns in the shift view" \
  $setup $hold $shift_hold]

# repair in place
# Fill cells come out so that new and resized cells find room, and only the
# nets they touch are routed again.
remove_fillers
global_route -start_incremental

# slew and load with a margin
# This extraction is nominal, while sign-off times the slow corner with 12%
# more wire capacitance. A hold buffer of the global-route stage drove an
# SRAM data pin over 237 um at 0.55 ns here and 0.599 ns there, against the
# pin's 0.595 ns, so nets keep 15% of their limits in hand. The pad nets face
# the board, whose 8 pF no pad is rated for, and stay as they are. They are
# held only for this repair, since the supply pads' nets are among them and a
# held supply net gets no global connection.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
  return $masters
}
proc repair_slew_and_load {} {
  set board_nets [get_nets -of_objects [get_pins */pad]]
  set_dont_touch $board_nets
  set masters_before [cell_masters]
  repair_design -slew_margin 15 -cap_margin 15
  unset_dont_touch $board_nets
  set changed [expr {[cell_masters] ne $masters_before}]
  puts "eco: slew and load repair [expr {$changed ? "changed cells" : "changed nothing"}]"
  return $changed
}
set resized [repair_slew_and_load]
# hold to the specification's 0.10 ns in every mode, with 40 ps for sign-off's
# own extraction, since the functional margin of the clock-tree stage is lost
# to the SRAM data pins once the wires are extracted. Sign-off times a hold
# check at the fast corner with the launch on its smallest wire capacitance
# and the capture on its largest, and the SRAM clock branches then arrive
# about 20 ps later against the registers, which cost up to 30 ps of slack at
# an SRAM data pin.
set hold_target 0.14
if {!$resized && $setup >= 0 && $hold >= $hold_target && $shift_hold >= $hold_target} {
  puts "eco: nothing to repair"
  return
}

if {$setup < 0} {
  repair_timing -setup
}
if {$hold < $hold_target} {
  repair_timing -hold -hold_margin $hold_target
}
# the shift view's own margin of the clock-tree stage is lost on the
# extracted wires as well
if {$shift_hold < $hold_target} {
  shift_view_enter
  repair_timing -hold -hold_margin $hold_target
  shift_view_leave
}

# slew and load again after the hold buffers
# A hold buffer for an SRAM pin inside a slice channel is legalized outside
# the channel's fence, on the far side of the macro. One such buffer drove
# ring_a3's BIST data pins over 730 um at 1.3 ns, so the repair runs again,
# and hold after it, until it changes nothing.
for {set round 1} {$round <= 3 && [repair_slew_and_load]} {incr round} {
  if {[sta::worst_slack -min] < $hold_target} {
    repair_timing -hold -hold_margin $hold_target
  }
  shift_view_enter
  if {[sta::worst_slack -min] < $hold_target} {
    repair_timing -hold -hold_margin $hold_target
  }
  shift_view_leave
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef_without_ports $::env(RESULTS_DIR)/6_eco.spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
shift_view_enter
set shift_hold [sta::worst_slack -min]
shift_view_leave
puts [format "eco: after repair, worst setup slack %.3f ns, worst hold slack %.3f ns, %.3f ns in the shift view" \
  $setup $hold $shift_hold]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
