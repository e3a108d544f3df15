source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set eco_nets {}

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

# driver of a net, with the buffers, inverters and delay cells of its tree
# passed through
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tree_root {net} {
  set inversions 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list NULL $net $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return [list $inst $net $inversions]
    }
    if {[string match sg13g2_inv* $master]} {
      incr inversions
    }
    set net [pin_net $inst A]
  }
}

# scan_en branch for a moved pin: the cell's own if it has a free load,
# else the nearest branch of the same polarity with fewer than 8 loads, to
# keep the fanout limit
proc scan_en_branch {cell own pad} {
  if {[load_count $own] < 8} {
    return $own
  }
  set box [$cell getBBox]
  set best NULL
  foreach net [[ord::get_db_block] getNets] {
    if {[load_count $net] >= 8 || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [tree_root $net] root source inversions
    if {$source ne $pad || $inversions % 2 != 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no scan_en branch with a free load near [$cell getName]"
  }
  return $best
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc pad_input {name} {
  set pad [find_inst $name]
  return [pin_net $pad p2c]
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

# test enable of every clock gate on scan_en alone
# Each cell that forms scan_en | test_mode for the gates' test pins takes
# scan_en on both inputs, so it drives its tree as before.
set scan_en_pad [pad_input u_pad_scan_en]
set test_mode_pad [pad_input u_pad_test_mode]
set gate_count 0
set enable_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_count
  set root [lindex [tree_root [pin_net $inst SCE]] 0]
  if {$root eq "NULL"} {
    error "eco: test pin of [$inst getName] has no driver"
  }
  dict incr enable_cells [$root getName]
}
set rewired 0
dict for {name gates} $enable_cells {
  set cell [find_inst $name]
  set master [[$cell getMaster] getName]
  if {![string match sg13g2_or2_* $master]} {
    error "eco: test enable cell $name is $master, not an OR2"
  }
  set scan_en_pin ""
  set test_mode_pin ""
  foreach pin {A B} {
    set source [lindex [tree_root [pin_net $cell $pin]] 1]
    if {$source eq $scan_en_pad} {
      set scan_en_pin $pin
    } elseif {$source eq $test_mode_pad} {
      set test_mode_pin $pin
    }
  }
  if {$scan_en_pin eq "" || $test_mode_pin eq ""} {
    error "eco: $name does not combine scan_en and test_mode"
  }
  set scan_en_net [scan_en_branch $cell [pin_net $cell $scan_en_pin] $scan_en_pad]
  set test_mode_net [pin_net $cell $test_mode_pin]
  [$cell findITerm $test_mode_pin] disconnect
  [$cell findITerm $test_mode_pin] connect $scan_en_net
  if {[load_count $scan_en_net] > 8} {
    error "eco: [$scan_en_net getName] drives [load_count $scan_en_net] loads"
  }
  lappend eco_nets $scan_en_net $test_mode_net
  incr rewired $gates
  puts "eco: $name ($master) pin $test_mode_pin from [$test_mode_net getName] to [$scan_en_net getName], $gates gates"
}
if {$rewired != $gate_count} {
  error "eco: $rewired of $gate_count clock gates rewired"
}
puts "eco: test enable of $gate_count clock gates on scan_en through [dict size $enable_cells] cells"

# changed nets routed again, and nothing else
set touched [lsort -unique $eco_nets]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets routed again: [lmap net $touched {$net getName}]"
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

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
