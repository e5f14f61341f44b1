export DESIGN_NAME = bourne_avs
export DESIGN_NICKNAME = bourne_avs
export PLATFORM = asap7

FLOW_SOURCE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SOURCE)/..)
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_32x46.lef \
                         $(ASAP7_DIR)/lef/fakeram_256x64.lef \
                         $(ASAP7_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib
export SDC_FILE = $(PROJECT_ROOT)/constraints/bourne_avs_func.sdc

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SOURCE)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SOURCE)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SOURCE)/macros.tcl
export TAPCELL_TCL = $(FLOW_SOURCE)/tapcell.tcl
export PDN_TCL = $(FLOW_SOURCE)/pdn.tcl
export CORE_UTILIZATION_TARGET = 0.54
export CORE_ASPECT = 2.0
export MACRO_KEEPOUT = 2.0
export HIST_CHANNEL = 4.0
# the register file netlist is empty, so its GDS cell is too
export GDS_ALLOW_EMPTY = fake.*

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE)/clock_gates.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE)/scan_stitch.tcl
export SCAN_CHAINS = mclk:16 pmc_clk:1 ring_clk:1
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# corners for repair from the clock tree on; the SRAM views serve both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SOURCE)/layer_rc.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SOURCE)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_SOURCE)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(SDC_FILE)
export CLOCK_WIRE_LAYER = M5
export CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_L
export CLOCK_BRANCH_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_LEAF_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_SRAM_CELL = BUFx24_ASAP7_75t_L
export CLOCK_LEAF_FANOUT = 28
export CLOCK_LEAF_GATE_SPAN = 45
export CLOCK_LEAF_GATE_SINKS = 24
export CLOCK_LEAF_GATE_FANOUT = 5
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_R
export CLOCK_STRONG_GATE_CELL = ICGx8DC_ASAP7_75t_R
export CLOCK_STRONG_GATE_SINKS = 12
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE = 9
export CLOCK_BALANCE_ROUNDS = 16
export CLOCK_TREE_ARGS = $(CLOCK_TREE_TOOL_ARGS) \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# timing repair, in ps; slew and capacitance margins in percent, because extraction read slews up to
# 7% above the global-route estimates. Hold is repaired before routing where the estimates miss it, and
# its margin is kept by the repair on the routed layout (ECO_HOLD_MARGIN), on extracted parasitics.
# At a hold margin of 0 or more the layout tool also pads ends that meet hold narrowly, for coupling
# and variation that sign-off does not model: 335 buffers after the tree and 421 at global route in
# run 27, for 187 and 11 ends that missed. A margin just under 0 leaves that padding out.
export HOLD_SLACK_MARGIN = -0.1
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN = 15
export CAP_MARGIN = 10

# monitor inputs: a delay cell each, sized to the hold need after the clock tree and again after routing
export PORT_DELAY_PORTS = mon_code* mon_valid* mon_edge*
export PORT_DELAY_CELLS = HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PORT_DELAY_MARGIN = 10
# Hold margins of the repairs, in ps. The input delays count from the register nearest the mean clock
# arrival at both corners in the flow's session, and nearest the FF mean in sign-off's; in run 29 the
# two choices put every mclk input 1.4 to 1.6 ps better in the flow than in sign-off, and in run 34
# 0.2 to 0.5 ps worse. The routed repair therefore keeps 7 ps on the inputs' registers, by delay cells
# as for the monitor inputs, and 5 ps elsewhere, where it reads hold below sign-off: a margin of 6 for
# every endpoint put 370 hold buffers on register paths in run 26. The reset inputs have a hold check
# in the shift mode alone, which the shift-mode repair after the tree pads on placement estimates.
# Routing took 1.6 ps from the ring reset input's hold in run 25 and 3.1 ps in run 34, which left it
# at 4.9 ps, so that repair keeps 10 ps.
export ECO_HOLD_MARGIN = 5
export ECO_PORT_HOLD_MARGIN = 7
export ECO_PORT_HOLD_PORTS = mon_code* mon_valid* mon_edge* scan_in*
export SHIFT_HOLD_MARGIN = 10
