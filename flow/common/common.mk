# Kit, views and stage rules shared by both levels

B := build

# Kit
# The layout reads the flow platform's views of the kit, as sign-off does,
# because the platform's technology LEF names other via rules than the kit's.
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF  := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF  := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_GDS  := $(PLATFORM)/gds/sg13g2_stdcell.gds
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CORNERS   := slow typ fast
CELL_LIB_slow := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ  := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# SRAMs
SRAM_BURST := RM_IHPSG13_1P_512x16_c2_bm_bist
SRAM_HOP   := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_CTX   := RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ  := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
kit_view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2) $(KIT)/sg13g2_sram/$(1)/$(2)))
sram_lef = $(foreach m,$(1),$(call kit_view,lef,$(m).lef))
sram_lib = $(foreach m,$(1),$(call kit_view,lib,$(m)_$(SRAM_CORNER_$(2)).lib))
sram_gds = $(foreach m,$(1),$(call kit_view,gds,$(m).gds))

# GDS streaming from a DEF, with the platform's layer map
LAYOUT_TECH := $(PLATFORM)/sg13g2.lyt
LAYER_MAP   := $(PLATFORM)/sg13g2.map
STREAM      := flow/common/stream.py
stream_run   = klayout -zz -r $(STREAM) -rd def_file=$(1) -rd gds_file=$(2) -rd top=$(3) \
               -rd lyt=$(LAYOUT_TECH) -rd layer_map=$(LAYER_MAP) -rd lefs="$(4)" -rd cells="$(5)"

# Metal and device fill. A partition fills Metal1 to TopMetal1 and its device
# layers itself, in its own cell, and keeps its metal fill 4 um inside its
# outline, where the chip's wires reach in to its pins (up to 2.5 um).
FILL        := flow/common/fill.py
FILL_BLOCK  := flow/common/fill_block.py
FILL_EDGE   := 4.0
fill_block_run = python3 $(FILL_BLOCK) --gds $(1) --top $(2) --edge $(FILL_EDGE) --jobs 8 -o $(3)

# Pads
IO_LEF := $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef
IO_GDS := $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds
IO_LIB_slow := $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
IO_LIB_typ  := $(PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
IO_LIB_fast := $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# Cells that neither synthesis nor repair may choose. Pads, clock gates, the
# clock mux, lockup latches and scan flops come only where the RTL or the
# scan scripts place them.
DONT_USE := sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_mux2_2 \
            sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp \
            sg13g2_decap_* sg13g2_fill_*

# Partition views for the top
MODULATOR_VIEWS    := $(B)/modulator/views
MODULATOR_LEF      := $(MODULATOR_VIEWS)/modulator.lef
MODULATOR_LIB_slow := $(MODULATOR_VIEWS)/modulator_slow.lib
MODULATOR_DEF      := $(B)/modulator/7_place.def

# Levels
modulator_TOP  := modulator
modulator_RTL   = rtl/common/clock_gate.sv rtl/common/sync_2ff_noreset.sv $(sort $(wildcard rtl/modulator/*.sv))
modulator_SRAMS := $(SRAM_BURST)
modulator_LEFS  := $(TECH_LEF) $(CELL_LEF) $(call sram_lef,$(modulator_SRAMS))
modulator_LIBS   = $(CELL_LIB_$(1)) $(call sram_lib,$(modulator_SRAMS),$(1))
modulator_SDC   := constraints/modulator_func.sdc
modulator_SDC_shift := constraints/modulator_shift.sdc
modulator_BLACKBOX :=

harz_tsp_TOP  := harz_tsp
harz_tsp_RTL   = $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv)) rtl/modulator/modulator.sv
harz_tsp_SRAMS := $(SRAM_HOP) $(SRAM_CTX)
harz_tsp_LEFS  := $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(call sram_lef,$(harz_tsp_SRAMS)) $(MODULATOR_LEF)
harz_tsp_LIBS   = $(CELL_LIB_$(1)) $(IO_LIB_$(1)) $(call sram_lib,$(harz_tsp_SRAMS),$(1)) $(MODULATOR_VIEWS)/modulator_$(1).lib
harz_tsp_SDC   := constraints/harz_tsp_func.sdc
harz_tsp_SDC_shift := constraints/harz_tsp_shift.sdc
harz_tsp_BLACKBOX := modulator

# Stage stamps
# A stage runs again when the content of its inputs changes, not their dates:
# the stamp is rewritten only when the hashes it holds differ.
STAMP := flow/common/stamp.sh
STAGE_TCL := flow/common/open.tcl flow/common/save.tcl flow/common/scan_cells.tcl $(PNR_SETUP)

# Layout stage: $(call layout_stage,LEVEL,STAGE,INPUT,SCRIPT,MORE_INPUTS)
# It reads INPUT (the synthesized netlist or the database of the stage
# before), runs SCRIPT and writes STAGE.odb, STAGE.def and STAGE.v.
define layout_stage
$(B)/$(1)/$(2).stamp: $(3) $(4) $(5) $(STAGE_TCL) $(TOOL_VERSIONS) FORCE | $(B)/$(1)/logs $(B)/$(1)/reports
	@$(STAMP) $$@ $(3) $(4) $(5) $(STAGE_TCL) $(TOOL_VERSIONS) $$($(1)_SDC) $$(call $(1)_LIBS,slow) $$($(1)_LEFS)

$(B)/$(1)/$(2).odb: $(B)/$(1)/$(2).stamp
	@echo "== $(1): $(2)"
	LEVEL=$(1) TOP=$$($(1)_TOP) STAGE=$(2) STAGE_IN=$(3) STAGE_OUT=$(B)/$(1)/$(2) \
	LEF_FILES="$$($(1)_LEFS)" LIB_FILES="$$(call $(1)_LIBS,slow)" SDC_FILE=$$($(1)_SDC) \
	REPORTS=$(B)/$(1)/reports RCX_RULES=$(RCX_RULES) \
	$$(call PNR_RUN,$(B)/$(1)/logs/$(2).log) $(4)
endef

$(B)/%/logs:
	mkdir -p $@

$(B)/%/reports:
	mkdir -p $@

.PHONY: FORCE
FORCE:
