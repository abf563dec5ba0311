# Tool commands

THREADS ?= 4

# Synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) --run-record $(1)/synth_record.json $(SYNTH_SCRIPT)

# Place and route
PNR       := laypnr
PNR_RUN    = $(PNR) -no_init -no_splash -exit -threads $(THREADS) -log $(1)
PNR_SETUP := tools/pnr_setup.tcl
export PNR_SETUP

# Simulation
SIM      := poppy
SIM_RUN   = $(SIM) sim --seed 1

# Equivalence
EQUIV        := eqcheck
EQUIV_SCRIPT := tools/equiv.sh

# Layout pictures
VIEWER := openroad -no_init -no_splash -exit

# Extraction as sign-off runs it, for studies held to its parasitics. The
# router's own extraction leaves out a net without a pin.
SIGNOFF_EXTRACTOR := openroad -no_init -no_splash -exit -threads 1

# Versions, rewritten only when one changes
TOOL_VERSIONS := build/tool_versions.txt

$(TOOL_VERSIONS): FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; $(PNR) -version; } > $@.new 2>&1; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Simulation of a check bench over a file list: $(call SIM_CHECK,TOP,LIST).
# Netlists run on the kit's cell models without their timing.
SIM_CHECK = $(SIM_RUN) --threads $(THREADS) -nospecify --top $(1) -f $(2)
