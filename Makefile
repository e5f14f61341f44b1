include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
# the flow configuration reads it too, so the flow runs where it is not set in the environment
export FLOW_HOME
THREADS ?= 8
DROOP_WINDOW ?= $(shell sed -n 's/.*parameter int DROOP_WINDOW = \([0-9]*\).*/\1/p' rtl/bourne_avs.sv)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

FLOW_DIR := $(CURDIR)/build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/asap7/bourne_avs/base
STAMPS := $(FLOW_DIR)/stamps
STAGE := scripts/run_stage.sh
FUNC_SDC := constraints/bourne_avs_func.sdc
SHIFT_SDC := constraints/bourne_avs_shift.sdc

# the cell lists go into the stages' commands, so that a change to them reruns the stages
# DFFHQx4 has no scan twin. The platform sets this list, so it goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*
# From the clock tree on, hold repair takes the kit's delay cells, which the platform's *xp* pattern bars
# with the weak logic cells. It inserts the smallest buffer it may use, so BUFx2 and HB1xp67 (13 and
# 12 ps at FF) go on the list: HB2xp67 has BUFx2's area and 18 ps, HB4xp67 35 ps. The clock scripts
# place their BUFx2 delay cells by name.
REPAIR_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* BUFx2_ASAP7* HB1xp67_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_DIR)/orfs \
  FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

EXPORT := $(PNR_EXE) -exit flow/export.tcl

FLOORPLAN_INPUTS := $(SYNTH_DIR)/bourne_avs.v $(FUNC_SDC) flow/config.mk \
  flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/export.tcl
PLACE_INPUTS := $(ORFS_RESULTS)/2_floorplan.odb flow/config.mk flow/clock_gates.tcl flow/scan_stitch.tcl flow/export.tcl

.PHONY: synth floorplan globalplace place check-floorplan check-flow equiv clean-flow
.PHONY: run-synth run-floorplan run-globalplace run-place

synth:
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files and RTL_FILES is empty"; exit 1; }
	$(STAGE) $(STAMPS)/synth $(addprefix -i ,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC)) \
	  -o $(SYNTH_DIR)/bourne_avs.v -- $(MAKE) --no-print-directory run-synth
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

run-synth:
	mkdir -p $(SYNTH_DIR)
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	  DESIGN_NAME=bourne_avs DROOP_WINDOW=$(DROOP_WINDOW) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	  $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

floorplan: synth
	$(STAGE) $(STAMPS)/floorplan $(addprefix -i ,$(FLOORPLAN_INPUTS)) \
	  -o $(ORFS_RESULTS)/2_floorplan.odb -o $(FLOW_DIR)/floorplan.def -- $(MAKE) --no-print-directory run-floorplan FLOW_DONT_USE='$(FLOW_DONT_USE)'

run-floorplan:
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/bourne_avs.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	EXPORT_DB=$(ORFS_RESULTS)/2_floorplan.odb EXPORT_DEF=$(FLOW_DIR)/floorplan.def $(EXPORT)

globalplace: floorplan
	$(STAGE) $(STAMPS)/globalplace $(addprefix -i ,$(PLACE_INPUTS)) \
	  -o $(ORFS_RESULTS)/3_3_place_gp.odb -o $(FLOW_DIR)/globalplace.def -o $(FLOW_DIR)/globalplace.v -- \
	  $(MAKE) --no-print-directory run-globalplace FLOW_DONT_USE='$(FLOW_DONT_USE)'

run-globalplace:
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	EXPORT_DB=$(ORFS_RESULTS)/3_3_place_gp.odb EXPORT_DEF=$(FLOW_DIR)/globalplace.def EXPORT_NETLIST=$(FLOW_DIR)/globalplace.v $(EXPORT)

place: globalplace
	$(STAGE) $(STAMPS)/place -i $(ORFS_RESULTS)/3_3_place_gp.odb -i flow/config.mk -i flow/export.tcl \
	  -o $(ORFS_RESULTS)/3_place.odb -o $(FLOW_DIR)/placed.def -o $(FLOW_DIR)/placed.v -- \
	  $(MAKE) --no-print-directory run-place FLOW_DONT_USE='$(FLOW_DONT_USE)'

run-place:
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	EXPORT_DB=$(ORFS_RESULTS)/3_place.odb EXPORT_DEF=$(FLOW_DIR)/placed.def EXPORT_NETLIST=$(FLOW_DIR)/placed.v $(EXPORT)

# The long stages run on a fixed thread count, so that their results repeat.
ROUTE_THREADS := 8
ORFS_LONG := $(ORFS) NUM_CORES=$(ROUTE_THREADS) CLOCK_TREE_TOOL_ARGS='$(PNR_CLOCK_TREE_ARGS)' \
  DONT_USE_CELLS='$(REPAIR_DONT_USE)'
HANDOFF := $(FLOW_DIR)/handoff
CTS_INPUTS := $(ORFS_RESULTS)/3_place.odb $(FUNC_SDC) $(SHIFT_SDC) flow/config.mk flow/layer_rc.tcl flow/clock_trunk.tcl \
  flow/clock_balance.tcl flow/clock_report.tcl flow/post_cts.tcl flow/port_delay.tcl flow/scan_restitch.tcl flow/shift_hold.tcl flow/export.tcl tools/tools.mk

