# ============================================================================
# config.mk - leie_llc top level flow settings
# ============================================================================

export DESIGN_NAME     = leie_llc
export DESIGN_NICKNAME = leie_llc

include $(dir $(DESIGN_CONFIG))../common.mk
include $(dir $(DESIGN_CONFIG))../rtl.mk

export LEVEL_DIR = $(PROJECT_ROOT)/flow/leie_llc

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
SLICE_BUILD                 = $(WORK_HOME)/../leie_slice
export BLOCK_VIEW_LEFS      = $(SLICE_BUILD)/results/asap7/leie_slice/base/leie_slice.lef
export BLOCK_VIEW_SLOW_LIBS = $(SLICE_BUILD)/views/leie_slice_ss.lib
export BLOCK_VIEW_FAST_LIBS = $(SLICE_BUILD)/views/leie_slice_ff.lib
export ADDITIONAL_GDS       = $(SLICE_BUILD)/results/asap7/leie_slice/base/6_final.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The top's units keep their module names in the netlist. The slice is a
# black box, taken from its Liberty view.
export VERILOG_FILES      = $(TOP_RTL_FILES)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/leie_llc.flow.sdc
export SYNTH_HIERARCHICAL = 1

# The slice's own SRAMs are named too. slang checks the slice's sources,
# though the slice is a black box, and stops on a module it cannot find.
export MACROS             = fakeram7_64x256 fakeram_256x128 fakeram_256x64

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two slices of 167.616 x 146.88 um side by side, with a 9.72 um centre
# channel and 9.936 um free beside the east slices, give 355.32 um with
# the west margin. Two slices and a 116.64 um band give 419.04 um with the
# south and north margins. The band takes the top's cells and the two fill
# buffer macros of 46.8 um height. Its height is set by wires, not cells:
# the crossbars and the mesh interface need some 1.8 m of wire, all of it
# in the band but for M7 over the slices. A band of 51.84 um overflowed
# in global routing (route-1), and one of 77.76 um still left 216,799
# overflow after ten extra iterations, at a demand of 51% of the derated
# resources, most of it in the band and at the port pins (route-2 trial). The
# die is 1.18 times as tall as wide. Macros must lie in the core, and
# pdngen turns grid shapes at the die edge into pins, so the core stands
# in by 0.432 um at the west. At the south and north it stands in by 4.32
# um: the pins of ports 0 and 1 and of the mesh reach the band on M7 over
# the slices, where no horizontal track is free, and with a row pair of
# margin global routing overflowed in the edge's gcells for want of room
# to step aside (route-2 trial). The east slices, mirrored in x, stand
# 0.216 um off the 0.432 um grid, which puts their M5 pins on the top's
# tracks.
export DIE_AREA            = 0 0 355.32 419.04
export CORE_AREA           = 0.432 4.32 354.888 414.72
export BAND_HEIGHT         = 116.64
export FASTROUTE_TCL        = $(LEVEL_DIR)/fastroute.tcl
export CHANNEL_WIDTH       = 9.72
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER   = M7
export SCAN_CHAINS         = 16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Pins over a slice can only be on M7, above its own layers.
export PRE_IO_PLACEMENT_TCL          = $(LEVEL_DIR)/pins.tcl
# Each top chain starts at its slice, as the RTL's scan inputs do
# (scan_order.tcl, after the shared stitching).
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_order.tcl
export IO_PLACER_H                   = M4 M6
export IO_PLACER_V                   = M7
# The pin placer packed up to 78 port pins into 10 um of the south edge,
# up to five to a global-route cell. Three tracks between pins cap that at
# 52, which spreads the crossings over more M7 tracks; it did not lower
# the global-route overflow (route-3 trial).
export PLACE_PINS_ARGS               = -min_distance 3 -min_distance_in_tracks
# The band's cells take about a fifth of its rows. A lower target density
# spreads them over the band, so that wires, which limit the band, have
# room beside them.
export PLACE_DENSITY                 = 0.30
# The registers behind the south and north pins are moved to the band's
# edge below their pins before resizing, from 3 um inside it, neighbouring
# pins' cells at sixteen depths 1.08 um (four rows) apart
# (port_registers.tcl). At one depth they filled the edge rows under the
# crossings, where the router's violations gathered (route-6). At eight
# depths the rows from 153.4 to 164 um at x 125 to 200 um held 580 to 690
# cells per 2.16 um of height against some 300 above them, port 0's and
# port 1's registers, their skid buffers and hold buffers beside the
# slices' pins (up to 100 in 5 um at x 140 to 150 and 195 to 205 um); 53 of
# the main route's 82 violations and 747 of the round's 1,576 lay there
# (route-16).
export PRE_RESIZE_TCL                = $(LEVEL_DIR)/port_registers.tcl
export LEIE_PORT_REGISTER_INSET      = 3
export LEIE_PORT_REGISTER_LEVELS     = 16
export LEIE_PORT_REGISTER_STEP       = 1.08
# An output that leaves its registers through logic (the response buffer's
# 2:1 multiplexer) takes its cone along: at most six cells deep, nets with
# more than eight sinks, such as the multiplexer's select, left out.
# Route-10's cl0_rsp_data[159] missed by 74.2 ps from a register left in
# the band's middle.
export LEIE_PORT_REGISTER_CONE_DEPTH = 6
export LEIE_PORT_REGISTER_CONE_FANOUT = 8

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The top's registers get a tree of the project's own (clock_tree.tcl):
# each clock gate is copied once for every group of at most LEIE_LEAF_SIZE
# registers within LEIE_LEAF_SPAN um (half perimeter), the ungated
# registers get a leaf buffer for each such group, and an H-tree of
# LEIE_TREE_DEPTH halvings over the band drives the leaves from a trunk
# that starts at the first row beside the clock port. Leaves that stay
# early at their smallest size get LEIE_LEAF_PAD buffers before their
# registers. The tree builder is not run.
export PRE_CTS_TCL              = $(LEVEL_DIR)/cts_pre.tcl
export LEIE_LEAF_SIZE           = 16
export LEIE_LEAF_SPAN           = 30
# Seven halvings, from six: in route-7's extraction the latest register,
# 620.7 ps at SS against a mean of 525 ps, hung on a tap that drove 50
# leaves and 96 fF, and the stage to its gate took 94.9 ps where the
# estimates gave 53.5 and 61.1 ps (runs/route-8.rst, section 2).
export LEIE_TREE_DEPTH          = 7
export LEIE_LEAF_GATE           = ICGx4_ASAP7_75t_L
export LEIE_LEAF_BUFFER         = BUFx4_ASAP7_75t_L
export LEIE_LEAF_PAD            = BUFx2_ASAP7_75t_L
# Each slice gets a clock branch of its own from the port's net, with a
# repeater every LEIE_CLOCK_REPEAT um (clock_tree.tcl). The SRAMs' branches
# come from cts_post.tcl, which gives the groups named here repeaters too;
# cts_pre.tcl names both groups.
export LEIE_CLOCK_BRANCH_GROUPS = block
export LEIE_CLOCK_REPEAT        = 100
# The trunk's delay buffers bring the top's registers to the slices' mean
# plus this lead, both on the estimate (clock_tree.tcl). In route-5's
# extraction the top's registers came some 50 ps later against the slices'
# than the estimate gave (at SS, flat: top port registers at 548 to 620
# ps, the slices' at 510 to 545 ps), so the lead here is 50 ps below the
# 20 ps of closure.mk.
export LEIE_CLOCK_LEAD          = -30
# The fill buffer SRAMs keep closure.mk's lead of 20 ps ahead of the
# registers. With the slices' -30 ps their branch came to 520.2 ps against
# the registers' 472.5 ps on the estimate, and 580.9 ps at SS when routed,
# which failed the insertion limit and gave the worst hold at FF, into their
# write data (route-8).
export LEIE_SRAM_CLOCK_LEAD     = 20
# The hold pass after the tree may use the kit's delay cells, which the
# flow's list of cells not to use bars with the other weak cells
# (repair.tcl). With the chains reordered by leaf, they took the hold
# buffers after the tree from 3,114 to 1,985 and the global route's
# overflow from 1,632 to 1,387 (runs/route-13.rst, trials t1 and t2).
export LEIE_HOLD_DELAY_CELLS    = */HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L
export POST_CTS_TCL             = $(LEVEL_DIR)/cts_post.tcl
export PRE_GLOBAL_ROUTE_TCL     = $(LEVEL_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL    = $(LEVEL_DIR)/grt_post.tcl
# The slice's repair round follows the detailed route in the same session
# (flow/scripts/route_eco.tcl). Route-8's route left setup at -250.8 ps
# and 421 pins over the slew limit at SS (signoff-14).
export POST_DETAIL_ROUTE_TCL    = $(FLOW_SCRIPTS)/route_eco.tcl
export LEIE_ROUTE_ECO           = 1
export LEIE_ECO_SETUP_MARGIN    = 15
# The round's hold margin lies 5 ps under the global route's (grt_pre.tcl),
# so that it mends what the detailed route moved and leaves the rest.
export LEIE_ECO_HOLD_MARGIN     = 10
export LEIE_MAX_BUFFER_PERCENT  = 30

# With every failing endpoint in scope, setup repair after the tree worked
# through 1,181 endpoints for over 20 minutes at a WNS of -71.6 ps without
# gain (route-1). The worst tenth is repaired.
export TNS_END_PERCENT          = 10
