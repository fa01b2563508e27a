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
sources.VDD = [["M9", 15.660, 15.950], ["M9", 15.660, 17.950], ["M9", 15.660, 19.950], ["M9", 15.660, 21.950], ["M9", 15.660, 23.950], ["M9", 15.660, 25.950], ["M9", 15.660, 27.950], ["M9", 15.660, 29.950], ["M9", 15.660, 31.950], ["M9", 15.660, 33.950], ["M9", 20.660, 15.950], ["M9", 20.660, 17.950], ["M9", 20.660, 19.950], ["M9", 20.660, 21.950], ["M9", 20.660, 23.950], ["M9", 20.660, 25.950], ["M9", 20.660, 27.950], ["M9", 20.660, 29.950], ["M9", 20.660, 31.950], ["M9", 20.660, 33.950], ["M9", 25.660, 15.950], ["M9", 25.660, 17.950], ["M9", 25.660, 19.950], ["M9", 25.660, 21.950], ["M9", 25.660, 23.950], ["M9", 25.660, 25.950], ["M9", 25.660, 27.950], ["M9", 25.660, 29.950], ["M9", 25.660, 31.950], ["M9", 25.660, 33.950], ["M9", 30.660, 15.950], ["M9", 30.660, 17.950], ["M9", 30.660, 19.950], ["M9", 30.660, 21.950], ["M9", 30.660, 23.950], ["M9", 30.660, 25.950], ["M9", 30.660, 27.950], ["M9", 30.660, 29.950], ["M9", 30.660, 31.950], ["M9", 30.660, 33.950], ["M9", 115.660, 15.950], ["M9", 115.660, 17.950], ["M9", 115.660, 19.950], ["M9", 115.660, 21.950], ["M9", 115.660, 23.950], ["M9", 115.660, 25.950], ["M9", 115.660, 27.950], ["M9", 115.660, 29.950], ["M9", 115.660, 31.950], ["M9", 115.660, 33.950], ["M9", 120.660, 15.950], ["M9", 120.660, 17.950], ["M9", 120.660, 19.950], ["M9", 120.660, 21.950], ["M9", 120.660, 23.950], ["M9", 120.660, 25.950], ["M9", 120.660, 27.950], ["M9", 120.660, 29.950], ["M9", 120.660, 31.950], ["M9", 120.660, 33.950], ["M9", 125.660, 15.950], ["M9", 125.660, 17.950], ["M9", 125.660, 19.950], ["M9", 125.660, 21.950], ["M9", 125.660, 23.950], ["M9", 125.660, 25.950], ["M9", 125.660, 27.950], ["M9", 125.660, 29.950], ["M9", 125.660, 31.950], ["M9", 125.660, 33.950], ["M9", 130.660, 15.950], ["M9", 130.660, 17.950], ["M9", 130.660, 19.950], ["M9", 130.660, 21.950], ["M9", 130.660, 23.950], ["M9", 130.660, 25.950], ["M9", 130.660, 27.950], ["M9", 130.660, 29.950], ["M9", 130.660, 31.950], ["M9", 130.660, 33.950], ["M9", 65.660, 65.950], ["M9", 65.660, 67.950], ["M9", 65.660, 69.950], ["M9", 65.660, 71.950], ["M9", 65.660, 73.950], ["M9", 65.660, 75.950], ["M9", 65.660, 77.950], ["M9", 65.660, 79.950], ["M9", 65.660, 81.950], ["M9", 65.660, 83.950], ["M9", 70.660, 65.950], ["M9", 70.660, 67.950], ["M9", 70.660, 69.950], ["M9", 70.660, 71.950], ["M9", 70.660, 73.950], ["M9", 70.660, 75.950], ["M9", 70.660, 77.950], ["M9", 70.660, 79.950], ["M9", 70.660, 81.950], ["M9", 70.660, 83.950], ["M9", 75.660, 65.950], ["M9", 75.660, 67.950], ["M9", 75.660, 69.950], ["M9", 75.660, 71.950], ["M9", 75.660, 73.950], ["M9", 75.660, 75.950], ["M9", 75.660, 77.950], ["M9", 75.660, 79.950], ["M9", 75.660, 81.950], ["M9", 75.660, 83.950], ["M9", 80.660, 65.950], ["M9", 80.660, 67.950], ["M9", 80.660, 69.950], ["M9", 80.660, 71.950], ["M9", 80.660, 73.950], ["M9", 80.660, 75.950], ["M9", 80.660, 77.950], ["M9", 80.660, 79.950], ["M9", 80.660, 81.950], ["M9", 80.660, 83.950], ["M9", 165.660, 65.950], ["M9", 165.660, 67.950], ["M9", 165.660, 69.950], ["M9", 165.660, 71.950], ["M9", 165.660, 73.950], ["M9", 165.660, 75.950], ["M9", 165.660, 77.950], ["M9", 165.660, 79.950], ["M9", 165.660, 81.950], ["M9", 165.660, 83.950], ["M9", 170.660, 65.950], ["M9", 170.660, 67.950], ["M9", 170.660, 69.950], ["M9", 170.660, 71.950], ["M9", 170.660, 73.950], ["M9", 170.660, 75.950], ["M9", 170.660, 77.950], ["M9", 170.660, 79.950], ["M9", 170.660, 81.950], ["M9", 170.660, 83.950], ["M9", 175.660, 65.950], ["M9", 175.660, 67.950], ["M9", 175.660, 69.950], ["M9", 175.660, 71.950], ["M9", 175.660, 73.950], ["M9", 175.660, 75.950], ["M9", 175.660, 77.950], ["M9", 175.660, 79.950], ["M9", 175.660, 81.950], ["M9", 175.660, 83.950], ["M9", 180.660, 65.950], ["M9", 180.660, 67.950], ["M9", 180.660, 69.950], ["M9", 180.660, 71.950], ["M9", 180.660, 73.950], ["M9", 180.660, 75.950], ["M9", 180.660, 77.950], ["M9", 180.660, 79.950], ["M9", 180.660, 81.950], ["M9", 180.660, 83.950]]
sources.VSS = [["M9", 63.160, 15.950], ["M9", 63.160, 17.950], ["M9", 63.160, 19.950], ["M9", 63.160, 21.950], ["M9", 63.160, 23.950], ["M9", 63.160, 25.950], ["M9", 63.160, 27.950], ["M9", 63.160, 29.950], ["M9", 63.160, 31.950], ["M9", 63.160, 33.950], ["M9", 68.160, 15.950], ["M9", 68.160, 17.950], ["M9", 68.160, 19.950], ["M9", 68.160, 21.950], ["M9", 68.160, 23.950], ["M9", 68.160, 25.950], ["M9", 68.160, 27.950], ["M9", 68.160, 29.950], ["M9", 68.160, 31.950], ["M9", 68.160, 33.950], ["M9", 73.160, 15.950], ["M9", 73.160, 17.950], ["M9", 73.160, 19.950], ["M9", 73.160, 21.950], ["M9", 73.160, 23.950], ["M9", 73.160, 25.950], ["M9", 73.160, 27.950], ["M9", 73.160, 29.950], ["M9", 73.160, 31.950], ["M9", 73.160, 33.950], ["M9", 78.160, 15.950], ["M9", 78.160, 17.950], ["M9", 78.160, 19.950], ["M9", 78.160, 21.950], ["M9", 78.160, 23.950], ["M9", 78.160, 25.950], ["M9", 78.160, 27.950], ["M9", 78.160, 29.950], ["M9", 78.160, 31.950], ["M9", 78.160, 33.950], ["M9", 163.160, 15.950], ["M9", 163.160, 17.950], ["M9", 163.160, 19.950], ["M9", 163.160, 21.950], ["M9", 163.160, 23.950], ["M9", 163.160, 25.950], ["M9", 163.160, 27.950], ["M9", 163.160, 29.950], ["M9", 163.160, 31.950], ["M9", 163.160, 33.950], ["M9", 168.160, 15.950], ["M9", 168.160, 17.950], ["M9", 168.160, 19.950], ["M9", 168.160, 21.950], ["M9", 168.160, 23.950], ["M9", 168.160, 25.950], ["M9", 168.160, 27.950], ["M9", 168.160, 29.950], ["M9", 168.160, 31.950], ["M9", 168.160, 33.950], ["M9", 173.160, 15.950], ["M9", 173.160, 17.950], ["M9", 173.160, 19.950], ["M9", 173.160, 21.950], ["M9", 173.160, 23.950], ["M9", 173.160, 25.950], ["M9", 173.160, 27.950], ["M9", 173.160, 29.950], ["M9", 173.160, 31.950], ["M9", 173.160, 33.950], ["M9", 178.160, 15.950], ["M9", 178.160, 17.950], ["M9", 178.160, 19.950], ["M9", 178.160, 21.950], ["M9", 178.160, 23.950], ["M9", 178.160, 25.950], ["M9", 178.160, 27.950], ["M9", 178.160, 29.950], ["M9", 178.160, 31.950], ["M9", 178.160, 33.950], ["M9", 13.160, 65.950], ["M9", 13.160, 67.950], ["M9", 13.160, 69.950], ["M9", 13.160, 71.950], ["M9", 13.160, 73.950], ["M9", 13.160, 75.950], ["M9", 13.160, 77.950], ["M9", 13.160, 79.950], ["M9", 13.160, 81.950], ["M9", 13.160, 83.950], ["M9", 18.160, 65.950], ["M9", 18.160, 67.950], ["M9", 18.160, 69.950], ["M9", 18.160, 71.950], ["M9", 18.160, 73.950], ["M9", 18.160, 75.950], ["M9", 18.160, 77.950], ["M9", 18.160, 79.950], ["M9", 18.160, 81.950], ["M9", 18.160, 83.950], ["M9", 23.160, 65.950], ["M9", 23.160, 67.950], ["M9", 23.160, 69.950], ["M9", 23.160, 71.950], ["M9", 23.160, 73.950], ["M9", 23.160, 75.950], ["M9", 23.160, 77.950], ["M9", 23.160, 79.950], ["M9", 23.160, 81.950], ["M9", 23.160, 83.950], ["M9", 28.160, 65.950], ["M9", 28.160, 67.950], ["M9", 28.160, 69.950], ["M9", 28.160, 71.950], ["M9", 28.160, 73.950], ["M9", 28.160, 75.950], ["M9", 28.160, 77.950], ["M9", 28.160, 79.950], ["M9", 28.160, 81.950], ["M9", 28.160, 83.950], ["M9", 113.160, 65.950], ["M9", 113.160, 67.950], ["M9", 113.160, 69.950], ["M9", 113.160, 71.950], ["M9", 113.160, 73.950], ["M9", 113.160, 75.950], ["M9", 113.160, 77.950], ["M9", 113.160, 79.950], ["M9", 113.160, 81.950], ["M9", 113.160, 83.950], ["M9", 118.160, 65.950], ["M9", 118.160, 67.950], ["M9", 118.160, 69.950], ["M9", 118.160, 71.950], ["M9", 118.160, 73.950], ["M9", 118.160, 75.950], ["M9", 118.160, 77.950], ["M9", 118.160, 79.950], ["M9", 118.160, 81.950], ["M9", 118.160, 83.950], ["M9", 123.160, 65.950], ["M9", 123.160, 67.950], ["M9", 123.160, 69.950], ["M9", 123.160, 71.950], ["M9", 123.160, 73.950], ["M9", 123.160, 75.950], ["M9", 123.160, 77.950], ["M9", 123.160, 79.950], ["M9", 123.160, 81.950], ["M9", 123.160, 83.950], ["M9", 128.160, 65.950], ["M9", 128.160, 67.950], ["M9", 128.160, 69.950], ["M9", 128.160, 71.950], ["M9", 128.160, 73.950], ["M9", 128.160, 75.950], ["M9", 128.160, 77.950], ["M9", 128.160, 79.950], ["M9", 128.160, 81.950], ["M9", 128.160, 83.950]]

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

# The allocator's older pointer with the head exactly 128 entries ahead of the release pointer, as in releases
# 1.0 and 1.1: the lap phase of +test=window fails on it
[[fault]]
patch = "tests/faults/alloc_head_lead_128.patch"
fails = "bench"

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

# Grade of the 1.0 GHz release: core_clk at 1.000 ns
[[goal]]
figure = "period_ns"
max = 1.0
