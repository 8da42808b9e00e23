# Simulation checks of the scan chains and the resets

SIMULATOR ?= poppy
SIM_THREADS ?= 4
SIM_DIR := $(BUILD)/simchecks
SIM_OPTIONS := --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS := $(wildcard rtl/macros/*.sv)

.PHONY: scan-shift scan-shift-negative reset-x reset-x-negative

# A bad input must make the run fail with the message $(3): $(1) command, $(2) log
define expect_bad_run
	$(1) > $(2) 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$(3)" $(2); then echo "bad input caught: $(3)"; \
	  else echo "bad input not caught: $(3) (exit $$status, see $(2))"; exit 1; fi
endef

# Scan chains
# The chain lengths and inversions come from the placed netlist, traced from
# each scan_out back to its scan_in.
SHIFT_DIR := $(SIM_DIR)/scan
CHAIN_LIST := $(SHIFT_DIR)/chains.txt
TRACE_CHAINS = python3 scripts/scan_chains.py $(1) $(2) --models $(CELL_MODELS) $(MACRO_MODELS)

$(CHAIN_LIST): $(PLACED_NETLIST) scripts/scan_chains.py
	@test -n "$(CELL_MODELS)" || { echo "no cell models under FLOW_HOME ($(FLOW_HOME))"; exit 1; }
	@mkdir -p $(dir $@)
	@$(call TRACE_CHAINS,$(PLACED_NETLIST),$@) > $(SHIFT_DIR)/chains.log 2>&1 || { cat $(SHIFT_DIR)/chains.log; rm -f $@; exit 1; }
	@cat $(SHIFT_DIR)/chains.log

# The kit models only the R cells. We name them in a copy of the netlist in
# place of the L and SL cells, which have the same functions.
define simulation_netlist
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(1) > $(2)
endef

SCAN_SHIFT = $(SIMULATOR) sim --top scan_shift_tb -nospecify $(SIM_OPTIONS) tests/scan_shift_tb.sv $(1) \
  $(MACRO_MODELS) $(CELL_MODELS) +chains=$(CHAIN_LIST)

scan-shift: $(CHAIN_LIST)
	@$(call simulation_netlist,$(PLACED_NETLIST),$(SHIFT_DIR)/isv.v)
	@$(call SCAN_SHIFT,$(SHIFT_DIR)/isv.v) > $(SHIFT_DIR)/shift.log 2>&1; status=$$?; \
	  grep "^chain\|^scan shift\|ERROR" $(SHIFT_DIR)/shift.log; \
	  [ $$status -eq 0 ] && grep -q "^scan shift: all 16 chains passed" $(SHIFT_DIR)/shift.log

# A copy of the netlist in which one flop of chain 7 takes the scan input of
# the flop before it must fail both the tracing and the shift.
scan-shift-negative: $(CHAIN_LIST)
	@mkdir -p $(SHIFT_DIR)/cut
	@python3 tests/cases/cut_scan_link.py $(PLACED_NETLIST) $(SHIFT_DIR)/cut/isv.v --chain 7 --position 500 \
	  --models $(CELL_MODELS) $(MACRO_MODELS)
	@$(call expect_bad_run,$(call TRACE_CHAINS,$(SHIFT_DIR)/cut/isv.v,$(SHIFT_DIR)/cut/chains.txt),$(SHIFT_DIR)/cut/chains.log,scan flops are on no chain)
	@$(call simulation_netlist,$(SHIFT_DIR)/cut/isv.v,$(SHIFT_DIR)/cut/isv_sim.v)
	@$(call expect_bad_run,$(call SCAN_SHIFT,$(SHIFT_DIR)/cut/isv_sim.v),$(SHIFT_DIR)/cut/shift.log,scan shift: 1 of 16 chains failed)
	@grep "^chain 7: first mismatch" $(SHIFT_DIR)/cut/shift.log

# Resets
RESET_X_DIR := $(SIM_DIR)/reset_x
RESET_X = $(SIMULATOR) sim --top reset_x_tb $(SIM_OPTIONS) $(2) $(1) $(MACRO_MODELS) tests/reset_x_tb.sv

reset-x:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing"; exit 1; }
	@mkdir -p $(RESET_X_DIR)
	@$(call RESET_X,$(RTL_FILES)) > $(RESET_X_DIR)/reset_x.log 2>&1; status=$$?; \
	  grep "read 0x\|^reset check\|after reset$$\|ERROR" $(RESET_X_DIR)/reset_x.log; \
	  [ $$status -eq 0 ] && grep -q "^reset check: every control output was known" $(RESET_X_DIR)/reset_x.log

# Two bad inputs: a copy of the RTL whose out_valid flop has lost its reset,
# and the unchanged RTL with every register starting at 0.
reset-x-negative:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing"; exit 1; }
	@mkdir -p $(RESET_X_DIR)/bad
	@sed '/^ *out_valid <= 1.b0;$$/d' rtl/isv_egress.sv > $(RESET_X_DIR)/bad/isv_egress.sv
	@! cmp -s rtl/isv_egress.sv $(RESET_X_DIR)/bad/isv_egress.sv || { echo "the reset of out_valid was not found"; exit 1; }
	@$(call expect_bad_run,$(call RESET_X,$(patsubst rtl/isv_egress.sv,$(RESET_X_DIR)/bad/isv_egress.sv,$(RTL_FILES))),$(RESET_X_DIR)/bad/no_reset.log,out_valid is x after reset)
	@$(call expect_bad_run,$(call RESET_X,$(RTL_FILES),--x-initial 0),$(RESET_X_DIR)/bad/known_start.log,flops did not start unknown)
