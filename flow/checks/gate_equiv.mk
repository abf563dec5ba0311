# Clock gate proofs against release 1.0

GATE_EQUIV := flow/checks/gate_equiv.py
GATE_EQUIV_REFERENCES = $(sort $(wildcard tests/cases/release_1_0/*.sv))
GATE_EQUIV_FIXES := tests/cases/release_1_0/fixes_1_6.patch

# Prove every unit that has a release 1.0 copy, with the release 1.5 fixes
# applied, with its gates as passed clocks and as load enables
.PHONY: gate-equiv
gate-equiv:
	@echo "== check: clock gates against release 1.0"
	@test -n "$(GATE_EQUIV_REFERENCES)" || { echo "gate-equiv: FAIL, no release 1.0 sources in tests/cases/release_1_0"; exit 1; }
	@test -f $(GATE_EQUIV_FIXES) || { echo "gate-equiv: FAIL, $(GATE_EQUIV_FIXES) not found"; exit 1; }
	python3 $(GATE_EQUIV) --out $(B)/checks/gate_equiv --patch $(GATE_EQUIV_FIXES) $(GATE_EQUIV_REFERENCES)
