# Hand-off views

VIEWS        := $(B)/views
VIEWS_FLOW   := flow/views
VIEWS_SCRIPT := $(VIEWS_FLOW)/views.py
VIEWS_ROUTED := modulator harz_tsp modulator_eco harz_tsp_a1
VIEWS_MODES  := func shift
VIEWS_LIB_CORNERS  := slow fast
VIEWS_PARTITION_LIB_CORNERS := slow typ fast
VIEWS_SPEF_CORNERS := slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C
views_spef_names   := $(foreach pair,$(VIEWS_SPEF_CORNERS),$(firstword $(subst =, ,$(pair))))

# ECO database, taken by path until the ECO rules name it. Without those
# rules an ECO file is a prerequisite only once it exists, and a view that
# needs a missing one is left out and named by the manifest.
ECO_MODULATOR       ?= $(B)/eco/modulator
ECO_MODULATOR_VIEWS ?= $(ECO_MODULATOR)/views
ECO_HARZ_TSP_GDS    ?= $(B)/eco/harz_tsp/final.gds
views_eco_input = $(if $(wildcard flow/eco/rules.mk),$(1),$(wildcard $(1)))

# Sources of each level
views_modulator_top     := modulator
views_modulator_routed  := $(B)/modulator/final.odb
views_modulator_ready   := $(B)/modulator/final.odb
views_modulator_gds     := $(B)/modulator/final.gds
views_modulator_lef     := $(MODULATOR_LEF)
views_modulator_lib      = $(VIEWS)/modulator/modulator_$(1).lib
views_modulator_libs     = $(call modulator_LIBS,$(1))
views_modulator_sdc      = constraints/modulator_$(1).sdc
views_modulator_signoff := $(B)/signoff/modulator
views_modulator_lib_corners = $(VIEWS_PARTITION_LIB_CORNERS)

views_harz_tsp_top     := harz_tsp
views_harz_tsp_routed  := $(B)/harz_tsp/final.odb
views_harz_tsp_ready   := $(B)/harz_tsp/final.odb
views_harz_tsp_gds     := $(B)/harz_tsp/final.gds
views_harz_tsp_lef     := $(VIEWS)/harz_tsp/harz_tsp.lef
views_harz_tsp_lib      = $(VIEWS)/harz_tsp/harz_tsp_$(1).lib
views_harz_tsp_libs     = $(call harz_tsp_LIBS,$(1))
views_harz_tsp_sdc      = constraints/harz_tsp_$(1).sdc
views_harz_tsp_signoff := $(B)/signoff/harz_tsp

views_modulator_eco_top     := modulator
views_modulator_eco_routed  := $(ECO_MODULATOR)/final.odb
views_modulator_eco_ready    = $(call views_eco_input,$(ECO_MODULATOR)/final.odb)
views_modulator_eco_gds     := $(ECO_MODULATOR)/final.gds
views_modulator_eco_lef     := $(ECO_MODULATOR_VIEWS)/modulator.lef
views_modulator_eco_lib      = $(VIEWS)/modulator_eco/modulator_$(1).lib
views_modulator_eco_libs     = $(call modulator_LIBS,$(1))
views_modulator_eco_sdc      = constraints/modulator_$(1).sdc
views_modulator_eco_signoff := $(B)/eco/signoff/modulator
views_modulator_eco_lib_corners = $(VIEWS_PARTITION_LIB_CORNERS)

# The chip over the ECO partition has views of its own only for its GDS and
# its timing model
views_harz_tsp_eco_top := harz_tsp

# Revision A1, the metal change on the chip over the ECO partition: its GDS,
# netlist, parasitics and constraints
A1 ?= $(B)/a1/harz_tsp
views_harz_tsp_a1_top     := harz_tsp
views_harz_tsp_a1_routed  := $(A1)/final.odb
views_harz_tsp_a1_ready    = $(call views_eco_input,$(A1)/final.odb)
views_harz_tsp_a1_gds     := $(A1)/final.gds
views_harz_tsp_a1_libs     = $(CELL_LIB_$(1)) $(IO_LIB_$(1)) $(call sram_lib,$(harz_tsp_SRAMS),$(1)) $(VIEWS)/modulator_eco/modulator_$(1).lib
views_harz_tsp_a1_sdc      = constraints/harz_tsp_$(1).sdc
views_harz_tsp_a1_signoff := $(B)/a1/signoff/harz_tsp

# Run the router on one view: $(call views_run,LEVEL,INPUT,LIBS,SDC,SCRIPT,LOG) with VIEW_FILE set
views_run = LEVEL=$(1) TOP=$(views_$(1)_top) STAGE=views STAGE_IN=$(2) LIB_FILES="$(3)" SDC_FILE=$(4) \
	RCX_RULES=$(RCX_RULES) $(call PNR_RUN,$(VIEWS)/logs/$(6).log) $(5) > /dev/null \
	|| { tail -20 $(VIEWS)/logs/$(6).log; exit 1; }

