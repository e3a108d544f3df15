set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/pinout.tcl
source $project/flow/clock_groups.tcl
source $project/scripts/pad_points.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# the placed layout unless another is named
if {[info exists ::env(LAYOUT_DEF)]} {
  read_def $::env(LAYOUT_DEF)
} else {
  read_def $::env(PLACE_DIR)/ocala_fpr.def
}

set block [ord::get_db_block]
set failures 0
set opened 0

# items of this check on the pending list, as floorplan-check/ITEM
set open_items [dict create]
set pending_path $project/signoff/pending
if {[file readable $pending_path]} {
  set channel [open $pending_path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^floorplan-check/(\S+)\s+(.*)$} $line -> item reason]} {
      dict set open_items $item $reason
    }
  }
  close $channel
}

# A listed item that fails is open, and one that passes fails, so that the
# list is kept up to date.
proc report {name ok detail} {
  upvar #0 failures failures opened opened open_items open_items
  set listed [dict exists $open_items $name]
  if {$ok && !$listed} {
    puts "pass  $name: $detail"
  } elseif {$ok} {
    puts "FAIL  $name: $detail, but the pending list holds it as open"
    incr failures
  } elseif {$listed} {
    puts "OPEN  $name: $detail, pending: [dict get $open_items $name]"
    incr opened
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um {value} {
  [ord::get_db_block] dbuToMicrons $value
}

# utilization and aspect
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isCore] && ![$master isFiller])} {
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "note  utilization without the spare islands: %.2f%% (%.0f um2 of spares)" \
  [expr {100.0 * ($used - $spare_area) / $core_area}] $spare_area]
# The outline is release 1.0's, which was sized for 53% after placement, so a
# release with fewer cells fills less of it and one with more may not exceed
# 54%. The clock tree and later repair add to it, so a later layout only
# reports its figure.
if {![info exists ::env(LAYOUT_STAGE)] || $::env(LAYOUT_STAGE) eq "place"} {
  report utilization [expr {$utilization <= 54.0}] [format "%.2f%% (at most 53 +1 in the outline of 1.0)" $utilization]
} else {
  puts [format "note  utilization: %.2f%% after %s, judged on the placed layout" $utilization $::env(LAYOUT_STAGE)]
}
set aspect [expr {double([$core dy]) / [$core dx]}]
report aspect [expr {$aspect >= 1.0 && $aspect <= 1.3}] [format "%.3f (1.0 to 1.3)" $aspect]
lassign [split $::env(CORE_AREA)] core_x1 core_y1 core_x2 core_y2
set setting_aspect [expr {($core_y2 - $core_y1) / ($core_x2 - $core_x1)}]
report settings [expr {$setting_aspect >= 1.0 && $setting_aspect <= 1.3}] \
  [format "core area %s, aspect %.3f" $::env(CORE_AREA) $setting_aspect]

# macro orientations
set plan [dict create \
  ring_a0 R0 ring_a1 R0 ring_a2 MX ring_a3 MX state_a_lo R0 state_a_hi R0 \
  ring_b0 MX ring_b1 MX ring_b2 R0 ring_b3 R0 state_b_lo MX state_b_hi MX]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(\w+)\.u_macro$} [$inst getName] -> wrapper]} {
    dict set macros $wrapper $inst
  }
}
set wrong {}
dict for {wrapper orientation} $plan {
  if {![dict exists $macros $wrapper]
      || [[dict get $macros $wrapper] getOrient] ne $orientation} {
    lappend wrong $wrapper
  }
}
report orientations [expr {[llength $wrong] == 0}] \
  "[expr {12 - [llength $wrong]}] of 12 as planned [join $wrong]"

