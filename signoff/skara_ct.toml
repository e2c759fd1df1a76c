include = ["signoff/skara_ct.limits.toml", "signoff/skara_ct.power.toml"]
design = "design.json"
patience = 4

# the partition's views; CI points this at the views of its own placement
[vars]
port_views = "build/ct_port/abstract"

[files]
synth = "build/skara_ct/results/asap7/skara_ct/base/1_2_yosys.v"
odb = "build/skara_ct/results/asap7/skara_ct/base/6_final.odb"
gds = "build/skara_ct/results/asap7/skara_ct/base/6_final.gds"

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
