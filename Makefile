# Macaque-ISV: synthesis, floorplan, scan and placement of isv, and their checks

TOP := isv
BUILD := build
FLOW := $(BUILD)/flow
THREADS := 8
export THREADS

# Sources
# The RTL list is design.json's, without the macros' simulation models, which
# the macros' own views replace in synthesis.
RTL_FILES ?= $(filter-out rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
FUNC_SDC := constraints/isv_func.sdc
SHIFT_SDC := constraints/isv_shift.sdc
FLOW_SDC := constraints/isv_flow.sdc
CONSTRAINTS := $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC) constraints/isv_corner.sdc

# The flow works at the slow corner in the functional mode, under the names
# that sign-off gives its corners.
export SIGNOFF_CORNER := SS
export SIGNOFF_ROLE := slow
export SIGNOFF_MODE := func

LIBERTY_SLOW := $(shell echo 'source flow/settings.tcl; puts [concat [corner_libs SS] $$macro_libs]' | tclsh)

# Checkpoints
SYNTH_DIR := $(FLOW)/synth
FLOORPLAN_DIR := $(FLOW)/floorplan
SCAN_DIR := $(FLOW)/scan
POWER_DIR := $(FLOW)/power
GLOBAL_DIR := $(FLOW)/global
STITCH_DIR := $(FLOW)/stitch
PLACED_DIR := $(FLOW)/placed
CTS_DIR := $(FLOW)/cts
GROUTE_DIR := $(FLOW)/groute
DROUTE_DIR := $(FLOW)/droute
FILL_DIR := $(FLOW)/fill
ECO_DIR := $(FLOW)/eco
FINAL_DIR := $(FLOW)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST := $(PLACED_DIR)/$(TOP).v
PLACED_DEF := $(PLACED_DIR)/$(TOP).def
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(CONSTRAINTS)

include tools/tools.mk
include tools/sim.mk
include model/model.mk
LAYOUT_COMMON += $(LAYOUT_HOOKS)

.PHONY: all synth floorplan scan power global stitch place cts groute droute fill eco final gds picture \
  early check-floorplan check-floorplan-negative ci-signoff clean-flow
all: place

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds the hashes of its inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(strip $(2))"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
FORCE:

# Synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk flow/settings.tcl $(CONSTRAINTS),$(TOP) $(RTL_FILES))
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(call run_synthesis,$(SYNTH_DIR))
	@head -4 $(SYNTH_DIR)/results.txt | tail -3

# Floorplan
floorplan: $(FLOORPLAN_DIR)/$(TOP).odb
$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/floorplan.tcl $(LAYOUT_COMMON))
$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha
	$(call run_layout,flow/floorplan.tcl,$(SYNTH_NETLIST),$(FLOORPLAN_DIR)/$(TOP))
	@grep "^floorplan:" $(FLOORPLAN_DIR)/$(TOP).log

# Layout stages
# Each stage reads the checkpoint of the one before it: $(1) target, $(2)
# checkpoint folder, $(3) script, $(4) folder of the previous checkpoint, and
# $(5) the log lines to show.
define layout_stage
$(1): $(2)/$(TOP).odb
$(2)/inputs.sha: $(4)/$(TOP).odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(3) $$(LAYOUT_COMMON))
$(2)/$(TOP).odb: $(2)/inputs.sha
	$$(call run_layout,$(3),$(4)/$(TOP).odb,$(2)/$(TOP))
	$(if $(5),@grep "$(5)" $(2)/$(TOP).log | tail -6)
endef

