# Macaque-ISV: synthesis, floorplan, scan and placement of isv, and their checks

TOP := isv
BUILD := build
FLOW := $(BUILD)/flow

# ECOs
# make ECO=NAME works on ECO NAME of the released layout: the patched copy of
# the sources, its synthesis and the ECO's database lie in build/NAME, and
# the release's layout stages are read from build/flow, never built.
ECO :=
LAYOUT_FLOW := $(FLOW)
ifneq ($(ECO),)
FLOW := $(BUILD)/$(ECO)
endif
THREADS := 8
export THREADS

# Sources
# The RTL list is design.json's, without the macros' simulation models, which
# the macros' own views replace in synthesis.
RTL_FILES ?= $(filter-out rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
ifneq ($(ECO),)
ECO_SRC := $(FLOW)/src
RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
endif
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
FLOORPLAN_DIR := $(LAYOUT_FLOW)/floorplan
SCAN_DIR := $(LAYOUT_FLOW)/scan
POWER_DIR := $(LAYOUT_FLOW)/power
GLOBAL_DIR := $(LAYOUT_FLOW)/global
STITCH_DIR := $(LAYOUT_FLOW)/stitch
DETAIL_DIR := $(LAYOUT_FLOW)/detail
PLACED_DIR := $(LAYOUT_FLOW)/placed
CTS_DIR := $(LAYOUT_FLOW)/cts
GROUTE_DIR := $(LAYOUT_FLOW)/groute
DROUTE_DIR := $(LAYOUT_FLOW)/droute
FILL_DIR := $(LAYOUT_FLOW)/fill
ECO_DIR := $(LAYOUT_FLOW)/eco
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

.PHONY: all synth floorplan scan power global stitch detail place cts groute droute fill eco final gds picture unit-picture \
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

# Parasitics of a routed layout, from its DEF
define routed_spef
$(1)/$(TOP).routed.spef: $(1)/$(TOP).odb flow/extract_routed.tcl flow/common.tcl flow/settings.tcl
	EXTRACT_DEF=$(1)/$(TOP).def EXTRACT_SPEF=$$@ openroad -no_splash -exit flow/extract_routed.tcl \
	  > $(1)/$(TOP).routed.log 2>&1 || { tail -20 $(1)/$(TOP).routed.log; exit 1; }
endef

ifeq ($(ECO),)
# Floorplan
floorplan: $(FLOORPLAN_DIR)/$(TOP).odb
$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/floorplan.tcl flow/pins.tcl $(LAYOUT_COMMON))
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
$(eval $(call layout_stage,detail,$(DETAIL_DIR),flow/detail_place.tcl,$(STITCH_DIR),$(SLACK_LINES)))
$(eval $(call layout_stage,place,$(PLACED_DIR),flow/spares.tcl,$(DETAIL_DIR),^spares: .*cells in))
$(eval $(call layout_stage,cts,$(CTS_DIR),flow/clock_tree.tcl,$(PLACED_DIR),$(SLACK_LINES)))
$(eval $(call layout_stage,groute,$(GROUTE_DIR),flow/global_route.tcl,$(CTS_DIR),$(SLACK_LINES)\|overflow))
$(eval $(call layout_stage,droute,$(DROUTE_DIR),flow/detail_route.tcl,$(GROUTE_DIR)))
$(eval $(call layout_stage,fill,$(FILL_DIR),flow/fill.tcl,$(DROUTE_DIR)))
# ECO
# The ECO repairs on the parasitics that OpenROAD extracts from the routed
# DEF, as sign-off does. The layout tool's own extraction prices wide wire at
# its width: on R4's wide clock backbone it gave about a third of the
# resistance that this one gives, and hold across the trunk's branches then
# looked up to 17 ps better than sign-off found it.
$(eval $(call routed_spef,$(FILL_DIR)))
ECO_SPEF := $(FILL_DIR)/$(TOP).routed.spef
eco: $(ECO_DIR)/$(TOP).odb
$(ECO_DIR)/inputs.sha: $(FILL_DIR)/$(TOP).odb $(ECO_SPEF) FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/eco.tcl flow/extract_routed.tcl $(LAYOUT_COMMON))
$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.sha
	ECO_SPEF=$(ECO_SPEF) $(call run_layout,flow/eco.tcl,$(FILL_DIR)/$(TOP).odb,$(ECO_DIR)/$(TOP))
	@grep "$(SLACK_LINES)" $(ECO_DIR)/$(TOP).log | tail -6
