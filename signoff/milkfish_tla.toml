include = "signoff/milkfish_tla.limits.toml"
design = "designs/milkfish_tla.json"

[files]
synth = "build/milkfish_tla/synth.v"
odb = "build/milkfish_tla/final.odb"
gds = "build/milkfish_tla/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/milkfish_tla.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/milkfish_tla.shift.sdc"]
