# Harz-TSP top layout rules

HARZ_TSP_FLOW     := flow/harz_tsp
HARZ_TSP_ABSTRACT := $(B)/harz_tsp/abstract/modulator.lef
HARZ_TSP_IO_LEF   := $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef
HARZ_TSP_SETTINGS := $(HARZ_TSP_FLOW)/settings.tcl $(HARZ_TSP_FLOW)/geometry.tcl

# The pad ring is built on the sites of the kit's own pad LEF. The top takes
# the partition's own LEF and timing view once they exist and its abstract
# until then. Both lists are expanded when a recipe runs, and the view's
# appearance changes the floorplan's stamp, which rebuilds the top.
harz_tsp_PARTITION_LEF = $(if $(wildcard $(MODULATOR_LEF)),$(MODULATOR_LEF),$(HARZ_TSP_ABSTRACT))
harz_tsp_LEFS = $(TECH_LEF) $(CELL_LEF) $(HARZ_TSP_IO_LEF) $(call sram_lef,$(harz_tsp_SRAMS)) \
                $(harz_tsp_PARTITION_LEF)
harz_tsp_LIBS = $(CELL_LIB_$(1)) $(IO_LIB_$(1)) $(call sram_lib,$(harz_tsp_SRAMS),$(1)) \
                $(wildcard $(MODULATOR_VIEWS)/modulator_$(1).lib)

# Partition abstract from its RTL ports and planned outline
$(HARZ_TSP_ABSTRACT): rtl/modulator/modulator.sv $(HARZ_TSP_FLOW)/partition_abstract.py $(HARZ_TSP_FLOW)/settings.tcl
	@mkdir -p $(@D)
	python3 $(HARZ_TSP_FLOW)/partition_abstract.py --rtl $< --settings $(HARZ_TSP_FLOW)/settings.tcl -o $@

# Top layout stages
$(eval $(call layout_stage,harz_tsp,2_floorplan,$(B)/harz_tsp/synth.v,$(HARZ_TSP_FLOW)/floorplan.tcl,$(HARZ_TSP_SETTINGS) flow/common/scan_cells.tcl $(HARZ_TSP_ABSTRACT)))
$(eval $(call layout_stage,harz_tsp,3_pads,$(B)/harz_tsp/2_floorplan.odb,$(HARZ_TSP_FLOW)/pads.tcl,$(HARZ_TSP_SETTINGS)))
$(eval $(call layout_stage,harz_tsp,4_macros,$(B)/harz_tsp/3_pads.odb,$(HARZ_TSP_FLOW)/macros.tcl,$(HARZ_TSP_SETTINGS)))
$(eval $(call layout_stage,harz_tsp,5_scan,$(B)/harz_tsp/4_macros.odb,$(HARZ_TSP_FLOW)/scan.tcl,flow/common/scan_swap.tcl flow/common/scan_cells.tcl))
$(eval $(call layout_stage,harz_tsp,6_pdn,$(B)/harz_tsp/5_scan.odb,$(HARZ_TSP_FLOW)/pdn.tcl,$(HARZ_TSP_SETTINGS)))
$(eval $(call layout_stage,harz_tsp,7_global_place,$(B)/harz_tsp/6_pdn.odb,$(HARZ_TSP_FLOW)/global_place.tcl,$(HARZ_TSP_SETTINGS)))
$(eval $(call layout_stage,harz_tsp,8_stitch,$(B)/harz_tsp/7_global_place.odb,$(HARZ_TSP_FLOW)/stitch.tcl,flow/common/scan_stitch.tcl flow/common/scan_cells.tcl))
$(eval $(call layout_stage,harz_tsp,9_place,$(B)/harz_tsp/8_stitch.odb,$(HARZ_TSP_FLOW)/detail_place.tcl,$(HARZ_TSP_SETTINGS)))
harz_tsp_PLACED := $(B)/harz_tsp/9_place.odb

# Floorplan and scan check of both placed levels
.PHONY: check-floorplan
check-floorplan: place-modulator place-harz_tsp
	python3 flow/check_floorplan.py --stage placed \
	  --top-def $(basename $(harz_tsp_PLACED)).def --top-settings $(HARZ_TSP_FLOW)/settings.tcl \
	  --partition-def $(MODULATOR_DEF) --partition-settings flow/modulator/floorplan.tcl \
	  $(addprefix --lef ,$(harz_tsp_LEFS) $(call sram_lef,$(modulator_SRAMS)))

# Global routing estimate of the placed top, with congestion at the pin zones
.PHONY: congestion-harz_tsp
congestion-harz_tsp: $(harz_tsp_PLACED)
	LEVEL=harz_tsp TOP=$(harz_tsp_TOP) STAGE=congestion STAGE_IN=$(harz_tsp_PLACED) \
	LEF_FILES="$(harz_tsp_LEFS)" LIB_FILES="$(call harz_tsp_LIBS,slow)" SDC_FILE=$(harz_tsp_SDC) \
	REPORTS=$(B)/harz_tsp/reports RCX_RULES=$(RCX_RULES) \
	$(call PNR_RUN,$(B)/harz_tsp/logs/congestion.log) $(HARZ_TSP_FLOW)/congestion.tcl
	@grep -E "^congestion:|^Total |GRT-9011" $(B)/harz_tsp/logs/congestion.log | sort -u
