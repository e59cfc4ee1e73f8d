# Settings of the stages from the clock tree to the GDS
# They are passed to the layout flow on its command line, so that they bind over the levels' own
# files without touching the placement's inputs.

# Clock tree
# Timing is repaired in the hook after the tree, with the constraints read again.
cts_settings = \
  PRE_CTS_TCL=$(abspath flow/scripts/cts_pre.tcl) \
  POST_CTS_TCL=$(abspath flow/scripts/cts_post.tcl) \
  SKIP_CTS_REPAIR_TIMING=1 \
  IWF_SDC=$(abspath constraints/$(1).sdc) \
  'CTS_ARGS=$(CTS_TREE_ARGS)'

# Repair margins after the tree, in ps
# A hold margin of 10 ps covers the difference between a partition timed alone and flat.
repair_settings = \
  HOLD_SLACK_MARGIN=10 \
  SETUP_SLACK_MARGIN=0

# Global route, and repair after detailed routing
route_settings = \
  PRE_GLOBAL_ROUTE_TCL=$(abspath flow/scripts/grt_pre.tcl) \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/route_repair.tcl)

CTS_SCRIPTS = flow/route.mk flow/scripts/dont_use.tcl flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl
GRT_SCRIPTS = flow/route.mk flow/scripts/dont_use.tcl flow/scripts/grt_pre.tcl
