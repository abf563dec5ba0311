# Current density of the supply grids

# The sign-off runs to read, and the views whose supply pins they join
EM_RUNS ?= $(SIGNOFF_OUT)
EM_LEFS = $(TECH_LEF) $(CELL_LEF) $(HARZ_TSP_IO_LEF) $(call sram_lef,$(harz_tsp_SRAMS) $(modulator_SRAMS)) $(MODULATOR_LEF)

# DC current density of the supply grids in the sign-off runs
check-em:
	@echo "== check: current density"
	@python3 flow/checks/em_check.py --run modulator=$(EM_RUNS)/modulator --run harz_tsp=$(EM_RUNS)/harz_tsp \
	  $(addprefix --lef ,$(EM_LEFS))

# The current density reader on its own small case, which must give the
# verdicts that the case lists
check-em-case:
	@mkdir -p $(CHECKS)
	@python3 flow/checks/em_check.py --run case=tests/cases/em_check \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(HARZ_TSP_IO_LEF)) > $(CHECKS)/em_case.log 2>&1; \
	grep -oE "^(PASS|FAIL) em_case_[A-Za-z0-9_]+" $(CHECKS)/em_case.log > $(CHECKS)/em_case.verdicts; \
	if grep -v "^#" tests/cases/em_check/expected.txt | diff $(CHECKS)/em_case.verdicts -; then \
	  echo "check-em-case: PASS, verdicts as tests/cases/em_check/expected.txt lists"; \
	else cat $(CHECKS)/em_case.log; echo "check-em-case: FAIL"; exit 1; fi
