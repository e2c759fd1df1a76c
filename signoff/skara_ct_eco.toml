include = ["signoff/skara_ct.limits.toml", "signoff/skara_ct.power.toml"]
design = "design.json"
patience = 4

# the partition's views; CI points this at the views of its own placement
[vars]
port_views = "build/ct_port/abstract"

# the ECO's synthesized netlist of the patched copy, and its layout
[files]
synth = "build/skara_ct/results/asap7/skara_ct/eco/1_2_yosys.v"
odb = "build/skara_ct/results/asap7/skara_ct/eco/6_final.odb"
gds = "build/skara_ct/results/asap7/skara_ct/eco/6_final.gds"

# The released layout is the start: ports, pins, their order, the outline,
# the place of every released cell and the clock tree stay.
[frozen]
start = "build/skara_ct/results/asap7/skara_ct/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the import
  "u_config/_7538_", "u_config/_7539_", "eco1_ungated_*", "balance_12", "balance_21",
  "u_config/_5580_", "u_config/_5581_", "u_config/_5584_", "u_config/_5586_",
  # the repair round's resized cells, legalized again
  "u_config/_4078_", "u_config/_4996_", "u_config/_5105_", "u_config/_6450_",
  "u_config/place15436", "u_ingest/_353_",
  # the repair round's flops moved onto their nearest leaf
  "u_memory/u_pair_port1/chain_data*103*_DFF_P_", "u_memory/u_pair_port1/chain_data*219*_DFF_P_",
  # clock buffers swapped to the faster flavour for hold, in the repair
  # round and the shift-mode step
  "balance_76", "balance_77", "balance_78", "balance_79", "balance_80",
  "balance_81", "balance_82", "balance_98", "balance_99", "balance_100",
  "balance_101", "balance_102", "balance_152", "balance_212", "balance_512",
  "wire20531", "wire20532", "wire20545", "wire20557",
]
reason = "the import removes the two clock gates that synthesis inferred in the configuration decoder and puts a buffer (eco1_ungated_*) in each one's place, so the tree buffer below each gate (balance_12, balance_21) has a new driver, since the clock plan keeps the decoder ungated; it sweeps the four cells of config_error[0]'s released cone that the resynthesized cone replaces. The release's repair round then resizes six cells on the new enable and select paths, which move in legalization, moves two flops onto their nearest clock leaf for clock slew, and, with the shift-mode step, swaps 19 delay buffers of the tree to the faster flavour (same outline and wires) for hold"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 3000

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "ct_port"
lef = "$port_views/ct_port.lef"
gds = "build/ct_port/results/asap7/ct_port/base/6_final.gds"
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
sdc = ["constraints/skara_ct.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/skara_ct.sdc"]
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