.PHONY: cts globalroute route eco finish signoff timing run-cts run-globalroute run-route run-eco run-finish

cts: place
	$(STAGE) $(STAMPS)/cts $(addprefix -i ,$(CTS_INPUTS)) \
	  -o $(ORFS_RESULTS)/4_cts.odb -o $(FLOW_DIR)/cts.def -o $(SCAN_RECORD) -- $(MAKE) --no-print-directory run-cts REPAIR_DONT_USE='$(REPAIR_DONT_USE)'

run-cts:
	$(ORFS_LONG) do-4_1_cts do-4_cts
	HOLD_DB=$(ORFS_RESULTS)/4_cts.odb SHIFT_SDC_FILE=$(SHIFT_SDC) SHIFT_HOLD_MARGIN=$(call flow_setting,SHIFT_HOLD_MARGIN) HOLD_REPAIR_ARGS='$(PNR_HOLD_REPAIR_ARGS)' HOLD_DONT_USE='$(REPAIR_DONT_USE)' \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_EXE) -exit flow/shift_hold.tcl > $(FLOW_DIR)/shift_hold.log 2>&1 || { tail -20 $(FLOW_DIR)/shift_hold.log; exit 1; }
	@grep -E '^worst slack' $(FLOW_DIR)/shift_hold.log
	EXPORT_DB=$(ORFS_RESULTS)/4_cts.odb EXPORT_DEF=$(FLOW_DIR)/cts.def $(EXPORT)

globalroute: cts
	$(STAGE) $(STAMPS)/globalroute -i $(ORFS_RESULTS)/4_cts.odb -i flow/config.mk -i flow/export.tcl \
	  -o $(ORFS_RESULTS)/5_1_grt.odb -o $(FLOW_DIR)/globalroute.def -- $(MAKE) --no-print-directory run-globalroute REPAIR_DONT_USE='$(REPAIR_DONT_USE)'

run-globalroute:
	$(ORFS_LONG) do-5_1_grt
	EXPORT_DB=$(ORFS_RESULTS)/5_1_grt.odb EXPORT_DEF=$(FLOW_DIR)/globalroute.def $(EXPORT)

route: globalroute
	$(STAGE) $(STAMPS)/route -i $(ORFS_RESULTS)/5_1_grt.odb -i flow/config.mk -i flow/export.tcl \
	  -o $(ORFS_RESULTS)/5_route.odb -o $(FLOW_DIR)/route.def -- $(MAKE) --no-print-directory run-route REPAIR_DONT_USE='$(REPAIR_DONT_USE)'

run-route:
	$(ORFS_LONG) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	EXPORT_DB=$(ORFS_RESULTS)/5_route.odb EXPORT_DEF=$(FLOW_DIR)/route.def $(EXPORT)

# repair on the extracted parasitics of the routed layout
flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
ECO_INPUTS := $(ORFS_RESULTS)/5_route.odb $(FUNC_SDC) flow/config.mk flow/layer_rc.tcl flow/eco.tcl flow/port_delay.tcl \
  flow/parasitics.tcl flow/extract.tcl flow/export.tcl tools/tools.mk

eco: route
	$(STAGE) $(STAMPS)/eco $(addprefix -i ,$(ECO_INPUTS)) \
	  -o $(ORFS_RESULTS)/5_4_eco.odb -o $(FLOW_DIR)/eco.def -o $(FLOW_DIR)/eco/eco.spef -- $(MAKE) --no-print-directory run-eco REPAIR_DONT_USE='$(REPAIR_DONT_USE)'

run-eco:
	ECO_DB=$(ORFS_RESULTS)/5_route.odb ECO_DB_OUT=$(ORFS_RESULTS)/5_4_eco.odb ECO_REPORTS=$(FLOW_DIR)/eco \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" FUNC_SDC_FILE=$(FUNC_SDC) ECO_DONT_USE='$(REPAIR_DONT_USE)' \
	  LAYER_PARASITICS_FILE=flow/layer_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_LEFS="$(CHECK_LEFS)" \
	  SLEW_MARGIN=$(call flow_setting,SLEW_MARGIN) CAP_MARGIN=$(call flow_setting,CAP_MARGIN) \
	  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
	  PORT_DELAY_PORTS='$(call flow_setting,PORT_DELAY_PORTS)' PORT_DELAY_CELLS='$(call flow_setting,PORT_DELAY_CELLS)' \
	  ECO_HOLD_MARGIN=$(call flow_setting,ECO_HOLD_MARGIN) HOLD_REPAIR_ARGS='$(PNR_HOLD_REPAIR_ARGS)' ECO_PORT_HOLD_MARGIN=$(call flow_setting,ECO_PORT_HOLD_MARGIN) ECO_PORT_HOLD_PORTS='$(call flow_setting,ECO_PORT_HOLD_PORTS)' SETUP_SLACK_MARGIN=$(call flow_setting,SETUP_SLACK_MARGIN) \
	  $(PNR_EXE) -threads $(ROUTE_THREADS) -exit flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
	@grep -E '^(before|after|changed|rerouted|worst slack)' $(FLOW_DIR)/eco.log
	EXPORT_DB=$(ORFS_RESULTS)/5_4_eco.odb EXPORT_DEF=$(FLOW_DIR)/eco.def $(EXPORT)

