# synthesis, place and route, equivalence, simulation
SYNTH_EXE := $(shell command -v gatesyn)
SYNTH_SCRIPT := tools/synth.tcl
PNR_EXE := $(shell command -v laypnr)
EQUIV_SCRIPT := tools/equiv.sh
SIMULATE := tools/simulate.sh

# The layout tool's tree builder delays a tree by up to 65 ps to spare hold buffers (CTS-0957), which
# the flow's own balancing of the regions would then chase.
PNR_CLOCK_TREE_ARGS := -no_tree_balance

# The layout tool's hold repair pads ends that meet the margin narrowly, for coupling and variation,
# unless told to repair only the ends under it.
PNR_HOLD_REPAIR_ARGS := -hold_missed_only

tool-versions:
	@$(SYNTH_EXE) --version | head -1
	@$(PNR_EXE) -version | tail -1
	@eqcheck --version | head -1
	@poppy --version | head -1

# leave the default goal to the Makefile
.DEFAULT_GOAL :=
