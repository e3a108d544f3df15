read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/ocala_fpr.def

# cells, macros and grid
save_image -width 2400 $::env(LAYOUT_DIR)/ocala_fpr.png

# cells and fences without the grid
# Display controls do not reach a batch picture, so this session's copy of
# the grid is dropped instead.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net destroySWires
  }
}
save_image -width 2400 $::env(LAYOUT_DIR)/ocala_fpr_cells.png

# spare islands with the SRAMs and pads, every other cell and wire dropped
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match spare_* [$inst getName]] && ![$master isBlock] && ![$master isPad]} {
    odb::dbInst_destroy $inst
  }
}
save_image -width 2400 $::env(LAYOUT_DIR)/ocala_fpr_spares.png
