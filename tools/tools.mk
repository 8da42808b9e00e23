# Commands of the synthesis, layout and equivalence tools

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# Synthesis: $(1) is the output folder
define run_synthesis
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(1) \
	  $(SYNTHESIS) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# Layout step: $(1) script, $(2) input, $(3) output without suffix
LAYOUT_HOOKS := tools/layout_hooks.tcl
define run_layout
	FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(LAYOUT_HOOKS) \
	  $(LAYOUT) -exit $(1) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

# Tools on the path
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) $(SIMULATOR) openroad signoff python3; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: $$($(SYNTHESIS) --version | head -1); $$($(LAYOUT) --version | head -1); $$($(EQUIVALENCE) --version | head -1)"

# Equivalence of the placed netlist with the RTL
# The proof goes in two steps, each of which must pass: the synthesized
# netlist against the RTL, guided by the synthesis hints, then the placed
# netlist against the synthesized one, register by register. eqcheck refuses
# paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down. Scan is held off, and scan_out,
# which the RTL ties low, leaves every design.
EQUIVALENCE_DIR = $(realpath $(BUILD))/flow/eqcheck
EQUIVALENCE_JOB = sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(foreach lib,$(LIBERTY_SLOW),'$(lib)',)|" -e 's|,\]|]|' \
  -e 's|@THREADS@|$(THREADS)|'

.PHONY: equivalence
equivalence: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	@$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(LIBERTY_SLOW)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	@python3 scripts/netlist_for_check.py $(TOP) scan_out $(SYNTH_NETLIST) $(EQUIVALENCE_DIR)/in/synth.v
	@python3 scripts/netlist_for_check.py $(TOP) scan_out $(PLACED_NETLIST) $(EQUIVALENCE_DIR)/in/placed.v
	@cp -r $(SYNTH_DIR)/hints $(EQUIVALENCE_DIR)/in/hints
	@$(EQUIVALENCE_JOB) tools/eqcheck_rtl.yaml > $(EQUIVALENCE_DIR)/rtl.yaml
	@$(EQUIVALENCE_JOB) tools/eqcheck_layout.yaml > $(EQUIVALENCE_DIR)/layout.yaml
	@cd $(EQUIVALENCE_DIR) && for job in rtl layout; do \
	  $(EQUIVALENCE) --config $$job.yaml > $$job.out 2>&1; status=$$?; \
	  echo "$$job: $$(grep -h 'Verdict' $$job.out | sed 's/.*Verdict: //' | cut -c1-100)"; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Equivalence of the final netlist with the RTL
# The same two steps, the second against the routed netlist, which adds the
# clock tree, hold and repair buffers, and copies of the clock gates that the
# tree builder made. Each copy stands for the enable of its own flops, so the
# job needs no more than the placed one. Taps and fillers are already left out
# of the final netlist. The bad input has one XOR before a CRC register turned
# into an XNOR, which the register-by-register step must report for that
# register.
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
$(FINAL_NETLIST): $(FINAL_DIR)/$(TOP).odb
EQUIVALENCE_FINAL_DIR = $(realpath $(BUILD))/flow/eqcheck_final
EQUIVALENCE_NEGATIVE_DIR = $(EQUIVALENCE_FINAL_DIR)/negative
EQUIVALENCE_POINTS = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
  points = report["comparison"]; print("  ", points["compare_points_compared"], "of", \
  points["compare_points_comparable"], "compare points,", round(report["resources"]["wall_s"]), "s")'

.PHONY: equivalence-final equivalence-final-negative
equivalence-final: $(FINAL_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(EQUIVALENCE_FINAL_DIR) && cd $(EQUIVALENCE_FINAL_DIR) && rm -rf in ref.log rtl.* final.* && mkdir in
	@$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(LIBERTY_SLOW)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_FINAL_DIR)/in/ref.findings -o $(EQUIVALENCE_FINAL_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIVALENCE_FINAL_DIR)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_FINAL_DIR)/ref.log; exit 1; }
	@python3 scripts/netlist_for_check.py $(TOP) scan_out $(SYNTH_NETLIST) $(EQUIVALENCE_FINAL_DIR)/in/synth.v
	@python3 scripts/netlist_for_check.py $(TOP) scan_out $(FINAL_NETLIST) $(EQUIVALENCE_FINAL_DIR)/in/final.v
	@cp -r $(SYNTH_DIR)/hints $(EQUIVALENCE_FINAL_DIR)/in/hints
	@$(EQUIVALENCE_JOB) tools/eqcheck_rtl.yaml > $(EQUIVALENCE_FINAL_DIR)/rtl.yaml
	@$(EQUIVALENCE_JOB) tools/eqcheck_final.yaml > $(EQUIVALENCE_FINAL_DIR)/final.yaml
	@cd $(EQUIVALENCE_FINAL_DIR) && for job in rtl final; do \
	  $(EQUIVALENCE) --config $$job.yaml > $$job.out 2>&1; status=$$?; \
	  echo "$$job: $$(grep -h 'Verdict' $$job.out | sed 's/.*Verdict: //' | cut -c1-100)"; \
	  [ $$status -eq 0 ] || exit 1; \
	  $(EQUIVALENCE_POINTS) $$job.json || exit 1; \
	done

