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
GRADE_SETTINGS = MODE_SDC=$(abspath $(GRADE_SDC))
GRADE_MAX_UTILIZATION = 56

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

endif
