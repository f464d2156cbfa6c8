# Pipal-TBU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
DESIGN := pipal_tbu
RUN := $(abspath $(BUILD))/$(DESIGN)

# Runs repeat exactly only at a fixed thread count. Detailed routing, the
# longest stage, takes more.
NUM_CORES := 8
ROUTE_CORES := 12

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
SIGNOFF ?= signoff

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := $(wildcard constraints/*.sdc)

# Content stamps
#
# Stages depend on the content of their inputs, not on file dates, so that a
# new checkout beside a kept build folder reruns only the stages whose
# scripts, constraints or settings changed. Each stamp is rewritten only when
# its content differs, and make then sees it as new.
HASH := $(abspath $(BUILD))/hash
content = $(addprefix $(HASH)/files/,$(addsuffix .md5,$(1)))
settings = $(HASH)/settings/$(1).txt

$(HASH)/files/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ 2> /dev/null || { echo "content changed: $*"; md5sum $* > $@; }

$(HASH)/settings/%.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' '$(SETTINGS_$*)' | cmp -s - $@ 2> /dev/null || { echo "settings changed: $*"; printf '%s\n' '$(SETTINGS_$*)' > $@; }

.PHONY: FORCE
FORCE:

.PHONY: all synth floorplan place cts chains repair gr_repair route final views signoff check-floorplan early image clean-flow
all: final

# Synthesis, by OpenROAD-flow-scripts
#
# The platform sets DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(RUN)/orfs \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
ORFS_RESULTS := $(RUN)/orfs/results/asap7/$(DESIGN)/base

ifneq ($(MISS_DEPTH),)
ORFS += VERILOG_TOP_PARAMS='MISS_DEPTH $(MISS_DEPTH)'
endif

synth: $(RUN)/synth/1_synth.v

# ABC takes its clock period from flow/config.mk, so the SDC is no input here
SETTINGS_synth = $(RTL) MISS_DEPTH=$(MISS_DEPTH) DONT_USE=$(SYNTH_DONT_USE) NUM_CORES=$(NUM_CORES)
$(RUN)/synth/1_synth.v: $(call content,$(RTL) flow/config.mk flow/synth.tcl) $(call settings,synth)
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(RUN)/orfs/reports/asap7/$(DESIGN)/base/synth_stat.txt $(@D)/synth_stat.txt
	tail -n 40 $(@D)/synth_stat.txt

# Floorplan and placement, by the project's own stages
#
# Each stage reads the database of the one before it and writes its own.
# Timing-driven global placement, 1 to take it (35 minutes at four threads)
PLACE_TIMING_DRIVEN ?= 0
# Hold repair after the tree, 0 to leave it out; global-route iterations, and
# 1 to keep overflowing routes for a first look at the layout
HOLD_REPAIR ?= 1
GRT_ITERATIONS ?= 50
GRT_ALLOW_CONGESTION ?= 0
DRT_END_ITER ?= 64
# Repair with the global routes' parasitics, 0 to route without it. Run 08
# left it out: its hold repair, from -98.6 ps at FF over 6,278 endpoints, had
# not ended after 40 minutes.
GR_REPAIR ?= 1
# Setup repair with the global routes' parasitics, 0 to leave it out. On
# run 06 its first pass had not reported after 13 minutes, when run 08 went
# into it at -445 ps; run 14 came to this stage at -12.6 ps.
GR_SETUP_REPAIR ?= 1
STAGE_ENV := RUN_DIR=$(RUN) PLATFORM_DIR=$(PLATFORM_DIR) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) \
	HOLD_REPAIR=$(HOLD_REPAIR) GRT_ITERATIONS=$(GRT_ITERATIONS) GRT_ALLOW_CONGESTION=$(GRT_ALLOW_CONGESTION) \
	DRT_END_ITER=$(DRT_END_ITER) GR_SETUP_REPAIR=$(GR_SETUP_REPAIR)
# Run a stage, and add its wall time to logs/times.txt
define stage
	mkdir -p $(RUN)/logs $(RUN)/reports
	start=$$(date +%s); \
	$(STAGE_ENV) $(OPENROAD) -exit -no_init -threads $(or $(2),$(NUM_CORES)) flow/$(1).tcl 2>&1 | tee $(RUN)/logs/$(1).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s at $(or $(2),$(NUM_CORES)) threads" | tee -a $(RUN)/logs/times.txt
endef

# The stages after synthesis follow the netlist's content, so that an RTL
# edit that leaves the netlist as it was (an assertion, a comment) reruns
# synthesis alone. The source attributes are left out, since they carry the
# RTL's line numbers and the layout never reads them.
NETLIST_STAMP := $(HASH)/netlist.md5
NETLIST_CONTENT = sed '/^ *(\* src = "[^"]*" \*)$$/d' $(RUN)/synth/1_synth.v | md5sum
$(NETLIST_STAMP): $(RUN)/synth/1_synth.v
	@mkdir -p $(@D)
	@$(NETLIST_CONTENT) | cmp -s - $@ 2> /dev/null || { echo "netlist changed"; $(NETLIST_CONTENT) > $@; }

$(RUN)/2_1_floorplan.odb: $(NETLIST_STAMP) $(call content,flow/floorplan.tcl flow/setup.tcl)
	$(call stage,floorplan)

$(RUN)/2_2_macros.odb: $(RUN)/2_1_floorplan.odb $(call content,flow/macros.tcl flow/setup.tcl)
	$(call stage,macros)

$(RUN)/2_3_taps.odb: $(RUN)/2_2_macros.odb $(call content,flow/taps.tcl flow/setup.tcl)
	$(call stage,taps)

$(RUN)/2_4_grid.odb: $(RUN)/2_3_taps.odb $(call content,flow/grid.tcl flow/setup.tcl)
	$(call stage,grid)

$(RUN)/2_5_pins.odb: $(RUN)/2_4_grid.odb $(call content,flow/pins.tcl flow/setup.tcl)
	$(call stage,pins)

$(RUN)/2_6_scan.odb: $(RUN)/2_5_pins.odb $(call content,flow/scan.tcl flow/setup.tcl)
	$(call stage,scan)

SETTINGS_place = PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) NUM_CORES=$(NUM_CORES)
$(RUN)/3_1_place.odb: $(RUN)/2_6_scan.odb $(call content,flow/place.tcl flow/setup.tcl $(SDC)) $(call settings,place)
	$(call stage,place)

$(RUN)/3_2_legal.odb: $(RUN)/3_1_place.odb $(call content,flow/legalize.tcl flow/setup.tcl $(SDC))
	$(call stage,legalize)

floorplan: $(RUN)/2_6_scan.odb
place: $(RUN)/3_2_legal.odb

# Clock trees, scan chains, repair, routing and the layout. The chains are
# stitched after the tree, so that they can follow its leaf nets.
SETTINGS_cts = NUM_CORES=$(NUM_CORES)
$(RUN)/4_1_cts.odb: $(RUN)/3_2_legal.odb $(call content,flow/cts.tcl flow/setup.tcl $(SDC)) $(call settings,cts)
	$(call stage,cts)

$(RUN)/4_2_chains.odb: $(RUN)/4_1_cts.odb $(call content,flow/chains.tcl flow/setup.tcl)
	$(call stage,chains)

SETTINGS_repair = HOLD_REPAIR=$(HOLD_REPAIR) NUM_CORES=$(NUM_CORES)
$(RUN)/4_3_repair.odb: $(RUN)/4_2_chains.odb $(call content,flow/repair.tcl flow/setup.tcl $(SDC)) $(call settings,repair)
	$(call stage,repair)

SETTINGS_global_route = GRT_ITERATIONS=$(GRT_ITERATIONS) GRT_ALLOW_CONGESTION=$(GRT_ALLOW_CONGESTION) NUM_CORES=$(NUM_CORES)
$(RUN)/5_1_global_route.odb: $(RUN)/4_3_repair.odb $(call content,flow/global_route.tcl flow/setup.tcl $(SDC)) $(call settings,global_route)
	$(call stage,global_route)

SETTINGS_gr_repair = GR_REPAIR=$(GR_REPAIR) GR_SETUP_REPAIR=$(GR_SETUP_REPAIR) NUM_CORES=$(NUM_CORES)
$(RUN)/5_2_gr_repair.odb: $(RUN)/5_1_global_route.odb $(call content,flow/gr_repair.tcl flow/setup.tcl $(SDC)) $(call settings,gr_repair)
	$(if $(filter 0,$(GR_REPAIR)),cp $< $@,$(call stage,gr_repair))

SETTINGS_detail_route = DRT_END_ITER=$(DRT_END_ITER) ROUTE_CORES=$(ROUTE_CORES)
$(RUN)/5_3_route.odb: $(RUN)/5_2_gr_repair.odb $(call content,flow/detail_route.tcl flow/route_check.tcl flow/setup.tcl) $(call settings,detail_route)
	$(call stage,detail_route,$(ROUTE_CORES))

$(RUN)/final/final.odb: $(RUN)/5_6_eco.odb $(call content,flow/final.tcl flow/setup.tcl $(SDC))
	$(call stage,final)

# Stream the layout. KLayout finds the LEFs of its technology file relative
# to the DEF, so the file is written afresh beside the DEF. The SRAMs have
# no layout in the kit and stay empty cells.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(RUN)/final/final.gds: $(RUN)/final/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(RUN)/final/klayout.lyt \
	  --lef-files $(KIT_LEFS) --reference-dir $(RUN)/final
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(RUN)/final/final.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(RUN)/final/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(RUN)/logs/gds.log

# Hand-off views
#
# Each corner is timed in an openroad session of its own, because with
# several corners loaded the fast timing model takes the slow clock-to-output.
# The timing models take the constraints of one mode.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_TIMING_MODE := func
VIEW_CORES ?= $(NUM_CORES)
VIEW_FILES := pipal_tbu.gds pipal_tbu.lef pipal_tbu.v pipal_tbu.pg.v \
	$(foreach corner,$(VIEW_CORNERS),pipal_tbu_$(corner).lib pipal_tbu_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),pipal_tbu_$(mode).sdc)

# The SDC files of a mode, in the order that a sign-off configuration lists
MODE_SDC = python3 -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
	print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[2])))'

# Run one session of flow/views.tcl: revision, run folder, sign-off
# configuration, step, corner and mode
define view_session
	mkdir -p $(2)/logs
	sdc="$$($(MODE_SDC) $(3) $(6))"; \
	VIEW_REVISION=$(1) VIEW_DATABASE=$(2)/final/final.odb VIEW_FOLDER=$(2)/views VIEW_SDC="$$sdc" \
	  VIEW_STEP=$(4) VIEW_CORNER=$(5) VIEW_MODE=$(6) $(STAGE_ENV) \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_CORES) flow/views.tcl 2>&1 | tee $(2)/logs/views_$(4)_$(5)_$(6).log
endef

# Rules of one revision: its name, run folder, sign-off configuration and
# the SDC files that only it reads. The views follow the revision's final
# database and GDS.
define view_rules
$(2)/views/pipal_tbu_%.lib $(2)/views/pipal_tbu_%.spef: $(2)/final/final.odb \
  $(call content,flow/views.tcl flow/setup.tcl $(SDC) $(4) $(3))
	$$(call view_session,$(1),$(2),$(3),timing,$$*,$(VIEW_TIMING_MODE))

$(2)/views/pipal_tbu_%.sdc: $(2)/final/final.odb $(2)/views/pipal_tbu_SS.spef \
  $(call content,flow/views.tcl flow/setup.tcl $(SDC) $(4) $(3))
	$$(call view_session,$(1),$(2),$(3),constraints,SS,$$*)

$(2)/views/pipal_tbu.lef $(2)/views/pipal_tbu.v $(2)/views/pipal_tbu.pg.v &: $(2)/final/final.odb \
  $(call content,flow/views.tcl flow/setup.tcl)
	$$(call view_session,$(1),$(2),$(3),abstract,SS,$(VIEW_TIMING_MODE))

$(2)/views/pipal_tbu.gds: $(2)/final/final.gds
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call view_rules,A0,$(RUN),signoff/$(DESIGN).toml,))

.PHONY: views-a0 views-b0
views: views-a0 views-b0
views-a0: $(addprefix $(RUN)/views/,$(VIEW_FILES))

cts: $(RUN)/4_1_cts.odb
chains: $(RUN)/4_2_chains.odb
repair: $(RUN)/4_3_repair.odb
gr_repair: $(RUN)/5_2_gr_repair.odb
route: $(RUN)/5_3_route.odb
final: $(RUN)/final/final.gds

# Checks of the placed design
check-floorplan: $(RUN)/3_2_legal.odb
	$(OPENROAD) -python -exit -no_init scripts/check_floorplan.py $(RUN)/3_2_legal.odb

early: $(RUN)/3_2_legal.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(RUN)/3_2_legal.odb --out $(abspath $(BUILD))/signoff/$(DESIGN).early

image: $(RUN)/3_2_legal.odb
	$(OPENROAD) -python -exit -no_init scripts/layout_image.py $< $(RUN)/reports/placed.png

# The README's picture, drawn from the final GDS with the SRAM outlines from
# the kit's LEFs. doc/layout.png is this target's output.
PYTHON_EXE ?= python3
.PHONY: layout-picture
layout-picture: $(RUN)/final/final.gds
	$(PYTHON_EXE) scripts/gds_image.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp doc/layout.png \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

clean-flow:
	rm -rf $(RUN)

include mk/project.mk
-include mk/checks.mk
-include mk/b0.mk

# Whole sign-off from a clean checkout, after the included rules, which
# define B0's run folder: the design rebuilt to GDS, revision
# B0 built from the final A0 database, then the command on both
# configurations one after the other, each with its log beside its folder,
# then the project's own checks on the parasitics that the A0 run extracted
# and B0's own checks. The two runs do not fit in 47 GB side by side: in
# run 19 each run's own process reached some 18 GB at its routing check,
# and the kernel's out-of-memory killer ended the B0 run there. The checks
# run even when a command fails, so that every miss is listed.
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv, under
# the configuration's name.
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := $(abspath $(BUILD))/signoff
signoff: $(RUN)/final/final.gds $(B0_RUN)/final/final.gds
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	for config in $(DESIGN) $(DESIGN)_b0; do \
	  echo "== signoff run signoff/$$config.toml, log $(SIGNOFF_OUT)/$$config.log"; \
	  start=$$(date +%s); \
	  $(SIGNOFF) run signoff/$$config.toml -D build=$(abspath $(BUILD)) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	    --out $(SIGNOFF_OUT)/$$config > $(SIGNOFF_OUT)/$$config.log 2>&1 || status=1; \
	  cat $(SIGNOFF_OUT)/$$config.log; \
	  echo "signoff run signoff/$$config.toml: $$(( $$(date +%s) - start )) s at -j $(SIGNOFF_CORES)"; \
	done; \
	$(MAKE) --no-print-directory own-checks BUILD=$(BUILD) \
	  CLOCK_SPEF=$(SIGNOFF_OUT)/$(DESIGN)/parasitics/{corner}.spef || status=1; \
	$(MAKE) --no-print-directory b0-checks BUILD=$(BUILD) || status=1; \
	exit $$status
