include = "signoff/milkfish_bank.limits.toml"
design = "designs/milkfish_bank.json"

[files]
synth = "build/milkfish_bank/synth.v"
odb = "build/milkfish_bank/final.odb"
gds = "build/milkfish_bank/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/milkfish_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/milkfish_bank.shift.sdc"]
