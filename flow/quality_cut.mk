# Release 1.1: the segment quality cut, as a functional ECO on the routed top of
# release 1.0. Included by the Makefile.

QC := $(BUILD)/quality_cut
QC_SOURCE := $(QC)/src
QC_TOP := $(QC)/pt_top
QC_PATCH := eco/quality_cut.patch
QC_COPIED := rtl tb model tests/gen_top_cases.py tests/cases
RTL_quality_cut = $(call design_files,designs/pt_top_quality_cut.json)
QC_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: quality-cut-source synth-quality-cut eco-quality-cut final-quality-cut signoff-quality-cut

# Patched copy of the sources, with the top's cases generated again from the patched model.
# The marker holds the hashes of the patched files, so that synthesis follows their content.
$(QC)/source.sum: $(QC_PATCH) $(shell find $(QC_COPIED) -type f -not -name '*.pyc') FORCE
	$(stamp)

$(QC_SOURCE)/applied: $(QC)/source.sum
	@echo "[quality_cut] applying $(QC_PATCH) to a copy of the sources"
	@rm -rf $(QC_SOURCE) && mkdir -p $(QC_SOURCE)/tests
	@cp -r rtl tb model $(QC_SOURCE)/
	@cp -r tests/gen_top_cases.py tests/cases $(QC_SOURCE)/tests/
	@patch -s -p1 -d $(QC_SOURCE) < $(QC_PATCH)
	@echo "[quality_cut] generating the top's cases from the patched model"
	@python3 $(QC_SOURCE)/tests/gen_top_cases.py > $(QC)/cases.log 2>&1 \
	  || { tail -20 $(QC)/cases.log; exit 1; }
	@for file in tests/cases/top_*.hex; do \
	  cmp -s $$file $(QC_SOURCE)/$$file || { echo "[quality_cut] $$file differs from the released case"; exit 1; }; \
	done
	@cd $(QC_SOURCE) && find rtl tb model tests -type f -not -name '*.pyc' | sort | xargs sha256sum > applied

quality-cut-source: $(QC_SOURCE)/applied

# The patched RTL through the released synthesis script. The tile's views are the
# routed tile's, as for the released top.
$(QC_TOP)/1_synth.sum: $(QC_SOURCE)/applied designs/pt_top_quality_cut.json flow/synth.tcl flow/kit.tcl \
  flow/settings_pt_top.tcl $(TILE_VIEWS) FORCE
	@mkdir -p $(QC)
	@ln -sfn ../pt_tile $(QC)/pt_tile
	$(stamp)

$(QC_TOP)/1_synth.v: $(QC_TOP)/1_synth.sum
	@echo "[quality_cut] synthesis of the patched top"
	@LEVEL=pt_top OUT=$(@D) RTL="$(RTL_quality_cut)" $(YOSYS) -l $(QC_TOP)/1_synth.log -c flow/synth.tcl > /dev/null \
	  || { tail -25 $(QC_TOP)/1_synth.log; exit 1; }
	@cat $(QC_TOP)/1_synth.rpt

synth-quality-cut: $(QC_TOP)/1_synth.v

# Functional patch of the routed top: the changed end points' cones, proved against
# the released netlist
$(QC_TOP)/eco_patch.sum: $(QC_TOP)/1_synth.v $(TOP)/6_final.odb flow/eco_quality_cut.py FORCE
	$(stamp)

