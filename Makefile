include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
DROOP_WINDOW ?= $(shell sed -n 's/.*parameter int DROOP_WINDOW = \([0-9]*\).*/\1/p' rtl/bourne_avs.sv)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

FLOW_DIR := $(CURDIR)/build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/asap7/bourne_avs/base
STAMPS := $(FLOW_DIR)/stamps
STAGE := scripts/run_stage.sh
FUNC_SDC := constraints/bourne_avs_func.sdc
SHIFT_SDC := constraints/bourne_avs_shift.sdc

# DFFHQx4 has no scan twin. The platform sets this list, so it goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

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
	  -o $(ORFS_RESULTS)/2_floorplan.odb -o $(FLOW_DIR)/floorplan.def -- $(MAKE) --no-print-directory run-floorplan

run-floorplan:
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/bourne_avs.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	EXPORT_DB=$(ORFS_RESULTS)/2_floorplan.odb EXPORT_DEF=$(FLOW_DIR)/floorplan.def $(EXPORT)

globalplace: floorplan
	$(STAGE) $(STAMPS)/globalplace $(addprefix -i ,$(PLACE_INPUTS)) \
	  -o $(ORFS_RESULTS)/3_3_place_gp.odb -o $(FLOW_DIR)/globalplace.def -o $(FLOW_DIR)/globalplace.v -- \
	  $(MAKE) --no-print-directory run-globalplace

run-globalplace:
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	EXPORT_DB=$(ORFS_RESULTS)/3_3_place_gp.odb EXPORT_DEF=$(FLOW_DIR)/globalplace.def EXPORT_NETLIST=$(FLOW_DIR)/globalplace.v $(EXPORT)

place: globalplace
	$(STAGE) $(STAMPS)/place -i $(ORFS_RESULTS)/3_3_place_gp.odb -i flow/config.mk -i flow/export.tcl \
	  -o $(ORFS_RESULTS)/3_place.odb -o $(FLOW_DIR)/placed.def -o $(FLOW_DIR)/placed.v -- \
	  $(MAKE) --no-print-directory run-place

run-place:
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	EXPORT_DB=$(ORFS_RESULTS)/3_place.odb EXPORT_DEF=$(FLOW_DIR)/placed.def EXPORT_NETLIST=$(FLOW_DIR)/placed.v $(EXPORT)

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
