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
CHECK_PARTITION_CHAINS ?= $(B)/modulator/reports/scan_chains.txt

# The simulator's command for a bench and a file list comes from tools.mk
sim_ready = test -n '$(value SIM_CHECK)' || { echo "FAIL $(1): tools/tools.mk defines no SIM_CHECK"; exit 1; }

.PHONY: checks check-scan check-xprop check-flat check-em check-em-case

# Scan shift through every chain of the chip, the partitions linked in
check-scan:
	@echo "== check: scan shift"
	@$(call sim_ready,check-scan)
	@python3 flow/checks/scan_shift.py --top-netlist $(CHECK_TOP_NETLIST) --partition-netlist $(CHECK_PARTITION_NETLIST) \
	  --top-report $(B)/harz_tsp/reports/scan_chains.txt --partition-report $(CHECK_PARTITION_CHAINS) \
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

# The partition cell in the chip GDS against the partition's own GDS
CHECK_CHIP_GDS ?= $(B)/harz_tsp/final.gds
CHECK_PARTITION_GDS ?= $(B)/modulator/final.gds

.PHONY: check-gds-partition
check-gds-partition: $(CHECK_CHIP_GDS) $(CHECK_PARTITION_GDS)
	@echo "== check: partition in the chip GDS"
	@mkdir -p $(CHECKS)
	@python3 flow/checks/gds_partition.py --chip $(CHECK_CHIP_GDS) --partition $(CHECK_PARTITION_GDS) \
	  --cell $(modulator_TOP) --report $(CHECKS)/gds_partition.txt

include flow/checks/flat.mk
include flow/checks/pads.mk

# Port slack of every partition copy from the flat timing reports
.PHONY: port-budgets
port-budgets:
	@echo "== port budgets from flat timing"
	@python3 flow/checks/port_budgets.py --reports $(CHECKS)/flat --stage $(FLAT_STAGE) --lef $(MODULATOR_LEF) \
	  --output $(CHECKS)/flat/port_budgets.rst

# Study of the top's wires over the partitions, outside make signoff: the
# extraction probe, with the extraction that sign-off runs
OVERBLOCK_OUT ?= $(CHECKS)/overblock
.PHONY: overblock-probe
overblock-probe:
	@python3 flow/checks/overblock.py probe --rules $(RCX_RULES) --tech-lef $(TECH_LEF) --out $(OVERBLOCK_OUT)/probe \
	  --extractor "$(SIGNOFF_EXTRACTOR)"

include flow/checks/em.mk
include flow/checks/antenna.mk
include flow/checks/power_corners.mk
include flow/checks/sram_reset.mk

# All of them, failing at the end if any failed
checks:
	@failed=""; \
	for check in check-em-case check-scan check-xprop check-flat port-budgets check-em check-sram-reset gate-equiv gate-rates \
	             mutant-equiv; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL in$$failed"; exit 1; fi; echo "checks: PASS"