equivalence-final-negative: $(FINAL_NETLIST) $(SYNTH_NETLIST)
	@rm -rf $(EQUIVALENCE_NEGATIVE_DIR) && mkdir -p $(EQUIVALENCE_NEGATIVE_DIR)/in
	@python3 tests/cases/invert_crc_gate.py $(FINAL_NETLIST) $(EQUIVALENCE_NEGATIVE_DIR)/damaged.v \
	  > $(EQUIVALENCE_NEGATIVE_DIR)/damaged.txt && cat $(EQUIVALENCE_NEGATIVE_DIR)/damaged.txt
	@python3 scripts/netlist_for_check.py $(TOP) scan_out $(SYNTH_NETLIST) $(EQUIVALENCE_NEGATIVE_DIR)/in/synth.v
	@python3 scripts/netlist_for_check.py $(TOP) scan_out $(EQUIVALENCE_NEGATIVE_DIR)/damaged.v \
	  $(EQUIVALENCE_NEGATIVE_DIR)/in/final.v
	@$(EQUIVALENCE_JOB) tools/eqcheck_final.yaml > $(EQUIVALENCE_NEGATIVE_DIR)/final.yaml
	@cd $(EQUIVALENCE_NEGATIVE_DIR) && $(EQUIVALENCE) --config final.yaml > final.out 2>&1; status=$$?; \
	  register=$$(cut -d: -f1 damaged.txt); \
	  if [ $$status -eq 1 ] && grep -qF "Found difference for PO: $$register" final.out; then \
	    echo "bad input caught: $$(grep -h 'Found difference' final.out | sed 's/.*\] //')"; \
	  else echo "bad input not caught: exit $$status, $$(grep -h 'Verdict' final.out | sed 's/.*Verdict: //' | cut -c1-100)"; exit 1; fi

# Floorplan checks: $(1) stage, $(2) checkpoint, $(3) constraints
define run_check
	CHECK_STAGE=$(1) FLOW_INPUT=$(2) FLOW_SDC=$(3) $(LAYOUT) -exit scripts/check_floorplan.tcl \
	  > $(basename $(2)).$(1).check.log 2>&1; status=$$?; \
	  grep -h "^FAIL\|^floorplan checks\|^utilization\|^outline\|^spares\|^Error" $(basename $(2)).$(1).check.log; exit $$status
endef

# The same on a bad input, which must fail with the message $(4)
define expect_failure
	CHECK_STAGE=$(1) FLOW_INPUT=$(2) FLOW_SDC=$(3) $(LAYOUT) -exit scripts/check_floorplan.tcl \
	  > $(CHECK_DIR)/last.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL: .*$(4)" $(CHECK_DIR)/last.log; then echo "bad input caught: $(4)"; \
	  else echo "bad input not caught: $(4)"; exit 1; fi
endef

# Clock checks: $(1) corner, $(2) mode, $(3) database, $(4) parasitics
define run_clock_check
	CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_SPEF="$(4)" FLOW_INPUT=$(3) FLOW_SDC=$(FLOW_SDC) \
	  $(LAYOUT) -exit scripts/check_clock.tcl > $(basename $(3)).clock_$(1)_$(2).log 2>&1; status=$$?; \
	  grep -h "^FAIL\|^clock\|^Error" $(basename $(3)).clock_$(1)_$(2).log; exit $$status
endef

# The same on a bad input, which must fail with the message $(5)
define expect_clock_failure
	CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_SPEF="$(4)" FLOW_INPUT=$(3) FLOW_SDC=$(FLOW_SDC) \
	  $(LAYOUT) -exit scripts/check_clock.tcl > $(CHECK_DIR)/last.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL: .*$(5)" $(CHECK_DIR)/last.log; then echo "bad input caught: $(5)"; \
	  else echo "bad input not caught: $(5)"; exit 1; fi
endef
