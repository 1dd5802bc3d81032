include = "signoff/dfe_chip.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/dfe_chip/1_synth.v"
odb = "build/dfe_chip/6_final.odb"
gds = "build/dfe_chip/6_final.gds"

# CORNERS
# Sign-off reads the kit's standard-cell Liberty, the revision that the flow and the hand-off views read.
# The pad cells' Liberty comes from the IO library at the matching core voltage.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dfe_chip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_chip.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dfe_chip.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ASYNCHRONOUS INPUTS
# The boundary register's observe cells capture pads and core outputs on tck under SAMPLE and EXTEST,
# when the board holds the pins; its update stage drives the output pads only under EXTEST.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_core.u_bsr.chain", "u_core.bsr_tdo"]
reason = "boundary-scan capture on tck of pads and core outputs that the board and the tester hold still"

[[crossing]]
scheme = "other"
from = ["u_core.bsr_extest", "u_core.u_bsr.g_cell[*].g_drive.held"]
to = ["dec_data", "dec_valid"]
reason = "EXTEST drives the decision pads from the boundary register's update stage, with the core's outputs held off"

[[crossing]]
scheme = "other"
from = ["tdi"]
to = ["u_core.u_tap.bypass", "u_core.u_tap.idcode_shift", "u_core.u_tap.ir_shift", "u_core.u_tap.mbist_shift"]
reason = "TDI is sampled on tck's rising edge; the SDC gives it 50 ns of outside delay from that edge"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_core.u_tap.*", "u_core.u_bsr.*", "tdo_core", "tdo_oe_core", "u_core.bsr_extest", "u_core.g_scan_mux[*].u_scan_mux.sel", "u_core.tap_mbist_start", "u_core.tap_mbist_start_n"]
reason = "IEEE 1149.1 test reset, asynchronous to tck, where the standard has TMS held high while it is released; it clears the TAP (the registers in u_core.u_tap, some named here by their output nets: tdo_core, tdo_oe_core, u_core.bsr_extest, test_mode on the scan muxes' select, u_core.tap_mbist_start), the boundary register, and the retimed MBIST start u_core.tap_mbist_start_n, which reaches core_clk only through the synchroniser u_mbist_start_sync"

# Synthesis merges each Gray pointer's top bit into the binary pointer's, rd_bin[5] of the 32-word
# smp_fifo and rd_bin[3] of dec_fifo.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.core_busy", "u_core.ctrl_run", "u_core.ctrl_sp_reset", "u_core.u_dec_fifo.rd_bin[3]", "u_core.u_dec_fifo.rd_gray", "u_core.u_dec_fifo.u_wr_ptr_sync.d", "u_core.u_frm_err_sync.src_toggle", "u_core.tap_mbist_start_n", "u_core.u_ovf_sync.src_toggle", "u_core.u_smp_fifo.rd_bin[5]", "u_core.u_smp_fifo.rd_gray", "u_core.u_smp_fifo.u_wr_ptr_sync.d"]
reason = "two-flop synchronisers: static control bits, Gray-coded FIFO pointers and toggle events"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "spi_mosi", "spi_sclk"]
to = ["u_core.u_spi.u_cs_sync.meta", "u_core.u_spi.u_sync.meta"]
reason = "the SPI pins are oversampled on core_clk through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_fifo.mem"]
reason = "sample FIFO words, read only behind the synchronised Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_dec_fifo.mem"]
reason = "decision FIFO words, read only behind the synchronised Gray write pointer"

[[crossing]]
scheme = "static"
from = ["u_core.mbist_done", "u_core.mbist_fail"]
to = ["u_core.u_tap.mbist_shift"]
reason = "memory test results, stable once done is set; the TAP reads them after the run ends"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "board reset pin, released through rst_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test modes rst_n bypasses the synchronisers and the tester holds it high through shift and capture"

# SCAN PORTS
# The specification gives the shift rate only; these budgets are ours, a quarter of the 40 ns scan period.
[[timing.port]]
name = ["smp_data[0]", "smp_data[1]", "smp_data[2]", "smp_data[3]"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "dec_data*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "dec_valid"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

# SCAN INSERTION
# The flow swaps flops for scan flops and stitches the chains after placement; the RTL has neither.
# Functional mode holds the scan output muxes on dec_data in their functional input, and every scan
# enable low: the scan flops' (repair upsizes some) and the clock gates', whose SCE passes the clock in
# shift.
[[inserted]]
hold = { "sg13g2_sdfrbpq_1/SCE" = 0, "sg13g2_sdfrbpq_2/SCE" = 0, "sg13g2_slgcp_1/SCE" = 0, "u_core.g_scan_mux*.u_scan_mux.u_cell/S" = 0 }
ports = []
stage = "layout"
reason = "scan flops and chain wiring are added by the flow after synthesis and global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock or edge"

# BOARD LOADS
# The output pads' Liberty limits (2.10 pF for the 16 mA output pad and 2.22 pF for the tri-state pad at
# slow) lie below the 10 pF board load that the requirements give. Their tables reach the load, so the
# outside pins are held to the tables' range.
[[timing.macro_pin]]
name = ["u_pad_irq/pad", "u_pad_tdo/pad", "u_pad_dec_clk/pad", "u_pad_dec_valid/pad", "u_pad_dec_data_0/pad",
    "u_pad_dec_data_1/pad", "u_pad_dec_data_2/pad", "u_pad_dec_data_3/pad", "u_pad_spi_miso/pad"]
reason = "output pads drive the 10 pF board load of the requirements, above the pad's own Liberty limits"

# POWER
# The workload run prints the bounds of its full-load stretch, so SPI set-up stays out of the figure.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
