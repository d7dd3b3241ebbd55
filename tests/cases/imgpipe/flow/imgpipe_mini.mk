# image pipeline, reduced size for CI

export DESIGN_NAME = imgpipe_mini
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export SETUP_SLACK_MARGIN = 25

export DIE_AREA = 0 0 49.68 51.84
export CORE_AREA = 2.16 2.16 47.52 49.68

# clock tree
# The tree builder gives the upper levels of every clock tree double spacing on all layers. The clock
# gates give this block 32 small trees, so 122 of its 3,800 nets carried that rule, and detailed
# routing took six times as long with it. A die 50 um across has no long clock wire to protect, so the
# tree is built without the rule, and sign-off's clock checks judge the result.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