finish: eco
	$(STAGE) $(STAMPS)/finish -i $(ORFS_RESULTS)/5_4_eco.odb -i $(FLOW_DIR)/eco/eco.spef -i flow/config.mk -i flow/views.tcl -i flow/mode_sdc.tcl \
	  -i $(FUNC_SDC) -i $(SHIFT_SDC) -i flow/picture.tcl \
	  -o $(HANDOFF)/bourne_avs.gds -o $(HANDOFF)/bourne_avs.def -o $(HANDOFF)/bourne_avs.v \
	  -o $(HANDOFF)/bourne_avs.spef -o $(HANDOFF)/bourne_avs.lef -o $(HANDOFF)/bourne_avs_slow.lib \
	  -o $(HANDOFF)/bourne_avs_fast.lib -o $(HANDOFF)/bourne_avs_func.sdc -o $(HANDOFF)/bourne_avs_shift.sdc \
	  -o $(FLOW_DIR)/layout.png -- $(MAKE) --no-print-directory run-finish REPAIR_DONT_USE='$(REPAIR_DONT_USE)'

run-finish:
	cp $(ORFS_RESULTS)/5_4_eco.odb $(ORFS_RESULTS)/6_1_fill.odb
	$(ORFS_LONG) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_LONG) do-gds
	mkdir -p $(HANDOFF)
	cp $(ORFS_RESULTS)/6_final.gds $(HANDOFF)/bourne_avs.gds
	cp $(ORFS_RESULTS)/6_final.def $(HANDOFF)/bourne_avs.def
	cp $(ORFS_RESULTS)/6_final.v $(HANDOFF)/bourne_avs.v
	cp $(FLOW_DIR)/eco/eco.spef $(HANDOFF)/bourne_avs.spef
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$( [ $$corner = slow ] && echo $(SLOW_LIBS) || echo $(FAST_LIBS) )" \
	    VIEW_DB=$(ORFS_RESULTS)/6_final.odb VIEW_SPEF=$(HANDOFF)/bourne_avs.spef VIEW_DIR=$(HANDOFF) \
	    $(PNR_EXE) -exit flow/views.tcl > $(FLOW_DIR)/views_$$corner.log 2>&1 || { tail -20 $(FLOW_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  VIEW_LIBS="$(SLOW_LIBS)" VIEW_DB=$(ORFS_RESULTS)/6_final.odb VIEW_SPEF=$(HANDOFF)/bourne_avs.spef \
	    VIEW_SDC=constraints/bourne_avs_$$mode.sdc VIEW_OUT=$(HANDOFF)/bourne_avs_$$mode.sdc \
	    $(PNR_EXE) -exit flow/mode_sdc.tcl > $(FLOW_DIR)/mode_sdc_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/mode_sdc_$$mode.log; exit 1; }; \
	done
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(CHECK_LEFS)" PICTURE_DEF=$(HANDOFF)/bourne_avs.def PICTURE=$(FLOW_DIR)/layout.png \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

VIEWS := $(addprefix $(HANDOFF)/bourne_avs,.gds .def .v .spef .lef _slow.lib _fast.lib _func.sdc _shift.sdc)

# The drop of the final layout by point, and by layer with IR_CAUSE=1, at the power of the sign-off run: in
# the layout tool, and in the open tool that sign-off runs, which reads the DEF with the layout tool's resistances.
DROP_DIR = $(SCRIPTS_DIR)/drop
IR_CAUSE ?= 0
DROP_POWER ?= $(CURDIR)/build/signoff/full/power/instances.tsv
DROP_ENV := IR_POWER=$(DROP_POWER) IR_MACRO_MW="fakeram_256x64 3.0 fakeram7_256x32 2.0 fakeregfile_32x46 1.5"

.PHONY: drop

drop:
	@mkdir -p $(DROP_DIR)
	@status=0; for net in VDD VSS; do \
	  $(DROP_ENV) IR_NET=$$net IR_DB=$(FINAL_DB) IR_DIR=$(DROP_DIR)/layout_tool IR_CAUSE=$(IR_CAUSE) \
	    $(PNR_EXE) -threads $(THREADS) -exit scripts/ir_drop.tcl > $(DROP_DIR)/layout_tool.$$net.log 2>&1 || status=1; \
	  grep -h '^ir_drop' $(DROP_DIR)/layout_tool.$$net.log | sed "s/^/layout tool: /" || { echo "ir_drop $$net: FAIL no verdict"; status=1; }; \
	  $(DROP_ENV) IR_NET=$$net IR_DEF=$(FINAL_DEF) IR_LEFS="$(CHECK_LEFS)" IR_OHMS_FILE=$(DROP_DIR)/layout_tool/ohms.txt \
	    IR_DIR=$(DROP_DIR)/open IR_CAUSE=$(IR_CAUSE) \
	    openroad -threads $(THREADS) -exit scripts/ir_drop.tcl > $(DROP_DIR)/open.$$net.log 2>&1 || status=1; \
	  grep -h '^ir_drop' $(DROP_DIR)/open.$$net.log | sed "s/^/open tool: /" || { echo "ir_drop $$net: FAIL no verdict"; status=1; }; \
	done; exit $$status

