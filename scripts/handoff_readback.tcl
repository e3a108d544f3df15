set corner $::env(HANDOFF_CORNER)
set role [string toupper [lindex [split $corner _] 0]]
source [file join [file dirname [info script]] handoff_common.tcl]

# outline and ports of the routed design
set die {}
set ports {}
set channel [open $::env(LAYOUT_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    continue
  }
  if {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
  }
  if {[regexp {^\s+- (\S+) \+ NET} $line -> port] && $die ne ""} {
    lappend ports $port
  }
  if {[string match {END PINS*} $line]} {
    break
  }
}
close $channel
if {$die eq "" || $ports eq ""} {
  error "no outline or pins in $::env(LAYOUT_DEF)"
}

# abstract
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster ocala_fpr]
if {$master eq "NULL"} {
  error "no macro ocala_fpr in $::env(HANDOFF_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
set problems {}
foreach axis {0 1} {
  if {abs([lindex $size $axis] - [lindex $die $axis]) > 0.001} {
    lappend problems "macro is $size um, the die $die um"
    break
  }
}
if {$pins ne [lsort $ports]} {
  lappend problems "macro has [llength $pins] pins, the die [llength $ports] ports"
}

# model in a wrapper that holds the chip once
set libs $::env(${role}_LIB_FILES)
read_liberty [lsearch -inline -glob $libs *sg13g2_stdcell_*]
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_WRAPPER)
link_design ocala_fpr_wrapper
set chip [[ord::get_db_block] findInst u_chip]
if {$chip eq "NULL" || [[$chip getMaster] getName] ne "ocala_fpr"} {
  error "the wrapper holds no ocala_fpr"
}

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# forwarded result clock
# Its latencies count from the chip's clk pin, so the arrival of clk there
# is added. The report times the design first, since openroad's timer
# crashes on a pin's arrival before that.
report_worst_slack -max -digits 4
set channel [open $::env(HANDOFF_RES_CLK)]
set text [read $channel]
close $channel
foreach edge {early late} {
  if {![regexp "set_clock_latency -source -$edge (\\S+) " $text -> delay($edge)]} {
    error "no $edge latency in $::env(HANDOFF_RES_CLK)"
  }
}
if {![regexp {# reference edge: (rise|fall)} $text -> reference]} {
  error "no reference edge in $::env(HANDOFF_RES_CLK)"
}
# An arrival of the falling edge includes the edge's own time in the
# waveform of clk, which the waveform of res_clk already holds.
set clk_pin [get_pins u_chip/clk]
lassign [[get_clocks clk_core] waveform] clk_rise clk_fall
set edge_time [expr {$reference eq "fall" ? $clk_fall * 1e9 : $clk_rise * 1e9}]
set early [expr {$delay(early) + [get_property $clk_pin arrival_min_$reference] - $edge_time}]
set late [expr {$delay(late) + [get_property $clk_pin arrival_max_$reference] - $edge_time}]
set_clock_latency -source -early $early [get_clocks res_clk]
set_clock_latency -source -late $late [get_clocks res_clk]

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# port slacks of the $corner model in a wrapper, written by scripts/handoff_readback.tcl"
puts $channel [join [list lef width [format %.3f [lindex $size 0]] [format %.3f [lindex $die 0]]] \t]
puts $channel [join [list lef height [format %.3f [lindex $size 1]] [format %.3f [lindex $die 1]]] \t]
puts $channel [join [list lef pins [llength $pins] [llength $ports]] \t]
write_port_slacks $channel model
close $channel

if {$problems ne ""} {
  error [join $problems "; "]
}
