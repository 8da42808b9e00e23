# ECO 1 on release 1.3: scan_en holds the SRAM clocks off

ECO_HOME := eco/eco1
ECO_BASE := $(LAYOUT_FLOW)/final
ECO_PATCHES := $(ECO_HOME)/rtl.patch $(ECO_HOME)/models.patch $(ECO_HOME)/bench.patch
ECO_DESIGN := $(FLOW)/design.json

# Patched sources
# A copy of the release's RTL, macro models and bench with the ECO's patches
# applied, and a design description that names the copy. The bench gains a
# run of its own, and the models count their accesses for it. The model that
# holds the counts' package goes first.
ECO_MACRO_MODELS = $(addprefix $(ECO_SRC)/rtl/macros/,fakeram_256x128.sv fakeram_256x64.sv fakeregfile_128x64.sv)
ECO_BENCH_RUNS := +test=scan_hold +seed=11
ECO_SOURCES := $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv) design.json
.PHONY: eco-src
eco-src: $(ECO_SRC)/done
$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO_HOME)/eco1.mk,$(ECO_BENCH_RUNS))
$(ECO_SRC)/done: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && for patch in $(ECO_PATCHES); do patch -s -p1 < $(CURDIR)/$$patch || exit 1; done
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); src = sys.argv[1]; \
	  design["files"] = [src + "/" + name for name in design["files"]]; \
	  bench = design["bench"]; bench["files"] = [src + "/" + name for name in bench["files"]]; \
	  bench["plusargs"].append(sys.argv[2]); design["model"] = src + "/" + design["model"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC) "$(ECO_BENCH_RUNS)" $(ECO_DESIGN)
	touch $@
$(SYNTH_DIR)/inputs.sha: $(ECO_SRC)/done
$(RTL_FILES): $(ECO_SRC)/done

# Layout
# Three steps on the release's routed database: the spares are connected,
# the changed nets' wires are cut back to what they keep, and the nets that
# gained pins are routed with every other wire held. Their wiring then goes
# into the connected database, and the DEF written from it must equal the
# spliced one.
ECO_CONNECT := $(FLOW)/connect
ECO_WIRES := $(FLOW)/wires
ECO_ROUTE := $(FLOW)/route
ECO_LAYOUT_COMMON := $(LAYOUT_COMMON) $(ECO_HOME)/settings.tcl
ECO_USED_SPARES := $(ECO_CONNECT)/$(TOP).spares
.PHONY: eco-layout
eco-layout: $(FINAL_DIR)/$(TOP).odb

$(ECO_CONNECT)/inputs.sha: $(ECO_BASE)/$(TOP).odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_HOME)/connect.tcl $(ECO_LAYOUT_COMMON))
$(ECO_CONNECT)/$(TOP).odb: $(ECO_CONNECT)/inputs.sha
	$(call run_layout,$(ECO_HOME)/connect.tcl,$(ECO_BASE)/$(TOP).odb,$(ECO_CONNECT)/$(TOP))
	@grep "^eco:" $(ECO_CONNECT)/$(TOP).log
$(ECO_CONNECT)/$(TOP).def $(ECO_CONNECT)/$(TOP).nets $(ECO_USED_SPARES): $(ECO_CONNECT)/$(TOP).odb

$(ECO_WIRES)/inputs.sha: $(ECO_CONNECT)/$(TOP).def $(ECO_CONNECT)/$(TOP).nets FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_HOME)/wires.py)
$(ECO_WIRES)/$(TOP).def: $(ECO_WIRES)/inputs.sha
	python3 $(ECO_HOME)/wires.py prepare $(ECO_CONNECT)/$(TOP).def $(ECO_CONNECT)/$(TOP).nets $@ $(ECO_WIRES)/routed.txt \
	  > $(ECO_WIRES)/wires.log || { cat $(ECO_WIRES)/wires.log; exit 1; }
	@tail -1 $(ECO_WIRES)/wires.log

$(ECO_ROUTE)/inputs.sha: $(ECO_WIRES)/$(TOP).def FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_WIRES)/routed.txt $(ECO_HOME)/route.tcl $(ECO_HOME)/wires.py $(ECO_LAYOUT_COMMON))
$(ECO_ROUTE)/wiring.txt: $(ECO_ROUTE)/inputs.sha
	ECO_ROUTED=$(ECO_WIRES)/routed.txt $(call run_layout,$(ECO_HOME)/route.tcl,$(ECO_WIRES)/$(TOP).def,$(ECO_ROUTE)/$(TOP))
	@grep "^eco route:\|Number of violations" $(ECO_ROUTE)/$(TOP).log | tail -4
	python3 $(ECO_HOME)/wires.py splice $(ECO_WIRES)/$(TOP).def $(ECO_ROUTE)/$(TOP).def $(ECO_WIRES)/routed.txt \
	  $(ECO_ROUTE)/spliced.def $@.new --top $(ECO_TOP_METAL)
	mv $@.new $@
ECO_TOP_METAL := $(shell echo 'source $(ECO_HOME)/settings.tcl; puts [string range [lindex [split $$eco_layers -] 1] 1 end]' | tclsh)

