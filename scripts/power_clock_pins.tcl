set out_file $::env(POWER_CLOCK_TABLE)
file delete $out_file

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# func.sdc holds scan_en low only when it sees SIGNOFF_MODE
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# the activity file fills this namespace before it annotates the pins
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set scene [sta::cmd_scene]

proc name_of {object} {
  string map {\\ {}} [get_full_name $object]
}

proc rate_of {pin} {
  lrange [get_property $pin activity] 0 1
}

proc output_pins {inst} {
  get_pins -quiet -of_objects $inst -filter "direction == output"
}

proc input_pins {inst} {
  get_pins -quiet -of_objects $inst -filter "direction == input"
}

proc is_repeater {inst} {
  set cell [get_lib_cells -quiet -of_objects $inst]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc is_clock_gate {inst} {
  string match sg13g2_slgcp_* [get_property $inst ref_name]
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return ""
  }
  get_pins -quiet -of_objects $net -filter "direction == output"
}

proc loads_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  get_pins -quiet -of_objects $net -filter "direction == input"
}

# registers and their clock pins
set registers [all_registers -cells]
if {[llength $registers] == 0} {
  puts "FAIL  clock pins: no registers in the design"
  exit 1
}
set register_names [dict create]
foreach inst $registers {
  dict set register_names [name_of $inst] 1
}
set clock_pin [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin [name_of [get_cells -of_objects $pin]] $pin
}

# clock network cells
# A cell belongs to the tree when one of its outputs is on a clock network as
# the timer traces it, muxes and clock gates included. The timer also counts
# the SRAM outputs, which are left to the SRAMs.
set tree {}
set gates {}
foreach inst [get_cells -hierarchical *] {
  set ref [get_property $inst ref_name]
  if {[string match sg13g2_fill_* $ref] || [string match sg13g2_IOPad* $ref] || [string match RM_IHPSG13_* $ref]
      || [dict exists $register_names [name_of $inst]]} {
    continue
  }
  foreach pin [output_pins $inst] {
    if {[sta::is_clock $pin]} {
      if {[is_clock_gate $inst]} {
        lappend gates $inst
      } else {
        lappend tree $inst
      }
      break
    }
  }
}

# repeaters ahead of a generated clock
# clk_res starts at u_res_buf, behind the divider and its own small tree,
# which the timer does not count as clock network.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      continue
    }
    set pin $source
    while {[set driver [driver_of [lindex [input_pins [get_cells -of_objects $pin]] 0]]] ne ""} {
      set cell [get_cells -of_objects $driver]
      if {![is_repeater $cell] || $cell in $tree} {
        break
      }
      lappend tree $cell
      set pin $driver
    }
  }
}
puts "clock pins: [llength $tree] tree cells, [llength $gates] clock gates"

# dividers
# A register whose output feeds a tree cell generates a clock (the clk_res
# divider and the res_clk phase register).
set tree_names [dict create]
foreach inst $tree {
  dict set tree_names [name_of $inst] 1
}
set dividers [dict create]
foreach inst $registers {
  foreach pin [output_pins $inst] {
    foreach load [loads_of $pin] {
      set load_name [name_of [get_cells -of_objects $load]]
      if {[dict exists $tree_names $load_name]} {
        dict set dividers [name_of $inst] 1
      }
    }
  }
}

# gated registers
# The clock pin is followed back through buffers and inverters. A clock gate
# on the way makes the register gated, anything else ends the search.
set gate_of [dict create]
foreach inst $registers {
  set name [name_of $inst]
  set pin [dict get $clock_pin $name]
  set seen {}
  while {[set driver [driver_of $pin]] ne ""} {
    set cell [get_cells -of_objects $driver]
    set cell_name [name_of $cell]
    if {[is_clock_gate $cell]} {
      dict set gate_of $name $cell_name
      break
    }
    if {![is_repeater $cell] || $cell_name in $seen} {
      break
    }
    lappend seen $cell_name
    set pin [lindex [input_pins $cell] 0]
  }
}
puts "clock pins: [dict size $gate_of] gated registers traced"

