set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend fences [list $box [lindex [$region getGroups] 0]]
  }
}

# Cells that placement and repair add join the fence they stand in, and
# leave one they were put in elsewhere, since legalizing would drag them
# across the die. The cells of the RTL stay in their own fences. Tie cells
# that repair rebuilds after placement take their load's name, and are sorted
# like added cells: left out, those under an SRAM's pins were pushed out of
# the fence into the corridor and overflowed it with their nets.
# Timing repair also moves a few cells of the RTL out of their fences towards
# their loads. With FENCE_FOLLOWS_REPAIR set they are sorted like added
# cells. Without it legalizing puts them back, once 1.6 mm across the die,
# and the paths that repair had passed miss by up to 7 ns (run L10). Release
# 2.0 was laid out without it.
proc sort_fences {fences} {
  set moved 0
  set outside 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    lassign [$inst getLocation] x y
    set here NULL
    foreach fence $fences {
      lassign $fence box group
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set here $group
      }
    }
    set group [$inst getGroup]
    if {$group eq $here} {
      continue
    }
    if {[string match "u_core.*" [$inst getName]] && ![string match sg13g2_tie* [$master getName]]} {
      if {$group eq "NULL" || [[$group getRegion] getRegionType] ne "EXCLUSIVE"} {
        continue
      }
      incr outside
      if {!$::env(FENCE_FOLLOWS_REPAIR)} {
        continue
      }
    }
    # a spare island in the register file's guide region keeps its group
    if {$group ne "NULL" && [[$group getRegion] getRegionType] eq "INCLUSIVE"} {
      continue
    }
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    if {$here ne "NULL"} {
      $here addInst $inst
    }
    incr moved
  }
  puts "fences: $moved added cells sorted, $outside cells of the RTL outside their fence"
}
