# Harz-TSP implementation

include tools/tools.mk
include flow/common/common.mk
-include flow/harz_tsp/rules.mk

LEVELS := modulator harz_tsp
rparen := )
comma := ,
SYNTH_EFFORT ?= medium
SCAN_CHAINS := 3
export THREADS DONT_USE SCAN_CHAINS

.DEFAULT_GOAL := place

# Synthesis
modulator_SYNTH_LIBS := $(CELL_LIB_slow) $(call sram_lib,$(modulator_SRAMS),slow)
modulator_SYNTH_LEFS := $(CELL_LEF) $(call sram_lef,$(modulator_SRAMS))
harz_tsp_SYNTH_LIBS  := $(CELL_LIB_slow) $(IO_LIB_slow) $(call sram_lib,$(harz_tsp_SRAMS),slow)
harz_tsp_SYNTH_LEFS  := $(CELL_LEF) $(IO_LEF) $(call sram_lef,$(harz_tsp_SRAMS))

define synth_rules
$(B)/$(1)/synth.stamp: $$($(1)_RTL) $(SYNTH_SCRIPT) $$($(1)_SDC) $(TOOL_VERSIONS) FORCE | $(B)/$(1)/logs $(B)/$(1)/reports
	@$(STAMP) $$@ $$($(1)_RTL) $(SYNTH_SCRIPT) $$($(1)_SDC) $(TOOL_VERSIONS) $$($(1)_SYNTH_LIBS) $$($(1)_SYNTH_LEFS) $(TECH_LEF)

