# Team tools, included by the project's Makefile
# gatesyn synthesizes, laypnr places and routes as the flow's OpenROAD,
# poppy simulates and eqcheck proves equivalence.

GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)
EQCHECK := eqcheck

# Versions, which enter every stage's key
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1; $(LAYPNR) -version 2>&1; $(EQCHECK) --version 2>&1)

# Synthesis: $(call synthesize,DESIGN_JSON,SDC,OUT_DIR,BLACK_BOXES)
synthesize = SYNTH_APART='$(SYNTH_APART)' SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(3)/synth.log 2>&1 \
	|| { tail -30 $(3)/synth.log; exit 1; }

# The router runs the stock flow's stages and the project's own sessions.
ORFS_TOOLS := OPENROAD_EXE=$(LAYPNR)
router_session = $(LAYPNR) -exit -no_init -threads $(THREADS) $(1)

# Equivalence of a placed netlist with the RTL:
# $(call equivalence,DESIGN_JSON,NETLIST,STAGES_DIR,WORK_DIR,BLACK_BOXES)
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) "$(5)"

# The project's own checks: the simulator compiles and runs a file list
# ({files}) with a top ({top}), and the router runs a Tcl script
SIMULATOR = poppy sim -nospecify --threads $(THREADS) --seed 1 -f {files} --top {top}
ROUTER = $(LAYPNR) -exit -no_init -threads $(THREADS)

# Hold repair pads only the ends that miss its margin. Without the option
# the router's repair also pads every end that meets hold narrowly
# (RSZ-9495), which put 3,125 buffers into the top where no end missed.
REPAIR_HOLD_OPTIONS := -hold_missed_only

# The router's own count of opens, dead ends and rings in routed wires
WIRING_CHECK_TCL := $(CURDIR)/tools/wiring_check.tcl
