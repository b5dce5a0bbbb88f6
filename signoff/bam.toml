include = "signoff/bam.limits.toml"
design = "design.json"

# A run from another build folder: signoff run ... -D build=build/other
[vars]
build = "build"

# The tools' time-outs are set for smaller blocks
patience = 3

[files]
synth = "$build/synth/bam.v"
def = "$build/orfs/results/asap7/bam/base/6_final.def"
gds = "$build/orfs/results/asap7/bam/base/6_final.gds"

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

# Macro power for the IR-drop estimate, from the specification. The SoC feeds
# the block through bumps on a 64.8 um grid for each rail, the VSS grid offset
# by half a pitch in both directions, each landing on an M9 strap of its rail
# (every other strap, 32.4 um apart) and taken as one feed point. East of the
# notch the straps end at its south edge, and so do the bumps.

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeregfile_64x64 = 0.8
sources.VDD = [
  ["M9", 7.2, 16.2],
  ["M9", 7.2, 81.0],
  ["M9", 7.2, 145.8],
  ["M9", 7.2, 210.6],
  ["M9", 72.0, 16.2],
  ["M9", 72.0, 81.0],
  ["M9", 72.0, 145.8],
  ["M9", 72.0, 210.6],
  ["M9", 136.8, 16.2],
  ["M9", 136.8, 81.0],
  ["M9", 136.8, 145.8],
  ["M9", 136.8, 210.6],
  ["M9", 201.6, 16.2],
  ["M9", 201.6, 81.0],
  ["M9", 201.6, 145.8],
  ["M9", 201.6, 210.6],
  ["M9", 266.4, 16.2],
  ["M9", 266.4, 81.0],
  ["M9", 266.4, 145.8],
  ["M9", 331.2, 16.2],
  ["M9", 331.2, 81.0],
  ["M9", 331.2, 145.8],
]
sources.VSS = [
  ["M9", 36.4, 48.6],
  ["M9", 36.4, 113.4],
  ["M9", 36.4, 178.2],
  ["M9", 36.4, 243.0],
  ["M9", 101.2, 48.6],
  ["M9", 101.2, 113.4],
  ["M9", 101.2, 178.2],
  ["M9", 101.2, 243.0],
  ["M9", 166.0, 48.6],
  ["M9", 166.0, 113.4],
  ["M9", 166.0, 178.2],
  ["M9", 166.0, 243.0],
  ["M9", 230.8, 48.6],
  ["M9", 230.8, 113.4],
  ["M9", 295.6, 48.6],
  ["M9", 295.6, 113.4],
]

# Inputs that the logic never reads, each by the interface's own definition

[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]",
  "apb_paddr[1]",
  "apb_penable",
  "rx_tuser[2]",
  "rx_tuser[3]",
  "rx_tuser[4]",
  "txr_data[0]",
  "txr_data[1]",
  "txr_data[2]",
  "txr_data[3]",
  "txr_data[4]",
  "txr_data[5]",
  "txr_data[6]",
  "txr_data[7]",
  "txr_data[8]",
  "txr_data[9]",
  "txr_data[10]",
  "txr_data[11]",
  "txr_data[12]",
  "txr_data[13]",
  "txr_data[14]",
  "txr_data[15]",
  "txr_data[16]",
  "txr_data[17]",
  "txr_data[18]",
  "txr_data[19]",
  "txr_data[20]",
  "txr_data[21]",
  "txr_data[22]",
  "txr_data[23]",
  "txr_data[24]",
  "txr_data[25]",
]
reason = "reserved fields (txr_data[25:0] of a transmit record, rx_tuser[4:2]), the byte address of word-wide APB registers, and PENABLE, since the APB slave starts a transfer on PSEL alone and ends it with PREADY"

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
