include = "signoff/dfe_chip.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/dfe_chip/1_synth.v"
odb = "build/dfe_chip/6_final.odb"
gds = "build/dfe_chip/6_final.gds"

# CORNERS
# The pad cells' Liberty comes from the IO library at the matching core voltage.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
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
# Functional mode holds every scan enable low.
[[inserted]]
hold = { "sg13g2_sdfrbpq_1/SCE" = 0 }
ports = []
stage = "layout"
reason = "scan flops and chain wiring are added by the flow after synthesis and global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock or edge"

# BOARD LOADS
# The output pads' Liberty limits (about 2.6 pF and 1.2 ns) lie below the 10 pF board load that the
# requirements give; their tables reach the load, so the outside pins are held to the tables' range.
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
