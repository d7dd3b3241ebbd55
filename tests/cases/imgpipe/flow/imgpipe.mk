# image pipeline, full size

export DESIGN_NAME = imgpipe
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export SETUP_SLACK_MARGIN = 65
# Hold repaired to 10 ps on estimated wires ended at 0.5, 0.8 and -1.2 ps at FF on three routed starts,
# so routing takes up to 11.2 ps of it. A margin of 15 ps keeps it positive.
export HOLD_SLACK_MARGIN = 15

export DIE_AREA = 0 0 76.68 274.32
export CORE_AREA = 2.16 2.16 74.52 272.16

# clock tree
# The core clock's ungated registers form a tree of 30 sinks, 25 near the FIFO and 5 (out_sof, out_valid
# and the APPLY synchroniser) 115 um away near the ports. Split by sink count alone, the tree hung those
# five on a leaf buffer beside the others, which broke sign-off's clock slew and port skew limits. A
# looser balance lets the split follow the sinks' places, so the five get a leaf buffer of their own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clustering_unbalance_ratio 0.9

# one delay buffer fewer ahead of the port registers, then the shared repair (port_skew.tcl)
export POST_CTS_TCL = $(FLOW_DIR)/port_skew.tcl
