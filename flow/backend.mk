# Back end of both levels, included by the Makefile

KLAYOUT := klayout -b
BACKEND := flow/backend.tcl
TILE_STAGE_INPUTS := flow/settings_pt_tile.tcl constraints/pt_tile_func.sdc $(SESSION)

.PHONY: stitch-tile cts-tile route-tile final-tile gds-tile views-tile signoff-tile

# Scan chains, stitched on the placed tile
$(TILE)/7_stitch.sum: $(TILE)/6_place.odb flow/stitch.tcl $(TILE_STAGE_INPUTS) FORCE
	$(stamp)

$(TILE)/7_stitch.odb: $(TILE)/7_stitch.sum
	$(call openroad_stage,pt_tile,flow/stitch.tcl,6_place)

# Clock tree and timing repair
$(TILE)/8_cts.sum: $(TILE)/7_stitch.odb flow/cts.tcl flow/clock_sizing.tcl $(BACKEND) $(TILE_STAGE_INPUTS) FORCE
	$(stamp)

$(TILE)/8_cts.odb: $(TILE)/8_cts.sum
	$(call openroad_stage,pt_tile,flow/cts.tcl,7_stitch)

# Global and detailed routing, with its picture
$(TILE)/9_route.sum: $(TILE)/8_cts.odb flow/route.tcl $(BACKEND) $(TILE_STAGE_INPUTS) FORCE
	$(stamp)

$(TILE)/9_route.odb: $(TILE)/9_route.sum
	$(call openroad_stage,pt_tile,flow/route.tcl,8_cts)

# Fill, then the database, DEF, netlist and SPEF that sign-off and the top read
$(TILE)/6_final.sum: $(TILE)/9_route.odb flow/final.tcl $(BACKEND) $(TILE_STAGE_INPUTS) FORCE
	$(stamp)

$(TILE)/6_final.odb: $(TILE)/6_final.sum
	$(call openroad_stage,pt_tile,flow/final.tcl,9_route)

# GDS, merged from the kit's cells
$(TILE)/6_unfilled.sum: $(TILE)/6_final.odb flow/gds.py FORCE
	$(stamp)

$(TILE)/6_unfilled.gds: $(TILE)/6_unfilled.sum
	@echo "[pt_tile] GDS"
	@$(KLAYOUT) -r flow/gds.py -rd def_file=$(TILE)/6_final.def -rd gds_file=$@ > $(TILE)/6_unfilled.log 2>&1 \
	  || { tail -25 $(TILE)/6_unfilled.log; echo "[pt_tile] GDS failed, log in $(TILE)/6_unfilled.log"; exit 1; }
	@tail -1 $(TILE)/6_unfilled.log

# Fill of the GDS alone by the kit's filler.py, in the level's own top cell. The
# tile's TopMetal fill keeps off the top's straps over all four instances, which it
# reads from the top's grid stage.
FILL_INPUTS := flow/fill.sh flow/fill.py $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py \
  $(sort $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/macros/sg13g2_filler_*.lym))

# Run the fill of one level: level, macros left out of the fill, grid database of the
# level above, abstract that the level above routes around, filler options
define fill_level
	@echo "[$(1)] fill"
	@flow/fill.sh $(BUILD)/$(1)/6_unfilled.gds $@ $(BUILD)/$(1)/fill "$(2)" "$(3)" "$(4)" $(5) > $(BUILD)/$(1)/6_fill.log 2>&1 \
	  || { tail -25 $(BUILD)/$(1)/6_fill.log; echo "[$(1)] fill failed, log in $(BUILD)/$(1)/6_fill.log"; exit 1; }
	@grep -e '^fill: filler.py took' -e '^Wrote' $(BUILD)/$(1)/6_fill.log | tail -2
endef

$(TILE)/6_fill.sum: $(TILE)/6_unfilled.gds $(TOP)/5_grid.odb $(TILE)/10_views.rpt $(FILL_INPUTS) FORCE
	$(stamp)

