include = "signoff/sch_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sch_top/results/asap7/sch_top/base/1_2_yosys.v"
odb = "build/sch_top/results/asap7/sch_top/eco/6_final.odb"
gds = "build/sch_top/results/asap7/sch_top/eco/6_final.gds"

[[macro]]
name = "sch_tile"
lef = "build/sch_tile/views/sch_tile.lef"
gds = "build/sch_tile/results/asap7/sch_tile/eco/6_final.gds"
lib = { slow = "build/sch_tile/views/sch_tile_slow.lib", typical = "build/sch_tile/views/sch_tile_typical.lib", fast = "build/sch_tile/views/sch_tile_fast.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/sch_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sch_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched by location after global placement"

[[extra_bench]]
top = "clearing_tb"
files = ["tests/bist/fakeregfile_32x46_stuck.v", "tests/bist/clearing_tb.sv"]
plusargs = { failing_cell_6_21 = "+stuck_instance=u_ram6.u_macro +stuck_address=21 +stuck_bit=13 +stuck_value=1", failing_cell_0_0 = "+stuck_instance=u_ram0.u_macro +stuck_address=0 +stuck_bit=0 +stuck_value=1", failing_cell_9_31 = "+stuck_instance=u_ram9.u_macro +stuck_address=31 +stuck_bit=33 +stuck_value=1" }
