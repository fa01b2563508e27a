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

# Ring port handshake levels and in-reset bits, two flops in the receiving domain
[[crossing]]
scheme = "synchroniser"
from = ["ring.port.request", "ring.port.ring_in_reset", "ring.regs.acknowledge", "ring.regs.core_in_reset"]
reason = "four-phase request and acknowledge levels and each half's in-reset bit"

# Reset pins into their own domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_sync.first"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized on core_clk and used synchronously"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_reset_sync.first"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized on ring_clk and used synchronously"

# Held request fields, read by the core half only after the request level is synchronized
[[crossing]]
scheme = "qualified"
from = ["ring.port.request_wdata", "ring.port.request_addr", "ring.port.request_write"]
reason = "held stable from acceptance until the acknowledge is seen, and sampled only under the synchronized request"

# Held response, taken by the ring half only after the acknowledge level is synchronized
[[crossing]]
scheme = "qualified"
from = ["ring.regs.response_rdata", "ring.regs.response_error"]
reason = "held stable while the acknowledge is high, and taken only under the synchronized acknowledge"

# Scan flops are swapped and stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches eight chains after synthesis; the RTL ties scan_out low"
