include = ["signoff/ndc_top.limits.toml", "signoff/ndc_top.bumps.toml"]
design = "designs/ndc_top.json"
patience = 3

[vars]
band_views = "build/ndc_band/views"
power_run = "test=workload"

[files]
synth = "build/ndc_top/1_synth.v"
def = "build/ndc_top/6_final.def"
gds = "build/ndc_top/6_final.gds"

[power]
workload = "$power_run"

[[mode]]
name = "func"
sdc = ["constraints/ndc_top.func.sdc"]
vars = { NDC_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/ndc_top.shift.sdc"]
vars = { NDC_GRADE = "1125" }

[[macro]]
name = "ndc_band"
lef = "$band_views/ndc_band.lef"
gds = "build/ndc_band/6_final.gds"
lib = { slow = "$band_views/ndc_band_SS.lib", typical = "$band_views/ndc_band_TT.lib", fast = "$band_views/ndc_band_FF.lib" }
report = "build/signoff/ndc_band/report.json"
model = [
    "rtl/ndc_pkg.sv",
    "rtl/ndc_clock_mux.sv",
    "rtl/ndc_clock_gate.sv",
    "rtl/ndc_band_divider.sv",
    "rtl/ndc_input_stage.sv",
    "rtl/ndc_basis.sv",
    "rtl/ndc_coef_regs.sv",
    "rtl/ndc_kernel.sv",
    "rtl/ndc_capture_writer.sv",
    "rtl/ndc_band.sv",
]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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
names = ["apb_penable"]
reason = "a transfer starts on apb_psel and lasts until it is answered, so the access phase flag adds nothing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.reset_seen"]
modes = ["func"]
reason = "APB request and reset echo into clk_s"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_address", "u_apb.req_wdata"]
modes = ["func"]
reason = "access held stable while the request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.ack", "u_core.reset_flag", "u_core.irq"]
modes = ["func"]
reason = "acknowledge, core reset flag and interrupt into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_core.ack_ok", "u_core.ack_rdata"]
modes = ["func"]
reason = "answer held stable while the acknowledge is high"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [5.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
