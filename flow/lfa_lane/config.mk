# Lane partition
export PLATFORM = asap7
export DESIGN_NAME = lfa_lane
export DESIGN_NICKNAME = lfa_lane

LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LFA_ROOT := $(abspath $(LANE_FLOW_DIR)/../..)

export NUM_CORES ?= 8

# sources and constraints
DESIGN_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LFA_ROOT)/designs/lfa_lane.json)
export VERILOG_FILES ?= $(addprefix $(LFA_ROOT)/,$(DESIGN_RTL))
export SDC_FILE ?= $(LFA_ROOT)/flow/sdc/lfa_lane_func.sdc

# synthesis and scan
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(LFA_ROOT)/flow/synth/synth.tcl
export POST_FLOORPLAN_TCL = $(LFA_ROOT)/flow/scan/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(LFA_ROOT)/flow/scan/scan_stitch.tcl

# The encoder's phase register keeps its RTL encoding. Recoded to one-hot, it left the
# sign-off comparison with the RTL without a partner for it and for the registers it
# feeds (run 014).
export SYNTH_ARGS = -nofsm

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# cells and corners
# The clock gate wrapper names an LVT cell, so LVT comes first and gives the flops.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical corner serves only the partition's timing view for sign-off at the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export CORE_MARGIN = 2.16
export TARGET_UTILIZATION = 53
export MAX_ASPECT_RATIO = 2.0
export PRE_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/macros.tcl
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl

# placement
# A repair buffer on a net across the macro rows can land up to 47 um from the nearest
# row, so legalization after repair searches that far.
export LEGALIZE_ARGS = -max_displacement {40 60}
export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_DETAIL_PLACE_TCL = $(LFA_ROOT)/flow/common/place_repair.tcl


# clock tree
# Timing repair waits for the post-tree hook, which reads the constraints again once the
# tree exists. Partitions keep extra hold margin, because flat timing reads hold inside a
# block a few picoseconds worse than the block alone.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LFA_ROOT)/flow/common/cts_prepare.tcl
export POST_CTS_TCL = $(LFA_ROOT)/flow/common/cts_repair.tcl
# A chain's last flop drives scan_out, a port in functional mode, and must lie within
# 5% of the period (48 ps) of the mean clock arrival at sign-off. After the tree, an end
# more than 20 ps off trades places with the flop nearest the mean among the chain's
# last 96, which lie within about 80 um of it. In run 033's tree the last 24 flops of
# some chains all sat on the late leaves beside the SRAMs.
export SCAN_END_WINDOW_PS = 20
export SCAN_END_REACH = 96
export LFA_SDC = $(LFA_ROOT)/flow/sdc/lfa_lane_func.sdc
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Sign-off read hold at FF 14 ps below the flow's last estimate on the ingest data
# registers (run 017), and flat timing reads hold inside a block a few picoseconds worse
# again, so the margin covers both.
export HOLD_SLACK_MARGIN = 15
include $(LFA_ROOT)/flow/common/clock.mk

# Repair aims well below the slew limit, because extraction reads long nets slower than
# the estimates. The spine's read-data AND-OR came out at 0.383 ns against 0.32 (run 017),
# and with a 20% margin a buffer driving 76 of its select inputs still reached 0.336 ns
# (run 021), where the global route's estimate had kept it under 0.256.
export SLEW_MARGIN = 40
export CAP_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# The foot of each spine, where the lower macro pair meets the logic band, carries the
# write bus up and the merged read data down. With the stock 0.25 on every layer that
# stretch kept 132 gcells of vertical overflow after 30 iterations (run 008), so the
# vertical layers give the global router more of their tracks.
export GRT_LAYER_ADJUSTMENTS = M2 0.25 M3 0.10 M4 0.25 M5 0.10
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Repair after global routing runs in the flow's own hook, which legalizes with the
# level's window.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(LFA_ROOT)/flow/common/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(LFA_ROOT)/flow/common/grt_repair.tcl

# final netlist
export PRE_FINAL_REPORT_TCL = $(LFA_ROOT)/flow/common/final_names.tcl

# post-route repair
# The wider slew margin of run 022 left two SRAM write-data paths 25.5 ps short at SS,
# and one threshold-voltage swap closed them with 0.4 ps to spare. Flat timing read the
# same paths 3.3 ps worse than the lane alone, so the repair aims 10 ps above zero. A
# swap keeps every pin where it was, so the detailed route stands.
export ECO_SETUP_MARGIN = 10
# Routing only the changed nets again made the router pass over the whole lane with
# about 700 markers a pass, 15 minutes each, and in run 033 it stopped twice on a scan
# pin without access point (DRT-1231) and had not converged after two hours. Routing
# every net again from its guides is one detailed route, which ended clean in 85 minutes
# on 8 threads in run 033; it runs on 14, because nothing else runs beside it.
export ECO_REROUTE = all
export ECO_NUM_CORES = 14