$(QC_TOP)/eco_patch.tcl: $(QC_TOP)/eco_patch.sum
	@echo "[quality_cut] patch of the routed top"
	@python3 flow/eco_quality_cut.py --released $(TOP)/6_final.v --released-def $(TOP)/6_final.def \
	  --patched $(QC_TOP)/1_synth.v \
	  --lib $(QC_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  $(foreach sram,1P 2P,--lib $(QC_KIT)/sg13g2_sram/lib/RM_IHPSG13_$(sram)_256x32_c2_bm_bist_typ_1p20V_25C.lib) \
	  --lib $(TILE)/views/pt_tile_typ.lib \
	  --work $(QC_TOP)/eco_patch --patch $@ --report $(QC_TOP)/eco_patch.rpt > $(QC_TOP)/eco_patch.log 2>&1 \
	  || { tail -25 $(QC_TOP)/eco_patch.log; exit 1; }
	@grep -v '^    ' $(QC_TOP)/eco_patch.rpt | grep -v '^  [^s]' | head -40

# The patch on the released database: edit, scan, clock, repair, route
$(QC_TOP)/10_quality_cut.sum: $(QC_TOP)/eco_patch.tcl $(TOP)/6_final.odb flow/eco_quality_cut.tcl $(BACKEND) \
  $(TOP_STAGE_INPUTS) FORCE
	$(stamp)

$(QC_TOP)/10_quality_cut.odb: $(QC_TOP)/10_quality_cut.sum
	@echo "[quality_cut] 10_quality_cut from $(TOP)/6_final"
	@LEVEL=pt_top OUT=$(@D) START=$(TOP)/6_final $(OPENROAD) flow/eco_quality_cut.tcl > $(QC_TOP)/10_quality_cut.log 2>&1 \
	  || { tail -25 $(QC_TOP)/10_quality_cut.log; echo "[quality_cut] failed, log in $(QC_TOP)/10_quality_cut.log"; exit 1; }
	@cat $(QC_TOP)/10_quality_cut.rpt

# Repair on the extracted routes, limited to the added cells and their nets
$(QC_TOP)/11_quality_cut_repair.sum: $(QC_TOP)/10_quality_cut.odb flow/eco_quality_cut_repair.tcl $(BACKEND) \
  $(TOP_STAGE_INPUTS) FORCE
	$(stamp)

$(QC_TOP)/11_quality_cut_repair.odb: $(QC_TOP)/11_quality_cut_repair.sum
	@echo "[quality_cut] 11_quality_cut_repair from 10_quality_cut"
	@LEVEL=pt_top OUT=$(@D) INPUT=10_quality_cut START=$(TOP)/6_final $(OPENROAD) flow/eco_quality_cut_repair.tcl \
	  > $(QC_TOP)/11_quality_cut_repair.log 2>&1 \
	  || { tail -25 $(QC_TOP)/11_quality_cut_repair.log; echo "[quality_cut] repair failed"; exit 1; }
	@cat $(QC_TOP)/11_quality_cut_repair.rpt

eco-quality-cut: $(QC_TOP)/11_quality_cut_repair.odb

# Fill, then the database, DEF, netlist and SPEF, as for the released top
$(QC_TOP)/6_final.sum: $(QC_TOP)/11_quality_cut_repair.odb flow/final.tcl $(BACKEND) $(TOP_STAGE_INPUTS) FORCE
	$(stamp)

$(QC_TOP)/6_final.odb: $(QC_TOP)/6_final.sum
	$(call openroad_stage,pt_top,flow/final.tcl,11_quality_cut_repair)

$(QC_TOP)/6_final_gds.sum: $(QC_TOP)/6_final.odb flow/gds_pt_top.py $(TOP_GDS_INPUTS) FORCE
	$(stamp)

$(QC_TOP)/6_final.gds: $(QC_TOP)/6_final_gds.sum
	@echo "[quality_cut] GDS"
	@$(KLAYOUT) -r flow/gds_pt_top.py -rd def_file=$(QC_TOP)/6_final.def -rd gds_file=$@ \
	  -rd macro_lefs="$(foreach sram,2P 1P,$(QC_KIT)/sg13g2_sram/lef/RM_IHPSG13_$(sram)_256x32_c2_bm_bist.lef) $(abspath $(TILE)/views/pt_tile.lef)" \
	  -rd macro_gds="$(TOP_GDS_INPUTS)" > $(QC_TOP)/6_final_gds.log 2>&1 \
	  || { tail -25 $(QC_TOP)/6_final_gds.log; echo "[quality_cut] GDS failed, log in $(QC_TOP)/6_final_gds.log"; exit 1; }
	@tail -1 $(QC_TOP)/6_final_gds.log

final-quality-cut: $(QC_TOP)/6_final.gds $(QC_TOP)/6_final.png

signoff-quality-cut: final-quality-cut
	signoff run signoff/pt_top_quality_cut.toml --record --out $(BUILD)/signoff_pt_top_quality_cut

# Picture of the ECO top with the added cells highlighted
$(QC_TOP)/6_final.png: $(QC_TOP)/6_final.odb flow/picture_quality_cut.tcl
	@echo "[quality_cut] picture"
	@LEVEL=pt_top OUT=$(QC_TOP) DATABASE=$(QC_TOP)/6_final.odb START=$(TOP)/6_final.odb PICTURE=$@ \
	  $(OPENROAD) flow/picture_quality_cut.tcl > $(QC_TOP)/6_final_png.log 2>&1 \
	  || { tail -25 $(QC_TOP)/6_final_png.log; exit 1; }

