# the top of every release: corners, modes, macros, crossings and power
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
sources.VDD = [["M9", 25.046, 17.000], ["M9", 25.046, 19.000], ["M9", 25.046, 21.000], ["M9", 25.046, 23.000], ["M9", 25.046, 25.000], ["M9", 25.046, 27.000], ["M9", 25.046, 29.000], ["M9", 25.046, 31.000], ["M9", 25.046, 33.000], ["M9", 25.046, 67.000], ["M9", 25.046, 69.000], ["M9", 25.046, 71.000], ["M9", 25.046, 73.000], ["M9", 25.046, 75.000], ["M9", 25.046, 77.000], ["M9", 25.046, 79.000], ["M9", 25.046, 81.000], ["M9", 25.046, 83.000], ["M9", 25.046, 117.000], ["M9", 25.046, 119.000], ["M9", 25.046, 121.000], ["M9", 25.046, 123.000], ["M9", 25.046, 125.000], ["M9", 25.046, 127.000], ["M9", 25.046, 129.000], ["M9", 25.046, 131.000], ["M9", 25.046, 133.000], ["M9", 25.046, 167.000], ["M9", 25.046, 169.000], ["M9", 25.046, 171.000], ["M9", 25.046, 173.000], ["M9", 25.046, 175.000], ["M9", 25.046, 177.000], ["M9", 25.046, 179.000], ["M9", 25.046, 181.000], ["M9", 25.046, 183.000], ["M9", 25.046, 217.000], ["M9", 25.046, 219.000], ["M9", 25.046, 221.000], ["M9", 25.046, 223.000], ["M9", 25.046, 225.000], ["M9", 25.046, 227.000], ["M9", 25.046, 229.000], ["M9", 25.046, 231.000], ["M9", 25.046, 233.000], ["M9", 25.046, 267.000], ["M9", 25.046, 269.000], ["M9", 25.046, 271.000], ["M9", 25.046, 273.000], ["M9", 25.046, 275.000], ["M9", 25.046, 277.000], ["M9", 25.046, 279.000], ["M9", 25.046, 281.000], ["M9", 25.046, 283.000], ["M9", 25.046, 317.000], ["M9", 25.046, 319.000], ["M9", 25.046, 321.000], ["M9", 25.046, 323.000], ["M9", 25.046, 325.000], ["M9", 25.046, 327.000], ["M9", 25.046, 329.000], ["M9", 25.046, 331.000], ["M9", 25.046, 333.000], ["M9", 75.046, 17.000], ["M9", 75.046, 19.000], ["M9", 75.046, 21.000], ["M9", 75.046, 23.000], ["M9", 75.046, 25.000], ["M9", 75.046, 27.000], ["M9", 75.046, 29.000], ["M9", 75.046, 31.000], ["M9", 75.046, 33.000], ["M9", 75.046, 67.000], ["M9", 75.046, 69.000], ["M9", 75.046, 71.000], ["M9", 75.046, 73.000], ["M9", 75.046, 75.000], ["M9", 75.046, 77.000], ["M9", 75.046, 79.000], ["M9", 75.046, 81.000], ["M9", 75.046, 83.000], ["M9", 75.046, 117.000], ["M9", 75.046, 119.000], ["M9", 75.046, 121.000], ["M9", 75.046, 123.000], ["M9", 75.046, 125.000], ["M9", 75.046, 127.000], ["M9", 75.046, 129.000], ["M9", 75.046, 131.000], ["M9", 75.046, 133.000], ["M9", 75.046, 167.000], ["M9", 75.046, 169.000], ["M9", 75.046, 171.000], ["M9", 75.046, 173.000], ["M9", 75.046, 175.000], ["M9", 75.046, 177.000], ["M9", 75.046, 179.000], ["M9", 75.046, 181.000], ["M9", 75.046, 183.000], ["M9", 75.046, 217.000], ["M9", 75.046, 219.000], ["M9", 75.046, 221.000], ["M9", 75.046, 223.000], ["M9", 75.046, 225.000], ["M9", 75.046, 227.000], ["M9", 75.046, 229.000], ["M9", 75.046, 231.000], ["M9", 75.046, 233.000], ["M9", 75.046, 267.000], ["M9", 75.046, 269.000], ["M9", 75.046, 271.000], ["M9", 75.046, 273.000], ["M9", 75.046, 275.000], ["M9", 75.046, 277.000], ["M9", 75.046, 279.000], ["M9", 75.046, 281.000], ["M9", 75.046, 283.000], ["M9", 75.046, 317.000], ["M9", 75.046, 319.000], ["M9", 75.046, 321.000], ["M9", 75.046, 323.000], ["M9", 75.046, 325.000], ["M9", 75.046, 327.000], ["M9", 75.046, 329.000], ["M9", 75.046, 331.000], ["M9", 75.046, 333.000], ["M9", 125.046, 17.000], ["M9", 125.046, 19.000], ["M9", 125.046, 21.000], ["M9", 125.046, 23.000], ["M9", 125.046, 25.000], ["M9", 125.046, 27.000], ["M9", 125.046, 29.000], ["M9", 125.046, 31.000], ["M9", 125.046, 33.000], ["M9", 125.046, 67.000], ["M9", 125.046, 69.000], ["M9", 125.046, 71.000], ["M9", 125.046, 73.000], ["M9", 125.046, 75.000], ["M9", 125.046, 77.000], ["M9", 125.046, 79.000], ["M9", 125.046, 81.000], ["M9", 125.046, 83.000], ["M9", 125.046, 117.000], ["M9", 125.046, 119.000], ["M9", 125.046, 121.000], ["M9", 125.046, 123.000], ["M9", 125.046, 125.000], ["M9", 125.046, 127.000], ["M9", 125.046, 129.000], ["M9", 125.046, 131.000], ["M9", 125.046, 133.000], ["M9", 125.046, 167.000], ["M9", 125.046, 169.000], ["M9", 125.046, 171.000], ["M9", 125.046, 173.000], ["M9", 125.046, 175.000], ["M9", 125.046, 177.000], ["M9", 125.046, 179.000], ["M9", 125.046, 181.000], ["M9", 125.046, 183.000], ["M9", 125.046, 217.000], ["M9", 125.046, 219.000], ["M9", 125.046, 221.000], ["M9", 125.046, 223.000], ["M9", 125.046, 225.000], ["M9", 125.046, 227.000], ["M9", 125.046, 229.000], ["M9", 125.046, 231.000], ["M9", 125.046, 233.000], ["M9", 125.046, 267.000], ["M9", 125.046, 269.000], ["M9", 125.046, 271.000], ["M9", 125.046, 273.000], ["M9", 125.046, 275.000], ["M9", 125.046, 277.000], ["M9", 125.046, 279.000], ["M9", 125.046, 281.000], ["M9", 125.046, 283.000], ["M9", 125.046, 317.000], ["M9", 125.046, 319.000], ["M9", 125.046, 321.000], ["M9", 125.046, 323.000], ["M9", 125.046, 325.000], ["M9", 125.046, 327.000], ["M9", 125.046, 329.000], ["M9", 125.046, 331.000], ["M9", 125.046, 333.000], ["M9", 168.796, 17.000], ["M9", 168.796, 19.000], ["M9", 168.796, 21.000], ["M9", 168.796, 23.000], ["M9", 168.796, 25.000], ["M9", 168.796, 27.000], ["M9", 168.796, 29.000], ["M9", 168.796, 31.000], ["M9", 168.796, 33.000], ["M9", 168.796, 67.000], ["M9", 168.796, 69.000], ["M9", 168.796, 71.000], ["M9", 168.796, 73.000], ["M9", 168.796, 75.000], ["M9", 168.796, 77.000], ["M9", 168.796, 79.000], ["M9", 168.796, 81.000], ["M9", 168.796, 83.000], ["M9", 168.796, 117.000], ["M9", 168.796, 119.000], ["M9", 168.796, 121.000], ["M9", 168.796, 123.000], ["M9", 168.796, 125.000], ["M9", 168.796, 127.000], ["M9", 168.796, 129.000], ["M9", 168.796, 131.000], ["M9", 168.796, 133.000], ["M9", 168.796, 167.000], ["M9", 168.796, 169.000], ["M9", 168.796, 171.000], ["M9", 168.796, 173.000], ["M9", 168.796, 175.000], ["M9", 168.796, 177.000], ["M9", 168.796, 179.000], ["M9", 168.796, 181.000], ["M9", 168.796, 183.000], ["M9", 168.796, 217.000], ["M9", 168.796, 219.000], ["M9", 168.796, 221.000], ["M9", 168.796, 223.000], ["M9", 168.796, 225.000], ["M9", 168.796, 227.000], ["M9", 168.796, 229.000], ["M9", 168.796, 231.000], ["M9", 168.796, 233.000], ["M9", 168.796, 267.000], ["M9", 168.796, 269.000], ["M9", 168.796, 271.000], ["M9", 168.796, 273.000], ["M9", 168.796, 275.000], ["M9", 168.796, 277.000], ["M9", 168.796, 279.000], ["M9", 168.796, 281.000], ["M9", 168.796, 283.000], ["M9", 168.796, 317.000], ["M9", 168.796, 319.000], ["M9", 168.796, 321.000], ["M9", 168.796, 323.000], ["M9", 168.796, 325.000], ["M9", 168.796, 327.000], ["M9", 168.796, 329.000], ["M9", 168.796, 331.000], ["M9", 168.796, 333.000]]
sources.VSS = [["M9", 3.296, 4.000], ["M9", 3.296, 6.000], ["M9", 3.296, 8.000], ["M9", 3.296, 42.000], ["M9", 3.296, 44.000], ["M9", 3.296, 46.000], ["M9", 3.296, 48.000], ["M9", 3.296, 50.000], ["M9", 3.296, 52.000], ["M9", 3.296, 54.000], ["M9", 3.296, 56.000], ["M9", 3.296, 58.000], ["M9", 3.296, 92.000], ["M9", 3.296, 94.000], ["M9", 3.296, 96.000], ["M9", 3.296, 98.000], ["M9", 3.296, 100.000], ["M9", 3.296, 102.000], ["M9", 3.296, 104.000], ["M9", 3.296, 106.000], ["M9", 3.296, 108.000], ["M9", 3.296, 142.000], ["M9", 3.296, 144.000], ["M9", 3.296, 146.000], ["M9", 3.296, 148.000], ["M9", 3.296, 150.000], ["M9", 3.296, 152.000], ["M9", 3.296, 154.000], ["M9", 3.296, 156.000], ["M9", 3.296, 158.000], ["M9", 3.296, 192.000], ["M9", 3.296, 194.000], ["M9", 3.296, 196.000], ["M9", 3.296, 198.000], ["M9", 3.296, 200.000], ["M9", 3.296, 202.000], ["M9", 3.296, 204.000], ["M9", 3.296, 206.000], ["M9", 3.296, 208.000], ["M9", 3.296, 242.000], ["M9", 3.296, 244.000], ["M9", 3.296, 246.000], ["M9", 3.296, 248.000], ["M9", 3.296, 250.000], ["M9", 3.296, 252.000], ["M9", 3.296, 254.000], ["M9", 3.296, 256.000], ["M9", 3.296, 258.000], ["M9", 3.296, 292.000], ["M9", 3.296, 294.000], ["M9", 3.296, 296.000], ["M9", 3.296, 298.000], ["M9", 3.296, 300.000], ["M9", 3.296, 302.000], ["M9", 3.296, 304.000], ["M9", 3.296, 306.000], ["M9", 3.296, 308.000], ["M9", 3.296, 342.000], ["M9", 3.296, 344.000], ["M9", 3.296, 346.000], ["M9", 3.296, 348.000], ["M9", 3.296, 350.000], ["M9", 3.296, 352.000], ["M9", 3.296, 354.000], ["M9", 3.296, 356.000], ["M9", 3.296, 358.000], ["M9", 47.046, 4.000], ["M9", 47.046, 6.000], ["M9", 47.046, 8.000], ["M9", 47.046, 42.000], ["M9", 47.046, 44.000], ["M9", 47.046, 46.000], ["M9", 47.046, 48.000], ["M9", 47.046, 50.000], ["M9", 47.046, 52.000], ["M9", 47.046, 54.000], ["M9", 47.046, 56.000], ["M9", 47.046, 58.000], ["M9", 47.046, 92.000], ["M9", 47.046, 94.000], ["M9", 47.046, 96.000], ["M9", 47.046, 98.000], ["M9", 47.046, 100.000], ["M9", 47.046, 102.000], ["M9", 47.046, 104.000], ["M9", 47.046, 106.000], ["M9", 47.046, 108.000], ["M9", 47.046, 142.000], ["M9", 47.046, 144.000], ["M9", 47.046, 146.000], ["M9", 47.046, 148.000], ["M9", 47.046, 150.000], ["M9", 47.046, 152.000], ["M9", 47.046, 154.000], ["M9", 47.046, 156.000], ["M9", 47.046, 158.000], ["M9", 47.046, 192.000], ["M9", 47.046, 194.000], ["M9", 47.046, 196.000], ["M9", 47.046, 198.000], ["M9", 47.046, 200.000], ["M9", 47.046, 202.000], ["M9", 47.046, 204.000], ["M9", 47.046, 206.000], ["M9", 47.046, 208.000], ["M9", 47.046, 242.000], ["M9", 47.046, 244.000], ["M9", 47.046, 246.000], ["M9", 47.046, 248.000], ["M9", 47.046, 250.000], ["M9", 47.046, 252.000], ["M9", 47.046, 254.000], ["M9", 47.046, 256.000], ["M9", 47.046, 258.000], ["M9", 47.046, 292.000], ["M9", 47.046, 294.000], ["M9", 47.046, 296.000], ["M9", 47.046, 298.000], ["M9", 47.046, 300.000], ["M9", 47.046, 302.000], ["M9", 47.046, 304.000], ["M9", 47.046, 306.000], ["M9", 47.046, 308.000], ["M9", 47.046, 342.000], ["M9", 47.046, 344.000], ["M9", 47.046, 346.000], ["M9", 47.046, 348.000], ["M9", 47.046, 350.000], ["M9", 47.046, 352.000], ["M9", 47.046, 354.000], ["M9", 47.046, 356.000], ["M9", 47.046, 358.000], ["M9", 97.046, 4.000], ["M9", 97.046, 6.000], ["M9", 97.046, 8.000], ["M9", 97.046, 42.000], ["M9", 97.046, 44.000], ["M9", 97.046, 46.000], ["M9", 97.046, 48.000], ["M9", 97.046, 50.000], ["M9", 97.046, 52.000], ["M9", 97.046, 54.000], ["M9", 97.046, 56.000], ["M9", 97.046, 58.000], ["M9", 97.046, 92.000], ["M9", 97.046, 94.000], ["M9", 97.046, 96.000], ["M9", 97.046, 98.000], ["M9", 97.046, 100.000], ["M9", 97.046, 102.000], ["M9", 97.046, 104.000], ["M9", 97.046, 106.000], ["M9", 97.046, 108.000], ["M9", 97.046, 142.000], ["M9", 97.046, 144.000], ["M9", 97.046, 146.000], ["M9", 97.046, 148.000], ["M9", 97.046, 150.000], ["M9", 97.046, 152.000], ["M9", 97.046, 154.000], ["M9", 97.046, 156.000], ["M9", 97.046, 158.000], ["M9", 97.046, 192.000], ["M9", 97.046, 194.000], ["M9", 97.046, 196.000], ["M9", 97.046, 198.000], ["M9", 97.046, 200.000], ["M9", 97.046, 202.000], ["M9", 97.046, 204.000], ["M9", 97.046, 206.000], ["M9", 97.046, 208.000], ["M9", 97.046, 242.000], ["M9", 97.046, 244.000], ["M9", 97.046, 246.000], ["M9", 97.046, 248.000], ["M9", 97.046, 250.000], ["M9", 97.046, 252.000], ["M9", 97.046, 254.000], ["M9", 97.046, 256.000], ["M9", 97.046, 258.000], ["M9", 97.046, 292.000], ["M9", 97.046, 294.000], ["M9", 97.046, 296.000], ["M9", 97.046, 298.000], ["M9", 97.046, 300.000], ["M9", 97.046, 302.000], ["M9", 97.046, 304.000], ["M9", 97.046, 306.000], ["M9", 97.046, 308.000], ["M9", 97.046, 342.000], ["M9", 97.046, 344.000], ["M9", 97.046, 346.000], ["M9", 97.046, 348.000], ["M9", 97.046, 350.000], ["M9", 97.046, 352.000], ["M9", 97.046, 354.000], ["M9", 97.046, 356.000], ["M9", 97.046, 358.000], ["M9", 147.046, 4.000], ["M9", 147.046, 6.000], ["M9", 147.046, 8.000], ["M9", 147.046, 42.000], ["M9", 147.046, 44.000], ["M9", 147.046, 46.000], ["M9", 147.046, 48.000], ["M9", 147.046, 50.000], ["M9", 147.046, 52.000], ["M9", 147.046, 54.000], ["M9", 147.046, 56.000], ["M9", 147.046, 58.000], ["M9", 147.046, 92.000], ["M9", 147.046, 94.000], ["M9", 147.046, 96.000], ["M9", 147.046, 98.000], ["M9", 147.046, 100.000], ["M9", 147.046, 102.000], ["M9", 147.046, 104.000], ["M9", 147.046, 106.000], ["M9", 147.046, 108.000], ["M9", 147.046, 142.000], ["M9", 147.046, 144.000], ["M9", 147.046, 146.000], ["M9", 147.046, 148.000], ["M9", 147.046, 150.000], ["M9", 147.046, 152.000], ["M9", 147.046, 154.000], ["M9", 147.046, 156.000], ["M9", 147.046, 158.000], ["M9", 147.046, 192.000], ["M9", 147.046, 194.000], ["M9", 147.046, 196.000], ["M9", 147.046, 198.000], ["M9", 147.046, 200.000], ["M9", 147.046, 202.000], ["M9", 147.046, 204.000], ["M9", 147.046, 206.000], ["M9", 147.046, 208.000], ["M9", 147.046, 242.000], ["M9", 147.046, 244.000], ["M9", 147.046, 246.000], ["M9", 147.046, 248.000], ["M9", 147.046, 250.000], ["M9", 147.046, 252.000], ["M9", 147.046, 254.000], ["M9", 147.046, 256.000], ["M9", 147.046, 258.000], ["M9", 147.046, 292.000], ["M9", 147.046, 294.000], ["M9", 147.046, 296.000], ["M9", 147.046, 298.000], ["M9", 147.046, 300.000], ["M9", 147.046, 302.000], ["M9", 147.046, 304.000], ["M9", 147.046, 306.000], ["M9", 147.046, 308.000], ["M9", 147.046, 342.000], ["M9", 147.046, 344.000], ["M9", 147.046, 346.000], ["M9", 147.046, 348.000], ["M9", 147.046, 350.000], ["M9", 147.046, 352.000], ["M9", 147.046, 354.000], ["M9", 147.046, 356.000], ["M9", 147.046, 358.000]]

# code that no input reaches
[[coverage.exclude]]
module = "chan_regs"
text = ["else if (overrun)"]
reason = "the engine takes each mean within about 150 cycles of its step end and a step lasts at least 512, so a new mean never arrives while the last one is held"

[[coverage.exclude]]
module = "lms"
text = ["(refresh_i < -15'sd8192)", "(refresh_q < -15'sd8192)"]
reason = "a full-precision tap is at least -2^22 and round(-2^22, 9) is -8192, the least working tap, so the refresh never falls below it and the low clamp never acts"

[[coverage.exclude]]
module = "lock_engine"
text = ["if (take) begin"]
reason = "the working registers are clocked only in reset, in a cycle that takes a mean or while one is worked on, so in the scan state they never see an edge without a mean taken"

[[coverage.exclude]]
module = "lock_sequencer"
text = ["if (!store) begin"]
reason = "a save issues its next access only once the last-locked memory has taken the word before, so when its last CTRL write is acknowledged no store is pending"
