# ECO 1 checks: the scan_hold bench run, its mutant and a scan shift of the netlist

ECO_TESTS := $(FLOW)/tests
ECO_TIMEOUT := timeout 900
comma := ,

.PHONY: eco-bench eco-bench-mutant eco-shift eco-shift-negative

# Bench files of a patched copy, in design.json's order
ECO_BENCH_LIST = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] + design["bench"]["files"]))' $(ECO_DESIGN)
ECO_BENCH = $(SIMULATOR) sim --top isv_tb $(SIM_OPTIONS) $(ECO_MACRO_MODELS) $(1) $(ECO_BENCH_RUNS)
ECO_BENCH_VERILATOR = verilator --binary --timing --assert -j $(SIM_THREADS) -Wno-fatal --top-module isv_tb \
  -Mdir $(ECO_TESTS)/verilator -o isv_tb $(ECO_MACRO_MODELS) $(1)

# Bench run
# The run must end with BENCH PASS in the simulator and in Verilator, which
# sign-off uses.
eco-bench: $(ECO_SRC)/done
	@mkdir -p $(ECO_TESTS)
	@files=$$($(ECO_BENCH_LIST)) || exit 1; \
	  $(ECO_TIMEOUT) $(call ECO_BENCH,$$files) > $(ECO_TESTS)/scan_hold.log 2>&1; status=$$?; \
	  grep "^scan_hold\|ERROR\|^BENCH" $(ECO_TESTS)/scan_hold.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -1 $(ECO_TESTS)/scan_hold.log)" = "BENCH PASS" ] || \
	  { echo "scan_hold failed in the simulator (see $(ECO_TESTS)/scan_hold.log)"; exit 1; }
	@files=$$($(ECO_BENCH_LIST)) || exit 1; rm -rf $(ECO_TESTS)/verilator; \
	  $(call ECO_BENCH_VERILATOR,$$files) > $(ECO_TESTS)/verilator.log 2>&1 || \
	  { tail -20 $(ECO_TESTS)/verilator.log; exit 1; }
	@$(ECO_TIMEOUT) $(ECO_TESTS)/verilator/isv_tb $(ECO_BENCH_RUNS) > $(ECO_TESTS)/scan_hold_verilator.log 2>&1; \
	  status=$$?; grep -v "^- " $(ECO_TESTS)/scan_hold_verilator.log > $(ECO_TESTS)/scan_hold_verilator.out; \
	  grep "^scan_hold: [0-9]\|ERROR\|^BENCH" $(ECO_TESTS)/scan_hold_verilator.out; \
	  [ $$status -eq 0 ] && [ "$$(tail -1 $(ECO_TESTS)/scan_hold_verilator.out)" = "BENCH PASS" ] || \
	  { echo "scan_hold failed in Verilator (see $(ECO_TESTS)/scan_hold_verilator.log)"; exit 1; }

# Mutant
# The patched clock gate without its scan_en term must fail the run at every
# SRAM clock pin. The bench ends with BENCH FAIL, not with an exit status.
ECO_MUTANT := $(ECO_TESTS)/mutant
eco-bench-mutant: $(ECO_SRC)/done
	@mkdir -p $(ECO_MUTANT)
	@sed 's/enable_latched = enable & ~scan_en;/enable_latched = enable;/' $(ECO_SRC)/rtl/isv_clock_gate.sv \
	  > $(ECO_MUTANT)/isv_clock_gate.sv
	@! cmp -s $(ECO_SRC)/rtl/isv_clock_gate.sv $(ECO_MUTANT)/isv_clock_gate.sv || \
	  { echo "the scan_en term of the clock gate was not found"; exit 1; }
	@files=$$($(ECO_BENCH_LIST) | sed 's|$(ECO_SRC)/rtl/isv_clock_gate.sv|$(ECO_MUTANT)/isv_clock_gate.sv|'); \
	  $(ECO_TIMEOUT) $(call ECO_BENCH,$$files) > $(ECO_MUTANT)/scan_hold.log 2>&1; \
	  grep "^scan_hold: [0-9]\|^BENCH" $(ECO_MUTANT)/scan_hold.log; \
	  pins=$$(grep -c "^ERROR: .* rising edges at u_.* with scan_en high" $(ECO_MUTANT)/scan_hold.log); \
	  if [ "$$(tail -1 $(ECO_MUTANT)/scan_hold.log)" = "BENCH FAIL" ] && [ $$pins -eq 12 ]; then \
	  echo "bad input caught: mutant clocked at $$pins of 12 SRAM clock pins"; \
	  else echo "bad input not caught: mutant clocked at $$pins of 12 SRAM clock pins" \
	  "(see $(ECO_MUTANT)/scan_hold.log)"; exit 1; fi