# gated subtrees
# Every repeater between a gate and its registers, with the rate of the clock
# at the gate input, which the subtree would carry without the gate.
set subtree [dict create]
foreach gate $gates {
  set gate_name [name_of $gate]
  set root_rate [rate_of [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
  dict set subtree $gate_name $root_rate
  set front [output_pins $gate]
  while {[llength $front] > 0} {
    set next {}
    foreach pin $front {
      foreach load [loads_of $pin] {
        set cell [get_cells -of_objects $load]
        if {[is_repeater $cell] && ![dict exists $subtree [name_of $cell]]} {
          dict set subtree [name_of $cell] $root_rate
          lappend next {*}[output_pins $cell]
        }
      }
    }
    set front $next
  }
}
puts "clock pins: [dict size $subtree] cells in gated subtrees"

# power as annotated
set base [dict create]
foreach inst [concat $registers $tree $gates] {
  dict set base [name_of $inst] [sta::instance_power $inst $scene]
}
set tree_rates [dict create]
foreach inst [concat $tree $gates] {
  set clock_rate 0
  foreach pin [output_pins $inst] {
    set clock_rate [expr {max($clock_rate, [lindex [rate_of $pin] 0])}]
  }
  dict set tree_rates [name_of $inst] $clock_rate
}

# clock pins alone
# Every other register pin keeps its duty but stops toggling, so the internal
# power left is the clock pin's own (Liberty input power of CLK). The duties
# are all read first, because reading an activity after a change propagates
# the activities of the whole design again.
set data_pins {}
set data_rates [dict create]
foreach inst $registers {
  set name [name_of $inst]
  set clock [dict get $clock_pin $name]
  dict set data_rates $name 0
  foreach pin [get_pins -of_objects $inst] {
    if {$pin eq $clock || [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    set rate [rate_of $pin]
    lappend data_pins $pin [lindex $rate 1]
    if {[get_property $pin direction] eq "output"} {
      dict set data_rates $name [expr {max([dict get $data_rates $name], [lindex $rate 0])}]
    }
  }
}
set clock_rates [dict create]
foreach {name pin} $clock_pin {
  dict set clock_rates $name [lindex [rate_of $pin] 0]
}
foreach {pin duty} $data_pins {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_only [dict create]
foreach inst $registers {
  dict set clock_only [name_of $inst] [sta::instance_power $inst $scene]
}

# without the gates
# The gated subtrees and clock pins run at the rate of the clock at the gate
# input, with a duty of one half.
foreach gate $gates {
  set root_rate [dict get $subtree [name_of $gate]]
  foreach pin [output_pins $gate] {
    sta::set_power_pin_activity $pin [lindex $root_rate 0] 0.5
  }
}
foreach inst $tree {
  set name [name_of $inst]
  if {![dict exists $subtree $name]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_nets -quiet -of_objects $pin] ni {"" NULL}} {
      sta::set_power_pin_activity $pin [lindex [dict get $subtree $name] 0] 0.5
    }
  }
}
foreach inst $registers {
  set name [name_of $inst]
  if {[dict exists $gate_of $name]} {
    set root_rate [dict get $subtree [dict get $gate_of $name]]
    sta::set_power_pin_activity [dict get $clock_pin $name] [lindex $root_rate 0] 0.5
  }
}

# table
# Power is in watts: internal, switching and leakage as annotated, then the
# clock pin alone and the ungated case.
set out [open $out_file.tmp w]
puts $out [join {instance cell role gate clock_rate data_rate internal_w switching_w leakage_w clock_pin_w ungated_w} \t]
foreach inst $registers {
  set name [name_of $inst]
  set role [expr {[dict exists $dividers $name] ? "divider" : "register"}]
  set gate [expr {[dict exists $gate_of $name] ? [dict get $gate_of $name] : "-"}]
  set clock_rate [dict get $clock_rates $name]
  set data_rate [dict get $data_rates $name]
  set clock_pin_w [lindex [dict get $clock_only $name] 0]
  set ungated_w [lindex [sta::instance_power $inst $scene] 0]
  puts $out [join [list $name [get_property $inst ref_name] $role $gate $clock_rate $data_rate \
    {*}[lrange [dict get $base $name] 0 2] $clock_pin_w $ungated_w] \t]
}
foreach inst [concat $tree $gates] {
  set name [name_of $inst]
  set role [expr {[is_clock_gate $inst] ? "clock_gate" : "tree"}]
  set gate [expr {[dict exists $subtree $name] && $role eq "tree" ? "subtree" : "-"}]
  set clock_rate [dict get $tree_rates $name]
  set now [sta::instance_power $inst $scene]
  # a removed gate leaves its output wire, so only its switching power stays
  set ungated_w [expr {$role eq "clock_gate" ? [lindex $now 1] : [lindex $now 3]}]
  puts $out [join [list $name [get_property $inst ref_name] $role $gate $clock_rate 0 \
    {*}[lrange [dict get $base $name] 0 2] 0 $ungated_w] \t]
}
close $out
file rename -force $out_file.tmp $out_file
puts "clock pins: [llength $registers] registers, [dict size $gate_of] behind [llength $gates] clock gates,\
  [llength $tree] tree cells, [dict size $dividers] dividers"