$(TILE)/6_final.gds: $(TILE)/6_fill.sum
	$(call fill_level,pt_tile,,$(TOP)/5_grid.odb,$(TILE)/views/pt_tile.lef)

# LEF and Liberty of the routed tile for the top, each view in a session of its own.
# The views land where the early abstract puts them, so the top reads the routed tile
# once this has run.
$(TILE)/10_views.sum: $(TILE)/6_final.odb flow/views.tcl $(TILE_STAGE_INPUTS) FORCE
	$(stamp)

$(TILE)/10_views.rpt: $(TILE)/10_views.sum
	@for view in lef $(VIEWS); do \
	  echo "[pt_tile] view $$view"; \
	  LEVEL=pt_tile OUT=$(TILE) VIEW=$$view $(OPENROAD) flow/views.tcl > $(TILE)/10_views_$$view.log 2>&1 \
	    || { tail -25 $(TILE)/10_views_$$view.log; echo "[pt_tile] view $$view failed"; exit 1; }; \
	done
	@cd $(TILE)/views && sha256sum pt_tile.lef $(foreach view,$(VIEWS),pt_tile_$(view).lib pt_tile_$(view).insertion) > ../10_views.rpt
	@cat $@

stitch-tile: $(TILE)/7_stitch.odb
cts-tile: $(TILE)/8_cts.odb
route-tile: $(TILE)/9_route.odb
gds-tile: $(TILE)/6_final.gds
views-tile: $(TILE)/10_views.rpt
final-tile: $(TILE)/6_final.gds $(TILE)/10_views.rpt

# Sign-off of the tile, as the project runs it
signoff-tile: final-tile
	signoff run signoff/pt_tile.toml --record --out $(BUILD)/signoff_pt_tile

# Top back end, on the routed tile's views
TOP_STAGE_INPUTS := flow/settings_pt_top.tcl constraints/pt_top_func.sdc $(TILE_VIEWS) $(SESSION)
TOP_GDS_INPUTS := $(TILE)/6_final.gds $(sort $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_*P_256x32_c2_bm_bist.gds))

.PHONY: stitch-top cts-top route-top eco-top final-top gds-top signoff-top

# Port registers held at their pins through placement
$(TOP)/6_place.sum: flow/pin_registers.tcl flow/floorplan_pt_top.tcl

# Scan chains through the tiles' own chains
$(TOP)/7_stitch.sum: $(TOP)/6_place.odb flow/stitch.tcl $(TOP_STAGE_INPUTS) FORCE
	$(stamp)

$(TOP)/7_stitch.odb: $(TOP)/7_stitch.sum
	$(call openroad_stage,pt_top,flow/stitch.tcl,6_place)

# Clock trees balanced against the tiles' own insertion delay, and timing repair
$(TOP)/8_cts.sum: $(TOP)/7_stitch.odb flow/cts_pt_top.tcl flow/clock_sizing.tcl flow/clock_bands.tcl $(BACKEND) $(TOP_STAGE_INPUTS) FORCE
	$(stamp)

$(TOP)/8_cts.odb: $(TOP)/8_cts.sum
	$(call openroad_stage,pt_top,flow/cts_pt_top.tcl,7_stitch)

# Global and detailed routing
$(TOP)/9_route.sum: $(TOP)/8_cts.odb flow/route_pt_top.tcl flow/clock_sizing.tcl flow/clock_bands.tcl $(BACKEND) $(TOP_STAGE_INPUTS) FORCE
	$(stamp)

$(TOP)/9_route.odb: $(TOP)/9_route.sum
	$(call openroad_stage,pt_top,flow/route_pt_top.tcl,8_cts)

# Repair on the extracted routes, and routing of the nets that it touches
# The SPEF carries its date, so the repair stage hashes the extraction's inputs, not the SPEF
$(TOP)/9_extract.sum: $(TOP)/9_route.odb flow/extract_pt_top.tcl $(SESSION) FORCE
	$(stamp)

