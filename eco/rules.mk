# Ramp-table change sources

ECO_SRC := $(B)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN := $(shell find rtl model tb tests designs -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort) \
              signoff/bench.toml

# Files after the patches: the frozen ones, plus those a patch creates, less
# those it deletes
eco_created := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES) /dev/null)
eco_deleted := $(shell awk '/^--- a\// {name = $$2} /^\+\+\+ \/dev\/null/ {sub("^a/", "", name); print name}' $(ECO_PATCHES) /dev/null)
ECO_FILES := $(filter-out $(eco_deleted),$(sort $(ECO_FROZEN) $(eco_created)))
eco_list = $(addprefix $(ECO_SRC)/,$(sort $(filter $(1),$(ECO_FILES))))

# Patched RTL, in the order of modulator_RTL and harz_tsp_RTL. The partition
# takes the shared files that modulator_RTL names ahead of its own.
ECO_modulator_RTL := $(call eco_list,$(filter-out rtl/modulator/%,$(modulator_RTL))) $(call eco_list,rtl/modulator/%.sv)
ECO_harz_tsp_RTL := $(call eco_list,rtl/top/%.sv) $(call eco_list,rtl/common/%.sv) $(ECO_SRC)/rtl/modulator/modulator.sv

# Copy and patch again only when a frozen source or a patch changes. Every
# hunk must match exactly: a patch that needs an offset or fuzz was made
# against other sources, and the run stops there.
$(B)/eco/src.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_FROZEN) $(ECO_PATCHES)

$(ECO_SRC)/.patched: $(B)/eco/src.stamp
	@echo "== eco: copy the frozen sources to $(ECO_SRC)"
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@tar -cf - $(ECO_FROZEN) | tar -xf - -C $(ECO_SRC).new
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: apply $$patch"; \
	  patch -d $(ECO_SRC).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(B)/eco/patch.log 2>&1; \
	  status=$$?; sed 's/^/  /' $(B)/eco/patch.log; \
	  if [ $$status -ne 0 ] || grep -qE "offset|fuzz|Reversed|FAILED" $(B)/eco/patch.log; then \
	    echo "eco: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	done
	@echo "eco: write the bench cases with the patched model"
	@cd $(ECO_SRC).new && PYTHONDONTWRITEBYTECODE=1 python3 tests/gen_cases.py > /dev/null
	@mv $(ECO_SRC).new $(ECO_SRC)
	@touch $@

.PHONY: eco-sources eco-model eco-lint
eco-sources: $(ECO_SRC)/.patched

# Model checks of the patched copy. They compare the patched model with the
# frozen one, so both must be there.
eco-model: $(ECO_SRC)/.patched
	@echo "== eco: model checks"
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 FROZEN_MODEL=$(CURDIR)/model python3 model/test_model.py

# Lint of the patched partition. The clock gate wrapper instantiates the
# kit's gate cell, so the kit's cell models are read as a library too. The
# cell models carry a timescale, which every design file then needs, so a
# default one is given. The kit's SRAM and cell models raise warnings of their
# own, which are left out.
ECO_SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/$(SRAM_BURST).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ECO_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

eco-lint: $(ECO_SRC)/.patched
	@echo "== eco: lint of the patched partition"
	@verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps --top-module modulator $(ECO_modulator_RTL) \
	  $(addprefix -v ,$(ECO_SRAM_MODELS) $(ECO_CELL_MODELS)) > $(B)/eco/lint.log 2>&1; \
	status=$$?; \
	grep "^%" $(B)/eco/lint.log | grep -v -e "$(KIT)/sg13g2_sram/" -e "$(KIT)/sg13g2_stdcell/" > $(B)/eco/lint_design.txt; \
	if [ $$status -ne 0 ] || [ -s $(B)/eco/lint_design.txt ]; then \
	  cat $(B)/eco/lint_design.txt; echo "eco: lint failed, see $(B)/eco/lint.log"; exit 1; \
	fi; \
	echo "eco: $(words $(ECO_modulator_RTL)) files lint clean"
