# SRAM inputs against asynchronous resets

# Macros of each kind in its level: two lanes per partition, four hop lists
# and one slot context in the top
SRAM_RESET_COUNT_$(SRAM_BURST) := 2
SRAM_RESET_COUNT_$(SRAM_HOP)   := 4
SRAM_RESET_COUNT_$(SRAM_CTX)   := 1

# Netlists to check, LABEL=PATH, per level
SRAM_RESET_PARTITION ?= modulator-synth=$(B)/modulator/synth.v modulator-routed=$(B)/modulator/final.v
SRAM_RESET_CHIP ?= harz_tsp-synth=$(B)/harz_tsp/synth.v harz_tsp-routed=$(B)/harz_tsp/final.v

sram_reset_run = python3 flow/checks/sram_reset.py $(addprefix --netlist ,$(2)) --top $($(1)_TOP) \
	--lib $($(1)_SYNTH_LIBS) --lef $($(1)_SYNTH_LEFS) --sram $(foreach sram,$($(1)_SRAMS),$(sram)=$(SRAM_RESET_COUNT_$(sram))) \
	$(if $($(1)_BLACKBOX),--blackbox $($(1)_BLACKBOX))

.PHONY: check-sram-reset check-sram-reset-synth check-sram-reset-cases

# Every listed netlist of both levels
check-sram-reset: check-sram-reset-cases
	@echo "== check: SRAM inputs against asynchronous resets"
	@failed=""; \
	$(if $(SRAM_RESET_PARTITION),$(call sram_reset_run,modulator,$(SRAM_RESET_PARTITION)) || failed="$$failed modulator";) \
	$(if $(SRAM_RESET_CHIP),$(call sram_reset_run,harz_tsp,$(SRAM_RESET_CHIP)) || failed="$$failed harz_tsp";) \
	if [ -n "$$failed" ]; then echo "check-sram-reset: FAIL in$$failed"; exit 1; fi; echo "check-sram-reset: PASS"

# The synthesized netlists alone, for continuous integration
check-sram-reset-synth: $(B)/modulator/synth.v $(B)/harz_tsp/synth.v
	@$(MAKE) --no-print-directory check-sram-reset SRAM_RESET_PARTITION=modulator-synth=$(B)/modulator/synth.v \
	  SRAM_RESET_CHIP=harz_tsp-synth=$(B)/harz_tsp/synth.v

# Small netlists, each of which must give the verdict that expected.txt
# lists: PASS, FAIL on a pin, or ERROR where the netlist cannot be decided
SRAM_RESET_CASES := tests/cases/sram_reset

check-sram-reset-cases:
	@echo "== check: SRAM reset cases"
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/sram_reset_cases.log $(CHECKS)/sram_reset_cases.verdicts
	@for netlist in $(sort $(wildcard $(SRAM_RESET_CASES)/*.v)); do \
	  name=$$(basename $$netlist .v); \
	  python3 flow/checks/sram_reset.py --netlist $$name=$$netlist --top sram_case --blackbox case_box \
	    --lib $(CELL_LIB_slow) $(call sram_lib,$(SRAM_BURST),slow) --sram $(SRAM_BURST)=1 \
	    >> $(CHECKS)/sram_reset_cases.log 2>&1; \
	  case $$? in 0) verdict=PASS;; 1) verdict=FAIL;; 2) verdict=ERROR;; *) verdict=CRASH;; esac; \
	  echo "$$verdict $$name" >> $(CHECKS)/sram_reset_cases.verdicts; \
	done
	@if grep -v "^#" $(SRAM_RESET_CASES)/expected.txt | diff $(CHECKS)/sram_reset_cases.verdicts -; then \
	  echo "check-sram-reset-cases: PASS, $$(wc -l < $(CHECKS)/sram_reset_cases.verdicts) verdicts as $(SRAM_RESET_CASES)/expected.txt lists"; \
	else cat $(CHECKS)/sram_reset_cases.log; echo "check-sram-reset-cases: FAIL"; exit 1; fi
