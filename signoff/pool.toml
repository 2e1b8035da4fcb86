include = "signoff/pool.limits.toml"
design = "designs/pool.json"
patience = 3

[files]
synth = "build/synth/pool/pool.v"
def = "build/flow/pool/results/asap7/pool/base/6_final.def"
gds = "build/flow/pool/results/asap7/pool/base/6_final.gds"

[[macro]]
name = "cluster"
lef = "build/handoff/cluster/cluster.lef"
gds = "build/flow/cluster/results/asap7/cluster/base/6_final.gds"
lib = { slow = "build/handoff/cluster/cluster_slow.lib", fast = "build/handoff/cluster/cluster_fast.lib", typical = "build/handoff/cluster/cluster_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pool_func.sdc", "constraints/scan_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pool_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
