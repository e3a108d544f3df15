source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_DIR)/ocala_fpr.odb
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SDF_SPEF)

# The delays are written without the 5% derates of the constraints, so that
# the simulation sees the corner's own cell and wire delays.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# reset to output arcs, which timing leaves out unless asked
set sta_preset_clear_arcs_enabled 1

set corner $::env(CORNERS)
set sdf $::env(SDF_FILE)
write_sdf -digits 4 $sdf

set channel [open $sdf]
set text [read $channel]
close $channel

# BIST clock to read data
# The SRAM Liberty has no arc from A_BIST_CLK or B_BIST_CLK to the read data,
# and the simulation model would keep its own 1 ns for it. The BIST clock
# reaches the same internal clock through the macro's BIST multiplexer, so
# each functional clock arc is copied to the BIST clock.
set bist_arcs [regsub -all -line {^(\s*)\(IOPATH ([AB])_CLK (\2_DOUT\[[0-9]+\]) (.*)$} $text \
  "&\n\\1(IOPATH \\2_BIST_CLK \\3 \\4" text]

# scan inputs
# In the functional and BIST runs scan_en is held low, so a scan flop never
# selects SCD. Where a chain passes from the SPI clock to clk_core, the SPI
# side would still be checked against clk_core, so these checks are left out.
# The scan runs keep them.
set keep_scan_checks [expr {[info exists ::env(SDF_SCAN_CHECKS)] && $::env(SDF_SCAN_CHECKS) eq "keep"}]
if {$keep_scan_checks} {
  set scan_checks [regexp -all -line {^\s*\((SETUP|HOLD) \((pos|neg)edge SCD\) } $text]
} else {
  set scan_checks [regsub -all -line {^\s*\((SETUP|HOLD) \((pos|neg)edge SCD\) .*\n} $text "" text]
}

if {$bist_arcs == 0 || $scan_checks == 0} {
  puts "Error: write_sdf.tcl: $bist_arcs BIST clock arcs, $scan_checks scan input checks"
  exit 1
}
set channel [open $sdf w]
puts -nonewline $channel $text
close $channel
if {$keep_scan_checks} {
  puts "sdf $corner: $bist_arcs BIST clock arcs added, $scan_checks scan input checks kept, $sdf"
} else {
  puts "sdf $corner: $bist_arcs BIST clock arcs added, $scan_checks scan input checks left out, $sdf"
}
