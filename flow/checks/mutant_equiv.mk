# Gated-bank mutants with scan_en at 0

MUTANT_EQUIV := flow/checks/mutant_equiv.py
MUTANT_EQUIV_CASES = $(sort $(wildcard tests/cases/mutants/*.sv))

# Prove each mutated unit equal to its RTL unit, with every kit gate as a
# load enable and scan_en tied to 0
.PHONY: mutant-equiv
mutant-equiv:
	@echo "== check: gated-bank mutants with scan_en at 0"
	@test -n "$(MUTANT_EQUIV_CASES)" || { echo "mutant-equiv: FAIL, no mutants in tests/cases/mutants"; exit 1; }
	python3 $(MUTANT_EQUIV) --out $(B)/checks/mutant_equiv $(MUTANT_EQUIV_CASES)
