include = "signoff/ct_port.limits.toml"
design = "build/repair/ct_port.json"

# the repaired copy's synthesized netlist and layout (repair/repair.mk)
[files]
synth = "build/repair/build/ct_port/results/asap7/ct_port/rebuild/1_2_yosys.v"
odb = "build/repair/build/ct_port/results/asap7/ct_port/rebuild/6_final.odb"
gds = "build/repair/build/ct_port/results/asap7/ct_port/rebuild/6_final.gds"

# The top's pin plan and routing to the partition stay valid only if the
# repaired partition keeps release 1.2's ports, pins, their order and the
# outline. They are read from release 1.2's floorplan database (`make
# floorplan-ct_port`), where the outline is drawn and every pin is placed
# from the pin plan (flow/ct_port/pins.tcl, read as IO_CONSTRAINTS);
# flow/ct_port/io_placement.tcl skips the pin placer, and no later stage of
# release 1.2 adds a port or moves a pin.
[frozen]
start = "build/ct_port/results/asap7/ct_port/base/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
except = ["frame_tag*", "rxw_tag*", "status_tag*", "frame_strobe", "rxw_data[99]", "status_flags[0]", "status_parity"]
reason = "the repaired partition is placed and routed from synthesis inside release 1.2's outline and pin plan, with the rebuild's configuration, so that the top keeps its boundary; the six pins of the received-frame tags are new ports of the repair, placed on free tracks of the core edge (repair/pins.patch), and every other port and pin keeps its place; the four pins after a new one in the edge order (frame_strobe, rxw_data[99], status_flags[0] and status_parity) keep their places and shapes, and only their predecessor in pin_order changes"

# Where a lane chain passes between the lane tree and the core tree, a
# lockup latch on the clock of the flop before it holds the bit for half a
# shift cycle (rebuild/ct_port/scan_stitch.tcl).
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, one at each change of clock tree in the lane chains; they sit on the scan path alone, which carries nothing in function"

# the core tree's mean arrival within 10 ps of release 1.2's (181.3 ps at
# SS, 118.3 ps at FF), against which the top's trunk is balanced
[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
min = 0.1713
max = 0.1913

[[goal]]
figure = "clock_arrival_core_clk_func_FF_ns"
min = 0.1083
max = 0.1283

# The SRAM wrapper is among the design's files, although the partition holds no
# SRAM, so its model is named here.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# port budgets
# The core side is registered on both sides of the boundary, so each side
# takes half the cycle. The lanes keep the top's 400 ps at its pins plus 50 ps
# of top wiring, against this pin.
[[timing.port]]
name = ["core_rst_n", "txw_*", "cfg_*", "frame_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["rxw_*", "status_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rx0_data*", "rx1_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = ["tx0_data*", "tx1_data*"]
modes = ["func"]
output_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["build/repair/src/constraints/ct_port.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/repair/src/constraints/ct_port.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the outputs low"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_cdc.write_gray", "u_tx_cdc.read_gray", "u_rx0_elastic.write_gray", "u_rx1_elastic.write_gray"]
reason = "Gray pointers of the TX crossing FIFO and the elastic buffers, one bit changing per step, through ct_sync2"

# The top bit of a Gray count equals the binary count's top bit, and both
# registers of the TX crossing FIFO's write side take the same enable and
# reset, so synthesis keeps one flop for both, named write_pointer[3].
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_cdc.write_pointer[3]"]
reason = "the top bit of the TX crossing FIFO's Gray write pointer, merged by synthesis with the binary pointer's top bit (equal by construction), through ct_sync2 like the other Gray bits"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n"]
to = ["u_tx_core_reset_sync.meta", "u_rx0_core_reset_sync.meta", "u_rx1_core_reset_sync.meta"]
reason = "the core reset reaches each lane side as a level through ct_sync2, so that no core flop drives an asynchronous reset"

[[crossing]]
scheme = "qualified"
from = ["u_tx_cdc.entry_gen[*].beat"]
to = ["u_tx_cdc.read_data"]
reason = "FIFO beats, read only below the synchronized write pointer, which trails each write by two tx_clk edges"

[[crossing]]
scheme = "qualified"
from = ["u_rx0_elastic.entry_gen[*].stored", "u_rx1_elastic.entry_gen[*].stored"]
to = ["u_rx0_elastic.read_data", "u_rx0_elastic.read_mark", "u_rx1_elastic.read_data", "u_rx1_elastic.read_mark"]
reason = "elastic buffer entries, read only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n", "rx0_rst_n", "rx1_rst_n"]
modes = ["func"]
reason = "lane resets from the top's pins, asserted asynchronously and released through ct_reset_sync in the lane and in the core domain"
