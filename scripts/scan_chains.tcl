set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/clock_groups.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set out_dir $::env(SCAN_DIR)
file mkdir $out_dir

# next scan input and the inversions on the way
# Buffers, delay cells and inverters that repair put into a chain are
# followed to the next scan input, so they are counted as wire.
proc next_stage {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "A1" && [string match "*u_scan_out_mux*" [$inst getName]])} {
        lappend found [list $iterm $parity]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
        set out [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        if {[$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$parity ^ ($kind eq "inv")}]]
        }
      }
    }
  }
  return $found
}

proc scan_in_net {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  error "no pad on $port"
}

# instance name as the netlist writes it
proc verilog_name {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return $name
  }
  return "\\$name "
}

set faults {}
set lengths {}
set samples [dict create 0 {} 1 {} 2 {} 3 {}]
for {set k 0} {$k < 8} {incr k} {
  set net [scan_in_net "sen_d0\[$k\]"]
  set position 0
  set parity 0
  while 1 {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      lappend faults "chain $k forks or breaks after $position registers"
      break
    }
    lassign [lindex $next 0] iterm step_parity
    set parity [expr {$parity ^ $step_parity}]
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A1"} {
      if {![string match "*u_scan_out_mux$k" [$inst getName]]} {
        lappend faults "chain $k ends on [$inst getName]"
      }
      break
    }
    incr position
    if {$parity} {
      lappend faults "chain $k inverts before register $position"
    }
    set group [scan_clock_group $inst]
    if {$group < 0} {
      lappend faults "chain $k register $position has no clock root"
    } else {
      dict lappend samples $group "      captured\[$k\]\[$position\] = dut.[verilog_name $inst].D;"
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $position
  puts "chain $k: $position registers"
}

# spare flops stay out of the chains until a metal fix uses them
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
set total [tcl::mathop::+ {*}$lengths]
if {$total != $scan_flops} {
  lappend faults "chains hold $total of $scan_flops scan registers"
}

# bench include
set include [open $out_dir/chains.svh w]
puts $include "localparam int CHAIN_LENGTH \[8\] = '{[join $lengths {, }]};"
puts $include "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $include ""
puts $include "task automatic sample_group(input int group);"
puts $include "  case (group)"
foreach group {0 1 2 3} {
  puts $include "    $group: begin"
  puts $include [join [dict get $samples $group] "\n"]
  puts $include "    end"
}
puts $include "  endcase"
puts $include "endtask"
close $include

if {[llength $faults] > 0} {
  puts "scan chains: [join $faults {; }]"
  exit 1
}
puts "scan chains: $total registers in 8 chains"
