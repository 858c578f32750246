include = ["signoff/milkfish_tla.limits.toml", "signoff/milkfish_tla.sources.toml"]
design = "designs/milkfish_tla.json"

# The whole design is about 150,000 cells, so every tool gets three times
# its usual time.
patience = 3

[files]
synth = "build/milkfish_tla/synth.v"
odb = "build/milkfish_tla/final.odb"
gds = "build/milkfish_tla/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# The partition's views from its routed database, a Liberty view a corner
[[macro]]
name = "milkfish_bank"
lef = "build/milkfish_bank/views/milkfish_bank.lef"
gds = "build/milkfish_bank/final.gds"
lib = { slow = "build/milkfish_bank/views/milkfish_bank_slow.lib", typical = "build/milkfish_bank/views/milkfish_bank_typical.lib", fast = "build/milkfish_bank/views/milkfish_bank_fast.lib" }
report = "build/signoff/milkfish_bank/report.json"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/milkfish_tla.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/milkfish_tla.shift.sdc"]

# Every port is driven by a BUFx4 and loaded with 10 fF. Ports without an
# entry of their own, and every port in shift mode, are held to the linear
# port's budget, the tightest of the three.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched into chains after global placement, replacing the RTL's tied scan outputs"
