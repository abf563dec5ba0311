# Workload power at every corner

# The timer of sign-off's own power run, so that the typical corner
# reproduces its figure
POWER_TIMER ?= openroad -no_init -no_splash -exit -threads 1
POWER_CORNERS_OUT ?= $(CHECKS)/power_corners
POWER_CORNERS_JOBS ?= 4

# Sign-off runs of each level, and the level of the partitions it places
POWER_LEVELS ?= --level modulator signoff/modulator.toml $(SIGNOFF_OUT)/modulator \
                --level harz_tsp signoff/harz_tsp.toml $(SIGNOFF_OUT)/harz_tsp modulator \
                --level modulator_eco signoff/modulator_eco.toml $(B)/eco/signoff/modulator \
                --level harz_tsp_eco signoff/harz_tsp_eco.toml $(B)/eco/signoff/harz_tsp modulator_eco \
                --level harz_tsp_a1 signoff/harz_tsp_a1.toml $(B)/a1/signoff/harz_tsp modulator_eco

.PHONY: power-corners
power-corners:
	@echo "== power at every corner"
	@mkdir -p $(POWER_CORNERS_OUT)
	@python3 flow/checks/power_corners.py $(POWER_LEVELS) \
	  --corner slow_1p08V_125C $(CELL_LIB_slow) $(SRAM_CORNER_slow) \
	  --corner typ_1p20V_25C $(CELL_LIB_typ) $(SRAM_CORNER_typ) \
	  --corner fast_1p32V_m40C $(CELL_LIB_fast) $(SRAM_CORNER_fast) \
	  --lib-dir $(PLATFORM)/lib --lib-dir $(KIT)/sg13g2_sram/lib \
	  --timer "$(POWER_TIMER)" --jobs $(POWER_CORNERS_JOBS) --out $(POWER_CORNERS_OUT)
