# A register behind a clock multiplexer of its own, as the res_clk phase
# register of release 1.1, takes the group of the multiplexer's test input,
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
