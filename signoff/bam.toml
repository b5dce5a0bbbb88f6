include = "signoff/bam.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bam.v"
def = "build/3_place.def"

# Modes, the functional one first

[[mode]]
name = "func"
sdc = ["constraints/bam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bam_shift.sdc"]

# Macros: the kit's views, with our own simulation models

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The kit's model of the register file has the wrong ports
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Macro power for the IR-drop estimate, from the specification

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeregfile_64x64 = 0.8

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds both synchronizer outputs released during shift"

# APB and core handshake: req, ack and the core's ready status cross through
# two-stage synchronizers, and the data they guard is held while it crosses

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cdc_req", "u_regs.cdc_ack", "u_regs.port_open"]
reason = "request, acknowledge and core ready status of the four-phase APB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cdc_write", "u_apb.request_addr", "u_apb.cdc_wdata"]
reason = "the request is held in pclk registers from before req rises until ack is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cdc_rdata", "u_regs.cdc_error"]
reason = "the response is held in clk registers from before ack rises until req falls"
