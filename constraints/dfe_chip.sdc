# MODE
set timing_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift capture}} {
    error "SIGNOFF_MODE is '$timing_mode', and must be func, shift or capture"
}

# CORE CLOCK
if {$timing_mode eq "func"} {
    create_clock -name core_clk -period 7.14 [get_ports core_clk]
    set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
} else {
    # In shift and capture the core_clk pad clocks every scanned flop, the sample domain through u_smp_clk_mux.
    create_clock -name scan_clk -period 40.0 [get_ports core_clk]
    set_clock_uncertainty -setup 0.2 [get_clocks scan_clk]
}

# SAMPLE AND DECISION CLOCKS
if {$timing_mode eq "func"} {
    create_clock -name smp_clk -period 20.0 [get_ports smp_clk]
    # Forwarded clock: the receiver captures dec_data and dec_valid on it, so their budgets count from this pin.
    create_generated_clock -name dec_clk -source [get_ports smp_clk] -master_clock smp_clk -divide_by 1 \
        [get_ports dec_clk]
    set_clock_uncertainty -setup 0.4 [get_clocks {smp_clk dec_clk}]
}

# TCK
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 0.4 [get_clocks tck]

# EVERY CLOCK
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# The SCAN instruction sets test_mode, whose register drives the select of u_smp_clk_mux. The register is found
# from that select pin, because the mux instance keeps its RTL name through flattening and the path may gain buffers.
set test_mode_select [get_pins -hierarchical *u_smp_clk_mux*/S]
if {[llength $test_mode_select] != 1} {
    error "expected one select pin of u_smp_clk_mux, found [llength $test_mode_select]"
}
set test_mode_cone [get_fanin -to $test_mode_select -flat]
set test_mode_register [get_cells -of_objects [get_fanin -to $test_mode_select -flat -startpoints_only]]
set test_mode_pin {}
foreach pin [get_pins -of_objects $test_mode_register -filter "direction == output"] {
    if {$pin in $test_mode_cone} {
        lappend test_mode_pin $pin
    }
}
if {[llength $test_mode_pin] != 1} {
    error "expected one register output driving the select of u_smp_clk_mux, found [llength $test_mode_pin]"
}
if {$timing_mode eq "func"} {
    # Functional operation has test_mode low: the sample domain runs on smp_clk and the resets are synchronised.
    set_case_analysis 0 $test_mode_pin
    # OpenSTA's clock network ignores the constant select and would also hang core_clk on every sample register.
    set_disable_timing -from A1 -to X [get_cells -of_objects $test_mode_select]
} else {
    # Scan selects core_clk for the sample domain, the pad reset, and scan_out on dec_data[3:0].
    set_case_analysis 1 $test_mode_pin
}
if {$timing_mode eq "shift"} {
    # smp_frame is scan_en. The tester holds rst_n high through every shift, because the bypassed reset
    # would clear the chains.
    set_case_analysis 1 [get_ports smp_frame]
    set_case_analysis 1 [get_ports rst_n]
} elseif {$timing_mode eq "capture"} {
    # smp_frame is scan_en, low while the capture pulse is applied.
    set_case_analysis 0 [get_ports smp_frame]
}
if {$timing_mode ne "func"} {
    # The tester holds smp_clk and the sample pins that carry no scan input low, so the sample capture is
    # timed in func only.
    set_case_analysis 0 [get_ports smp_clk]
    set_case_analysis 0 [get_ports {smp_data[4] smp_data[5] smp_data[6] smp_data[7] smp_data[8] smp_data[9]}]
    set_case_analysis 0 [get_ports {smp_data[10] smp_data[11] smp_data[12] smp_data[13] smp_data[14] smp_data[15]}]
}

# BOARD
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# SAMPLE PORT
if {$timing_mode eq "func"} {
    set sample_pins [get_ports {smp_data[*] smp_frame}]
    set_input_delay -clock smp_clk -max 4.0 $sample_pins
    set_input_delay -clock smp_clk -min 0.0 $sample_pins
    set_input_delay -clock smp_clk -clock_fall -max 4.0 -add_delay $sample_pins
    set_input_delay -clock smp_clk -clock_fall -min 0.0 -add_delay $sample_pins
}

