# Clock gate enable rates on the workload

GATE_RATES_DIR := $(B)/checks/gate_rates
GATE_RATES_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/modulator/*.sv rtl/top/*.sv))
GATE_RATES_TEST ?= workload
GATE_RATES_MODELS = flow/checks/gate_cells.sv \
                    $(foreach sram,$(SRAM_BURST) $(SRAM_HOP) $(SRAM_CTX),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
                    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATE_RATES_PERIOD = $(shell python3 -c 'import json; print(json.load(open("designs/harz_tsp.json"))["clocks"][0]["period_ns"])')

# The bench is built as sign-off builds it, with the monitor bound into every
# clock_gate. The RTL's kit cells are modelled from their Liberty functions in
# flow/checks/gate_cells.sv, because the kit's pad models make every pad an
# inout, which the RTL drives as an input. The SRAMs run on the kit's models.
GATE_RATES_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique -j 4 --Mdir $(GATE_RATES_DIR)/obj --top-module harz_tsp_tb -o bench \
	$(addprefix -I,tb $(sort $(dir $(GATE_RATES_RTL))))

.PHONY: gate-rates
gate-rates:
	@echo "== check: clock gate enable rates, test=$(GATE_RATES_TEST)"
	@rm -rf $(GATE_RATES_DIR)
	@mkdir -p $(GATE_RATES_DIR)

	@# Build the chip bench with the monitor
	@echo "gate-rates: building the bench with the rate monitor"
	@$(GATE_RATES_VERILATOR) $(GATE_RATES_MODELS) $(GATE_RATES_RTL) tb/harz_tsp_tb.sv flow/checks/gate_rates.sv \
	  > $(GATE_RATES_DIR)/build.log 2>&1 \
	  || { tail -20 $(GATE_RATES_DIR)/build.log; echo "FAIL gate-rates: the bench did not build"; exit 1; }

	@# Run the test and keep its verdict
	@echo "gate-rates: running test=$(GATE_RATES_TEST) at $(GATE_RATES_PERIOD) ns"
	@$(GATE_RATES_DIR)/obj/bench +verilator+seed+1 +test=$(GATE_RATES_TEST) +period_ns=$(GATE_RATES_PERIOD) \
	  > $(GATE_RATES_DIR)/run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $(GATE_RATES_DIR)/run.log \
	     || grep -q "BENCH FAIL" $(GATE_RATES_DIR)/run.log; then \
	    grep -v "^GATE_RATE " $(GATE_RATES_DIR)/run.log | tail -10; \
	    echo "FAIL gate-rates: the bench did not print BENCH PASS (exit $$status)"; exit 1; \
	  fi

	@# Write the table of gates
	@grep "^GATE_RATE " $(GATE_RATES_DIR)/run.log | sort -k2,2 \
	  | awk 'BEGIN { printf "%-72s %12s %12s %10s\n", "gate", "cycles", "enabled", "rate" } \
	         { printf "%-72s %12d %12d %10.6f\n", $$2, $$3, $$4, $$5 }' > $(GATE_RATES_DIR)/gate_rates.txt
	@grep "^GATE_RATE " $(GATE_RATES_DIR)/run.log | sort -k2,2 \
	  | awk 'BEGIN { print "gate,cycles,enabled,rate" } { print $$2 "," $$3 "," $$4 "," $$5 }' > $(GATE_RATES_DIR)/gate_rates.csv
	@cat $(GATE_RATES_DIR)/gate_rates.txt
	@gates=$$(grep -c "^GATE_RATE " $(GATE_RATES_DIR)/run.log); \
	  if [ $$gates -eq 0 ]; then echo "FAIL gate-rates: no clock gate found"; exit 1; fi; \
	  echo "PASS gate-rates: $$gates gates, table in $(GATE_RATES_DIR)/gate_rates.txt"
