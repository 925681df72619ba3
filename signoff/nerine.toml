include = "signoff/nerine.limits.toml"
design = "design.json"

# pad cells come from the kit's I/O library at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "nerine_analog"
lef = "views/nerine_analog.lef"
gds = "build/nerine/final/nerine_analog.gds"
lib = { slow = "views/nerine_analog_slow.lib", typical = "views/nerine_analog_typ.lib", fast = "views/nerine_analog_fast.lib" }
model = ["tb/nerine_analog_model.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/nerine/synth/1_synth.v"
odb = "build/nerine/final/6_final.odb"
gds = "build/nerine/final/6_final.gds"

# board load on the uplink; the output pads' own limit is below any board trace
[[timing.port]]
name = "ul_*"
load_ff = 5000

[[timing.macro_pin]]
name = ["u_pad_e*_ul_*/pad"]
reason = "the board's 5 pF exceeds the output pad's 2.1 pF limit, and its tables reach 15 pF"

# in shift mode every other input and output is timed against the core clock pin
[[timing.port]]
name = "adc_frame"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "dl_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ul_valid"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "ul_clk"
modes = ["shift"]
output_ns = [0.0, 10.0]

# scan flops are swapped in by the flow and compared in functional mode
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "mux-D scan flops replace the plain flops after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pad reset reaches only reset synchronizers: one per domain and one on each side of the port-B clock switch"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed and the tester drives reset directly"

[[crossing]]
scheme = "static"
from = ["strap*"]
reason = "address straps are tied on the board and never change while the chip runs"
