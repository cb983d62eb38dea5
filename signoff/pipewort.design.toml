[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[timing.macro_pin]]
name = ["u_pad_host_irq/pad", "u_pad_host_ack/pad", "u_pad_spi_miso/pad", "u_pad_test_scan_out_*/pad", "u_pad_test_bist_done/pad", "u_pad_test_bist_fail/pad"]
reason = "The 10 pF board load of the specification is above the output pads' Liberty max_capacitance but inside their delay tables."

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "Scan chains are stitched after placement; the RTL declares the scan ports with outputs tied low."

[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches hold the scan bit for half a cycle where a chain changes clock branch; they are transparent only in scan shift."

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["test_bist_start"]
to = ["u_core.u_bist_start_sync.u_stage1"]
reason = "The tester's BIST start pin is asynchronous and passes a two-flop synchroniser."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_port.u_fifo.write_gray[*]_reg", "u_core.u_sample_port.u_fifo.read_gray[*]_reg"]
reason = "Gray-coded pointers of the sample FIFO, each through a two-flop synchroniser into the other domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_reg", "u_core.u_regs.u_bridge.spi_ack_reg"]
reason = "Request and acknowledge levels of the SPI bridge's handshake, each through a two-flop synchroniser."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n asserts asynchronously and is released through the reset synchronisers of the core and sample domains."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_port.running_reg"]
reason = "The sample domain's running flag is a level that passes the two-flop synchroniser u_running_sync into the core domain, where it becomes stream_valid."

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.reset_bits[0]_reg"]
reason = "The sample-domain soft reset from the register unit reaches only reset synchronisers."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.u_bridge.spi_rdata[*]_reg"]
reason = "Read data is held in the core domain until the SPI side has seen the synchronised acknowledge, which selects its capture."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.write_reg", "u_core.u_spi.wdata[*]_reg", "u_core.u_spi.addr[*]_reg"]
reason = "Command, address and write data are held in the SPI domain while the request is high; the core side copies them after its synchroniser sees the request."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_port.u_fifo.entries[*][*]_reg"]
reason = "FIFO words are read in the core domain only behind the synchronised Gray write pointer."
