set corner $::env(HANDOFF_CORNER)
set role [string toupper [lindex [split $corner _] 0]]
foreach lib $::env(${role}_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design ocala_fpr
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
source [file join [file dirname [info script]] handoff_common.tcl]

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# worst slacks of the written $::env(HANDOFF_MODE) SDC at $corner, written by scripts/handoff_sdc_check.tcl"
foreach side {max min} {
  puts $channel [join [list sdc $::env(HANDOFF_MODE) $side [format %.6f [worst_slack $side]]] \t]
}
close $channel