$(eval $(call layout_stage,final,$(FINAL_DIR),flow/final.tcl,$(ECO_DIR)))
$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_DIR)/$(TOP).odb
$(FINAL_DEF): $(FINAL_DIR)/$(TOP).odb
else
include eco/$(ECO)/$(ECO).mk
endif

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
# Two extractions of the same wires: the layout tool's, which prices each wire
# at its drawn width, and sign-off's, OpenROAD's from the routed DEF, which
# prices every width at the minimum width's resistance. The clock checks read
# both.
FINAL_SPEF := $(FINAL_DIR)/$(TOP)_rc.spef
$(FINAL_SPEF): $(FINAL_DIR)/$(TOP).odb flow/extract.tcl
	$(call run_layout,flow/extract.tcl,$(FINAL_DIR)/$(TOP).odb,$(FINAL_DIR)/$(TOP)_rc)
$(eval $(call routed_spef,$(FINAL_DIR)))
ROUTED_SPEF := $(FINAL_DIR)/$(TOP).routed.spef
CLOCK_SPEFS = layout $(FINAL_SPEF) signoff $(ROUTED_SPEF)

# Targets that sign-off does not measure
# Clock insertion, skew and slew at each corner and mode, the trunk's layers,
# the share of SLVT cells, the outline and utilization at the floorplan, and
# the spares as the final layout holds them.
CORNERS := SS TT FF
MODES := func shift
.PHONY: check-targets check-targets-negative signoff
check-targets: $(FINAL_DIR)/$(TOP).odb $(FINAL_SPEF) $(ROUTED_SPEF) $(FINAL_DEF) $(FLOORPLAN_DIR)/$(TOP).odb
	@status=0; \
	for corner in $(CORNERS); do for mode in $(MODES); do \
	  $(MAKE) -s clock-check CLOCK_CORNER=$$corner CLOCK_MODE=$$mode || status=1; \
	done; done; \
	python3 scripts/check_trunk.py $(FINAL_DEF) || status=1; \
	python3 scripts/check_threshold.py $(FINAL_DIR)/$(TOP).v || status=1; \
	$(MAKE) -s check-outline || status=1; \
	$(MAKE) -s check-spares || status=1; \
	exit $$status

.PHONY: clock-check check-outline check-spares
clock-check:
	$(call run_clock_check,$(CLOCK_CORNER),$(CLOCK_MODE),$(FINAL_DIR)/$(TOP).odb,$(CLOCK_SPEFS))
check-outline: $(FLOORPLAN_DIR)/$(TOP).odb
	$(call run_check,floorplan,$(FLOORPLAN_DIR)/$(TOP).odb,$(FUNC_SDC))
# The spares as the final layout holds them, after the tree and every repair
check-spares: $(FINAL_DIR)/$(TOP).odb
	$(call run_check,final,$(FINAL_DIR)/$(TOP).odb,$(FUNC_SDC))

