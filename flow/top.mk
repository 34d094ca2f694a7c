# Top level flow targets

TOP_ROOT := $(CURDIR)
TOP_BUILD := $(TOP_ROOT)/build/svb
TOP_THREADS := 14
TOP_CPUS := 0-13
TOP_RTL ?= $(addprefix $(TOP_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
TOP_SDC := $(TOP_ROOT)/constraints/svb.sdc
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Tile views
TOP_TILE_BUILD := build/svb_tile
TOP_TILE_VIEWS ?= $(TOP_BUILD)/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/svb_tile.lef
TOP_TILE_LIB_SLOW ?= $(TOP_TILE_VIEWS)/svb_tile_slow.lib
TOP_TILE_LIB_FAST ?= $(TOP_TILE_VIEWS)/svb_tile_fast.lib

# ORFS synthesis
TOP_ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/svb/config.mk \
	TOP_ROOT=$(TOP_ROOT) \
	TOP_RTL="$(TOP_RTL)" \
	TOP_SDC=$(TOP_SDC) \
	TOP_TILE_LEF=$(TOP_TILE_LEF) \
	WORK_HOME=$(TOP_BUILD)/orfs \
	RESULTS_DIR=$(TOP_BUILD)/synth \
	LOG_DIR=$(TOP_BUILD)/logs/synth \
	REPORTS_DIR=$(TOP_BUILD)/reports/synth \
	OBJECTS_DIR=$(TOP_BUILD)/orfs/objects \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	SKIP_REPORT_METRICS=1

# Stage timer
TOP_TIME = /usr/bin/time -f "top: $(notdir $@) took %e s" -o $(TOP_BUILD)/logs/$(notdir $@).time

# Content stamps
# Each stage depends on a stamp of the content of its inputs and of the
# settings it uses, not on their dates, because a fresh checkout gives every
# source a new date while build/ keeps the databases. A stamp is rewritten
# only when its content changes, so make sees it as old otherwise.
TOP_STAMPS := $(TOP_BUILD)/stamps
top_stamp = $(TOP_STAMPS)/$(1).sha
top_relative = $(patsubst $(TOP_ROOT)/%,%,$(1))

.PHONY: top-force
$(TOP_STAMPS)/%.sha: top-force
	@mkdir -p $(TOP_STAMPS)
	@cd $(TOP_ROOT) && { sha256sum $(call top_relative,$(TOP_INPUTS_$*)) && printf '%s\n' $(TOP_SETTINGS_$*); } > $@.new \
		|| { rm -f $@.new; echo "top: cannot stamp the inputs of $*"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: inputs of $* changed"; fi

# Own stages
TOP_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
TOP_PICTURE_LEFS := $(TOP_LEF_DIR)/asap7_tech_1x_201209.lef:$(TOP_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef:$(TOP_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef:$(TOP_LEF_DIR)/fakeram7_256x256.lef:$(TOP_TILE_LEF)
TOP_OPENROAD := env PROJECT_ROOT=$(TOP_ROOT) TOP_BUILD=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS) \
	TILE_LIB_SLOW=$(TOP_TILE_LIB_SLOW) TILE_LIB_FAST=$(TOP_TILE_LIB_FAST) \
	taskset -c $(TOP_CPUS) openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-pdn top-place top-early top-scan top-clean top-tile-views
.PHONY: top-cts top-grt top-route top-eco top-touch top-final top-signoff top-views

top-synth: $(TOP_BUILD)/synth/1_synth.odb
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/2_pdn.odb
top-place: $(TOP_BUILD)/3_place.odb

TOP_INPUTS_synth = $(TOP_RTL) $(TOP_SDC) design.json flow/svb/config.mk flow/svb/canonicalize.tcl $(TOP_TILE_LEF)
TOP_SETTINGS_synth = "dont_use $(TOP_DONT_USE)" "threads $(TOP_THREADS)" "flow $(FLOW_HOME)"

$(call top_stamp,synth): $(TOP_TILE_LEF)

$(TOP_BUILD)/synth/1_synth.odb: $(call top_stamp,synth)
	@echo "top: synthesis"
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/orfs
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_TIME) taskset -c $(TOP_CPUS) $(TOP_ORFS_MAKE) synth > $(TOP_BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	python3 scripts/report_cells.py $(TOP_BUILD)/synth/1_2_yosys.v | tee $(TOP_BUILD)/synth_cells.txt
	@cat $(TOP_BUILD)/logs/1_synth.odb.time

TOP_INPUTS_floorplan = flow/svb/floorplan.tcl flow/svb/load.tcl $(TOP_SDC) $(TOP_TILE_LIB_SLOW)

$(call top_stamp,floorplan): $(TOP_TILE_LIB_SLOW)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/synth/1_synth.odb $(call top_stamp,floorplan)
	@echo "top: floorplan"
	$(TOP_TIME) $(TOP_OPENROAD) flow/svb/floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/2_floorplan.log; exit 1; }
	@grep "^floorplan:" $(TOP_BUILD)/logs/2_floorplan.log
	@cat $(TOP_BUILD)/logs/2_floorplan.odb.time

TOP_INPUTS_pdn = flow/svb/pdn.tcl

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(call top_stamp,pdn)
	@echo "top: power grid"
	$(TOP_TIME) $(TOP_OPENROAD) flow/svb/pdn.tcl > $(TOP_BUILD)/logs/2_pdn.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/2_pdn.log; exit 1; }
	@grep "^pdn:" $(TOP_BUILD)/logs/2_pdn.log
	@cat $(TOP_BUILD)/logs/2_pdn.odb.time

TOP_INPUTS_place = flow/svb/place.tcl flow/svb/load.tcl flow/svb/abstract.py flow/svb/picture.py $(TOP_SDC) $(TOP_TILE_LIB_SLOW)
TOP_SETTINGS_place = "threads $(TOP_THREADS)"

$(call top_stamp,place): $(TOP_TILE_LIB_SLOW)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_pdn.odb $(call top_stamp,place)
	@echo "top: placement"
	$(TOP_TIME) $(TOP_OPENROAD) flow/svb/place.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/3_place.log; exit 1; }
	@grep "^place:" $(TOP_BUILD)/logs/3_place.log
	@cat $(TOP_BUILD)/logs/3_place.odb.time
	@mkdir -p $(TOP_BUILD)/views
	python3 flow/svb/abstract.py $(TOP_BUILD)/3_place_abstract.lef $(TOP_BUILD)/3_place.def $(TOP_BUILD)/views/svb_placed.lef
	klayout -zz -r flow/svb/picture.py -rd placed=$(TOP_BUILD)/3_place.def \
		-rd lefs=$(TOP_PICTURE_LEFS) -rd out=$(TOP_BUILD)/reports/place/layout.png > $(TOP_BUILD)/logs/picture.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }

