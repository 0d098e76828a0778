# ============================================================================
# closure.mk - clock tree, timing repair and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Repair after the tree runs in the POST hook, once the SDC has been read
# again with the tree built (port budgets follow the mean arrival). The flow
# unsets SDC_FILE by then, so the path goes under a name of this project's.
# The macros leave the net for the builder and get branches of their own,
# balanced to the registers (cts_pre.tcl, cts_post.tcl).
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_SCRIPTS)/cts_post.tcl
export LEIE_FLOW_SDC           = $(SDC_FILE)
export LEIE_CLOCK_PORT         = clk
export LEIE_CLOCK_LEAD         = 20
export LEIE_INSERTION_LIMIT    = 580
export LEIE_INSERTION_MARGIN   = 40
export LEIE_CLOCK_BUFFER_INSET = 5
export PRE_CTS_TCL             = $(FLOW_SCRIPTS)/cts_pre.tcl
# One strong buffer throughout. The slice's tree came to a mean of 310 ps at
# SS with it (runs/cts-1.rst); no other buffer list was tried.
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
export SETUP_SLACK_MARGIN ?= 0
export HOLD_SLACK_MARGIN  = 10
# Slew and capacitance repair aim 20% inside Liberty's limits. Routed
# wires lengthened five high-fanout nets of the slice past the 320 ps slew
# limit, worst 407 ps, where the global-route estimate had met it (route-1).
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20
export TNS_END_PERCENT    = 100
export SKIP_REPORT_METRICS = 1
