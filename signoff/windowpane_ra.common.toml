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
from = ["u_core.spi_read_toggle", "u_core.spi_write_toggle", "u_core.spi_status_toggle"]
reason = "The read, write and status requests leave the SPI domain as toggles, and each enters the core domain through a two-stage wp_sync in the register file."

[[crossing]]
scheme = "qualified"
from = ["u_core.spi_addr", "u_core.spi_write_data"]
reason = "Address and write data stay still in the SPI domain from a request toggle until the core acknowledges it, and the core uses them only after the synchronised toggle."

[[crossing]]
scheme = "other"
from = ["u_core.spi_read_data"]
to = ["u_core.u_spi.shift"]
reason = "Read data is loaded in the core domain before the acknowledging toggle crosses back, and held for the whole SPI byte that shifts it out. The shift register loads it at a byte boundary that the frame sets, and the status byte tells the host that it is valid."

[[crossing]]
scheme = "other"
from = ["u_core.spi_status"]
to = ["u_core.u_spi.shift"]
reason = "The core loads all four status bits in one cycle, at most four core cycles after the status toggle of bit 2, and holds them until the toggle of the next frame. The shift register takes them at bit 8, at least six spi_sclk periods (240 ns) after that toggle, so the byte always shows one state of the core."

[[crossing]]
scheme = "other"
from = ["spi_cs_n", "rst_n"]
to = ["u_core.u_resets.frame_armed"]
modes = ["func", "bist"]
reason = "frame_armed samples spi_cs_n without a synchroniser, and rst_n clears it while spi_cs_n is low. It rises only at a core edge that saw spi_cs_n high, so a late or metastable value meets a frame reset held by spi_cs_n high, or a fall of spi_cs_n with spi_sclk low and every frame flip-flop at its reset value."

[[crossing]]
scheme = "other"
from = ["u_core.u_resets.frame_armed"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "frame_armed reaches the reset pins of the SPI frame logic only through an AND with spi_cs_n low. It falls with rst_n inside a frame and rises only at a core edge that saw spi_cs_n high, so the frame logic is released only by a fall of spi_cs_n."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_resets.*"]
modes = ["func", "bist"]
reason = "The chip reset is released into the core domain through its reset synchroniser."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.spi_addr", "u_core.spi_write_data", "u_core.spi_read_toggle", "u_core.spi_write_toggle",
      "u_core.spi_status_toggle"]
modes = ["func", "bist"]
reason = "rst_n resets the SPI request toggles and their address and data registers directly, because spi_sclk runs only inside frames. They load only at bits 2, 8 and 24 of a frame that the frame reset has let run, and after a release of rst_n inside a frame the frame logic stays in reset until spi_cs_n has risen and fallen again, so the release never meets a change at their inputs."
