# RELEASE 1.0
# Six banks in each cluster. The names and folders are those that release 1.0 was built
# and signed off with.
BUILD_DIR = build
CLUSTER = cluster
POOL = pool
RTL_LIST = rtl/release.f
RTL_DEFINES =

# Release 1.0 is frozen, so the ECO stage after routing only reports on its routed
# databases and passes them on unchanged. The top's database has one pin over the slew
# limit in the flow's extraction (header_repeater72/A, 233.0 ps), which the top's final
# stage repairs, and a repair there would change the signed-off layout.
ECO_REPAIR = 0
