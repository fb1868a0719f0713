include = "signoff/rda.limits.toml"
design = "design.json"

# a copy of the layout can be judged with -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "build/synth/rda.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/rda_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rda_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rda_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rda_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/rda_tap.sdc"]

# structure
[[allow]]
what = "unread_input"
names = [
  "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "no register field is wider than 8 bits, so the upper write data bits are never stored"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches (DLLx1) where a scan chain changes clock domain or clock edge"

# capture buffer
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# test modes come first in their own modes
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "the tester holds every reset inactive through shift and capture, and scan loads the synchronizer flops directly"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist", "tap"]
reason = "each is asserted asynchronously and enters a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["trst_n"]
to = ["u_mbist.u_trst_sync.*"]
modes = ["func", "mbist", "tap"]
reason = "TAP out of reset, synchronized into the core so that a TAP in reset never starts the BIST"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "mbist", "tap"]
reason = "IEEE 1149.1 asynchronous clear of the TAP state, instruction and BIST control flops, which acts with tck stopped; trst_n rises only while tms is 1 or tck is stopped (interface specification, Resets), so no TAP flop changes at its release"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_q", "u_regfile.ack_q"]
reason = "four-phase request into the core and its acknowledge back"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_q", "u_reg_port.addr_q", "u_reg_port.wdata_q", "u_regfile.rdata_q"]
reason = "access fields held stable from the request until the acknowledge, and read data held until the request falls"

# tap and bist
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_q"]
reason = "BIST start level from the TAP, acted on at its synchronized rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.waiting_q", "u_mbist.active_q", "u_mbist.done_q", "u_mbist.fail_q"]
reason = "BIST status levels, read through the TAP once done is seen, when they no longer change"

# scan, stitched after the first placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and scan_en holds every flop on its functional input"

# power grid fed at the bumps of the (25, 25) um alignment: points every 2 um along each M9 strap
# that lies under a bump's 16 um pad (VDD straps at x = 4.2 + 6.4n, VSS at 1.0 + 6.4n)
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["M9", 23.4, 18.0], ["M9", 23.4, 20.0], ["M9", 23.4, 22.0], ["M9", 23.4, 24.0], ["M9", 23.4, 26.0], ["M9", 23.4, 28.0],
  ["M9", 23.4, 30.0], ["M9", 23.4, 32.0], ["M9", 29.8, 18.0], ["M9", 29.8, 20.0], ["M9", 29.8, 22.0], ["M9", 29.8, 24.0],
  ["M9", 29.8, 26.0], ["M9", 29.8, 28.0], ["M9", 29.8, 30.0], ["M9", 29.8, 32.0], ["M9", 119.4, 18.0], ["M9", 119.4, 20.0],
  ["M9", 119.4, 22.0], ["M9", 119.4, 24.0], ["M9", 119.4, 26.0], ["M9", 119.4, 28.0], ["M9", 119.4, 30.0], ["M9", 119.4, 32.0],
  ["M9", 125.8, 18.0], ["M9", 125.8, 20.0], ["M9", 125.8, 22.0], ["M9", 125.8, 24.0], ["M9", 125.8, 26.0], ["M9", 125.8, 28.0],
  ["M9", 125.8, 30.0], ["M9", 125.8, 32.0], ["M9", 68.2, 68.0], ["M9", 68.2, 70.0], ["M9", 68.2, 72.0], ["M9", 68.2, 74.0],
  ["M9", 68.2, 76.0], ["M9", 68.2, 78.0], ["M9", 68.2, 80.0], ["M9", 68.2, 82.0], ["M9", 74.6, 68.0], ["M9", 74.6, 70.0],
  ["M9", 74.6, 72.0], ["M9", 74.6, 74.0], ["M9", 74.6, 76.0], ["M9", 74.6, 78.0], ["M9", 74.6, 80.0], ["M9", 74.6, 82.0],
  ["M9", 81.0, 68.0], ["M9", 81.0, 70.0], ["M9", 81.0, 72.0], ["M9", 81.0, 74.0], ["M9", 81.0, 76.0], ["M9", 81.0, 78.0],
  ["M9", 81.0, 80.0], ["M9", 81.0, 82.0], ["M9", 170.6, 68.0], ["M9", 170.6, 70.0], ["M9", 170.6, 72.0], ["M9", 170.6, 74.0],
  ["M9", 170.6, 76.0], ["M9", 170.6, 78.0], ["M9", 170.6, 80.0], ["M9", 170.6, 82.0], ["M9", 177.0, 68.0], ["M9", 177.0, 70.0],
  ["M9", 177.0, 72.0], ["M9", 177.0, 74.0], ["M9", 177.0, 76.0], ["M9", 177.0, 78.0], ["M9", 177.0, 80.0], ["M9", 177.0, 82.0],
]
sources.VSS = [
  ["M9", 71.4, 18.0], ["M9", 71.4, 20.0], ["M9", 71.4, 22.0], ["M9", 71.4, 24.0], ["M9", 71.4, 26.0], ["M9", 71.4, 28.0],
  ["M9", 71.4, 30.0], ["M9", 71.4, 32.0], ["M9", 77.8, 18.0], ["M9", 77.8, 20.0], ["M9", 77.8, 22.0], ["M9", 77.8, 24.0],
  ["M9", 77.8, 26.0], ["M9", 77.8, 28.0], ["M9", 77.8, 30.0], ["M9", 77.8, 32.0], ["M9", 173.8, 18.0], ["M9", 173.8, 20.0],
  ["M9", 173.8, 22.0], ["M9", 173.8, 24.0], ["M9", 173.8, 26.0], ["M9", 173.8, 28.0], ["M9", 173.8, 30.0], ["M9", 173.8, 32.0],
  ["M9", 180.2, 18.0], ["M9", 180.2, 20.0], ["M9", 180.2, 22.0], ["M9", 180.2, 24.0], ["M9", 180.2, 26.0], ["M9", 180.2, 28.0],
  ["M9", 180.2, 30.0], ["M9", 180.2, 32.0], ["M9", 20.2, 68.0], ["M9", 20.2, 70.0], ["M9", 20.2, 72.0], ["M9", 20.2, 74.0],
  ["M9", 20.2, 76.0], ["M9", 20.2, 78.0], ["M9", 20.2, 80.0], ["M9", 20.2, 82.0], ["M9", 26.6, 68.0], ["M9", 26.6, 70.0],
  ["M9", 26.6, 72.0], ["M9", 26.6, 74.0], ["M9", 26.6, 76.0], ["M9", 26.6, 78.0], ["M9", 26.6, 80.0], ["M9", 26.6, 82.0],
  ["M9", 122.6, 68.0], ["M9", 122.6, 70.0], ["M9", 122.6, 72.0], ["M9", 122.6, 74.0], ["M9", 122.6, 76.0], ["M9", 122.6, 78.0],
  ["M9", 122.6, 80.0], ["M9", 122.6, 82.0], ["M9", 129.0, 68.0], ["M9", 129.0, 70.0], ["M9", 129.0, 72.0], ["M9", 129.0, 74.0],
  ["M9", 129.0, 76.0], ["M9", 129.0, 78.0], ["M9", 129.0, 80.0], ["M9", 129.0, 82.0],
]
