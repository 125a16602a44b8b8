# The baseline of release 3.0: release 2.0's layout under release 3.0's limits and constraints, timed at 640 ps
# and measured over the 640 ps workload's window.
include = "signoff/nts_speed_grade.limits.toml"
design = "speed_grade/baseline_design.json"
patience = 3

[files]
synth = "build/low_power/synth/nts.v"
def = "build/low_power/nts/6_final.def"
gds = "build/low_power/nts/6_final.gds"

[platform]
lef = ["build/platform/asap7_tech_1x_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/nts_speed_grade_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nts_speed_grade_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"
# Ports that the locked limits leave out. Without an entry, sign-off's sdc check fails every port whose SDC sets a
# driver, load or delay that no [[timing.port]] gives, and the constrained check fails every port left without one.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_pct = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

# In shift the functional ports keep their functional budgets, as the SDC gives them in both modes.
[[timing.port]]
name = "cluster*"
modes = ["shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "step_sync"
modes = ["shift"]
input_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, so the two low bits are ignored, as the port list says"

# Crossings. Entries whose modes leave out func come first in their mode.
# The shift mode has no entry: sign-off does not search it for crossings, since it only
# shifts the scan chains, and an entry for it matches nothing.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "outside resets, asserted at any time, each released through its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request*"]
reason = "APB request of the four-phase handshake, into the two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_register_file.acknowledge*"]
reason = "acknowledge of the four-phase handshake, into the two-flop synchronizer in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_control*"]
reason = "clk domain reset, copied into pclk so that an access during the switch reset ends with an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_*"]
reason = "request address, write flag and data, loaded before the request rises and read in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_register_file.response_*"]
reason = "response data and error, loaded before the acknowledge rises and read in pclk only after the synchronized acknowledge"
