# test-mode clock balance
# In test mode one scan clock drives a core root and the sensor, result or
# SPI roots of its group, whose trees are up to 1.7 ns shorter, since in
# functional use they are unrelated or come after the divider. Their test
# inputs (A1) get delay of their own until each tree lands within 50 ps of
# its core root at the slow corner. Functional clocks do not pass there.
set block [ord::get_db_block]
set_case_analysis 1 [get_ports test_mode]
foreach k {0 1 2 3} {
  create_clock -name test_probe$k -period 40 [get_ports scan_clk$k]
}
set_propagated_clock [all_clocks]

# registers below a clock root, through the tree's cells
proc root_registers {net} {
  set registers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm GCLK] eq "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$inst getName]/CLK
      } elseif {[regexp {^sg13g2_(buf|inv|mux2|slgcp)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# roots by scan clock
set core_roots [dict create]
set side_roots {}
foreach inst [$block getInsts] {
  if {![regexp {u_clk_rst\.(u_\w+_mux\d?)\.u_mux$} [$inst getName] -> mux]} {
    continue
  }
  set scan_net [[$inst findITerm A1] getNet]
  set registers [root_registers [[$inst findITerm X] getNet]]
  if {[string match u_core_mux* $mux]} {
    dict set core_roots [$scan_net getName] $registers
  } else {
    lappend side_roots [list $inst $registers]
  }
}

estimate_parasitics -placement
foreach root $side_roots {
  lassign $root mux registers
  set test_input [$mux findITerm A1]
  # the result clock's phase and pad multiplexers take a tree net, not a scan clock
  if {![dict exists $core_roots [[$test_input getNet] getName]]} {
    continue
  }
  set target [mean_arrival [dict get $core_roots [[$test_input getNet] getName]]]
  set count 0
  while {[set short [expr {$target - [mean_arrival $registers]}]] > 0.05 && $count < 30} {
    incr count
    set master [expr {$short > 0.75 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    $mux setDoNotTouch 0
    set cell [insert_delay [$test_input getNet] [list $test_input] \
      [regsub {\.u_mux$} [$mux getName] ""].test_delay$count $master $mux]
    $mux setDoNotTouch 1
    $cell setDoNotTouch 1
    global_connect
    estimate_parasitics -placement
  }
  puts [format "test clock %s: %d cells, %.3f ns from its core root" [$mux getName] $count \
    [expr {[mean_arrival $registers] - $target}]]
}

foreach k {0 1 2 3} {
  delete_clock [get_clocks test_probe$k]
}
set_case_analysis 0 [get_ports test_mode]