$(TOP)/9_route.spef: $(TOP)/9_extract.sum
	@echo "[pt_top] extraction of 9_route"
	@LEVEL=pt_top OUT=$(@D) INPUT=9_route $(OPENROAD) flow/extract_pt_top.tcl > $(TOP)/9_route_extract.log 2>&1 \
	  || { tail -25 $(TOP)/9_route_extract.log; echo "[pt_top] extraction failed"; exit 1; }

$(TOP)/9_eco.sum: $(TOP)/9_route.odb $(TOP)/9_extract.sum flow/eco_pt_top.tcl $(BACKEND) $(TOP_STAGE_INPUTS) FORCE
	$(stamp)

$(TOP)/9_eco.odb: $(TOP)/9_eco.sum $(TOP)/9_route.spef
	$(call openroad_stage,pt_top,flow/eco_pt_top.tcl,9_route)

# A second round of repair on the first round's extracted routes
$(TOP)/9_eco2.sum: $(TOP)/9_eco.odb flow/eco_pt_top.tcl $(BACKEND) $(TOP_STAGE_INPUTS) FORCE
	$(stamp)

$(TOP)/9_eco2.odb: $(TOP)/9_eco2.sum
	$(call openroad_stage,pt_top,flow/eco_pt_top.tcl,9_eco)

# Fill, then the database, DEF, netlist and SPEF
$(TOP)/6_final.sum: $(TOP)/9_eco2.odb flow/final.tcl $(BACKEND) $(TOP_STAGE_INPUTS) FORCE
	$(stamp)

$(TOP)/6_final.odb: $(TOP)/6_final.sum
	$(call openroad_stage,pt_top,flow/final.tcl,9_eco2)

# GDS, merged from the kit's cells, the SRAMs and the routed and filled tile
$(TOP)/6_unfilled.sum: $(TOP)/6_final.odb flow/gds_pt_top.py $(TOP_GDS_INPUTS) FORCE
	$(stamp)

$(TOP)/6_unfilled.gds: $(TOP)/6_unfilled.sum
	@echo "[pt_top] GDS"
	@$(KLAYOUT) -r flow/gds_pt_top.py -rd def_file=$(TOP)/6_final.def -rd gds_file=$@ \
	  -rd macro_lefs="$(foreach sram,2P 1P,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(sram)_256x32_c2_bm_bist.lef) $(abspath $(TILE)/views/pt_tile.lef)" \
	  -rd macro_gds="$(TOP_GDS_INPUTS)" > $(TOP)/6_unfilled.log 2>&1 \
	  || { tail -25 $(TOP)/6_unfilled.log; echo "[pt_top] GDS failed, log in $(TOP)/6_unfilled.log"; exit 1; }
	@tail -1 $(TOP)/6_unfilled.log

# Fill of the top cell. A tile or SRAM takes the top's fill only on the layers that it
# leaves empty: TopMetal1 over a tile, Metal5 and up over an SRAM.
TOP_MACROS := pt_tile $(foreach sram,2P 1P,RM_IHPSG13_$(sram)_256x32_c2_bm_bist)

$(TOP)/6_fill.sum: $(TOP)/6_unfilled.gds $(FILL_INPUTS) FORCE
	$(stamp)

$(TOP)/6_final.gds: $(TOP)/6_fill.sum
	$(call fill_level,pt_top,$(TOP_MACROS))

stitch-top: $(TOP)/7_stitch.odb
cts-top: $(TOP)/8_cts.odb
route-top: $(TOP)/9_route.odb
eco-top: $(TOP)/9_eco2.odb
gds-top: $(TOP)/6_final.gds
final-top: $(TOP)/6_final.gds

# Sign-off of the top, once the tile's own run has passed
signoff-top: final-top
	signoff run signoff/pt_top.toml --record --out $(BUILD)/signoff_pt_top
