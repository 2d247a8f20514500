include = "signoff/ipe_decoder.limits.toml"
design = "designs/ipe_decoder.json"

[files]
synth = "build/ipe_decoder/1_synth.v"
odb = "build/ipe_decoder/6_final.odb"
gds = "build/ipe_decoder/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipe_decoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipe_decoder.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]
