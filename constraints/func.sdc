# core clock
create_clock -name clk_core -period 8.333 [get_ports clk]

# result clock
# clk_res is created on the buffer behind the divider register, not on the register itself,
# because the tree builder fails on a generated clock at a register output.
create_generated_clock -name clk_res -source [get_ports clk] -divide_by 2 [get_pins u_core.u_clk_rst.u_res_buf/X]
# res_clk leaves the phase register, which takes the divider on the falling edge of clk_core,
# so it rises on the falling edge half a core cycle before each rising edge of clk_res.
create_generated_clock -name res_clk -source [get_ports clk] -master_clock clk_core -edges {4 6 8} [get_ports res_clk]

# sensor clock
create_clock -name sen_clk -period 20.0 [get_ports sen_clk]

# spi clock
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode
# test_mode is tied low on the board in functional use, which selects the functional clock
# roots and resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low only when sign-off reads this file. The flow reads it with scan_en free and
# arriving 2 ns after clk_core, so that hold repair also sees the shift paths into the scan flops
# and the scan enable gets a tree that reaches every flop and clock gate within a core period.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_input_delay -clock clk_core 2.0 [get_ports scan_en]
}

# board driver and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# port budgets count from the clock edge at its pad, as the interface specification gives them,
# so they take no -reference_pin.

# sensor lanes, both edges
set sensor_lanes [get_ports {sen_d0[*] sen_d1[*]}]
set_input_delay -clock sen_clk -max 4.0 $sensor_lanes
set_input_delay -clock sen_clk -min 0.8 $sensor_lanes
set_input_delay -clock sen_clk -clock_fall -max 4.0 -add_delay $sensor_lanes
set_input_delay -clock sen_clk -clock_fall -min 0.8 -add_delay $sensor_lanes

# sensor crossings
# the receive FIFO crosses between sen_clk and clk_core through Gray pointers, and rx_hold
# resets the sensor side. The write pointer has two synchroniser stages in clk_core, and the
# read pointer one stage on the rising sen_clk edge, read on the falling one. Every such path is
# kept within one core period, so a Gray pointer is never sampled across two steps, and hold is
# dropped, since it means nothing between unrelated clocks.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks sen_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks sen_clk] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks sen_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks sen_clk]

# result port
set result_port [get_ports {res_d[*] res_valid}]
set_output_delay -clock res_clk -max 7.5 $result_port
# the host needs 2.0 ns of hold after the res_clk edge that takes the previous beat
set_output_delay -clock res_clk -min -2.0 $result_port

# spi
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max 20.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# spi crossings
# the SPI request and acknowledge toggles pass through synchronisers, the words they qualify
# are held for several core cycles, and the core reset reaches the shifter's request registers.
# These paths are kept within one core period, and hold is dropped between the unrelated clocks.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]

# reset
# rst_n is asynchronous. Its paths to the reset synchronisers and the SPI frame reset are kept
# within one core period, and hold is dropped, since the synchronisers take its release.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