# Each bad input must fail its check with its own message.
check-targets-negative: $(FINAL_DIR)/$(TOP).odb $(FINAL_SPEF) $(ROUTED_SPEF) $(FINAL_DEF) $(FLOORPLAN_DIR)/$(TOP).odb
	@mkdir -p $(CHECK_DIR)
	$(call run_layout,tests/cases/weak_trunk.tcl,$(FINAL_DIR)/$(TOP).odb,$(CHECK_DIR)/weak_trunk)
	$(call expect_clock_failure,SS,func,$(CHECK_DIR)/weak_trunk.odb,layout $(FINAL_SPEF),clock clk slew)
	$(call expect_clock_failure,SS,func,$(CHECK_DIR)/weak_trunk.odb,layout $(FINAL_SPEF),clock clk insertion)
	$(call run_layout,tests/cases/sram_gate_off_tree.tcl,$(FINAL_DIR)/$(TOP).odb,$(CHECK_DIR)/sram_gate_off_tree)
	$(call expect_clock_failure,SS,func,$(CHECK_DIR)/sram_gate_off_tree.odb,layout $(FINAL_SPEF),clock clk reaches 11 of the 12 SRAM clock pins)
	python3 tests/cases/resistive_trunk.py $(ROUTED_SPEF) $(CHECK_DIR)/resistive_trunk.spef
	$(call expect_clock_failure,SS,func,$(FINAL_DIR)/$(TOP).odb,layout $(FINAL_SPEF) signoff $(CHECK_DIR)/resistive_trunk.spef,clock clk slew .* on the signoff extraction)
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
# these targets do not rebuild. The wires are sign-off's extraction of the
# routed DEF, so that the paths' slack is sign-off's; slack-match compares
# them with sign-off's own table once it has run. DB, SPEF and OUT name
# another layout. Without
# SPEF the wires are estimated from placement, or from a new global route with
# ESTIMATE=global_routing, and the clocks stay ideal until the tree is built.
DB := $(FINAL_DIR)/$(TOP).odb
SPEF := $(ROUTED_SPEF)
OUT = $(patsubst %/,%,$(dir $(DB)))
ESTIMATE := placement
PATH_COUNT := 10
ROUTE_LOG := $(GROUTE_DIR)/$(TOP).log
SIGNOFF_OUT := build/signoff/isv
ifneq ($(ECO),)
SIGNOFF_OUT := build/signoff/isv_$(ECO)
endif
.PHONY: path-tables congestion-table record-tables-negative slack-match slack-match-negative

# Paths at $(1) corner for $(2) setup or hold. A routed layout's paths are
# timed by OpenROAD from its DEF, as sign-off times them: on the same
# parasitics the layout tool's timer read setup up to 10.5 ps below sign-off
# (hold agreed). Other layouts are timed by the layout tool from DB.
define path_table
	@if [ "$(SPEF)" != "" ]; then \
	  CHECK_CORNER=$(1) CHECK_MODE=func CHECK_SPEF=$(SPEF) PATH_CHECK=$(2) PATH_COUNT=$(PATH_COUNT) THREADS=$(THREADS) \
	  FLOW_INPUT=$(basename $(DB)).def FLOW_OUTPUT=$(OUT)/paths_$(1)_$(2) \
	  openroad -no_splash -exit scripts/path_table.tcl > $(OUT)/paths_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(OUT)/paths_$(1)_$(2).log; exit 1; }; \
	else \
	  CHECK_CORNER=$(1) CHECK_MODE=func PATH_CHECK=$(2) PATH_COUNT=$(PATH_COUNT) PATH_ESTIMATE=$(ESTIMATE) \
	  $(call run_layout,scripts/path_table.tcl,$(DB),$(OUT)/paths_$(1)_$(2)); \
	fi
	@cat $(OUT)/paths_$(1)_$(2).txt
endef

path-tables:
	@mkdir -p $(OUT)
	$(call path_table,SS,setup)
	$(call path_table,FF,hold)

congestion-table:
	@python3 scripts/congestion_table.py $(ROUTE_LOG)

# Resistance and capacitance per um of a 0.16 um clock net and a
# minimum-width one, on both extractions, against a hand calculation from the
# kit's sheet resistance, width and spacing
WIRE_DEF := $(FINAL_DEF)
WIRE_SPEFS := layout $(FINAL_SPEF) signoff $(ROUTED_SPEF)
WIRE_NETS := clk_trunk_north clk_trunk_upper
.PHONY: wire-rc
wire-rc:
	@WIRE_DEF=$(WIRE_DEF) WIRE_SPEFS="$(WIRE_SPEFS)" WIRE_NETS="$(WIRE_NETS)" WIRE_LEFS="$(LAYOUT_LEFS)" \
	  WIRE_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  WIRE_CUTS="$(shell echo 'source flow/settings.tcl; puts $$cut_resistance' | tclsh)" \
	  openroad -python -no_splash -exit scripts/wire_rc.py 2>&1 | grep -v '^\[INFO\|^\[WARNING'

# The record's paths against sign-off's slack at the same end points, within
# 1 ps
slack-match:
	@status=0; \
	python3 scripts/slack_match.py $(OUT)/paths_SS_setup.txt $(SIGNOFF_OUT)/timing/func/SS/sta.tsv setup || status=1; \
	python3 scripts/slack_match.py $(OUT)/paths_FF_hold.txt $(SIGNOFF_OUT)/timing/func/FF/sta.tsv hold || status=1; \
	exit $$status

