set block [ord::get_db_block]
set spare_radius 170.0

# island contents: row, role, cell, tie cell for its inputs
# Each tie cell drives at most eight inputs, the kit's fanout limit.
set island {
  0 flop_a sg13g2_sdfrbpq_1 tie_a
  0 buf8   sg13g2_buf_8     tie_a
  1 flop_b sg13g2_sdfrbpq_1 tie_b
  1 mux2   sg13g2_mux2_1    tie_b
  1 inv_a  sg13g2_inv_1     tie_a
  2 xor2   sg13g2_xor2_1    tie_d
  2 a22oi  sg13g2_a22oi_1   tie_c
  2 nand2  sg13g2_nand2_1   tie_c
  2 nor2   sg13g2_nor2_1    tie_c
  2 inv_b  sg13g2_inv_2     tie_a
}
set ties {tie_a tie_b tie_c tie_d}

proc microns {value} {
  [ord::get_db_block] dbuToMicrons $value
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# logic cells and SRAMs after global placement
set cells {}
set macros {}
set keepouts {}
set islands [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> island_number]} {
    set box [$inst getBBox]
    dict lappend islands [scan $island_number %d] [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  } elseif {[$master isBlock]} {
    set box [box_microns [$inst getBBox]]
    lappend macros $box
    lassign $box x1 y1 x2 y2
    lappend keepouts [list [expr {$x1 - 25}] [expr {$y1 - 25}] [expr {$x2 + 25}] [expr {$y2 + 25}]]
  } elseif {[$master isCore] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend cells [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set core [box_microns [$block getCoreArea]]

# the register file's guide region, which its own cells fill: an island
# sited in it joins its group, or legalization pushes the island out of it
set guides {}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "INCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend guides [list [box_microns $box] [lindex [$region getGroups] 0]]
    }
  }
}

# sites by a greedy cover of the logic cells
# The radius leaves 30 um of the 200 um rule for the island's own extent and
# for legalization.
# A second pass after the clock tree sees the islands where legalization
# left them, and adds islands only for the cells that they miss by the rule
# less 10 um, kept for the later repairs.
set work_dir [file join $::env(RESULTS_DIR) spares]
file mkdir $work_dir
set pass [expr {[dict size $islands] == 0 ? "first" : "second"}]
set layout_file [file join $work_dir layout_$pass.json]
set sites_file [file join $work_dir sites_$pass.txt]
set out [open $layout_file w]
puts $out "{\"core\": \[[join $core ,]\], \"halo\": 5.0, \"limit\": 190.0,"
puts $out " \"islands\": \[[join [lmap members [dict values $islands] {string cat \[ [join [lmap m $members {string cat \[ [join $m ,] \]}] ,] \]}] ,]\],"
puts $out " \"macros\": \[[join [lmap box $macros {string cat \[ [join $box ,] \]}] ,]\],"
puts $out " \"keepouts\": \[[join [lmap box $keepouts {string cat \[ [join $box ,] \]}] ,]\],"
puts $out " \"cells\": \[[join [lmap cell $cells {string cat \[ [join $cell ,] \]}] ,]\]}"
close $out
set script [file join [file dirname [info script]] .. scripts spare_sites.py]
puts [exec python3 $script --layout $layout_file --radius $spare_radius --out $sites_file]

proc place_spare {inst rows row site_y row_height} {
  set block [ord::get_db_block]
  set y [expr {$site_y + ($row - 1.5) * $row_height}]
  $inst setLocation [$block micronsToDbu [dict get $rows $row]] [$block micronsToDbu $y]
  $inst setPlacementStatus PLACED
}

# islands at each site
set site_height [[lindex [$block getRows] 0] getSite]
set row_height [microns [$site_height getHeight]]
set number [tcl::mathfunc::max 0 {*}[dict keys $islands]]
set first_new [expr {$number + 1}]
set sites [open $sites_file]
while {[gets $sites line] >= 0} {
  lassign $line site_x site_y
  incr number
  set prefix [format spare_%02d $number]

  foreach tie $ties {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${prefix}_$tie]
    set net [odb::dbNet_create $block ${prefix}_${tie}_net]
    [$inst findITerm L_LO] connect $net
    $inst setDoNotTouch 1
  }

  # three rows of about 23 um, centred on the site
  set rows [dict create 0 [expr {$site_x - 11.5}] 1 [expr {$site_x - 11.5}] 2 [expr {$site_x - 11.5}]]
  foreach {row role cell tie} $island {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [$block findNet ${prefix}_${tie}_net]
      }
    }
    # flops stay free, since the tree builder stops on a dont_touch register
    if {![string match flop_* $role]} {
      $inst setDoNotTouch 1
    }
    place_spare $inst $rows $row $site_y $row_height
    dict set rows $row [expr {[dict get $rows $row] + [microns [$master getWidth]]}]
  }
  foreach tie $ties {
    set inst [$block findInst ${prefix}_$tie]
    place_spare $inst $rows 2 $site_y $row_height
    dict set rows 2 [expr {[dict get $rows 2] + [microns [[$inst getMaster] getWidth]]}]
  }
  foreach guide $guides {
    lassign $guide box group
    lassign $box x1 y1 x2 y2
    if {$site_x >= $x1 && $site_x <= $x2 && $site_y >= $y1 && $site_y <= $y2} {
      foreach inst [$block getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} {
          $group addInst $inst
        }
      }
      puts "spares: $prefix joins [$group getName]"
    }
  }
}
close $sites
puts "spares, $pass pass: [expr {$number - $first_new + 1}] new islands, $number in all, of [expr {[llength $island] / 4}] cells and [llength $ties] tie cells"

global_connect