# Leave the target out, and say why, when an input is missing
views_have = missing=""; for file in $(1); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "views: $@ not written, missing:$$missing"; rm -f $@; exit 0; fi

# Constraints and parasitics of a routed level: $(call views_level_rules,LEVEL)
# The parasitics are the level's sign-off run's when that run read this very
# layout, and an extraction of its own otherwise.
define views_level_rules
$(VIEWS)/$(1)/$$(views_$(1)_top)_%.sdc: $$(views_$(1)_ready) constraints/$$(views_$(1)_top)_%.sdc $(VIEWS_FLOW)/sdc.tcl $(STAGE_TCL) | $(VIEWS)/logs
	@$$(call views_have,$$(views_$(1)_routed)); \
	mkdir -p $$(@D); \
	echo "== views: $(1) constraints, $$* mode"; \
	VIEW_FILE=$$@ $$(call views_run,$(1),$$(views_$(1)_routed),$$(call views_$(1)_libs,slow),$$(call views_$(1)_sdc,$$*),$(VIEWS_FLOW)/sdc.tcl,$(1)_sdc_$$*)

$(foreach corner,$(views_spef_names),$(VIEWS)/$(1)/$$(views_$(1)_top)_$(corner).spef) &: $$(views_$(1)_ready) $(VIEWS_SCRIPT) FORCE | $(VIEWS)/logs
	@mkdir -p $(VIEWS)/$(1) $(VIEWS)/work
	@layout=$$(basename $$(views_$(1)_routed)).def; \
	take="python3 $(VIEWS_SCRIPT) parasitics --layout $$$$layout --signoff $$(views_$(1)_signoff) \
	  --extracted $(VIEWS)/work/$(1).spef --out $(VIEWS)/$(1)/$$(views_$(1)_top) $(addprefix --corner ,$(VIEWS_SPEF_CORNERS))"; \
	$$$$take; status=$$$$?; \
	if [ $$$$status -eq 3 ]; then \
	  echo "== views: $(1) parasitics"; \
	  VIEW_FILE=$(VIEWS)/work/$(1).spef $$(call views_run,$(1),$$(views_$(1)_routed),,$$(call views_$(1)_sdc,func),$(VIEWS_FLOW)/extract.tcl,$(1)_extract); \
	  $$$$take --accept; \
	else \
	  exit $$$$status; \
	fi
endef
$(foreach level,$(VIEWS_ROUTED),$(eval $(call views_level_rules,$(level))))

# Partition timing model of each corner, from the parasitics delivered with
# it, in a session of its own. The constraints are read without their port
# drivers, which the model would otherwise count into every arc.
define views_partition_lib
$(VIEWS)/$(1)/modulator_$(2).lib: $$(views_$(1)_ready) $(VIEWS)/$(1)/modulator_$(2).spef $(modulator_SDC) \
    $(VIEWS_FLOW)/timing_model.tcl $(STAGE_TCL) | $(VIEWS)/logs
	@$$(call views_have,$$(views_$(1)_routed)); \
	mkdir -p $(VIEWS)/work; \
	grep -v "^ *set_driving_cell" $(modulator_SDC) > $(VIEWS)/work/$(1)_views.sdc; \
	echo "== views: $(1) timing model, $(2) corner"; \
	CORNER=$(2) SPEF_FILE=$(VIEWS)/$(1)/modulator_$(2).spef VIEW_FILE=$$@ \
	$$(call views_run,$(1),$$(views_$(1)_routed),$$(call modulator_LIBS,$(2)),$(VIEWS)/work/$(1)_views.sdc,$(VIEWS_FLOW)/timing_model.tcl,$(1)_lib_$(2))
endef
$(foreach level,modulator modulator_eco,$(foreach corner,$(VIEWS_PARTITION_LIB_CORNERS),$(eval $(call views_partition_lib,$(level),$(corner)))))

# The chip's sign-off times the partitions with these models, so each is
# written after its partition's sign-off run and before the chip's. Stop
# where a corner's parasitics are not that run's, or where a model's delays
# do not grow from the fast corner to the slow.
views_corner_order = python3 $(VIEWS_SCRIPT) corners $(foreach corner,$(2),--view $(corner)=$(VIEWS)/$(1)/$(views_$(1)_top)_$(corner).lib)
views_from_signoff = $(call views_corner_order,$(1),fast typ slow) && found=$$(grep -c "(sign-off run " $(VIEWS)/work/$(1).parasitics 2>/dev/null); \
	if [ "$$found" != "$(words $(VIEWS_SPEF_CORNERS))" ]; then \
	  echo "views: FAIL, the $(1) timing models rest on sign-off's parasitics at $${found:-0} of $(words $(VIEWS_SPEF_CORNERS)) corners"; \
	  exit 1; \
	fi
