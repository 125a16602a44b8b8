include = "signoff/nts_speed_grade.limits.toml"
design = "speed_grade/design.json"
patience = 3

[files]
synth = "build/speed_grade/synth/nts.v"
def = "build/speed_grade/nts/6_final.def"
gds = "build/speed_grade/nts/6_final.gds"

[platform]
lef = ["build/platform/asap7_tech_1x_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

# Committed hand-off views of release 3.0, remade by make speed-grade-views and copied by make speed-grade-committed-views.
[[rebuilt]]
committed = "views/speed_grade/nts.lef"
built = "build/speed_grade/nts/views/nts.lef"

[[rebuilt]]
committed = "views/speed_grade/nts_slow.lib"
built = "build/speed_grade/nts/views/nts_slow.lib"

[[rebuilt]]
committed = "views/speed_grade/nts_fast.lib"
built = "build/speed_grade/nts/views/nts_fast.lib"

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

# Faults for the project's own checks. Each is planted in the sign-off's copy of the build, and
# names the files it damages in needs so that they are copied past the size limit.
[[fault]]
name = "open_scan_link"
build = "python3 tests/faults/open_scan_link.py build/speed_grade/nts/6_final.v build/speed_grade/nts/scan_chains.txt"
needs = ["build/speed_grade/nts/6_final.v", "build/speed_grade/nts/scan_chains.txt"]
command = "make scan-shift PNR_DIR=build/speed_grade/nts"
says = "SCAN-SHIFT FAIL: chains [7] do not shift"

[[fault]]
name = "unknown_credit_valid"
build = "python3 tests/faults/unknown_credit_valid.py build/speed_grade/nts/6_final.v"
needs = ["build/speed_grade/nts/6_final.v"]
command = "make xcheck PNR_DIR=build/speed_grade/nts XCHECK_RTL='build/speed_grade/src/rtl/*.sv sim/cells/tie_models.sv'"
says = "netlist: unknown tx_credit[5] valid"

[[fault]]
name = "m8_shape"
build = "python3 tests/faults/m8_shape.py build/speed_grade/nts/6_final.gds"
needs = ["build/speed_grade/nts/6_final.gds", "build/speed_grade/nts/6_final.odb", "build/speed_grade/nts/6_final.spef"]
command = "make check-layout PNR_DIR=build/speed_grade/nts CHECK_LAYOUT_SDC=constraints/nts_speed_grade_func.sdc PORT_HOLD_SDC=constraints/nts_speed_grade_func.sdc"
says = "CHECK-GDS FAIL: 1 shapes on M8"

[[fault]]
name = "moved_pin"
build = "python3 tests/faults/moved_pin.py build/speed_grade/nts/views/nts.lef"
needs = ["build/speed_grade/nts/views/nts.lef"]
command = "make speed-grade-compare-abstract SG_ABSTRACT=build/speed_grade/nts/views/nts.lef"
says = "COMPARE-ABSTRACT FAIL: 1 differences"
