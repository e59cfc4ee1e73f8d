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

# Repair margins after the tree, in ps: $(1) setup, $(2) hold
# A hold margin of 10 ps covers the difference between a partition timed alone and flat. The
# partition repairs setup with 10 ps to spare and the top with 15, since sign-off's extraction
# read paths from the partitions into the merge up to 13 ps slower than the router's own. The routed repair reads
# the margins under names of its own, because the layout flow erases its own margins before
# routing.
repair_settings = \
  SETUP_SLACK_MARGIN=$(1) \
  HOLD_SLACK_MARGIN=$(2) \
  IWF_SETUP_MARGIN=$(1) \
  IWF_HOLD_MARGIN=10

# Global route, and repair after detailed routing
route_settings = \
  PRE_GLOBAL_ROUTE_TCL=$(abspath flow/scripts/grt_pre.tcl) \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/route_repair.tcl)

CTS_SCRIPTS = flow/route.mk flow/scripts/dont_use.tcl flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl
GRT_SCRIPTS = flow/route.mk flow/scripts/dont_use.tcl flow/scripts/grt_pre.tcl
