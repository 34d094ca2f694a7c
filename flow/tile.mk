# Tile flow targets

TILE_BUILD := build/svb_tile
TILE_LOGS := $(TILE_BUILD)/logs
TILE_VIEWS := $(TILE_BUILD)/views
TILE_DESIGN := designs/svb_tile.json
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_DESIGN)"))["files"]))')
TILE_SDC := constraints/svb_tile.sdc

# Keep the rows as modules, because flat synthesis halved the placed slack
TILE_SYNTH_HIERARCHICAL ?= 1

# Threads
TILE_THREADS := 8
TILE_CPUS ?= 7-14

# Cells the flow must not use
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFHx1.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS synthesis
TILE_ORFS := $(abspath $(TILE_BUILD)/orfs)
TILE_SYNTH_DIR := $(TILE_ORFS)/results/asap7/svb_tile/base
TILE_ORFS_MAKE := taskset -c $(TILE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/svb_tile/config.mk) \
	WORK_HOME=$(TILE_ORFS) \
	NUM_CORES=$(TILE_THREADS) \
	TILE_RTL="$(abspath $(TILE_RTL))" \
	TILE_SDC=$(abspath $(TILE_SDC)) \
	TILE_SYNTH_HIERARCHICAL=$(TILE_SYNTH_HIERARCHICAL) \
	DONT_USE_CELLS="$(TILE_DONT_USE)" \
	SKIP_REPORT_METRICS=1

# Own stages
TILE_ENV := TILE_BUILD=$(abspath $(TILE_BUILD)) \
	TILE_SDC=$(abspath $(TILE_SDC)) \
	TILE_DONT_USE="$(TILE_DONT_USE)"
TILE_RUN := taskset -c $(TILE_CPUS) openroad -exit -no_init -no_splash -threads $(TILE_THREADS)
TILE_OPENROAD := env $(TILE_ENV) SVB_MODE=flow $(TILE_RUN)

# Run a step with its log in the build folder and its time on the console
# $(1) name, $(2) log, $(3) command
define tile_step
	@mkdir -p $(TILE_LOGS)
	@echo "tile: $(1)"
	@start=$$(date +%s); \
	if ! $(3) > $(TILE_LOGS)/$(2).log 2>&1; then \
		tail -40 $(TILE_LOGS)/$(2).log; \
		echo "tile: $(1) failed, see $(TILE_LOGS)/$(2).log"; \
		exit 1; \
	fi; \
	echo "tile: $(1) took $$(($$(date +%s) - start)) s"
endef

# Content stamps
# Each stage depends on a stamp of the content of its inputs and of the
# settings it uses, not on their dates, because a fresh checkout gives every
# source a new date while build/ keeps the databases. A stamp is rewritten
# only when its content changes, so make sees it as old otherwise.
TILE_STAMPS := $(TILE_BUILD)/stamps
tile_stamp = $(TILE_STAMPS)/$(1).sha

