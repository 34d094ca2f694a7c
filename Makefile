# rhubarb-svb build

.DEFAULT_GOAL := help
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include flow/tile.mk
-include flow/top.mk

.PHONY: help synth floorplan pdn place early ci top-sources tile-sources reset-x latency

help:
	@echo "make tile-synth tile-floorplan tile-pdn tile-place   tile stages"
	@echo "make tile-check tile-early tile-picture               checks and picture of the placed tile"
	@echo "make top-synth top-floorplan top-pdn top-place       top stages"
	@echo "make synth floorplan pdn place early                 both levels, tile first"
	@echo "make reset-x latency tile-scan                       reset, latency and scan shift simulations"
	@echo "make tile-cts tile-route tile-final tile-views        tile from its tree to GDS and timing views"
	@echo "make top-cts top-grt top-route top-eco top-touch top-final   top from its tree to GDS (needs the routed tile)"
	@echo "make tile-signoff top-signoff                         signoff run of one routed level"
	@echo "make flat-timing top-check top-scan-final tile-scan-final   own checks of the routed levels"
	@echo "make signoff                                          both levels to GDS, every check, then the hand-off views"
	@echo "make views                                            both levels to GDS, then the hand-off views in build/handoff"
	@echo "make tile-argmax-proof                                proof that the tile's surviving mutant shows at no port"
	@echo "make ci                                               what CI runs"

# Both levels
# The top's targets come from flow/top.mk, and each takes the tile's views.
synth: tile-synth top-synth
floorplan: tile-floorplan top-floorplan
pdn: tile-pdn top-pdn
place: tile-place top-place
early: tile-early top-early

# Source checks of both levels
top-sources:
	signoff run signoff/svb.toml --only lock,design,bench,coverage,mutants

tile-sources:
	signoff run signoff/svb_tile.toml --only lock,design

# Four-state reset simulation of the whole top
reset-x:
	scripts/reset_x.sh

# Weight latency to the last tile of each row, at K = 64 under back-pressure
latency:
	scripts/latency.sh

# Steps of CI, in order
CI_STEPS := top-sources tile-sources reset-x latency tile-ci tile-scan top-early

# Run every step of a list, then fail if any step failed
# $(1) label, $(2) steps
define run_steps
	@passed=0; failed=0; \
	for step in $(2); do \
		echo "$(1): $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
			echo "$(1): $$step passed in $$(($$(date +%s) - start)) s"; \
		else \
			failed=$$((failed + 1)); \
			echo "$(1): $$step FAILED after $$(($$(date +%s) - start)) s"; \
		fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

ci:
	$(call run_steps,ci,$(CI_STEPS))

# Hand-off views of both levels
# Every file is copied or written from the routed databases of its level.
# Each timing model is written by an openroad run with one corner, from an SDC
# with no driving cell on the clocks. The SDCs are written out with every
# port budget resolved to its reference register, so that they read without
# the project's environment, and each is timed against the project's SDC.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := slow typ fast

.PHONY: views handoff signoff

views:
	$(MAKE) --no-print-directory tile-final tile-views
	$(MAKE) --no-print-directory TOP_REQUIRE_ROUTED_VIEWS=1 top-final top-views
	$(MAKE) --no-print-directory handoff

