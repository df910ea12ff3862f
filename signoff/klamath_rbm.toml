include = "signoff/klamath_rbm.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/klamath_rbm.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/klamath_rbm.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

# Scan flops replace plain ones after global placement, and the chains are
# stitched by location from the scan ports, whose outputs the RTL ties low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted and stitched after placement; functional mode holds scan_en low"

# Every memory transfer is one line: two 32-byte INCR beats, full strobes,
# line-aligned addresses, and the ID is a tracker entry number (24 entries)
[[allow]]
what = "constant_output"
names = ["mem_awlen", "mem_awsize", "mem_awburst", "mem_arlen", "mem_arsize", "mem_arburst", "mem_wstrb", "mem_awaddr[0]", "mem_awaddr[1]", "mem_awaddr[2]", "mem_awaddr[3]", "mem_awaddr[4]", "mem_awaddr[5]", "mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]", "mem_araddr[5]", "mem_awid[5]", "mem_arid[5]"]
reason = "the memory port moves one 64-byte line per transfer (len 1, size 5, INCR, all strobes), addresses are line aligned, and IDs name one of 24 tracker entries"

# The producer's B carries OKAY or SLVERR only
[[allow]]
what = "constant_output"
names = ["prod_bresp[0]"]
reason = "a write response is OKAY or SLVERR, never EXOKAY or DECERR, so bit 0 of bresp is always 0"

# AHB-Lite BUSY transfers end like IDLE ones, so only htrans[1] decides
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a slave of AHB-Lite treats BUSY as IDLE, so only htrans[1] decides whether a transfer is taken"

# The two clocks are asynchronous. Every crossing is a level through a
# two-flop synchronizer, or data held stable while such a level crosses.
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_req", "core_ready", "reg_ack"]
reason = "the AHB request, the core-ready level and the acknowledge are levels of a four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["ahb_addr", "ahb_write", "ahb_wdata", "reg_rdata", "reg_error"]
reason = "address, direction and write data are held while the request is high, read data and error from the rise of the acknowledge until the slave has seen it fall, since no reset clears them"