SLACK_LINES := ^worst slack\|^tns\|^Design area
$(eval $(call layout_stage,scan,$(SCAN_DIR),flow/scan_swap.tcl,$(FLOORPLAN_DIR),^scan swap:))
$(eval $(call layout_stage,power,$(POWER_DIR),flow/power_grid.tcl,$(SCAN_DIR)))
$(eval $(call layout_stage,global,$(GLOBAL_DIR),flow/global_place.tcl,$(POWER_DIR),$(SLACK_LINES)))
$(eval $(call layout_stage,stitch,$(STITCH_DIR),flow/scan_stitch.tcl,$(GLOBAL_DIR)))
$(eval $(call layout_stage,place,$(PLACED_DIR),flow/detail_place.tcl,$(STITCH_DIR),$(SLACK_LINES)))
$(eval $(call layout_stage,cts,$(CTS_DIR),flow/clock_tree.tcl,$(PLACED_DIR),$(SLACK_LINES)))
$(eval $(call layout_stage,groute,$(GROUTE_DIR),flow/global_route.tcl,$(CTS_DIR),$(SLACK_LINES)\|overflow))
$(eval $(call layout_stage,droute,$(DROUTE_DIR),flow/detail_route.tcl,$(GROUTE_DIR)))
$(eval $(call layout_stage,fill,$(FILL_DIR),flow/fill.tcl,$(DROUTE_DIR)))
$(eval $(call layout_stage,eco,$(ECO_DIR),flow/eco.tcl,$(FILL_DIR),$(SLACK_LINES)))
$(eval $(call layout_stage,final,$(FINAL_DIR),flow/final.tcl,$(ECO_DIR)))
$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_DIR)/$(TOP).odb
$(FINAL_DEF): $(FINAL_DIR)/$(TOP).odb

# GDS
# KLayout merges the cells' layouts into the final DEF. The SRAMs have no
# layout and stay black boxes, so their empty cells are allowed. Its
# technology file names the LEF files by absolute path, since a relative one
# counts from the DEF's folder and the vias would be lost.
PLATFORM_DIR := $(shell echo 'source flow/settings.tcl; puts $$platform_dir' | tclsh)
LAYOUT_LEFS := $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
CELL_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[RL]_*.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds)
gds: $(FINAL_GDS)
$(FINAL_DIR)/klayout.lyt: flow/settings.tcl
	@mkdir -p $(dir $@)
	python3 $(PLATFORM_DIR)/../../util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(LAYOUT_LEFS) --reference-dir $(abspath $(FINAL_DIR)) > $(FINAL_DIR)/klayout.log 2>&1
$(FINAL_GDS): $(FINAL_DEF) $(FINAL_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) -rd in_def=$(FINAL_DEF) \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(PLATFORM_DIR)/../../util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@grep "ERROR\|WARNING" $(FINAL_DIR)/gds.log | head -5

# Parasitics of the final layout
FINAL_SPEF := $(FINAL_DIR)/$(TOP)_rc.spef
$(FINAL_SPEF): $(FINAL_DIR)/$(TOP).odb flow/extract.tcl
	$(call run_layout,flow/extract.tcl,$(FINAL_DIR)/$(TOP).odb,$(FINAL_DIR)/$(TOP)_rc)

# Targets that sign-off does not measure
# Clock insertion, skew and slew at each corner and mode, the trunk's layers,
# the share of SLVT cells, and the outline and utilization at the floorplan.
CORNERS := SS TT FF
MODES := func shift
.PHONY: check-targets check-targets-negative signoff
check-targets: $(FINAL_DIR)/$(TOP).odb $(FINAL_SPEF) $(FINAL_DEF) $(FLOORPLAN_DIR)/$(TOP).odb
	@status=0; \
	for corner in $(CORNERS); do for mode in $(MODES); do \
	  $(MAKE) -s clock-check CLOCK_CORNER=$$corner CLOCK_MODE=$$mode || status=1; \
	done; done; \
	python3 scripts/check_trunk.py $(FINAL_DEF) || status=1; \
	python3 scripts/check_threshold.py $(FINAL_DIR)/$(TOP).v || status=1; \
	$(MAKE) -s check-outline || status=1; \
	exit $$status

.PHONY: clock-check check-outline
clock-check:
	$(call run_clock_check,$(CLOCK_CORNER),$(CLOCK_MODE),$(FINAL_DIR)/$(TOP).odb,$(FINAL_SPEF))
