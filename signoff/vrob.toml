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

# Bump feed points on the M9 straps, as flow/bumps.tcl writes them for the current die
[power]
sources.VDD = [["M9", 19.160, 19.160], ["M9", 19.160, 29.160], ["M9", 9.160, 19.160], ["M9", 9.160, 29.160], ["M9", 109.160, 19.160], ["M9", 109.160, 29.160], ["M9", 119.160, 19.160], ["M9", 119.160, 29.160], ["M9", 59.160, 69.160], ["M9", 59.160, 79.160], ["M9", 69.160, 69.160], ["M9", 69.160, 79.160], ["M9", 159.160, 69.160], ["M9", 159.160, 79.160], ["M9", 169.160, 69.160], ["M9", 169.160, 79.160]]
sources.VSS = [["M9", 64.160, 14.160], ["M9", 64.160, 24.160], ["M9", 74.160, 14.160], ["M9", 74.160, 24.160], ["M9", 164.160, 14.160], ["M9", 164.160, 24.160], ["M9", 174.160, 14.160], ["M9", 174.160, 24.160], ["M9", 14.160, 64.160], ["M9", 14.160, 74.160], ["M9", 24.160, 64.160], ["M9", 24.160, 74.160], ["M9", 114.160, 64.160], ["M9", 114.160, 74.160], ["M9", 124.160, 64.160], ["M9", 124.160, 74.160]]