# Back end
# Every stage from the tree on reads both corners (corners.tcl).
TOP_CORNERS := flow/svb/corners.tcl $(TOP_SDC) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)

# Run a back-end stage with its log in the build folder
# $(1) stage, $(2) script
define top_stage
	@echo "top: $(1)"
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_TIME) $(TOP_OPENROAD) $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@grep -h "^$(lastword $(subst _, ,$(1))):" $(TOP_BUILD)/logs/$(1).log | tail -20
	@cat $(TOP_BUILD)/logs/$(notdir $@).time
endef

top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-touch: $(TOP_BUILD)/5_4_touch.odb
top-final: $(TOP_BUILD)/6_final.gds
top-views: $(TOP_BUILD)/views/svb.lef

TOP_INPUTS_cts = flow/svb/cts.tcl $(TOP_CORNERS)
$(call top_stamp,cts): $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(call top_stamp,cts)
	$(call top_stage,4_cts,flow/svb/cts.tcl)

TOP_INPUTS_grt = flow/svb/grt.tcl flow/svb/skew.tcl $(TOP_CORNERS)
$(call top_stamp,grt): $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb $(call top_stamp,grt)
	$(call top_stage,5_1_grt,flow/svb/grt.tcl)

TOP_INPUTS_route = flow/svb/route.tcl flow/svb/clock_report.tcl $(TOP_CORNERS)
$(call top_stamp,route): $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb $(call top_stamp,route)
	$(call top_stage,5_2_route,flow/svb/route.tcl)

TOP_INPUTS_eco = flow/svb/eco.tcl flow/svb/skew.tcl flow/svb/clock_report.tcl $(TOP_CORNERS)
$(call top_stamp,eco): $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(call top_stamp,eco)
	$(call top_stage,5_3_eco,flow/svb/eco.tcl)

