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
CONSTRAINTS := $(FUNC_SDC) $(SHIFT_SDC) constraints/isv_corner.sdc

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
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST := $(PLACED_DIR)/$(TOP).v
PLACED_DEF := $(PLACED_DIR)/$(TOP).def
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(CONSTRAINTS)

include tools/tools.mk

.PHONY: all synth floorplan scan power global stitch place picture early check-floorplan \
  check-floorplan-negative ci-signoff clean-flow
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

# Scan flops
scan: $(SCAN_DIR)/$(TOP).odb
$(SCAN_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(TOP).odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/scan_swap.tcl $(LAYOUT_COMMON))
$(SCAN_DIR)/$(TOP).odb: $(SCAN_DIR)/inputs.sha
	$(call run_layout,flow/scan_swap.tcl,$(FLOORPLAN_DIR)/$(TOP).odb,$(SCAN_DIR)/$(TOP))
	@grep "^scan swap:" $(SCAN_DIR)/$(TOP).log

# Power grid
power: $(POWER_DIR)/$(TOP).odb
$(POWER_DIR)/inputs.sha: $(SCAN_DIR)/$(TOP).odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/power_grid.tcl $(LAYOUT_COMMON))
$(POWER_DIR)/$(TOP).odb: $(POWER_DIR)/inputs.sha
	$(call run_layout,flow/power_grid.tcl,$(SCAN_DIR)/$(TOP).odb,$(POWER_DIR)/$(TOP))

# Global placement
global: $(GLOBAL_DIR)/$(TOP).odb
$(GLOBAL_DIR)/inputs.sha: $(POWER_DIR)/$(TOP).odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/global_place.tcl $(LAYOUT_COMMON))
$(GLOBAL_DIR)/$(TOP).odb: $(GLOBAL_DIR)/inputs.sha
	$(call run_layout,flow/global_place.tcl,$(POWER_DIR)/$(TOP).odb,$(GLOBAL_DIR)/$(TOP))
	@grep "^worst slack\|^tns" $(GLOBAL_DIR)/$(TOP).log

# Scan chains
stitch: $(STITCH_DIR)/$(TOP).odb
$(STITCH_DIR)/inputs.sha: $(GLOBAL_DIR)/$(TOP).odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/scan_stitch.tcl $(LAYOUT_COMMON))
$(STITCH_DIR)/$(TOP).odb: $(STITCH_DIR)/inputs.sha
	$(call run_layout,flow/scan_stitch.tcl,$(GLOBAL_DIR)/$(TOP).odb,$(STITCH_DIR)/$(TOP))

# Repair and detailed placement
place: $(PLACED_DIR)/$(TOP).odb
$(PLACED_DIR)/inputs.sha: $(STITCH_DIR)/$(TOP).odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/detail_place.tcl $(LAYOUT_COMMON))
$(PLACED_DIR)/$(TOP).odb: $(PLACED_DIR)/inputs.sha
	$(call run_layout,flow/detail_place.tcl,$(STITCH_DIR)/$(TOP).odb,$(PLACED_DIR)/$(TOP))
	@grep "^worst slack\|^tns\|^Design area" $(PLACED_DIR)/$(TOP).log
$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_DIR)/$(TOP).odb

# Picture of the placed layout
picture: doc/layout.png
doc/layout.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath $@) \
	  openroad -no_splash -exit flow/picture.tcl > $(PLACED_DIR)/picture.log 2>&1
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
	signoff run signoff/isv.toml --only lock,design,bench

clean-flow:
	rm -rf $(FLOW)
