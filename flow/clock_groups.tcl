# Scan group of a register: the group of the clock root above its clock
# pin, found through buffers, inverters, clock gates and the test input of a
# clock multiplexer. -1 if none.
proc clock_group {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$iterm ne "NULL" && $depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return -1
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      return -1
    }
    set name [$driver getName]
    if {[regexp {u_core_mux(\d)\.u_mux$} $name -> group]} {
      return $group
    }
    if {[regexp {u_sen_(rise|fall)_mux\.u_mux$} $name]} {
      return 0
    }
    if {[regexp {u_res_mux\.u_mux$} $name]} {
      return 2
    }
    if {[regexp {u_spi_mux\.u_mux$} $name]} {
      return 3
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    # a clock multiplexer of its own, as the res_clk phase register's: the
    # test input is the clock it shifts on
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A1]
    }
  }
  return -1
}

# A register behind a clock multiplexer of its own, such as the res_clk phase
# register, takes the group of the multiplexer's test input,
# which is the clock it shifts on.
proc scan_clock_group {inst} {
  set group [clock_group $inst]
  set net [[$inst findITerm CLK] getNet]
  if {$group >= 0 || $net eq "NULL"} {
    return $group
  }
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL" || [$driver findITerm A1] eq "NULL"} {
    return -1
  }
  set test_net [[$driver findITerm A1] getNet]
  foreach iterm [$test_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return [clock_group [$iterm getInst]]
    }
  }
  return -1
}