# A grid script tried on a routed layout of known power: the layout's grid is drawn again and the open
# tool reads its drop, with the layout tool's resistances from an earlier `make drop`.
GRID_TRIAL_DEF ?= $(FINAL_DEF)
GRID_TRIAL_PDN ?= flow/pdn.tcl
GRID_TRIAL_DIR = $(SCRIPTS_DIR)/grid_trial

.PHONY: grid-trial

grid-trial:
	@mkdir -p $(GRID_TRIAL_DIR)
	@test -f $(DROP_DIR)/layout_tool/ohms.txt || { echo "grid_trial: FAIL no $(DROP_DIR)/layout_tool/ohms.txt, run make drop first"; exit 1; }
	@LEF_FILES="$(CHECK_LEFS)" REGRID_DEF=$(GRID_TRIAL_DEF) REGRID_PDN=$(GRID_TRIAL_PDN) REGRID_OUT=$(GRID_TRIAL_DIR)/regrid.def \
	  openroad -no_init -exit scripts/regrid.tcl > $(GRID_TRIAL_DIR)/regrid.log 2>&1 || { tail -5 $(GRID_TRIAL_DIR)/regrid.log; exit 1; }
	@status=0; for net in VDD VSS; do \
	  $(DROP_ENV) IR_NET=$$net IR_DEF=$(GRID_TRIAL_DIR)/regrid.def IR_LEFS="$(CHECK_LEFS)" IR_OHMS_FILE=$(DROP_DIR)/layout_tool/ohms.txt \
	    IR_DIR=$(GRID_TRIAL_DIR)/open IR_CAUSE=$(IR_CAUSE) \
	    openroad -threads $(THREADS) -exit scripts/ir_drop.tcl > $(GRID_TRIAL_DIR)/open.$$net.log 2>&1 || status=1; \
	  grep -h '^ir_drop' $(GRID_TRIAL_DIR)/open.$$net.log || { echo "ir_drop $$net: FAIL no verdict"; status=1; }; \
	done; exit $$status

# the sign-off command on the final layout, then the project's own checks of what it does not measure;
# SIGNOFF_FLAGS takes --record after a change of the layout, and --release for a release
SIGNOFF_FLAGS ?=
signoff: finish
	@status=0; signoff run signoff/bourne_avs.toml --out build/signoff/full -j 8 $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory project-checks || status=1; exit $$status

# timing of a saved stage, one session a corner: make timing TIMING_STAGE=5_1_grt TIMING_PARASITICS=global_routing
TIMING_STAGE ?= 5_1_grt
TIMING_PARASITICS ?= global_routing
timing:
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$( [ $$corner = slow ] && echo $(SLOW_LIBS) || echo $(FAST_LIBS) )" \
	    VIEW_DB=$(ORFS_RESULTS)/$(TIMING_STAGE).odb VIEW_SDC=$(FUNC_SDC) VIEW_PARASITICS=$(TIMING_PARASITICS) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_EXE) -exit flow/timing_report.tcl \
	    > $(FLOW_DIR)/timing_$(TIMING_STAGE)_$$corner.rpt 2>&1 || { tail -20 $(FLOW_DIR)/timing_$(TIMING_STAGE)_$$corner.rpt; exit 1; }; \
	done

ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/fakeregfile_32x46.lef $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeram7_256x32.lef
CHECK := LEF_FILES="$(CHECK_LEFS)" FLOW_CONFIG=flow/config.mk $(PNR_EXE) -exit scripts/check_floorplan.tcl

check-floorplan: place
	CHECK_DEF=$(FLOW_DIR)/floorplan.def CHECK_STAGE=floorplan $(CHECK) > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|check_floorplan)' $(FLOW_DIR)/check_floorplan.log; exit $$status
	CHECK_DEF=$(FLOW_DIR)/placed.def CHECK_STAGE=placed $(CHECK) > $(FLOW_DIR)/check_placed.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|check_floorplan)' $(FLOW_DIR)/check_placed.log; exit $$status

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBS := $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_*.lib*))) \
  $(ASAP7_LIB)/fakeregfile_32x46.lib $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_256x32.lib
SLOW_LIBS := $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
  $(ASAP7_LIB)/fakeregfile_32x46.lib $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_256x32.lib
FAST_LIBS := $(filter-out %FAKE.lib %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_FF_nldm_*.lib*))) \
  $(ASAP7_LIB)/fakeregfile_32x46.lib $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_256x32.lib
CHECK_FLOW := LEF_FILES="$(CHECK_LEFS)" LIB_FILES="$(CHECK_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  CHECK_DEF=$(FLOW_DIR)/placed.def $(PNR_EXE) -exit scripts/check_flow.tcl

check-flow: place
	MODE_SDC=$(FUNC_SDC) CHECK_REPORT=$(FLOW_DIR)/check_func.rpt $(CHECK_FLOW) > $(FLOW_DIR)/check_func.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_flow|worst|tns)' $(FLOW_DIR)/check_func.log; exit $$status
	MODE_SDC=$(SHIFT_SDC) CHECK_REPORT=$(FLOW_DIR)/check_shift.rpt $(CHECK_FLOW) > $(FLOW_DIR)/check_shift.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_flow|worst|tns)' $(FLOW_DIR)/check_shift.log; exit $$status