.PHONY: views-partition-lib views-partition-lib-eco
views-partition-lib: $(foreach corner,$(VIEWS_PARTITION_LIB_CORNERS),$(VIEWS)/modulator/modulator_$(corner).lib)
	@$(call views_from_signoff,modulator)
views-partition-lib-eco: $(foreach corner,$(VIEWS_PARTITION_LIB_CORNERS),$(VIEWS)/modulator_eco/modulator_$(corner).lib)
	@$(call views_from_signoff,modulator_eco)

# Chip abstract
$(VIEWS)/harz_tsp/harz_tsp.lef: $(B)/harz_tsp/final.odb $(VIEWS_FLOW)/abstract.tcl | $(VIEWS)/logs
	@mkdir -p $(@D)
	@echo "== views: harz_tsp abstract"
	@STAGE_IN=$< VIEW_FILE=$@ $(call PNR_RUN,$(VIEWS)/logs/harz_tsp_abstract.log) $(VIEWS_FLOW)/abstract.tcl > /dev/null \
	  || { tail -20 $(VIEWS)/logs/harz_tsp_abstract.log; exit 1; }

# Chip bond pads in order, with their centres in this layout
$(VIEWS)/harz_tsp/harz_tsp_pads.txt: $(B)/harz_tsp/final.odb $(HARZ_TSP_FLOW)/settings.tcl $(VIEWS_SCRIPT)
	@mkdir -p $(@D)
	@python3 $(VIEWS_SCRIPT) pads --layout $(B)/harz_tsp/final.def --settings $(HARZ_TSP_FLOW)/settings.tcl --out $@

# Chip timing model of each corner, in the functional mode and in a session of
# its own. The top over the ECO partition differs only by that partition's
# timing view.
define views_timing_model
$(VIEWS)/harz_tsp/harz_tsp_$(1).lib: $(B)/harz_tsp/final.odb $(VIEWS)/harz_tsp/harz_tsp_$(1).spef $(VIEWS)/modulator/modulator_$(1).lib \
    constraints/harz_tsp_func.sdc $(VIEWS_FLOW)/timing_model.tcl $(STAGE_TCL) | $(VIEWS)/logs
	@echo "== views: harz_tsp timing model, $(1) corner"
	@CORNER=$(1) SPEF_FILE=$(VIEWS)/harz_tsp/harz_tsp_$(1).spef VIEW_FILE=$$@ \
	$$(call views_run,harz_tsp,$$<,$$(filter-out $(MODULATOR_VIEWS)/%,$$(call harz_tsp_LIBS,$(1))) $(VIEWS)/modulator/modulator_$(1).lib,constraints/harz_tsp_func.sdc,$(VIEWS_FLOW)/timing_model.tcl,harz_tsp_lib_$(1))

$(VIEWS)/harz_tsp_eco/harz_tsp_$(1).lib: $(B)/harz_tsp/final.odb $(VIEWS)/harz_tsp/harz_tsp_$(1).spef \
    $(VIEWS)/modulator_eco/modulator_$(1).lib \
    constraints/harz_tsp_func.sdc $(VIEWS_FLOW)/timing_model.tcl $(STAGE_TCL) | $(VIEWS)/logs
	@$$(call views_have,$(VIEWS)/modulator_eco/modulator_$(1).lib); \
	mkdir -p $$(@D); \
	echo "== views: harz_tsp_eco timing model, $(1) corner"; \
	CORNER=$(1) SPEF_FILE=$(VIEWS)/harz_tsp/harz_tsp_$(1).spef VIEW_FILE=$$@ \
	$$(call views_run,harz_tsp,$$<,$$(filter-out $(MODULATOR_VIEWS)/%,$$(call harz_tsp_LIBS,$(1))) $(VIEWS)/modulator_eco/modulator_$(1).lib,constraints/harz_tsp_func.sdc,$(VIEWS_FLOW)/timing_model.tcl,harz_tsp_eco_lib_$(1))
endef
$(foreach corner,$(VIEWS_LIB_CORNERS),$(eval $(call views_timing_model,$(corner))))

