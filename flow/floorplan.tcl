# clock and test cells
# The timing-driven placer and the floorplan repair strip buffers, and the
# clk_res definition sits on u_res_buf.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_clk_rst\.(u_\w+_mux\d?\.u_mux|u_res_buf|u_sen_inv|u_res_phase_inv)$} $name]} {
    $inst setDoNotTouch 1
  }
}

# metal revision tie pairs
# Tie repair gives every load a new tie cell of its own and removes the old
# one, which would break up the pairs, so both cells of each pair are kept.
foreach inst [$block getInsts] {
  if {[string match *.u_metal_rev.* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# area at the scan swap
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad]} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
  if {$twin ne "NULL" && [$twin findMTerm SCE] ne "NULL"} {
    set master $twin
  }
  set area [$block dbuAreaToMicrons [expr {[$master getWidth] * [$master getHeight]}]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core and die
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [$block dbuToMicrons [$site getWidth]]
set row_height [$block dbuToMicrons [$site getHeight]]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)

# Tie cells, the reset and scan enable trees and setup repair add about 6%
# to the cell area by the end of placement, and the target holds there.
set placement_growth 1.065
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect / $row_height) * $row_height}]
set core_x [expr {round($margin / $site_width) * $site_width}]
set core_y [expr {round($margin / $row_height) * $row_height}]
set die_width [expr {ceil(2 * $core_x + $core_width)}]
set die_height [expr {ceil(2 * $core_y + $core_height)}]

puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um, die %.0f x %.0f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
unset ::env(CORE_UTILIZATION)
