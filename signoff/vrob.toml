# VROB sign-off configuration

include = "signoff/vrob.limits.toml"
design = "design.json"

# Built by make finish
[files]
synth = "build/flow/results/asap7/vrob/base/1_2_yosys.v"
odb = "build/flow/results/asap7/vrob/base/6_final.odb"
gds = "build/flow/results/asap7/vrob/base/6_final.gds"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["flow/vrob_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vrob_shift.sdc"]

# Own models of the register-file macros, with the LEF's pins
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
