# Timing with the metal fill of the GDS that ships

FILL_TIMING := $(B)/checks/fill
FILL_TIMING_JOBS ?= 6
# The partition is timed in sign-off's own timer, whose figures it must
# repeat without the fill; the chip flat, as check-flat times it
FILL_PARTITION_TIMER := openroad -no_init -no_splash -exit -threads 2
FILL_CHIP_TIMER = $(PNR) -no_init -no_splash -exit -threads 2

# Each configuration's GDS, databases and sign-off parasitics
fill_partition_args = --partition-odb $(1)/modulator/layout/final.odb --partition-netlist $(1)/modulator/layout/final.v \
	--partition-parasitics $(1)/modulator/parasitics
fill_top_args = --top-odb $(1)/harz_tsp/layout/final.odb --top-netlist $(1)/harz_tsp/layout/final.v \
	--top-def $(1)/harz_tsp/layout/final.def --top-parasitics $(1)/harz_tsp/parasitics --pad-spef $(2)

fill_run = python3 flow/checks/fill_timing.py --name $(1) --work $(FILL_TIMING)/$(1) --rules $(RCX_RULES) \
	--extractor "$(SIGNOFF_EXTRACTOR)" --jobs $(FILL_TIMING_JOBS) \
	--sdc-func $($(2)_SDC) --sdc-shift $($(2)_SDC_shift) $(3)

# The top's port nets that abut their pads, written as check-flat does
fill_pads = mkdir -p $(FILL_TIMING)/$(1) && \
	LEF_FILES="$(FLAT_LEFS) $(2)" TOP_DEF=$(3)/harz_tsp/layout/final.def PAD_SPEF=$(FILL_TIMING)/$(1)/pad_nets.spef \
	$(call PNR_RUN,$(FILL_TIMING)/$(1)/pad_nets.log) flow/checks/pad_nets.tcl > /dev/null

.PHONY: check-fill-timing $(addprefix check-fill-timing-,modulator modulator_eco harz_tsp harz_tsp_eco harz_tsp_a1)
check-fill-timing-modulator:
	@$(call fill_run,modulator,modulator,--level partition --top modulator --gds $(B)/modulator/final.gds \
	  --timer "$(FILL_PARTITION_TIMER)" --signoff-report $(SIGNOFF_OUT)/modulator/report.json \
	  $(call fill_partition_args,$(SIGNOFF_OUT)) --lefs "$(modulator_LEFS)" \
	  --libs-slow "$(call modulator_LIBS,slow)" --libs-fast "$(call modulator_LIBS,fast)")

check-fill-timing-modulator_eco:
	@$(call fill_run,modulator_eco,modulator,--level partition --top modulator --gds $(ECO_MODULATOR)/final.gds \
	  --timer "$(FILL_PARTITION_TIMER)" --signoff-report $(ECO_SIGNOFF)/modulator/report.json \
	  $(call fill_partition_args,$(ECO_SIGNOFF)) --lefs "$(modulator_LEFS)" \
	  --libs-slow "$(call modulator_LIBS,slow)" --libs-fast "$(call modulator_LIBS,fast)")

# $(call fill_chip,NAME,GDS,SIGNOFF_OUT of the top,SIGNOFF_OUT of the partition,partition LEF)
define fill_chip
check-fill-timing-$(1):
	@$$(call fill_pads,$(1),$(5),$(3))
	@$$(call fill_run,$(1),harz_tsp,--level chip --top harz_tsp --gds $(2) --timer "$$(FILL_CHIP_TIMER)" \
	  $$(call fill_partition_args,$(4)) $$(call fill_top_args,$(3),$(FILL_TIMING)/$(1)/pad_nets.spef) \
	  --lefs "$$(FLAT_LEFS)" --libs-slow "$$(call FLAT_LIBS,slow)" --libs-fast "$$(call FLAT_LIBS,fast)")
endef
$(eval $(call fill_chip,harz_tsp,$(B)/harz_tsp/final.gds,$(SIGNOFF_OUT),$(SIGNOFF_OUT),$(MODULATOR_LEF)))
$(eval $(call fill_chip,harz_tsp_eco,$(B)/eco/harz_tsp/final.gds,$(ECO_SIGNOFF),$(ECO_SIGNOFF),$(ECO_MODULATOR_LEF)))
$(eval $(call fill_chip,harz_tsp_a1,$(A1)/final.gds,$(A1_SIGNOFF),$(ECO_SIGNOFF),$(ECO_MODULATOR_LEF)))

# Every configuration, failing at the end if any failed
check-fill-timing:
	@echo "== check: timing with the metal fill"
	@failed=""; \
	for name in modulator modulator_eco harz_tsp harz_tsp_eco harz_tsp_a1; do \
	  $(MAKE) --no-print-directory check-fill-timing-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-fill-timing: FAIL in$$failed"; exit 1; fi; echo "check-fill-timing: PASS"