check-outline: $(FLOORPLAN_DIR)/$(TOP).odb
	$(call run_check,floorplan,$(FLOORPLAN_DIR)/$(TOP).odb,$(FUNC_SDC))

# Each bad input must fail its check with its own message.
check-targets-negative: $(FINAL_DIR)/$(TOP).odb $(FINAL_SPEF) $(FINAL_DEF) $(FLOORPLAN_DIR)/$(TOP).odb
	@mkdir -p $(CHECK_DIR)
	$(call run_layout,tests/cases/weak_trunk.tcl,$(FINAL_DIR)/$(TOP).odb,$(CHECK_DIR)/weak_trunk)
	$(call expect_clock_failure,SS,func,$(CHECK_DIR)/weak_trunk.odb,$(FINAL_SPEF),clock clk slew)
	$(call expect_clock_failure,SS,func,$(CHECK_DIR)/weak_trunk.odb,$(FINAL_SPEF),clock clk insertion)
	sed -e '/NONDEFAULTRULE clock_trunk/,/;/s/\(ROUTED\|NEW\) M[67] /\1 M4 /g' $(FINAL_DEF) > $(CHECK_DIR)/low_trunk.def
	@if python3 scripts/check_trunk.py $(CHECK_DIR)/low_trunk.def | grep -q "^FAIL: .*under 95%"; then \
	  echo "bad input caught: trunk under 95%"; else echo "bad input not caught: trunk under 95%"; exit 1; fi
	sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FINAL_DIR)/$(TOP).v > $(CHECK_DIR)/slvt.v
	@if python3 scripts/check_threshold.py $(CHECK_DIR)/slvt.v | grep -q "^FAIL: SLVT"; then \
	  echo "bad input caught: SLVT over 35%"; else echo "bad input not caught: SLVT over 35%"; exit 1; fi
	$(call run_layout,tests/cases/short_core.tcl,$(FLOORPLAN_DIR)/$(TOP).odb,$(CHECK_DIR)/short_core)
	$(call expect_failure,floorplan,$(CHECK_DIR)/short_core.odb,$(FUNC_SDC),the core is)

# Tables for the run records
# The worst setup paths at SS and hold paths at FF in the functional mode, and
# the congestion by layer after global routing, from the layout at hand, which
# these targets do not rebuild. DB, SPEF and OUT name another layout. Without
# SPEF the wires are estimated from placement, or from a new global route with
# ESTIMATE=global_routing, and the clocks stay ideal until the tree is built.
DB := $(FINAL_DIR)/$(TOP).odb
SPEF := $(FINAL_SPEF)
OUT = $(patsubst %/,%,$(dir $(DB)))
ESTIMATE := placement
PATH_COUNT := 10
ROUTE_LOG := $(GROUTE_DIR)/$(TOP).log
.PHONY: path-tables congestion-table record-tables-negative

# Paths at $(1) corner for $(2) setup or hold
define path_table
	CHECK_CORNER=$(1) CHECK_MODE=func CHECK_SPEF=$(SPEF) PATH_CHECK=$(2) PATH_COUNT=$(PATH_COUNT) PATH_ESTIMATE=$(ESTIMATE) \
	  $(call run_layout,scripts/path_table.tcl,$(DB),$(OUT)/paths_$(1)_$(2))
	@cat $(OUT)/paths_$(1)_$(2).txt
endef

path-tables:
	@mkdir -p $(OUT)
	$(call path_table,SS,setup)
	$(call path_table,FF,hold)

congestion-table:
	@python3 scripts/congestion_table.py $(ROUTE_LOG)

