source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# a new cell next to an existing one, legalised later
proc new_cell {master name near dx dy} {
  set lib_cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create [ord::get_db_block] $lib_cell $name]
  lassign [[find_inst $near] getLocation] x y
  set block [ord::get_db_block]
  $inst setLocation [expr {$x + [$block micronsToDbu $dx]}] [expr {$y + [$block micronsToDbu $dy]}]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
  lappend ::eco_nets $net
}

set eco_cells {}
set eco_nets {}
set divider {u_core.u_clk_rst.res_div_q$_DFF_PN0_}

# the routed database of release 1.0, without fill
# Fill cells come out so that the new cells find room, and go back in at the end.
remove_fillers
global_route -start_incremental

# nets the new cells join
set core_clk2_leaf [pin_net $divider CLK]
set res_div_q [pin_net $divider Q]
set core_rst_n [pin_net $divider RESET_B]
set scan_enable [pin_net $divider SCE]
set test_mode [pin_net u_core.u_clk_rst.u_res_mux.u_mux S]
set pad_res_clk [find_inst u_pad_res_clk]
set res_clk_tree [[$pad_res_clk findITerm c2p] getNet]

# the divider's predecessor in its scan chain
set chain_in [pin_net $divider SCD]
puts "eco: divider's scan input [$chain_in getName]"

# phase register on the falling edge of the divider's clock leaf
set phase_inv [new_cell sg13g2_inv_1 u_core.u_clk_rst.u_res_phase_inv $divider -4.0 0.0]
set clk2_n [new_net u_core.u_clk_rst.core_clk2_n]
connect $phase_inv A $core_clk2_leaf
connect $phase_inv Y $clk2_n

set phase_mux [new_cell sg13g2_mux2_2 u_core.u_clk_rst.u_res_phase_mux.u_mux $divider -8.0 0.0]
set phase_clk [new_net u_core.u_clk_rst.res_phase_clk]
connect $phase_mux A0 $clk2_n
connect $phase_mux A1 $core_clk2_leaf
connect $phase_mux S $test_mode
connect $phase_mux X $phase_clk

set phase_d_inv [new_cell sg13g2_inv_1 u_core.u_clk_rst.u_res_phase_d_inv $divider 8.0 0.0]
set phase_d [new_net u_core.u_clk_rst.res_div_q_n]
connect $phase_d_inv A $res_div_q
connect $phase_d_inv Y $phase_d

set phase_reg [new_cell sg13g2_sdfrbpq_1 {u_core.u_clk_rst.res_phase_q$_DFF_PN0_} $divider 0.0 3.78]
set phase_q [new_net u_core.u_clk_rst.res_phase_q]
connect $phase_reg CLK $phase_clk
connect $phase_reg D $phase_d
connect $phase_reg RESET_B $core_rst_n
connect $phase_reg SCE $scan_enable
connect $phase_reg SCD $chain_in
connect $phase_reg Q $phase_q

# the phase register joins the chain right ahead of the divider
[[find_inst $divider] findITerm SCD] disconnect
connect [find_inst $divider] SCD $phase_q

# forwarded clock to the pad
# The phase register sits at the divider, about 800 um from the res_clk pad,
# so a buffer drives the run to the pad's multiplexer.
set phase_buf [new_cell sg13g2_buf_8 u_core.u_clk_rst.u_res_phase_buf $divider 12.0 3.78]
set phase_far [new_net u_core.u_clk_rst.res_phase_far]
connect $phase_buf A $phase_q
connect $phase_buf X $phase_far

set res_clk_driver [[$res_clk_tree getFirstOutput] getInst]
set fwd_mux [new_cell sg13g2_mux2_2 u_core.u_clk_rst.u_res_fwd_mux.u_mux [$res_clk_driver getName] 0.0 3.78]
set fwd_clk [new_net u_core.res_fwd_clk]
connect $fwd_mux A0 $phase_far
connect $fwd_mux A1 $res_clk_tree
connect $fwd_mux S $test_mode
connect $fwd_mux X $fwd_clk

