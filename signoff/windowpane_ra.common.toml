# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# CORNERS
# The kit's corners, with the pad ring's Liberty of the same process corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# BOARD LOAD
[[timing.port]]
name = ["*"]
load_ff = 5000

[[timing.macro_pin]]
name = ["u_pad_fr_ready/pad", "u_pad_fr_rclk/pad", "u_pad_res_clk/pad", "u_pad_res_valid/pad", "u_pad_res_data_*/pad",
        "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "The 5 pF board load on every output is above the 30 mA pad's Liberty max_capacitance (2.6 pF), while its delay tables reach 30 pF."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["spi_miso", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops are swapped in and the four chains stitched after synthesis, so the chain outputs differ from the RTL in test mode."

# POWER WORKLOAD
# The allocation steps of the workload run: recount sweeps of all four banks, the larger of the two IR workloads.
[power]
workload = "test=workload"
from_ns = "recount_from_ns"
to_ns = "recount_to_ns"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.spi_read_toggle", "u_core.spi_write_toggle", "u_core.u_spi.g_status[*].u_sync.d"]
reason = "SPI requests and their acknowledgements cross as toggles, and the status bits as levels, each through a two-stage wp_sync."

[[crossing]]
scheme = "qualified"
from = ["u_core.spi_addr", "u_core.spi_write_data"]
reason = "Address and write data stay still in the SPI domain from a request toggle until the core acknowledges it, and the core uses them only after the synchronised toggle."

[[crossing]]
scheme = "other"
from = ["u_core.spi_read_data"]
to = ["u_core.u_spi.shift"]
reason = "Read data is loaded in the core domain before the acknowledging toggle crosses back, and held for the whole SPI byte that shifts it out. The shift register loads it at a byte boundary that the frame sets, and the synchronised status tells the host that it is valid."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_resets.*"]
modes = ["func", "bist"]
reason = "The chip reset is released into the core domain through its reset synchroniser."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*", "u_core.spi_addr", "u_core.spi_write_data", "u_core.spi_read_toggle", "u_core.spi_write_toggle"]
modes = ["func", "bist"]
reason = "The SPI frame logic is reset by rst_n directly and released only while spi_sclk rests low before the first frame, so its release meets no clock edge."
