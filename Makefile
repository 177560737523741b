# Oxpecker-LFA build

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR := $(CURDIR)/build
PYTHON ?= python3

PARTITIONS := lfa_lane lfa_packer
TOP := oxpecker_lfa
LEVELS := $(PARTITIONS) $(TOP)

# ORFS for one level: make's own jobs stay at one, OpenROAD uses NUM_CORES
orfs = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1)
results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base

.PHONY: all place abstracts check-floorplan clean cts route gds views partition-views top-inputs images signoff \
	clock-skew egress-window signoff-partitions $(addprefix signoff-,$(LEVELS)) \
	$(addsuffix -synth,$(LEVELS)) $(addsuffix -floorplan,$(LEVELS)) $(addsuffix -place,$(LEVELS)) \
	$(addsuffix -check,$(LEVELS)) $(addsuffix -abstract,$(PARTITIONS)) $(addprefix clean-,$(LEVELS)) \
	$(foreach stage,cts grt drt eco eco-again trim-again route gds views image,$(addsuffix -$(stage),$(LEVELS)))

all: place

# stages of one level
$(addsuffix -synth,$(LEVELS)): %-synth:
	$(call orfs,$*) synth

$(addsuffix -floorplan,$(LEVELS)): %-floorplan:
	$(call orfs,$*) floorplan

$(addsuffix -place,$(LEVELS)): %-place:
	$(call orfs,$*) place

# partition abstracts for the top
# Each corner's timing view is written in a session of its own, because with both
# corners loaded the fast view gets the slow clock-to-output. A placed partition has
# no clock tree yet, and its unbuffered clock net gives a clock tree path of about
# 2 ns, so those arcs are taken out and the top times the partition's registers at
# the ideal clock like its own.
strip_clock_tree = $(PYTHON) flow/common/strip_clock_tree.py

# The views are rebuilt only after a new placement, so that the top keeps its own.
$(addsuffix -abstract,$(PARTITIONS)): %-abstract: %-place
	if [ ! $(call results,$*)/$*_fast.lib -nt $(call results,$*)/3_place.odb ]; then \
	  $(call orfs,$*) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract && \
	  $(call orfs,$*) ABSTRACT_SOURCE=3_place CORNERS=typical do-generate_abstract && \
	  $(call orfs,$*) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract && \
	  $(strip_clock_tree) $(foreach corner,slow typical fast,$(call results,$*)/$*_$(corner).lib); \
	fi

abstracts: $(addsuffix -abstract,$(PARTITIONS))

# all three levels through placement
# The two partitions run side by side, the lane on eight threads and the packer on four
# (each level's config.mk pins its count, since a run repeats exactly only at the same
# count), then the top on eight.
place:
	$(MAKE) -j2 abstracts
	$(MAKE) $(TOP)-place

# floorplan and scan targets on the placed databases
$(addsuffix -check,$(LEVELS)): %-check:
	$(PYTHON) flow/check_floorplan.py $* $(call results,$*)/3_place.odb

check-floorplan: $(addsuffix -check,$(LEVELS))

# clock tree, routing and GDS of one level
# Each stage brings the earlier ones up to date. The global route alone can be judged
# before detailed routing starts.
$(addsuffix -cts,$(LEVELS)): %-cts:
	$(call orfs,$*) cts

$(addsuffix -grt,$(LEVELS)): %-grt:
	$(call orfs,$*) grt

$(addsuffix -drt,$(LEVELS)): %-drt:
	$(call orfs,$*) $(call results,$*)/5_2_route.odb