# Each bad input must fail with its own message.
record-tables-negative:
	@mkdir -p $(CHECK_DIR)
	@status=0; (CHECK_CORNER=SS CHECK_MODE=func PATH_CHECK=setup \
	  $(call run_layout,scripts/path_table.tcl,$(CHECK_DIR)/missing.odb,$(CHECK_DIR)/missing_paths)) > /dev/null || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL: cannot read .*missing.odb" $(CHECK_DIR)/missing_paths.log; then \
	  echo "bad input caught: no database"; else echo "bad input not caught: no database"; exit 1; fi
	sed -e '/Final congestion report/,$$d' $(ROUTE_LOG) > $(CHECK_DIR)/no_congestion.log
	@python3 scripts/congestion_table.py $(CHECK_DIR)/no_congestion.log > $(CHECK_DIR)/last.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL: no congestion table" $(CHECK_DIR)/last.log; then \
	  echo "bad input caught: no congestion table"; else echo "bad input not caught: no congestion table"; exit 1; fi
	sed -e '/Final congestion report/,/^Total/s/^\(M4 *[0-9]*\)/\1.5/' $(ROUTE_LOG) > $(CHECK_DIR)/odd_congestion.log
	@python3 scripts/congestion_table.py $(CHECK_DIR)/odd_congestion.log > $(CHECK_DIR)/last.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL: line .* can't be read" $(CHECK_DIR)/last.log; then \
	  echo "bad input caught: unreadable congestion row"; else echo "bad input not caught: unreadable congestion row"; exit 1; fi

# Sign-off
# The project's own checks and the full sign-off run, from a clean checkout
# to GDS. Both always run, and either failing fails the target.
signoff: $(FINAL_GDS) $(FINAL_SPEF)
	@status=0; \
	$(MAKE) -s check-targets check-targets-negative || status=1; \
	$(MAKE) -s scan-shift scan-shift-negative reset-x reset-x-negative || status=1; \
	signoff run signoff/isv.toml || status=1; \
	exit $$status

# Picture of the routed layout
picture: doc/layout.png
doc/layout.png: $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(abspath $@) \
	  openroad -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	@test -s $@

# Early sign-off of the placed design
early: $(PLACED_DEF)
	signoff run signoff/isv.toml --early $(PLACED_DEF)

# Floorplan, constraint, supply and scan checks
CHECK_DIR := $(FLOW)/checks
check-floorplan: $(FLOORPLAN_DIR)/$(TOP).odb $(PLACED_DIR)/$(TOP).odb
	$(call run_check,floorplan,$(FLOORPLAN_DIR)/$(TOP).odb,$(FUNC_SDC))
	$(call run_check,placed,$(PLACED_DIR)/$(TOP).odb,$(FUNC_SDC))

# Each bad input must fail the checks with its own message.
check-floorplan-negative: $(FLOORPLAN_DIR)/$(TOP).odb $(PLACED_DIR)/$(TOP).odb
	@mkdir -p $(CHECK_DIR)
	$(call run_layout,tests/cases/turned_macro.tcl,$(FLOORPLAN_DIR)/$(TOP).odb,$(CHECK_DIR)/turned_macro)
	$(call expect_failure,floorplan,$(CHECK_DIR)/turned_macro.odb,$(FUNC_SDC),is R180)
	$(call run_layout,tests/cases/unconnected_supply.tcl,$(PLACED_DIR)/$(TOP).odb,$(CHECK_DIR)/unconnected_supply)
	$(call expect_failure,placed,$(CHECK_DIR)/unconnected_supply.odb,$(FUNC_SDC),is not connected)
	cp constraints/isv_corner.sdc $(CHECK_DIR)/
	sed -e '/$$egress_outputs$$/{/set_output_delay/d}' -e 's/rr_ack_tag\[\*\]/rr_ack_tags[*]/' $(FUNC_SDC) > $(CHECK_DIR)/loose.sdc
	$(call expect_failure,placed,$(PLACED_DIR)/$(TOP).odb,$(CHECK_DIR)/loose.sdc,matches nothing)
	$(call expect_failure,placed,$(PLACED_DIR)/$(TOP).odb,$(CHECK_DIR)/loose.sdc,unconstrained endpoints)

# Sign-off of the sources and the bench
ci-signoff:
	signoff run signoff/isv.toml --only lock,design,bench,coverage,mutants

clean-flow:
	rm -rf $(FLOW)
