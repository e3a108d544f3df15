# SRAM clock branches
# The SRAM pins of a group get a tree of their own from the group's
# multiplexer. The four register trees then get the same buffers in front of
# them until every SRAM leads the registers of its wrapper by about 0.9 ns at
# the slow corner, and a branch that leads by more gets buffers of its own. The SRAMs give read data 6.4 to 6.9 ns after
# their clock and need up to 1.05 ns of hold on their inputs, so the early
# clock buys read margin and covers input hold without delay cells.
set block [ord::get_db_block]
set db [ord::get_db]
set sram_lead 0.9
set tolerance 0.05

proc clock_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

set sram_nets {}
set sram_groups [dict create]
set kept_buffers {}
foreach net [$block getNets] {
  if {![regexp {^(.*)\.sram_clk$} [$net getName] -> group]} {
    continue
  }
  set mux [$block findInst $group.u_mux]
  set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $group.sram_clk_root]
  $root setLocation {*}[$mux getLocation]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect [[$mux findITerm X] getNet]
  [$root findITerm X] connect $net
  lappend kept_buffers $root
  lappend sram_nets [$net getName]
  foreach iterm [$net getITerms] {
    dict set sram_groups [regsub {\.u_macro$} [[$iterm getInst] getName] ""] $group
  }
}
global_connect
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $sram_nets

# wrapper registers
set wrappers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set wrappers [regsub {\.u_macro$} [$inst getName] ""] {}
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  set wrapper [join [lrange [split [$inst getName] .] 0 1] .]
  if {[dict exists $wrappers $wrapper]} {
    dict lappend wrappers $wrapper [$inst getName]/CLK
  }
}

proc sram_leads {wrappers} {
  set leads {}
  dict for {wrapper pins} $wrappers {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [clock_arrival $pin]}]
    }
    lappend leads $wrapper [expr {$sum / [llength $pins] - [clock_arrival $wrapper.u_macro/A_CLK]}]
  }
  return $leads
}

proc least_lead {wrappers {group ""}} {
  set leads {}
  dict for {wrapper lead} [sram_leads $wrappers] {
    if {$group eq "" || [dict get $::sram_groups $wrapper] eq $group} {
      lappend leads $lead
    }
  }
  tcl::mathfunc::min {*}$leads
}

# one buffer between a driver's net and some of its loads, beside the driver
# or the instance given
proc insert_delay {driver_net loads name {master sg13g2_buf_2} {near ""}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  if {$near eq ""} {
    set near [$driver_net getFirstDriverInst]
  }
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  return $buffer
}

# equal delay in front of the register trees
set muxes {}
foreach inst [$block getInsts] {
  if {[regexp {u_core_mux\d\.u_mux$} [$inst getName]]} {
    lappend muxes $inst
  }
}
set ::sram_groups $sram_groups
set step 0
estimate_parasitics -placement
while {[least_lead $wrappers] < $sram_lead - $tolerance && $step < 10} {
  incr step
  foreach mux $muxes {
    set group [regsub {\.u_mux$} [$mux getName] ""]
    set root_net [[$mux findITerm X] getNet]
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "$group.sram_clk_root"} {
        lappend loads $iterm
      }
    }
    lappend kept_buffers [insert_delay $root_net $loads $group.tree_delay$step]
  }
  global_connect
  estimate_parasitics -placement
}

# early branches held back
foreach group [lsort -unique [dict values $sram_groups]] {
  set root [[$block findInst $group.sram_clk_root] findITerm A]
  set count 0
  while {[least_lead $wrappers $group] > $sram_lead + $tolerance && $count < 10} {
    incr count
    lappend kept_buffers [insert_delay [$root getNet] [list $root] $group.sram_delay$count]
    global_connect
    estimate_parasitics -placement
  }
}

foreach buffer $kept_buffers {
  $buffer setDoNotTouch 1
}
puts "sram clocks: $step buffers in front of each register tree"
foreach {wrapper lead} [sram_leads $wrappers] {
  puts [format "sram clock %s: %.3f ns ahead of its registers" $wrapper $lead]
}
