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
$(eval $(call layout_stage,harz_tsp,9_place,$(B)/harz_tsp/8_stitch.odb,$(HARZ_TSP_FLOW)/detail_place.tcl,$(HARZ_TSP_SETTINGS) $(HARZ_TSP_FLOW)/spares.tcl flow/common/scan_cells.tcl))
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
	@grep -E "^congestion:|^Total |GRT-9011|GRT-0018" $(B)/harz_tsp/logs/congestion.log | sort -u

# Stages after placement, at the slow and fast corners:
# $(call harz_tsp_late_stage,STAGE,INPUT,SCRIPT,MORE_INPUTS,OUTPUT)
HARZ_TSP_LATE_TCL := $(HARZ_TSP_FLOW)/open_corners.tcl $(HARZ_TSP_SETTINGS) flow/common/save.tcl $(PNR_SETUP)
HARZ_TSP_STAGE_SDC = $(harz_tsp_SDC)

define harz_tsp_late_stage
$(B)/harz_tsp/$(1).stamp: $(2) $(3) $(4) $(HARZ_TSP_LATE_TCL) $(TOOL_VERSIONS) FORCE | $(B)/harz_tsp/logs $(B)/harz_tsp/reports
	@$(STAMP) $$@ $(2) $(3) $(4) $(HARZ_TSP_LATE_TCL) $(TOOL_VERSIONS) $(harz_tsp_SDC) $(harz_tsp_SDC_shift) \
	  $$(call harz_tsp_LIBS,slow) $$(call harz_tsp_LIBS,fast) $$(harz_tsp_LEFS)

$(B)/harz_tsp/$(5).odb: $(B)/harz_tsp/$(1).stamp
	@echo "== harz_tsp: $(1)"
	@LEVEL=harz_tsp TOP=$(harz_tsp_TOP) STAGE=$(1) STAGE_IN=$(2) STAGE_OUT=$(B)/harz_tsp/$(5) \
	SLOW_LIB_FILES="$$(call harz_tsp_LIBS,slow)" FAST_LIB_FILES="$$(call harz_tsp_LIBS,fast)" \
	SDC_FILE=$$(HARZ_TSP_STAGE_SDC) REPORTS=$(B)/harz_tsp/reports RCX_RULES=$(RCX_RULES) \
	$$(call PNR_RUN,$(B)/harz_tsp/logs/$(1).log) $(3) > /dev/null || { tail -30 $(B)/harz_tsp/logs/$(1).log; exit 1; }
	@grep -E "^(clock|timing|route|final):" $(B)/harz_tsp/logs/$(1).log || true
endef

HARZ_TSP_ECO := $(HARZ_TSP_FLOW)/eco.tcl $(HARZ_TSP_FLOW)/clock_balance.tcl
$(eval $(call harz_tsp_late_stage,10_cts,$(harz_tsp_PLACED),$(HARZ_TSP_FLOW)/cts.tcl,flow/common/scan_cells.tcl $(HARZ_TSP_FLOW)/clock_balance.tcl $(HARZ_TSP_FLOW)/diodes.tcl,10_cts))
$(eval $(call harz_tsp_late_stage,11_global_route,$(B)/harz_tsp/10_cts.odb,$(HARZ_TSP_FLOW)/global_route.tcl,,11_global_route))
$(eval $(call harz_tsp_late_stage,12_route,$(B)/harz_tsp/11_global_route.odb,$(HARZ_TSP_FLOW)/route.tcl,,12_route))
$(eval $(call harz_tsp_late_stage,13_repair_func,$(B)/harz_tsp/12_route.odb,$(HARZ_TSP_FLOW)/repair_func.tcl,$(HARZ_TSP_ECO),13_repair_func))
$(eval $(call harz_tsp_late_stage,14_repair_shift,$(B)/harz_tsp/13_repair_func.odb,$(HARZ_TSP_FLOW)/repair_shift.tcl,$(HARZ_TSP_ECO),14_repair_shift))
$(eval $(call harz_tsp_late_stage,15_final,$(B)/harz_tsp/14_repair_shift.odb,$(HARZ_TSP_FLOW)/final.tcl,,final))

# The detailed router runs on 8 threads, and the shift repair reads the shift
# mode's constraints
$(B)/harz_tsp/12_route.odb $(B)/harz_tsp/13_repair_func.odb $(B)/harz_tsp/14_repair_shift.odb: private THREADS := 8
$(B)/harz_tsp/14_repair_shift.odb: private HARZ_TSP_STAGE_SDC = $(harz_tsp_SDC_shift)

# Timing of the routed top, one corner and mode in each session, since the
# divided clock takes the slow latency at the fast corner in a session that
# holds both
define harz_tsp_timing
$(B)/harz_tsp/reports/final_$(1)_$(2).txt: $(B)/harz_tsp/final.odb $(HARZ_TSP_FLOW)/report.tcl constraints/harz_tsp_$(1).sdc
	@echo "== harz_tsp: timing, $(1) mode, $(2) corner"
	@LEVEL=harz_tsp STAGE=timing_$(1)_$(2) STAGE_IN=$(B)/harz_tsp/final.odb MODE=$(1) CORNER=$(2) \
	LIB_FILES="$$(call harz_tsp_LIBS,$(2))" SDC_FILE=constraints/harz_tsp_$(1).sdc REPORT=$$@ \
	REPORTS=$(B)/harz_tsp/reports RCX_RULES=$(RCX_RULES) \
	$$(call PNR_RUN,$(B)/harz_tsp/logs/timing_$(1)_$(2).log) $(HARZ_TSP_FLOW)/report.tcl > /dev/null
	@grep -h "^timing:" $$@
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call harz_tsp_timing,$(mode),$(corner)))))
HARZ_TSP_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(B)/harz_tsp/reports/final_$(mode)_$(corner).txt))