# A record whose first path is 2 ps off sign-off's slack
slack-match-negative:
	@mkdir -p $(CHECK_DIR)
	awk 'n == 2 && !done { sub(/^ *[-+][0-9.]+/, sprintf("%+10.1f", $$1 + 2.0)); done = 1 } /^=====/ { n++ } { print }' \
	  $(OUT)/paths_SS_setup.txt > $(CHECK_DIR)/shifted_paths.txt
	@python3 scripts/slack_match.py $(CHECK_DIR)/shifted_paths.txt $(SIGNOFF_OUT)/timing/func/SS/sta.tsv setup \
	  > $(CHECK_DIR)/last.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL: .* ps in the record, .* ps at sign-off" $(CHECK_DIR)/last.log; then \
	  echo "bad input caught: record 2 ps off sign-off"; else echo "bad input not caught: record 2 ps off sign-off"; exit 1; fi

# Power by unit, kind and cause, from sign-off's power check of the final
# netlist on the workload. The fixed macro figures are the limits'; the total
# must equal sign-off's.
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --instances $(1) --activity $(SIGNOFF_OUT)/activity/activity.tcl \
  --netlist $(FINAL_DIR)/$(TOP).v $(foreach macro,$(MACRO_MW),--macro-mw $(macro)) \
  --total-mw $$(python3 -c 'import json; print(json.load(open("$(SIGNOFF_OUT)/report.json"))["figures"]["power_mw"])')
MACRO_MW = $(shell sed -n 's/^macro_mw\.\([a-z0-9_]*\) *= *\([0-9.]*\)$$/\1=\2/p' signoff/isv.limits.toml)
.PHONY: power-breakdown power-breakdown-negative
power-breakdown:
	@mkdir -p $(BUILD)/power
	@$(call POWER_BREAKDOWN,$(SIGNOFF_OUT)/power/instances.tsv) > $(BUILD)/power/breakdown.rst
	@sed -n '/^By kind/,/^Macros are/p' $(BUILD)/power/breakdown.rst | head -n -1

# A power report with one instance left out
power-breakdown-negative:
	@mkdir -p $(CHECK_DIR)
	grep -v '^clk_tap_0\b' $(SIGNOFF_OUT)/power/instances.tsv > $(CHECK_DIR)/instances.tsv
	@$(call POWER_BREAKDOWN,$(CHECK_DIR)/instances.tsv) > $(CHECK_DIR)/last.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "not the expected .* mW" $(CHECK_DIR)/last.log; then \
	  echo "bad input caught: one instance left out of the power report"; \
	  else echo "bad input not caught: one instance left out of the power report"; exit 1; fi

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
# The project's own checks, the hand-off views with their checks and the full
# sign-off run, from a clean checkout to GDS, first of the release and then
# of each ECO on it. The views come first, since sign-off holds the committed
# ones to them. Every step runs, and any failing fails the target.
ECOS := eco1
signoff:
	@status=0; $(MAKE) -s release-signoff || status=1; \
	for eco in $(ECOS); do $(MAKE) -s ECO=$$eco eco-signoff || status=1; done; exit $$status

.PHONY: release-signoff
release-signoff: $(FINAL_GDS) $(FINAL_SPEF) $(ROUTED_SPEF)
	@status=0; \
	$(MAKE) -s check-targets check-targets-negative || status=1; \
	$(MAKE) -s scan-shift scan-shift-negative scan-chains-spare-negative reset-x reset-x-negative || status=1; \
	$(MAKE) -s equivalence-final equivalence-final-negative || status=1; \
	$(MAKE) -s path-tables record-tables-negative || status=1; \
	$(MAKE) -s views check-views check-views-negative || status=1; \
	signoff run signoff/isv.toml || status=1; \
	$(MAKE) -s slack-match slack-match-negative || status=1; \
	$(MAKE) -s power-breakdown power-breakdown-negative || status=1; \
	exit $$status

# Picture of the routed layout
picture: doc/layout.png
doc/layout.png: $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(abspath $@) \
	  openroad -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	@test -s $@

