# One corner a session: with several loaded, a fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(HANDOFF_CORNER)
set role [string toupper [lindex [split $corner _] 0]]
foreach lib $::env(${role}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
source [file join [file dirname [info script]] handoff_common.tcl]

set lib_dir $::env(HANDOFF_DIR)/lib
file mkdir $lib_dir
set model $lib_dir/ocala_fpr_$corner.lib
write_timing_model -library_name ocala_fpr_$corner -cell_name ocala_fpr $model
stamp_file $model "/* ocala_fpr at $corner, functional mode, written by scripts/handoff_views.tcl */"

# forwarded result clock
# res_clk leaves the chip as a clock derived from clk, and the model has no
# arc into it, so its waveform and its delay from the clk pin are written
# beside the model. In release 1.0 it rises with a rising edge of clk, in
# release 1.1 with a falling one, and the latency counts from that edge. The
# report times the design before the arrivals are read.
report_worst_slack -max -digits 4
set res_clock [get_clocks res_clk]
set period [get_property $res_clock period]
lassign [$res_clock waveform] rise fall
set rise [expr {$rise * 1e9}]
set fall [expr {$fall * 1e9}]
set core_period [get_property [get_clocks clk_core] period]
set half_cycles [expr {round($rise / ($core_period / 2.0))}]
set reference [expr {$half_cycles % 2 ? "fall" : "rise"}]

# The latency is taken with the board's driver on clk, whose slew sets the
# clk pad's delay, most of all on a falling edge, and counts from the clk
# pad's pin, after the driver, as the top's arrival at the clk pin does.
set channel [open $::env(HANDOFF_DRIVER_SDC)]
foreach line [split [read $channel] \n] {
  if {[string match {set_driving_cell *} $line]} {
    eval $line
  }
}
close $channel
lassign [[get_clocks clk_core] waveform] clk_rise clk_fall
set edge_time [expr {($reference eq "fall" ? $clk_fall : $clk_rise) * 1e9}]
set clk_pin [get_pins u_pad_clk/pad]
set early [expr {[get_property [get_ports res_clk] arrival_min_rise] - $rise \
  - ([get_property $clk_pin arrival_min_$reference] - $edge_time)}]
set late [expr {[get_property [get_ports res_clk] arrival_max_rise] - $rise \
  - ([get_property $clk_pin arrival_max_$reference] - $edge_time)}]
set channel [open $lib_dir/ocala_fpr_${corner}_res_clk.sdc w]
puts $channel "# res_clk of ocala_fpr at $corner into the board load, written by scripts/handoff_views.tcl"
puts $channel "# The Liberty model has no arc into res_clk. The latencies count from the $reference edge"
puts $channel "# at the chip's clk pin that starts each res_clk high time, so the top adds the arrival"
puts $channel "# of that edge of clk there. res_d and res_valid leave on every second rising edge of clk."
puts $channel "# reference edge: $reference"
puts $channel [format "create_clock -name res_clk -period %.6f -waveform {%.6f %.6f} \[get_ports res_clk\]" \
  $period $rise $fall]
puts $channel [format "set_clock_latency -source -early %.6f \[get_clocks res_clk\]" $early]
puts $channel [format "set_clock_latency -source -late %.6f \[get_clocks res_clk\]" $late]
puts $channel "set_multicycle_path -setup -start 2 -from \[get_clocks clk_core\] -to \[get_clocks res_clk\]"
puts $channel "set_multicycle_path -hold -start 1 -from \[get_clocks clk_core\] -to \[get_clocks res_clk\]"
close $channel
