# Packer partition
export PLATFORM = asap7
export DESIGN_NAME = lfa_packer
export DESIGN_NICKNAME = lfa_packer

PACKER_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LFA_ROOT := $(abspath $(PACKER_FLOW_DIR)/../..)

# four threads, as in the runs recorded since run 021
export NUM_CORES ?= 4

# sources and constraints
DESIGN_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LFA_ROOT)/designs/lfa_packer.json)
export VERILOG_FILES ?= $(addprefix $(LFA_ROOT)/,$(DESIGN_RTL))
export SDC_FILE ?= $(LFA_ROOT)/flow/sdc/lfa_packer_func.sdc

# synthesis and scan
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(LFA_ROOT)/flow/synth/synth.tcl
export POST_FLOORPLAN_TCL = $(LFA_ROOT)/flow/scan/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(LFA_ROOT)/flow/scan/scan_stitch.tcl

# cells and corners
# The clock gate wrapper names an LVT cell, so LVT comes first and gives the flops.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The typical corner serves only the partition's timing view for sign-off at the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan
export CORE_MARGIN = 2.16
export TARGET_UTILIZATION = 52
export PRE_FLOORPLAN_TCL = $(PACKER_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(PACKER_FLOW_DIR)/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(PACKER_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_DETAIL_PLACE_TCL = $(LFA_ROOT)/flow/common/place_repair.tcl


# clock tree
# Timing repair waits for the post-tree hook, which reads the constraints again once the
# tree exists. Partitions keep extra hold margin, because flat timing reads hold inside a
# block a few picoseconds worse than the block alone.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LFA_ROOT)/flow/common/cts_prepare.tcl
export POST_CTS_TCL = $(LFA_ROOT)/flow/common/cts_repair_hold.tcl
export LFA_SDC = $(LFA_ROOT)/flow/sdc/lfa_packer_func.sdc
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Flat timing reads hold inside a block a few picoseconds worse than the block alone
# (run 018 signed off at +2.1 ps), so the margin is larger than the partitions' first 6 ps.
export HOLD_SLACK_MARGIN = 12

# The last link of a scan chain to its port reached 0.336 ns of slew against 0.32 after
# extraction (run 018), so repair aims below the limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
include $(LFA_ROOT)/flow/common/clock.mk

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Repair after global routing runs in the flow's own hook, which legalizes with the
# level's window. Both repair hooks of the packer then move and size its hold delays.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LFA_ROOT)/flow/common/grt_repair_hold.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
