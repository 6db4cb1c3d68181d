include = "signoff/uoc_top_938.limits.toml"
design = "designs/uoc_top_938.json"

# The 937.5 MHz speed grade, built in its own tree.
# The ECO stage reads sign-off's extraction of earlier stages with -D stage=NAME.
[vars]
stage = "6_1_eco"

[files]
synth = "build/g938/uoc_top/1_synth.v"
def = "build/g938/uoc_top/$stage.def"
gds = "build/g938/uoc_top/6_1_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/uoc_top_938.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoc_top_938.sdc"]

# shift mode keeps the functional port budgets, 44.8, 50.0 and 40.0% of the 1.0666 ns period

[[timing.port]]
name = ["fetch_*"]
modes = ["shift"]
input_ns = [0.0, 0.4778]

[[timing.port]]
name = ["build_*"]
modes = ["shift"]
input_ns = [0.0, 0.5333]

[[timing.port]]
name = ["uop_*"]
modes = ["shift"]
output_ns = [0.0, 0.4266]

[[timing.port]]
name = ["snoop_*"]
modes = ["shift"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# west edge, scan: the tester's budget, half of the shift period is far more than it needs

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# macros

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]
lib = { slow = "build/g938/macros/fakeram_256x128.lib", typical = "build/g938/macros/fakeram_256x128.lib", fast = "build/g938/macros/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]
lib = { slow = "build/g938/macros/fakeram7_64x256.lib", typical = "build/g938/macros/fakeram7_64x256.lib", fast = "build/g938/macros/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]
lib = { slow = "build/g938/macros/fakeram7_64x28.lib", typical = "build/g938/macros/fakeram7_64x28.lib", fast = "build/g938/macros/fakeram7_64x28.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
lib = { slow = "build/g938/macros/fakeregfile_64x64.lib", typical = "build/g938/macros/fakeregfile_64x64.lib", fast = "build/g938/macros/fakeregfile_64x64.lib" }

[[macro]]
name = "uoc_bank"
lef = "build/g938/uoc_bank/uoc_bank.lef"
gds = "build/g938/uoc_bank/6_1_eco.gds"
lib = { slow = "build/g938/uoc_bank/uoc_bank_slow.lib", typical = "build/g938/uoc_bank/uoc_bank_typical.lib", fast = "build/g938/uoc_bank/uoc_bank_fast.lib" }
report = "build/g938/signoff/uoc_bank_938/report.json"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# power of each macro for the drop analysis, the specification's estimates scaled to 937.5 MHz; the macros' own
# views carry no energy (flow/macro_power.py), so these figures are their whole power

[power]
macro_mw.fakeram7_64x28 = 0.47
macro_mw.fakeregfile_64x64 = 0.82

# inputs that the function does not need

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts in whichever APB phase first finds the port idle, so one whose setup phase fell in the last cycle of an APB reset still completes; the enable phase adds nothing to that"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register field is bit 0 (CTRL.ENABLE, FLUSH)"

[[allow]]
what = "unread_input"
names = ["snoop_kind[0]"]
reason = "a one-page snoop and a one-page remap invalidate alike and are counted together in SNOOPS; bit 1 alone tells a 2 MB remap"

# clock-domain crossings

# The scan output entry comes first, so that it takes the APB chain's last flop whichever register the stitching puts there.
[[crossing]]
scheme = "other"
from = ["u_apb_regs.*"]
to = ["scan_out"]
reason = "the last flop of the APB domain's scan chain drives its scan output, which carries data only while shifting, when both clocks come from the tester at 100 MHz"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
reason = "core reset pin, asynchronous, through the two-flop reset synchroniser of the core domain"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_regs.u_reset_sync.stage1"]
reason = "APB reset pin, asynchronous, through the two-flop reset synchroniser of the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge", "u_apb_regs.request"]
reason = "four-phase request and acknowledge of the APB crossing, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_word", "u_apb_regs.request_value"]
reason = "the APB side loads the access word and value with the request and holds them until the acknowledge returns; the core reads them only behind its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.read_data"]
to = ["u_apb_regs.apb_prdata"]
reason = "the core loads the read data at the edge that raises the acknowledge and holds it until the next request; the APB side samples it only behind its synchronised acknowledge"

# faults that the bench must catch

# With uop_valid low, every other response output is zero. An output register that resets
# uop_busy to 1 holds it high through a core reset and until the first response after it.
[[fault]]
patch = "tests/faults/uop_busy_reset.patch"
fails = "bench"

# the banks answer the fill's own line busy

[[goal]]
figure = "bench_fill_line_misses"
max = 0
