include = "signoff/uoc_bank.limits.toml"
design = "designs/uoc_bank.json"

# The ECO stage reads sign-off's extraction of earlier stages with -D stage=NAME.
[vars]
stage = "6_1_eco"

[files]
synth = "build/uoc_bank/1_synth.v"
def = "build/uoc_bank/$stage.def"
gds = "build/uoc_bank/6_1_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/uoc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoc_bank.sdc"]

# bank boundary split of the top's budgets

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.95]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.95]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# macros

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]
lib = { slow = "build/macros/fakeram_256x128.lib", typical = "build/macros/fakeram_256x128.lib", fast = "build/macros/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]
lib = { slow = "build/macros/fakeram7_64x256.lib", typical = "build/macros/fakeram7_64x256.lib", fast = "build/macros/fakeram7_64x256.lib" }

# the top's macros, for the bench that tests the bank where it stands

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# power of each macro for the drop analysis, the specification's estimates; the macros' own
# views carry no energy (flow/macro_power.py), so these figures are their whole power

[power]
macro_mw.fakeram_256x128 = 2.2
macro_mw.fakeram7_64x256 = 1.6

# faults that the bench must catch

# A fill that finds its exact tag entry valid must not write the data macros. The copy of the
# cached line in the kept_line run holds other micro-ops under the same tag entry.
[[fault]]
patch = "tests/faults/kept_line_rewrite.patch"
fails = "bench"

# The compare that answers a fill's own line busy keeps the hit test's direction terms. Without
# them the pseudo-LRU victim at the same entry point, another path, is answered busy as well.
[[fault]]
patch = "tests/faults/fill_line_directions.patch"
fails = "bench"

# the banks answer the fill's own line busy

[[goal]]
figure = "bench_fill_line_misses"
max = 0
