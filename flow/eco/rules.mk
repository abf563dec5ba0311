# Ramp-table change on the signed-off partition database

ECO_MODULATOR       := $(B)/eco/modulator
ECO_MODULATOR_VIEWS := $(ECO_MODULATOR)/views
ECO_MODULATOR_LEF   := $(ECO_MODULATOR_VIEWS)/modulator.lef
ECO_MODULATOR_LIBS  := $(foreach corner,$(CORNERS),$(ECO_MODULATOR_VIEWS)/modulator_$(corner).lib)
ECO_HARZ_TSP        := $(B)/eco/harz_tsp
ECO_HARZ_TSP_GDS    := $(ECO_HARZ_TSP)/final.gds
ECO_SIGNOFF         := $(B)/eco/signoff
ECO_DESIGNS         := $(B)/eco/designs
ECO_START           := $(B)/modulator/final
ECO_SCAN_CHAINS     := $(ECO_MODULATOR)/start_chains.txt

# Copy of the signed-off database, taken again only when its content changes
$(ECO_MODULATOR)/start.stamp: $(modulator_ROUTED) FORCE | $(ECO_MODULATOR)/logs $(ECO_MODULATOR)/reports
	@$(STAMP) $@ $(ECO_START).odb $(ECO_START).def $(ECO_START).v $(B)/modulator/reports/scan_chains.txt

$(ECO_MODULATOR)/start.odb: $(ECO_MODULATOR)/start.stamp
	@echo "== eco: copy the signed-off partition database"
	cp $(ECO_START).def $(ECO_MODULATOR)/start.def
	cp $(ECO_START).v $(ECO_MODULATOR)/start.v
	cp $(B)/modulator/reports/scan_chains.txt $(ECO_SCAN_CHAINS)
	cp $(ECO_START).odb $@

$(ECO_SCAN_CHAINS): $(ECO_MODULATOR)/start.odb
	@test -s $@

$(ECO_MODULATOR)/final.v $(ECO_MODULATOR)/final.def: $(ECO_MODULATOR)/final.odb
	@test -s $@

# Synthesis of the changed RTL with the frozen partition's script and settings
$(ECO_MODULATOR)/synth.stamp: $(ECO_SRC)/.patched $(SYNTH_SCRIPT) $(modulator_SDC) $(TOOL_VERSIONS) FORCE \
    | $(ECO_MODULATOR)/logs $(ECO_MODULATOR)/reports
	@$(STAMP) $@ $(ECO_modulator_RTL) $(SYNTH_SCRIPT) $(modulator_SDC) $(TOOL_VERSIONS) \
	  $(modulator_SYNTH_LIBS) $(modulator_SYNTH_LEFS) $(TECH_LEF)

$(ECO_MODULATOR)/synth.v: $(ECO_MODULATOR)/synth.stamp
	@echo "== eco: synthesis of the changed partition"
	SYNTH_TOP=$(modulator_TOP) SYNTH_DIR=$(ECO_MODULATOR) SYNTH_FILES="$(ECO_modulator_RTL)" SYNTH_BLACKBOX="" \
	SYNTH_LIBS="$(modulator_SYNTH_LIBS)" SYNTH_LEFS="$(modulator_SYNTH_LEFS)" TECH_LEF=$(TECH_LEF) \
	SYNTH_SDC=$(modulator_SDC) SYNTH_RESET=rst_n SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(call SYNTH_RUN,$(ECO_MODULATOR)) > $(ECO_MODULATOR)/logs/synth.log 2>&1 \
	  || { tail -20 $(ECO_MODULATOR)/logs/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_MODULATOR)/synth_results.txt

# Functional patch: the changed registers' inputs, built from signed-off nets
# of the same function where they exist, from tables over the few sources
# that a changed input reads where it differs, and from spares of each lane.
# The first pass writes the tables, which are synthesized alone.
eco_patch = python3 flow/eco/patch.py --old $(ECO_MODULATOR)/start.v --new $(ECO_MODULATOR)/synth.v \
	--def $(ECO_MODULATOR)/start.def --lib $(CELL_LIB_slow) --tables $(ECO_MODULATOR)/tables.v

