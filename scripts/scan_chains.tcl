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

# clock gates above a register, nearest first
# The trace follows the clock tree's buffers, inverters and delay cells, the
# gates' clock inputs and the test input of a clock multiplexer.
proc clock_gates {inst} {
  set gates {}
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$iterm ne "NULL" && $depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstDriverInst]] eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      lappend gates $driver
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      set iterm [$driver findITerm A1]
    }
  }
  return $gates
}

proc gate_open {gate} {
  set name [verilog_name $gate]
  return "(dut.$name.GATE | dut.$name.SCE)"
}

# sources of a gate's enable that scan does not load
# The cone is walked back through combinational cells to chain registers,
# memories, input pads, other registers and tie cells.
proc enable_sources {gate chained} {
  set chain_registers 0
  set other {}
  set queue [list [[$gate findITerm GATE] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $chained [$inst getName]]} {
        incr chain_registers
      } elseif {[[$inst getMaster] isBlock]} {
        dict set other "memory [string map {\\ ""} [$inst getName]]" 1
      } elseif {[$inst isPad]} {
        dict set other "input [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]" 1
      } elseif {[string match sg13g2_tie* $master]} {
        dict set other "tie cell" 1
      } elseif {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
        dict set other "register outside the chains [string map {\\ ""} [$inst getName]]" 1
      } else {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            lappend queue [$pin getNet]
          }
        }
      }
    }
  }
  set count "$chain_registers chain register[expr {$chain_registers == 1 ? {} : {s}}]"
  return [join [concat [list $count] [lsort [dict keys $other]]] ", "]
}

set faults {}
set lengths {}
set map {}
set first_groups {}
set load_starts {}
set load_ends {}
set load_samples {}
set power_ups {}
set samples [dict create 0 {} 1 {} 2 {} 3 {}]
set behind [dict create]
set chained [dict create]
set gated [dict create]
set series 0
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
    set gates [clock_gates $inst]
    set register [verilog_name $inst]
    dict set chained [$inst getName] 1
    foreach gate $gates {
      dict lappend gated [$gate getName] $register
    }
    if {$group < 0} {
      lappend faults "chain $k register $position has no clock root"
    } elseif {[llength $gates] == 0} {
      dict lappend samples $group "      captured\[$k\]\[$position\] = dut.$register.D;"
    } else {
      set open [join [lmap gate $gates {gate_open $gate}] " & "]
      dict lappend samples $group "      captured\[$k\]\[$position\] = $open ? dut.$register.D : dut.$register.Q;"
      dict incr behind [list $group $open]
      if {[llength $gates] > 1} {
        incr series
      }
    }
    lappend map "$k $position [string map {\\ {}} [$inst getName]] $group [join [lmap gate $gates {string map {\\ {}} [$gate getName]}] ,]"
    if {$position == 1} {
      lappend first_groups $group
    }
    lappend load_starts "    dut.$register.load_value = load_bits\[$k\]\[$position\];"
    lappend load_starts "    dut.$register.load_enable = 1'b1;"
    lappend load_ends "    dut.$register.load_enable = 1'b0;"
    lappend load_samples "    loaded\[$k\]\[$position\] = dut.$register.Q;"
    lappend power_ups "    dut.$register.power_up_value = value;"
    lappend power_ups "    dut.$register.power_up = 1'b1;"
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
  dict for {key count} $behind {
    lassign $key gate_group open
    if {$gate_group == $group} {
      puts $include "      if ($open === 1'b0) shut_registers += $count;"
      puts $include "      else if ($open !== 1'b1) unknown_gate_registers += $count;"
    }
  }
  puts $include "    end"
}
puts $include "  endcase"
puts $include "endtask"
puts $include ""
puts $include "// A chain whose first register is in group 0 takes each scan input one"
puts $include "// cycle later, since group 0 pulses before the input changes."
puts $include "localparam int CHAIN_FIRST_GROUP \[8\] = '{[join $first_groups {, }]};"
puts $include ""
puts $include "// load bits and the registers' outputs"
puts $include "logic load_bits \[8\]\[LONGEST + 1\];"
puts $include "logic loaded \[8\]\[LONGEST + 1\];"
puts $include ""
puts $include "task automatic sample_loaded();"
puts $include [join $load_samples "\n"]
puts $include "endtask"
close $include