# Placement picture by unit
# Where each unit's cells stand after global placement, in colours of their
# own, with the numbers behind them (nets between the units, room by band).
# A cell without a unit's name takes the unit that most of its neighbours
# have.
UNITS_DIR := $(GLOBAL_DIR)/units
PYTHON_EXE ?= python3
unit-picture: $(GLOBAL_DIR)/$(TOP).odb
	@mkdir -p $(UNITS_DIR)
	PLACE_UNIT_MAP=$(UNITS_DIR)/units.txt $(call run_layout,scripts/placement_pulls.tcl,$(GLOBAL_DIR)/$(TOP).odb,$(UNITS_DIR)/pulls)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(GLOBAL_DIR)/$(TOP).def \
	  PICTURE_UNITS=$(UNITS_DIR)/units.txt PICTURE_PNG=$(UNITS_DIR)/units.png PICTURE_TITLE="isv after global placement" \
	  $(PYTHON_EXE) flow/picture_units.py

# Picture of the spares
# Every spare cell of the final layout in red over the other cells in grey,
# with the macros. Taps and fillers are left out.
SPARE_UNITS := $(FINAL_DIR)/spare_units.txt
.PHONY: spare-picture
spare-picture: doc/spares.png
doc/spares.png: $(FINAL_DEF) flow/picture_units.py
	awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } on && $$1 == "-" && $$3 !~ /^(TAPCELL|FILLER)/ \
	  { print $$2, ($$2 ~ /^spare\./ ? "spare" : "logic") }' $(FINAL_DEF) > $(SPARE_UNITS)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(FINAL_DEF) PICTURE_UNITS=$(SPARE_UNITS) \
	  PICTURE_PNG=$(abspath $@) PICTURE_TITLE="isv: spare cells of the routed layout" $(PYTHON_EXE) flow/picture_units.py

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
	$(call run_layout,tests/cases/spare_cluster_gone.tcl,$(PLACED_DIR)/$(TOP).odb,$(CHECK_DIR)/spare_cluster_gone)
	$(call expect_failure,placed,$(CHECK_DIR)/spare_cluster_gone.odb,$(FUNC_SDC),um from every spare cluster)
	$(call run_layout,tests/cases/spare_floating_input.tcl,$(PLACED_DIR)/$(TOP).odb,$(CHECK_DIR)/spare_floating_input)
	$(call expect_failure,placed,$(CHECK_DIR)/spare_floating_input.odb,$(FUNC_SDC),B of spare .*c05_nand2_0 is floating)
	$(call run_layout,tests/cases/spare_on_chain.tcl,$(PLACED_DIR)/$(TOP).odb,$(CHECK_DIR)/spare_on_chain)
	$(call expect_failure,placed,$(CHECK_DIR)/spare_on_chain.odb,$(FUNC_SDC),passes spare flop)

# The scan shift's chain tracing on a netlist with a spare flop stitched into
# chain 7, which must fail
.PHONY: scan-chains-spare-negative
scan-chains-spare-negative: $(PLACED_NETLIST)
	@mkdir -p $(SHIFT_DIR)/spare
	@python3 tests/cases/spare_on_chain.py $(PLACED_NETLIST) $(SHIFT_DIR)/spare/isv.v --chain 7 --position 500 \
	  --models $(CELL_MODELS) $(MACRO_MODELS)
	@$(call expect_bad_run,$(call TRACE_CHAINS,$(SHIFT_DIR)/spare/isv.v,$(SHIFT_DIR)/spare/chains.txt),$(SHIFT_DIR)/spare/chains.log,chain 7 passes spare flop)

# Sign-off of the sources and the bench, of an ECO's patched copy with ECO
ci-signoff: $(if $(ECO),$(ECO_SRC)/done)
	signoff run signoff/isv$(if $(ECO),_$(ECO)).toml --only lock,design,bench,coverage,mutants

clean-flow:
	rm -rf $(FLOW)

