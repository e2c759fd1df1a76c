include = "signoff/ct_port.limits.toml"
design = "designs/ct_port.json"

[files]
synth = "build/ct_port/results/asap7/ct_port/base/1_2_yosys.v"
odb = "build/ct_port/results/asap7/ct_port/base/6_final.odb"
gds = "build/ct_port/results/asap7/ct_port/base/6_final.gds"

# The partition is tested where it stands, in the top's bench, which needs the
# top's SRAM model.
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
sdc = ["constraints/ct_port.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ct_port.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the outputs low"