.PHONY: tile-force
$(TILE_STAMPS)/%.sha: tile-force
	@mkdir -p $(TILE_STAMPS)
	@{ sha256sum $(TILE_INPUTS_$*) && printf '%s\n' $(TILE_SETTINGS_$*); } > $@.new \
		|| { rm -f $@.new; echo "tile: cannot stamp the inputs of $*"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile: inputs of $* changed"; fi

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-picture tile-check tile-early tile-ci tile-clean
.PHONY: tile-cts tile-route tile-final tile-final-picture tile-views tile-signoff

tile-synth: $(TILE_BUILD)/1_synth.odb
tile-floorplan: $(TILE_BUILD)/2_1_floorplan.odb
tile-pdn: $(TILE_BUILD)/2_2_pdn.odb
tile-place: $(TILE_BUILD)/3_place.odb
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-route: $(TILE_BUILD)/5_3_eco.odb
tile-final: $(TILE_BUILD)/6_final.gds
tile-views: $(TILE_VIEWS)/svb_tile.lef

# ORFS does not see a change of its settings, so each synthesis starts clean
TILE_INPUTS_synth = $(TILE_RTL) $(TILE_SDC) $(TILE_DESIGN) flow/svb_tile/config.mk
TILE_SETTINGS_synth = "dont_use $(TILE_DONT_USE)" "hierarchical $(TILE_SYNTH_HIERARCHICAL)" \
	"threads $(TILE_THREADS)" "flow $(FLOW_HOME)"

$(TILE_BUILD)/1_synth.odb: $(call tile_stamp,synth)
	rm -rf $(TILE_ORFS)
	$(call tile_step,synthesis,1_synth,$(TILE_ORFS_MAKE) synth)
	cp $(TILE_SYNTH_DIR)/1_2_yosys.v $(TILE_BUILD)/1_synth.v
	python3 scripts/report_cells.py $(TILE_BUILD)/1_synth.v | tee $(TILE_BUILD)/synth_cells.txt
	cp $(TILE_SYNTH_DIR)/1_synth.odb $@

TILE_INPUTS_floorplan = flow/svb_tile/floorplan.tcl flow/svb_tile/load.tcl
TILE_SETTINGS_floorplan = "dont_use $(TILE_DONT_USE)" "threads $(TILE_THREADS)"

$(TILE_BUILD)/2_1_floorplan.odb: $(TILE_BUILD)/1_synth.odb $(call tile_stamp,floorplan)
	$(call tile_step,floorplan,2_1_floorplan,$(TILE_OPENROAD) flow/svb_tile/floorplan.tcl)

TILE_INPUTS_pdn = flow/svb_tile/pdn.tcl flow/svb_tile/load.tcl

$(TILE_BUILD)/2_2_pdn.odb: $(TILE_BUILD)/2_1_floorplan.odb $(call tile_stamp,pdn)
	$(call tile_step,power grid,2_2_pdn,$(TILE_OPENROAD) flow/svb_tile/pdn.tcl)

TILE_INPUTS_place = flow/svb_tile/place.tcl flow/svb_tile/load.tcl $(TILE_SDC)
TILE_SETTINGS_place = "dont_use $(TILE_DONT_USE)" "threads $(TILE_THREADS)"

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/2_2_pdn.odb $(call tile_stamp,place)
	$(call tile_step,placement,3_place,$(TILE_OPENROAD) flow/svb_tile/place.tcl)
	@grep -E "^(tns|wns|worst slack)" $(TILE_LOGS)/3_place.log

# Back end
# Every stage from the tree on reads both corners (corners.tcl).
TILE_CORNERS := flow/svb_tile/corners.tcl $(TILE_SDC)
TILE_BACK_SETTINGS = "dont_use $(TILE_DONT_USE)" "threads $(TILE_THREADS)"
TILE_INPUTS_cts = flow/svb_tile/cts.tcl $(TILE_CORNERS)
TILE_SETTINGS_cts = $(TILE_BACK_SETTINGS)
TILE_INPUTS_grt = flow/svb_tile/grt.tcl $(TILE_CORNERS)
TILE_SETTINGS_grt = $(TILE_BACK_SETTINGS)
TILE_INPUTS_route = flow/svb_tile/route.tcl $(TILE_CORNERS)
TILE_SETTINGS_route = $(TILE_BACK_SETTINGS)
TILE_INPUTS_eco = flow/svb_tile/eco.tcl $(TILE_CORNERS)
TILE_SETTINGS_eco = $(TILE_BACK_SETTINGS)
TILE_INPUTS_final = flow/svb_tile/finish.tcl $(TILE_CORNERS)
TILE_SETTINGS_final = $(TILE_BACK_SETTINGS)

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/3_place.odb $(call tile_stamp,cts)
	$(call tile_step,clock tree,4_cts,$(TILE_OPENROAD) flow/svb_tile/cts.tcl)
	@grep -E "^cts" $(TILE_LOGS)/4_cts.log

$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/4_cts.odb $(call tile_stamp,grt)
	$(call tile_step,global route,5_1_grt,$(TILE_OPENROAD) flow/svb_tile/grt.tcl)
	@grep -E "^grt" $(TILE_LOGS)/5_1_grt.log

$(TILE_BUILD)/5_2_route.odb: $(TILE_BUILD)/5_1_grt.odb $(call tile_stamp,route)
	$(call tile_step,detailed route,5_2_route,$(TILE_OPENROAD) flow/svb_tile/route.tcl)
	@grep -E "^route" $(TILE_LOGS)/5_2_route.log

$(TILE_BUILD)/5_3_eco.odb: $(TILE_BUILD)/5_2_route.odb $(call tile_stamp,eco)
	$(call tile_step,routed repair,5_3_eco,$(TILE_OPENROAD) flow/svb_tile/eco.tcl)
	@grep -E "^eco" $(TILE_LOGS)/5_3_eco.log

$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/5_3_eco.odb $(call tile_stamp,final)
	$(call tile_step,fill and final database,6_final,$(TILE_OPENROAD) flow/svb_tile/finish.tcl)
	@grep -E "^finish" $(TILE_LOGS)/6_final.log

# GDS
# The layer file is made from the platform's template with the LEFs of the
# three flavours, and the cells' layouts are merged from the kit's GDS.
TILE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
TILE_LEFS := $(TILE_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(TILE_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TILE_GDS_CELLS := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.odb
	$(call tile_step,layer file,klayout_tech,python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(abspath $(TILE_BUILD))/klayout.lyt \
		--lef-files $(TILE_LEFS) \
		--reference-dir $(abspath $(TILE_BUILD)))
	$(call tile_step,GDS,6_gds,klayout -zz -rd design_name=svb_tile \
		-rd in_def=$(abspath $(TILE_BUILD))/6_final.def \
		-rd in_files="$(TILE_GDS_CELLS)" \
		-rd seal_file="" \
		-rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(TILE_BUILD))/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)
	@grep -E "ERROR|All LEF cells" $(TILE_LOGS)/6_gds.log

# Views for the top
# Each timing view is written in a session with one corner, since with
# several loaded every view gets the slow corner's clock-to-output.
TILE_INPUTS_views = flow/svb_tile/views.tcl flow/svb_tile/views.sdc
TILE_SETTINGS_views = "threads $(TILE_THREADS)"

$(TILE_VIEWS)/svb_tile.lef: $(TILE_BUILD)/6_final.odb $(call tile_stamp,views)
	@mkdir -p $(TILE_VIEWS)
	$(call tile_step,abstract,views_lef,env $(TILE_ENV) TILE_VIEW=lef $(TILE_RUN) flow/svb_tile/views.tcl)
	$(call tile_step,slow timing view,views_slow,env $(TILE_ENV) TILE_VIEW=slow $(TILE_RUN) flow/svb_tile/views.tcl)
	$(call tile_step,typical timing view,views_typ,env $(TILE_ENV) TILE_VIEW=typ $(TILE_RUN) flow/svb_tile/views.tcl)
	$(call tile_step,fast timing view,views_fast,env $(TILE_ENV) TILE_VIEW=fast $(TILE_RUN) flow/svb_tile/views.tcl)
	@grep -h "^views" $(TILE_LOGS)/views_*.log

# Picture of the routed tile
tile-final-picture: $(TILE_BUILD)/6_final.gds
	klayout -zz -r flow/svb_tile/picture.py -rd def_path=$(TILE_BUILD)/6_final.def -rd out=$(TILE_BUILD)/6_final.png

# Whole sign-off run of the routed tile
tile-signoff: $(TILE_BUILD)/6_final.gds
	taskset -c $(TILE_CPUS) signoff run signoff/svb_tile.toml

# Picture of the placed tile
tile-picture: $(TILE_BUILD)/3_place.odb
	klayout -zz -r flow/svb_tile/picture.py -rd def_path=$(TILE_BUILD)/3_place.def -rd out=$(TILE_BUILD)/3_place.png

# Checks of the placed tile
# The shift mode is left to the early sign-off run, because OpenSTA passes
# no clock through a clock gate whose test enable is held at 1.
tile-check: $(TILE_BUILD)/3_place.odb
	$(call tile_step,placed checks in func mode,check_placed_func,env $(TILE_ENV) SVB_MODE=func $(TILE_RUN) scripts/check_placed.tcl)
	@grep "^check_placed" $(TILE_LOGS)/check_placed_func.log
	$(call tile_step,placed checks in flow mode,check_placed_flow,env $(TILE_ENV) SVB_MODE=flow $(TILE_RUN) scripts/check_placed.tcl)
	@grep "^check_placed" $(TILE_LOGS)/check_placed_flow.log
	$(call tile_step,floorplan and scan checks,check_floorplan,openroad -python -no_splash -exit scripts/check_floorplan.py --floorplan $(TILE_BUILD)/2_1_floorplan.odb --placed $(TILE_BUILD)/3_place.odb)
	@grep "^check_floorplan" $(TILE_LOGS)/check_floorplan.log

tile-early: $(TILE_BUILD)/3_place.odb
	signoff run signoff/svb_tile.toml --early $(TILE_BUILD)/3_place.odb

tile-ci: tile-check tile-early

tile-clean:
	rm -rf $(TILE_BUILD)

# Scan shift through the placed tile's four chains
TILE_SCAN := build/checks/scan_tile

.PHONY: tile-scan

tile-scan: $(TILE_BUILD)/3_place.odb
	python3 scripts/scan_shift.py --design $(TILE_DESIGN) --odb $(TILE_BUILD)/3_place.odb \
		--chains 4 --out $(TILE_SCAN) --threads 4