equiv: place
	EQUIV_DIR=$(FLOW_DIR)/equiv NETLIST=$(FLOW_DIR)/placed.v STAGES=$(SYNTH_DIR)/stages RTL_FILES="$(RTL_FILES)" \
	  DROOP_WINDOW=$(DROOP_WINDOW) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 THREADS=$(THREADS) \
	  $(EQUIV_SCRIPT) > $(FLOW_DIR)/equiv.log 2>&1; status=$$?; tail -5 $(FLOW_DIR)/equiv.log; exit $$status

clean-flow:
	rm -rf $(FLOW_DIR)/orfs $(FLOW_DIR)/synth $(STAMPS) $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v

# continuous integration: the README's test command
.PHONY: ci
ci:
	signoff run signoff/bourne_avs.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) --no-print-directory hist-saturation
	THREADS=8 bash .ci/flow_check.sh

# project checks beside sign-off
SCRIPTS_DIR := $(CURDIR)/build/scripts
# the final layout by default, an earlier stage by these variables (FINAL_SPEF empty: estimated or extracted)
FINAL_NETLIST ?= $(HANDOFF)/bourne_avs.v
FINAL_DEF ?= $(HANDOFF)/bourne_avs.def
FINAL_DB ?= $(ORFS_RESULTS)/6_final.odb
FINAL_SPEF ?= $(HANDOFF)/bourne_avs.spef
SCAN_RECORD ?= $(FLOW_DIR)/orfs/reports/asap7/bourne_avs/base/scan_chains_cts.txt
CELL_MODELS := $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE PHYSICAL,$(SCRIPTS_DIR)/cells/$(group)_$(vt).v)) \
  models/fakeram7_256x32.v models/fakeram_256x64.v models/fakeregfile_32x46.v
SCRIPT_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MODE_SDC=$(FUNC_SDC) SIMULATE=$(SIMULATE)

.PHONY: project-checks clock-report idle-power slvt-share scan-shift reset-xcheck layout-check hist-saturation hist-saturation-bad

project-checks:
	@status=0; for check in clock-report idle-power slvt-share scan-shift reset-xcheck layout-check hist-saturation; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# the kit ships RVT models only, so the other thresholds get renamed copies
$(SCRIPTS_DIR)/cells/stamp:
	@mkdir -p $(SCRIPTS_DIR)/cells
	@for vt in R L SL; do for file in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do \
	  group=$$(basename $$file | cut -d_ -f2); \
	  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(SCRIPTS_DIR)/cells/$${group}_$$vt.v; done; \
	  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v > $(SCRIPTS_DIR)/cells/PHYSICAL_$$vt.v; done
	@touch $@