# Scan shift of a netlist
# $(1) netlist, $(2) folder. The chains are traced and the probes found in
# the netlist itself.
define eco_shift_prepare
	@mkdir -p $(2)
	@$(call TRACE_CHAINS,$(1),$(2)/chains.txt) > $(2)/chains.log 2>&1 || { cat $(2)/chains.log; exit 1; }
	@python3 $(ECO_HOME)/shift_probes.py $(1) $(2)/probes.sv --models $(CELL_MODELS) $(MACRO_MODELS) \
	  > $(2)/probes.log 2>&1 || { cat $(2)/probes.log; exit 1; }
	@$(call simulation_netlist,$(1),$(2)/isv.v)
endef
ECO_SHIFT = $(ECO_TIMEOUT) $(SIMULATOR) sim --top eco_shift_tb -nospecify $(SIM_OPTIONS) $(ECO_HOME)/shift_tb.sv \
  $(1)/probes.sv $(1)/isv.v $(MACRO_MODELS) $(CELL_MODELS) +chains=$(1)/chains.txt

ECO_SHIFT_PASS := eco shift: 12 of 12 SRAM clock pins quiet, 2304 words kept, enables raised: 12 of 12
eco-shift:
	@test -f $(FINAL_NETLIST) || { echo "no netlist $(FINAL_NETLIST)"; exit 1; }
	@test -n "$(CELL_MODELS)" || { echo "no cell models under FLOW_HOME ($(FLOW_HOME))"; exit 1; }
	$(call eco_shift_prepare,$(FINAL_NETLIST),$(ECO_TESTS)/shift)
	@$(call ECO_SHIFT,$(ECO_TESTS)/shift) > $(ECO_TESTS)/shift/shift.log 2>&1; status=$$?; \
	  grep "^pin\|^eco shift\|ERROR" $(ECO_TESTS)/shift/shift.log; \
	  [ $$status -eq 0 ] && grep -q "^$(ECO_SHIFT_PASS)" $(ECO_TESTS)/shift/shift.log

# The release's netlist, without the ECO, and a copy of the ECO's netlist in
# which the tracker RAM's write clock gate has lost its AND gate.
ECO_UNWIRED_GATE := u_tracker.u_tracker_ram.u_write_clock_gate
ECO_SHIFT_FAIL = eco shift: FAIL$(comma) $(1) of 12 SRAM clock pins clocked$(comma)
eco-shift-negative:
	@test -f $(FINAL_NETLIST) || { echo "no netlist $(FINAL_NETLIST)"; exit 1; }
	@test -n "$(CELL_MODELS)" || { echo "no cell models under FLOW_HOME ($(FLOW_HOME))"; exit 1; }
	$(call eco_shift_prepare,$(LAYOUT_FLOW)/final/$(TOP).v,$(ECO_TESTS)/release)
	@$(call expect_bad_run,$(call ECO_SHIFT,$(ECO_TESTS)/release),$(ECO_TESTS)/release/shift.log,$(call ECO_SHIFT_FAIL,12))
	@grep "^eco shift" $(ECO_TESTS)/release/shift.log
	@mkdir -p $(ECO_TESTS)/unwired
	@python3 tests/cases/eco1_unwire_gate.py $(FINAL_NETLIST) $(ECO_TESTS)/unwired/unwired.v --gate $(ECO_UNWIRED_GATE)
	$(call eco_shift_prepare,$(ECO_TESTS)/unwired/unwired.v,$(ECO_TESTS)/unwired)
	@$(call expect_bad_run,$(call ECO_SHIFT,$(ECO_TESTS)/unwired),$(ECO_TESTS)/unwired/shift.log,$(call ECO_SHIFT_FAIL,1))
	@grep "^eco shift\|^ERROR: SRAM clock pin" $(ECO_TESTS)/unwired/shift.log
	@grep -q "^ERROR: SRAM clock pin u_tracker.u_tracker_ram.u_macro/wclk:" $(ECO_TESTS)/unwired/shift.log || \
	  { echo "the unwired gate's pin is not the one named"; exit 1; }
