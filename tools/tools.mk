# Tool command lines, included by the top Makefile

THREADS := 8

# Threads of the simulations and layout proofs. CI gives them fewer where they
# run beside the layout flow. Their results do not depend on it, unlike the
# layout stages', whose stamps hold THREADS.
CHECK_THREADS ?= $(THREADS)

# Synthesis
# $(call synthesize,OUT_DIR,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(ENGINES) $(THREADS) $(2)
synthesis_version = gatesyn --version

# Place and route
# $(call place_and_route,SCRIPT,LOG)
place_and_route = laypnr -threads $(THREADS) -no_splash -log $(2) -exit $(1)
place_and_route_version = laypnr --version

# Options of the router's own for the layout stages of revisions that ask
# for them (flow/config.tcl)
FLOW_HOOKS_FILE := tools/flow_hooks.tcl

# Simulation
# $(call simulate,TOP,SEED,SOURCES,PLUSARGS)
simulate = poppy sim --threads $(CHECK_THREADS) --top $(1) --seed $(2) $(3) $(4)

# Equivalence, on the job file that synthesis writes into OUT_DIR
# $(call prove_equal,OUT_DIR)
prove_equal = cd $(realpath $(1))/.. && eqcheck --config $(notdir $(1))/eqcheck.yaml

# Gate netlist from a layout database
# $(call write_netlist,ODB,VERILOG)
write_netlist = printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2).tcl && \
  laypnr -threads $(THREADS) -no_splash -log $(2).log -exit $(2).tcl

# Gate-level simulation without the cells' timing
# $(call simulate_gates,TOP,SOURCES)
simulate_gates = $(call simulate,$(1),1,-nospecify $(2),)

# Equivalence of a layout netlist with the RTL, with the stages of the
# synthesis run of the same RTL as hints (A0's unless HINTS_DIR is given)
# $(call prove_layout,OUT_DIR,NETLIST,RTL_FILES[,HINTS_DIR])
prove_layout = HINTS_DIR=$(or $(4),$(SYNTH_DIR)/stages) tools/prove_layout.sh $(1) $(2) $(ENGINES) $(CHECK_THREADS) $(3)
