set block [ord::get_db_block]
set spare_radius 180.0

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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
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

# sites by a greedy cover of the logic cells
# The radius leaves 20 um of the 200 um rule for the island's own extent and
# for legalization.
set work_dir [file join $::env(RESULTS_DIR) spares]
file mkdir $work_dir
set layout_file [file join $work_dir layout.json]
set sites_file [file join $work_dir sites.txt]
set out [open $layout_file w]
puts $out "{\"core\": \[[join $core ,]\], \"halo\": 5.0,"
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
set number 0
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
}
close $sites
puts "spares: $number islands of [expr {[llength $island] / 4}] cells and [llength $ties] tie cells"

# revision tie pairs side by side
# The pair's unused cell has no load, so global placement leaves it anywhere.
foreach inst [$block getInsts] {
  if {![regexp {^(.*u_metal_rev\.g_bit\\\[\d\\\])\.u_low$} [$inst getName] -> bit]} {
    continue
  }
  set low $inst
  set high [$block findInst $bit.u_high]
  if {[[$low findITerm L_LO] getNet] ne "NULL"} {
    lassign [list $low $high] used unused
  } else {
    lassign [list $high $low] used unused
  }
  lassign [$used getLocation] x y
  $unused setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  $unused setPlacementStatus PLACED
  puts "revision pair $bit: [$used getName] in use"
}

global_connect
