# The 1,250 MHz grade, on the same layout, views and project settings as ndc_band.toml, with the
# workload for power clocked at 800 ps
include = "signoff/ndc_band_1250.limits.toml"
design = "designs/ndc_band.json"

[vars]
power_run = "test=workload +period_ns=0.8"

[files]
synth = "build/ndc_band/1_synth.v"
def = "build/ndc_band/6_final.def"
gds = "build/ndc_band/6_final.gds"

[power]
workload = "$power_run"

[[mode]]
name = "func"
sdc = ["constraints/ndc_band.func.sdc"]
vars = { NDC_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/ndc_band.shift.sdc"]
vars = { NDC_GRADE = "1250" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by clock and leaf after the clock tree"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock's tree to another's, transparent while the launching clock is low; they drive only scan inputs"

[[allow]]
what = "unread_input"
names = [
    "nb_in[0]", "nb_in[1]", "nb_in[2]", "nb_in[3]", "nb_in[4]", "nb_in[5]", "nb_in[6]",
    "nb_in[16]", "nb_in[17]", "nb_in[18]", "nb_in[19]", "nb_in[20]", "nb_in[21]", "nb_in[22]",
    "nb_in[32]", "nb_in[33]", "nb_in[34]", "nb_in[35]", "nb_in[36]", "nb_in[37]", "nb_in[38]",
    "nb_in[48]", "nb_in[49]", "nb_in[50]", "nb_in[51]", "nb_in[52]", "nb_in[53]", "nb_in[54]",
]
reason = "the basis rounds each neighbor sample to its upper nine bits, (y + 128) >>> 8, so the lower seven bits of every lane reach no output"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "kern_load"
modes = ["func"]
input_ns = [0.0, 0.506]

[[timing.port]]
name = "nb_in*"
modes = ["func"]
input_ns = [-0.03, 0.546]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.586]
output_ns = [0.0, 0.626]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
