# RELEASE 1.0
# Six banks in each cluster. The names and folders are those that release 1.0 was built
# and signed off with.
BUILD_DIR = build
CLUSTER = cluster
POOL = pool
RTL_LIST = rtl/release.f
RTL_DEFINES =