# Hand-off views
# The chip gets the GDS, a LEF abstract, the netlist, the parasitics, a timing
# model at each corner, plain SDC for each mode and the derates of each corner,
# all from the final layout. VIEWS_DIR names another folder for them, and
# views-commit copies the LEF and the models into views/.
VIEWS_DIR := $(BUILD)/views
ifneq ($(ECO),)
VIEWS_DIR := $(FLOW)/views
endif
VIEW_WORK = $(VIEWS_DIR)/work
VIEW_CORNERS := SS TT FF
VIEW_ROLES := SS:slow TT:typical FF:fast
VIEW_MODES := func shift
VIEW_LEF = $(VIEWS_DIR)/$(TOP).lef
VIEW_LIBS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib)
VIEW_SDCS = $(VIEW_MODES:%=$(VIEWS_DIR)/$(TOP)_%.sdc)
VIEW_DERATES = $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_derate_%.tcl)
VIEW_FILES = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(VIEW_LEF) $(VIEW_LIBS) \
  $(VIEW_SDCS) $(VIEW_DERATES)
.PHONY: views views-commit check-views check-views-negative
views: $(VIEW_FILES)

views-commit: $(VIEW_LEF) $(VIEW_LIBS)
	@mkdir -p views
	cp $^ views/

# GDS, netlist and parasitics as signed off
# The netlist holds every cell with a function, the scan chains and the clock
# tree included. It leaves out the taps and fillers, and would keep decap
# cells, which the flow does not place. ASAP7 has one set of extraction rules,
# which sign-off uses at every corner, so one SPEF serves SS, TT and FF.
$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(dir $@)
	cp $< $@
$(VIEWS_DIR)/$(TOP).v: $(FINAL_DIR)/$(TOP).odb
	@mkdir -p $(dir $@)
	cp $(FINAL_DIR)/$(TOP).v $@
$(VIEWS_DIR)/$(TOP).spef: $(FINAL_SPEF)
	@mkdir -p $(dir $@)
	cp $< $@

# LEF abstract
# Pins as placed and supply pins on the M9 straps. The obstructions cover
# the signal layers over the whole die and M8 over the mesh.
VIEW_BLOCKED := M1 M2 M3 M4 M5 M6 M7
VIEW_MESH := M8
$(VIEW_LEF): $(FINAL_DIR)/$(TOP).odb $(FINAL_DEF) flow/abstract.tcl scripts/abstract_lef.py scripts/view_formats.py \
  $(LAYOUT_COMMON)
	@mkdir -p $(VIEW_WORK)
	$(call run_layout,flow/abstract.tcl,$(FINAL_DIR)/$(TOP).odb,$(VIEW_WORK)/$(TOP))
	python3 scripts/abstract_lef.py $(VIEW_WORK)/$(TOP).raw.lef $(FINAL_DEF) $@ --blocked $(VIEW_BLOCKED) --mesh $(VIEW_MESH)

# Timing models
# One layout session a corner, in the functional mode, with the parasitics
# of the final layout.
$(VIEW_LIBS): $(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL_DIR)/$(TOP).odb $(FINAL_SPEF) flow/timing_model.tcl \
  scripts/liberty_view.py $(LAYOUT_COMMON)
	@mkdir -p $(VIEW_WORK)
	VIEW_CORNER=$* VIEW_SPEF=$(FINAL_SPEF) $(call run_layout,flow/timing_model.tcl,$(FINAL_DIR)/$(TOP).odb,$(VIEW_WORK)/$(TOP)_$*)
	python3 scripts/liberty_view.py $(VIEW_WORK)/$(TOP)_$*.raw.lib $(VIEW_WORK)/$(TOP)_$*.arrivals $* $@

# Plain SDC and derates
# Port delays become numbers from the clock arrival at each mode's reference
# registers, for setup at the slow corner and for hold at the fast one.
VIEW_SETUP_CORNER := SS
VIEW_HOLD_CORNER := FF
VIEW_ARRIVALS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_SETUP_CORNER) $(VIEW_HOLD_CORNER),\
  $(VIEW_WORK)/arrival_$(mode)_$(corner).txt))
$(VIEW_ARRIVALS): $(VIEW_WORK)/arrival_%.txt: $(FINAL_DIR)/$(TOP).odb $(FINAL_SPEF) flow/clock_arrival.tcl $(LAYOUT_COMMON)
	@mkdir -p $(VIEW_WORK)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_SPEF=$(FINAL_SPEF) \
	  $(call run_layout,flow/clock_arrival.tcl,$(FINAL_DIR)/$(TOP).odb,$(VIEW_WORK)/arrival_$*)