# The views of a level: $(call views_list,LEVEL,GDS,LEF,LIB,NETLIST,SPEF,SDC),
# where LIB, SPEF and SDC are functions of the corner or mode
views_list = --view $(1) gds $(2) $(views_$(1)_top).gds \
	--view $(1) lef $(3) $(views_$(1)_top).lef \
	$(foreach corner,$(or $(views_$(1)_lib_corners),$(VIEWS_LIB_CORNERS)),--view $(1) liberty $(call $(4),$(corner)) $(views_$(1)_top)_$(corner).lib) \
	--view $(1) netlist $(5) $(views_$(1)_top).v \
	$(foreach corner,$(views_spef_names),--view $(1) spef $(call $(6),$(corner)) $(views_$(1)_top)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),--view $(1) sdc $(call $(7),$(mode)) $(views_$(1)_top)_$(mode).sdc)

views_written_lib  = $(VIEWS)/harz_tsp_eco/harz_tsp_$(1).lib
views_top_spef     = $(VIEWS)/harz_tsp/harz_tsp_$(1).spef
views_top_sdc      = $(VIEWS)/harz_tsp/harz_tsp_$(1).sdc
views_level_spef   = $(VIEWS)/$(views_level)/$(views_$(views_level)_top)_$(1).spef
views_level_sdc    = $(VIEWS)/$(views_level)/$(views_$(views_level)_top)_$(1).sdc

views_a1_list = --view harz_tsp_a1 gds $(views_harz_tsp_a1_gds) harz_tsp.gds \
	--view harz_tsp_a1 netlist $(A1)/final.v harz_tsp.v \
	$(foreach corner,$(views_spef_names),--view harz_tsp_a1 spef $(VIEWS)/harz_tsp_a1/harz_tsp_$(corner).spef harz_tsp_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),--view harz_tsp_a1 sdc $(VIEWS)/harz_tsp_a1/harz_tsp_$(mode).sdc harz_tsp_$(mode).sdc) \
	--view harz_tsp_a1 pads $(VIEWS)/harz_tsp/harz_tsp_pads.txt harz_tsp_pads.txt

VIEWS_LIST = \
	$(views_a1_list) \
	$(foreach views_level,$(filter-out harz_tsp_a1,$(VIEWS_ROUTED)),$(call views_list,$(views_level),$(views_$(views_level)_gds),\
	  $(views_$(views_level)_lef),views_$(views_level)_lib,$(basename $(views_$(views_level)_routed)).v,views_level_spef,views_level_sdc)) \
	$(call views_list,harz_tsp_eco,$(ECO_HARZ_TSP_GDS),$(VIEWS)/harz_tsp/harz_tsp.lef,views_written_lib,$(B)/harz_tsp/final.v,\
	  views_top_spef,views_top_sdc) \
	--view harz_tsp pads $(VIEWS)/harz_tsp/harz_tsp_pads.txt harz_tsp_pads.txt \
	--view harz_tsp_eco pads $(VIEWS)/harz_tsp/harz_tsp_pads.txt harz_tsp_pads.txt

VIEWS_PRODUCTS := \
	$(foreach level,$(VIEWS_ROUTED),\
	  $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(level)/$(views_$(level)_top)_$(mode).sdc) \
	  $(foreach corner,$(views_spef_names),$(VIEWS)/$(level)/$(views_$(level)_top)_$(corner).spef)) \
	$(foreach level,modulator modulator_eco,$(foreach corner,$(VIEWS_PARTITION_LIB_CORNERS),$(VIEWS)/$(level)/modulator_$(corner).lib)) \
	$(VIEWS)/harz_tsp/harz_tsp.lef $(VIEWS)/harz_tsp/harz_tsp_pads.txt \
	$(foreach corner,$(VIEWS_LIB_CORNERS),$(VIEWS)/harz_tsp/harz_tsp_$(corner).lib $(VIEWS)/harz_tsp_eco/harz_tsp_$(corner).lib)

VIEWS_SOURCES = $(B)/modulator/final.gds $(B)/harz_tsp/final.gds $(MODULATOR_LEF) $(MODULATOR_LIBS) \
	$(call views_eco_input,$(ECO_MODULATOR)/final.gds $(ECO_MODULATOR)/final.v $(ECO_MODULATOR_VIEWS)/modulator.lef \
	  $(foreach corner,$(VIEWS_LIB_CORNERS),$(ECO_MODULATOR_VIEWS)/modulator_$(corner).lib) $(ECO_HARZ_TSP_GDS)) \
	$(call views_eco_input,$(A1)/final.gds $(A1)/final.v)

# Check the chip models' corner order, copy the views, write the manifest
# and fail on any view that is missing
.PHONY: views
views: $(VIEWS_SOURCES) $(VIEWS_PRODUCTS)
	@$(call views_corner_order,harz_tsp,fast slow)
	@$(call views_corner_order,harz_tsp_eco,fast slow)
	@python3 $(VIEWS_SCRIPT) collect --root $(VIEWS) --manifest $(VIEWS)/manifest.txt $(VIEWS_LIST)
