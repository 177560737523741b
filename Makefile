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

.PHONY: all place abstracts check-floorplan clean cts route gds views partition-views images signoff \
	$(addsuffix -synth,$(LEVELS)) $(addsuffix -floorplan,$(LEVELS)) $(addsuffix -place,$(LEVELS)) \
	$(addsuffix -check,$(LEVELS)) $(addsuffix -abstract,$(PARTITIONS)) $(addprefix clean-,$(LEVELS)) \
	$(foreach stage,cts grt route gds views image,$(addsuffix -$(stage),$(LEVELS)))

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
strip_clock_tree = perl -0pi -e 's/\n\s*timing\(\) \{\n\s*timing_sense : positive_unate;\n\s*timing_type : m(in|ax)_clock_tree_path;\n\s*cell_rise\(scalar\) \{\n\s*values\([^)]*\);\n\s*\}\n\s*cell_fall\(scalar\) \{\n\s*values\([^)]*\);\n\s*\}\n\s*\}//g'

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
# The two partitions run side by side on four threads each, then the top on eight.
place:
	$(MAKE) -j2 NUM_CORES=4 abstracts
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

$(addsuffix -route,$(LEVELS)): %-route:
	$(call orfs,$*) route

$(addsuffix -gds,$(LEVELS)): %-gds:
	$(call orfs,$*) finish

# hand-off views of a routed level
# Each corner's timing view comes from a session of its own.
$(addsuffix -views,$(LEVELS)): %-views: %-gds
	for corner in slow typical fast; do \
	  $(call orfs,$*) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

# layout pictures for the documents, from the routed databases
$(addsuffix -image,$(LEVELS)): %-image:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(call results,$*)/6_final.odb PICTURE_PNG=$(CURDIR)/doc/images/$*.png \
	  openroad -no_init -no_splash -threads 4 -exit $(CURDIR)/flow/common/layout_picture.tcl

images: $(addsuffix -image,$(LEVELS))

# all three levels
# The partitions run side by side on four threads each, to GDS and views, and the top
# then builds its tree against their routed views on eight.
partition-views:
	$(MAKE) -j2 NUM_CORES=4 $(addsuffix -views,$(PARTITIONS))

cts route gds: partition-views
	$(MAKE) $(TOP)-$@

views: partition-views
	$(MAKE) $(TOP)-views

signoff:
	@echo "make signoff: not written yet" >&2
	@exit 1

$(addprefix clean-,$(LEVELS)): clean-%:
	rm -rf $(BUILD_DIR)/$*

clean: $(addprefix clean-,$(LEVELS))

# the project's own checks on the placed databases
.PHONY: own-checks scan-flush xcheck reports

own-checks: scan-flush xcheck reports check-floorplan

scan-flush:
	$(PYTHON) flow/scan/scan_flush.py --top $(TOP) --odb $(call results,$(TOP))/3_place.odb \
		--odb $(call results,lfa_lane)/3_place.odb --odb $(call results,lfa_packer)/3_place.odb \
		$(foreach base,0 32 64 96,--chains $(call results,lfa_lane)/scan_chains.txt:$(base)) \
		--chains $(call results,lfa_packer)/scan_chains.txt:128 --chains $(call results,$(TOP))/scan_chains.txt \
		--model rtl/models/fakeram7_64x256.sv --work $(BUILD_DIR)/scan_flush

xcheck:
	tests/xcheck/run.sh

reports:
	$(foreach level,$(PARTITIONS),$(PYTHON) flow/reports/utilization.py $(level) \
		$(call results,$(level))/2_1_floorplan.odb &&) true
	$(foreach level,$(LEVELS),$(PYTHON) flow/reports/slvt_share.py $(level) $(call results,$(level))/3_place.odb &&) true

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
# The README's test command: the model's tests, the bench and its mutants at every level, the four-state
# reset check, the lane through
# detailed placement with the floorplan check, and signoff's early checks on the placed partitions and the
# synthesized top, whose synthesis reads the partitions' placed views.
CI_DIR := $(BUILD_DIR)/ci
CI_LANE := $(call results,lfa_lane)

.PHONY: ci ci-model ci-function ci-lane ci-early

ci: ci-model ci-function ci-lane ci-early xcheck

ci-model:
	$(PYTHON) -m pytest -q model

ci-function:
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml --only lock,design,bench,mutants -j 8 \
		--out $(CI_DIR)/function_$(level) &&) true

ci-lane:
	$(call orfs,lfa_lane) NUM_CORES=8 $(CI_LANE)/3_place.odb
	$(PYTHON) flow/check_floorplan.py lfa_lane $(CI_LANE)/3_place.odb

ci-early: ci-lane
	$(MAKE) NUM_CORES=8 abstracts
	$(MAKE) NUM_CORES=8 $(TOP)-synth
	signoff run signoff/lfa_lane.toml --early $(CI_LANE)/3_place.odb --out $(CI_DIR)/early_lfa_lane
	signoff run signoff/lfa_packer.toml --early $(call results,lfa_packer)/3_place.odb \
		--out $(CI_DIR)/early_lfa_packer
	signoff run signoff/$(TOP).toml --early $(call results,$(TOP))/1_2_yosys.v --out $(CI_DIR)/early_$(TOP)
