include = "signoff/sch_tile.limits.toml"
design = "designs/sch_tile.json"

[files]
synth = "build/sch_tile/results/asap7/sch_tile/base/1_2_yosys.v"
odb = "build/sch_tile/results/asap7/sch_tile/eco/6_final.odb"
gds = "build/sch_tile/results/asap7/sch_tile/eco/6_final.gds"

# The tile is tested where it stands, in the top's bench, which also holds
# the top's register file.
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/sch_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sch_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# The tile's port budgets are the project's own. Inputs come from the top's
# trunk register B across up to about 450 um, and the candidate outputs go
# through the OR chain of about 500 um to the selector's merge register.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.02, 0.55]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "constant_output"
names = ["cand_data[207]"]
reason = "the total weight needs 15 bits, so the top bit of beat 0 is always 0 and the selector does not read it"
