include = "signoff/cluster_b8.limits.toml"
design = "designs/cluster_b8.json"

[files]
synth = "build/b8/synth/cluster_b8/cluster_b8.v"
def = "build/b8/flow/cluster_b8/results/asap7/cluster_b8/base/6_final.def"
gds = "build/b8/flow/cluster_b8/results/asap7/cluster_b8/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# The partition is tested where it stands, in the top's bench, which also needs the top's
# memories.
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# Cases that the top never causes: lookups and operations that meet at one edge, and a reset
# while the write port carries a write.
[[extra_bench]]
top = "cluster_tb"
files = ["tb/cluster_tb.sv"]
defines = { BANKS_8 = "1" }
plusargs = ["+test=meet", "+test=reset_write", "+test=traffic +seed=1"]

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
# PORT BUDGETS
# Partition ports join one top register to one partition register, with the cycle split
# evenly. Reset has the least outside, since the top keeps its flop at the pin.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# UNREACHABLE BANK NUMBERS
# At eight banks a three-bit bank number never reaches BANKS, so the logic that answers one
# (the retire port's known-bank test, the scheduler's bad-bank test) is constant. Sign-off
# leaves code that constants switch off out of coverage, and replaces a mutant that changes
# no output once a proof shows it, so no exclusion is listed here: an exclusion must match
# something, and the coverage runs of R16 left nothing uncovered.
