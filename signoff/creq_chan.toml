include = "signoff/creq_chan.limits.toml"
design = "designs/creq_chan.json"

[files]
synth = "build/creq_chan/synth/synth.v"
def = "build/creq_chan/final/final.def"
gds = "build/creq_chan/final/final.gds"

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
sdc = ["constraints/creq_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/creq_chan.shift.sdc"]

# port budgets, as constraints/creq_chan.func.sdc derives them: [hold budget, budget]
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [-0.05, 0.475]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [-0.015, 0.575]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "lck_ack", "lck_centre", "lck_boost", "lck_ul", "lck_ll", "rst_n"]
modes = ["func"]
input_ns = [0.04, 0.63]

[[timing.port]]
name = ["cfg_ack", "cfg_err", "cfg_rdata"]
modes = ["func"]
output_ns = [0.025, 0.735]

[[timing.port]]
name = ["lck_valid", "lck_mean", "lck_sat"]
modes = ["func"]
output_ns = [0.015, 0.58]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# shift: 3.35 ns each way, with the functional hold budgets on the budgeted
# groups, as constraints/creq_chan.shift.sdc sets them
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [-0.05, 3.35]

[[timing.port]]
name = ["sym_*"]
modes = ["shift"]
output_ns = [-0.015, 3.35]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "lck_ack", "lck_centre", "lck_boost", "lck_ul", "lck_ll", "rst_n"]
modes = ["shift"]
input_ns = [0.04, 3.35]

[[timing.port]]
name = ["cfg_ack", "cfg_err", "cfg_rdata"]
modes = ["shift"]
output_ns = [0.025, 3.35]

[[timing.port]]
name = ["lck_valid", "lck_mean", "lck_sat"]
modes = ["shift"]
output_ns = [0.015, 3.35]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.35]
output_ns = [0.0, 3.35]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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

# the bench runs the partition inside the top, whose lock engine holds this one
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]
lib = "build/grade/lib/fakeram7_128x64.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# the partition's own bench drives its cfg_, lck_ack and rst_n pins directly:
# a read cut by reset, which the top's ports can't show, and the lock link
# after reset, through a step and across a reset while a mean is held
[[extra_bench]]
top = "creq_chan_tb"
files = ["tb/creq_chan_tb.sv"]
plusargs = ["+test=rdata_reset", "+test=lck_link"]

# code that no input of the top reaches
[[coverage.exclude]]
module = "chan_regs"
text = ["else if (overrun)"]
reason = "the engine takes each mean within about 150 cycles of its step end and a step lasts at least 512, so a new mean never arrives while the last one is held"

[[coverage.exclude]]
module = "lms"
text = ["(refresh_i < -15'sd8192)", "(refresh_q < -15'sd8192)"]
reason = "a full-precision tap is at least -2^22 and round(-2^22, 9) is -8192, the least working tap, so the refresh never falls below it and the low clamp never acts"
