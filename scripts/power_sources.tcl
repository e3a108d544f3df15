read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [$block micronsToDbu 8.0]

# supply wires outside the core ring, which end on the pads
proc pad_wires {net} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [$block micronsToDbu 40.0]
  set wires {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
        continue
      }
      if {[$box xMin] < [$core xMin] - $reach || [$box xMax] > [$core xMax] + $reach
          || [$box yMin] < [$core yMin] - $reach || [$box yMax] > [$core yMax] + $reach} {
        lappend wires $box
      }
    }
  }
  return $wires
}

proc point {box x y} {
  set block [ord::get_db_block]
  format {["%s", %.3f, %.3f]} [[$box getTechLayer] getName] [$block dbuToMicrons $x] \
    [$block dbuToMicrons $y]
}

# feed points, 8 um from each wire's pad end
# A north or south pad has its own strap. A west or east pad is reached
# through the pad ring's supply bar, so it is fed on the ring's links that
# land beside it: the one across its own height, or else the nearest above
# and below.
set sources [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net [$block findNet VDD]
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net [$block findNet VSS]
  } else {
    continue
  }
  set pad [$inst getBBox]
  set pad_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
  set pad_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
  set points {}
  if {[$pad yMin] > [$core yMax] || [$pad yMax] < [$core yMin]} {
    set north [expr {[$pad yMin] > [$core yMax]}]
    foreach box [pad_wires $net] {
      if {[$box xMin] < [$pad xMin] || [$box xMax] > [$pad xMax]
          || ($north && [$box yMin] < [$core yMax]) || (!$north && [$box yMax] > [$core yMin])} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$north ? [$box yMax] - $inset : [$box yMin] + $inset}]
      lappend points [point $box $x $y]
    }
  } else {
    set west [expr {[$pad xMax] < [$core xMin]}]
    set across {}
    set below {}
    set above {}
    foreach box [pad_wires $net] {
      if {($west && [$box xMax] > [$core xMin]) || (!$west && [$box xMin] < [$core xMax])} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] > [$pad yMin] && [$box yMin] < [$pad yMax]} {
        lappend across [list $y $box]
      } elseif {$y < $pad_y} {
        lappend below [list $y $box]
      } else {
        lappend above [list $y $box]
      }
    }
    if {[llength $across] > 0} {
      set chosen [lrange [lsort -real -index 0 $across] 0 0]
    } else {
      set chosen [concat [lrange [lsort -real -decreasing -index 0 $below] 0 0] \
        [lrange [lsort -real -index 0 $above] 0 0]]
    }
    foreach entry $chosen {
      lassign $entry y box
      set x [expr {$west ? [$box xMin] + $inset : [$box xMax] - $inset}]
      lappend points [point $box $x $y]
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 941 "no supply wire reaches [$inst getName]"
  }
  dict lappend sources [$net getName] {*}$points
}

puts "\[power\]"
foreach name {VDD VSS} {
  puts "sources.$name = \["
  foreach {first second} [dict get $sources $name] {
    puts "  [join [lsearch -all -inline -not [list $first $second] {}] {, }],"
  }
  puts "\]"
}
