# Top level
export PLATFORM = asap7
export DESIGN_NAME = oxpecker_lfa
export DESIGN_NICKNAME = oxpecker_lfa

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LFA_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export NUM_CORES ?= 8

# sources and constraints
# The RTL list is the design file's. The partitions' own top modules stay out, so that
# synthesis takes them from their abstracts.
DESIGN_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LFA_ROOT)/designs/oxpecker_lfa.json)
export VERILOG_FILES ?= $(addprefix $(LFA_ROOT)/,$(filter-out %/lfa_lane.sv %/lfa_packer.sv,$(DESIGN_RTL)))
export SDC_FILE ?= $(LFA_ROOT)/flow/sdc/oxpecker_lfa_func.sdc

# synthesis and scan
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(LFA_ROOT)/flow/synth/synth.tcl
export POST_FLOORPLAN_TCL = $(LFA_ROOT)/flow/scan/scan_replace.tcl
# The top keeps each chain on one side of the packer, with its ports on that side's edge.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch_sides.tcl

# partition views
LANE_RESULTS ?= $(LFA_ROOT)/build/lfa_lane/results/asap7/lfa_lane/base
PACKER_RESULTS ?= $(LFA_ROOT)/build/lfa_packer/results/asap7/lfa_packer/base
export ADDITIONAL_LEFS = $(LANE_RESULTS)/lfa_lane.lef $(PACKER_RESULTS)/lfa_packer.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LIBS = $(LANE_RESULTS)/lfa_lane_slow.lib $(PACKER_RESULTS)/lfa_packer_slow.lib

# The GDS streams in each partition's own layout.
LANE_GDS ?= $(LANE_RESULTS)/6_final.gds
PACKER_GDS ?= $(PACKER_RESULTS)/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS) $(PACKER_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# cells and corners
# The clock gate wrapper names an LVT cell, so LVT comes first and gives the flops.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast

# The SLVT buffers serve the delay pads at the partition clock pins, whose flavour the
# global-route balance and the post-route repair choose (clock_latency.tcl). Synthesis
# reads LIB_FILES without them, and the flow's own repairs may not use any SLVT cell: the
# platform sets DONT_USE_CELLS, so the level's list overrides it. The post-route repair
# may still swap a cell on a failing setup path to SLVT (common/eco.tcl).
SLVT_BUFFERS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_220122.lib.gz
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL
export DONT_USE_CELLS

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call SLVT_BUFFERS,SS) $(LANE_RESULTS)/lfa_lane_slow.lib $(PACKER_RESULTS)/lfa_packer_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call SLVT_BUFFERS,FF) $(LANE_RESULTS)/lfa_lane_fast.lib $(PACKER_RESULTS)/lfa_packer_fast.lib

# The typical corner serves only the top's own timing view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(call SLVT_BUFFERS,TT) $(LANE_RESULTS)/lfa_lane_typical.lib $(PACKER_RESULTS)/lfa_packer_typical.lib

# Flat timing takes its port reference from the register mean of all levels, so the pad
# choice weighs each partition by the registers in its final netlist.
export PARTITION_NETLISTS = lfa_lane=$(LANE_RESULTS)/6_final.v lfa_packer=$(PACKER_RESULTS)/6_final.v

# floorplan
export CORE_MARGIN = 0.54
export PORT_STRIP = 15.0
export MAX_ASPECT_RATIO = 1.3
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_ports.tcl

# Slew is repaired to 55% of the limit. On the long nets through the column the global
# route's estimate read 0.20 to 0.27 ns where the extracted route gave 0.33 to 0.41, about
# 1.6 times as much, and 80% of the limit left nine pins over it (run 021). Timing repair
# keeps its buffers. In functional mode the flow times scan_en, which
# sign-off holds by case analysis, and removing buffers to speed it up merged scan
# enable nets of 48 loads into nets of 93 with 390 ps of slew.
export SLEW_MARGIN = 45
export SKIP_BUFFER_REMOVAL = 1

# Beside the packer the column is all channel and packer, with no rows for 121 um. A
# buffer that global placement leaves on a net across that stretch must be legalized
# into the column above or below it, not 180 um away in a port strip, so the vertical
# search reaches past the packer. ORFS passes its own variable to the placement step
# only, so the flow's later hooks read the same window under a second name.
export LEGALIZE_ARGS = -max_displacement {40 130}
export DETAIL_PLACEMENT_ARGS = $(LEGALIZE_ARGS)

# clock tree
# The tree builder clocks the top's registers only. The post-tree hook then feeds the
# partition clock pins from a trunk of their own, balanced against the registers, and
# repairs timing with the constraints read again once the tree exists.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_balance.tcl
export LFA_SDC = $(LFA_ROOT)/flow/sdc/oxpecker_lfa_func.sdc
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Sign-off read hold at FF 12 ps below the flow's last figure on the egress FIFO's entry
# registers (run 019), whose slice and entry clocks come from separate gates.
export HOLD_SLACK_MARGIN = 12

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Repair after global routing runs in the flow's own hook, which legalizes with the
# level's window, and moves and sizes the hold delays it adds as the packer does. The
# top first sets the partitions' clock offsets again on the routes.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/channel_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_balance.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# final report: power layer resistance and net names
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# post-route repair: the partitions' clock offsets on the extracted routes first
# The router does not keep a routed database's wires as they are. On the unchanged
# packer it found 102 violations in each of its first two passes and none after the
# third, and on the lane 736 and then 653 for a repair of 5 nets, 10 minutes a pass.
# The top's nets are all routed again from their guides, as in the flow's own detailed
# route, which also avoids the stop on pins of untouched nets (DRT-1231).
export LFA_ECO_TCL = $(TOP_FLOW_DIR)/eco_clock.tcl
export ECO_REROUTE = all

# Sign-off read hold at FF 5.8 ps short from eg_ready into five output data registers,
# where the repair had seen them met (run 022), because it read its constraints before the
# parasitics and so timed the port from another reference register (run 026). Endpoints
# under 9 ps of hold slack get a delay cell.
export ECO_HOLD_MARGIN = 9

# The repair times its own changes on the routes it started from, and the detailed route
# after it took up to 3 ps of setup from eg_ready's endpoints at SS (run 026). Its setup
# repair and its delay cells aim that much higher.
export ECO_SETUP_MARGIN = 4
export ECO_MEND_SETUP = 6
