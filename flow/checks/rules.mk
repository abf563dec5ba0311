# Project checks beyond sign-off

CHECKS := $(B)/checks
SIGNOFF_OUT := $(B)/signoff

# Kit models for simulation; the SRAMs run on their behavioural models
CHECK_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
                $(foreach sram,$(SRAM_BURST) $(SRAM_HOP) $(SRAM_CTX),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Latest netlist of each level: the routed one once it exists
latest_netlist = $(firstword $(wildcard $(B)/$(1)/final.v) $(B)/$(1)/$(2).v)
CHECK_TOP_NETLIST ?= $(call latest_netlist,harz_tsp,9_place)
CHECK_PARTITION_NETLIST ?= $(call latest_netlist,modulator,7_place)
CHECK_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/modulator/*.sv rtl/top/*.sv))

# The simulator's command for a bench and a file list comes from tools.mk
sim_ready = test -n '$(value SIM_CHECK)' || { echo "FAIL $(1): tools/tools.mk defines no SIM_CHECK"; exit 1; }

.PHONY: checks check-scan check-xprop check-flat check-em check-em-case

# Scan shift through every chain of the chip, the partitions linked in
check-scan:
	@echo "== check: scan shift"
	@$(call sim_ready,check-scan)
	@python3 flow/checks/scan_shift.py --top-netlist $(CHECK_TOP_NETLIST) --partition-netlist $(CHECK_PARTITION_NETLIST) \
	  --top-report $(B)/harz_tsp/reports/scan_chains.txt --partition-report $(B)/modulator/reports/scan_chains.txt \
	  --models $(CHECK_MODELS) --bench flow/checks/scan_shift_tb.sv --work $(CHECKS)/scan \
	  --sim "$(call SIM_CHECK,scan_shift_tb,$(CHECKS)/scan/files.f)"

# Four-state run of the chip RTL and of the latest netlists
xprop_run = python3 flow/checks/xprop.py --level $(1) --design $(2) --models $(CHECK_MODELS) \
	--bench flow/checks/xprop_tb.sv --work $(CHECKS)/xprop_$(1) --sim "$(call SIM_CHECK,xprop_tb,$(CHECKS)/xprop_$(1)/files.f)"

check-xprop:
	@echo "== check: four-state outputs"
	@$(call sim_ready,check-xprop)
	@failed=""; \
	$(call xprop_run,rtl,$(CHECK_RTL)) || failed="$$failed rtl"; \
	$(call xprop_run,netlist,$(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)) || failed="$$failed netlist"; \
	if [ -n "$$failed" ]; then echo "check-xprop: FAIL in$$failed"; exit 1; fi; echo "check-xprop: PASS"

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

flat_run = log=$(CHECKS)/flat/flat_$(FLAT_STAGE)_$(1)_$(2).log; \
	FLAT_STAGE=$(FLAT_STAGE) FLAT_MODE=$(1) FLAT_CORNER=$(2) REPORT_DIR=$(CHECKS)/flat \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	TOP_SPEF=$(SIGNOFF_OUT)/harz_tsp/parasitics/$(FLAT_SPEF_$(2)).spef \
	PARTITION_SPEF=$(SIGNOFF_OUT)/modulator/parasitics/$(FLAT_SPEF_$(2)).spef \
	LEF_FILES="$(FLAT_LEFS)" LIB_FILES="$(call FLAT_LIBS,$(2))" \
	SDC_FILE=$(if $(filter shift,$(1)),$(harz_tsp_SDC_shift),$(harz_tsp_SDC)) \
	$(call PNR_RUN,$$log) flow/checks/flat_timing.tcl > /dev/null; status=$$?; \
	grep -E "^(flat|PASS|FAIL)" $$log; test $$status -eq 0

check-flat:
	@echo "== check: flat timing of both levels, $(FLAT_STAGE) netlists"
	@mkdir -p $(CHECKS)/flat
	@failed=""; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),{ $(call flat_run,$(mode),$(corner)); } || failed="$$failed $(mode)_$(corner)"; )) \
	if [ -n "$$failed" ]; then echo "check-flat: FAIL in$$failed"; exit 1; fi; echo "check-flat: PASS"

# DC current density of the supply grids in the sign-off runs
check-em:
	@echo "== check: current density"
	@python3 flow/checks/em_check.py --run modulator=$(SIGNOFF_OUT)/modulator --run harz_tsp=$(SIGNOFF_OUT)/harz_tsp \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(HARZ_TSP_IO_LEF) $(call sram_lef,$(harz_tsp_SRAMS) $(modulator_SRAMS)) $(MODULATOR_LEF))

# The current density reader on its own small case, which must give the
# verdicts that the case lists
check-em-case:
	@mkdir -p $(CHECKS)
	@python3 flow/checks/em_check.py --run case=tests/cases/em_check --lef $(TECH_LEF) --lef $(CELL_LEF) > $(CHECKS)/em_case.log 2>&1; \
	grep -oE "^(PASS|FAIL) em_case_[A-Za-z0-9_]+" $(CHECKS)/em_case.log > $(CHECKS)/em_case.verdicts; \
	if grep -v "^#" tests/cases/em_check/expected.txt | diff $(CHECKS)/em_case.verdicts -; then \
	  echo "check-em-case: PASS, verdicts as tests/cases/em_check/expected.txt lists"; \
	else cat $(CHECKS)/em_case.log; echo "check-em-case: FAIL"; exit 1; fi

# All of them, failing at the end if any failed
checks:
	@failed=""; \
	for check in check-em-case check-scan check-xprop check-flat check-em; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL in$$failed"; exit 1; fi; echo "checks: PASS"