TOP_INPUTS_touch = flow/svb/touch.tcl flow/svb/eco.tcl flow/svb/clock_report.tcl $(TOP_CORNERS)
$(call top_stamp,touch): $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)

$(TOP_BUILD)/5_4_touch.odb: $(TOP_BUILD)/5_3_eco.odb $(call top_stamp,touch)
	$(call top_stage,5_4_touch,flow/svb/touch.tcl)

TOP_INPUTS_final = flow/svb/finish.tcl flow/svb/clock_report.tcl $(TOP_CORNERS)
$(call top_stamp,final): $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_4_touch.odb $(call top_stamp,final)
	$(call top_stage,6_final,flow/svb/finish.tcl)

# GDS
# The layer file is made from the platform's template with the LEFs of the
# cells, the SRAM and the tile. The cells' layouts come from the kit and the
# tile's from its own run. The SRAM ships with no layout, so it stays an
# empty cell of the size of its LEF.
TOP_TILE_GDS := $(TOP_TILE_BUILD)/6_final.gds
TOP_GDS_LEFS := $(TOP_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(TOP_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(TOP_LEF_DIR)/fakeram7_256x256.lef $(TOP_TILE_LEF)
TOP_GDS_CELLS := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
TOP_INPUTS_gds = $(TOP_TILE_GDS) $(TOP_TILE_LEF)
$(call top_stamp,gds): $(TOP_TILE_LEF)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(call top_stamp,gds)
	@echo "top: GDS"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(TOP_BUILD)/klayout.lyt \
		--lef-files $(TOP_GDS_LEFS) \
		--reference-dir $(TOP_BUILD) > $(TOP_BUILD)/logs/klayout_tech.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/klayout_tech.log; exit 1; }
	env GDS_ALLOW_EMPTY=fakeram7_256x256 $(TOP_TIME) klayout -zz -rd design_name=svb \
		-rd in_def=$(TOP_BUILD)/6_final.def \
		-rd in_files="$(TOP_GDS_CELLS) $(abspath $(TOP_TILE_GDS))" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(TOP_BUILD)/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	@if grep -q "ERROR" $(TOP_BUILD)/logs/6_gds.log; then grep "ERROR" $(TOP_BUILD)/logs/6_gds.log; rm -f $@; exit 1; fi
	@cat $(TOP_BUILD)/logs/6_final.gds.time

# Picture of the routed top: macro outlines and the signal wires of M4 to M7
.PHONY: top-final-picture
top-final-picture: $(TOP_BUILD)/6_final.gds
	klayout -zz -r flow/svb/picture_routed.py -rd routed=$(TOP_BUILD)/6_final.def \
		-rd lefs=$(TOP_PICTURE_LEFS) -rd out=$(TOP_BUILD)/reports/final_layout.png

# Views of the routed top
TOP_INPUTS_views = flow/svb/views.tcl flow/svb/abstract.py

$(TOP_BUILD)/views/svb.lef: $(TOP_BUILD)/6_final.odb $(call top_stamp,views)
	@echo "top: views"
	@mkdir -p $(TOP_BUILD)/views
	$(TOP_OPENROAD) flow/svb/views.tcl > $(TOP_BUILD)/logs/views.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/views.log; exit 1; }
	python3 flow/svb/abstract.py $(TOP_BUILD)/views/svb_abstract.lef $(TOP_BUILD)/6_final.def $@

# Whole sign-off run of the routed top
top-signoff: $(TOP_BUILD)/6_final.gds
	taskset -c $(TOP_CPUS) signoff run signoff/svb.toml -j $(TOP_THREADS)

# Tile views
# The routed tile's own views are taken as soon as all four exist. Until
# then, the abstract comes from the tile's power grid, which carries its
# supply pins, and each timing view from its placement in a session of its
# own.
TOP_ROUTED_VIEWS := $(wildcard $(addprefix $(TOP_TILE_BUILD)/views/,svb_tile.lef svb_tile_slow.lib svb_tile_typ.lib svb_tile_fast.lib))
TOP_VIEWS_OPENROAD = env TOP_BUILD=$(TOP_BUILD) TILE_VIEW=$(1) TILE_ODB=$(2) \
	taskset -c $(TOP_CPUS) openroad -exit -no_init -no_splash -threads $(TOP_THREADS) \
	flow/svb/tile_views.tcl >> $(TOP_BUILD)/logs/tile_views.log 2>&1 \
	|| { tail -20 $(TOP_BUILD)/logs/tile_views.log; exit 1; }

