include = "signoff/creq_top.limits.toml"
design = "designs/creq_top.json"

[files]
synth = "build/creq_top/synth/synth.v"
def = "build/creq_top/final/final.def"
gds = "build/creq_top/final/final.gds"

# the long-life grade's views of the kit, every flavour at each corner
[[corner]]
name = "SS"
lib = ["build/grade/lib/asap7sc7p5t_*_SS_nldm_*.lib"]

[[corner]]
name = "TT"
lib = ["build/grade/lib/asap7sc7p5t_*_TT_nldm_*.lib"]

[[corner]]
name = "FF"
lib = ["build/grade/lib/asap7sc7p5t_*_FF_nldm_*.lib"]

[[mode]]
name = "func"
sdc = ["constraints/creq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/creq_top.shift.sdc"]

# scan pins in the functional mode: the test controller's budget
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
lib = "build/grade/lib/fakeregfile_32x46.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = "build/grade/lib/fakeregfile_64x64.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]
lib = "build/grade/lib/fakeram7_256x32.lib"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]
lib = "build/grade/lib/fakeram7_128x64.lib"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave ignores hburst and hprot, and htrans[1] alone tells a transfer from IDLE or BUSY (Flamenco-CREQ specification, AHB-Lite slave and clock-domain bridge)"

# clock-domain crossings of the bridge between clk and hclk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_ack", "u_bridge.core_reset_ack", "u_bridge.core_reset_req", "u_regs.core_ready", "u_regs.irq_level", "u_slave.bus_req", "u_slave.bus_reset_ack", "u_slave.bus_reset_req"]
reason = "the bridge's request and acknowledge, its reset handshake, the core-ready level and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.held", "u_reset_core.meta"]
reason = "rst_n asserts asynchronously and is released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.held"]
reason = "the core's synchronized reset reaches the bus side through a two-flop synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_err", "u_bridge.core_rdata"]
to = ["u_slave.resp_err", "u_slave.hrdata"]
reason = "the response words are held while core_ack is high, and the slave takes them once its synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_slave.bus_write", "u_slave.bus_wdata", "u_slave.bus_addr"]
to = ["u_bridge.write", "u_bridge.wdata", "u_bridge.addr"]
reason = "the access words are held while bus_req is high, and the bridge takes them once its synchronized request is seen"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# the partition, hardened once and placed four times
[[macro]]
name = "creq_chan"
lef = "build/creq_chan/views/creq_chan.lef"
gds = "build/creq_chan/final/final.gds"
lib = { slow = "build/creq_chan/views/creq_chan_SS.lib", typical = "build/creq_chan/views/creq_chan_TT.lib", fast = "build/creq_chan/views/creq_chan_FF.lib" }

