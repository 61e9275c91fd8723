# ppmd scan shift mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]

# lane clocks
create_clock -name lane0_clk -period 10000 [get_ports lane0_clk]
create_clock -name lane1_clk -period 10000 [get_ports lane1_clk]
create_clock -name lane2_clk -period 10000 [get_ports lane2_clk]
create_clock -name lane3_clk -period 10000 [get_ports lane3_clk]
set_clock_uncertainty -setup 60 [get_clocks lane*_clk]

# housekeeping clock
create_clock -name hk_clk -period 10000 [get_ports hk_clk]
set_clock_uncertainty -setup 300 [get_clocks hk_clk]

set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The tester holds scan_en and scan_mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# lane inputs
foreach lane {0 1 2 3} {
  set inputs [get_ports "lane${lane}_data* lane${lane}_valid"]
  set outside [at_mean_arrival lane${lane}_clk]
  set_input_delay {*}$outside -max 800 $inputs
  set_input_delay {*}$outside -min 0 $inputs
}

# soft metric output
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 450 [get_ports {sm_data* sm_valid}]
set_output_delay {*}$outside -min 0 [get_ports {sm_data* sm_valid}]
set_input_delay {*}$outside -max 500 [get_ports sm_ready]
set_input_delay {*}$outside -min 0 [get_ports sm_ready]

# register port
set outside [at_mean_arrival hk_clk]
set_input_delay {*}$outside -max 4500 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 4500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# scan ports, chains 0 to 7 on core_clk, 8 to 11 on the lane clocks, 12 on hk_clk, with 30% of
# the chain clock's period outside the block
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
  lane0_clk lane1_clk lane2_clk lane3_clk hk_clk}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12} clock $chain_clocks {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# reset inputs, passed straight through the reset synchronizers while scan_mode is high
set reset_clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk hk_clk}
foreach reset {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n hk_rst_n} clock $reset_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 3000 [get_ports $reset]
  set_input_delay {*}$outside -min 0 [get_ports $reset]
}

# The tester releases every reset before it starts to shift and keeps it released. In this mode a
# reset reaches every register of its domain through the synchronizer bypass, about 1.2 ns of
# buffering at SS, so each reset wire is bounded to the tester's 3 ns and 2 ns inside, and has no
# hold or removal check. The bound takes precedence over the clock-to-clock bounds below, which
# would otherwise take the tester's budget out of one core period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports *_rst_n]
set_false_path -hold -from [get_ports *_rst_n]

# elastic buffers

foreach lane {0 1 2 3} {
  set lane_unit u_lane_rx$lane

  # A Gray pointer changes one bit per edge, so each bit is bounded from its launching clock to the
  # first synchronizer stage instead of being timed between unrelated clocks, and hold does not apply.
  # The stages are named rather than the pointer registers, because synthesis merges the top Gray bit
  # with the top bit of the binary pointer.
  set write_first_stage [get_cells $lane_unit.u_write_gray_sync.stage1*]
  set read_first_stage [get_cells $lane_unit.u_read_gray_sync.stage1*]
  set_max_delay 600 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to $write_first_stage
  set_false_path -hold -from [get_clocks lane${lane}_clk] -to $write_first_stage
  set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $read_first_stage
  set_false_path -hold -from [get_clocks core_clk] -to $read_first_stage

  # Buffer words and the reset handshake are used only after a synchronized pointer or flag has
  # taken two edges of the receiving clock, so one core period bounds every other path between
  # the lane clock and the core clock, and hold does not apply.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
}

# register handshake

# The request, the acknowledge and the hk reset pass through two-stage synchronizers, and the held
# address, write data and read data are sampled only after them, so one core period bounds every
# path between hk_clk and core_clk, and hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hk_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hk_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hk_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hk_clk]