$(B)/$(1)/synth.v: $(B)/$(1)/synth.stamp
	@echo "== $(1): synthesis"
	SYNTH_TOP=$$($(1)_TOP) SYNTH_DIR=$(B)/$(1) SYNTH_FILES="$$($(1)_RTL)" SYNTH_BLACKBOX="$$($(1)_BLACKBOX)" \
	SYNTH_LIBS="$$($(1)_SYNTH_LIBS)" SYNTH_LEFS="$$($(1)_SYNTH_LEFS)" TECH_LEF=$(TECH_LEF) \
	SYNTH_SDC=$$($(1)_SDC) SYNTH_RESET=rst_n SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$$(call SYNTH_RUN,$(B)/$(1)) > $(B)/$(1)/logs/synth.log 2>&1 || { tail -20 $(B)/$(1)/logs/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(B)/$(1)/synth_results.txt

.PHONY: synth-$(1)
synth-$(1): $(B)/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Partition layout
$(eval $(call layout_stage,modulator,2_floorplan,$(B)/modulator/synth.v,flow/modulator/floorplan.tcl,flow/common/scan_cells.tcl))
$(eval $(call layout_stage,modulator,3_scan,$(B)/modulator/2_floorplan.odb,flow/modulator/scan.tcl,flow/common/scan_swap.tcl flow/common/scan_cells.tcl))
$(eval $(call layout_stage,modulator,4_pdn,$(B)/modulator/3_scan.odb,flow/modulator/pdn.tcl,))
$(eval $(call layout_stage,modulator,5_global_place,$(B)/modulator/4_pdn.odb,flow/modulator/global_place.tcl,))
$(eval $(call layout_stage,modulator,6_stitch,$(B)/modulator/5_global_place.odb,flow/modulator/stitch.tcl,flow/common/scan_stitch.tcl flow/common/scan_cells.tcl))
$(eval $(call layout_stage,modulator,7_place,$(B)/modulator/6_stitch.odb,flow/modulator/detail_place.tcl,))
modulator_PLACED := $(B)/modulator/7_place.odb

# Partition clock tree and routing. Repair runs with the fast corner loaded
# as well, and detailed routing on 8 threads.
modulator_FAST_LIBS = $(call modulator_LIBS,fast)
$(eval $(call layout_stage,modulator,8_cts,$(B)/modulator/7_place.odb,flow/modulator/clock_tree.tcl,flow/modulator/spares.tcl flow/modulator/sram_clock.tcl))
$(eval $(call layout_stage,modulator,9_repair,$(B)/modulator/8_cts.odb,flow/modulator/repair.tcl,flow/common/open_corners.tcl $(modulator_FAST_LIBS)))
$(eval $(call layout_stage,modulator,10_global_route,$(B)/modulator/9_repair.odb,flow/modulator/global_route.tcl,flow/modulator/layers.tcl flow/common/open_corners.tcl $(modulator_FAST_LIBS)))
$(eval $(call layout_stage,modulator,11_detail_route,$(B)/modulator/10_global_route.odb,flow/modulator/detail_route.tcl,))
$(eval $(call layout_stage,modulator,final,$(B)/modulator/11_detail_route.odb,flow/modulator/final.tcl,))
$(B)/modulator/9_repair.odb $(B)/modulator/10_global_route.odb: export FAST_LIB_FILES = $(modulator_FAST_LIBS)
$(B)/modulator/11_detail_route.odb: private THREADS = 8
modulator_ROUTED := $(B)/modulator/final.odb
modulator_GDS_CELLS = $(CELL_GDS) $(call sram_gds,$(modulator_SRAMS))

$(B)/modulator/gds.stamp: $(modulator_ROUTED) $(STREAM) $(FILL) $(FILL_BLOCK) FORCE
	@$(STAMP) $@ $(basename $(modulator_ROUTED)).def $(STREAM) $(FILL) $(FILL_BLOCK) $(LAYOUT_TECH) $(LAYER_MAP) \
	  $(modulator_LEFS) $(modulator_GDS_CELLS)

$(B)/modulator/final.gds: $(B)/modulator/gds.stamp
	@echo "== modulator: GDS"
	$(call stream_run,$(basename $(modulator_ROUTED)).def,$(B)/modulator/streamed.gds,$(modulator_TOP),$(modulator_LEFS),$(modulator_GDS_CELLS)) \
	  > $(B)/modulator/logs/gds.log 2>&1 || { tail -5 $(B)/modulator/logs/gds.log; exit 1; }
	@echo "== modulator: fill"
	@$(call fill_block_run,$(B)/modulator/streamed.gds,$(modulator_TOP),$@) > $(B)/modulator/logs/fill.log 2>&1 \
	  || { tail -5 $(B)/modulator/logs/fill.log; exit 1; }
	@grep "^fill" $(B)/modulator/logs/fill.log

.PHONY: route-modulator gds-modulator
route-modulator: $(modulator_ROUTED)
gds-modulator: $(B)/modulator/final.gds

# Timing of the routed partition in each mode at the slow and fast corners,
# one session each
modulator_MODES := func shift
modulator_TIMING := $(foreach mode,$(modulator_MODES),$(foreach corner,slow fast,$(B)/modulator/reports/final_$(mode)_$(corner).txt))

$(B)/modulator/timing.stamp: $(modulator_ROUTED) flow/modulator/report.tcl flow/modulator/sram_clock.tcl $(STAGE_TCL) FORCE
	@$(STAMP) $@ $(modulator_ROUTED) flow/modulator/report.tcl flow/modulator/sram_clock.tcl $(STAGE_TCL) $(modulator_SDC) $(modulator_SDC_shift) \
	  $(call modulator_LIBS,slow) $(call modulator_LIBS,fast)

timing_run = echo "== modulator: timing, $(1) mode, $(2) corner" && \
	LEVEL=modulator TOP=modulator STAGE=timing STAGE_IN=$(modulator_ROUTED) MODE=$(1) CORNER=$(2) \
	LEF_FILES="$(modulator_LEFS)" LIB_FILES="$(call modulator_LIBS,$(2))" \
	SDC_FILE=$(if $(filter shift,$(1)),$(modulator_SDC_shift),$(modulator_SDC)) \
	REPORTS=$(B)/modulator/reports RCX_RULES=$(RCX_RULES) \
	$(call PNR_RUN,$(B)/modulator/logs/timing_$(1)_$(2).log) flow/modulator/report.tcl > /dev/null && \
	cat $(B)/modulator/reports/final_$(1)_$(2).txt

$(modulator_TIMING) &: $(B)/modulator/timing.stamp
	@$(foreach mode,$(modulator_MODES),$(foreach corner,slow fast,$(call timing_run,$(mode),$(corner)) && )) true

.PHONY: timing-modulator
timing-modulator: $(modulator_TIMING)

# Picture of the routed partition
$(B)/modulator/modulator_final.png: $(modulator_ROUTED) flow/common/picture.tcl
	LEF_FILES="$(modulator_LEFS)" DEF_FILE=$(basename $(modulator_ROUTED)).def PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen $(VIEWER) flow/common/picture.tcl > $(B)/modulator/logs/picture_final.log 2>&1

harz_tsp_PLACED ?= $(B)/harz_tsp/9_place.odb

# Partition views for the top, from the routed partition. Each corner is
# written in a session of its own, since a session with several corners gives
# every view the slow clock-to-output; every delay of the models must then
# grow from the fast corner to the slow. The constraints are read without their
# port drivers, which the timing model would otherwise count into every arc.
MODULATOR_LIBS := $(foreach corner,$(CORNERS),$(MODULATOR_VIEWS)/modulator_$(corner).lib)
MODULATOR_VIEWS_SDC := $(MODULATOR_VIEWS)/modulator_views.sdc

$(B)/modulator/views.stamp: $(modulator_ROUTED) flow/modulator/views.tcl $(STAGE_TCL) FORCE
	@$(STAMP) $@ $(modulator_ROUTED) flow/modulator/views.tcl $(STAGE_TCL) $(modulator_SDC) \
	  $(foreach corner,$(CORNERS),$(call modulator_LIBS,$(corner)))

view_run = echo "== modulator: views, $(1) corner" && \
	LEVEL=modulator TOP=modulator STAGE=views STAGE_IN=$(modulator_ROUTED) STAGE_OUT=$(MODULATOR_VIEWS)/modulator \
	LEF_FILES="$(modulator_LEFS)" LIB_FILES="$(call modulator_LIBS,$(1))" SDC_FILE=$(MODULATOR_VIEWS_SDC) CORNER=$(1) \
	REPORTS=$(B)/modulator/reports RCX_RULES=$(RCX_RULES) $(call PNR_RUN,$(B)/modulator/logs/views_$(1).log) flow/modulator/views.tcl > /dev/null

$(MODULATOR_LEF) $(MODULATOR_LIBS) &: $(B)/modulator/views.stamp
	@mkdir -p $(MODULATOR_VIEWS)
	@grep -v "^ *set_driving_cell" $(modulator_SDC) > $(MODULATOR_VIEWS_SDC)
	@$(foreach corner,$(CORNERS),$(call view_run,$(corner)) && ) true
	@python3 flow/views/views.py corners $(foreach corner,fast typ slow,--view $(corner)=$(MODULATOR_VIEWS)/modulator_$(corner).lib)

.PHONY: views-modulator place-modulator place-harz_tsp place
views-modulator: $(MODULATOR_LEF) $(MODULATOR_LIBS)
place-modulator: $(modulator_PLACED)
place-harz_tsp: $(harz_tsp_PLACED)
place: place-modulator views-modulator place-harz_tsp

# Pictures of the placed layouts, and equivalence of the routed netlists
define placed_rules
$(B)/$(1)/$(1)_placed.png: $$($(1)_PLACED) flow/common/picture.tcl
	LEF_FILES="$$($(1)_LEFS)" DEF_FILE=$$(basename $$($(1)_PLACED)).def PICTURE=$$@ \
	QT_QPA_PLATFORM=offscreen $(VIEWER) flow/common/picture.tcl > $(B)/$(1)/logs/picture.log 2>&1

.PHONY: equiv-$(1)
equiv-$(1): $(B)/$(1)/final.odb
	LEVEL=$(1) TOP=$$($(1)_TOP) NETLIST=$(B)/$(1)/final.v RTL_FILES="$$($(1)_RTL)" \
	BLACKBOX="$$($(1)_BLACKBOX)" LIB_FILES="$$($(1)_SYNTH_LIBS)" STAGES=$(B)/$(1)/stages CLOCKS="$$($(1)_CLOCKS)" \
	$(EQUIV_SCRIPT) $(B)/$(1)/equiv
endef
modulator_CLOCKS := clk
harz_tsp_CLOCKS := core_clk bst_clk spi_sclk
$(foreach level,$(LEVELS),$(eval $(call placed_rules,$(level))))

.PHONY: pictures equiv
pictures: $(foreach level,$(LEVELS),$(B)/$(level)/$(level)_placed.png)
equiv: $(foreach level,$(LEVELS),equiv-$(level))

# Sign-off, each level in its own out folder; a command fails at the end if
# any level failed
each_level = failed=""; for level in $(LEVELS); do $(1) || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: bench early signoff signoff-levels ci validate
bench:
	@$(call each_level,signoff run signoff/$$level.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(THREADS) \
	  --out $(B)/signoff/$$level.bench)

early: $(modulator_PLACED) $(harz_tsp_PLACED)
	@$(call each_level,signoff run signoff/$$level.toml -j $(THREADS) --early $$(case $$level in \
	  $(foreach level,$(LEVELS),$(level)$(rparen) echo $(basename $($(level)_PLACED)).def;;) esac))

validate:
	@$(call each_level,signoff validate signoff/$$level.toml)

# The whole sign-off of both levels, the partition first, then of the
# ramp-table change over them, then of revision A1 on the chip over the
# changed partition, then the project's own checks on the signed-off
# layouts and on the changed ones, and last the hand-off views.
# The chip's run times each partition with the timing models written from
# that partition's own sign-off parasitics.
# It runs with the release bars, under which nothing may be open;
# SIGNOFF_FLAGS= runs it without them.
SIGNOFF_FLAGS ?= --release
signoff-levels: place gds-modulator gds-harz_tsp
	@failed=""; \
	signoff run signoff/modulator.toml $(SIGNOFF_FLAGS) || failed=" modulator"; \
	$(MAKE) --no-print-directory views-partition-lib && signoff run signoff/harz_tsp.toml $(SIGNOFF_FLAGS) \
	  || failed="$$failed harz_tsp"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

SIGNOFF_STEPS := signoff-levels signoff-eco signoff-a1 checks check-flat-eco check-scan-eco check-xprop-eco check-em-eco \
                 check-sram-reset-eco check-floorplan-routed check-floorplan-routed-eco check-tm2 check-gds-partition \
                 check-gds-partition-eco checks-a1 check-fill-timing check-pads power-corners views
signoff:
	@echo "signoff: commit $$(git rev-parse --short=12 HEAD)$$([ -z "$$(git status --porcelain)" ] || echo -dirty)"
	@failed=""; \
	for check in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Continuous integration runs every check of CI_CHECKS once, in lanes that
# run side by side. A lane runs its checks one after the other with its own
# thread count, so that the lanes together never use more than 15 cores. The
# flow lane keeps the thread counts that the layout stages set for themselves.
# Each check's output is printed whole when it ends, with its verdict, and the
# run fails at the end if any check failed.
CI_CHECKS := validate bench place early route-modulator route-harz_tsp gate-modulator-routed gate-harz_tsp-routed \
             equiv pictures check-floorplan check-scan check-xprop eco-model bench-eco eco-modulator equiv-modulator-eco \
             check-scan-eco check-xprop-eco a1-model bench-a1 gate-equiv gate-rates mutant-equiv check-sram-reset-synth

CI_LANES := flow levels proofs
CI_LANE_flow := place check-sram-reset-synth early route-modulator route-harz_tsp gate-modulator-routed gate-harz_tsp-routed equiv pictures \
                check-floorplan check-scan check-xprop eco-modulator equiv-modulator-eco check-scan-eco check-xprop-eco \
                gate-rates mutant-equiv eco-model bench-eco
CI_LANE_levels := validate bench
CI_LANE_proofs := gate-equiv a1-model bench-a1
CI_THREADS_levels := 6
CI_THREADS_proofs := 1
CI_THREADS_bench-eco := 8
CI_OUT := $(B)/ci

ci_lane_checks := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
ifneq ($(sort $(ci_lane_checks)) $(words $(ci_lane_checks)),$(sort $(CI_CHECKS)) $(words $(CI_CHECKS)))
$(error the CI lanes must hold every check of CI_CHECKS exactly once)
endif

# The sources of both changes are patched once, before the lanes start. The
# lanes then take them as they are (make -o), because two lanes that each
# checked the same stamp could patch a copy again while the other reads it.
CI_SHARED := $(B)/eco/src.stamp $(B)/a1/src.stamp

# Run one check: $(call ci_check,NAME,TARGETS,MAKE ARGUMENTS)
ci_check = echo "== ci: $(1) started"; start=$$(date +%s); \
	if $(MAKE) --no-print-directory CI_SERIAL=1 $(3) $(2) > $(CI_OUT)/$(1).log 2>&1; then verdict=passed; \
	else verdict=FAILED; echo $(1) >> $(CI_OUT)/failed; fi; \
	{ flock 9; cat $(CI_OUT)/$(1).log; echo "== ci: $(1) $$verdict in $$(($$(date +%s) - start)) s"; } 9> $(CI_OUT)/print.lock

# Checks inside a lane run one at a time, whatever make -j the lanes got
ifdef CI_SERIAL
.NOTPARALLEL:
endif

# A check's thread count is its own, else its lane's, else the flow's
ci_threads = $(addprefix THREADS=,$(firstword $(CI_THREADS_$(1)) $(CI_THREADS_$(2))))

define ci_lane
.PHONY: ci-lane-$(1)
ci-lane-$(1):
	@$$(foreach check,$$(CI_LANE_$(1)),$$(call ci_check,$$(check),$$(check),$$(addprefix -o ,$$(CI_SHARED)) $$(call ci_threads,$$(check),$(1)));)
endef
$(foreach lane,$(CI_LANES),$(eval $(call ci_lane,$(lane))))

.PHONY: ci
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@echo "== ci: commit $$(git rev-parse --short=12 HEAD 2>/dev/null), lanes$(foreach lane,$(CI_LANES), $(lane):$(words $(CI_LANE_$(lane)))$(if $(CI_THREADS_$(lane)),:THREADS=$(CI_THREADS_$(lane))))"
	@$(call ci_check,sources,eco-sources a1-sources,)
	@$(MAKE) --no-print-directory -j $(words $(CI_LANES)) $(addprefix ci-lane-,$(CI_LANES))
	@total=$$(($(words $(CI_CHECKS)) + 1)); failed=$$(cat $(CI_OUT)/failed 2>/dev/null | wc -l); \
	if [ $$failed -ne 0 ]; then echo "== ci: failed:" $$(cat $(CI_OUT)/failed); else echo "== ci: passed"; fi; \
	echo "ci: $$((total - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: clean
clean:
	rm -rf $(addprefix $(B)/,$(LEVELS))

# Flow gate of the last layout
include flow/common/gate.mk

# Project checks beyond sign-off
-include flow/checks/rules.mk

# Clock gates: proofs against release 1.0 and enable rates on the workload
include flow/checks/gate_equiv.mk
include flow/checks/gate_rates.mk
include flow/checks/mutant_equiv.mk

# The README's layout pictures, scaled down from the routed layouts' pictures
doc/images/harz_tsp_routed.png: $(B)/harz_tsp/harz_tsp_routed.png
	@mkdir -p doc/images
	convert $< -resize 800x800 -colors 64 $@

doc/images/modulator_final.png: $(B)/modulator/modulator_final.png
	@mkdir -p doc/images
	convert $< -resize 800x800 -colors 64 $@

.PHONY: doc-pictures
doc-pictures: doc/images/harz_tsp_routed.png doc/images/modulator_final.png

# Ramp-table change: patched sources, the database change and its sign-off
-include eco/rules.mk
-include eco/a1/rules.mk
-include flow/eco/rules.mk
-include flow/a1/rules.mk

# Timing with the metal fill of every configuration
include flow/checks/fill.mk

# Hand-off views of every level
-include flow/views/rules.mk
