source [file join [file dirname [info script]] clock_groups.tcl]

set block [ord::get_db_block]
set chain_count 8

proc core_net {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[$pad isPad]} {
      return [[$pad findITerm p2c] getNet]
    }
  }
  utl::error FLW 941 "no pad on $port"
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set block [ord::get_db_block]
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

# A register whose only load is another register's D may be the first stage
# of a synchronizer. No chain ends on one: the last register of a chain that
# is not is moved to its end.
proc first_stage {inst} {
  set loads [lmap iterm [[output_net $inst] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  expr {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] eq [[[[lindex $loads 0] getInst] getMaster] findMTerm D]
        && [[[lindex $loads 0] getInst] findITerm SCD] ne "NULL"}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers by clock group
set groups [dict create 0 {} 1 {} 2 {} 3 {}]
set lost {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set group [scan_clock_group $inst]
  if {$group < 0} {
    lappend lost [$inst getName]
  } else {
    dict lappend groups $group [concat $inst [centre $inst]]
  }
}
if {[llength $lost] > 0} {
  utl::error FLW 942 "[llength $lost] registers without a clock root, such as [lrange $lost 0 4]"
}

# bands by location
# Each group is cut into eight bands of near equal count from south to
# north, and band k joins chain k. A band's spare register goes to the
# chain that is shortest so far, so chains end within four of each other.
set lengths [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  dict set lengths $k 0
}
foreach group {3 2 1 0} {
  set members [lsort -integer -index 2 [dict get $groups $group]]
  set count [llength $members]
  set base [expr {$count / $chain_count}]
  set spare [expr {$count % $chain_count}]
  set by_length [lsort -integer -stride 2 -index 1 $lengths]
  set longer [lmap {k length} [lrange $by_length 0 [expr {2 * $spare - 1}]] {set k}]
  set start 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set size [expr {$base + ($k in $longer ? 1 : 0)}]
    set band [lrange $members $start [expr {$start + $size - 1}]]
    incr start $size
    dict set segments $group $k [lsort -integer -index 1 $band]
    dict incr lengths $k $size
  }
}

# order and stitch
# From the scan-in pad a chain runs its group 3 band west to east or back,
# whichever end is nearer, then group 2, 1 and 0 the same way, so that it
# crosses groups only from a later one to an earlier one.
for {set k 0} {$k < $chain_count} {incr k} {
  set scan_in [core_net "sen_d0\[$k\]"]
  set position [lindex [centre [$scan_in getFirstDriverInst]] 0]
  set chain {}
  foreach group {3 2 1 0} {
    set band [dict get $segments $group $k]
    if {[llength $band] == 0} {
      continue
    }
    if {abs($position - [lindex $band 0 1]) > abs($position - [lindex $band end 1])} {
      set band [lreverse $band]
    }
    lappend chain {*}[lmap member $band {lindex $member 0}]
    set position [lindex $band end 1]
  }

  set last [expr {[llength $chain] - 1}]
  for {set end $last} {$end >= 0 && [first_stage [lindex $chain $end]]} {incr end -1} {}
  if {$end < 0} {
    utl::error FLW 943 "chain $k holds only synchronizer stages"
  }
  if {$end < $last} {
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
  }

  set net $scan_in
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  set scan_out NULL
  foreach inst [$block getInsts] {
    if {[string match "*u_scan_out_mux$k" [$inst getName]]} {
      set scan_out [$inst findITerm A1]
    }
  }
  if {$scan_out eq "NULL"} {
    utl::error FLW 944 "no scan-out mux for chain $k"
  }
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set counts [lmap group {3 2 1 0} {llength [dict get $segments $group $k]}]
  puts "scan chain $k: [llength $chain] registers, groups 3 2 1 0: $counts"
}

# supplies of the cells that placement added
global_connect
