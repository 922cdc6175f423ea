include = "signoff/robinia_xip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/robinia_xip.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/robinia_xip.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/robinia_xip.sdc"]

# SRAMs, with antenna gate areas added to a copy of each LEF
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the kit's SRAM Liberty limits these pins to 0.04 ns, below any driver's slew; the SDC holds them to 0.75 ns"

# Ring register access between clk_ring and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request"]
reason = "four-phase request into clk_core through u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_acknowledge"]
reason = "four-phase acknowledge into clk_ring through u_ring_node.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_address", "u_ring_node.access_write_data"]
reason = "loaded only while request and acknowledge are low, and read by the bank once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_done", "u_regs.access_read_data"]
reason = "loaded the cycle before the acknowledge rises, and captured by the ring node once the synchronized acknowledge is high"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset, released through u_rst_core in clk_core and through u_ring_node.u_core_reset_sync in clk_ring"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
modes = ["func"]
reason = "asynchronous ring reset, released through u_rst_ring in clk_ring"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every clear straight from the pins"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Power feed points (power.sources) come with the floorplan, at the crossings
# of the block's met4 straps with the chip's met5 straps.