# post-route repair
# The detailed route is kept as 5_2_route_drt.odb and the repaired database takes the
# name 5_2_route.odb, from which the flow's fill and final steps go on. A detailed route
# newer than the last repair is repaired again, and %-eco-again repeats the repair on the
# kept route.
# The levels in TRIM_LEVELS then get threshold-voltage trims judged one corner a session
# (flow/common/eco_trim.tcl), written as 5_2_route_trim.odb.
TRIM_LEVELS ?= $(TOP)
eco_result = $(if $(filter $(1),$(TRIM_LEVELS)),trim,eco)
trim_steps = find:slow measure:fast apply:slow check:fast
trim = for step in $(trim_steps); do \
	  $(call orfs,$(1)) TRIM_STEP=$${step%:*} CORNERS=$${step\#*:} RUN_SCRIPT=$(CURDIR)/flow/common/eco_trim.tcl \
	    RUN_LOG_NAME_STEM=5_5_trim_$${step%:*} run || exit 1; \
	done

$(addsuffix -eco,$(LEVELS)): %-eco: %-drt
	cd $(call results,$*) && if ! cmp -s 5_2_route.odb 5_2_route_$(call eco_result,$*).odb; then \
	  cp 5_2_route.odb 5_2_route_drt.odb && \
	  $(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_3_eco_extract run && \
	  $(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
	  $(if $(filter $*,$(TRIM_LEVELS)),$(call trim,$*) &&) \
	  cp 5_2_route_$(call eco_result,$*).odb 5_2_route.odb; \
	fi

$(addsuffix -eco-again,$(LEVELS)): %-eco-again:
	cd $(call results,$*) && cp 5_2_route_drt.odb 5_2_route.odb && rm -f 5_2_route_eco.odb 5_2_route_trim.odb
	$(MAKE) $*-eco

# the trims alone, on the repaired database
$(addsuffix -trim-again,$(LEVELS)): %-trim-again:
	cd $(call results,$*) && $(call trim,$*) && cp 5_2_route_trim.odb 5_2_route.odb

# The repair joins the route of the levels in ECO_LEVELS: the lane for its last setup
# paths, and the top for the partitions' clock offsets on the extracted routes and its
# last hold paths.
ECO_LEVELS ?= lfa_lane $(TOP)
route_input = $(if $(filter $(1),$(ECO_LEVELS)),eco,drt)
$(foreach level,$(LEVELS),$(eval $(level)-route: $(level)-$(call route_input,$(level))))

$(addsuffix -route,$(LEVELS)): %-route:
	$(call orfs,$*) route

# ORFS merges the GDS again on every call, and each merge stamps a new date into it,
# which would leave a partition's GDS unlike the one its sign-off run judged. The merge
# runs only when the final database, or for the top a partition's GDS, is newer than
# the GDS.
logs = $(BUILD_DIR)/$(1)/logs/asap7/$(1)/base
merge_inputs = $(call results,$(1))/6_final.odb \
	$(if $(filter $(1),$(TOP)),$(foreach level,$(PARTITIONS),$(call results,$(level))/6_final.gds))

$(addsuffix -gds,$(LEVELS)): %-gds: %-route
	$(call orfs,$*) $(call logs,$*)/6_report.log
	for input in $(call merge_inputs,$*); do \
	  if [ ! $(call results,$*)/6_final.gds -nt $$input ]; then \
	    $(call orfs,$*) finish || exit 1; break; \
	  fi; \
	done

# hand-off views of a routed level
# Each corner's timing view comes from a session of its own. The views are written again
# only after a new final database, and a view whose content has not changed keeps its
# date. The top's synthesis depends on the partitions' Liberty files, so a view rewritten
# unchanged once sent the whole top back through synthesis, placement and the tree.
level_views = $(addprefix $(call results,$(1))/$(1),.lef _slow.lib _typical.lib _fast.lib _slow.latency \
	_typical.latency _fast.latency)

$(addsuffix -views,$(LEVELS)): %-views: %-gds
	if [ ! $(call results,$*)/views.stamp -nt $(call results,$*)/6_final.odb ]; then \
	  rm -rf $(call results,$*)/views_before && mkdir $(call results,$*)/views_before && \
	  for view in $(call level_views,$*); do \
	    if [ -f $$view ]; then cp -p $$view $(call results,$*)/views_before/; fi; \
	  done && \
	  for corner in slow typical fast; do \
	    $(call orfs,$*) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	      RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  done && \
	  for view in $(call level_views,$*); do \
	    before=$(call results,$*)/views_before/$$(basename $$view); \
	    if cmp -s $$view $$before; then touch -r $$before $$view; fi; \
	  done && \
	  touch $(call results,$*)/views.stamp; \
	fi

# layout pictures for the documents, from the routed databases
$(addsuffix -image,$(LEVELS)): %-image:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(call results,$*)/6_final.odb PICTURE_PNG=$(CURDIR)/doc/images/$*.png \
	  openroad -no_init -no_splash -threads 4 -exit $(CURDIR)/flow/common/layout_picture.tcl

images: $(addsuffix -image,$(LEVELS))

# all three levels
# The partitions run side by side (lane on eight threads, packer on four, as pinned in
# their config.mk), to GDS and views, and the top
# then builds its tree against their routed views. The top starts again from synthesis
# whenever the content of a partition view has changed, because its floorplan, clock tree
# and timing all rest on those views.
partition_views = $(foreach level,$(PARTITIONS),$(addprefix $(call results,$(level))/$(level),.lef _slow.lib _typical.lib _fast.lib \
	_slow.latency _fast.latency))

partition-views:
	$(MAKE) -j2 $(addsuffix -views,$(PARTITIONS))

top-inputs: partition-views
	for view in $(partition_views); do \
	  if [ ! -f $$view ]; then echo "$$view is missing" >&2; exit 1; fi; \
	done
	sums="$$(sha1sum $(partition_views))"; \
	if [ -d $(BUILD_DIR)/$(TOP) ] && [ "$$sums" != "$$(cat $(BUILD_DIR)/$(TOP)/partition_views.sha1 2>/dev/null)" ]; then \
	  echo "the partition views have changed, so the top is built again"; \
	  rm -rf $(BUILD_DIR)/$(TOP); \
	fi; \
	mkdir -p $(BUILD_DIR)/$(TOP) && echo "$$sums" > $(BUILD_DIR)/$(TOP)/partition_views.sha1

cts route gds: top-inputs
	$(MAKE) $(TOP)-$@

views: top-inputs
	$(MAKE) $(TOP)-views

# sign-off of every level
# Each level is judged in a folder of its own. The partitions are judged side by side as
# soon as their views are built, while the top is built, and the top after them, because
# the top's check of its levels reads their runs. The project's own checks follow. Every
# step runs even after a failure, and the target fails if any did. SIGNOFF OPEN exits 0
# and passes here.
SIGNOFF_RUNS := $(BUILD_DIR)/signoff_runs
SIGNOFF_JOBS ?= 8

$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/$*

signoff-partitions: partition-views
	$(MAKE) -k -j2 SIGNOFF_JOBS=4 $(addprefix signoff-,$(PARTITIONS))

signoff:
	status=0; \
	$(MAKE) -k -j2 signoff-partitions views || status=1; \
	$(MAKE) signoff-$(TOP) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) flat-timing || status=1; \
	exit $$status

# clock insertion delay and skew of each routed level, at SS and FF
clock-skew:
	for level in $(LEVELS); do \
	  for corner in slow fast; do \
	    $(call orfs,$$level) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/reports/clock_skew.tcl \
	      RUN_LOG_NAME_STEM=clock_skew_$$corner run || exit 1; \
	  done; \
	done

# delays from eg_ready to its registers and from the egress registers to eg_*, at SS and FF
WINDOW_STAGE ?= 3_place
egress-window:
	for corner in slow fast; do \
	  $(call orfs,$(TOP)) CORNERS=$$corner WINDOW_STAGE=$(WINDOW_STAGE) RUN_SCRIPT=$(CURDIR)/flow/reports/egress_window.tcl \
	    RUN_LOG_NAME_STEM=egress_window_$$corner run || exit 1; \
	done

$(addprefix clean-,$(LEVELS)): clean-%:
	rm -rf $(BUILD_DIR)/$*

clean: $(addprefix clean-,$(LEVELS))

# the project's own checks on the placed databases
.PHONY: own-checks scan-flush xcheck reports

own-checks: scan-flush xcheck reports check-floorplan clock-skew

# flat timing of the whole chip from every level's final netlist and parasitics, and the
# bank read table it writes
.PHONY: flat-timing
FLAT_RUN ?= make flat-timing
flat-timing:
	$(PYTHON) flow/flat/flat_timing.py --out $(BUILD_DIR)/flat --table doc/read_table.rst --run "$(FLAT_RUN)"

# The chains are flushed on the final databases, or on another stage with CHECK_STAGE=3_place.
CHECK_STAGE ?= 6_final

scan-flush:
	$(PYTHON) flow/scan/scan_flush.py --top $(TOP) --odb $(call results,$(TOP))/$(CHECK_STAGE).odb \
		--odb $(call results,lfa_lane)/$(CHECK_STAGE).odb --odb $(call results,lfa_packer)/$(CHECK_STAGE).odb \
		$(foreach base,0 32 64 96,--chains $(call results,lfa_lane)/scan_chains.txt:$(base)) \
		--chains $(call results,lfa_packer)/scan_chains.txt:128 --chains $(call results,$(TOP))/scan_chains.txt \
		--model rtl/models/fakeram7_64x256.sv --work $(BUILD_DIR)/scan_flush

xcheck:
	tests/xcheck/run.sh

# unit testbenches of the status and configuration crossings, swept over core resets
.PHONY: cdc-bench
cdc-bench:
	tests/cdc/run.sh --work $(BUILD_DIR)/cdc_bench

# the egress against its frozen copy of release 1.0, at its ports
.PHONY: egress-equivalence
egress-equivalence:
	$(PYTHON) tests/equivalence/egress_equivalence.py --work $(BUILD_DIR)/egress_equivalence

# equivalence proofs of the mutants that no port shows
.PHONY: formal
FORMAL_PROOFS := release_reset cmd_kind read_clear new_block new_block_cover row_mask row_mask_cover

formal:
	$(foreach proof,$(FORMAL_PROOFS),tests/formal/run.sh $(proof) &&) true

reports:
	$(foreach level,$(PARTITIONS),$(PYTHON) flow/reports/utilization.py $(level) \
		$(call results,$(level))/2_1_floorplan.odb &&) true
	$(foreach level,$(LEVELS),$(PYTHON) flow/reports/slvt_share.py $(level) $(call results,$(level))/$(CHECK_STAGE).odb &&) true

# edge, layers and span of each port group in the top's abstract, for the integration notes
.PHONY: pin-sides
pin-sides:
	$(PYTHON) flow/reports/pin_sides.py $(call results,$(TOP))/$(TOP).lef $(TOP)

# layout pictures for the documents, shrunk to a small palette image
.PHONY: pictures
picture_resolution = $(if $(filter $(1),$(TOP)),0.5,$(if $(filter $(1),lfa_packer),0.12,0.25))

pictures:
	mkdir -p doc/images
	$(foreach level,$(LEVELS),PICTURE_ODB=$(call results,$(level))/3_place.odb \
		PICTURE_PNG=doc/images/$(level)_place.png PICTURE_RESOLUTION=$(call picture_resolution,$(level)) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/picture.tcl && \
		convert doc/images/$(level)_place.png -resize '800x800>' -colors 64 PNG8:doc/images/$(level)_place.png &&) true

# continuous integration
# The README's test command: the model's tests, the four-state reset check, the mutant proofs, the egress
# proof, lock, design, bench, coverage and mutants at every level, the lane through detailed placement with
# the floorplan check, and signoff's early checks on the placed partitions and the synthesized top, whose
# synthesis reads the partitions' placed views. .ci/run calls it with make -k -j8, and each recipe holds its
# own thread count, so that the whole run stays within 15 threads. The lane is placed on 8 threads and the
# packer on 2 beside it, while the top's function checks take 4 and the model tests, the four-state check
# and the proofs one each.
# The partitions' function checks (4 and 3 threads) and the early checks (one each) start once the lane is
# placed. Any failure fails the run, and -k lets the parts that do not depend on it finish.
CI_DIR := $(BUILD_DIR)/ci
CI_LANE := $(call results,lfa_lane)
CI_PACKER := $(call results,lfa_packer)
CI_CHECKS := lock,design,bench,coverage,mutants

# threads of each part
CI_LANE_THREADS ?= 8
CI_PACKER_THREADS ?= 2
CI_TOP_JOBS ?= 4
CI_LANE_JOBS ?= 4
CI_PACKER_JOBS ?= 3

.PHONY: ci ci-model ci-function ci-lane ci-packer ci-views ci-early $(addprefix ci-function-,$(LEVELS)) \
	$(addprefix ci-early-,$(LEVELS))

ci: ci-model xcheck formal egress-equivalence cdc-bench ci-function ci-early

ci-model:
	$(PYTHON) -m pytest -q model

# function checks
ci-function: $(addprefix ci-function-,$(LEVELS))

ci-function-$(TOP):
	signoff run signoff/$(TOP).toml --only $(CI_CHECKS) -j $(CI_TOP_JOBS) --out $(CI_DIR)/function_$(TOP)

ci-function-lfa_lane: | ci-lane
	signoff run signoff/lfa_lane.toml --only $(CI_CHECKS) -j $(CI_LANE_JOBS) --out $(CI_DIR)/function_lfa_lane

ci-function-lfa_packer: | ci-lane
	signoff run signoff/lfa_packer.toml --only $(CI_CHECKS) -j $(CI_PACKER_JOBS) \
		--out $(CI_DIR)/function_lfa_packer

# placement of the partitions, and the top's synthesis on their placed views
ci-lane:
	$(call orfs,lfa_lane) NUM_CORES=$(CI_LANE_THREADS) $(CI_LANE)/3_place.odb
	$(PYTHON) flow/check_floorplan.py lfa_lane $(CI_LANE)/3_place.odb

ci-packer:
	$(call orfs,lfa_packer) NUM_CORES=$(CI_PACKER_THREADS) $(CI_PACKER)/3_place.odb

ci-views: ci-lane ci-packer
	$(MAKE) NUM_CORES=1 abstracts
	$(MAKE) NUM_CORES=1 $(TOP)-synth

# early checks
ci-early: $(addprefix ci-early-,$(LEVELS))

ci-early-lfa_lane: ci-lane
	signoff run signoff/lfa_lane.toml --early $(CI_LANE)/3_place.odb -j 1 --out $(CI_DIR)/early_lfa_lane

ci-early-lfa_packer: ci-packer | ci-lane
	signoff run signoff/lfa_packer.toml --early $(CI_PACKER)/3_place.odb -j 1 --out $(CI_DIR)/early_lfa_packer

ci-early-$(TOP): ci-views
	signoff run signoff/$(TOP).toml --early $(call results,$(TOP))/1_2_yosys.v -j 1 --out $(CI_DIR)/early_$(TOP)

# hand-off views
# The GDS, netlist and parasitics are the flow's own, and the LEF and Liberty views are
# those that LEVEL-views wrote, one corner a session. Sign-off extracts with the same rules
# at every corner, so the flow's SPEF serves SS, TT and FF, and the check compares it with
# the level's last sign-off run. The constraints of each mode are written out resolved, so
# that they source no helper and name no file, and are read back with the hand-off netlist.
# LANE_RESULTS, PACKER_RESULTS and TOP_RESULTS name results built elsewhere.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK ?= $(BUILD_DIR)/handoff_work
HANDOFF_SIGNOFF ?= $(SIGNOFF_RUNS)
LANE_RESULTS ?= $(call results,lfa_lane)
PACKER_RESULTS ?= $(call results,lfa_packer)
TOP_RESULTS ?= $(call results,$(TOP))

final_results = $(if $(filter lfa_lane,$(1)),$(LANE_RESULTS),$(if $(filter lfa_packer,$(1)),$(PACKER_RESULTS),$(TOP_RESULTS)))
handoff_session = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(HANDOFF_WORK)/$(1) NUM_CORES=1
handoff_log = $(HANDOFF_WORK)/$(1)/logs/asap7/$(1)/base/$(2).log

.PHONY: handoff handoff-scan-enable $(addprefix handoff-,$(LEVELS))

handoff: $(addprefix handoff-,$(LEVELS))
	$(PYTHON) flow/handoff/check_views.py --views $(HANDOFF_DIR) --sessions $(HANDOFF_WORK) \
		--signoff $(HANDOFF_SIGNOFF) $(LEVELS)

# The top's constraints are read back on the partitions' hand-off views.
handoff-$(TOP): $(addprefix handoff-,$(PARTITIONS))

$(addprefix handoff-,$(LEVELS)): handoff-%:
	rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_WORK)/$*
	mkdir -p $(HANDOFF_DIR)/$*
	for view in 6_final.gds $*.lef $*_slow.lib $*_typical.lib $*_fast.lib; do \
	  if [ ! $(call final_results,$*)/$$view -nt $(call final_results,$*)/6_final.odb ]; then \
	    echo "$(call final_results,$*)/$$view is missing or older than 6_final.odb" >&2; exit 1; \
	  fi; \
	done
	cp $(call final_results,$*)/6_final.gds $(HANDOFF_DIR)/$*/$*.gds
	cp $(call final_results,$*)/6_final.v $(HANDOFF_DIR)/$*/$*.v
	cp $(call final_results,$*)/6_final.spef $(HANDOFF_DIR)/$*/$*.spef
	cp $(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(call final_results,$*)/$*$(view)) $(HANDOFF_DIR)/$*/
	for mode in func shift; do \
	  HANDOFF_RESULTS=$(call final_results,$*) HANDOFF_MODE=$$mode HANDOFF_SDC=$(CURDIR)/flow/sdc/$*_$$mode.sdc \
	    HANDOFF_OUT=$(HANDOFF_DIR)/$*/$*_$$mode.sdc \
	    $(call handoff_session,$*) LANE_RESULTS=$(LANE_RESULTS) PACKER_RESULTS=$(PACKER_RESULTS) \
	    "CORNERS=slow typical fast" RUN_SCRIPT=$(CURDIR)/flow/handoff/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode run \
	    >/dev/null || { echo "$*: $$mode constraints not written, see $(call handoff_log,$*,sdc_$$mode)" >&2; exit 1; }; \
	  HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$* HANDOFF_MODE=$$mode \
	    $(call handoff_session,$*) LANE_RESULTS=$(HANDOFF_DIR)/lfa_lane PACKER_RESULTS=$(HANDOFF_DIR)/lfa_packer \
	    CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/handoff/read_back.tcl RUN_LOG_NAME_STEM=read_$$mode run \
	    >/dev/null || { echo "$*: $$mode constraints not read back, see $(call handoff_log,$*,read_$$mode)" >&2; exit 1; }; \
	done

# Both modes hold scan_en, so its tree is timed in neither. A flat session at SS and at FF
# gives the window around a capture edge in which the tester must hold it still.
handoff-scan-enable:
	mkdir -p $(HANDOFF_WORK)
	for corner in SS FF; do \
	  SCAN_ENABLE_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) LANE_RESULTS=$(LANE_RESULTS) PACKER_RESULTS=$(PACKER_RESULTS) \
	    TOP_RESULTS=$(TOP_RESULTS) sta -no_init -no_splash -threads 1 -exit flow/handoff/scan_enable.tcl \
	    > $(HANDOFF_WORK)/scan_enable_$$corner.log 2>&1; \
	  grep '^scan_enable:' $(HANDOFF_WORK)/scan_enable_$$corner.log | grep -q 'tree delay' || \
	    { echo "no scan enable window at $$corner, see $(HANDOFF_WORK)/scan_enable_$$corner.log" >&2; exit 1; }; \
	  grep '^scan_enable:' $(HANDOFF_WORK)/scan_enable_$$corner.log; \
	done