$(FINAL_DIR)/inputs.sha: $(ECO_CONNECT)/$(TOP).odb $(ECO_ROUTE)/wiring.txt FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_HOME)/final.tcl $(LAYOUT_COMMON))
$(FINAL_DIR)/$(TOP).odb: $(FINAL_DIR)/inputs.sha
	ECO_WIRING=$(ECO_ROUTE)/wiring.txt $(call run_layout,$(ECO_HOME)/final.tcl,$(ECO_CONNECT)/$(TOP).odb,$(FINAL_DIR)/$(TOP))
	@grep "^eco final:" $(FINAL_DIR)/$(TOP).log
	@grep -v '^#\|^DESIGN\|^VERSION' $(ECO_ROUTE)/spliced.def > $(FINAL_DIR)/spliced.body
	@grep -v '^#\|^DESIGN\|^VERSION' $(FINAL_DIR)/$(TOP).def > $(FINAL_DIR)/final.body
	@diff -q -b $(FINAL_DIR)/spliced.body $(FINAL_DIR)/final.body > /dev/null \
	  || { echo "FAIL: the final DEF is not the spliced one"; rm -f $@; exit 1; }
	@rm $(FINAL_DIR)/spliced.body $(FINAL_DIR)/final.body
$(FINAL_DEF) $(FINAL_DIR)/$(TOP).v: $(FINAL_DIR)/$(TOP).odb

include $(ECO_HOME)/tests.mk

# Timing of scan_en into the clock gates
# In the shift mode at SS and FF on sign-off's extraction. The release's
# layout has no such path, so the check must fail on it.
ECO_SCAN_EN = CHECK_CORNER=$(1) CHECK_SPEF=$(2)/$(TOP).routed.spef FLOW_INPUT=$(2)/$(TOP).def THREADS=$(THREADS) \
  openroad -no_splash -exit $(ECO_HOME)/scan_en_paths.tcl > $(3) 2>&1
.PHONY: eco-scan-en eco-scan-en-negative
eco-scan-en: $(FINAL_DIR)/$(TOP).routed.spef
	@mkdir -p $(CHECK_DIR)
	@status=0; for corner in SS FF; do \
	  $(call ECO_SCAN_EN,$$corner,$(FINAL_DIR),$(CHECK_DIR)/scan_en_$$corner.log) || status=1; \
	  grep "^scan_en paths\|^FAIL" $(CHECK_DIR)/scan_en_$$corner.log || { tail -5 $(CHECK_DIR)/scan_en_$$corner.log; status=1; }; \
	done; exit $$status
eco-scan-en-negative: $(ECO_BASE)/$(TOP).routed.spef
	@mkdir -p $(CHECK_DIR)
	@$(call ECO_SCAN_EN,SS,$(ECO_BASE),$(CHECK_DIR)/scan_en_release.log); status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL: no path from scan_en" $(CHECK_DIR)/scan_en_release.log; then \
	  echo "bad input caught: no scan_en path on the release's layout"; \
	  else echo "bad input not caught: no scan_en path on the release's layout"; exit 1; fi

# Change list
# The nets routed again and the shapes added and removed on each layer
# against the release's DEF, with the sign-off DRC windows that they touch.
ECO_WINDOWS := $(FLOW)/changed_windows.txt
.PHONY: eco-changes
eco-changes: $(ECO_WINDOWS)
$(ECO_WINDOWS): $(FINAL_DEF) $(ECO_BASE)/$(TOP).def $(ECO_HOME)/wires.py
	python3 $(ECO_HOME)/wires.py changes $(ECO_BASE)/$(TOP).def $(FINAL_DEF) $(ECO_WIRES)/routed.txt $@ \
	  > $(FLOW)/changes.txt || { cat $(FLOW)/changes.txt; rm -f $@; exit 1; }
	@cat $(FLOW)/changes.txt

# Sign-off of the ECO
# The release's checks on the ECO's database, the ECO's own tests, and
# sign-off of its configuration. The spares that the ECO uses are wired up,
# every other one stays tied.
export CHECK_SPARES_USED := $(ECO_USED_SPARES)
.PHONY: eco-signoff
eco-signoff: $(FINAL_GDS) $(FINAL_SPEF) $(ROUTED_SPEF) $(ECO_USED_SPARES)
	@status=0; \
	$(MAKE) -s ECO=$(ECO) eco-changes || status=1; \
	$(MAKE) -s ECO=$(ECO) check-targets check-targets-negative || status=1; \
	$(MAKE) -s ECO=$(ECO) eco-scan-en eco-scan-en-negative || status=1; \
	$(MAKE) -s ECO=$(ECO) eco-bench eco-bench-mutant eco-shift eco-shift-negative || status=1; \
	$(MAKE) -s ECO=$(ECO) equivalence-final equivalence-final-negative || status=1; \
	$(MAKE) -s ECO=$(ECO) path-tables record-tables-negative || status=1; \
	$(MAKE) -s ECO=$(ECO) views check-views check-views-negative || status=1; \
	signoff run signoff/isv_$(ECO).toml || status=1; \
	$(MAKE) -s ECO=$(ECO) slack-match slack-match-negative || status=1; \
	$(MAKE) -s ECO=$(ECO) power-breakdown power-breakdown-negative || status=1; \
	exit $$status

# Picture of one site
# The tracker RAM's two clock gates with their AND2s and inverter (cluster
# e09), and every net that the ECO routed again, in the layout around them.
ECO_PICTURE_AREA := 40 66 60 86
.PHONY: eco-picture
eco-picture: doc/$(ECO)_site.png
doc/$(ECO)_site.png: $(FINAL_DEF) $(ECO_HOME)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(abspath $@) PICTURE_NETS=$(ECO_WIRES)/routed.txt \
	  PICTURE_AREA="$(ECO_PICTURE_AREA)" openroad -no_splash -exit $(ECO_HOME)/picture.tcl > $(FLOW)/picture.log 2>&1
	@test -s $@
