# RELEASE 1.3 SETTINGS
# Read after flow/config.tcl for the fresh layout of release 1.2's RTL. Each
# setting that differs from release 1.0 gives its reason here.