# keep-outs
set halo [$block micronsToDbu 5.0]
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    lappend hard [$blockage getBBox]
  }
}
set bare {}
dict for {wrapper inst} $macros {
  set box [$inst getBBox]
  set covered 0
  foreach keepout $hard {
    if {[$keepout xMin] <= [$box xMin] - $halo && [$keepout yMin] <= [$box yMin] - $halo
        && [$keepout xMax] >= [$box xMax] + $halo && [$keepout yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend bare $wrapper
  }
}
report keep-outs [expr {[llength $bare] == 0 && $soft >= 2}] \
  "[expr {[dict size $macros] - [llength $bare]}] macros with a 5 um keep-out, $soft soft corridor blockages [join $bare]"

# slice fences and the register file region
set intruders 0
set fence_count 0
foreach region [$block getRegions] {
  set exclusive [expr {[$region getRegionType] eq "EXCLUSIVE"}]
  incr fence_count $exclusive
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  foreach inst [$block getInsts] {
    # fill cells of a routed layout stand in every gap, fences too
    if {![[$inst getMaster] isCore] || [[$inst getMaster] isFiller]} {
      continue
    }
    lassign [$inst getLocation] x y
    set inside [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
    set member [expr {[$inst getGroup] eq $group}]
    if {($member && !$inside) || ($exclusive && $inside && !$member)} {
      incr intruders
    }
  }
}
report fences [expr {$fence_count == 8 && $intruders == 0}] \
  "$fence_count slice fences, $intruders cells on the wrong side of a region"

# pads by side
set sides [dict create west {} east {} north {} south {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set box [$inst getBBox]
  set side [pad_side $inst]
  set along [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
  set entry ""
  dict for {kind kind_master} $supply_pad_masters {
    if {$master eq $kind_master} {
      set entry $kind
    }
  }
  if {$entry eq ""} {
    set entry [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
  }
  dict lappend sides $side [list $along $entry [$inst getName] $box]
}
foreach side {west east north south} {
  set placed [lsort -integer -index 0 [dict get $sides $side]]
  set order [lmap pad $placed {lindex $pad 1}]
  set expected [list {*}[dict get $pinout $side]]
  set abutting 0
  for {set i 1} {$i < [llength $placed]} {incr i} {
    set before [lindex $placed $i-1 3]
    set after [lindex $placed $i 3]
    set gap [expr {$side in {west east} ? [$after yMin] - [$before yMax] : [$after xMin] - [$before xMax]}]
    if {$gap < [$block micronsToDbu 1.0]} {
      incr abutting
    }
  }
  report "pads $side" [expr {$order eq $expected && $abutting == 0}] \
    "[llength $order] pads [expr {$order eq $expected ? "in pinout order" : "out of order: $order"}], $abutting without a filler between"
}

# pad ring against the pinout document
proc pad_text {row} {
  if {[llength $row] != 8} {
    return [expr {$row eq {} ? "none" : "\[[join $row {, }]\]"}]
  }
  lassign $row number instance signal direction cell side x y
  return "$number $instance $signal $direction $cell $side ($x, $y)"
}

if {[info exists ::env(PINOUT_DOC)]} {
  set pinout_doc $::env(PINOUT_DOC)
} else {
  set pinout_doc $project/doc/pinout.rst
}
set listed {}
set faults {}
if {[catch {open $pinout_doc} channel]} {
  lappend faults "cannot read $pinout_doc"
} else {
  set in_table 0
  set line_number 0
  foreach line [split [read $channel] \n] {
    incr line_number
    if {!$in_table} {
      set in_table [string match ".. list-table::*" $line]
    } elseif {[regexp {^   \* - (.*)$} $line -> value]} {
      lappend listed [list [string trim $value]]
    } elseif {[regexp {^     - (.*)$} $line -> value] && [llength $listed] > 0} {
      set row [lindex $listed end]
      lappend row [string trim $value]
      lset listed end $row
    } elseif {[string trim $line] eq "" || ([llength $listed] == 0 && [string match " *" $line])} {
      continue
    } elseif {![string match " *" $line]} {
      break
    } else {
      lappend faults "line $line_number of $pinout_doc not understood: $line"
    }
  }
  close $channel
  if {[lindex $listed 0] ne {pad instance signal dir cell side x y}} {
    lappend faults "no pad table in $pinout_doc"
  }
  set listed [lrange $listed 1 end]
}
if {[catch {ring_pads} pads]} {
  lappend faults $pads
  set pads {}
}
if {[llength $faults] == 0} {
  for {set i 0} {$i < max([llength $pads], [llength $listed])} {incr i} {
    set number [expr {$i + 1}]
    set row [lindex $listed $i]
    if {$i < [llength $pads]} {
      set pad [lindex $pads $i]
      set layout [list $number {*}[lmap key {instance signal direction cell side} {dict get $pad $key}] \
        [format %.3f [dict get $pad x]] [format %.3f [dict get $pad y]]]
    } else {
      set layout {}
    }
    set same [expr {[llength $row] == 8 && [llength $layout] == 8
      && [lrange $row 0 5] eq [lrange $layout 0 5]}]
    foreach index {6 7} {
      if {$same && !([string is double -strict [lindex $row $index]]
          && abs([lindex $row $index] - [lindex $layout $index]) <= 0.01)} {
        set same 0
      }
    }
    if {!$same} {
      lappend faults "pad $number: pinout [pad_text $row], layout [pad_text $layout]"
    }
  }
}
report pinout [expr {[llength $faults] == 0}] "[llength $pads] pads in ring order,\
  [expr {[llength $faults] == 0 ? "as" : "not as"}] in [string map [list $project/ ""] $pinout_doc]"
foreach fault $faults {
  puts "      $fault"
}

# IR feed points against the sign-off configuration
# The configuration is read by Python's TOML reader, so that any valid
# spelling of the table is understood.
if {[info exists ::env(SIGNOFF_CONFIG)]} {
  set config $::env(SIGNOFF_CONFIG)
} else {
  set config $project/signoff/ocala_fpr.toml
}
set reader {
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    sources = tomllib.load(file)["power"]["sources"]
for net, points in sources.items():
    for layer, x, y in points:
        print(net, layer, float(x), float(y))
}
set faults {}
set configured {}
if {[catch {exec python3 -c $reader $config} text]} {
  lappend faults "cannot read the power sources of $config: [lindex [split $text \n] end]"
} else {
  foreach line [split [string trim $text] \n] {
    lappend configured $line
  }
}
if {[catch {feed_points} found]} {
  lappend faults $found
  set found {}
} elseif {[llength $found] == 0} {
  lappend faults "no supply pad in the layout"
}
if {[llength $faults] == 0} {
  set moved {}
  foreach point $found {
    lassign $point pad net layer x y
    set match -1
    for {set i 0} {$i < [llength $configured] && $match < 0} {incr i} {
      lassign [lindex $configured $i] config_net config_layer config_x config_y
      if {$config_net eq $net && $config_layer eq $layer
          && abs($config_x - $x) < 0.0005 && abs($config_y - $y) < 0.0005} {
        set match $i
      }
    }
    if {$match >= 0} {
      set configured [lreplace $configured $match $match]
    } else {
      lappend moved $point
    }
  }
  # A point that moved is named beside the nearest unmatched one of its net.
  foreach point $moved {
    lassign $point pad net layer x y
    set nearest -1
    for {set i 0} {$i < [llength $configured]} {incr i} {
      lassign [lindex $configured $i] config_net config_layer config_x config_y
      set distance [expr {hypot($config_x - $x, $config_y - $y)}]
      if {$config_net eq $net && ($nearest < 0 || $distance < $nearest_distance)} {
        set nearest $i
        set nearest_distance $distance
      }
    }
    set where [format "%s (%.3f, %.3f)" $layer $x $y]
    if {$nearest < 0} {
      lappend faults "$net $pad: found $where, missing from the configuration"
    } else {
      lassign [lindex $configured $nearest] config_net config_layer config_x config_y
      lappend faults [format "%s %s: configured %s (%.3f, %.3f), found %s" \
        $net $pad $config_layer $config_x $config_y $where]
      set configured [lreplace $configured $nearest $nearest]
    }
  }
  foreach point $configured {
    lassign $point config_net config_layer config_x config_y
    lappend faults [format "%s: configured %s (%.3f, %.3f) is at no supply pad" \
      $config_net $config_layer $config_x $config_y]
  }
}
report "feed points" [expr {[llength $faults] == 0}] "[llength $found] found on the supply pads,\
  [expr {[llength $faults] == 0 ? "as" : "not as"}] in [string map [list $project/ ""] $config]"
foreach fault $faults {
  puts "      $fault"
}

# routing layers
# Signals keep below TopMetal1, which with TopMetal2 carries the grid alone.
set signal_layers "$::env(MIN_ROUTING_LAYER)..$::env(MAX_ROUTING_LAYER)"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer TopMetal2] getRoutingLevel]
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > 0} {
        dict set supply_layers [$layer getName] [$layer getRoutingLevel]
      }
    }
  }
}
set highest [lindex [lsort -stride 2 -index 1 -integer $supply_layers] end-1]
report "routing layers" [expr {$signal_layers eq "Metal2..Metal5"
    && [dict get $supply_layers $highest] <= $top_level}] \
  "signals on $signal_layers, supplies up to $highest"

