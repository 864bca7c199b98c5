# Momentum stage build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place-tile
.SECONDARY:
.DELETE_ON_ERROR:

THREADS ?= 8
BUILD ?= build

# Options of comparison builds, both off by default. MERGE_COPIES=1 folds the register
# copies of the RTL into their originals in synthesis, and OUTLINE_BUILD names a build
# whose floorplans give each level its core.
MERGE_COPIES ?=
OUTLINE_BUILD ?=

# Each level's sources, as its design description lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_pt_tile ?= $(call design_files,designs/pt_tile.json)
RTL_pt_top ?= $(call design_files,designs/pt_top.json)
YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit
export THREADS
export QT_QPA_PLATFORM := offscreen

TILE := $(BUILD)/pt_tile
TOP := $(BUILD)/pt_top
SESSION := flow/kit.tcl flow/open.tcl $(wildcard /opt/signoff/sdc.tcl)
VIEWS := slow typ fast

.PHONY: FORCE synth-tile floorplan-tile scan-tile grid-tile place-tile abstract-tile \
  synth-top floorplan-top macros-top scan-top grid-top place-top \
  check-tile check-top check-scripts ci-flow clean-flow

# Content stamps
# A stage runs again only when the content of its inputs changes. Each stamp holds the
# hashes of a stage's inputs and is rewritten only when they differ, so its date moves
# with content and not with the dates of the inputs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(if $(filter 1,$(MERGE_COPIES)),echo MERGE_COPIES=1;) } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
endef

# Run one OpenROAD stage: level, script, input checkpoint
define openroad_stage
	@echo "[$(1)] $(notdir $(basename $@)) from $(3)"
	@LEVEL=$(1) OUT=$(@D) INPUT=$(3) STAGE=$(notdir $(basename $@)) $(OPENROAD) $(2) > $(basename $@).log 2>&1 \
	  || { tail -25 $(basename $@).log; echo "[$(1)] $(notdir $(basename $@)) failed, log in $(basename $@).log"; exit 1; }
	@cat $(basename $@).rpt
endef

# Stages of one level: level, extra floorplan inputs, input of scan replacement
define level_flow
$(BUILD)/$(1)/1_synth.sum: $(RTL_$(1)) designs/$(1).json flow/synth.tcl flow/kit.tcl flow/settings_$(1).tcl FORCE
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	@echo "[$(1)] synthesis"
	@LEVEL=$(1) OUT=$$(@D) RTL="$(RTL_$(1))" MERGE_COPIES=$(MERGE_COPIES) $(YOSYS) -l $(BUILD)/$(1)/1_synth.log -c flow/synth.tcl > /dev/null \
	  || { tail -25 $(BUILD)/$(1)/1_synth.log; exit 1; }
	@cat $(BUILD)/$(1)/1_synth.rpt