$(ECO_MODULATOR)/tables.v: $(ECO_MODULATOR)/start.odb $(ECO_MODULATOR)/synth.v flow/eco/patch.py
	@echo "== eco: tables of the change"
	@$(eco_patch)

$(ECO_MODULATOR)/tables/synth.v: $(ECO_MODULATOR)/tables.v flow/eco/tables.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	@echo "== eco: synthesis of the tables"
	@if grep -q "output" $<; then \
	  SYNTH_TOP=eco_tables SYNTH_DIR=$(@D) SYNTH_FILES=$< SYNTH_BLACKBOX="" SYNTH_LIBS="$(CELL_LIB_slow)" \
	  SYNTH_LEFS="$(CELL_LEF)" TECH_LEF=$(TECH_LEF) SYNTH_SDC=flow/eco/tables.sdc SYNTH_RESET="" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(call SYNTH_RUN,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	  grep -E "^cells" $(@D)/synth_results.txt; \
	else \
	  cp $< $@; \
	fi

$(ECO_MODULATOR)/patch.tcl: $(ECO_MODULATOR)/tables/synth.v
	@echo "== eco: patch from the signed-off netlist to the changed one"
	@$(eco_patch) --tables-netlist $< --tcl $@ --report $(ECO_MODULATOR)/reports/eco_patch.txt

# Layout stage on the copy: $(call eco_stage,STAGE,INPUT,SCRIPT,MORE_INPUTS)
define eco_stage
$(ECO_MODULATOR)/$(1).stamp: $(2) $(3) $(4) $(STAGE_TCL) $(TOOL_VERSIONS) FORCE | $(ECO_MODULATOR)/logs $(ECO_MODULATOR)/reports
	@$(STAMP) $$@ $(2) $(3) $(4) $(STAGE_TCL) $(TOOL_VERSIONS) $(modulator_SDC) $$(call modulator_LIBS,slow) $(modulator_LEFS)

$(ECO_MODULATOR)/$(1).odb: $(ECO_MODULATOR)/$(1).stamp
	@echo "== eco: $(1)"
	@LEVEL=modulator TOP=$(modulator_TOP) STAGE=$(1) STAGE_IN=$(2) STAGE_OUT=$(ECO_MODULATOR)/$(1) \
	LEF_FILES="$(modulator_LEFS)" LIB_FILES="$$(call modulator_LIBS,slow)" SDC_FILE=$(modulator_SDC) \
	REPORTS=$(ECO_MODULATOR)/reports RCX_RULES=$(RCX_RULES) \
	$$(call PNR_RUN,$(ECO_MODULATOR)/logs/$(1).log) $(3) > /dev/null \
	  || { tail -20 $(ECO_MODULATOR)/logs/$(1).log; exit 1; }
	@grep -E "^(eco|worst|tns|Design area)|violations = |Found [0-9]+ (net|pin) violations" \
	  $(ECO_MODULATOR)/logs/$(1).log | tail -12
endef

# Edit, route and fill
$(eval $(call eco_stage,1_edit,$(ECO_MODULATOR)/start.odb,flow/eco/edit.tcl,$(ECO_MODULATOR)/patch.tcl flow/eco/scan.tcl $(ECO_SCAN_CHAINS) flow/modulator/layers.tcl flow/common/open_corners.tcl $(modulator_FAST_LIBS)))
$(eval $(call eco_stage,2_route,$(ECO_MODULATOR)/1_edit.odb,flow/modulator/detail_route.tcl,))
$(eval $(call eco_stage,final,$(ECO_MODULATOR)/2_route.odb,flow/modulator/final.tcl,))
$(ECO_MODULATOR)/1_edit.odb: export FAST_LIB_FILES = $(modulator_FAST_LIBS)
$(ECO_MODULATOR)/1_edit.odb: export ECO_PATCH = $(ECO_MODULATOR)/patch.tcl
$(ECO_MODULATOR)/1_edit.odb: export ECO_SCAN_CHAINS := $(ECO_SCAN_CHAINS)

# GDS, streamed as the frozen partition's
$(ECO_MODULATOR)/gds.stamp: $(ECO_MODULATOR)/final.odb $(STREAM) $(FILL) $(FILL_BLOCK) FORCE
	@$(STAMP) $@ $(ECO_MODULATOR)/final.def $(STREAM) $(FILL) $(FILL_BLOCK) $(LAYOUT_TECH) $(LAYER_MAP) \
	  $(modulator_LEFS) $(modulator_GDS_CELLS)

$(ECO_MODULATOR)/final.gds: $(ECO_MODULATOR)/gds.stamp
	@echo "== eco: GDS"
	$(call stream_run,$(ECO_MODULATOR)/final.def,$(ECO_MODULATOR)/streamed.gds,$(modulator_TOP),$(modulator_LEFS),$(modulator_GDS_CELLS)) \
	  > $(ECO_MODULATOR)/logs/gds.log 2>&1 || { tail -5 $(ECO_MODULATOR)/logs/gds.log; exit 1; }
	@echo "== eco: fill"
	@$(call fill_block_run,$(ECO_MODULATOR)/streamed.gds,$(modulator_TOP),$@) > $(ECO_MODULATOR)/logs/fill.log 2>&1 \
	  || { tail -5 $(ECO_MODULATOR)/logs/fill.log; exit 1; }
	@grep "^fill" $(ECO_MODULATOR)/logs/fill.log

# Views for the top, each corner in a session of its own
$(ECO_MODULATOR)/views.stamp: $(ECO_MODULATOR)/final.odb flow/modulator/views.tcl $(STAGE_TCL) FORCE
	@$(STAMP) $@ $(ECO_MODULATOR)/final.odb flow/modulator/views.tcl $(STAGE_TCL) $(modulator_SDC) \
	  $(foreach corner,$(CORNERS),$(call modulator_LIBS,$(corner)))

eco_view_run = echo "== eco: views, $(1) corner" && \
	LEVEL=modulator TOP=$(modulator_TOP) STAGE=views STAGE_IN=$(ECO_MODULATOR)/final.odb STAGE_OUT=$(ECO_MODULATOR_VIEWS)/modulator \
	LEF_FILES="$(modulator_LEFS)" LIB_FILES="$(call modulator_LIBS,$(1))" SDC_FILE=$(ECO_MODULATOR_VIEWS)/modulator_views.sdc \
	CORNER=$(1) REPORTS=$(ECO_MODULATOR)/reports RCX_RULES=$(RCX_RULES) \
	$(call PNR_RUN,$(ECO_MODULATOR)/logs/views_$(1).log) flow/modulator/views.tcl > /dev/null

$(ECO_MODULATOR_LEF) $(ECO_MODULATOR_LIBS) &: $(ECO_MODULATOR)/views.stamp
	@mkdir -p $(ECO_MODULATOR_VIEWS)
	@grep -v "^ *set_driving_cell" $(modulator_SDC) > $(ECO_MODULATOR_VIEWS)/modulator_views.sdc
	@$(foreach corner,$(CORNERS),$(call eco_view_run,$(corner)) && ) true
	@python3 flow/views/views.py corners $(foreach corner,fast typ slow,--view $(corner)=$(ECO_MODULATOR_VIEWS)/modulator_$(corner).lib)

# Instances touched in each lane, against the signed-off database
$(ECO_MODULATOR)/reports/eco_touched.txt: $(ECO_MODULATOR)/final.odb $(ECO_MODULATOR)/start.odb flow/eco/touched.py
	@python3 flow/eco/touched.py --start $(ECO_MODULATOR)/start --final $(ECO_MODULATOR)/final \
	  --edits $(ECO_MODULATOR)/reports/eco_edit.txt --out $@

.PHONY: eco-modulator views-modulator-eco equiv-modulator-eco
eco-modulator: $(ECO_MODULATOR)/final.gds $(ECO_MODULATOR)/reports/eco_touched.txt
views-modulator-eco: $(ECO_MODULATOR_LEF) $(ECO_MODULATOR_LIBS)

# Equivalence of the changed netlist with the changed RTL
equiv-modulator-eco: $(ECO_MODULATOR)/final.odb
	LEVEL=modulator TOP=$(modulator_TOP) NETLIST=$(ECO_MODULATOR)/final.v RTL_FILES="$(ECO_modulator_RTL)" BLACKBOX="" \
	LIB_FILES="$(modulator_SYNTH_LIBS)" STAGES=$(ECO_MODULATOR)/stages CLOCKS="$(modulator_CLOCKS)" \
	$(EQUIV_SCRIPT) $(ECO_MODULATOR)/equiv

# Chip GDS over the changed partition. The top keeps its netlist, placement,
# routing and seal ring, and only the partition's layout under it changes.
$(ECO_HARZ_TSP)/gds.stamp: $(B)/harz_tsp/final.gds $(ECO_MODULATOR)/final.gds $(ECO_MODULATOR_LEF) FORCE | $(ECO_HARZ_TSP)/logs
	@$(STAMP) $@ $(B)/harz_tsp/final.def $(B)/harz_tsp/sealring.gds $(HARZ_TSP_FLOW)/gds.py $(FILL) $(LAYOUT_TECH) $(LAYER_MAP) \
	  $(harz_tsp_LEFS) $(HARZ_TSP_GDS_CELLS) $(ECO_MODULATOR)/final.gds $(ECO_MODULATOR_LEF)

$(ECO_HARZ_TSP_GDS): $(ECO_HARZ_TSP)/gds.stamp
	@echo "== eco: chip GDS over the changed partition"
	@python3 $(HARZ_TSP_FLOW)/gds.py --def $(B)/harz_tsp/final.def --top $(harz_tsp_TOP) --lyt $(LAYOUT_TECH) \
	  --layer-map $(LAYER_MAP) $(addprefix --lef ,$(filter-out $(MODULATOR_LEF),$(harz_tsp_LEFS)) $(ECO_MODULATOR_LEF)) \
	  $(addprefix --cells ,$(HARZ_TSP_GDS_CELLS)) --partition $(ECO_MODULATOR)/final.gds \
	  --seal $(B)/harz_tsp/sealring.gds --jobs $(THREADS) \
	  -o $@ > $(ECO_HARZ_TSP)/logs/gds.log 2>&1 || { tail -5 $(ECO_HARZ_TSP)/logs/gds.log; exit 1; }
	@grep -E "^(gds|fill):" $(ECO_HARZ_TSP)/logs/gds.log

.PHONY: gds-harz_tsp-eco
gds-harz_tsp-eco: $(ECO_HARZ_TSP_GDS)

# Design descriptions of the changed sources for sign-off, rewritten only
# when their content changes
$(ECO_DESIGNS)/%.json: $(ECO_SRC)/.patched flow/eco/design.py FORCE
	@mkdir -p $(@D)
	@python3 flow/eco/design.py --source $(ECO_SRC) --design $(ECO_SRC)/designs/$*.json -o $@.new > /dev/null
	@cmp -s $@.new $@ && rm $@.new || { mv $@.new $@; echo "eco: wrote $@"; }

.PHONY: eco-designs
eco-designs: $(ECO_DESIGNS)/modulator.json $(ECO_DESIGNS)/harz_tsp.json

# Sign-off of the changed partition, then of the chip over it, each in its
# own out folder; fails at the end if either failed
.PHONY: signoff-eco
signoff-eco: eco-designs eco-modulator views-modulator-eco $(ECO_HARZ_TSP_GDS)
	@failed=""; \
	signoff run signoff/modulator_eco.toml --out $(ECO_SIGNOFF)/modulator $(SIGNOFF_FLAGS) || failed="$$failed modulator_eco"; \
	$(MAKE) --no-print-directory views-partition-lib-eco \
	  && signoff run signoff/harz_tsp_eco.toml --out $(ECO_SIGNOFF)/harz_tsp $(SIGNOFF_FLAGS) || failed="$$failed harz_tsp_eco"; \
	if [ -n "$$failed" ]; then echo "signoff-eco: failed:$$failed"; exit 1; fi

# Flat timing of both levels with the changed partition in all four places
.PHONY: check-flat-eco
check-flat-eco:
	@$(MAKE) --no-print-directory check-flat SIGNOFF_OUT=$(ECO_SIGNOFF) CHECKS=$(B)/eco/checks
	@$(MAKE) --no-print-directory port-budgets CHECKS=$(B)/eco/checks MODULATOR_LEF=$(ECO_MODULATOR_LEF)

# Scan shift, four-state run, current density and routed floorplan of the
# chip over the changed partition
.PHONY: check-scan-eco check-xprop-eco check-em-eco check-floorplan-routed-eco
check-scan-eco: $(ECO_MODULATOR)/final.odb
	@$(MAKE) --no-print-directory check-scan CHECK_PARTITION_NETLIST=$(ECO_MODULATOR)/final.v \
	  CHECK_PARTITION_CHAINS=$(ECO_MODULATOR)/reports/scan_chains.txt CHECKS=$(B)/eco/checks

check-xprop-eco: $(ECO_MODULATOR)/final.odb
	@$(MAKE) --no-print-directory check-xprop CHECK_PARTITION_NETLIST=$(ECO_MODULATOR)/final.v \
	  CHECK_RTL="$(sort $(ECO_harz_tsp_RTL) $(ECO_modulator_RTL))" CHECKS=$(B)/eco/checks

check-em-eco:
	@$(MAKE) --no-print-directory check-em EM_RUNS=$(ECO_SIGNOFF) MODULATOR_LEF=$(ECO_MODULATOR_LEF)

check-floorplan-routed-eco: $(ECO_MODULATOR)/final.odb
	@$(MAKE) --no-print-directory check-floorplan-routed CHECK_PARTITION_DEF=$(ECO_MODULATOR)/final.def

# SRAM inputs of the changed partition against asynchronous resets. The
# chip over it keeps the top's netlist, which check-sram-reset covers.
.PHONY: check-sram-reset-eco
check-sram-reset-eco: $(ECO_MODULATOR)/synth.v $(ECO_MODULATOR)/final.odb
	@$(MAKE) --no-print-directory check-sram-reset CHECKS=$(B)/eco/checks SRAM_RESET_CHIP= \
	  SRAM_RESET_PARTITION="modulator_eco-synth=$(ECO_MODULATOR)/synth.v modulator_eco-routed=$(ECO_MODULATOR)/final.v"

.PHONY: check-gds-partition-eco
check-gds-partition-eco: $(ECO_HARZ_TSP_GDS) $(ECO_MODULATOR)/final.gds
	@$(MAKE) --no-print-directory check-gds-partition CHECK_CHIP_GDS=$(ECO_HARZ_TSP_GDS) \
	  CHECK_PARTITION_GDS=$(ECO_MODULATOR)/final.gds CHECKS=$(B)/eco/checks

# Bench, coverage and mutants of the patched partition, for continuous
# integration. The chip over it shares the chip's draw, which make signoff
# runs.
.PHONY: bench-eco
bench-eco: eco-designs
	signoff run signoff/modulator_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(ECO_SIGNOFF)/modulator.bench
