include = "signoff/uoc_bank.limits.toml"
design = "designs/uoc_bank_eco.json"

# Release 1.1: the functional ECO on the signed-off bank of release 1.0 (eco/uop_busy_fill_line).
# Its timing ECO reads sign-off's extraction of the patched stage with -D stage=8_1_patch.
[vars]
stage = "8_2_eco"

[files]
synth = "build/eco/uoc_bank/1_synth.v"
def = "build/eco/uoc_bank/$stage.def"
gds = "build/eco/uoc_bank/8_2_eco.gds"

# The start is release 1.0's signed-off bank, read as DEF since sign-off can't read the layout
# tool's database. Only the changed register's input cone is new.
[frozen]
start = "build/uoc_bank/6_1_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_tag._0222_"]
reason = "the AND gate that fed u_tag.answer_busy alone is swept once the copied cone drives that register"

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
patch = "tests/faults/kept_line_rewrite_eco.patch"
fails = "bench"

# The compare that answers a fill's own line busy keeps the hit test's direction terms. Without
# them the pseudo-LRU victim at the same entry point, another path, is answered busy as well.
[[fault]]
patch = "tests/faults/fill_line_directions.patch"
fails = "bench"

# goals of the ECO: the patched synthesis adds 89 cells, and the copied cone of the changed
# register is 202, since 124 of them are inverters on register outputs (the scan flops have QN
# only) that synthesis shares with logic the start already holds

[[goal]]
figure = "cells_added"
max = 210

[[goal]]
figure = "bench_fill_line_misses"
max = 0
