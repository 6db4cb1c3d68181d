include = "signoff/uoc_top.limits.toml"
design = "designs/uoc_top.json"

[files]
synth = "build/uoc_top/1_synth.v"
def = "build/uoc_top/6_final.def"
gds = "build/uoc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/uoc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoc_top.sdc"]

# shift mode keeps the functional port budgets

[[timing.port]]
name = ["fetch_*"]
modes = ["shift"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["build_*"]
modes = ["shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["uop_*"]
modes = ["shift"]
output_ns = [0.0, 0.500]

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

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "uoc_bank"
lef = "build/uoc_bank/uoc_bank.lef"
gds = "build/uoc_bank/6_final.gds"
lib = { slow = "build/uoc_bank/uoc_bank_slow.lib", typical = "build/uoc_bank/uoc_bank_typical.lib", fast = "build/uoc_bank/uoc_bank_fast.lib" }

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# power of each macro for the drop analysis, the specification's estimates

[power]
macro_mw.fakeram7_64x28 = 0.4
macro_mw.fakeregfile_64x64 = 0.7