# scan chains
# Repair may have put buffers or inverter pairs into a chain, so a chain is
# followed through single-input cells to the next scan input.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "A1" && [string match "*u_scan_out_mux*" [$inst getName]])} {
        lappend found $iterm
      } elseif {[$inst findITerm A] eq $iterm && [llength [$inst getITerms]] <= 4} {
        foreach output {X Y} {
          set out [$inst findITerm $output]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc pad_net {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
}

# spare flops stay out of the chains until a metal fix uses them
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
puts "note  spare flops outside the chains: $spare_flops"
set lengths {}
set chain_faults {}
for {set k 0} {$k < 8} {incr k} {
  set net [pad_net "sen_d0\[$k\]"]
  set length 0
  set group 3
  set last NULL
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $k forks or breaks after $length registers"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[[[lindex $next 0] getMTerm] getName] eq "A1"} {
      if {![string match "*u_scan_out_mux$k" [$inst getName]]} {
        lappend chain_faults "chain $k ends on [$inst getName]"
      }
      break
    }
    incr length
    set inst_group [scan_clock_group $inst]
    if {$inst_group > $group || $inst_group < 0} {
      lappend chain_faults "chain $k steps from group $group to $inst_group"
    }
    set group $inst_group
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
  if {$last ne "NULL"} {
    set functional {}
    foreach iterm [[[$last findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD A1}} {
        lappend functional $iterm
      }
    }
    if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D"} {
      lappend chain_faults "chain $k ends on a synchronizer stage [$last getName]"
    }
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set total [tcl::mathop::+ {*}$lengths]
report "scan chains" [expr {[llength $chain_faults] == 0 && $spread <= 10 && $total == $scan_flops}] \
  "lengths $lengths, spread $spread (10 at most), $total of $scan_flops scan registers [join $chain_faults {; }]"

# metal revision pairs side by side, one cell of each driving its bit
set pair_faults {}
set pairs 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*u_metal_rev\.g_bit\\\[\d\\\])\.u_low$} [$inst getName] -> bit]} {
    continue
  }
  incr pairs
  set high [$block findInst $bit.u_high]
  if {$high eq "NULL"} {
    lappend pair_faults "$bit has no high cell"
    continue
  }
  set drivers 0
  foreach iterm [list [$inst findITerm L_LO] [$high findITerm L_HI]] {
    if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      incr drivers
    }
  }
  set box_low [$inst getBBox]
  set box_high [$high getBBox]
  set distance [um [expr {abs([$box_high xCenter] - [$box_low xCenter]) + abs([$box_high yCenter] - [$box_low yCenter])}]]
  if {$drivers != 1 || $distance > 10.0} {
    lappend pair_faults "$bit: $drivers cells in use, $distance um apart"
  }
}
report "revision pairs" [expr {$pairs == 4 && [llength $pair_faults] == 0}] \
  "$pairs pairs (4), each within 10 um with one cell in use [join $pair_faults {; }]"

# unused spare flops on their ties
set spare_faults {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} {
    continue
  }
  foreach pin {D SCD SCE RESET_B CLK} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_?_net [$net getName]]} {
      lappend spare_faults "[$inst getName]/$pin"
    }
  }
}
report "spare flops" [expr {$spare_flops > 0 && [llength $spare_faults] == 0}] \
  "$spare_flops spare flops with every input on a tie cell [join [lrange $spare_faults 0 4] {, }]"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
if {$opened > 0} {
  puts "floorplan check: passed but $opened open on the pending list"
} else {
  puts "floorplan check: passed"
}