$(BUILD)/$(1)/2_floorplan.sum: $(BUILD)/$(1)/1_synth.v flow/floorplan.tcl flow/floorplan_$(1).tcl flow/ties.tcl \
  flow/settings_$(1).tcl constraints/$(1)_func.sdc $(SESSION) $(2) $(OUTLINE_FROM_$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/2_floorplan.odb: export OUTLINE_FROM = $(OUTLINE_FROM_$(1))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sum
	$$(call openroad_stage,$(1),flow/floorplan.tcl,1_synth)

$(BUILD)/$(1)/4_scan.sum: $(BUILD)/$(1)/$(3).odb flow/scan.tcl flow/settings_$(1).tcl \
  constraints/$(1)_func.sdc $(SESSION) FORCE
	$$(stamp)

$(BUILD)/$(1)/4_scan.odb: $(BUILD)/$(1)/4_scan.sum
	$$(call openroad_stage,$(1),flow/scan.tcl,$(3))

$(BUILD)/$(1)/5_grid.sum: $(BUILD)/$(1)/4_scan.odb flow/grid.tcl flow/grid_$(1).tcl flow/settings_$(1).tcl \
  constraints/$(1)_func.sdc $(SESSION) FORCE
	$$(stamp)

$(BUILD)/$(1)/5_grid.odb: $(BUILD)/$(1)/5_grid.sum
	$$(call openroad_stage,$(1),flow/grid.tcl,4_scan)

$(BUILD)/$(1)/6_place.sum: $(BUILD)/$(1)/5_grid.odb flow/place.tcl flow/ties.tcl flow/spares.tcl flow/settings_$(1).tcl \
  constraints/$(1)_func.sdc $(SESSION) FORCE
	$$(stamp)

$(BUILD)/$(1)/6_place.odb: $(BUILD)/$(1)/6_place.sum
	$$(call openroad_stage,$(1),flow/place.tcl,5_grid)
endef

# Floorplans that give the outline, where a build is named
OUTLINE_FROM_pt_tile := $(if $(OUTLINE_BUILD),$(OUTLINE_BUILD)/pt_tile/2_floorplan.odb)
OUTLINE_FROM_pt_top := $(if $(OUTLINE_BUILD),$(OUTLINE_BUILD)/pt_top/2_floorplan.odb)

# Tile
$(eval $(call level_flow,pt_tile,,2_floorplan))

synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
scan-tile: $(TILE)/4_scan.odb
grid-tile: $(TILE)/5_grid.odb
place-tile: $(TILE)/6_place.odb

# Early abstract of the placed tile for the top, each view in a session of its own
$(TILE)/7_abstract.sum: $(TILE)/6_place.odb flow/abstract.tcl flow/settings_pt_tile.tcl \
  constraints/pt_tile_func.sdc $(SESSION) FORCE
	$(stamp)

$(TILE)/early/pt_tile.lef: $(TILE)/7_abstract.sum
	@echo "[pt_tile] abstract LEF"
	@LEVEL=pt_tile OUT=$(TILE) INPUT=6_place VIEW=lef $(OPENROAD) flow/abstract.tcl > $(TILE)/7_abstract_lef.log 2>&1 \
	  || { tail -25 $(TILE)/7_abstract_lef.log; exit 1; }

$(TILE)/early/pt_tile_%.lib: $(TILE)/7_abstract.sum
	@echo "[pt_tile] abstract Liberty, $* corner"
	@LEVEL=pt_tile OUT=$(TILE) INPUT=6_place VIEW=$* $(OPENROAD) flow/abstract.tcl > $(TILE)/7_abstract_$*.log 2>&1 \
	  || { tail -25 $(TILE)/7_abstract_$*.log; exit 1; }

EARLY_VIEWS := $(TILE)/early/pt_tile.lef $(foreach view,$(VIEWS),$(TILE)/early/pt_tile_$(view).lib)
abstract-tile: $(EARLY_VIEWS)

# Views of the routed tile, which the top is built on (flow/backend.mk makes them)
TILE_VIEWS := $(TILE)/10_views.rpt

# Top, on the tile's abstract
$(eval $(call level_flow,pt_top,$(TILE_VIEWS) flow/pt_top_pins.txt,3_macros))

$(TOP)/3_macros.sum: $(TOP)/2_floorplan.odb flow/macros.tcl flow/floorplan_pt_top.tcl flow/settings_pt_top.tcl \
  constraints/pt_top_func.sdc $(SESSION) FORCE
	$(stamp)

$(TOP)/3_macros.odb: $(TOP)/3_macros.sum
	$(call openroad_stage,pt_top,flow/macros.tcl,2_floorplan)

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
macros-top: $(TOP)/3_macros.odb
scan-top: $(TOP)/4_scan.odb
grid-top: $(TOP)/5_grid.odb
place-top: $(TOP)/6_place.odb

# Checks of the placed levels, both run before either failure stops make
check-tile: $(TILE)/6_place.odb
	@failed=0; scripts/check_floorplan.tcl pt_tile $< || failed=1; scripts/reg_fanout.tcl $< || failed=1; exit $$failed

check-top: $(TOP)/6_place.odb
	@failed=0; scripts/check_floorplan.tcl pt_top $< || failed=1; scripts/reg_fanout.tcl $< || failed=1; exit $$failed

# Pin order of the final top on every edge against release 1.2's list
PIN_LIST := flow/pt_top_pins.txt
.PHONY: check-pins
check-pins:
	@scripts/pin_order.py check $(PIN_LIST) $(TOP)/6_final.def

# Show that each check fails on its deliberately bad case
CASES := $(BUILD)/flow_scratch/cases
check-scripts:
	@mkdir -p $(CASES)
	@echo "Building the bad cases"
	@CASE_OUT=$(CASES) $(OPENROAD) tests/cases/flow_bad_cases.tcl > $(CASES)/build.log 2>&1 \
	  || { tail -20 $(CASES)/build.log; exit 1; }
	@echo "check_floorplan.tcl must fail on a misplaced, plain-flop floorplan"
	@if scripts/check_floorplan.tcl pt_tile $(CASES)/bad.odb; then echo "not caught"; exit 1; fi
	@echo "reg_fanout.tcl must fail on a register with 30 loads"
	@if scripts/reg_fanout.tcl $(CASES)/bad.odb; then echo "not caught"; exit 1; fi
	@echo "Both checks caught their bad case"

# Show that the scan shift simulation fails on a netlist with one flop off its chain. The
# case and its run have a work folder of their own, apart from the good run's results.
SCAN_NETLIST ?= $(TOP)/6_final.v
SCAN_CASE := $(BUILD)/ownchecks/scan_unchained
.PHONY: check-scan-script
check-scan-script:
	@mkdir -p $(SCAN_CASE)
	@echo "Taking one scan flop of $(SCAN_NETLIST) off its chain"
	@python3 tests/cases/scan_unchained.py $(SCAN_NETLIST) $(SCAN_CASE)/pt_top.v --name-file $(SCAN_CASE)/flop.txt
	@echo "scan_shift.sh must fail on $(SCAN_CASE)/pt_top.v with that flop on no chain"
	@if SCAN_SHIFT_WORK=$(SCAN_CASE)/work scripts/scan_shift.sh pt_top $(SCAN_CASE)/pt_top.v $(TILE)/6_final.v \
	  2>&1 | tee $(SCAN_CASE)/run.log; then echo "not caught"; exit 1; fi
	@grep -F "$$(cat $(SCAN_CASE)/flop.txt) (" $(SCAN_CASE)/run.log | grep "is on no chain" > /dev/null \
	  || { echo "scan_shift.sh failed, but not on $$(cat $(SCAN_CASE)/flop.txt) being on no chain"; exit 1; }
	@echo "scan_shift.sh caught $$(cat $(SCAN_CASE)/flop.txt) on no chain"

# Show that the spare group check fails on a copy of the final tile with the clock of one
# spare flop moved onto a clock gate's output. The database itself must pass first.
SPARE_ODB ?= $(TILE)/6_final.odb
SPARE_CASE := $(BUILD)/ownchecks/spare_bad
.PHONY: check-spare-script
check-spare-script:
	@mkdir -p $(SPARE_CASE)
	@echo "spare_check.tcl must pass on $(SPARE_ODB)"
	@scripts/spare_check.tcl $(SPARE_ODB)
	@echo "Moving one spare flop of $(SPARE_ODB) onto a gated clock"
	@CASE_ODB=$(SPARE_ODB) CASE_OUT=$(SPARE_CASE) $(OPENROAD) tests/cases/spare_gated_clock.tcl > $(SPARE_CASE)/build.log 2>&1 \
	  || { tail -20 $(SPARE_CASE)/build.log; exit 1; }
	@echo "spare_check.tcl must fail on $(SPARE_CASE)/spare_bad.odb with that flop behind the gate"
	@if scripts/spare_check.tcl $(SPARE_CASE)/spare_bad.odb | tee $(SPARE_CASE)/run.log; then echo "not caught"; exit 1; fi
	@read -r flop gate < $(SPARE_CASE)/names.txt; \
	  grep -F "FAIL, $$flop/CLK does not come from clk_core or clk_reg" $(SPARE_CASE)/run.log | grep -qF "$$gate (sg13g2_" \
	  && grep -qF "FAIL, 1 fault in" $(SPARE_CASE)/run.log \
	  || { echo "spare_check.tcl failed, but not on $$flop behind $$gate alone"; exit 1; }; \
	  echo "spare_check.tcl caught $$flop clocked through $$gate"

# Show that the pin order check fails on a copy of a DEF with the first two pins of the
# west edge swapped. The copy trades their names in the PINS section, so each pin stands
# where the other stood. The DEF itself must pass first.
PIN_DEF ?= $(TOP)/6_final.def
PIN_CASE ?= $(BUILD)/ownchecks/pins_swapped
PIN_SWAP = $(shell awk '$$1 == "west" && ++count <= 2 {print $$2}' $(PIN_LIST))
.PHONY: check-pin-script
check-pin-script:
	@mkdir -p $(PIN_CASE)
	@echo "pin_order.py must pass on $(PIN_DEF)"
	@scripts/pin_order.py check $(PIN_LIST) $(PIN_DEF)
	@echo "Swapping $(word 1,$(PIN_SWAP)) and $(word 2,$(PIN_SWAP)) in $(PIN_CASE)/pt_top.def"
	@awk -v first='$(word 1,$(PIN_SWAP))' -v second='$(word 2,$(PIN_SWAP))' \
	  '/^PINS / {pins = 1} /^END PINS/ {pins = 0} \
	  pins && $$1 == "-" && ($$2 == first || $$2 == second) \
	  {other = $$2 == first ? second : first; if ($$5 == $$2) $$5 = other; $$2 = other; swapped++} \
	  {print} END {exit swapped != 2}' $(PIN_DEF) > $(PIN_CASE)/pt_top.def \
	  || { echo "$(PIN_DEF) lacks one of the pins"; exit 1; }
	@echo "pin_order.py must fail on $(PIN_CASE)/pt_top.def with the west edge out of order"
	@if scripts/pin_order.py check $(PIN_LIST) $(PIN_CASE)/pt_top.def | tee $(PIN_CASE)/run.log; then \
	  echo "not caught"; exit 1; fi
	@grep "FAIL west" $(PIN_CASE)/run.log \
	  | grep -F "$(word 1,$(PIN_SWAP)) listed, $(word 2,$(PIN_SWAP)) found (other order)" > /dev/null \
	  && grep -F "FAIL, 1 of 4 edges differ" $(PIN_CASE)/run.log > /dev/null \
	  || { echo "pin_order.py failed, but not on the swap alone"; exit 1; }
	@echo "pin_order.py caught $(word 1,$(PIN_SWAP)) and $(word 2,$(PIN_SWAP)) swapped on the west edge"

# The tile through placement with its checks, as CI runs them
ci-flow: check-scripts check-tile

clean-flow:
	rm -rf $(TILE) $(TOP) $(CASES)

# Cloned registers before and after cloning, outside CI. The copies are folded into their
# originals in a build of their own, which goes through placement on the main build's
# outlines, and the top on the main build's routed tile. Figures after cloning come from
# the routed databases under CLONES_AFTER, the main build unless it is named.
MERGED := $(BUILD)/merged
CLONES_AFTER ?= $(BUILD)
.PHONY: cloned-registers
cloned-registers:
	@echo "Placing the tile without register copies in $(MERGED)"
	@$(MAKE) --no-print-directory place-tile BUILD=$(MERGED) MERGE_COPIES=1 OUTLINE_BUILD=$(BUILD)
	@echo "Placing the top without register copies in $(MERGED), on the routed tile's views"
	@mkdir -p $(MERGED)/pt_tile/views
	@cp -p $(TILE)/views/pt_tile.lef $(foreach view,$(VIEWS),$(TILE)/views/pt_tile_$(view).lib) $(MERGED)/pt_tile/views/
	@$(MAKE) --no-print-directory place-top BUILD=$(MERGED) MERGE_COPIES=1 OUTLINE_BUILD=$(BUILD) TILE_VIEWS=$(TILE_VIEWS)
	@scripts/cloned_registers.tcl pt_tile $(MERGED)/pt_tile/6_place.odb \
	  $(CLONES_AFTER)/pt_tile/6_final.odb $(CLONES_AFTER)/pt_tile/6_final.spef
	@scripts/cloned_registers.tcl pt_top $(MERGED)/pt_top/6_place.odb \
	  $(CLONES_AFTER)/pt_top/6_final.odb $(CLONES_AFTER)/pt_top/6_final.spef

# Continuous-integration test
# Model tests, the tile at every LANES value, sign-off of the sources and benches with coverage and
# mutants, the tile flow through placement with its
# checks, and the early sign-off of both levels.
.PHONY: test test-model test-lanes test-signoff test-early test-own
test: test-model test-lanes test-signoff ci-flow test-early test-own
	@echo "ci: 6 passed, 0 failed"

test-model:
	@echo "Model tests"
	@cd model && python3 -m pytest -q

test-lanes:
	@echo "Tile bench at LANES 1 to 4"
	@scripts/tile_lanes.sh

test-signoff:
	@echo "Sign-off of sources and benches"
	@signoff run signoff/pt_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci_signoff_pt_tile
	@signoff run signoff/pt_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci_signoff_pt_top

test-early: $(TILE)/6_place.odb $(EARLY_VIEWS) $(TOP)/1_synth.v
	@echo "Early sign-off: the tile on its placed database, the top on its synthesized netlist"
	@signoff run signoff/pt_tile.toml --early $(TILE)/6_place.odb --out $(BUILD)/ci_early_pt_tile
	@signoff run signoff/pt_top.toml --early $(TOP)/1_synth.v -D tile_views=$(TILE)/early --out $(BUILD)/ci_early_pt_top

test-own:
	@echo "Four-state simulation after reset"
	@scripts/four_state.sh rtl

# Equivalence proofs of the mutants that the top's ports do not show, the proofs of the
# rank order and the BUSY rule that two of them assume, and the proof of the offset tables'
# read enable against release 1.1's feeder, outside CI. Each entry is SETUP[:PATCH] of
# tests/mutants. A proof is stopped at the timeout of its .sby (1800 s where none is set), and
# the target fails unless every proof passes within its limit.
MUTANT_PROOFS ?= tile_outer_match output_rank_order output_index_mask cal_read_enable busy_rule \
  feeder_read_enable
.PHONY: prove-mutants check-prove-script
prove-mutants:
	@echo "Mutant proofs: $(MUTANT_PROOFS)"
	@MUTANT_BUILD=$(BUILD)/mutants scripts/prove_mutants.sh $(MUTANT_PROOFS)

# Show that a proof is stopped at its limit with its engine. The rank proof is given 20 s,
# which ends inside its PDR search, so yosys-abc must be among the stopped processes and
# nothing of the session may be left.
PROVE_CASE := $(BUILD)/ownchecks/prove_limit
check-prove-script:
	@mkdir -p $(PROVE_CASE)
	@echo "prove_mutants.sh must stop output_rank_order at a limit of 20 s"
	@if MUTANT_LIMIT=20 MUTANT_BUILD=$(PROVE_CASE) scripts/prove_mutants.sh output_rank_order \
	  | tee $(PROVE_CASE)/run.log; then echo "not caught"; exit 1; fi
	@grep -q "output_rank_order: FAIL, time limit of 20 s reached" $(PROVE_CASE)/run.log \
	  || { echo "prove_mutants.sh failed, but not on the time limit"; exit 1; }
	@grep "stopped session" $(PROVE_CASE)/run.log | grep -qw yosys-abc \
	  || { echo "yosys-abc was not among the stopped processes"; exit 1; }
	@session=$$(sed -n 's/.*stopped session \([0-9]*\):.*/\1/p' $(PROVE_CASE)/run.log); \
	  [ -n "$$session" ] || { echo "no session was reported"; exit 1; }; \
	  if ps -o pid=,comm= -s "$$session"; then echo "session $$session still has processes"; exit 1; fi
	@echo "prove_mutants.sh stopped output_rank_order and its yosys-abc at 20 s"

# Sign-off of every level from a clean checkout, then the project's own checks.
# The tile's sign-off runs beside the top's back end. Every step runs, and the target fails
# at the end if any step failed.
.PHONY: signoff
CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SIGNOFF_STEPS = \
  "$(MAKE) -j2 -k signoff-tile final-top" \
  "$(MAKE) signoff-top" \
  "scripts/tile_lanes.sh" \
  "scripts/four_state.sh netlist $(TILE)/6_final.v $(TOP)/6_final.v" \
  "scripts/scan_shift.sh pt_tile $(TILE)/6_final.v" \
  "scripts/scan_shift.sh pt_top $(TOP)/6_final.v $(TILE)/6_final.v" \
  "scripts/check_floorplan.tcl pt_tile $(TILE)/6_place.odb" \
  "scripts/check_floorplan.tcl pt_top $(TOP)/6_place.odb" \
  "scripts/pin_order.py check $(PIN_LIST) $(TOP)/6_final.def" \
  "scripts/reg_fanout.tcl $(TILE)/6_final.odb" \
  "scripts/reg_fanout.tcl $(TOP)/6_final.odb" \
  "scripts/cell_counts.tcl $(TILE) $(TOP)" \
  "scripts/fanout.tcl $(TILE)/6_final.odb" \
  "scripts/fanout.tcl $(TOP)/6_final.odb" \
  "scripts/spare_check.tcl $(TILE)/6_final.odb" \
  "scripts/spare_check.tcl $(TOP)/6_final.odb" \
  "scripts/spare_table.py pt_tile $(TILE)/6_final.def $(CELL_LEF) $(BUILD)/ownchecks/spares" \
  "scripts/spare_table.py pt_top $(TOP)/6_final.def $(CELL_LEF) $(BUILD)/ownchecks/spares" \
  "scripts/flat_timing.tcl $(TOP)/6_final.v $(TILE)/6_final.v $(BUILD)/signoff_pt_top/parasitics $(BUILD)/signoff_pt_tile/parasitics" \
  "scripts/lane_slack.tcl slow" \
  "scripts/lane_slack.tcl fast" \
  "scripts/clock_tree.tcl $(TOP)/6_final.v $(TILE)/6_final.v $(BUILD)/signoff_pt_top/parasitics $(BUILD)/signoff_pt_tile/parasitics $(BUILD)/ownchecks/clock_tree" \
  "scripts/power_kinds.py $(BUILD)/signoff_pt_tile/power/instances.tsv $(BUILD)/signoff_pt_top/power/instances.tsv" \
  "$(MAKE) check-scan-script" \
  "$(MAKE) check-spare-script"

signoff:
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  eval "$$step" || { echo "== failed: $$step"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff steps: $$failed failed"; exit $$failed

include flow/backend.mk
include flow/handoff.mk