# The slice grid joins each M9 strap of the block every 21.6 um along its
# length (Klamath-RBM interface, Integration), so each strap is fed at those
# points. VDD straps lie at x = 15.664 + 21.6 k um, VSS straps at 4.864 + 21.6 k.
[power]
sources.VDD = [
  ["M9", 15.664, 11.88], ["M9", 15.664, 33.48], ["M9", 15.664, 55.08], ["M9", 15.664, 76.68], ["M9", 15.664, 98.28], ["M9", 15.664, 119.88], ["M9", 15.664, 141.48], ["M9", 15.664, 163.08],
  ["M9", 37.264, 11.88], ["M9", 37.264, 33.48], ["M9", 37.264, 55.08], ["M9", 37.264, 76.68], ["M9", 37.264, 98.28], ["M9", 37.264, 119.88], ["M9", 37.264, 141.48], ["M9", 37.264, 163.08],
  ["M9", 58.864, 11.88], ["M9", 58.864, 33.48], ["M9", 58.864, 55.08], ["M9", 58.864, 76.68], ["M9", 58.864, 98.28], ["M9", 58.864, 119.88], ["M9", 58.864, 141.48], ["M9", 58.864, 163.08],
  ["M9", 80.464, 11.88], ["M9", 80.464, 33.48], ["M9", 80.464, 55.08], ["M9", 80.464, 76.68], ["M9", 80.464, 98.28], ["M9", 80.464, 119.88], ["M9", 80.464, 141.48], ["M9", 80.464, 163.08],
  ["M9", 102.064, 11.88], ["M9", 102.064, 33.48], ["M9", 102.064, 55.08], ["M9", 102.064, 76.68], ["M9", 102.064, 98.28], ["M9", 102.064, 119.88], ["M9", 102.064, 141.48], ["M9", 102.064, 163.08],
  ["M9", 123.664, 11.88], ["M9", 123.664, 33.48], ["M9", 123.664, 55.08], ["M9", 123.664, 76.68], ["M9", 123.664, 98.28], ["M9", 123.664, 119.88], ["M9", 123.664, 141.48], ["M9", 123.664, 163.08],
  ["M9", 145.264, 11.88], ["M9", 145.264, 33.48], ["M9", 145.264, 55.08], ["M9", 145.264, 76.68], ["M9", 145.264, 98.28], ["M9", 145.264, 119.88], ["M9", 145.264, 141.48], ["M9", 145.264, 163.08],
  ["M9", 166.864, 11.88], ["M9", 166.864, 33.48], ["M9", 166.864, 55.08], ["M9", 166.864, 76.68], ["M9", 166.864, 98.28], ["M9", 166.864, 119.88], ["M9", 166.864, 141.48], ["M9", 166.864, 163.08],
  ["M9", 188.464, 11.88], ["M9", 188.464, 33.48], ["M9", 188.464, 55.08], ["M9", 188.464, 76.68], ["M9", 188.464, 98.28], ["M9", 188.464, 119.88], ["M9", 188.464, 141.48], ["M9", 188.464, 163.08],
  ["M9", 210.064, 11.88], ["M9", 210.064, 33.48], ["M9", 210.064, 55.08], ["M9", 210.064, 76.68], ["M9", 210.064, 98.28], ["M9", 210.064, 119.88], ["M9", 210.064, 141.48], ["M9", 210.064, 163.08],
  ["M9", 231.664, 11.88], ["M9", 231.664, 33.48], ["M9", 231.664, 55.08], ["M9", 231.664, 76.68], ["M9", 231.664, 98.28], ["M9", 231.664, 119.88], ["M9", 231.664, 141.48], ["M9", 231.664, 163.08],
  ["M9", 253.264, 11.88], ["M9", 253.264, 33.48], ["M9", 253.264, 55.08], ["M9", 253.264, 76.68], ["M9", 253.264, 98.28], ["M9", 253.264, 119.88], ["M9", 253.264, 141.48], ["M9", 253.264, 163.08],
  ["M9", 274.864, 11.88], ["M9", 274.864, 33.48], ["M9", 274.864, 55.08], ["M9", 274.864, 76.68], ["M9", 274.864, 98.28], ["M9", 274.864, 119.88], ["M9", 274.864, 141.48], ["M9", 274.864, 163.08],
]
sources.VSS = [
  ["M9", 4.864, 11.88], ["M9", 4.864, 33.48], ["M9", 4.864, 55.08], ["M9", 4.864, 76.68], ["M9", 4.864, 98.28], ["M9", 4.864, 119.88], ["M9", 4.864, 141.48], ["M9", 4.864, 163.08],
  ["M9", 26.464, 11.88], ["M9", 26.464, 33.48], ["M9", 26.464, 55.08], ["M9", 26.464, 76.68], ["M9", 26.464, 98.28], ["M9", 26.464, 119.88], ["M9", 26.464, 141.48], ["M9", 26.464, 163.08],
  ["M9", 48.064, 11.88], ["M9", 48.064, 33.48], ["M9", 48.064, 55.08], ["M9", 48.064, 76.68], ["M9", 48.064, 98.28], ["M9", 48.064, 119.88], ["M9", 48.064, 141.48], ["M9", 48.064, 163.08],
  ["M9", 69.664, 11.88], ["M9", 69.664, 33.48], ["M9", 69.664, 55.08], ["M9", 69.664, 76.68], ["M9", 69.664, 98.28], ["M9", 69.664, 119.88], ["M9", 69.664, 141.48], ["M9", 69.664, 163.08],
  ["M9", 91.264, 11.88], ["M9", 91.264, 33.48], ["M9", 91.264, 55.08], ["M9", 91.264, 76.68], ["M9", 91.264, 98.28], ["M9", 91.264, 119.88], ["M9", 91.264, 141.48], ["M9", 91.264, 163.08],
  ["M9", 112.864, 11.88], ["M9", 112.864, 33.48], ["M9", 112.864, 55.08], ["M9", 112.864, 76.68], ["M9", 112.864, 98.28], ["M9", 112.864, 119.88], ["M9", 112.864, 141.48], ["M9", 112.864, 163.08],
  ["M9", 134.464, 11.88], ["M9", 134.464, 33.48], ["M9", 134.464, 55.08], ["M9", 134.464, 76.68], ["M9", 134.464, 98.28], ["M9", 134.464, 119.88], ["M9", 134.464, 141.48], ["M9", 134.464, 163.08],
  ["M9", 156.064, 11.88], ["M9", 156.064, 33.48], ["M9", 156.064, 55.08], ["M9", 156.064, 76.68], ["M9", 156.064, 98.28], ["M9", 156.064, 119.88], ["M9", 156.064, 141.48], ["M9", 156.064, 163.08],
  ["M9", 177.664, 11.88], ["M9", 177.664, 33.48], ["M9", 177.664, 55.08], ["M9", 177.664, 76.68], ["M9", 177.664, 98.28], ["M9", 177.664, 119.88], ["M9", 177.664, 141.48], ["M9", 177.664, 163.08],
  ["M9", 199.264, 11.88], ["M9", 199.264, 33.48], ["M9", 199.264, 55.08], ["M9", 199.264, 76.68], ["M9", 199.264, 98.28], ["M9", 199.264, 119.88], ["M9", 199.264, 141.48], ["M9", 199.264, 163.08],
  ["M9", 220.864, 11.88], ["M9", 220.864, 33.48], ["M9", 220.864, 55.08], ["M9", 220.864, 76.68], ["M9", 220.864, 98.28], ["M9", 220.864, 119.88], ["M9", 220.864, 141.48], ["M9", 220.864, 163.08],
  ["M9", 242.464, 11.88], ["M9", 242.464, 33.48], ["M9", 242.464, 55.08], ["M9", 242.464, 76.68], ["M9", 242.464, 98.28], ["M9", 242.464, 119.88], ["M9", 242.464, 141.48], ["M9", 242.464, 163.08],
  ["M9", 264.064, 11.88], ["M9", 264.064, 33.48], ["M9", 264.064, 55.08], ["M9", 264.064, 76.68], ["M9", 264.064, 98.28], ["M9", 264.064, 119.88], ["M9", 264.064, 141.48], ["M9", 264.064, 163.08],
]
