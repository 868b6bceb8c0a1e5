# Port slice constraints

# Pick the mode from SIGNOFF_MODE, which sign-off sets to func or shift. Synthesis and layout
# read this file with it unset: they get the functional clock with test_mode and scan_en left
# free, so that the layout buffers scan_en and repairs hold on the shift paths too. One file
# for all three readings keeps the budgets alike in each.
set slice_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set slice_mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$slice_mode eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports clk]
    set slice_clock scan_clk
} else {
    create_clock -name core_clk -period 1111 [get_ports clk]
    set slice_clock core_clk
}
set slice_period [get_property [get_clocks $slice_clock] period]
set_clock_uncertainty -setup 35 [get_clocks $slice_clock]
set_clock_uncertainty -hold 10 [get_clocks $slice_clock]

# Forward the clock to the link partner
create_generated_clock -name link_clk -source [get_ports clk] -master_clock $slice_clock -divide_by 1 [get_ports link_clk]
set_clock_uncertainty -setup 35 [get_clocks link_clk]
set_clock_uncertainty -hold 10 [get_clocks link_clk]

# Hold the test inputs per mode
# Case analysis: functional mode runs with the test inputs low.
if {$slice_mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
# Case analysis: scan shift runs with both test inputs high.
if {$slice_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# Derate cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories, whose views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $slice_clock]

# Link receive and transmit (outer edge)
# The top's 445 ps outside budget plus its 40 ps from the link pin to the slice edge
set link_inputs [get_ports {rx_valid rx_data[*] rx_ctrl[*] tx_credit partner_up}]
set link_outputs [get_ports {rx_credit rx_credit_tag[*] tx_valid tx_data[*] tx_ctrl[*] up}]
set_input_delay {*}$outside -max 485 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 485 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Crossbar, allocator and configuration outputs (spine edge)
# Each leaves a slice register and ends at a top register in the same cycle: the top's wire,
# logic and setup take 926 ps, the slice 150 ps.
set spine_outputs [get_ports {xo_valid xo_data[*] req_valid req_dest[*] crd_valid crd_src[*]
    cfg_up_valid cfg_up_data[*] cfg_rdata[*]}]
set_output_delay {*}$outside -max 926 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Crossbar input from the slice's own multiplexer register in the top
set_input_delay {*}$outside -max 200 [get_ports {xi_valid xi_data[*] xi_src[*]}]
set_input_delay {*}$outside -min 0 [get_ports {xi_valid xi_data[*] xi_src[*]}]

# Allocator, configuration handshake and registered reset from the spine's centre
set centre_inputs [get_ports {gnt_valid gnt_dest[*] avail[*] cfg_up_ack rst_n}]
set_input_delay {*}$outside -max 500 $centre_inputs
set_input_delay {*}$outside -min 0 $centre_inputs

# Shared configuration buses; slice_id is tied at the top and timed with the bus it is read beside
set config_inputs [get_ports {cfg_sel cfg_we cfg_addr[*] cfg_wdata[*] cfg_rsp_valid cfg_rsp_data[*] slice_id[*]}]
set_input_delay {*}$outside -max 600 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# Scan ports
# In shift they take half the period plus the top's 600 ps from its west edge. In functional
# mode, and in synthesis and layout, scan_en holds every scan input unselected and scan_out
# carries no function. There a scan input keeps 120 ps inside the slice and a scan output
# 276 ps, because the top's half of the period must carry them between the west edge and the
# farthest slice.
set scan_in_delay [expr {$slice_period - 35 - 120}]
set scan_out_delay [expr {$slice_period - 35 - 276}]
if {$slice_mode eq "shift"} {
    set scan_in_delay [expr {$slice_period / 2 + 600}]
    set scan_out_delay $scan_in_delay
}
set_input_delay {*}$outside -max $scan_in_delay [get_ports {scan_in[*]}]
# The top's port buffer and wire from its west edge give a scan input at least 30 ps, which
# the slice takes as its hold budget, since its first chain flop stands next to the pin.
set_input_delay {*}$outside -min 30 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Test inputs are free in synthesis and layout only
if {$slice_mode eq "flow"} {
    set_input_delay {*}$outside -max 500 [get_ports {test_mode scan_en}]
    set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
}

# Asynchronous link gate
# port_en comes straight from the top's reset synchronizer and may fall while the clock is
# stopped, so it has no clock and no hold check. The bound therefore joins an unclocked pin to
# the gated outputs and lies inside no clock. It is bounded as the single cycle that it
# takes when a soft reset drops it at a clock edge: 1,076 ps less the top's 400 ps to this pin.
# The timer subtracts the 485 ps output budget of the gated ports from the bound, which leaves
# the slice's gate and buffers 191 ps.
set_max_delay -ignore_clock_latency [expr {$slice_period - 35 - 400}] -from [get_ports port_en] -to [get_ports {up rx_credit tx_valid}]
set_false_path -hold -from [get_ports port_en]
