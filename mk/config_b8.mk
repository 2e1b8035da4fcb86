# EIGHT-BANK DERIVATIVE
# Eight banks in each cluster, built beside the release in a folder of its own. Its cells
# are named apart by the RTL's BANKS_8 macro, so that its views never hold a release cell.
BUILD_DIR = build/b8
CLUSTER = cluster_b8
POOL = pool_b8
RTL_LIST = rtl/b8.f
RTL_DEFINES = BANKS_8
