include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"

[files]
synth = "build/synth/cluster/cluster.v"
def = "build/flow/cluster/results/asap7/cluster/base/6_final.def"
gds = "build/flow/cluster/results/asap7/cluster/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc", "constraints/scan_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
