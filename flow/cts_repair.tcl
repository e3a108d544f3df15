# slice fences set again, with the tree's cells inside
set block [ord::get_db_block]
foreach fence $::slice_fences {
  lassign $fence name box members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst_name $members {
    $group addInst [$block findInst $inst_name]
  }
}
source [file join [file dirname [info script]] fences.tcl]
sort_fences $fences

# constraints again, with the tree
# The flow has dropped SDC_FILE by this stage, so the path comes as DESIGN_SDC.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] test_clocks.tcl]
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# scan-in branches
# Hold repair leaves a net alone that also drives a kept clock cell, such as
# the divider's output into u_res_buf, so a scan input on one gets a buffer
# of its own for the repair to pad.
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [set net [$scan_in getNet]] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$inst getName]/SCD] \
        -buffer_name scan_branch -net_name scan_branch
      break
    }
  }
}

# setup, then hold at both corners
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
sort_fences $fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
