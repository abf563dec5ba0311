# Revision A1: OUTFMT on the chip's signed-off database, in metal alone

A1          := $(B)/a1/harz_tsp
A1_START    ?= $(B)/harz_tsp/final
A1_START_CHAINS ?= $(dir $(A1_START))reports/scan_chains.txt
A1_START_GDS ?= $(ECO_HARZ_TSP_GDS)
A1_GDS      := $(A1)/final.gds
A1_SIGNOFF  := $(B)/a1/signoff
A1_CHECKS   := $(B)/a1/checks
A1_CHAINS   := $(A1)/start_chains.txt
A1_PARTITION_LIBS := $(foreach corner,$(CORNERS),$(B)/views/modulator_eco/modulator_$(corner).lib)

# The top's libraries with the changed partition's timing models, which its
# sign-off wrote
a1_LIBS = $(CELL_LIB_$(1)) $(IO_LIB_$(1)) $(call sram_lib,$(harz_tsp_SRAMS),$(1)) $(B)/views/modulator_eco/modulator_$(1).lib

# Copy of the chip's signed-off database over the changed partition, taken
# again only when its content changes
$(A1)/start.stamp: $(A1_START).odb $(ECO_MODULATOR_LEF) FORCE | $(A1)/logs $(A1)/reports
	@$(STAMP) $@ $(A1_START).odb $(A1_START).def $(A1_START).v $(A1_START_CHAINS) \
	  $(ECO_MODULATOR_LEF) $(A1_PARTITION_LIBS)

$(A1)/start.odb: $(A1)/start.stamp
	@echo "== a1: copy the signed-off chip database"
	cp $(A1_START).def $(A1)/start.def
	cp $(A1_START).v $(A1)/start.v
	cp $(A1_START_CHAINS) $(A1_CHAINS)
	cp $(A1_START).odb $@

$(A1_CHAINS) $(A1)/start.v $(A1)/start.def: $(A1)/start.odb
	@test -s $@

# Synthesis of the A1 top, for equivalence only, with the frozen top's
# script and settings
$(A1)/synth.stamp: $(A1_SRC)/.patched $(SYNTH_SCRIPT) $(harz_tsp_SDC) $(TOOL_VERSIONS) FORCE | $(A1)/logs $(A1)/reports
	@$(STAMP) $@ $(A1_harz_tsp_RTL) $(SYNTH_SCRIPT) $(harz_tsp_SDC) $(TOOL_VERSIONS) \
	  $(harz_tsp_SYNTH_LIBS) $(harz_tsp_SYNTH_LEFS) $(TECH_LEF)

