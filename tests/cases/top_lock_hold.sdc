# Noosa-EXP top constraints with a planted fault

# Units are ps and fF. The mode comes from SIGNOFF_MODE or TOP_MODE (func by default).
set mode func
foreach name {SIGNOFF_MODE TOP_MODE} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set mode $::env($name)
        break
    }
}
if {$mode ni {func shift}} {
    error "top.sdc: unknown mode $mode"
}

# Core clock from the PLL, reference clock from its pin
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
if {$mode eq "func"} {
    create_clock -name core_clk -period 1111 [get_pins u_pll/CLK_OUT]
    set data_clock core_clk
} else {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set data_clock scan_clk
}

# Pick the mode at the test clock multiplexers and scan enable.
# In shift both multiplexers pass scan_clk and the PLL is bypassed.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The tester holds scan_clk low outside scan.
    set_case_analysis 0 [get_ports scan_clk]
} else {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# Forwarded link clocks: the partner's clock, taken from each slice's tree at its outer edge
for {set n 0} {$n < 8} {incr n} {
    if {$mode eq "func"} {
        create_generated_clock -name link${n}_clk -source [get_pins u_pll/CLK_OUT] -master_clock core_clk \
            -divide_by 1 [get_ports link${n}_clk]
    } else {
        create_generated_clock -name link${n}_clk -source [get_ports scan_clk] -master_clock scan_clk \
            -divide_by 1 [get_ports link${n}_clk]
    }
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates: 5% on cells and wires
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# Derate the PLL by 10%, because its views are written from data sheet figures of one corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */noosa_pll]
set_timing_derate -cell_delay -cell_check -late 1.10 [get_lib_cells */noosa_pll]

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $data_clock]

# Link interfaces
set link_inputs [get_ports {link*_rx_valid link*_rx_data[*] link*_rx_ctrl[*] link*_tx_credit link*_partner_up}]
set link_outputs [get_ports {link*_rx_credit link*_rx_credit_tag[*] link*_tx_valid link*_tx_data[*] link*_tx_ctrl[*] link?_up}]
set_input_delay {*}$outside -max 445 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 445 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Scan interface, half of the period of the clock of the registers it reaches
set scan_half [expr {$data_clock eq "core_clk" ? 555.5 : 5000.0}]
set_input_delay {*}$outside -max $scan_half [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_half [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Asynchronous inputs
# rst_n has no clock and changes at any time. Bound it to one core period into the synchronizers
# and their clears, in both modes, and drop its hold check, because every domain releases it
# through a synchronizer of its own.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# LOCK has no clock either, and the PLL's views give it no timing arc. The bound makes the pin
# the start of its paths into the lock synchronizer and the core reset clear, which are timed
# against one core period. No hold check starts at the pin, so it has no hold exception.
set_max_delay 1111 -ignore_clock_latency -from [get_pins u_pll/LOCK]

# Planted fault: a hold exception from LOCK, at which no path starts. The constraint check
# must fail on it.
set_false_path -hold -from [get_pins u_pll/LOCK]

if {$mode eq "shift"} {
    # Both test clock multiplexers pass scan_clk alone here. ref_clk still reaches the reference
    # registers through a consensus term of its multiplexer, which test_mode = 1 holds still, so
    # the two clocks never meet at a register. The group joins scan_clk and ref_clk only.
    set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks ref_clk]

    # This path lies inside scan_clk, because the soft reset register shifts like every other.
    # test_mode = 1 takes soft_reset_active out of the core reset clear, but synthesis builds the
    # clear as one AO32 with rst_n on both terms, so case analysis cannot block it and the timer
    # reports a removal check on a path that never switches. The scan shift run (make scan-shift)
    # asserts the mask instead, and fails if the clear ever differs from rst_n while
    # soft_reset_active toggles.
    set_false_path -from [get_cells u_clkrst.soft_reset_active*] -to [get_cells u_clkrst.u_core_reset_sync.*]
}

if {$mode eq "func"} {
    # Bound the requests from core_clk to one core period into their ref_clk synchronizers,
    # instead of a clock group, so that a path left unsynchronized still fails.
    set to_ref_sync [get_pins {u_clkrst.u_soft_request_sync.first_stage*/D u_clkrst.u_pll_request_sync.first_stage*/D}]
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to $to_ref_sync
    set_false_path -hold -from [get_clocks core_clk] -to $to_ref_sync

    # Bound the acknowledge from ref_clk into its core_clk synchronizer the same way.
    set to_core_sync [get_pins {u_clkrst.u_pll_ack_sync.first_stage*/D}]
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks ref_clk] -to $to_core_sync
    set_false_path -hold -from [get_clocks ref_clk] -to $to_core_sync

    # The held PLL control word crosses from core_clk to ref_clk. It is stable while its request
    # crosses, so it is bounded like the request.
    set ref_control [get_cells {u_clkrst.div_reg* u_clkrst.trim_reg* u_clkrst.bypass_reg*}]
    set_max_delay 1111 -ignore_clock_latency -from [get_cells u_clkrst.pll_held_data*] -to $ref_control
    set_false_path -hold -from [get_cells u_clkrst.pll_held_data*] -to $ref_control

    # The control copy crosses back from ref_clk to core_clk. It is loaded only while no write is
    # in flight, so it is bounded like the acknowledge.
    set_max_delay 1111 -ignore_clock_latency -from $ref_control -to [get_cells u_clkrst.pll_ctrl*]
    set_false_path -hold -from $ref_control -to [get_cells u_clkrst.pll_ctrl*]

    # Scan chain 16 passes through the reference-domain flops behind its first flop. The scan
    # inputs exist only after the flops are swapped in the layout.
    set core_scan_inputs [get_pins -quiet -of_objects [all_registers -clock core_clk -edge_triggered] -filter "lib_pin_name == SI"]
    set ref_scan_inputs [get_pins -quiet -of_objects [all_registers -clock ref_clk -edge_triggered] -filter "lib_pin_name == SI"]
    if {[llength $ref_scan_inputs]} {
        # Bound the chain's step from core_clk into the ref_clk flops like the other crossings.
        # It carries data only in shift, where both domains run on scan_clk and this line is not
        # read, because scan_en = 0 leaves every scan input unselected here.
        set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to $ref_scan_inputs
        set_false_path -hold -from [get_clocks core_clk] -to $ref_scan_inputs

        # Bound the chain's step from the last ref_clk flop back into core_clk the same way.
        set_max_delay 1111 -ignore_clock_latency -from [get_clocks ref_clk] -to $core_scan_inputs
        set_false_path -hold -from [get_clocks ref_clk] -to $core_scan_inputs
    }

    # The soft reset from ref_clk asserts the core_clk reset synchronizer asynchronously and is
    # released through its two flops, so it is bounded like the other crossings.
    set core_reset_sync [get_cells u_clkrst.u_core_reset_sync.*]
    set_max_delay 1111 -ignore_clock_latency -from [get_cells u_clkrst.soft_reset_active*] -to $core_reset_sync
    set_false_path -hold -from [get_cells u_clkrst.soft_reset_active*] -to $core_reset_sync
}
