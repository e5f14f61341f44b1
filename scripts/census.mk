CENSUS_DIR = $(SCRIPTS_DIR)/census
CENSUS_NETLISTS = synthesis:$(SYNTH_DIR)/bourne_avs.v layout:$(FINAL_NETLIST)
CENSUS_DUMP = $(SCRIPTS_DIR)/idle_power/workload.vcd

.PHONY: census census-inverters census-power census-hold census-bad

census:
	@status=0; for target in census-inverters census-power census-hold; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# inverters by driver and loads, in the synthesized and the final netlist
census-inverters:
	@mkdir -p $(CENSUS_DIR)
	@status=0; for entry in $(CENSUS_NETLISTS); do \
	  name=$${entry%%:*}; rm -f $(CENSUS_DIR)/inverters_$$name.*; \
	  python3 scripts/census_inverters.py --netlist $${entry#*:} --liberty $(CHECK_LIBS) --label "$$name, $$(basename $${entry#*:})" \
	    --report $(CENSUS_DIR)/inverters_$$name.txt --table $(CENSUS_DIR)/inverters_$$name.tsv \
	    > $(CENSUS_DIR)/inverters_$$name.log 2>&1 || status=1; \
	  grep -E '^census_inverters' $(CENSUS_DIR)/inverters_$$name.log || { echo "census_inverters $$name: FAIL no verdict"; status=1; }; \
	done; exit $$status

# power by group on the idle power check's workload dump, which is simulated again only when it is
# missing or older than the netlist
census-power:
	@mkdir -p $(CENSUS_DIR)
	@if [ ! -f $(CENSUS_DUMP) ] || [ $(FINAL_NETLIST) -nt $(CENSUS_DUMP) ]; then \
	  $(MAKE) --no-print-directory idle-power || exit 1; fi
	@if [ ! -f $(CENSUS_DIR)/inverters_layout.tsv ] || [ $(FINAL_NETLIST) -nt $(CENSUS_DIR)/inverters_layout.tsv ]; then \
	  $(MAKE) --no-print-directory census-inverters || exit 1; fi
	@rm -f $(CENSUS_DIR)/power.*
	@$(SCRIPT_ENV) POWER_DB=$(FINAL_DB) POWER_SPEF=$(FINAL_SPEF) POWER_VCD=$(CENSUS_DUMP) \
	  POWER_LOG=$(SCRIPTS_DIR)/idle_power/workload.log POWER_INVERTERS=$(CENSUS_DIR)/inverters_layout.tsv \
	  POWER_TABLE=$(CENSUS_DIR)/power.tsv $(PNR_EXE) -threads $(THREADS) -exit scripts/census_power.tcl \
	  > $(CENSUS_DIR)/power_run.log 2>&1; status=$$?; \
	  [ $$status -ne 0 ] || sed -n '3,15p' $(CENSUS_DIR)/power.txt; \
	  grep -E '^(census_power|corner)' $(CENSUS_DIR)/power_run.log || echo "census_power: FAIL no verdict"; exit $$status

# hold buffers by stage and endpoint class
census-hold:
	@mkdir -p $(CENSUS_DIR)
	@$(MAKE) --no-print-directory hold-census; status=$$?; \
	  for mode in func shift; do cp $(HOLD_DIR)/$$mode.txt $(CENSUS_DIR)/hold_$$mode.txt 2>/dev/null || status=1; done; exit $$status

# each input is bad in one way that the census must refuse: a cell without a Liberty view, a netlist
# cut off, and a power run without its inverter table
census-bad:
	@mkdir -p $(CENSUS_DIR)/bad
	@status=0; for case in census_unknown_cell census_cut_off; do \
	  python3 scripts/census_inverters.py --netlist tests/cases/$$case.v --liberty $(CHECK_LIBS) \
	    > $(CENSUS_DIR)/bad/$$case.log 2>&1; result=$$?; grep -E '^census_inverters' $(CENSUS_DIR)/bad/$$case.log; \
	  if [ $$result -ne 1 ] || ! grep -q ': FAIL ' $(CENSUS_DIR)/bad/$$case.log; then \
	    echo "census_bad: FAIL $$case.v was taken (exit $$result)"; status=1; fi; done; \
	$(SCRIPT_ENV) POWER_DB=$(FINAL_DB) POWER_SPEF=$(FINAL_SPEF) POWER_VCD=$(CENSUS_DUMP) \
	  POWER_LOG=$(SCRIPTS_DIR)/idle_power/workload.log POWER_INVERTERS=$(CENSUS_DIR)/bad/no_table.tsv \
	  POWER_TABLE=$(CENSUS_DIR)/bad/power.tsv $(PNR_EXE) -exit scripts/census_power.tcl > $(CENSUS_DIR)/bad/power.log 2>&1; \
	  result=$$?; grep -E '^census_power' $(CENSUS_DIR)/bad/power.log; \
	  if [ $$result -ne 1 ] || ! grep -q ': FAIL ' $(CENSUS_DIR)/bad/power.log; then \
	    echo "census_bad: FAIL the power run went on without its inverter table (exit $$result)"; status=1; fi; \
	  [ $$status -eq 0 ] && echo "census_bad: every bad input was refused"; exit $$status
