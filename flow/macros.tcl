set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [$block dbuToMicrons [$core yMin]]
set core_top [$block dbuToMicrons [$core yMax]]
set centre_x [$block dbuToMicrons [expr {([$core xMin] + [$core xMax]) / 2}]]
set site_width 0.48

# SRAMs by wrapper
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(\w+)\.u_macro$} [$inst getName] -> wrapper]} {
    dict set srams $wrapper $inst
  }
}
if {[dict size $srams] != 12} {
  utl::error FLW 921 "expected 12 SRAMs, found [dict size $srams]"
}

# strip plan
# Each group fills its half from the core edge inwards: the outer ring strip
# with its pins toward the slice channel, the channel, the middle ring strip
# with its pins up into the channel, and the state strip back to back with
# it, pins toward the spine. All pins lie on the macros' bottom edge, so R0
# faces them down and MX faces them up.
set corridor 100.0
set channel 150.0
set back_to_back 10.0
set ring_height [$block dbuToMicrons [[[dict get $srams ring_a0] getMaster] getHeight]]
set state_height [$block dbuToMicrons [[[dict get $srams state_a_lo] getMaster] getHeight]]

set outer_a [expr {$core_top - $ring_height}]
set middle_a [expr {$outer_a - $channel - $ring_height}]
set inner_a [expr {$middle_a - $back_to_back - $state_height}]
set outer_b $core_bottom
set middle_b [expr {$outer_b + $ring_height + $channel}]
set inner_b [expr {$middle_b + $ring_height + $back_to_back}]

set strips [list \
  ring_a0 ring_a1 $outer_a R0 \
  ring_a2 ring_a3 $middle_a MX \
  state_a_lo state_a_hi $inner_a R0 \
  ring_b0 ring_b1 $outer_b MX \
  ring_b2 ring_b3 $middle_b R0 \
  state_b_lo state_b_hi $inner_b MX]

# macro x positions of a strip, parted by the corridor around centre
proc strip_x {centre corridor width} {
  set site_width 0.48
  list [expr {floor(($centre - $corridor / 2 - $width) / $site_width) * $site_width}] \
    [expr {ceil(($centre + $corridor / 2) / $site_width) * $site_width}]
}

# clearance of the TopMetal1 straps from the macros' side edges
# A strap that overlaps a macro's edge draws the macro's Metal5 straps out
# beside it, where their TopVia1 arrays meet those of the row rails' stacks
# (TopVia1 width and space and Metal5 notch errors in the deck). The corridor
# widens in 2 um steps, and the field moves up to 10 um sideways, until every
# strap clears every side edge by 3 um.
set strap_x0 [expr {[$block dbuToMicrons [$core xMin]] + $::env(TOP_STRAP_OFFSET)}]
set strap_step [expr {$::env(TOP_STRAP_PITCH) / 2.0}]
set strap_half [expr {$::env(TOP_STRAP_WIDTH) / 2.0}]
set widths {}
foreach {west east y orientation} $strips {
  lappend widths [$block dbuToMicrons [[[dict get $srams $west] getMaster] getWidth]]
}

proc strap_clearance {centre corridor widths x0 step half} {
  set clearance 1e9
  foreach width $widths {
    lassign [strip_x $centre $corridor $width] west_x east_x
    foreach edge [list $west_x [expr {$west_x + $width}] $east_x [expr {$east_x + $width}]] {
      set offset [expr {fmod($edge - $x0, $step)}]
      if {$offset < 0} {
        set offset [expr {$offset + $step}]
      }
      set clearance [expr {min($clearance, min($offset, $step - $offset) - $half)}]
    }
  }
  return $clearance
}

set field_x ""
for {set widening 0} {$widening <= 20 && $field_x eq ""} {incr widening 2} {
  for {set k 0} {$k <= 42} {incr k} {
    set shift [expr {($k % 2 ? 1 : -1) * (($k + 1) / 2) * $site_width}]
    set clearance [strap_clearance [expr {$centre_x + $shift}] [expr {$corridor + $widening}] \
      $widths $strap_x0 $strap_step $strap_half]
    if {$clearance >= 3.0} {
      set corridor [expr {$corridor + $widening}]
      set field_x [expr {$centre_x + $shift}]
      break
    }
  }
}
if {$field_x eq ""} {
  utl::error FLW 922 "no corridor up to 120 um clears the TopMetal1 straps"
}
puts [format "macro field: corridor %.0f um, centre %.2f um off the core centre, straps clear by %.2f um" \
  $corridor [expr {$field_x - $centre_x}] $clearance]

# two macros a strip, parted by the corridor
foreach {west east y orientation} $strips {
  set west_inst [dict get $srams $west]
  set width [$block dbuToMicrons [[$west_inst getMaster] getWidth]]
  lassign [strip_x $field_x $corridor $width] west_x east_x
  set y [expr {round($y / 0.005) * 0.005}]
  place_macro -macro_name [$west_inst getName] -location [list $west_x $y] \
    -orientation $orientation -exact
  place_macro -macro_name [[dict get $srams $east] getName] -location [list $east_x $y] \
    -orientation $orientation -exact
}

dict for {wrapper inst} $srams {
  $inst setPlacementStatus FIRM
}