top-tile-views: $(TOP_BUILD)/views/svb_tile.lef $(TOP_BUILD)/views/svb_tile_slow.lib

# Make reads which views exist once, when it starts, so that in one make
# from an empty build folder the top took the placed tile's views while the
# tile was routed. A make that must build the top on the routed tile says so.
ifeq ($(TOP_REQUIRE_ROUTED_VIEWS),1)
ifneq ($(words $(TOP_ROUTED_VIEWS)),4)
$(error the top needs the routed tile's four views, and $(TOP_TILE_BUILD)/views holds $(words $(TOP_ROUTED_VIEWS)))
endif
endif
ifeq ($(words $(TOP_ROUTED_VIEWS)),4)
# The tile's own files are stamped but not made from here, so that no
# stage of the top ever starts one of the tile's.
TOP_INPUTS_abstract = $(TOP_TILE_BUILD)/views/svb_tile.lef
TOP_INPUTS_timing_views = $(filter %.lib,$(TOP_ROUTED_VIEWS))

$(TOP_BUILD)/views/svb_tile.lef: $(call top_stamp,abstract)
	@echo "top: routed tile abstract"
	@mkdir -p $(TOP_BUILD)/views
	cp $(TOP_INPUTS_abstract) $@

$(TOP_BUILD)/views/svb_tile_slow.lib: $(call top_stamp,timing_views)
	@echo "top: routed tile timing views"
	@mkdir -p $(TOP_BUILD)/views
	cp $(TOP_INPUTS_timing_views) $(TOP_BUILD)/views/
else
TOP_INPUTS_abstract = $(TOP_TILE_BUILD)/2_2_pdn.odb flow/svb/tile_views.tcl
TOP_INPUTS_timing_views = $(TOP_TILE_BUILD)/3_place.odb flow/svb/tile_views.tcl
$(call top_stamp,abstract): $(TOP_TILE_BUILD)/2_2_pdn.odb
$(call top_stamp,timing_views): $(TOP_TILE_BUILD)/3_place.odb

$(TOP_BUILD)/views/svb_tile.lef: $(call top_stamp,abstract)
	@echo "top: tile abstract from $(TOP_TILE_BUILD)/2_2_pdn.odb"
	@mkdir -p $(TOP_BUILD)/views $(TOP_BUILD)/logs
	cp $(TOP_TILE_BUILD)/2_2_pdn.odb $(TOP_BUILD)/views/svb_tile_pdn.odb
	$(call TOP_VIEWS_OPENROAD,lef,$(TOP_BUILD)/views/svb_tile_pdn.odb)

$(TOP_BUILD)/views/svb_tile_slow.lib: $(call top_stamp,timing_views)
	@echo "top: tile timing views from $(TOP_TILE_BUILD)/3_place.odb"
	@mkdir -p $(TOP_BUILD)/views $(TOP_BUILD)/logs
	cp $(TOP_TILE_BUILD)/3_place.odb $(TOP_BUILD)/views/svb_tile_place.odb
	$(call TOP_VIEWS_OPENROAD,slow,$(TOP_BUILD)/views/svb_tile_place.odb)
	$(call TOP_VIEWS_OPENROAD,typ,$(TOP_BUILD)/views/svb_tile_place.odb)
	$(call TOP_VIEWS_OPENROAD,fast,$(TOP_BUILD)/views/svb_tile_place.odb)
endif

top-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/svb.toml --early $(TOP_BUILD)/3_place.odb -j $(TOP_THREADS) --out $(TOP_BUILD)/signoff/early

# Scan shift through all 40 chains, the tiles' own included
top-scan: $(TOP_BUILD)/3_place.odb $(TOP_TILE_BUILD)/3_place.odb
	taskset -c $(TOP_CPUS) python3 scripts/scan_shift.py --design design.json --odb $(TOP_BUILD)/3_place.odb \
		--block svb_tile=$(TOP_TILE_BUILD)/3_place.odb --chains 40 --out $(TOP_BUILD)/checks/scan --threads $(TOP_THREADS)

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/orfs $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/*.odb
