# Release 2.0: the 1 GHz grade of release 1.1, a new layout from the patched RTL

# The grade's RTL, test and design description changes are patches, applied after the ECO's to a copy of the
# sources in $(GRADE_SRC). Its layout is built by the release's targets in $(GRADE_BUILD), with its own
# constraints, settings and generated descriptions.
GRADE_BUILD = build/grade
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_PATCHES = $(ECO_PATCHES) grade/rtl.patch grade/tests.patch
GRADE_DESIGN = $(GRADE_BUILD)/design.json
GRADE_SDC = grade/sdc/func.sdc
GRADE_SDC_FILES = $(sort $(wildcard grade/sdc/*.sdc flow/sdc/*.tcl)) eco/sdc/resets.tcl $(GRADE_SDC)
GRADE_DOC = doc/generated/2.0
GRADE_FLOW_FILES = $(sort $(wildcard grade/*.tcl))
GRADE_MAX_UTILIZATION = 56

# Settings of the grade's layout, each a hook or value of its own in place of the release's
# The pins keep release 1.0's places and the floorplan the identification tie cells. The macro placement stands the
# western back-pointer strip lower and thins the cells at the mouths of the passages round both strips, for global
# placement only, which also spreads the cells further (PLACE_DENSITY_LB_ADDON). The spares are placed after global
# placement, each macro clock pin gets a tree buffer of its own, and the repairs keep 20 ps of setup margin for the
# move from the placement's wire estimate to the global route's.
GRADE_SETTINGS = MODE_SDC=$(abspath $(GRADE_SDC)) FOOTPRINT_TCL=$(abspath grade/pins.tcl) \
  PRE_FLOORPLAN_TCL=$(abspath grade/floorplan.tcl) \
  MACRO_PLACEMENT_TCL=$(abspath grade/macros.tcl) POST_GLOBAL_PLACE_TCL=$(abspath grade/global_place.tcl) \
  PRE_DETAIL_PLACE_TCL=$(abspath grade/detail_place_pre.tcl) CTS_MACRO_CLOCK_BUFFER=BUFx8_ASAP7_75t_SL \
  SETUP_SLACK_MARGIN=20 PLACE_DENSITY_LB_ADDON=0.30

ifneq ($(BUILD),$(GRADE_BUILD))

.PHONY: grade-paths grade-src grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade-gds

# Patched copy of the sources, and its design description with paths from the project's root
grade-src: $(GRADE_DESIGN)

$(GRADE_BUILD)/stamps/src: FORCE
	$(call refresh_stamp,$(shell find $(ECO_SOURCES) -type f | sort) $(GRADE_PATCHES) eco/design.py)

$(GRADE_DESIGN): $(GRADE_BUILD)/stamps/src
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SOURCES) $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	python3 eco/design.py $(GRADE_SRC) $@

# The release's stages on the grade's build
# The stages' own lists of inputs take the grade's constraints and scripts, so that a change in them restarts
# the stage that reads them.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) SDC=$(GRADE_SDC) SDC_FILES='$(GRADE_SDC_FILES)' \
  RTL="$$(python3 eco/design.py --files $(GRADE_DESIGN))" FLOW_SETTINGS='$(GRADE_SETTINGS)' \
  FLOORPLAN_FILES='$(FLOORPLAN_FILES) $(GRADE_FLOW_FILES)' PLACE_FILES='$(PLACE_FILES) $(GRADE_FLOW_FILES)' \
  CHAINS=$(GRADE_DOC)/chains.txt BIST_MAP=$(GRADE_DOC)/bist.txt BIST_RTL=$(GRADE_SRC)/rtl \
  CHECK_ARGS='--max-utilization $(GRADE_MAX_UTILIZATION)' TEST_DIR=$(GRADE_SRC)/tests GATE_WORK=$(GRADE_BUILD)/gls

grade-synth: $(GRADE_DESIGN)
	$(GRADE_MAKE) synth

grade-floorplan: $(GRADE_DESIGN)
	$(GRADE_MAKE) floorplan

grade-place: $(GRADE_DESIGN)
	@mkdir -p $(GRADE_DOC)
	$(GRADE_MAKE) place

grade-cts: grade-place
	$(GRADE_MAKE) cts

grade-grt: grade-cts
	$(GRADE_MAKE) grt

grade-route: grade-grt
	$(GRADE_MAKE) route

grade-gds: grade-route
	$(GRADE_MAKE) gds

# Trial through global route, which goes on where a later repair costs a mode a few ps of failing setup
.PHONY: grade-trial
grade-trial: grade-place
	MODE_CHECK_TRIAL=1 $(GRADE_MAKE) grt

# Failing setup endpoints of a stage by class (PATHS_STAGE, PATHS_PARASITICS as for the release's target)
grade-paths: $(GRADE_DESIGN)
	$(GRADE_MAKE) failing-paths

# Any other target of the release on the grade's build: its checks, views and gate-level simulations
# Each is named with the prefix grade-, as make grade-check-views or make grade-scan-sim.
grade-%: $(GRADE_DESIGN)
	$(GRADE_MAKE) $*

# Views of the grade: the abstract, the functional models and the test modes' models
.PHONY: grade-views grade-handoff grade-descriptions grade-picture
grade-views: grade-gds
	$(GRADE_MAKE) views
	$(GRADE_MAKE) mode-views

# Copy the abstract and the timing models of release 2.0 into views/2.0/, for committing
# It builds nothing, so run make grade-views first.
GRADE_HANDOFF = views/2.0

grade-handoff:
	$(GRADE_MAKE) handoff HANDOFF=$(GRADE_HANDOFF)
	@mkdir -p $(GRADE_HANDOFF)/modes
	cp $(GRADE_BUILD)/views/modes/*.lib $(GRADE_HANDOFF)/modes/

# Pin and spare descriptions from the grade's abstract and layout
grade-descriptions: grade-views
	python3 scripts/pin_table.py $(GRADE_BUILD)/views/bhujia_lzp.lef $(GRADE_DOC)/pins.rst
	python3 eco/spare_table.py $(GRADE_BUILD)/final/bhujia_lzp.def $(GRADE_DOC)/spares.rst

# The grade's layout picture and its routed picture for the run record
grade-picture: grade-gds
	$(GRADE_MAKE) picture LAYOUT_PICTURE=doc/layout-2.0.png ROUTED_PICTURE=runs/grade-routed.png

# Throughput on back-to-back 4 KiB frames from the bench's figures, at most 2% over release 1.0's 3.10 cycles a byte
GRADE_FRAMES_MAX = 3.16

.PHONY: grade-frames
grade-frames:
	python3 scripts/bench_figure.py $(GRADE_SIGNOFF_OUT)/report.json frames4k_cycles_per_byte $(GRADE_FRAMES_MAX)

# Sign-off of the grade and the project's own checks on its layout
GRADE_SIGNOFF_OUT = build/signoff/bhujia_lzp_1g
GRADE_CHECKS = check check-views capture-paths extest-paths check-mode-models check-mode-arcs gate-checks

.PHONY: grade-signoff
grade-signoff:
	$(MAKE) --no-print-directory grade-views
	@misses=""; \
	signoff run signoff/bhujia_lzp_1g.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(GRADE_SIGNOFF_OUT) || misses="$$misses signoff"; \
	$(MAKE) --no-print-directory grade-frames || misses="$$misses frames"; \
	python3 scripts/compare_pins.py views/bhujia_lzp.lef $(GRADE_BUILD)/views/bhujia_lzp.lef || misses="$$misses pins"; \
	for check in $(GRADE_CHECKS); do \
	  $(MAKE) --no-print-directory grade-$$check || misses="$$misses $$check"; \
	done; \
	python3 scripts/check_vt.py $(GRADE_BUILD)/final/bhujia_lzp.def || misses="$$misses vt"; \
	python3 eco/spare_table.py $(GRADE_BUILD)/final/bhujia_lzp.def $(GRADE_BUILD)/spares.rst || misses="$$misses spares"; \
	if [ -n "$$misses" ]; then echo "grade-signoff: FAIL ($$misses )"; false; else echo "grade-signoff: all passed"; fi

# Clean rebuild of the grade alone, with its sign-off and own checks, as make signoff runs it after releases 1.0
# and 1.1
.PHONY: grade-release
grade-release:
	rm -rf $(GRADE_BUILD)
	$(MAKE) --no-print-directory grade-signoff

# The grade's bench and four-state check on its patched sources, for the CI test
GRADE_SIGNOFF_CI_OUT = build/signoff/ci-grade

.PHONY: test-grade
test-grade: $(GRADE_DESIGN)
	signoff run signoff/bhujia_lzp_1g.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(GRADE_SIGNOFF_CI_OUT)
	python3 scripts/bench_figure.py $(GRADE_SIGNOFF_CI_OUT)/report.json frames4k_cycles_per_byte $(GRADE_FRAMES_MAX)
	$(MAKE) --no-print-directory grade-xcheck

endif
