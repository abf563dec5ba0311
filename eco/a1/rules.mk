# Revision A1 sources

A1_SRC := $(B)/a1/src
A1_DESIGNS := $(B)/a1/designs
A1_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/a1/*.patch))

# Files after both sets of patches
a1_created := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(A1_PATCHES) /dev/null)
a1_deleted := $(shell awk '/^--- a\// {name = $$2} /^\+\+\+ \/dev\/null/ {sub("^a/", "", name); print name}' $(A1_PATCHES) /dev/null)
A1_FILES := $(filter-out $(a1_deleted),$(sort $(ECO_FROZEN) $(a1_created)))
a1_list = $(addprefix $(A1_SRC)/,$(sort $(filter $(1),$(A1_FILES))))

# Patched RTL of the chip, in the order of harz_tsp_RTL
A1_harz_tsp_RTL := $(call a1_list,rtl/top/%.sv) $(call a1_list,rtl/common/%.sv) $(A1_SRC)/rtl/modulator/modulator.sv

# Copy and patch again only when a frozen source or a patch changes. The
# ramp-table patches go first, since A1 sits over the changed partition, and
# every hunk must match exactly.
$(B)/a1/src.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_FROZEN) $(A1_PATCHES)

$(A1_SRC)/.patched: $(B)/a1/src.stamp
	@echo "== a1: copy the frozen sources to $(A1_SRC)"
	@rm -rf $(A1_SRC) $(A1_SRC).new
	@mkdir -p $(A1_SRC).new
	@tar -cf - $(ECO_FROZEN) | tar -xf - -C $(A1_SRC).new
	@for patch in $(A1_PATCHES); do \
	  echo "a1: apply $$patch"; \
	  patch -d $(A1_SRC).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(B)/a1/patch.log 2>&1; \
	  status=$$?; sed 's/^/  /' $(B)/a1/patch.log; \
	  if [ $$status -ne 0 ] || grep -qE "offset|fuzz|Reversed|FAILED" $(B)/a1/patch.log; then \
	    echo "a1: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	done
	@echo "a1: write the bench cases with the patched model"
	@cd $(A1_SRC).new && PYTHONDONTWRITEBYTECODE=1 python3 tests/gen_cases.py > $(abspath $(B))/a1/gen_cases.log 2>&1 \
	  || { tail -20 $(B)/a1/gen_cases.log; exit 1; }
	@mv $(A1_SRC).new $(A1_SRC)
	@touch $@

.PHONY: a1-sources a1-model a1-designs bench-a1
a1-sources: $(A1_SRC)/.patched

# Model checks of the A1 copy, against the frozen model as the ramp-table
# change's checks are
a1-model: $(A1_SRC)/.patched
	@echo "== a1: model checks"
	cd $(A1_SRC) && PYTHONDONTWRITEBYTECODE=1 FROZEN_MODEL=$(CURDIR)/model python3 model/test_model.py

# Design description of the A1 copy, rewritten only when its content changes
$(A1_DESIGNS)/harz_tsp.json: $(A1_SRC)/.patched flow/eco/design.py FORCE
	@mkdir -p $(@D)
	@python3 flow/eco/design.py --source $(A1_SRC) --design $(A1_SRC)/designs/harz_tsp.json -o $@.new > /dev/null
	@cmp -s $@.new $@ && rm $@.new || { mv $@.new $@; echo "a1: wrote $@"; }

a1-designs: $(A1_DESIGNS)/harz_tsp.json

# Bench and coverage of the chip at revision A1, for continuous integration.
# Its mutants are drawn by make signoff, since the chip's draw takes about
# eight minutes.
bench-a1: a1-designs
	signoff run signoff/harz_tsp_a1.toml --only lock,design,bench,coverage -j $(THREADS) \
	  --out $(B)/a1/signoff/harz_tsp.bench
