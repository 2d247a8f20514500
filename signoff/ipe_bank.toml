include = "signoff/ipe_bank.limits.toml"
design = "designs/ipe_bank.json"

[files]
synth = "build/ipe_bank/1_synth.v"
odb = "build/ipe_bank/6_final.odb"
gds = "build/ipe_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipe_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipe_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]
