# VROB sign-off configuration

include = "signoff/vrob.limits.toml"
design = "design.json"

# Built by make finish and make eco
[files]
synth = "build/flow/results/asap7/vrob/base/1_2_yosys.v"
odb = "build/flow/results/asap7/vrob/eco/6_final.odb"
gds = "build/flow/results/asap7/vrob/eco/6_final.gds"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["flow/vrob_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vrob_shift.sdc"]

# Own models of the register-file macros, with the LEF's pins
# The Liberty is the platform's typical view without its placeholder power (make macro-libs), so that each macro
# draws only the specification's estimate in power.macro_mw.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
lib = { typical = "build/macros/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lib = { typical = "build/macros/fakeregfile_128x64.lib" }

# Bump feed points on the M9 straps, copied from the grid script's bump_sources.toml for the frozen outline;
# make check-bumps compares them with the built grid
[power]
sources.VDD = [["M9", 19.160, 15.950], ["M9", 19.160, 17.950], ["M9", 19.160, 19.950], ["M9", 19.160, 21.950], ["M9", 19.160, 23.950], ["M9", 19.160, 25.950], ["M9", 19.160, 27.950], ["M9", 19.160, 29.950], ["M9", 19.160, 31.950], ["M9", 19.160, 33.950], ["M9", 29.160, 15.950], ["M9", 29.160, 17.950], ["M9", 29.160, 19.950], ["M9", 29.160, 21.950], ["M9", 29.160, 23.950], ["M9", 29.160, 25.950], ["M9", 29.160, 27.950], ["M9", 29.160, 29.950], ["M9", 29.160, 31.950], ["M9", 29.160, 33.950], ["M9", 119.160, 15.950], ["M9", 119.160, 17.950], ["M9", 119.160, 19.950], ["M9", 119.160, 21.950], ["M9", 119.160, 23.950], ["M9", 119.160, 25.950], ["M9", 119.160, 27.950], ["M9", 119.160, 29.950], ["M9", 119.160, 31.950], ["M9", 119.160, 33.950], ["M9", 129.160, 15.950], ["M9", 129.160, 17.950], ["M9", 129.160, 19.950], ["M9", 129.160, 21.950], ["M9", 129.160, 23.950], ["M9", 129.160, 25.950], ["M9", 129.160, 27.950], ["M9", 129.160, 29.950], ["M9", 129.160, 31.950], ["M9", 129.160, 33.950], ["M9", 69.160, 65.950], ["M9", 69.160, 67.950], ["M9", 69.160, 69.950], ["M9", 69.160, 71.950], ["M9", 69.160, 73.950], ["M9", 69.160, 75.950], ["M9", 69.160, 77.950], ["M9", 69.160, 79.950], ["M9", 69.160, 81.950], ["M9", 69.160, 83.950], ["M9", 79.160, 65.950], ["M9", 79.160, 67.950], ["M9", 79.160, 69.950], ["M9", 79.160, 71.950], ["M9", 79.160, 73.950], ["M9", 79.160, 75.950], ["M9", 79.160, 77.950], ["M9", 79.160, 79.950], ["M9", 79.160, 81.950], ["M9", 79.160, 83.950], ["M9", 169.160, 65.950], ["M9", 169.160, 67.950], ["M9", 169.160, 69.950], ["M9", 169.160, 71.950], ["M9", 169.160, 73.950], ["M9", 169.160, 75.950], ["M9", 169.160, 77.950], ["M9", 169.160, 79.950], ["M9", 169.160, 81.950], ["M9", 169.160, 83.950], ["M9", 179.160, 65.950], ["M9", 179.160, 67.950], ["M9", 179.160, 69.950], ["M9", 179.160, 71.950], ["M9", 179.160, 73.950], ["M9", 179.160, 75.950], ["M9", 179.160, 77.950], ["M9", 179.160, 79.950], ["M9", 179.160, 81.950], ["M9", 179.160, 83.950]]
sources.VSS = [["M9", 64.160, 15.950], ["M9", 64.160, 17.950], ["M9", 64.160, 19.950], ["M9", 64.160, 21.950], ["M9", 64.160, 23.950], ["M9", 64.160, 25.950], ["M9", 64.160, 27.950], ["M9", 64.160, 29.950], ["M9", 64.160, 31.950], ["M9", 64.160, 33.950], ["M9", 74.160, 15.950], ["M9", 74.160, 17.950], ["M9", 74.160, 19.950], ["M9", 74.160, 21.950], ["M9", 74.160, 23.950], ["M9", 74.160, 25.950], ["M9", 74.160, 27.950], ["M9", 74.160, 29.950], ["M9", 74.160, 31.950], ["M9", 74.160, 33.950], ["M9", 164.160, 15.950], ["M9", 164.160, 17.950], ["M9", 164.160, 19.950], ["M9", 164.160, 21.950], ["M9", 164.160, 23.950], ["M9", 164.160, 25.950], ["M9", 164.160, 27.950], ["M9", 164.160, 29.950], ["M9", 164.160, 31.950], ["M9", 164.160, 33.950], ["M9", 174.160, 15.950], ["M9", 174.160, 17.950], ["M9", 174.160, 19.950], ["M9", 174.160, 21.950], ["M9", 174.160, 23.950], ["M9", 174.160, 25.950], ["M9", 174.160, 27.950], ["M9", 174.160, 29.950], ["M9", 174.160, 31.950], ["M9", 174.160, 33.950], ["M9", 14.160, 65.950], ["M9", 14.160, 67.950], ["M9", 14.160, 69.950], ["M9", 14.160, 71.950], ["M9", 14.160, 73.950], ["M9", 14.160, 75.950], ["M9", 14.160, 77.950], ["M9", 14.160, 79.950], ["M9", 14.160, 81.950], ["M9", 14.160, 83.950], ["M9", 24.160, 65.950], ["M9", 24.160, 67.950], ["M9", 24.160, 69.950], ["M9", 24.160, 71.950], ["M9", 24.160, 73.950], ["M9", 24.160, 75.950], ["M9", 24.160, 77.950], ["M9", 24.160, 79.950], ["M9", 24.160, 81.950], ["M9", 24.160, 83.950], ["M9", 114.160, 65.950], ["M9", 114.160, 67.950], ["M9", 114.160, 69.950], ["M9", 114.160, 71.950], ["M9", 114.160, 73.950], ["M9", 114.160, 75.950], ["M9", 114.160, 77.950], ["M9", 114.160, 79.950], ["M9", 114.160, 81.950], ["M9", 114.160, 83.950], ["M9", 124.160, 65.950], ["M9", 124.160, 67.950], ["M9", 124.160, 69.950], ["M9", 124.160, 71.950], ["M9", 124.160, 73.950], ["M9", 124.160, 75.950], ["M9", 124.160, 77.950], ["M9", 124.160, 79.950], ["M9", 124.160, 81.950], ["M9", 124.160, 83.950]]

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

# The same reset pins in shift mode, where scan_en is a tester input and the capture cycle reaches the D pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_sync.first"]
modes = ["shift"]
reason = "asynchronous reset pin into its core_clk synchronizer; the tester holds it stable through shift and capture"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_reset_sync.first"]
modes = ["shift"]
reason = "asynchronous reset pin into its ring_clk synchronizer; the tester holds it stable through shift and capture"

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

# Hand-off views, written by make views from the final database; the netlist, GDS and SPEF are built but not committed
[[rebuilt]]
committed = "views/vrob.lef"
built = "build/views/vrob.lef"

[[rebuilt]]
committed = "views/vrob_*.lib"
built = "build/views/vrob_*.lib"

[[rebuilt]]
committed = "views/vrob_*.sdc"
built = "build/views/vrob_*.sdc"

[[rebuilt]]
committed = "views/vrob_*.txt"
built = "build/views/vrob_*.txt"