[$pad_res_clk findITerm c2p] disconnect
[$pad_res_clk findITerm c2p] connect $fwd_clk
lappend eco_nets $res_clk_tree

# ID register bit 0
# Release 1.1 reads 0x0F03: bit 0 of the read data register also loads 1 on
# a read of address 0x00. Its enable multiplexer stays, and an OR in front of
# it adds the read of ID.
set id_reg {u_core.u_regs.ack_rdata[0]$_DFFE_PN0P_}
set id_d_before [pin_net $id_reg D]
proc reg_q {name} {
  return [pin_net "$name\$_DFFE_PN0P_" Q]
}
set addr {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend addr [reg_q "u_core.u_spi.req_addr\[$bit\]"]
}
set req_write [reg_q u_core.u_spi.req_write]
set req_sync [pin_net {u_core.u_regs.u_req_sync.stage2_q$_DFF_PN0_} Q]
set req_seen [pin_net {u_core.u_regs.req_seen_q$_DFF_PN0_} Q]

set addr_lo [new_cell sg13g2_nor4_1 u_core.u_regs.u_id_addr_lo $id_reg -6.0 0.0]
set addr_lo_zero [new_net u_core.u_regs.id_addr_lo_zero]
foreach pin {A B C D} net [lrange $addr 0 3] {
  connect $addr_lo $pin $net
}
connect $addr_lo Y $addr_lo_zero

set addr_hi [new_cell sg13g2_nor4_1 u_core.u_regs.u_id_addr_hi $id_reg -12.0 0.0]
set addr_hi_zero [new_net u_core.u_regs.id_addr_hi_zero]
foreach pin {A B C D} net [list {*}[lrange $addr 4 6] $req_write] {
  connect $addr_hi $pin $net
}
connect $addr_hi Y $addr_hi_zero

set request_xor [new_cell sg13g2_xor2_1 u_core.u_regs.u_id_request $id_reg -6.0 3.78]
set request [new_net u_core.u_regs.id_request]
connect $request_xor A $req_sync
connect $request_xor B $req_seen
connect $request_xor X $request

set id_read_and [new_cell sg13g2_and3_1 u_core.u_regs.u_id_read $id_reg -12.0 3.78]
set id_read [new_net u_core.u_regs.id_read]
connect $id_read_and A $addr_lo_zero
connect $id_read_and B $addr_hi_zero
connect $id_read_and C $request
connect $id_read_and X $id_read

set id_or [new_cell sg13g2_or2_1 u_core.u_regs.u_id_bit0 $id_reg -4.0 -3.78]
set id_d [new_net u_core.u_regs.id_bit0_d]
connect $id_or A $id_d_before
connect $id_or B $id_read
connect $id_or X $id_d
[[find_inst $id_reg] findITerm D] disconnect
[[find_inst $id_reg] findITerm D] connect $id_d
lappend eco_nets $id_d_before

puts "eco: [llength $eco_cells] cells added"

# legal places near the targets
# Every cell of release 1.0 is locked while the new ones are legalised, so
# none of them moves.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts [format "eco: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
}

# new and changed nets are routed again, and nothing else
set touched [lsort -unique $eco_nets]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_result_port_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# timing of the changed database
# The stage reports and does not repair. Every new path has half a core cycle
# or more, and the flow's session holds both corners, which mixes a generated
# clock's latencies; sign-off times each corner alone and decides.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
source [file join [file dirname [info script]] spef_ports.tcl]
read_spef_without_ports $::env(RESULTS_DIR)/6_eco.spef
puts [format "eco: worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min_max -to [get_ports {res_d[*] res_valid}] -format full_clock_expanded
report_checks -path_delay min_max -to [get_pins {u_core.u_clk_rst.res_phase_q$_DFF_PN0_/D}] -format full_clock_expanded

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
