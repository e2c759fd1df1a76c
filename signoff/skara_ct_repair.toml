include = ["signoff/skara_ct.limits.toml", "signoff/skara_ct.power.toml"]
design = "build/repair/skara_ct.json"
patience = 4

# the repaired partition's views (repair/repair.mk)
[vars]
port_views = "build/repair/build/ct_port/abstract_rebuild"

# the repaired copy's synthesized netlist and layout
[files]
synth = "build/repair/build/skara_ct/results/asap7/skara_ct/base/1_2_yosys.v"
odb = "build/repair/build/skara_ct/results/asap7/skara_ct/base/6_final.odb"
gds = "build/repair/build/skara_ct/results/asap7/skara_ct/base/6_final.gds"

# The chip's view of the top stays: ports, pins, their order and the outline
# of release 1.2's top, which release 1.3's sign-off held frozen as well.
# They are read from release 1.2's top floorplanned from the project's own
# files against the repaired partition's views (`make repair-frozen-top`):
# the outline and every pin are drawn at floorplan by release 1.2's scripts,
# and the partition's frozen check holds the views' outline and pins to
# release 1.2's.
[frozen]
start = "build/repair/frozen/results/asap7/skara_ct/base/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the repaired top is placed and routed from synthesis with release 1.2's floorplan and pin plan and release 1.3's synthesis patch, so that chip integration keeps its boundary"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "ct_port"
lef = "$port_views/ct_port.lef"
gds = "build/repair/build/ct_port/results/asap7/ct_port/rebuild/6_final.gds"
report = "build/signoff/ct_port_repair/report.json"
lib = { slow = "$port_views/ct_port_slow.lib", typical = "$port_views/ct_port_typical.lib", fast = "$port_views/ct_port_fast.lib" }

# scan chain ports in function, where scan_enable is low, each on the clock
# that shifts its flops in function's trees; the partitions' lane chains end
# at the end of their lane trees, which the top's mean arrival does not
# include, so their outputs get 0.1 ns of output delay and the core chains'
# outputs 0.5 ns (constraints/skara_ct.sdc)
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

# configuration status, read by the chip's control block; the specification
# gives this port no budget, and the SDC gives it the beam output's 0.5 ns
[[timing.port]]
name = ["config_error*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[mode]]
name = "func"
sdc = ["build/repair/src/constraints/skara_ct.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["build/repair/src/constraints/skara_ct.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains (0 to 3) are stitched after global placement, and the RTL ties their outputs low"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_reset_sync.meta", "u_clock_reset.u_reset_sync.sync"]
modes = ["func"]
reason = "the core reset from its pin, asserted asynchronously and released through the core reset synchronizer (ct_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["p*_tx_rst_n", "p*_rx*_rst_n"]
to = ["u_scheduler.u_lane_sync.meta"]
modes = ["func"]
reason = "each lane reset's level reaches the scheduler through ct_sync2, which holds that port's slots while any of its lanes is in reset"

[[crossing]]
scheme = "other"
from = ["p*_tx_rst_n", "p*_rx*_rst_n"]
to = ["u_port*.tx_rst_n", "u_port*.rx*_rst_n"]
modes = ["func"]
reason = "lane resets to the partitions' pins, which release them through ct_reset_sync in the lane and core domains; the partition's own sign-off checks that crossing as a reset, and the top's check stops at the macro's pin"