# The views from built levels
handoff: tile-views tile-final top-final top-views
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/svb_tile $(HANDOFF)/svb $(HANDOFF_WORK)
	cp $(TILE_BUILD)/6_final.gds $(HANDOFF)/svb_tile/svb_tile.gds
	cp $(TILE_BUILD)/6_final.spef $(HANDOFF)/svb_tile/svb_tile.spef
	cp $(addprefix $(TILE_VIEWS)/svb_tile,.lef .v _slow.lib _typ.lib _fast.lib) $(HANDOFF)/svb_tile/
	cp flow/svb_tile/views.sdc $(HANDOFF)/svb_tile/svb_tile_views.sdc
	scripts/views_sdc.sh --level svb_tile --odb $(TILE_BUILD)/6_final.odb --netlist $(TILE_VIEWS)/svb_tile.v \
		--spef $(TILE_BUILD)/6_final.spef --sdc $(TILE_SDC) --corners "$(HANDOFF_CORNERS)" \
		--out $(HANDOFF_WORK)/svb_tile --threads $(TOP_THREADS) --cpus $(TOP_CPUS)
	cp $(HANDOFF_WORK)/svb_tile/svb_tile_func.sdc $(HANDOFF_WORK)/svb_tile/svb_tile_shift.sdc $(HANDOFF)/svb_tile/
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/svb/svb.gds
	cp $(TOP_BUILD)/6_final.spef $(HANDOFF)/svb/svb.spef
	cp $(TOP_BUILD)/views/svb.lef $(TOP_BUILD)/views/svb.v $(HANDOFF)/svb/
	for corner in $(HANDOFF_CORNERS); do \
		echo "views: timing model of svb at $$corner"; \
		env VIEWS_CORNER=$$corner VIEWS_ODB=$(TOP_BUILD)/6_final.odb VIEWS_SPEF=$(TOP_BUILD)/6_final.spef \
			VIEWS_TILE_LIB=$(TOP_TILE_VIEWS)/svb_tile_$$corner.lib VIEWS_OUT=$(HANDOFF)/svb/svb_$$corner.lib \
			taskset -c $(TOP_CPUS) openroad -exit -no_init -no_splash -threads $(TOP_THREADS) scripts/views_top_models.tcl \
			> $(HANDOFF_WORK)/svb_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/svb_$$corner.log; exit 1; }; \
		grep "^views_top_models:" $(HANDOFF_WORK)/svb_$$corner.log; \
	done
	scripts/views_sdc.sh --level svb --odb $(TOP_BUILD)/6_final.odb --netlist $(TOP_BUILD)/views/svb.v \
		--spef $(TOP_BUILD)/6_final.spef --sdc $(TOP_SDC) --tile-views $(TOP_TILE_VIEWS) --corners "$(HANDOFF_CORNERS)" \
		--out $(HANDOFF_WORK)/svb --threads $(TOP_THREADS) --cpus $(TOP_CPUS)
	cp $(HANDOFF_WORK)/svb/svb_func.sdc $(HANDOFF_WORK)/svb/svb_shift.sdc $(HANDOFF)/svb/
	cd $(HANDOFF) && sha256sum */* > MANIFEST
	@cat $(HANDOFF)/MANIFEST

# Sign-off of both levels from a clean checkout
# Each level is built to GDS first, then every check runs even when an
# earlier one fails, so that one run reports all that is open. The hand-off
# views come last, so that a view that fails its own check stops no sign-off
# step.
SIGNOFF_STEPS := tile-signoff top-signoff flat-timing top-check tile-check tile-scan-final top-scan-final \
	reset-x latency handoff

# The tile is built in a make of its own first, so that the top's make
# starts with the routed tile's views.
signoff:
	$(MAKE) --no-print-directory tile-final tile-views
	$(MAKE) --no-print-directory TOP_REQUIRE_ROUTED_VIEWS=1 top-final top-views
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

# Proof that the tile's surviving mutant (row 0's argmax cleared on word 1
# instead of word 0) shows at no port under the chain's input rules
.PHONY: tile-argmax-proof
tile-argmax-proof:
	scripts/tile_argmax_equiv.sh --out build/checks/tile_argmax_equiv

# Checks of the routed levels
.PHONY: tile-scan-final top-scan-final flat-timing top-check

# Scan shift through the routed tile's four chains
tile-scan-final: $(TILE_BUILD)/6_final.odb
	python3 scripts/scan_shift.py --design $(TILE_DESIGN) --odb $(TILE_BUILD)/6_final.odb \
		--chains 4 --out build/checks/scan_tile_final --threads 4

# Scan shift through all 40 chains of the routed top, the tiles' own included
top-scan-final: $(TOP_BUILD)/6_final.odb $(TILE_BUILD)/6_final.odb
	taskset -c $(TOP_CPUS) python3 scripts/scan_shift.py --design design.json --odb $(TOP_BUILD)/6_final.odb \
		--block svb_tile=$(TILE_BUILD)/6_final.odb --chains 40 --out build/checks/scan_top_final --threads $(TOP_THREADS)

# Flat timing of the routed top with the routed tile in every copy
flat-timing: $(TOP_BUILD)/views/svb.lef $(TILE_VIEWS)/svb_tile.lef
	scripts/flat_timing.sh --top-netlist $(TOP_BUILD)/views/svb.v --top-spef $(TOP_BUILD)/6_final.spef \
		--tile-netlist $(TILE_VIEWS)/svb_tile.v --tile-spef $(TILE_BUILD)/6_final.spef \
		--out build/checks/flat --threads $(TOP_THREADS) --cpus $(TOP_CPUS)

# Layout checks of the routed top against the floorplan targets
top-check: $(TOP_BUILD)/6_final.odb $(TILE_BUILD)/6_final.odb
	openroad -python -no_splash -exit -threads 2 scripts/check_top.py --top $(TOP_BUILD)/6_final.odb \
		--tile $(TILE_BUILD)/6_final.odb --routed
