# Flow gate: constraints, macros, supplies, routing and slack of the last layout

GATE_TCL := flow/common/gate.tcl
GATE_CORNERS := slow fast

# $(call gate_run,LEVEL,DATABASE,ROUTED,DRC_REPORT)
define gate_run
	@failed=0; \
	for mode in func shift; do for corner in $(if $(filter 1,$(3)),$(GATE_CORNERS),slow); do \
	  log=$(B)/$(1)/logs/gate_$${mode}_$$corner.log; \
	  echo "== $(1): gate, mode $$mode, corner $$corner, $(2)"; \
	  libs="$(call $(1)_LIBS,slow)"; \
	  if [ $$corner = fast ]; then libs="$(call $(1)_LIBS,fast)"; fi; \
	  LEVEL=$(1) MODE=$$mode CORNER=$$corner SDC=constraints/$(1)_$$mode.sdc DB=$(2) ROUTED=$(3) \
	  DRC_REPORT=$(4) REPORTS=$(B)/$(1)/reports RCX_RULES=$(RCX_RULES) LIB_FILES="$$libs" \
	  $(call PNR_RUN,$$log) $(GATE_TCL) > /dev/null 2>&1; \
	  grep -E "^gate:" $$log; \
	  missing=$$(grep -ciE "warning.*(not found|matches no|no .*match)" $$log); \
	  if [ "$$missing" -ne 0 ]; then \
	    grep -iE "warning.*(not found|matches no|no .*match)" $$log | head -5; \
	    echo "gate: FAIL gate_$(1)_sdc_$$mode $$missing constraint objects match nothing"; failed=1; \
	  fi; \
	  grep -q "^gate: $(1) $$mode $$corner: passed" $$log || failed=1; \
	done; done; \
	exit $$failed
endef

.PHONY: gate-modulator-placed gate-harz_tsp-placed gate-modulator-routed gate-harz_tsp-routed
gate-modulator-placed: $(modulator_PLACED)
	$(call gate_run,modulator,$(modulator_PLACED),0,)

gate-harz_tsp-placed: $(harz_tsp_PLACED)
	$(call gate_run,harz_tsp,$(harz_tsp_PLACED),0,)

# The top's DRC report is the last one its router wrote
gate-modulator-routed: $(B)/modulator/final.odb
	$(call gate_run,modulator,$(B)/modulator/final.odb,1,$(B)/modulator/reports/final_drc.rpt)

gate-harz_tsp-routed: $(B)/harz_tsp/final.odb
	$(call gate_run,harz_tsp,$(B)/harz_tsp/final.odb,1,$(B)/harz_tsp/reports/repair_shift_drc.rpt)

# Floorplan and scan targets on the routed layouts, utilization at its target
.PHONY: check-floorplan-routed
CHECK_PARTITION_DEF ?= $(B)/modulator/final.def
check-floorplan-routed: $(B)/modulator/final.odb $(B)/harz_tsp/final.odb
	python3 flow/check_floorplan.py --stage routed \
	  --top-def $(B)/harz_tsp/final.def --top-settings flow/harz_tsp/settings.tcl \
	  --partition-def $(CHECK_PARTITION_DEF) --partition-settings flow/modulator/floorplan.tcl \
	  $(addprefix --lef ,$(harz_tsp_LEFS) $(call sram_lef,$(modulator_SRAMS)))
