# Release 1.1 ECO on the routed top of release 1.0

ECO_NAME := svb_eco1
ECO_BUILD := $(TOP_ROOT)/build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))

.PHONY: eco-sources eco-clean

# Patched sources
# The RTL, testbench, model and file list are copied into the ECO's build
# folder and patched there, and the cases are written again by the patched
# model, so that the frozen tree stays as release 1.0 built it.
eco-sources: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv model/*.py)
	@echo "eco: patching a copy of the sources"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests/cases
	cp tests/cases/README.rst $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	@touch $@

eco-clean:
	rm -rf $(ECO_BUILD)

# Synthesis of the patched top
# The same settings as release 1.0's top, with the patched file list, so
# that every cone the patch leaves alone maps to the same gates.
ECO_RTL = $(addprefix $(TOP_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null))
ECO_TIME = /usr/bin/time -f "eco: $(notdir $@) took %e s" -o $(ECO_BUILD)/logs/$(notdir $@).time

$(ECO_BUILD)/synth/1_2_yosys.v: $(ECO_SRC)/design.json $(TOP_BUILD)/synth/1_2_yosys.v flow/svb/config.mk flow/svb/canonicalize.tcl
	@echo "eco: synthesis of the patched top"
	rm -rf $(ECO_BUILD)/synth $(ECO_BUILD)/orfs
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_TIME) taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(TOP_ROOT)/flow/svb/config.mk TOP_ROOT=$(TOP_ROOT) \
		TOP_RTL="$(ECO_RTL)" TOP_SDC=$(TOP_SDC) TOP_TILE_LEF=$(TOP_TILE_LEF) \
		WORK_HOME=$(ECO_BUILD)/orfs RESULTS_DIR=$(ECO_BUILD)/synth LOG_DIR=$(ECO_BUILD)/logs/synth \
		REPORTS_DIR=$(ECO_BUILD)/reports/synth OBJECTS_DIR=$(ECO_BUILD)/orfs/objects \
		NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" SKIP_REPORT_METRICS=1 \
		synth > $(ECO_BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/1_synth.log; exit 1; }
	python3 scripts/report_cells.py $@ | tee $(ECO_BUILD)/synth_cells.txt
	@cat $(ECO_BUILD)/logs/1_2_yosys.v.time

# Content stamps, as for the top's stages
ECO_STAMPS := $(ECO_BUILD)/stamps
eco_stamp = $(ECO_STAMPS)/$(1).sha

.PHONY: eco-force
$(ECO_STAMPS)/%.sha: eco-force
	@mkdir -p $(ECO_STAMPS)
	@cd $(TOP_ROOT) && { sha256sum $(call top_relative,$(ECO_INPUTS_$*)) && printf '%s\n' $(ECO_SETTINGS_$*); } > $@.new \
		|| { rm -f $@.new; echo "eco: cannot stamp the inputs of $*"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of $* changed"; fi

# Registers whose next state the patch changes
# The RTL check proves every register, output and named signal of the
# accept-prefix unit equal but for the one signal below, with registers
# matched by name. The registers listed are the ones that signal feeds in
# the same cycle; sign-off's equivalence of the final netlist with the
# patched synthesis shows that no other register needs a new cone.
ECO_CHANGED_SIGNAL := step_accepted
ECO_REGISTERS := u_accept.accepted_walk[* u_accept.best[* u_accept.best_depth[* u_accept.node[*
ECO_REGISTER_COUNT := 27

# Patch of the routed netlist
ECO_LEFS := $(TOP_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(TOP_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(TOP_LEF_DIR)/fakeram7_256x256.lef $(TOP_TILE_LEF)
ECO_LIBERTY := $(foreach flavour,LVT SLVT,$(foreach group,AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	OA_$(flavour)_SS_nldm_211120.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))
ECO_INPUTS_patch = flow/svb_eco1/patch.py flow/svb_eco1/changed.sh $(ECO_BUILD)/synth/1_2_yosys.v $(TOP_BUILD)/synth/1_2_yosys.v $(TOP_BUILD)/6_final.v
ECO_SETTINGS_patch = "registers $(ECO_REGISTERS)" "count $(ECO_REGISTER_COUNT)"

$(ECO_BUILD)/patch/patch.tcl: $(ECO_BUILD)/synth/1_2_yosys.v $(call eco_stamp,patch)
	@mkdir -p $(ECO_BUILD)/patch
	flow/svb_eco1/changed.sh rtl/svb_accept.sv $(ECO_SRC)/rtl/svb_accept.sv tb/ICGx1_ASAP7_75t_L.sv \
		$(ECO_CHANGED_SIGNAL) $(ECO_BUILD)/patch/changed.log
	python3 flow/svb_eco1/patch.py --registers $(foreach pattern,$(ECO_REGISTERS),'$(pattern)') --count $(ECO_REGISTER_COUNT) \
		--old $(TOP_BUILD)/synth/1_2_yosys.v --new $(ECO_BUILD)/synth/1_2_yosys.v --layout $(TOP_BUILD)/6_final.v \
		--lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --tcl $@ --report $(ECO_BUILD)/patch/patch.txt --frozen $(ECO_BUILD)/patch/frozen.toml \
		--renamed $(ECO_BUILD)/synth/1_3_renamed.v
	@cmp -s $(ECO_BUILD)/patch/frozen.toml signoff/$(ECO_NAME)_swept.toml \
		|| { echo "eco: the swept cells differ from signoff/$(ECO_NAME)_swept.toml"; rm -f $@; exit 1; }

# Patched, placed and routed top
ECO_INPUTS_route = flow/svb_eco1/eco.tcl $(TOP_CORNERS) flow/svb/clock_report.tcl $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef
ECO_SETTINGS_route = "threads $(TOP_THREADS)"
ECO_OPENROAD := env PROJECT_ROOT=$(TOP_ROOT) TOP_BUILD=$(ECO_BUILD) TOP_THREADS=$(TOP_THREADS) \
	ECO_RELEASE=$(TOP_BUILD) ECO_PATCH=$(ECO_BUILD)/patch/patch.tcl \
	TILE_LIB_SLOW=$(TOP_TILE_LIB_SLOW) TILE_LIB_FAST=$(TOP_TILE_LIB_FAST) \
	taskset -c $(TOP_CPUS) openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

# Prove the patch before the route: applied to release 1.0's database, its
# netlist must equal the patched synthesis register by register
$(ECO_BUILD)/patch/equiv.log: $(ECO_BUILD)/patch/patch.tcl flow/svb_eco1/apply.tcl
	@echo "eco: equivalence of the patch before placement"
	rm -rf $(ECO_BUILD)/patch/check
	mkdir -p $(ECO_BUILD)/patch/check/synth
	cp $(ECO_BUILD)/synth/1_3_renamed.v $(ECO_BUILD)/patch/check/synth/
	touch $(ECO_BUILD)/patch/check/6_final.gds
	env ECO_RELEASE=$(TOP_BUILD) ECO_PATCH=$< ECO_OUT=$(ECO_BUILD)/patch/check/6_final.odb \
		openroad -exit -no_init -no_splash -threads 1 flow/svb_eco1/apply.tcl > $(ECO_BUILD)/patch/apply.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/patch/apply.log; exit 1; }
	taskset -c $(TOP_CPUS) signoff run signoff/$(ECO_NAME).toml --only equiv -D eco=$(call top_relative,$(ECO_BUILD))/patch/check \
		-j $(TOP_THREADS) --out $(ECO_BUILD)/patch/equiv > $@.new 2>&1; status=$$?; cat $@.new; \
		grep -q "^PASS  equiv" $@.new && [ $$status -eq 0 ] && mv $@.new $@

$(ECO_BUILD)/5_patch.odb: $(ECO_BUILD)/patch/patch.tcl $(ECO_BUILD)/patch/equiv.log $(call eco_stamp,route)
	@echo "eco: patch, place and route"
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_TIME) $(ECO_OPENROAD) flow/svb_eco1/eco.tcl > $(ECO_BUILD)/logs/5_patch.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/5_patch.log; exit 1; }
	@grep "^eco" $(ECO_BUILD)/logs/5_patch.log | tail -30
	@cat $(ECO_BUILD)/logs/5_patch.odb.time

# Repair of the routed patch on its extracted wires
ECO_INPUTS_repair = flow/svb_eco1/repair.tcl $(TOP_CORNERS) flow/svb/clock_report.tcl
ECO_SETTINGS_repair = "threads $(TOP_THREADS)"

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/5_patch.odb $(call eco_stamp,repair)
	@echo "eco: repair on the routed patch"
	$(ECO_TIME) $(ECO_OPENROAD) flow/svb_eco1/repair.tcl > $(ECO_BUILD)/logs/6_final.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/6_final.log; exit 1; }
	@grep "^repair\|^final" $(ECO_BUILD)/logs/6_final.log | tail -30
	@cat $(ECO_BUILD)/logs/6_final.odb.time

# GDS of the patched top, as release 1.0's top is streamed
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(TOP_TILE_GDS) $(TOP_TILE_LEF)
	@echo "eco: GDS"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(ECO_BUILD)/klayout.lyt \
		--lef-files $(TOP_GDS_LEFS) \
		--reference-dir $(ECO_BUILD) > $(ECO_BUILD)/logs/klayout_tech.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/logs/klayout_tech.log; exit 1; }
	env GDS_ALLOW_EMPTY=fakeram7_256x256 $(ECO_TIME) klayout -zz -rd design_name=svb \
		-rd in_def=$(ECO_BUILD)/6_final.def \
		-rd in_files="$(TOP_GDS_CELLS) $(abspath $(TOP_TILE_GDS))" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(ECO_BUILD)/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/logs/6_gds.log; exit 1; }
	@if grep -q "ERROR" $(ECO_BUILD)/logs/6_gds.log; then grep "ERROR" $(ECO_BUILD)/logs/6_gds.log; rm -f $@; exit 1; fi
	@cat $(ECO_BUILD)/logs/6_final.gds.time

# Abstract and netlist of the patched top
$(ECO_BUILD)/views/svb.lef: $(ECO_BUILD)/6_final.odb flow/svb/views.tcl flow/svb/abstract.py
	@echo "eco: views"
	@mkdir -p $(ECO_BUILD)/views
	env TOP_BUILD=$(ECO_BUILD) taskset -c $(TOP_CPUS) openroad -exit -no_init -no_splash -threads $(TOP_THREADS) \
		flow/svb/views.tcl > $(ECO_BUILD)/logs/views.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/views.log; exit 1; }
	python3 flow/svb/abstract.py $(ECO_BUILD)/views/svb_abstract.lef $(ECO_BUILD)/6_final.def $@

# Picture of the patched top with the tiles' layout merged in
$(ECO_BUILD)/reports/final_layout.png: $(ECO_BUILD)/6_final.gds flow/svb_eco1/picture.py
	@mkdir -p $(ECO_BUILD)/reports
	klayout -zz -r flow/svb_eco1/picture.py -rd gds=$(ECO_BUILD)/6_final.gds \
		-rd out=$@ > $(ECO_BUILD)/logs/picture.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/picture.log; exit 1; }

.PHONY: eco-synth eco-patch eco-route eco-repair eco-final eco-views eco-picture eco-signoff eco-sources-check
.PHONY: eco-flat-timing eco-top-check eco-scan-final eco-reset-x eco-latency

eco-synth: $(ECO_BUILD)/synth/1_2_yosys.v
eco-patch: $(ECO_BUILD)/patch/patch.tcl
eco-route: $(ECO_BUILD)/5_patch.odb
eco-repair: $(ECO_BUILD)/6_final.odb
eco-final: $(ECO_BUILD)/6_final.gds
eco-views: $(ECO_BUILD)/views/svb.lef
eco-picture: $(ECO_BUILD)/reports/final_layout.png

# Source checks of the patched top: its bench on the patched RTL
eco-sources-check: eco-sources
	signoff run signoff/$(ECO_NAME).toml --only lock,design,bench,coverage,mutants -j $(TOP_THREADS) \
		--out $(ECO_BUILD)/signoff/sources

# Whole sign-off of the patched top
eco-signoff: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/views/svb.lef
	taskset -c $(TOP_CPUS) signoff run signoff/$(ECO_NAME).toml -j $(TOP_THREADS)

# Own checks of the patched top
eco-flat-timing: $(ECO_BUILD)/views/svb.lef $(TILE_VIEWS)/svb_tile.lef
	scripts/flat_timing.sh --top-netlist $(ECO_BUILD)/views/svb.v --top-spef $(ECO_BUILD)/6_final.spef \
		--tile-netlist $(TILE_VIEWS)/svb_tile.v --tile-spef $(TILE_BUILD)/6_final.spef \
		--out build/checks/$(ECO_NAME)_flat --threads $(TOP_THREADS) --cpus $(TOP_CPUS)

eco-top-check: $(ECO_BUILD)/6_final.odb $(TILE_BUILD)/6_final.odb
	openroad -python -no_splash -exit -threads 2 scripts/check_top.py --top $(ECO_BUILD)/6_final.odb \
		--tile $(TILE_BUILD)/6_final.odb --routed

eco-scan-final: $(ECO_BUILD)/6_final.odb $(TILE_BUILD)/6_final.odb
	taskset -c $(TOP_CPUS) python3 scripts/scan_shift.py --design $(ECO_SRC)/design.json --odb $(ECO_BUILD)/6_final.odb \
		--block svb_tile=$(TILE_BUILD)/6_final.odb --chains 40 --out build/checks/$(ECO_NAME)_scan --threads $(TOP_THREADS)

eco-reset-x: eco-sources
	scripts/reset_x.sh --design $(ECO_SRC)/design.json --out build/checks/$(ECO_NAME)_reset_x

eco-latency: eco-sources
	scripts/latency.sh --design $(ECO_SRC)/design.json --out build/checks/$(ECO_NAME)_latency