$(VIEW_SDCS): $(VIEWS_DIR)/$(TOP)_%.sdc: constraints/isv_%.sdc constraints/isv_corner.sdc scripts/plain_sdc.tcl \
  $(VIEW_WORK)/arrival_%_$(VIEW_SETUP_CORNER).txt $(VIEW_WORK)/arrival_%_$(VIEW_HOLD_CORNER).txt
	tclsh scripts/plain_sdc.tcl -leave isv_corner.sdc -leave sdc.tcl -setup $(word 4,$^) -hold $(word 5,$^) $< $@
$(VIEW_DERATES): $(VIEWS_DIR)/$(TOP)_derate_%.tcl: constraints/isv_corner.sdc scripts/plain_sdc.tcl
	SIGNOFF_CORNER=$* SIGNOFF_ROLE=$(patsubst $*:%,%,$(filter $*:%,$(VIEW_ROLES))) tclsh scripts/plain_sdc.tcl $< $@

# Checks of the views
# Each view reads in the open tools, the ports agree with the RTL and the
# layout, and each model agrees with flat timing at every port within
# VIEW_TOLERANCE (ps). The flat timing comes from the layout tool.
VIEW_CHECK = $(VIEWS_DIR)/check
VIEW_TOLERANCE := 2
VIEW_FLAT = $(VIEW_CORNERS:%=$(VIEW_CHECK)/flat_%.txt)
CHECK_VIEWS := python3 scripts/check_views.py
VIEW_READ = $(CHECK_VIEWS) read --lef $(VIEW_LEF) --libs $(VIEW_LIBS) --netlist $(VIEWS_DIR)/$(TOP).v --sdc $(VIEW_SDCS) \
  --derates $(VIEW_DERATES) --work $(VIEW_CHECK)
VIEW_PINS = $(CHECK_VIEWS) pins --rtl rtl/$(TOP).sv --module $(TOP) --netlist $(VIEWS_DIR)/$(TOP).v --lef $(VIEW_LEF) \
  --libs $(VIEW_LIBS) --def $(FINAL_DEF) --blocked $(VIEW_BLOCKED) --mesh $(VIEW_MESH)
view_model = $(CHECK_VIEWS) model --lib $(VIEWS_DIR)/$(TOP)_$(1).lib --corner $(1) --flat $(VIEW_CHECK)/flat_$(1).txt \
  --sdc $(VIEWS_DIR)/$(TOP)_func.sdc --derate $(VIEWS_DIR)/$(TOP)_derate_$(1).tcl --tolerance $(VIEW_TOLERANCE) \
  --work $(VIEW_CHECK)
$(VIEW_FLAT): $(VIEW_CHECK)/flat_%.txt: $(FINAL_DIR)/$(TOP).odb $(FINAL_SPEF) scripts/port_timing.tcl $(LAYOUT_COMMON)
	@mkdir -p $(VIEW_CHECK)
	CHECK_CORNER=$* CHECK_SPEF=$(FINAL_SPEF) $(call run_layout,scripts/port_timing.tcl,$(FINAL_DIR)/$(TOP).odb,$(VIEW_CHECK)/flat_$*)

check-views: $(VIEW_FILES) $(VIEW_FLAT)
	@status=0; \
	$(VIEW_READ) || status=1; \
	$(VIEW_PINS) || status=1; \
	$(foreach corner,$(VIEW_CORNERS),$(call view_model,$(corner)) || status=1;) \
	exit $$status

# Each damaged view must fail its check with its own message: $(1) check,
# $(2) message.
VIEW_BAD = $(VIEWS_DIR)/negative
define expect_view_failure
	@if $(1) > $(VIEW_BAD)/last.log 2>&1; then echo "bad view not caught: $(2)"; exit 1; \
	elif grep -q "^FAIL: .*$(2)" $(VIEW_BAD)/last.log; then echo "bad view caught: $(2)"; \
	else echo "bad view not caught: $(2)"; tail -5 $(VIEW_BAD)/last.log; exit 1; fi
endef