# the chip's bumps, one every 50 um for each rail, each a row of points on
# the M9 strap under its 16 um pad
[power]
# bumps on M9, written by scripts/bump_sources.py from the routed grid; rerun it, never edit these lines
sources.VDD = [["M9", 18.796, 17.000], ["M9", 18.796, 19.000], ["M9", 18.796, 21.000], ["M9", 18.796, 23.000], ["M9", 18.796, 25.000], ["M9", 18.796, 27.000], ["M9", 18.796, 29.000], ["M9", 18.796, 31.000], ["M9", 18.796, 33.000], ["M9", 18.796, 67.000], ["M9", 18.796, 69.000], ["M9", 18.796, 71.000], ["M9", 18.796, 73.000], ["M9", 18.796, 75.000], ["M9", 18.796, 77.000], ["M9", 18.796, 79.000], ["M9", 18.796, 81.000], ["M9", 18.796, 83.000], ["M9", 18.796, 117.000], ["M9", 18.796, 119.000], ["M9", 18.796, 121.000], ["M9", 18.796, 123.000], ["M9", 18.796, 125.000], ["M9", 18.796, 127.000], ["M9", 18.796, 129.000], ["M9", 18.796, 131.000], ["M9", 18.796, 133.000], ["M9", 18.796, 167.000], ["M9", 18.796, 169.000], ["M9", 18.796, 171.000], ["M9", 18.796, 173.000], ["M9", 18.796, 175.000], ["M9", 18.796, 177.000], ["M9", 18.796, 179.000], ["M9", 18.796, 181.000], ["M9", 18.796, 183.000], ["M9", 18.796, 217.000], ["M9", 18.796, 219.000], ["M9", 18.796, 221.000], ["M9", 18.796, 223.000], ["M9", 18.796, 225.000], ["M9", 18.796, 227.000], ["M9", 18.796, 229.000], ["M9", 18.796, 231.000], ["M9", 18.796, 233.000], ["M9", 18.796, 267.000], ["M9", 18.796, 269.000], ["M9", 18.796, 271.000], ["M9", 18.796, 273.000], ["M9", 18.796, 275.000], ["M9", 18.796, 277.000], ["M9", 18.796, 279.000], ["M9", 18.796, 281.000], ["M9", 18.796, 283.000], ["M9", 18.796, 317.000], ["M9", 18.796, 319.000], ["M9", 18.796, 321.000], ["M9", 18.796, 323.000], ["M9", 18.796, 325.000], ["M9", 18.796, 327.000], ["M9", 18.796, 329.000], ["M9", 18.796, 331.000], ["M9", 18.796, 333.000], ["M9", 18.796, 367.000], ["M9", 18.796, 369.000], ["M9", 18.796, 371.000], ["M9", 18.796, 373.000], ["M9", 18.796, 375.000], ["M9", 68.796, 17.000], ["M9", 68.796, 19.000], ["M9", 68.796, 21.000], ["M9", 68.796, 23.000], ["M9", 68.796, 25.000], ["M9", 68.796, 27.000], ["M9", 68.796, 29.000], ["M9", 68.796, 31.000], ["M9", 68.796, 33.000], ["M9", 68.796, 67.000], ["M9", 68.796, 69.000], ["M9", 68.796, 71.000], ["M9", 68.796, 73.000], ["M9", 68.796, 75.000], ["M9", 68.796, 77.000], ["M9", 68.796, 79.000], ["M9", 68.796, 81.000], ["M9", 68.796, 83.000], ["M9", 68.796, 117.000], ["M9", 68.796, 119.000], ["M9", 68.796, 121.000], ["M9", 68.796, 123.000], ["M9", 68.796, 125.000], ["M9", 68.796, 127.000], ["M9", 68.796, 129.000], ["M9", 68.796, 131.000], ["M9", 68.796, 133.000], ["M9", 68.796, 167.000], ["M9", 68.796, 169.000], ["M9", 68.796, 171.000], ["M9", 68.796, 173.000], ["M9", 68.796, 175.000], ["M9", 68.796, 177.000], ["M9", 68.796, 179.000], ["M9", 68.796, 181.000], ["M9", 68.796, 183.000], ["M9", 68.796, 217.000], ["M9", 68.796, 219.000], ["M9", 68.796, 221.000], ["M9", 68.796, 223.000], ["M9", 68.796, 225.000], ["M9", 68.796, 227.000], ["M9", 68.796, 229.000], ["M9", 68.796, 231.000], ["M9", 68.796, 233.000], ["M9", 68.796, 267.000], ["M9", 68.796, 269.000], ["M9", 68.796, 271.000], ["M9", 68.796, 273.000], ["M9", 68.796, 275.000], ["M9", 68.796, 277.000], ["M9", 68.796, 279.000], ["M9", 68.796, 281.000], ["M9", 68.796, 283.000], ["M9", 68.796, 317.000], ["M9", 68.796, 319.000], ["M9", 68.796, 321.000], ["M9", 68.796, 323.000], ["M9", 68.796, 325.000], ["M9", 68.796, 327.000], ["M9", 68.796, 329.000], ["M9", 68.796, 331.000], ["M9", 68.796, 333.000], ["M9", 68.796, 367.000], ["M9", 68.796, 369.000], ["M9", 68.796, 371.000], ["M9", 68.796, 373.000], ["M9", 68.796, 375.000], ["M9", 118.796, 17.000], ["M9", 118.796, 19.000], ["M9", 118.796, 21.000], ["M9", 118.796, 23.000], ["M9", 118.796, 25.000], ["M9", 118.796, 27.000], ["M9", 118.796, 29.000], ["M9", 118.796, 31.000], ["M9", 118.796, 33.000], ["M9", 118.796, 67.000], ["M9", 118.796, 69.000], ["M9", 118.796, 71.000], ["M9", 118.796, 73.000], ["M9", 118.796, 75.000], ["M9", 118.796, 77.000], ["M9", 118.796, 79.000], ["M9", 118.796, 81.000], ["M9", 118.796, 83.000], ["M9", 118.796, 117.000], ["M9", 118.796, 119.000], ["M9", 118.796, 121.000], ["M9", 118.796, 123.000], ["M9", 118.796, 125.000], ["M9", 118.796, 127.000], ["M9", 118.796, 129.000], ["M9", 118.796, 131.000], ["M9", 118.796, 133.000], ["M9", 118.796, 167.000], ["M9", 118.796, 169.000], ["M9", 118.796, 171.000], ["M9", 118.796, 173.000], ["M9", 118.796, 175.000], ["M9", 118.796, 177.000], ["M9", 118.796, 179.000], ["M9", 118.796, 181.000], ["M9", 118.796, 183.000], ["M9", 118.796, 217.000], ["M9", 118.796, 219.000], ["M9", 118.796, 221.000], ["M9", 118.796, 223.000], ["M9", 118.796, 225.000], ["M9", 118.796, 227.000], ["M9", 118.796, 229.000], ["M9", 118.796, 231.000], ["M9", 118.796, 233.000], ["M9", 118.796, 267.000], ["M9", 118.796, 269.000], ["M9", 118.796, 271.000], ["M9", 118.796, 273.000], ["M9", 118.796, 275.000], ["M9", 118.796, 277.000], ["M9", 118.796, 279.000], ["M9", 118.796, 281.000], ["M9", 118.796, 283.000], ["M9", 118.796, 317.000], ["M9", 118.796, 319.000], ["M9", 118.796, 321.000], ["M9", 118.796, 323.000], ["M9", 118.796, 325.000], ["M9", 118.796, 327.000], ["M9", 118.796, 329.000], ["M9", 118.796, 331.000], ["M9", 118.796, 333.000], ["M9", 118.796, 367.000], ["M9", 118.796, 369.000], ["M9", 118.796, 371.000], ["M9", 118.796, 373.000], ["M9", 118.796, 375.000], ["M9", 168.796, 17.000], ["M9", 168.796, 19.000], ["M9", 168.796, 21.000], ["M9", 168.796, 23.000], ["M9", 168.796, 25.000], ["M9", 168.796, 27.000], ["M9", 168.796, 29.000], ["M9", 168.796, 31.000], ["M9", 168.796, 33.000], ["M9", 168.796, 67.000], ["M9", 168.796, 69.000], ["M9", 168.796, 71.000], ["M9", 168.796, 73.000], ["M9", 168.796, 75.000], ["M9", 168.796, 77.000], ["M9", 168.796, 79.000], ["M9", 168.796, 81.000], ["M9", 168.796, 83.000], ["M9", 168.796, 117.000], ["M9", 168.796, 119.000], ["M9", 168.796, 121.000], ["M9", 168.796, 123.000], ["M9", 168.796, 125.000], ["M9", 168.796, 127.000], ["M9", 168.796, 129.000], ["M9", 168.796, 131.000], ["M9", 168.796, 133.000], ["M9", 168.796, 167.000], ["M9", 168.796, 169.000], ["M9", 168.796, 171.000], ["M9", 168.796, 173.000], ["M9", 168.796, 175.000], ["M9", 168.796, 177.000], ["M9", 168.796, 179.000], ["M9", 168.796, 181.000], ["M9", 168.796, 183.000], ["M9", 168.796, 217.000], ["M9", 168.796, 219.000], ["M9", 168.796, 221.000], ["M9", 168.796, 223.000], ["M9", 168.796, 225.000], ["M9", 168.796, 227.000], ["M9", 168.796, 229.000], ["M9", 168.796, 231.000], ["M9", 168.796, 233.000], ["M9", 168.796, 267.000], ["M9", 168.796, 269.000], ["M9", 168.796, 271.000], ["M9", 168.796, 273.000], ["M9", 168.796, 275.000], ["M9", 168.796, 277.000], ["M9", 168.796, 279.000], ["M9", 168.796, 281.000], ["M9", 168.796, 283.000], ["M9", 168.796, 317.000], ["M9", 168.796, 319.000], ["M9", 168.796, 321.000], ["M9", 168.796, 323.000], ["M9", 168.796, 325.000], ["M9", 168.796, 327.000], ["M9", 168.796, 329.000], ["M9", 168.796, 331.000], ["M9", 168.796, 333.000], ["M9", 168.796, 367.000], ["M9", 168.796, 369.000], ["M9", 168.796, 371.000], ["M9", 168.796, 373.000], ["M9", 168.796, 375.000]]
sources.VSS = [["M9", 3.296, 4.000], ["M9", 3.296, 6.000], ["M9", 3.296, 8.000], ["M9", 3.296, 42.000], ["M9", 3.296, 44.000], ["M9", 3.296, 46.000], ["M9", 3.296, 48.000], ["M9", 3.296, 50.000], ["M9", 3.296, 52.000], ["M9", 3.296, 54.000], ["M9", 3.296, 56.000], ["M9", 3.296, 58.000], ["M9", 3.296, 92.000], ["M9", 3.296, 94.000], ["M9", 3.296, 96.000], ["M9", 3.296, 98.000], ["M9", 3.296, 100.000], ["M9", 3.296, 102.000], ["M9", 3.296, 104.000], ["M9", 3.296, 106.000], ["M9", 3.296, 108.000], ["M9", 3.296, 142.000], ["M9", 3.296, 144.000], ["M9", 3.296, 146.000], ["M9", 3.296, 148.000], ["M9", 3.296, 150.000], ["M9", 3.296, 152.000], ["M9", 3.296, 154.000], ["M9", 3.296, 156.000], ["M9", 3.296, 158.000], ["M9", 3.296, 192.000], ["M9", 3.296, 194.000], ["M9", 3.296, 196.000], ["M9", 3.296, 198.000], ["M9", 3.296, 200.000], ["M9", 3.296, 202.000], ["M9", 3.296, 204.000], ["M9", 3.296, 206.000], ["M9", 3.296, 208.000], ["M9", 3.296, 242.000], ["M9", 3.296, 244.000], ["M9", 3.296, 246.000], ["M9", 3.296, 248.000], ["M9", 3.296, 250.000], ["M9", 3.296, 252.000], ["M9", 3.296, 254.000], ["M9", 3.296, 256.000], ["M9", 3.296, 258.000], ["M9", 3.296, 292.000], ["M9", 3.296, 294.000], ["M9", 3.296, 296.000], ["M9", 3.296, 298.000], ["M9", 3.296, 300.000], ["M9", 3.296, 302.000], ["M9", 3.296, 304.000], ["M9", 3.296, 306.000], ["M9", 3.296, 308.000], ["M9", 3.296, 342.000], ["M9", 3.296, 344.000], ["M9", 3.296, 346.000], ["M9", 3.296, 348.000], ["M9", 3.296, 350.000], ["M9", 3.296, 352.000], ["M9", 3.296, 354.000], ["M9", 3.296, 356.000], ["M9", 3.296, 358.000], ["M9", 53.296, 4.000], ["M9", 53.296, 6.000], ["M9", 53.296, 8.000], ["M9", 53.296, 42.000], ["M9", 53.296, 44.000], ["M9", 53.296, 46.000], ["M9", 53.296, 48.000], ["M9", 53.296, 50.000], ["M9", 53.296, 52.000], ["M9", 53.296, 54.000], ["M9", 53.296, 56.000], ["M9", 53.296, 58.000], ["M9", 53.296, 92.000], ["M9", 53.296, 94.000], ["M9", 53.296, 96.000], ["M9", 53.296, 98.000], ["M9", 53.296, 100.000], ["M9", 53.296, 102.000], ["M9", 53.296, 104.000], ["M9", 53.296, 106.000], ["M9", 53.296, 108.000], ["M9", 53.296, 142.000], ["M9", 53.296, 144.000], ["M9", 53.296, 146.000], ["M9", 53.296, 148.000], ["M9", 53.296, 150.000], ["M9", 53.296, 152.000], ["M9", 53.296, 154.000], ["M9", 53.296, 156.000], ["M9", 53.296, 158.000], ["M9", 53.296, 192.000], ["M9", 53.296, 194.000], ["M9", 53.296, 196.000], ["M9", 53.296, 198.000], ["M9", 53.296, 200.000], ["M9", 53.296, 202.000], ["M9", 53.296, 204.000], ["M9", 53.296, 206.000], ["M9", 53.296, 208.000], ["M9", 53.296, 242.000], ["M9", 53.296, 244.000], ["M9", 53.296, 246.000], ["M9", 53.296, 248.000], ["M9", 53.296, 250.000], ["M9", 53.296, 252.000], ["M9", 53.296, 254.000], ["M9", 53.296, 256.000], ["M9", 53.296, 258.000], ["M9", 53.296, 292.000], ["M9", 53.296, 294.000], ["M9", 53.296, 296.000], ["M9", 53.296, 298.000], ["M9", 53.296, 300.000], ["M9", 53.296, 302.000], ["M9", 53.296, 304.000], ["M9", 53.296, 306.000], ["M9", 53.296, 308.000], ["M9", 53.296, 342.000], ["M9", 53.296, 344.000], ["M9", 53.296, 346.000], ["M9", 53.296, 348.000], ["M9", 53.296, 350.000], ["M9", 53.296, 352.000], ["M9", 53.296, 354.000], ["M9", 53.296, 356.000], ["M9", 53.296, 358.000], ["M9", 103.296, 4.000], ["M9", 103.296, 6.000], ["M9", 103.296, 8.000], ["M9", 103.296, 42.000], ["M9", 103.296, 44.000], ["M9", 103.296, 46.000], ["M9", 103.296, 48.000], ["M9", 103.296, 50.000], ["M9", 103.296, 52.000], ["M9", 103.296, 54.000], ["M9", 103.296, 56.000], ["M9", 103.296, 58.000], ["M9", 103.296, 92.000], ["M9", 103.296, 94.000], ["M9", 103.296, 96.000], ["M9", 103.296, 98.000], ["M9", 103.296, 100.000], ["M9", 103.296, 102.000], ["M9", 103.296, 104.000], ["M9", 103.296, 106.000], ["M9", 103.296, 108.000], ["M9", 103.296, 142.000], ["M9", 103.296, 144.000], ["M9", 103.296, 146.000], ["M9", 103.296, 148.000], ["M9", 103.296, 150.000], ["M9", 103.296, 152.000], ["M9", 103.296, 154.000], ["M9", 103.296, 156.000], ["M9", 103.296, 158.000], ["M9", 103.296, 192.000], ["M9", 103.296, 194.000], ["M9", 103.296, 196.000], ["M9", 103.296, 198.000], ["M9", 103.296, 200.000], ["M9", 103.296, 202.000], ["M9", 103.296, 204.000], ["M9", 103.296, 206.000], ["M9", 103.296, 208.000], ["M9", 103.296, 242.000], ["M9", 103.296, 244.000], ["M9", 103.296, 246.000], ["M9", 103.296, 248.000], ["M9", 103.296, 250.000], ["M9", 103.296, 252.000], ["M9", 103.296, 254.000], ["M9", 103.296, 256.000], ["M9", 103.296, 258.000], ["M9", 103.296, 292.000], ["M9", 103.296, 294.000], ["M9", 103.296, 296.000], ["M9", 103.296, 298.000], ["M9", 103.296, 300.000], ["M9", 103.296, 302.000], ["M9", 103.296, 304.000], ["M9", 103.296, 306.000], ["M9", 103.296, 308.000], ["M9", 103.296, 342.000], ["M9", 103.296, 344.000], ["M9", 103.296, 346.000], ["M9", 103.296, 348.000], ["M9", 103.296, 350.000], ["M9", 103.296, 352.000], ["M9", 103.296, 354.000], ["M9", 103.296, 356.000], ["M9", 103.296, 358.000], ["M9", 153.296, 4.000], ["M9", 153.296, 6.000], ["M9", 153.296, 8.000], ["M9", 153.296, 42.000], ["M9", 153.296, 44.000], ["M9", 153.296, 46.000], ["M9", 153.296, 48.000], ["M9", 153.296, 50.000], ["M9", 153.296, 52.000], ["M9", 153.296, 54.000], ["M9", 153.296, 56.000], ["M9", 153.296, 58.000], ["M9", 153.296, 92.000], ["M9", 153.296, 94.000], ["M9", 153.296, 96.000], ["M9", 153.296, 98.000], ["M9", 153.296, 100.000], ["M9", 153.296, 102.000], ["M9", 153.296, 104.000], ["M9", 153.296, 106.000], ["M9", 153.296, 108.000], ["M9", 153.296, 142.000], ["M9", 153.296, 144.000], ["M9", 153.296, 146.000], ["M9", 153.296, 148.000], ["M9", 153.296, 150.000], ["M9", 153.296, 152.000], ["M9", 153.296, 154.000], ["M9", 153.296, 156.000], ["M9", 153.296, 158.000], ["M9", 153.296, 192.000], ["M9", 153.296, 194.000], ["M9", 153.296, 196.000], ["M9", 153.296, 198.000], ["M9", 153.296, 200.000], ["M9", 153.296, 202.000], ["M9", 153.296, 204.000], ["M9", 153.296, 206.000], ["M9", 153.296, 208.000], ["M9", 153.296, 242.000], ["M9", 153.296, 244.000], ["M9", 153.296, 246.000], ["M9", 153.296, 248.000], ["M9", 153.296, 250.000], ["M9", 153.296, 252.000], ["M9", 153.296, 254.000], ["M9", 153.296, 256.000], ["M9", 153.296, 258.000], ["M9", 153.296, 292.000], ["M9", 153.296, 294.000], ["M9", 153.296, 296.000], ["M9", 153.296, 298.000], ["M9", 153.296, 300.000], ["M9", 153.296, 302.000], ["M9", 153.296, 304.000], ["M9", 153.296, 306.000], ["M9", 153.296, 308.000], ["M9", 153.296, 342.000], ["M9", 153.296, 344.000], ["M9", 153.296, 346.000], ["M9", 153.296, 348.000], ["M9", 153.296, 350.000], ["M9", 153.296, 352.000], ["M9", 153.296, 354.000], ["M9", 153.296, 356.000], ["M9", 153.296, 358.000]]

# code that no input reaches
[[coverage.exclude]]
module = "chan_regs"
text = ["else if (overrun)"]
reason = "the engine takes each mean within about 150 cycles of its step end and a step lasts at least 512, so a new mean never arrives while the last one is held"
