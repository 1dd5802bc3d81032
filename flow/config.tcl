# DESIGN
set design dfe_chip
set build_dir build/$design
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set io_lef $platform_dir/lef/sg13g2_io.lef
set bondpad_lef $platform_dir/lef/bondpad_70x70.lef

set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set sram_lefs {}
foreach master $sram_masters {
    lappend sram_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}

# Liberty by corner: standard cells, SRAMs, then pads at the matching core voltage
set corner_names {slow fast}
set corner_suffix(slow) {slow_1p08V_125C}
set corner_suffix(fast) {fast_1p32V_m40C}
set sram_suffix(slow) {slow_1p08V_125C}
set sram_suffix(fast) {fast_1p32V_m55C}
set io_suffix(slow) {slow_1p08V_3p0V_125C}
set io_suffix(fast) {fast_1p32V_3p6V_m40C}
foreach corner $corner_names {
    set libs($corner) [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix($corner).lib]
    foreach master $sram_masters {
        lappend libs($corner) $kit_dir/sg13g2_sram/lib/${master}_$sram_suffix($corner).lib
    }
    lappend libs($corner) $kit_dir/sg13g2_io/lib/sg13g2_io_$io_suffix($corner).lib
}

# Pads, fillers and bond pads are placed by the pad script alone, and the platform's
# bar on sg13g2_lgcp_1 and sg13g2_slgcp_1 is lifted for our clock gates.
set dont_use_cells {
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_IOPad*
    sg13g2_Corner
    sg13g2_Filler*
    bondpad_*
}

# SYNTHESIS
set clock_gate_cell sg13g2_slgcp_1
set tie_hi_cell {sg13g2_tiehi L_HI}
set tie_lo_cell {sg13g2_tielo L_LO}
set abc_driver_cell sg13g2_buf_4
set abc_load_ff 6.0
set abc_period_ps 7140
set synth_dont_use_cells {sg13g2_dlygate*}   ;# delay cells come only from dly_fixed, which the flow keeps

# SCAN
set tie_fanout 8                  ;# Liberty's fanout limit
set scan_exclude_clocks {tck}       ;# TAP and boundary register
set scan_chains 4
set scan_in_ports {smp_data[0] smp_data[1] smp_data[2] smp_data[3]}
set scan_out_pins {
    u_core.g_scan_mux[0].u_scan_mux.u_cell/A1
    u_core.g_scan_mux[1].u_scan_mux.u_cell/A1
    u_core.g_scan_mux[2].u_scan_mux.u_cell/A1
    u_core.g_scan_mux[3].u_scan_mux.u_cell/A1
}
set scan_sync_first_stages {*.meta *.meta\[*\] *.stage1}   ;# a chain never ends on one
# The registers that the scan input ports (smp_data[3:0]) feed in func: a chain never starts on one.
set scan_head_excluded {{u_core.u_smp_rx.rise_data_n\[[0-3]\]} {u_core.u_smp_rx.fall_data\[[0-3]\]}}
set keep_masters {sg13g2_dlygate4sd3_1}

# FLOORPLAN
set core_utilization 0.53
set utilization_margin 0.05       ;# timing repair at placement may add this much
set site CoreSite
set row_height 3.78
set site_width 0.48
set core_margin 50.0              ;# core edge to the pad ring: power ring and pad escapes
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_route_layer Metal2
set max_route_layer Metal5
# Metal2 carries the SRAM pins and most local wiring, so it keeps the most room; crowding it
# slows detailed routing far more than it helps global routing.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# PADS
set pad_depth 180.0
set bondpad_size 70.0
set sealring_offset 70.0
set io_filler_cells {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Ring order: north and south run west to east, east and west run south to north.
# Supply entries name the pad master; the pad script hands them out in instance-name order.
# Most signal pads face a macro row or column, and their nets reach the logic over it on Metal5 or past
# its end.
set pads_north {
    tck tms tdi trst_n IOVDD VDD VSS IOVSS VDD tdo rst_n core_clk irq
}
set pads_east {
    VSS spi_sclk spi_cs_n spi_mosi spi_miso IOVSS VDD dec_data[0] dec_data[1] dec_data[2] dec_data[3] dec_valid dec_clk
}
set pads_south {
    smp_data[7] smp_data[8] smp_data[9] smp_data[10] smp_data[11] VDD VSS IOVDD VSS smp_data[12] smp_data[13] smp_data[14] smp_data[15]
}
set pads_west {
    smp_clk smp_data[6] smp_data[5] smp_data[4] smp_data[3] VSS VDD smp_data[2] smp_data[1] smp_data[0] smp_frame IOVDD IOVSS
}
array set supply_pad_master {
    VDD sg13g2_IOPadVdd
    VSS sg13g2_IOPadVss
    IOVDD sg13g2_IOPadIOVdd
    IOVSS sg13g2_IOPadIOVss
}

# MACROS
# Each macro is found by master and by a pattern on its instance path; pins lie on the
# south edge in R0, so MX turns them north, R90 east and MXR90 west.
# At two lanes, lane l owns u_wff[l] and u_wff[l + 2], so each lane's pair shares a row on the north
# or south core edge. The feedback and delay-line macros stand in columns on the west and east
# core edges with their pins facing the centre, so the logic between the rows is one region.
set macro_rows {
    north  {wff 0 wff 2}
    south  {wff 1 wff 3}
}
set macro_columns {
    west {wfb 0 dly lo}
    east {wfb 1 dly hi}
}
set macro_orient(north) R0
set macro_orient(south) MX
set macro_orient(west) R90
set macro_orient(east) MXR90
set column_spacing 2.0            ;# SRAM edge shapes broke Metal2 and Metal4 spacing when abutted
set column_clearance 20.0         ;# least gap between a column and a row, for the row's pins at its ends
set macro_halo 10.0
set macro_match(wff) {wff}
set macro_match(wfb) {wfb}
set sram_for(wff) RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_for(wfb) RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_for(dly,lo) RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_for(dly,hi) RM_IHPSG13_1P_256x32_c2_bm_bist

# POWER GRID
set ring_width 10.0
set ring_spacing 6.0              ;# TM2.bR: lines over 5 um wide keep 5 um from a long parallel neighbour
set ring_core_offset 8.0
set mesh_width 4.0
set mesh_pitch 80.0
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# PLACEMENT
set place_density 0.60
set ocv_derate 0.05
set scratch_sdc $build_dir/scratch.sdc
