# Hand-off views of both levels, included by the Makefile

HANDOFF ?= $(BUILD)/handoff
MODES := func scan scan_enable

# Sign-off's RC corners scale the capacitance of the nominal extraction and keep its
# resistance, so each corner's SPEF is the final one with its capacitance unit scaled
CAP_SCALE_slow := 1.12
CAP_SCALE_typ := 1
CAP_SCALE_fast := 0.88

.PHONY: handoff handoff-tile handoff-top check-handoff

# Content stamp over final files that are named in the recipe and not as prerequisites,
# so that make never walks the stage chain behind them. It holds the hashes alone, so
# that the top of release 1.1 can reuse the tile's views from another build folder. A missing file stops the hand-off
# here: build it with final-tile or final-top first.
define final_stamp
	@mkdir -p $(@D)
	@for file in $(1); do [ -f $$file ] || { echo "$$file is missing: build the final database first"; exit 1; }; done
	@sha256sum $(1) $(filter-out FORCE,$^) | cut -c1-64 > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
endef

# Run one hand-off session: level, script, log, environment
define handoff_session
	@LEVEL=$(1) OUT=$(HANDOFF)/$(1) $(4) $(OPENROAD) $(2) > $(3) 2>&1 \
	  || { tail -25 $(3); echo "[$(1)] hand-off session failed, log in $(3)"; exit 1; }
endef

# Hand-off of one level: level, the tile's Liberty views and its LEF where the level
# holds tiles
define handoff_level
$(HANDOFF)/$(1)/gds.sum: FORCE
	$$(call final_stamp,$(BUILD)/$(1)/6_final.gds)

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/gds.sum
	@echo "[$(1)] hand-off GDS"
	@cp $(BUILD)/$(1)/6_final.gds $$@

$(HANDOFF)/$(1)/lef.sum: flow/views.tcl flow/settings_$(1).tcl $(SESSION) $(2) FORCE
	$$(call final_stamp,$(BUILD)/$(1)/6_final.odb)

$(HANDOFF)/$(1)/views/$(1).lef: $(HANDOFF)/$(1)/lef.sum
	@echo "[$(1)] hand-off LEF"
	$$(call handoff_session,$(1),flow/views.tcl,$(HANDOFF)/$(1)/views_lef.log,VIEW=lef DATABASE=$(BUILD)/$(1)/6_final.odb)

$(HANDOFF)/$(1)/spef.sum: FORCE
	$$(call final_stamp,$(BUILD)/$(1)/6_final.spef)

$(HANDOFF)/$(1)/spef/$(1)_%.spef: $(HANDOFF)/$(1)/spef.sum
	@echo "[$(1)] hand-off SPEF, $$* corner"
	@mkdir -p $$(@D)
	@grep -q -x '\*C_UNIT 1 PF' $(BUILD)/$(1)/6_final.spef \
	  || { echo "[$(1)] $(BUILD)/$(1)/6_final.spef has no capacitance unit of 1 PF"; exit 1; }
	@sed '0,/^\*C_UNIT 1 PF$$$$/s//*C_UNIT $$(CAP_SCALE_$$*) PF/' $(BUILD)/$(1)/6_final.spef > $$@

$(HANDOFF)/$(1)/lib.sum: $(foreach corner,$(VIEWS),$(HANDOFF)/$(1)/spef/$(1)_$(corner).spef) \
  flow/views.tcl flow/settings_$(1).tcl constraints/$(1)_func.sdc $(SESSION) $(2) FORCE
	$$(call final_stamp,$(BUILD)/$(1)/6_final.odb)

$(HANDOFF)/$(1)/views/$(1)_%.lib: $(HANDOFF)/$(1)/lib.sum
	@echo "[$(1)] hand-off Liberty, $$* corner"
	$$(call handoff_session,$(1),flow/views.tcl,$(HANDOFF)/$(1)/views_$$*.log,\
	  VIEW=$$* DATABASE=$(BUILD)/$(1)/6_final.odb PARASITICS=$(HANDOFF)/$(1)/spef/$(1)_$$*.spef)

