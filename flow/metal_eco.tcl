source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set eco_nets {}
set eco_cells {}

proc find_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal [$inst getName] $pattern]} {
      return $inst
    }
  }
  error "eco: no instance $pattern"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# unused spare of a role, nearest to a cell
# A spare is unused while every input still hangs on its island's tie cells.
proc nearest_spare {near role} {
  lassign [centre $near] near_x near_y
  set best NULL
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_*_$role" [$inst getName]]} {
      continue
    }
    set unused 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match spare_*_tie_?_net [[$iterm getNet] getName]]} {
        set unused 0
      }
    }
    if {!$unused} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no unused spare $role"
  }
  return $best
}

# a spare pin off its tie net, or an open output, onto a logic net
# The spare gates are dont_touch, which odb enforces on every connection, so
# the mark is lifted for the change and set again at the end of the stage.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::eco_nets $old
  }
  $iterm connect $net
  lappend ::eco_nets $net
  lappend ::eco_cells $inst
}

global_route -start_incremental

# metal revision 1
# Bit 0 moves from the low cell of its tie pair to the high cell beside it.
set low [find_inst {u_core.u_regs.u_metal_rev.g_bit\[0\].u_low}]
set high [find_inst {u_core.u_regs.u_metal_rev.g_bit\[0\].u_high}]
set bit_net [pin_net $low L_LO]
$low setDoNotTouch 0
$high setDoNotTouch 0
[$low findITerm L_LO] disconnect
[$high findITerm L_HI] connect $bit_net
$low setDoNotTouch 1
$high setDoNotTouch 1
lappend eco_nets $bit_net
puts "eco: revision bit 0 on [$high getName]"

# receiver held from the BIST start
# rx_hold takes rx_reset_q | bist_busy | bist_start: the old D net and the
# start register's output through a spare NOR2 and inverter of the island
# nearest to rx_hold.
set hold_reg [find_inst {u_core.u_regs.rx_hold$_DFF_PN0_}]
set start_reg [find_inst {u_core.u_regs.bist_start$_DFF_PN0_}]
set old_d [pin_net $hold_reg D]
set start [pin_net $start_reg Q]
set nor [nearest_spare $hold_reg nor2]
set inv [nearest_spare $hold_reg inv_a]
set nor_out [odb::dbNet_create $block u_core.u_regs.rx_hold_start_n]
set new_d [odb::dbNet_create $block u_core.u_regs.rx_hold_d]
rewire $nor A $old_d
rewire $nor B $start
rewire $nor Y $nor_out
rewire $inv A $nor_out
rewire $inv Y $new_d
[$hold_reg findITerm D] disconnect
[$hold_reg findITerm D] connect $new_d
foreach inst [list $nor $inv] {
  lassign [centre $inst] x y
  puts [format "eco: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
}

foreach inst [lsort -unique $eco_cells] {
  $inst setDoNotTouch 1
}

# changed nets routed again, and nothing else
set touched [lsort -unique $eco_nets]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength [lsort -unique $eco_cells]] spare cells used ([lmap inst [lsort -unique $eco_cells] {$inst getName}]), [llength $touched] nets routed again: [lmap net $touched {$net getName}]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
check_placement

# timing of the changed database
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
source [file join [file dirname [info script]] spef_ports.tcl]
read_spef_without_ports $::env(RESULTS_DIR)/6_eco.spef
puts [format "eco: worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min_max -to [get_pins {u_core.u_regs.rx_hold$_DFF_PN0_/D}] -format full_clock_expanded

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