clock-report:
	@mkdir -p $(SCRIPTS_DIR)/clock_report
	@status=0; rm -f $(SCRIPTS_DIR)/clock_report/*.rst; for corner in SS TT FF; do \
	  $(SCRIPT_ENV) CLOCK_CORNER=$$corner CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) \
	    CLOCK_TABLE=$(SCRIPTS_DIR)/clock_report/$$corner.rst $(PNR_EXE) -exit scripts/clock_report.tcl \
	    > $(SCRIPTS_DIR)/clock_report/$$corner.log 2>&1 || status=1; \
	  grep -E '^(clock_report|note|sinks|enable slack|insertion (typical|latest)|clock (pmc|ring)_clk)' $(SCRIPTS_DIR)/clock_report/$$corner.log || { echo "clock_report $$corner: FAIL no verdict"; status=1; }; \
	  cat $(SCRIPTS_DIR)/clock_report/$$corner.rst >> $(SCRIPTS_DIR)/clock_report/clock_report.rst 2>/dev/null; done; exit $$status

idle-power: $(SCRIPTS_DIR)/cells/stamp
	@mkdir -p $(SCRIPTS_DIR)/idle_power
	@test -f $(FINAL_NETLIST) || { echo "idle_power: FAIL no netlist $(FINAL_NETLIST)"; exit 1; }
	@$(SIMULATE) bourne_avs_tb,power_dump tb/avs_model.sv tb/bourne_avs_tb.sv scripts/power_dump.sv $(FINAL_NETLIST) $(CELL_MODELS) \
	  +test=workload +dump_file=$(SCRIPTS_DIR)/idle_power/workload.vcd > $(SCRIPTS_DIR)/idle_power/workload.log 2>&1 || \
	  { tail -5 $(SCRIPTS_DIR)/idle_power/workload.log; echo "idle_power: FAIL the workload run did not finish"; exit 1; }
	@grep -E '^(ERROR|BENCH)' $(SCRIPTS_DIR)/idle_power/workload.log | head -5
	@$(SCRIPT_ENV) POWER_DB=$(FINAL_DB) POWER_SPEF=$(FINAL_SPEF) POWER_VCD=$(SCRIPTS_DIR)/idle_power/workload.vcd \
	  POWER_LOG=$(SCRIPTS_DIR)/idle_power/workload.log $(PNR_EXE) -exit scripts/idle_power.tcl > $(SCRIPTS_DIR)/idle_power/power.log 2>&1; \
	  status=$$?; grep -E '^(idle_power:|corner|workload|idle) ' $(SCRIPTS_DIR)/idle_power/power.log || echo "idle_power: FAIL no verdict"; exit $$status

slvt-share:
	@NETLIST=$(FINAL_NETLIST) python3 scripts/slvt_share.py

scan-shift: $(SCRIPTS_DIR)/cells/stamp
	@$(SCRIPT_ENV) NETLIST=$(FINAL_NETLIST) SCAN_RECORD=$(SCAN_RECORD) CELL_MODELS="$(CELL_MODELS)" \
	  WORK_DIR=$(SCRIPTS_DIR)/scan_shift python3 scripts/scan_shift.py

reset-xcheck: $(SCRIPTS_DIR)/cells/stamp
	@$(SCRIPT_ENV) NETLIST=$(FINAL_NETLIST) CELL_MODELS="$(CELL_MODELS)" WORK_DIR=$(SCRIPTS_DIR)/reset_xcheck python3 scripts/reset_xcheck.py

layout-check:
	@mkdir -p $(SCRIPTS_DIR)
	@test -f $(FINAL_DEF) || { echo "layout_check: FAIL no DEF $(FINAL_DEF)"; exit 1; }
	@CHECK_DEF=$(FINAL_DEF) CHECK_STAGE=routed $(CHECK) > $(SCRIPTS_DIR)/layout_check.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_floorplan)' $(SCRIPTS_DIR)/layout_check.log || echo "layout_check: FAIL no verdict"; \
	  if [ $$status -eq 0 ]; then echo "layout_check: PASS $(notdir $(FINAL_DEF)) held to the floorplan and scan targets"; \
	  else echo "layout_check: FAIL $(notdir $(FINAL_DEF))"; fi; exit $$status

# histogram counts preloaded near 2^46 - 1 in the bank alone, since the top-level bench cannot reach saturation
HIST_DIR := $(SCRIPTS_DIR)/hist_saturation

hist-saturation:
	@bash scripts/hist_saturation.sh rtl/hist_bank.sv $(HIST_DIR)

# a copy of the bank whose counts wrap must fail the test
hist-saturation-bad:
	@mkdir -p $(HIST_DIR)/bad
	@sed 's/= &stored ? stored : stored + /= stored + /' rtl/hist_bank.sv > $(HIST_DIR)/bad/hist_bank.sv
	@! cmp -s rtl/hist_bank.sv $(HIST_DIR)/bad/hist_bank.sv || \
	  { echo "hist_saturation_bad: FAIL the copy still saturates, the incrementer line has changed"; exit 1; }
	@bash scripts/hist_saturation.sh $(HIST_DIR)/bad/hist_bank.sv $(HIST_DIR)/bad; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "hist_saturation_bad: wrapping count found"; \
	  else echo "hist_saturation_bad: FAIL the test did not find the wrapping count (exit $$status)"; exit 1; fi

# the release 1.3 units with clock gates on settings, droop state and calibration stages, beside the
# release 1.2 units taken from git, on the same clocks and random traffic
LOCKSTEP_DIR := $(SCRIPTS_DIR)/lockstep
LOCKSTEP_UNITS := droop_filter calibration reg_access
LOCKSTEP := SIMULATE=$(SIMULATE) LOCKSTEP_BASE=0477737 bash tests/lockstep/lockstep.sh

.PHONY: lockstep lockstep-bad

lockstep:
	@status=0; for unit in $(LOCKSTEP_UNITS); do \
	  $(LOCKSTEP) $$unit $(LOCKSTEP_DIR)/$$unit || status=1; done; exit $$status

# each copy has one fault that the comparison must find: a reset value, a gate enable without the
# reset, a gate enable one stage early
lockstep-bad:
	@mkdir -p $(LOCKSTEP_DIR)/bad
	@sed "s/RESET(8'hff)) u_loop_vmax/RESET(8'hfe)) u_loop_vmax/" rtl/reg_access.sv > $(LOCKSTEP_DIR)/bad/reg_access.sv
	@sed 's/(rst || sample_valid\[m\])/(sample_valid[m])/' rtl/droop_filter.sv > $(LOCKSTEP_DIR)/bad/droop_filter.sv
	@sed 's/\.enable      (b_valid_q)/.enable      (a_valid_q)/' rtl/calibration.sv > $(LOCKSTEP_DIR)/bad/calibration.sv
	@status=0; for unit in $(LOCKSTEP_UNITS); do \
	  if cmp -s rtl/$$unit.sv $(LOCKSTEP_DIR)/bad/$$unit.sv; then \
	    echo "lockstep_bad $$unit: FAIL the copy has no fault, the edited line has changed"; status=1; continue; fi; \
	  $(LOCKSTEP) $$unit $(LOCKSTEP_DIR)/bad/$$unit $(LOCKSTEP_DIR)/bad/$$unit.sv; result=$$?; \
	  if [ $$result -eq 1 ]; then echo "lockstep_bad $$unit: fault found"; \
	  else echo "lockstep_bad $$unit: FAIL the comparison did not find the fault (exit $$result)"; status=1; fi; \
	done; exit $$status

# the same units proved equal at their ports to the release 1.2 units, with scan_en held low
PORT_PROOF_DIR := $(CURDIR)/build/port_proof
PORT_PROOF := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PORT_PROOF_BASE=0477737 THREADS=4 bash tools/port_proof.sh

.PHONY: port-proof port-proof-bad

port-proof:
	@status=0; for unit in $(LOCKSTEP_UNITS); do \
	  $(PORT_PROOF) $$unit $(PORT_PROOF_DIR)/$$unit || status=1; done; exit $$status

# the faults of lockstep-bad, each of which the proof must refute with a difference
port-proof-bad:
	@mkdir -p $(PORT_PROOF_DIR)/bad
	@sed "s/RESET(8'hff)) u_loop_vmax/RESET(8'hfe)) u_loop_vmax/" rtl/reg_access.sv > $(PORT_PROOF_DIR)/bad/reg_access.sv
	@sed 's/(rst || sample_valid\[m\])/(sample_valid[m])/' rtl/droop_filter.sv > $(PORT_PROOF_DIR)/bad/droop_filter.sv
	@sed 's/\.enable      (b_valid_q)/.enable      (a_valid_q)/' rtl/calibration.sv > $(PORT_PROOF_DIR)/bad/calibration.sv
	@status=0; for unit in $(LOCKSTEP_UNITS); do \
	  if cmp -s rtl/$$unit.sv $(PORT_PROOF_DIR)/bad/$$unit.sv; then \
	    echo "port_proof_bad $$unit: FAIL the copy has no fault, the edited line has changed"; status=1; continue; fi; \
	  $(PORT_PROOF) $$unit $(PORT_PROOF_DIR)/bad_$$unit $(PORT_PROOF_DIR)/bad/$$unit.sv; result=$$?; \
	  if [ $$result -eq 1 ]; then echo "port_proof_bad $$unit: fault found"; \
	  else echo "port_proof_bad $$unit: FAIL the proof did not refute the fault (exit $$result)"; status=1; fi; \
	done; exit $$status

# signal pins of the final LEF by edge and order against a reference LEF, such as a release's hand-off
PIN_ORDER_REFERENCE ?=
PIN_ORDER_DIR := $(SCRIPTS_DIR)/pin_order

.PHONY: pin-order pin-order-bad

pin-order:
	@test -n "$(PIN_ORDER_REFERENCE)" || { echo "pin_order: FAIL no PIN_ORDER_REFERENCE given"; exit 1; }
	@python3 scripts/pin_order.py --reference $(PIN_ORDER_REFERENCE) --lef $(HANDOFF)/bourne_avs.lef

# a copy of the final LEF with two neighbouring pins swapped must fail against the LEF itself
pin-order-bad:
	@mkdir -p $(PIN_ORDER_DIR)
	@sed -e 's/PIN mon_code\[0\]$$/PIN swap_pin/' -e 's/END mon_code\[0\]$$/END swap_pin/' \
	  -e 's/PIN mon_code\[1\]$$/PIN mon_code[0]/' -e 's/END mon_code\[1\]$$/END mon_code[0]/' \
	  -e 's/PIN swap_pin$$/PIN mon_code[1]/' -e 's/END swap_pin$$/END mon_code[1]/' \
	  $(HANDOFF)/bourne_avs.lef > $(PIN_ORDER_DIR)/swapped.lef
	@! cmp -s $(HANDOFF)/bourne_avs.lef $(PIN_ORDER_DIR)/swapped.lef || { echo "pin_order_bad: FAIL the copy has no swapped pins"; exit 1; }
	@python3 scripts/pin_order.py --reference $(HANDOFF)/bourne_avs.lef --lef $(PIN_ORDER_DIR)/swapped.lef; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "pin_order_bad: swapped pins found"; \
	  else echo "pin_order_bad: FAIL the comparison did not find the swapped pins (exit $$status)"; exit 1; fi

# hand-off set: the views with the clock report and idle power of the same layout, and a manifest
HANDOFF_SET := $(CURDIR)/build/handoff
HANDOFF_VIEWS := $(VIEWS)
HANDOFF_REPORTS := clock_report.rst=$(SCRIPTS_DIR)/clock_report/clock_report.rst idle_power.log=$(SCRIPTS_DIR)/idle_power/power.log
VIEW_CHECK := TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef RTL_TOP=rtl/bourne_avs.sv DESIGN=bourne_avs \
  $(PNR_EXE) -exit scripts/check_views.tcl

.PHONY: handoff run-handoff check-views check-views-bad

# the reports run after the layout, in this order, so that they read the layout that it wrote
handoff: finish
	$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory idle-power
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory run-handoff

run-handoff:
	@HANDOFF_DIR=$(HANDOFF_SET) HANDOFF_VIEWS="$(HANDOFF_VIEWS)" HANDOFF_REPORTS="$(HANDOFF_REPORTS)" python3 scripts/handoff.py

check-views:
	@mkdir -p $(SCRIPTS_DIR)/check_views
	@status=0; for corner in slow fast; do \
	  VIEW_LEF=$(HANDOFF)/bourne_avs.lef VIEW_LIBERTY=$(HANDOFF)/bourne_avs_$$corner.lib $(VIEW_CHECK) \
	    > $(SCRIPTS_DIR)/check_views/$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|check_views)' $(SCRIPTS_DIR)/check_views/$$corner.log || { echo "check_views $$corner: FAIL no verdict"; status=1; }; \
	done; exit $$status

# each copy has one fault that the check must find: a pin moved, a pin removed, an arc removed
check-views-bad:
	@mkdir -p $(SCRIPTS_DIR)/check_views/bad
	@VIEW_DIR=$(HANDOFF) WORK_DIR=$(SCRIPTS_DIR)/check_views/bad VIEW_CHECK="$(VIEW_CHECK)" bash scripts/check_views_bad.sh

# hold buffers by the stage that inserted them and by the endpoints they feed, at FF in each mode
HOLD_STAGES ?= 3_place 4_1_cts 4_cts 5_1_grt 5_route 5_4_eco 6_final
HOLD_DIR := $(SCRIPTS_DIR)/hold_census

.PHONY: hold-census

hold-census:
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_DIR)/*.names $(HOLD_DIR)/*.txt $(HOLD_DIR)/*.tsv $(HOLD_DIR)/*.rpt
	@for stage in $(HOLD_STAGES); do \
	  NAMES_DB=$(ORFS_RESULTS)/$$stage.odb NAMES_OUT=$(HOLD_DIR)/$$stage.names \
	    $(PNR_EXE) -exit scripts/hold_names.tcl > $(HOLD_DIR)/$$stage.log 2>&1; status=$$?; \
	  grep -E '^hold_names' $(HOLD_DIR)/$$stage.log || echo "hold_names $$stage: FAIL no verdict"; \
	  [ $$status -eq 0 ] || exit 1; done
	@status=0; for mode in func shift; do \
	  sdc=$(FUNC_SDC); [ $$mode = func ] || sdc=$(SHIFT_SDC); \
	  $(SCRIPT_ENV) MODE_SDC=$$sdc CENSUS_MODE=$$mode CENSUS_CORNER=FF \
	    CENSUS_DB=$(FINAL_DB) CENSUS_SPEF=$(FINAL_SPEF) CENSUS_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) \
	    CENSUS_STAGES="$(foreach stage,$(HOLD_STAGES),$(HOLD_DIR)/$(stage).names)" \
	    CENSUS_REPORT=$(HOLD_DIR)/$$mode.txt CENSUS_TABLE=$(HOLD_DIR)/$$mode.tsv CENSUS_PATHS=$(HOLD_DIR)/$${mode}_paths.rpt \
	    $(PNR_EXE) -threads $(THREADS) -exit scripts/hold_census.tcl > $(HOLD_DIR)/$$mode.log 2>&1 || status=1; \
	  grep -E '^hold_census' $(HOLD_DIR)/$$mode.log || { echo "hold_census $$mode: FAIL no verdict"; status=1; }; \
	  done; exit $$status

# The flow's hold at FF on a routed database, read as the routed repair reads it, beside a sign-off hold
# report. HOLD_CORRELATION_EXTRACTION=layout takes the layout tool's own extraction instead.
HOLD_CORRELATION_DB ?= $(ORFS_RESULTS)/5_4_eco.odb
HOLD_CORRELATION_REPORT ?= $(CURDIR)/build/signoff/full/timing/func/FF/hold.rpt
HOLD_CORRELATION_EXTRACTION ?= open
HOLD_CORRELATION_PATHS ?=
HOLD_CORRELATION_DIR ?= $(SCRIPTS_DIR)/hold_correlation/$(HOLD_CORRELATION_EXTRACTION)

.PHONY: hold-correlation

hold-correlation:
	@mkdir -p $(HOLD_CORRELATION_DIR)
	@test -f $(HOLD_CORRELATION_REPORT) || { echo "hold_correlation: FAIL no sign-off report $(HOLD_CORRELATION_REPORT)"; exit 1; }
	@HOLD_DB=$(HOLD_CORRELATION_DB) HOLD_DIR=$(HOLD_CORRELATION_DIR) HOLD_EXTRACTION=$(HOLD_CORRELATION_EXTRACTION) \
	  HOLD_PATHS='$(HOLD_CORRELATION_PATHS)' SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" FUNC_SDC_FILE=$(FUNC_SDC) \
	  LAYER_PARASITICS_FILE=flow/layer_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_LEFS="$(CHECK_LEFS)" \
	  $(PNR_EXE) -threads $(THREADS) -exit scripts/hold_correlation.tcl > $(HOLD_CORRELATION_DIR)/flow.log 2>&1; status=$$?; \
	  grep -E '^(hold_correlation|reference)' $(HOLD_CORRELATION_DIR)/flow.log || echo "hold_correlation: FAIL no verdict from the flow's timing"; \
	  [ $$status -eq 0 ] || exit 1
	@python3 scripts/hold_correlation.py --signoff $(HOLD_CORRELATION_REPORT) --flow $(HOLD_CORRELATION_DIR)/flow_hold.tsv \
	  --table $(HOLD_CORRELATION_DIR)/table.tsv

# census of polarity inverters, hold buffers and standard-cell power by group
include scripts/census.mk