$(A1)/synth.v: $(A1)/synth.stamp
	@echo "== a1: synthesis of the A1 top"
	SYNTH_TOP=$(harz_tsp_TOP) SYNTH_DIR=$(A1) SYNTH_FILES="$(A1_harz_tsp_RTL)" SYNTH_BLACKBOX="$(harz_tsp_BLACKBOX)" \
	SYNTH_LIBS="$(harz_tsp_SYNTH_LIBS)" SYNTH_LEFS="$(harz_tsp_SYNTH_LEFS)" TECH_LEF=$(TECH_LEF) \
	SYNTH_SDC=$(harz_tsp_SDC) SYNTH_RESET=rst_n SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(call SYNTH_RUN,$(A1)) > $(A1)/logs/synth.log 2>&1 || { tail -20 $(A1)/logs/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(A1)/synth_results.txt

# Existing nets of the decode and the pins that the change reads
$(A1)/nets.tcl: $(A1)/start.v flow/a1/find_nets.py | $(A1)/reports
	@echo "== a1: nets of the change"
	@python3 flow/a1/find_nets.py --netlist $(A1)/start.v --lib $(CELL_LIB_slow) --tcl $@ \
	  --report $(A1)/reports/a1_nets.txt

# Stage on the copy at the slow and fast corners:
# $(call a1_stage,STAGE,INPUT,SCRIPT,MORE_INPUTS)
A1_STAGE_TCL := $(HARZ_TSP_FLOW)/open_corners.tcl $(HARZ_TSP_SETTINGS) flow/common/save.tcl $(PNR_SETUP)

define a1_stage
$(A1)/$(1).stamp: $(2) $(3) $(4) $(A1_STAGE_TCL) $(TOOL_VERSIONS) FORCE | $(A1)/logs $(A1)/reports
	@$(STAMP) $$@ $(2) $(3) $(4) $(A1_STAGE_TCL) $(TOOL_VERSIONS) $(harz_tsp_SDC) \
	  $$(call a1_LIBS,slow) $$(call a1_LIBS,fast)

$(A1)/$(1).odb: $(A1)/$(1).stamp
	@echo "== a1: $(1)"
	@LEVEL=harz_tsp TOP=$(harz_tsp_TOP) STAGE=a1_$(1) STAGE_IN=$(2) STAGE_OUT=$(A1)/$(1) \
	SLOW_LIB_FILES="$$(call a1_LIBS,slow)" FAST_LIB_FILES="$$(call a1_LIBS,fast)" SDC_FILE=$(harz_tsp_SDC) \
	REPORTS=$(A1)/reports RCX_RULES=$(RCX_RULES) A1_NETS=$(A1)/nets.tcl A1_CHAINS=$(A1_CHAINS) \
	$$(call PNR_RUN,$(A1)/logs/$(1).log) $(3) > /dev/null || { tail -30 $(A1)/logs/$(1).log; exit 1; }
	@grep -E "^(a1|timing|route|final):" $(A1)/logs/$(1).log || true
endef

# Edit, detailed route and the top's final stage. Every stage saves its
# database; the edit is judged on its global routes.
$(eval $(call a1_stage,1_edit,$(A1)/start.odb,flow/a1/edit.tcl,$(A1)/nets.tcl flow/a1/scan.tcl $(A1_CHAINS)))
$(eval $(call a1_stage,2_route,$(A1)/1_edit.odb,flow/a1/route.tcl,))
$(eval $(call a1_stage,final,$(A1)/2_route.odb,$(HARZ_TSP_FLOW)/final.tcl,))
$(A1)/2_route.odb: private THREADS := 8

$(A1)/final.v $(A1)/final.def $(A1)/reports/scan_chains.txt: $(A1)/final.odb
	@test -s $@

# Chip GDS over the changed partition. It is streamed without fill, takes
# the signed-off GDS's device fill as it is and gets its metal fill anew.
# The seal ring is the signed-off top's.
$(A1)/gds.stamp: $(A1)/final.odb $(ECO_MODULATOR)/final.gds $(ECO_MODULATOR_LEF) $(A1_START_GDS) FORCE | $(A1)/logs
	@$(STAMP) $@ $(A1)/final.def $(B)/harz_tsp/sealring.gds $(HARZ_TSP_FLOW)/gds.py flow/a1/refill.py $(FILL) \
	  $(LAYOUT_TECH) $(LAYER_MAP) $(harz_tsp_LEFS) $(HARZ_TSP_GDS_CELLS) $(ECO_MODULATOR)/final.gds $(ECO_MODULATOR_LEF) \
	  $(A1_START_GDS)

$(A1_GDS): $(A1)/gds.stamp
	@echo "== a1: chip GDS"
	@python3 $(HARZ_TSP_FLOW)/gds.py --def $(A1)/final.def --top $(harz_tsp_TOP) --lyt $(LAYOUT_TECH) \
	  --layer-map $(LAYER_MAP) $(addprefix --lef ,$(filter-out $(MODULATOR_LEF),$(harz_tsp_LEFS)) $(ECO_MODULATOR_LEF)) \
	  $(addprefix --cells ,$(HARZ_TSP_GDS_CELLS)) --partition $(ECO_MODULATOR)/final.gds \
	  --seal $(B)/harz_tsp/sealring.gds --no-fill \
	  -o $(A1)/streamed.gds > $(A1)/logs/gds.log 2>&1 || { tail -5 $(A1)/logs/gds.log; exit 1; }
	@grep -E "^gds:" $(A1)/logs/gds.log | tail -2
	@echo "== a1: metal fill"
	@python3 flow/a1/refill.py --gds $(A1)/streamed.gds --start-gds $(A1_START_GDS) --top $(harz_tsp_TOP) \
	  --jobs 8 -o $@ > $(A1)/logs/fill.log 2>&1 || { tail -5 $(A1)/logs/fill.log; exit 1; }
	@grep -E "^fill:" $(A1)/logs/fill.log

# Base layers of the A1 GDS against the signed-off chip GDS: every layer
# but the metals and vias must be the same
$(A1)/reports/base_layers.txt: $(A1_GDS) $(A1_START_GDS) flow/a1/base_layers.py
	@echo "== a1: base layers against the signed-off GDS"
	@python3 flow/a1/base_layers.py --old $(A1_START_GDS) --new $(A1_GDS) --top $(harz_tsp_TOP) \
	  --threads 8 --report $@

# Instances and nets touched, against the signed-off database
$(A1)/reports/a1_touched.txt: $(A1)/final.odb $(A1)/start.odb flow/a1/touched.py
	@python3 flow/a1/touched.py --start $(A1)/start.def --final $(A1)/final.def \
	  --edits $(A1)/reports/a1_edit.txt --out $@

.PHONY: eco-a1 synth-a1 equiv-a1 signoff-a1
eco-a1: $(A1_GDS) $(A1)/reports/base_layers.txt $(A1)/reports/a1_touched.txt
synth-a1: $(A1)/synth.v

# Equivalence of the A1 netlist with the A1 RTL
equiv-a1: $(A1)/final.odb $(A1)/synth.v
	LEVEL=harz_tsp TOP=$(harz_tsp_TOP) NETLIST=$(A1)/final.v RTL_FILES="$(A1_harz_tsp_RTL)" \
	BLACKBOX="$(harz_tsp_BLACKBOX)" LIB_FILES="$(harz_tsp_SYNTH_LIBS)" STAGES=$(A1)/stages \
	CLOCKS="$(harz_tsp_CLOCKS)" $(EQUIV_SCRIPT) $(A1)/equiv

# Sign-off of the A1 chip over the changed partition, timed with that
# partition's models from its own sign-off run
signoff-a1: a1-designs eco-a1 $(A1)/synth.v
	@$(MAKE) --no-print-directory views-partition-lib-eco
	signoff run signoff/harz_tsp_a1.toml -j 8 --out $(A1_SIGNOFF)/harz_tsp $(SIGNOFF_FLAGS)

# Project checks of the A1 chip, with the changed partition in all four
# places. Flat timing and current density read the A1 sign-off run of the
# top and the changed partition's own run, which a link puts beside it.
A1_modulator_RTL = $(patsubst $(ECO_SRC)/%,$(A1_SRC)/%,$(ECO_modulator_RTL))

.PHONY: check-flat-a1 check-scan-a1 check-xprop-a1 check-em-a1 check-floorplan-routed-a1 check-tm2-a1 \
        check-gds-partition-a1 check-sram-reset-a1 checks-a1
$(A1_SIGNOFF)/modulator:
	@mkdir -p $(A1_SIGNOFF)
	ln -sfn $(abspath $(ECO_SIGNOFF)/modulator) $@

check-flat-a1: | $(A1_SIGNOFF)/modulator
	@$(MAKE) --no-print-directory check-flat SIGNOFF_OUT=$(A1_SIGNOFF) CHECKS=$(A1_CHECKS) MODULATOR_LEF=$(ECO_MODULATOR_LEF)
	@$(MAKE) --no-print-directory port-budgets CHECKS=$(A1_CHECKS) MODULATOR_LEF=$(ECO_MODULATOR_LEF)

check-scan-a1: $(A1)/final.odb $(ECO_MODULATOR)/final.odb
	@echo "== check: scan shift at A1"
	@$(call sim_ready,check-scan-a1)
	@python3 flow/checks/scan_shift.py --top-netlist $(A1)/final.v --partition-netlist $(ECO_MODULATOR)/final.v \
	  --top-report $(A1)/reports/scan_chains.txt --partition-report $(ECO_MODULATOR)/reports/scan_chains.txt \
	  --models $(CHECK_MODELS) --bench flow/checks/scan_shift_tb.sv --work $(A1_CHECKS)/scan \
	  --sim "$(call SIM_CHECK,scan_shift_tb,$(A1_CHECKS)/scan/files.f)"

check-xprop-a1: $(A1)/final.odb $(ECO_MODULATOR)/final.odb $(A1_SRC)/.patched
	@$(MAKE) --no-print-directory check-xprop CHECK_TOP_NETLIST=$(A1)/final.v \
	  CHECK_PARTITION_NETLIST=$(ECO_MODULATOR)/final.v \
	  CHECK_RTL="$(sort $(A1_harz_tsp_RTL) $(A1_modulator_RTL))" CHECKS=$(A1_CHECKS)

check-em-a1: | $(A1_SIGNOFF)/modulator
	@$(MAKE) --no-print-directory check-em EM_RUNS=$(A1_SIGNOFF) MODULATOR_LEF=$(ECO_MODULATOR_LEF)

check-floorplan-routed-a1: $(A1)/final.odb $(ECO_MODULATOR)/final.odb
	python3 flow/check_floorplan.py --stage routed \
	  --top-def $(A1)/final.def --top-settings flow/harz_tsp/settings.tcl \
	  --partition-def $(ECO_MODULATOR)/final.def --partition-settings flow/modulator/floorplan.tcl \
	  $(addprefix --lef ,$(harz_tsp_LEFS) $(call sram_lef,$(modulator_SRAMS)))

check-tm2-a1: $(A1_GDS)
	python3 $(HARZ_TSP_FLOW)/check_tm2.py $< --top $(harz_tsp_TOP) --report $(A1)/reports/check_tm2.txt

check-gds-partition-a1: $(A1_GDS) $(ECO_MODULATOR)/final.gds
	@$(MAKE) --no-print-directory check-gds-partition CHECK_CHIP_GDS=$(A1_GDS) \
	  CHECK_PARTITION_GDS=$(ECO_MODULATOR)/final.gds CHECKS=$(A1_CHECKS)

check-sram-reset-a1: $(A1)/synth.v $(A1)/final.odb
	@$(MAKE) --no-print-directory check-sram-reset CHECKS=$(A1_CHECKS) SRAM_RESET_PARTITION= \
	  SRAM_RESET_CHIP="a1-synth=$(A1)/synth.v a1-routed=$(A1)/final.v"

# All of them, failing at the end if any failed
checks-a1:
	@failed=""; \
	for check in check-flat-a1 check-scan-a1 check-xprop-a1 check-em-a1 check-floorplan-routed-a1 check-tm2-a1 \
	             check-gds-partition-a1 check-sram-reset-a1; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-a1: FAIL in$$failed"; exit 1; fi; echo "checks-a1: PASS"
