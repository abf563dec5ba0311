# Output pads simulated at the board's load

PADS_OUT      ?= $(CHECKS)/pads
PADS_DECK     ?= flow/checks/pads_deck.sp
PADS_JOBS     ?= 4
NGSPICE       ?= ngspice
NGSPICE_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice
IO_SPICE      := $(KIT)/sg13g2_io/spice/sg13g2_io.spi
PADS_SPEF_typ := typ_1p20V_25C

# The simulated delay and slew at 2.1 pF must lie within this fraction of
# the Liberty tables, or the simulation is taken to be set up wrong
PADS_TOLERANCE ?= 0.15

# Signed-off databases: the chip over the frozen partition, and revision A1
# over the changed partition. The FORMAT register of A1 is a spare flop.
PADS_A1_FORMAT := spare_g16_sdfrbpq_1_0/Q
pads_database = $(1),$(2)/harz_tsp/layout/final.v,$(3)/modulator/layout/final.v,$(2)/harz_tsp/parasitics,$(3)/modulator/parasitics,$(4)
PADS_DATABASES = $(call pads_database,a0,$(SIGNOFF_OUT),$(SIGNOFF_OUT),) \
                 $(call pads_database,a1,$(A1_SIGNOFF),$(ECO_SIGNOFF),$(PADS_A1_FORMAT))

.PHONY: check-pads
check-pads:
	@echo "== check: output pads at the board load"
	@command -v $(NGSPICE) > /dev/null || { echo "check-pads: FAIL $(NGSPICE) not found"; exit 1; }
	@mkdir -p $(PADS_OUT)
	@python3 flow/checks/pads.py --work $(PADS_OUT) --report $(PADS_OUT)/pads.rst \
	  --liberty slow=$(IO_LIB_slow) typ=$(IO_LIB_typ) fast=$(IO_LIB_fast) \
	  --netlist $(IO_SPICE) --models $(NGSPICE_KIT)/models --spiceinit $(NGSPICE_KIT)/.spiceinit \
	  --deck $(PADS_DECK) --ngspice $(NGSPICE) --jobs $(PADS_JOBS) --tolerance $(PADS_TOLERANCE) \
	  $(foreach database,$(PADS_DATABASES),--database $(database)) \
	  --spef slow=$(FLAT_SPEF_slow) typ=$(PADS_SPEF_typ) fast=$(FLAT_SPEF_fast) \
	  --sdc func=$(harz_tsp_SDC) shift=$(harz_tsp_SDC_shift) --lefs $(FLAT_LEFS) \
	  $(foreach corner,slow typ fast,--libs $(corner)=$(call FLAT_LIBS,$(corner))) \
	  --timing "$(call PNR_RUN,{log})" --timing-script flow/checks/pads_timing.tcl \
	  --pad-order $(HARZ_TSP_FLOW)/settings.tcl
