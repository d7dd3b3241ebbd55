# image pipeline, full size

export DESIGN_NAME = imgpipe
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# Detailed routing makes repaired paths 10 to 14 ps faster than their global-route estimate, so a
# margin of 50 ps ends them at 60 to 64 ps, inside 5% to 10% of both the core and the bus period.
export SETUP_SLACK_MARGIN = 50

# Routing takes hold slack that the repair met on global-route wires: with a margin of 10 ps three
# routed starts ended at 0.5, 0.8 and -1.2 ps at FF, and with 15 ps one ended at -0.6 ps on an SRAM's
# data pin, a loss of 9.2 to 15.6 ps. A margin of 22 ps covers the largest loss with the spread of the
# four to spare.
export HOLD_SLACK_MARGIN = 22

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
