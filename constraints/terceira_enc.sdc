# Terceira-ENC constraints

# Times in ps, capacitance in fF
set_units -time ps -capacitance fF

# Pick the mode
# func and shift are the sign-off modes. layout serves the layout flow: func
# clocks with scan_en and test_mode left free, so that shift paths get hold
# repair and scan_en gets a buffer tree of its own.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift layout}} {
  error "terceira_enc.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# Pick the grade
# The core period (ps) of the grade: 867 for 1.1534 GHz, 769 for 1.3 GHz.
# Each sign-off configuration's modes set it, and the layout closes at 769.
# The crossings' and the reset inputs' one-period bounds follow it.
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
  set core_period $::env(CORE_PERIOD_PS)
}
if {[info exists ::CORE_PERIOD_PS] && $::CORE_PERIOD_PS ne ""} {
  set core_period $::CORE_PERIOD_PS
}
if {![info exists core_period] || $core_period ni {867 769}} {
  error "terceira_enc.sdc: CORE_PERIOD_PS must be 867 or 769"
}

# Core clock
create_clock -name clk -period [expr {$shift ? 10000 : $core_period}] [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period [expr {$shift ? 10000 : 2500}] [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
if {$mode eq "func"} {
  # Functional mode runs with the reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode runs with every scan multiplexer and clock gate test
  # pin off
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift bypasses the reset synchronizers. scan_en stays an input, because
  # a clock gate whose test pin is held high passes no edge to the timer.
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads of every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Cell and net variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM views are typical only, so they take twice the derate
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers
# In shift every port has 4 ns of the tester's 10 ns cycle.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Stream from the stem block
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set stream_outputs [get_ports s_axis_tready]
set budget [expr {$shift ? 4000 : 350}]
set_input_delay {*}$core_edge -max $budget $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max $budget $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# Write port to the feature buffer, across the die
set write_inputs [get_ports wr_ready]
set write_outputs [get_ports {wr_valid wr_addr[*] wr_data[*]}]
set budget [expr {$shift ? 4000 : 430}]
set_input_delay {*}$core_edge -max $budget $write_inputs
set_input_delay {*}$core_edge -min 0 $write_inputs
set_output_delay {*}$core_edge -max $budget $write_outputs
set_output_delay {*}$core_edge -min 0 $write_outputs

# AHB-Lite on the fabric clock
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set budget [expr {$shift ? 4000 : 1100}]
set_input_delay {*}$fabric_edge -max $budget $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max $budget $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Resets
if {$mode eq "func"} {
  # rst_n and hresetn are asynchronous, so their delay counts from no clock
  set_input_delay 0 [get_ports {rst_n hresetn}]
  # With test_mode at 0 the asynchronous resets reach only the first flops
  # of the two-flop reset synchronizers. Bound them to one core period.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n hresetn}]
  # The second synchronizer flop absorbs a reset edge inside the capture
  # window, so the asynchronous resets have no hold check.
  set_false_path -hold -from [get_ports {rst_n hresetn}]
} else {
  # In shift the tester drives both resets through the synchronizer
  # bypass. The layout flow times them alike, within the core cycle, so
  # that the bypass paths get hold repair.
  set budget [expr {$shift ? 4000 : 0}]
  set_input_delay {*}$core_edge -max $budget [get_ports rst_n]
  set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
  set_input_delay {*}$fabric_edge -max $budget [get_ports hresetn]
  set_input_delay {*}$fabric_edge -min 0 [get_ports hresetn]
}

# Scan ports
# Outside shift the tester holds them, so they take the stream's budget
# and the chain ends stay timed. In the layout flow scan_en and scan_in get
# hold repair and scan_en a buffer tree of its own. Chains 0 to 6 run on
# clk and chain 7 on hclk.
set budget [expr {$shift ? 4000 : 350}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$fabric_edge -max $budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max $budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[7]}]
# Sign-off times scan_en only in shift. In layout mode it has the whole core
# cycle, as the stream's budget at 769 ps only adds buffers to its tree.
if {$mode eq "shift"} {
  set_input_delay {*}$core_edge -max $budget [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
} elseif {$mode eq "layout"} {
  set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}
if {$mode eq "layout"} {
  set_input_delay {*}$core_edge -max 0 [get_ports test_mode]
  set_input_delay {*}$core_edge -min 0 [get_ports test_mode]
}

# Crossings between clk and hclk
# Every path between the two clocks ends at a two-flop synchronizer, or
# carries held data (request address, write flag and data, acknowledge read
# data) that the synchronized request or acknowledge qualifies two edges
# later.
if {$shift} {
  # The tester times rst_n and scan_en to clk, and they also reach hclk
  # registers, so in shift the bounds name registers and leave those ports
  # to their shift budget
  set core_side [all_registers -clock clk]
  set fabric_side [all_registers -clock hclk]
} else {
  # Synthesis gates no clock of a register that an exception names, so
  # outside shift the bounds name the clocks
  set core_side [get_clocks clk]
  set fabric_side [get_clocks hclk]
}

# Bound core to fabric crossings to one core period, so held data settles
# ahead of its qualifier
set_max_delay -ignore_clock_latency $core_period -from $core_side -to $fabric_side
# Core to fabric crossings have no hold check, since the clocks have no
# phase relation and the synchronizers take any arrival
set_false_path -hold -from $core_side -to $fabric_side

# Bound fabric to core crossings to one core period, so held data settles
# ahead of its qualifier
set_max_delay -ignore_clock_latency $core_period -from $fabric_side -to $core_side
# Fabric to core crossings have no hold check, since the clocks have no
# phase relation and the synchronizers take any arrival
set_false_path -hold -from $fabric_side -to $core_side
