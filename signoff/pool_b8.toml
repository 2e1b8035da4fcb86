include = "signoff/pool_b8.limits.toml"
design = "designs/pool_b8.json"
patience = 3

[files]
synth = "build/b8/synth/pool_b8/pool_b8.v"
def = "build/b8/flow/pool_b8/results/asap7/pool_b8/base/6_final.def"
gds = "build/b8/flow/pool_b8/results/asap7/pool_b8/base/6_final.gds"

[[macro]]
name = "cluster_b8"
lef = "build/b8/handoff/cluster_b8/cluster_b8.lef"
gds = "build/b8/flow/cluster_b8/results/asap7/cluster_b8/base/6_final.gds"
lib = { slow = "build/b8/handoff/cluster_b8/cluster_b8_slow.lib", fast = "build/b8/handoff/cluster_b8/cluster_b8_fast.lib", typical = "build/b8/handoff/cluster_b8/cluster_b8_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]


# RESERVED FIELDS
[[allow]]
what = "unread_input"
names = ["cfg_in_data[128]", "cfg_in_data[129]", "cfg_in_data[130]", "cfg_in_data[131]", "cfg_in_data[132]", "cfg_in_data[133]", "cfg_in_data[134]", "cfg_in_data[135]", "cfg_in_data[136]", "cfg_in_data[137]", "cfg_in_data[138]", "cfg_in_data[139]", "cfg_in_data[140]", "cfg_in_data[141]", "cfg_in_data[142]", "cfg_in_data[143]", "cfg_in_data[144]", "cfg_in_data[145]", "cfg_in_data[146]", "cfg_in_data[147]", "cfg_in_data[148]", "cfg_in_data[149]", "cfg_in_data[150]", "cfg_in_data[151]", "cfg_in_data[152]", "cfg_in_data[153]", "cfg_in_data[154]", "cfg_in_data[155]", "cfg_in_data[156]", "cfg_in_data[157]", "cfg_in_data[158]", "cfg_in_data[159]", "cfg_in_data[160]", "cfg_in_data[161]", "cfg_in_data[162]", "cfg_in_data[163]", "cfg_in_data[164]", "cfg_in_data[165]", "cfg_in_data[166]", "cfg_in_data[167]", "cfg_in_data[168]", "cfg_in_data[169]", "cfg_in_data[170]", "cfg_in_data[171]", "cfg_in_data[172]", "cfg_in_data[173]", "cfg_in_data[174]", "cfg_in_data[175]", "cfg_in_data[176]", "cfg_in_data[177]", "cfg_in_data[178]", "cfg_in_data[179]", "cfg_in_data[180]", "cfg_in_data[181]", "cfg_in_data[182]", "cfg_in_data[183]", "cfg_in_data[184]", "cfg_in_data[185]", "cfg_in_data[186]", "cfg_in_data[187]", "cfg_in_data[188]", "cfg_in_data[189]", "cfg_in_data[190]", "cfg_in_data[191]", "cfg_in_data[192]", "cfg_in_data[193]", "cfg_in_data[194]", "cfg_in_data[195]", "cfg_in_data[196]", "cfg_in_data[197]", "cfg_in_data[198]", "cfg_in_data[199]", "cfg_in_data[200]", "cfg_in_data[201]", "cfg_in_data[202]", "cfg_in_data[203]", "cfg_in_data[204]", "cfg_in_data[205]", "cfg_in_data[206]", "cfg_in_data[207]", "cfg_in_data[208]", "cfg_in_data[209]", "cfg_in_data[210]", "cfg_in_data[211]", "cfg_in_data[212]", "cfg_in_data[213]", "cfg_in_data[214]", "cfg_in_data[215]", "cfg_in_data[216]", "cfg_in_data[217]", "cfg_in_data[218]", "cfg_in_data[219]", "cfg_in_data[220]"]
reason = "bits 220 to 128 of a configuration packet are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["cfg_cpl_data[0]", "cfg_cpl_data[1]", "cfg_cpl_data[2]", "cfg_cpl_data[3]", "cfg_cpl_data[4]", "cfg_cpl_data[5]", "cfg_cpl_data[6]", "cfg_cpl_data[7]", "cfg_cpl_data[8]", "cfg_cpl_data[9]", "cfg_cpl_data[10]", "cfg_cpl_data[11]", "cfg_cpl_data[12]", "cfg_cpl_data[13]", "cfg_cpl_data[14]", "cfg_cpl_data[15]", "cfg_cpl_data[16]", "cfg_cpl_data[17]", "cfg_cpl_data[18]", "cfg_cpl_data[19]", "cfg_cpl_data[20]", "cfg_cpl_data[21]", "cfg_cpl_data[22]"]
reason = "bits 22 to 0 of a completion are reserved and always 0"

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

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_cluster*.scan_in"]
modes = ["func"]
reason = "scan data, which only a shift with scan_en at 1 reads; the func mode holds scan_en at 0, and its setup paths from scan_in are false"

# UNREACHABLE BANK NUMBERS
# At eight banks a three-bit bank number never reaches BANKS, so the logic that answers one
# (the retire port's known-bank test, the scheduler's bad-bank test) is constant. Sign-off
# leaves code that constants switch off out of coverage, and replaces a mutant that changes
# no output once a proof shows it, so no exclusion is listed here: an exclusion must match
# something, and the coverage runs of R16 left nothing uncovered.