# SCAN DATA PINS IN FUNC
if {$timing_mode eq "func"} {
    # The flow stitches each chain's head scan data pin (SCD) to smp_data[3:0] behind the delay cells
    # that shift hold needs. In func every scan enable is 0: test_mode is held 0 above and scan_en is
    # test_mode and smp_frame, so each scan flop captures D and nothing is captured through SCD.
    # scripts/scan_enable shows every SCE pin at 0 under this file's case analysis on the final netlist.
    # Before the chains are stitched there are no such pins, and nothing is excepted. Hold stays timed:
    # it costs nothing with the delay cells in place, and the flow repairs shift hold with this file read
    # in func and the scan enable set by hand.
    set chain_head_scan_data {}
    foreach pin [get_fanout -from [get_ports {smp_data[0] smp_data[1] smp_data[2] smp_data[3]}] -endpoints_only -flat] {
        if {[get_property $pin lib_pin_name] eq "SCD"} {
            lappend chain_head_scan_data $pin
        }
    }
    if {[llength $chain_head_scan_data] > 0} {
        # Chain heads' scan data pins: no data is captured there while scan enable is 0 (see above), so one
        # sample period bounds them in place of the core period or half period of their capture clocks.
        set_max_delay 20.0 -ignore_clock_latency -from [get_ports {smp_data[0] smp_data[1] smp_data[2] smp_data[3]}] \
            -to $chain_head_scan_data
    }
}

# DECISION PORT
if {$timing_mode eq "func"} {
    set decision_pins [get_ports {dec_data[*] dec_valid}]
    set_output_delay -clock dec_clk -max 8.0 $decision_pins
    set_output_delay -clock dec_clk -min 0.0 $decision_pins
}

# SCAN PORTS
if {$timing_mode ne "func"} {
    set scan_in_pins [get_ports {smp_data[0] smp_data[1] smp_data[2] smp_data[3]}]
    set_input_delay -clock scan_clk -max 10.0 $scan_in_pins
    set_input_delay -clock scan_clk -min 0.0 $scan_in_pins
    set scan_out_pins [get_ports {dec_data[*] dec_valid}]
    set_output_delay -clock scan_clk -max 10.0 $scan_out_pins
    set_output_delay -clock scan_clk -min 0.0 $scan_out_pins
}

# JTAG
set_input_delay -clock tck -max 50.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -clock_fall -max 50.0 [get_ports tdo]
set_output_delay -clock tck -clock_fall -min 0.0 [get_ports tdo]

# ASYNCHRONOUS PINS
# SPI and irq have no clock on the board, so each is bounded between its pad and the synchroniser or register
# at the other end, and has no hold check. One core period on the inputs keeps the skew of spi_sclk against
# spi_mosi inside their 15 ns hold less one sampling period. spi_miso must be valid 35 ns after a falling edge,
# of which the synchroniser, edge detection and output register take four core periods.
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_max_delay 7.14 -ignore_clock_latency -from $spi_inputs
set_false_path -hold -from $spi_inputs
set_max_delay 6.4 -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]
set_max_delay 7.14 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# OpenSTA counts a synchroniser input with no clocked arrival as unconstrained, so the SPI inputs arrive at 0 on
# the clock that samples them. The max delay above replaces the check that this would bring.
if {$timing_mode eq "func"} {
    set_input_delay 0.0 -clock core_clk $spi_inputs
} else {
    set_input_delay 0.0 -clock scan_clk $spi_inputs
}

# trst_n resets the TAP, the boundary register and the retimed MBIST start, and is released with TMS high,
# so half a TCK period bounds it.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

if {$timing_mode eq "func"} {
    # rst_n reaches the rst_sync flops alone, and their release is resynchronised, so one core period bounds it.
    set_max_delay 7.14 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
} elseif {$timing_mode eq "capture"} {
    # In capture rst_n bypasses rst_sync into every flop. The tester moves it half a scan period away
    # from the capture edge.
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}

# In scan modes dec_clk carries scan_clk, which the tester does not sample, so one scan period bounds it.
if {$timing_mode ne "func"} {
    set_max_delay 40.0 -to [get_ports dec_clk]
}

# CROSSINGS
if {$timing_mode eq "func"} {
    # core_clk, smp_clk with dec_clk, and tck are asynchronous. A crossing is bounded by the shorter period of the
    # pair from the launching clock pin, so that Gray pointer bits and FIFO words settle within one cycle of the
    # faster clock, and has no hold check.
    set_max_delay 7.14 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {smp_clk dec_clk tck}]
    set_max_delay 7.14 -ignore_clock_latency -from [get_clocks {smp_clk tck}] -to [get_clocks core_clk]
    set_max_delay 20.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks tck]
    set_max_delay 20.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {smp_clk dec_clk}]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {smp_clk dec_clk tck}]
    set_false_path -hold -from [get_clocks {smp_clk tck}] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks tck]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks {smp_clk dec_clk}]
} else {
    # scan_clk and tck are asynchronous. Their crossings are bounded by one scan period and have no hold check.
    set_max_delay 40.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tck]
    set_max_delay 40.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks scan_clk]
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tck]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_clk]
}