$(HANDOFF)/$(1)/netlist.sum: flow/handoff.tcl flow/backend.tcl flow/settings_$(1).tcl $(SESSION) $(2) $(3) FORCE
	$$(call final_stamp,$(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.odb)

$(HANDOFF)/$(1)/netlist.rpt: $(HANDOFF)/$(1)/netlist.sum
	@echo "[$(1)] hand-off netlists"
	@mkdir -p $(HANDOFF)/$(1)/netlist
	@cp $(BUILD)/$(1)/1_synth.v $(HANDOFF)/$(1)/netlist/$(1)_synth.v
	@cp $(BUILD)/$(1)/6_final.v $(HANDOFF)/$(1)/netlist/$(1).v
	$$(call handoff_session,$(1),flow/handoff.tcl,$(HANDOFF)/$(1)/netlist_synth.log,\
	  ITEM=synth_pg NETLIST=$(BUILD)/$(1)/1_synth.v)
	$$(call handoff_session,$(1),flow/handoff.tcl,$(HANDOFF)/$(1)/netlist_final.log,\
	  ITEM=final_pg DATABASE=$(BUILD)/$(1)/6_final.odb)
	@cd $(HANDOFF)/$(1)/netlist && sha256sum $(1)_synth.v $(1)_synth_pg.v $(1).v $(1)_pg.v > ../netlist.rpt

$(HANDOFF)/$(1)/sdc.sum: flow/handoff.tcl flow/backend.tcl flow/settings_$(1).tcl \
  $(foreach mode,$(MODES),constraints/$(1)_$(mode).sdc) $(SESSION) $(2) FORCE
	$$(call final_stamp,$(BUILD)/$(1)/6_final.odb)

$(HANDOFF)/$(1)/sdc/$(1)_%.sdc: $(HANDOFF)/$(1)/sdc.sum
	@echo "[$(1)] hand-off SDC, $$* mode"
	$$(call handoff_session,$(1),flow/handoff.tcl,$(HANDOFF)/$(1)/sdc_$$*.log,\
	  ITEM=$$* DATABASE=$(BUILD)/$(1)/6_final.odb)

HANDOFF_FILES_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/views/$(1).lef \
  $(foreach corner,$(VIEWS),$(HANDOFF)/$(1)/views/$(1)_$(corner).lib $(HANDOFF)/$(1)/spef/$(1)_$(corner).spef) \
  $(HANDOFF)/$(1)/netlist.rpt $(foreach mode,$(MODES),$(HANDOFF)/$(1)/sdc/$(1)_$(mode).sdc)

# Read every view back with the tool that uses it
$(HANDOFF)/$(1)/checks.sum: $$(HANDOFF_FILES_$(1)) $(2) scripts/handoff_lef.tcl scripts/handoff_gds.py \
  scripts/handoff_timing.tcl flow/kit.tcl flow/settings_$(1).tcl FORCE
	$$(call final_stamp,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def)

$(HANDOFF)/$(1)/checks.rpt: $(HANDOFF)/$(1)/checks.sum
	@echo "[$(1)] reading the hand-off views back"
	@mkdir -p $(HANDOFF)/$(1)/checks
	@failed=0; \
	  scripts/handoff_lef.tcl $(1) $(HANDOFF)/$(1)/views/$(1).lef $(BUILD)/$(1)/6_final.odb \
	    | tee $(HANDOFF)/$(1)/checks/lef.log || failed=1; \
	  $(KLAYOUT) -r scripts/handoff_gds.py -rd level=$(1) -rd gds=$(HANDOFF)/$(1)/$(1).gds \
	    -rd def_file=$(BUILD)/$(1)/6_final.def | tee $(HANDOFF)/$(1)/checks/gds.log || failed=1; \
	  scripts/handoff_timing.tcl $(1) $(HANDOFF)/$(1) || failed=1; \
	  exit $$$$failed
	@cd $(HANDOFF)/$(1) && { grep -h "^handoff_" checks/lef.log checks/gds.log checks/timing_*.log; \
	  cat checks/timing_slow.rpt checks/timing_typ.rpt checks/timing_fast.rpt; } > checks.rpt
endef

$(eval $(call handoff_level,pt_tile,,))
$(eval $(call handoff_level,pt_top,$(foreach corner,$(VIEWS),$(HANDOFF)/pt_tile/views/pt_tile_$(corner).lib),$(HANDOFF)/pt_tile/views/pt_tile.lef))

handoff-tile: $(HANDOFF)/pt_tile/checks.rpt
handoff-top: $(HANDOFF)/pt_top/checks.rpt

handoff: handoff-tile handoff-top
	@cd $(HANDOFF) && find pt_tile pt_top -type f \( -name '*.gds' -o -name '*.lef' -o -name '*.lib' -o -name '*.v' \
	  -o -name '*.spef' -o -name '*.sdc' -o -name '*.insertion' \) -not -path '*/checks/*' | sort
	@echo "handoff: both levels built and read back"

# Show that each read-back check fails on a bad copy of one of the tile's views. The
# timing cases link the good netlist, parasitics and constraints beside the bad view.
HANDOFF_CASES := $(HANDOFF)/bad_cases
check-handoff: $(HANDOFF)/pt_tile/checks.rpt
	@rm -rf $(HANDOFF_CASES)
	@mkdir -p $(HANDOFF_CASES)
	@echo "handoff_lef.tcl must fail on a LEF without the pin evt_close"
	@awk '/^  PIN evt_close$$/ {skip = 1} !skip {print} /^  END evt_close$$/ {skip = 0}' \
	  $(HANDOFF)/pt_tile/views/pt_tile.lef > $(HANDOFF_CASES)/pt_tile.lef
	@if scripts/handoff_lef.tcl pt_tile $(HANDOFF_CASES)/pt_tile.lef $(TILE)/6_final.odb; then echo "not caught"; exit 1; fi
	@echo "handoff_gds.py must fail on a GDS cut short"
	@head -c 1000000 $(HANDOFF)/pt_tile/pt_tile.gds > $(HANDOFF_CASES)/pt_tile.gds
	@if $(KLAYOUT) -r scripts/handoff_gds.py -rd level=pt_tile -rd gds=$(HANDOFF_CASES)/pt_tile.gds \
	  -rd def_file=$(TILE)/6_final.def; then echo "not caught"; exit 1; fi
	@for case in truncated corner latency; do \
	  mkdir -p $(HANDOFF_CASES)/$$case/views; \
	  for folder in netlist spef sdc; do ln -s $(abspath $(HANDOFF)/pt_tile/$$folder) $(HANDOFF_CASES)/$$case/$$folder; done; \
	done
	@echo "handoff_timing.tcl must fail on a slow Liberty view cut short"
	@head -c 30000 $(HANDOFF)/pt_tile/views/pt_tile_slow.lib > $(HANDOFF_CASES)/truncated/views/pt_tile_slow.lib
	@if HANDOFF_CORNERS=slow HANDOFF_MODES= scripts/handoff_timing.tcl pt_tile $(HANDOFF_CASES)/truncated; then \
	  echo "not caught"; exit 1; fi
	@echo "handoff_timing.tcl must fail on the slow view relabelled as the typical one"
	@sed -e 's/^library (pt_tile_slow)/library (pt_tile_typ)/' -e 's/nom_temperature *: 125.0/nom_temperature : 25.0/' \
	  -e 's/nom_voltage *: 1.08/nom_voltage : 1.20/' $(HANDOFF)/pt_tile/views/pt_tile_slow.lib > $(HANDOFF_CASES)/corner/views/pt_tile_typ.lib
	@if HANDOFF_CORNERS=typ HANDOFF_MODES= scripts/handoff_timing.tcl pt_tile $(HANDOFF_CASES)/corner; then \
	  echo "not caught"; exit 1; fi
	@echo "handoff_timing.tcl must fail on a slow view whose largest rise clock latency is the tile pin's alone"
	@awk '/timing_type : max_clock_tree_path;/ {max = 1} max && /cell_rise\(scalar\)/ {rise = 1} \
	  rise && /values\("/ {sub(/values\("[-0-9.eE]+"\)/, "values(\"0.5\")"); rise = 0; max = 0; n++} {print} \
	  END {if (n != 1) exit 1}' $(HANDOFF)/pt_tile/views/pt_tile_slow.lib > $(HANDOFF_CASES)/latency/views/pt_tile_slow.lib
	@if HANDOFF_CORNERS=slow HANDOFF_MODES= scripts/handoff_timing.tcl pt_tile $(HANDOFF_CASES)/latency; then \
	  echo "not caught"; exit 1; fi
	@echo "Every read-back check caught its bad case"
