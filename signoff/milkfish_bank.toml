include = "signoff/milkfish_bank.limits.toml"
design = "designs/milkfish_bank.json"

[files]
synth = "build/milkfish_bank/synth.v"
odb = "build/milkfish_bank/final.odb"
gds = "build/milkfish_bank/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# The top's descriptor store, which the top's testbench around the partition needs
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/milkfish_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/milkfish_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched into two chains after global placement, replacing the RTL's tied scan outputs"

# Partition port budgets, one set for all four placements at the top. Both
# sides of every port are registered, and the far banks' wire takes about
# 200 ps of the 1000 ps cycle, so each side gets 450 ps and the outside 550 ps.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
