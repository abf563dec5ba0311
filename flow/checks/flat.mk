# Flat timing across both levels

# Flat timing of both levels in each mode and corner, one session each.
# FLAT_STAGE=placed times the placed netlists without parasitics, before
# the routed layouts and their sign-off runs exist.
FLAT_STAGE ?= final
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SPEF_slow := slow_1p08V_125C
FLAT_SPEF_fast := fast_1p32V_m40C
FLAT_LEFS = $(filter-out $(MODULATOR_LEF) $(HARZ_TSP_ABSTRACT),$(harz_tsp_LEFS)) $(call sram_lef,$(modulator_SRAMS))
FLAT_LIBS = $(CELL_LIB_$(1)) $(IO_LIB_$(1)) $(call sram_lib,$(harz_tsp_SRAMS) $(modulator_SRAMS),$(1))
flat_netlist = $(if $(filter placed,$(FLAT_STAGE)),$(B)/$(1)/$(2).v,$(firstword $(wildcard $(SIGNOFF_OUT)/$(1)/layout/final.v) $(B)/$(1)/final.v))
FLAT_TOP_NETLIST ?= $(call flat_netlist,harz_tsp,9_place)
FLAT_PARTITION_NETLIST ?= $(call flat_netlist,modulator,7_place)
FLAT_TOP_DEF ?= $(firstword $(wildcard $(SIGNOFF_OUT)/harz_tsp/layout/final.def) $(B)/harz_tsp/final.def)
FLAT_PAD_SPEF = $(CHECKS)/flat/pad_nets.spef

# Annotate the port nets that abut their pads, which have no wire to extract,
# once the layout shows that they abut
flat_pads = log=$(CHECKS)/flat/pad_nets.log; rm -f $(FLAT_PAD_SPEF); \
	LEF_FILES="$(FLAT_LEFS) $(MODULATOR_LEF)" TOP_DEF=$(FLAT_TOP_DEF) PAD_SPEF=$(FLAT_PAD_SPEF) \
	$(call PNR_RUN,$$log) flow/checks/pad_nets.tcl > /dev/null; status=$$?; \
	grep -E "^pad nets" $$log; test $$status -eq 0

flat_run = log=$(CHECKS)/flat/flat_$(FLAT_STAGE)_$(1)_$(2).log; \
	FLAT_STAGE=$(FLAT_STAGE) FLAT_MODE=$(1) FLAT_CORNER=$(2) REPORT_DIR=$(CHECKS)/flat \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	TOP_SPEF=$(SIGNOFF_OUT)/harz_tsp/parasitics/$(FLAT_SPEF_$(2)).spef PAD_SPEF=$(FLAT_PAD_SPEF) \
	PARTITION_SPEF=$(SIGNOFF_OUT)/modulator/parasitics/$(FLAT_SPEF_$(2)).spef \
	LEF_FILES="$(FLAT_LEFS)" LIB_FILES="$(call FLAT_LIBS,$(2))" \
	SDC_FILE=$(if $(filter shift,$(1)),$(harz_tsp_SDC_shift),$(harz_tsp_SDC)) \
	$(call PNR_RUN,$$log) flow/checks/flat_timing.tcl > /dev/null; status=$$?; \
	grep -E "^(flat|PASS|FAIL)" $$log; test $$status -eq 0

check-flat:
	@echo "== check: flat timing of both levels, $(FLAT_STAGE) netlists"
	@mkdir -p $(CHECKS)/flat
	@failed=""; \
	$(if $(filter final,$(FLAT_STAGE)),{ $(flat_pads); } || failed=" pad_nets";) \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),{ $(call flat_run,$(mode),$(corner)); } || failed="$$failed $(mode)_$(corner)"; )) \
	if [ -n "$$failed" ]; then echo "check-flat: FAIL in$$failed"; exit 1; fi; echo "check-flat: PASS"