# direct loads and power-up values for the fault benches, through the inputs
# that the register models in tests/scan/load_flops.v add
# Forces on the kit model's internal nets would do the same, but their mere
# presence slows the simulation of every cycle about 60 times.
set include [open $out_dir/loads.svh w]
puts $include "task automatic start_load();"
puts $include [join $load_starts "\n"]
puts $include "endtask"
puts $include ""
puts $include "task automatic end_load();"
puts $include [join $load_ends "\n"]
puts $include "endtask"
puts $include ""
puts $include "task automatic set_power_up(input logic value);"
puts $include [join $power_ups "\n"]
puts $include "endtask"
close $include

# chain map: chain, position, register, group and the clock gates above it
set list [open $out_dir/chains.txt w]
puts $list [join $map "\n"]
close $list

# clock gates for the enable fault simulation
# Fault 2 i is a stuck-at-0 on gate i's enable pin and 2 i + 1 a stuck-at-1.
# The kit's model ORs the enable and the test enable into int_fwire_test, so
# forcing that net leaves the enable net and its other loads alone.
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend gates [list [string map {\\ ""} [$inst getName]] $inst]
  }
}
set gates [lsort -index 0 $gates]
set names {}
set counts {}
set sources {}
set forces {}
set gate_samples [dict create 0 {} 1 {} 2 {} 3 {}]
set index 0
foreach entry $gates {
  lassign $entry name inst
  set path "dut.[verilog_name $inst]"
  set registers [expr {[dict exists $gated [$inst getName]] ? [dict get $gated [$inst getName]] : {}}]
  set group [scan_clock_group $inst]
  if {$group < 0} {
    lappend faults "clock gate $name has no clock root"
    set group 0
  }
  lappend names "\"$name\""
  lappend counts [llength $registers]
  lappend sources "\"[enable_sources $inst $chained]\""
  lappend forces "    [expr {2 * $index}]: force $path.int_fwire_test = $path.SCE;"
  lappend forces "    [expr {2 * $index + 1}]: force $path.int_fwire_test = 1'b1;"
  dict lappend gate_samples $group "      gate_enable\[$index\] = $path.GATE;"
  dict lappend gate_samples $group "      gate_test_enable\[$index\] = $path.SCE;"
  dict lappend gate_samples $group "      gate_latch\[$index\] = $path.int_fwire_test;"
  dict lappend gate_samples $group "      gate_changing\[$index\] = 0;"
  foreach register $registers {
    dict lappend gate_samples $group "      gate_changing\[$index\] += (dut.$register.D ^ dut.$register.Q) === 1'b1;"
  }
  incr index
}

set include [open $out_dir/gates.svh w]
puts $include "localparam int GATES = [llength $gates];"
puts $include "localparam string GATE_NAME \[GATES\] = '{\n  [join $names ",\n  "]};"
puts $include "localparam int GATE_REGISTERS \[GATES\] = '{[join $counts {, }]};"
puts $include "localparam string GATE_SOURCES \[GATES\] = '{\n  [join $sources ",\n  "]};"
puts $include ""
puts $include "logic gate_enable \[GATES\];"
puts $include "logic gate_test_enable \[GATES\];"
puts $include "logic gate_latch \[GATES\];"
puts $include "int gate_changing \[GATES\];"
puts $include ""
puts $include "task automatic force_fault(input int fault);"
puts $include "  case (fault)"
puts $include [join $forces "\n"]
puts $include "  endcase"
puts $include "endtask"
puts $include ""
puts $include "task automatic sample_gates(input int group);"
puts $include "  case (group)"
foreach group {0 1 2 3} {
  puts $include "    $group: begin"
  puts $include [join [dict get $gate_samples $group] "\n"]
  puts $include "    end"
}
puts $include "  endcase"
puts $include "endtask"
close $include

set list [open $out_dir/gates.txt w]
foreach entry $gates count $counts {
  puts $list "[lindex $entry 0] $count"
}
close $list
set used [llength [lsearch -all -not -exact $counts 0]]
puts "clock gates: [llength $gates], $used above chain registers, $series registers behind two or more in series"

if {[llength $faults] > 0} {
  puts "scan chains: [join $faults {; }]"
  exit 1
}
puts "scan chains: $total registers in 8 chains"