check-views-negative: $(VIEW_FILES) $(VIEW_FLAT)
	@mkdir -p $(VIEW_BAD)
	sed -e '/^  PIN in_valid$$/,/^  END in_valid$$/d' $(VIEW_LEF) > $(VIEW_BAD)/no_pin.lef
	$(call expect_view_failure,$(VIEW_PINS) --lef $(VIEW_BAD)/no_pin.lef,the LEF lacks port in_valid)
	$(call expect_view_failure,python3 scripts/abstract_lef.py $(VIEW_WORK)/$(TOP).raw.lef $(FINAL_DEF) $(VIEW_BAD)/no_mesh.lef \
	  --blocked $(VIEW_BLOCKED) --mesh M10,the layout has no supply wires on M10)
	sed -E 's/^(  SIZE )[0-9.]+/\11000/' $(VIEW_LEF) > $(VIEW_BAD)/wide.lef
	$(call expect_view_failure,$(VIEW_PINS) --lef $(VIEW_BAD)/wide.lef,LEF size .* is not the die's)
	sed -e '/^  OBS$$/,/^  END$$/{/LAYER M3 ;/{N;d}}' $(VIEW_LEF) > $(VIEW_BAD)/open_m3.lef
	$(call expect_view_failure,$(VIEW_PINS) --lef $(VIEW_BAD)/open_m3.lef,LEF obstruction on M3 does not cover the die)
	sed -e '/type ("in_len")/,/}/{s/bit_width : 7;/bit_width : 8;/;s/bit_from : 6;/bit_from : 7;/}' \
	  $(VIEWS_DIR)/$(TOP)_SS.lib > $(VIEW_BAD)/wide_bus.lib
	$(call expect_view_failure,$(VIEW_PINS) --libs $(VIEW_BAD)/wide_bus.lib,gives port in_len 8 bits)
	$(call expect_view_failure,$(VIEW_PINS) --libs $(VIEW_WORK)/$(TOP)_SS.raw.lib,gives an area of)
	sed -e 's/^\(derated output out_valid arrival_max_rise\) .*/\1 5000/' \
	  -e 's/^\(plain output out_valid arrival_max_rise\) .*/\1 6000/' $(VIEW_WORK)/$(TOP)_SS.arrivals > $(VIEW_BAD)/odd.arrivals
	$(call expect_view_failure,python3 scripts/liberty_view.py $(VIEW_WORK)/$(TOP)_SS.raw.lib $(VIEW_BAD)/odd.arrivals SS \
	  $(VIEW_BAD)/odd.lib,out_valid arrival_max_rise starts at)
	sed -e '$$a set_input_delay -clock clk [mean_clock_arrival clk] [get_ports rr_ack]' $(FUNC_SDC) > $(VIEW_BAD)/unresolved.sdc
	$(call expect_view_failure,tclsh scripts/plain_sdc.tcl -leave isv_corner.sdc -leave sdc.tcl \
	  -setup $(VIEW_WORK)/arrival_func_$(VIEW_SETUP_CORNER).txt -hold $(VIEW_WORK)/arrival_func_$(VIEW_HOLD_CORNER).txt \
	  $(VIEW_BAD)/unresolved.sdc $(VIEW_BAD)/unresolved_plain.sdc,unresolved.sdc line .*: invalid command name)
	sed -e 's/in_posdup/in_postdup/' $(VIEWS_DIR)/$(TOP)_func.sdc > $(VIEW_BAD)/missing_port.sdc
	$(call expect_view_failure,$(VIEW_READ) --sdc $(VIEW_BAD)/missing_port.sdc,port 'in_postdup' not found)
	sed -e '/^#/d' $(VIEWS_DIR)/$(TOP)_func.sdc > $(VIEW_BAD)/no_reasons.sdc
	$(call expect_view_failure,$(VIEW_READ) --sdc $(VIEW_BAD)/no_reasons.sdc,exception without a reason)
	python3 tests/cases/shift_arc.py $(VIEWS_DIR)/$(TOP)_SS.lib out_valid 20 $(VIEW_BAD)/late_arc.lib
	$(call expect_view_failure,$(call view_model,SS) --lib $(VIEW_BAD)/late_arc.lib,differs from flat timing by .* at out_valid)