.PHONY: route-harz_tsp timing-harz_tsp
route-harz_tsp: $(B)/harz_tsp/final.odb
timing-harz_tsp: $(HARZ_TSP_TIMING)

# Chip GDS: the routed top with its cells, pads, SRAMs and partitions, a seal
# ring round the die and fill outside the partitions' own layers. The partition's GDS joins once it exists;
# until then the stamp names it as missing and the partitions stay abstracts.
HARZ_TSP_GDS_CELLS = $(CELL_GDS) $(KIT)/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
                     $(call sram_gds,$(harz_tsp_SRAMS))
HARZ_TSP_PARTITION_GDS := $(B)/modulator/final.gds
HARZ_TSP_SEAL_SCRIPT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py

$(B)/harz_tsp/gds.stamp: $(B)/harz_tsp/final.odb $(HARZ_TSP_FLOW)/gds.py $(FILL) FORCE
	@$(STAMP) $@ $(B)/harz_tsp/final.def $(HARZ_TSP_FLOW)/gds.py $(FILL) $(HARZ_TSP_SEAL_SCRIPT) $(LAYOUT_TECH) $(LAYER_MAP) \
	  $(harz_tsp_LEFS) $(HARZ_TSP_GDS_CELLS) $(HARZ_TSP_PARTITION_GDS)

$(B)/harz_tsp/final.gds: $(B)/harz_tsp/gds.stamp
	@echo "== harz_tsp: seal ring"
	@die=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit}' $(B)/harz_tsp/final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	klayout -n sg13g2 -zz -r $(HARZ_TSP_SEAL_SCRIPT) -rd width=$${die% *} -rd height=$${die#* } \
	  -rd output=$(B)/harz_tsp/sealring.gds > $(B)/harz_tsp/logs/sealring.log 2>&1 \
	  || { tail -5 $(B)/harz_tsp/logs/sealring.log; exit 1; }
	@echo "== harz_tsp: GDS"
	@python3 $(HARZ_TSP_FLOW)/gds.py --def $(B)/harz_tsp/final.def --top $(harz_tsp_TOP) --lyt $(LAYOUT_TECH) \
	  --layer-map $(LAYER_MAP) $(addprefix --lef ,$(harz_tsp_LEFS)) $(addprefix --cells ,$(HARZ_TSP_GDS_CELLS)) \
	  --partition $(HARZ_TSP_PARTITION_GDS) --seal $(B)/harz_tsp/sealring.gds --jobs 8 \
	  -o $@ > $(B)/harz_tsp/logs/gds.log 2>&1 || { tail -5 $(B)/harz_tsp/logs/gds.log; exit 1; }
	@grep -E "^(gds|fill):" $(B)/harz_tsp/logs/gds.log


.PHONY: gds-harz_tsp
gds-harz_tsp: $(B)/harz_tsp/final.gds

# TopMetal2 wide-line spacing on the chip GDS
.PHONY: check-tm2
check-tm2: $(B)/harz_tsp/final.gds
	python3 $(HARZ_TSP_FLOW)/check_tm2.py $< --top $(harz_tsp_TOP) --report $(B)/harz_tsp/reports/check_tm2.txt

# Picture of the routed top
$(B)/harz_tsp/harz_tsp_routed.png: $(B)/harz_tsp/final.odb flow/common/picture.tcl
	LEF_FILES="$(harz_tsp_LEFS)" DEF_FILE=$(B)/harz_tsp/final.def PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen $(VIEWER) flow/common/picture.tcl > $(B)/harz_tsp/logs/picture_routed.log 2>&1

.PHONY: picture-harz_tsp
picture-harz_tsp: $(B)/harz_tsp/harz_tsp_routed.png

# Hold buffers that each corner alone needs, on the routed top
define harz_tsp_hold_need
$(B)/harz_tsp/reports/hold_need_$(1)_$(2).csv: $(B)/harz_tsp/final.odb $(HARZ_TSP_FLOW)/hold_need.tcl constraints/harz_tsp_$(1).sdc
	@LEVEL=harz_tsp STAGE=hold_need_$(1)_$(2) STAGE_IN=$(B)/harz_tsp/final.odb MODE=$(1) CORNER=$(2) \
	LIB_FILES="$$(call harz_tsp_LIBS,$(2))" SDC_FILE=constraints/harz_tsp_$(1).sdc REPORT=$$@ \
	REPORTS=$(B)/harz_tsp/reports RCX_RULES=$(RCX_RULES) \
	$$(call PNR_RUN,$(B)/harz_tsp/logs/hold_need_$(1)_$(2).log) $(HARZ_TSP_FLOW)/hold_need.tcl > /dev/null
	@grep -h "^hold need:" $(B)/harz_tsp/logs/hold_need_$(1)_$(2).log
endef
HARZ_TSP_HOLD_NEED := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(B)/harz_tsp/reports/hold_need_$(mode)_$(corner).csv))
$(foreach mode,func shift,$(foreach corner,slow typ fast,$(eval $(call harz_tsp_hold_need,$(mode),$(corner)))))

# A chain needs the most buffers that any mode and corner alone asks of it
.PHONY: hold-need-harz_tsp
hold-need-harz_tsp: $(HARZ_TSP_HOLD_NEED)
	@awk -F, 'FNR > 1 {size[$$1] = $$2; if ($$7 > need[$$1]) need[$$1] = $$7; if ($$5 == "untimed") untimed[$$1] = 1} \
	  END {n = 0; m = 0; u = 0; for (c in size) {m += size[c]; n += need[c]; if (c in untimed) u++} \
	  printf "hold need: %d of %d hold buffers are needed at some corner alone (%d chains untimed in some mode)\n", n, m, u}' $^
