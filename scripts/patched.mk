# Rules of a patched build: a new layout of release 1.1 from RTL, its sources patched after the ECO's
#
# $(eval $(call patched_build,NAME,prefix)) defines the targets prefix-src, prefix-synth to prefix-gds, prefix-views,
# prefix-handoff, prefix-descriptions, prefix-picture, prefix-frames, prefix-metal-trial, prefix-signoff,
# prefix-release and test-prefix, and prefix-TARGET for any other target of the release on the patched build. Before
# the call, the including file sets:
#   NAME_BUILD            build folder; the patched sources go to its src/ and their description to design.json
#   NAME_PATCHES          patches applied in order to a copy of the release's sources
#   NAME_SDC              functional constraints; NAME_SDC_FILES all constraint files that the stages read
#   NAME_DOC              folder of the chain, BIST, pin and spare descriptions
#   NAME_FLOW_FILES       layout scripts of its own, which restart the floorplan and placement when changed
#   NAME_MAX_UTILIZATION  utilization limit of the floorplan check
#   NAME_SETTINGS         the flow's hooks and values in place of the release's
#   NAME_HANDOFF          folder of the committed views
#   NAME_CONFIG           sign-off configuration; NAME_SIGNOFF_OUT and NAME_SIGNOFF_CI_OUT its output folders
#   NAME_FRAMES_MAX       limit on the cycles per byte of back-to-back 4 KiB frames
#   NAME_LAYOUT_PICTURE   layout picture; NAME_ROUTED_PICTURE the routed picture of the run record
#   NAME_CHECKS           the release's own checks, run on the patched build as prefix-CHECK
#   NAME_EXTRA_CHECKS     further make targets of the project's own checks on the build
#   NAME_METAL_BITS       identification bits that the metal-only trial moves, as field, bit and level triples
#   NAME_MODEL_NO_PATH    inputs that have no timing check in the functional model, which its check then requires

define patched_build
$(1)_SRC = $$($(1)_BUILD)/src
$(1)_DESIGN = $$($(1)_BUILD)/design.json

ifneq ($$(BUILD),$$($(1)_BUILD))

.PHONY: $(2)-paths $(2)-src $(2)-synth $(2)-floorplan $(2)-place $(2)-cts $(2)-grt $(2)-route $(2)-gds $(2)-trial

# Patched copy of the sources, and its design description with paths from the project's root
$(2)-src: $$($(1)_DESIGN)

$$($(1)_BUILD)/stamps/src: FORCE
	$$(call refresh_stamp,$$(shell find $$(ECO_SOURCES) -type f | sort) $$($(1)_PATCHES) eco/design.py)

$$($(1)_DESIGN): $$($(1)_BUILD)/stamps/src
	rm -rf $$($(1)_SRC)
	mkdir -p $$($(1)_SRC)
	cp -r $$(ECO_SOURCES) $$($(1)_SRC)/
	for patch in $$($(1)_PATCHES); do patch -s -p1 -d $$($(1)_SRC) < $$$$patch || exit 1; done
	python3 eco/design.py $$($(1)_SRC) $$@

# The release's stages on the patched build
# The stages' own lists of inputs take the build's constraints and scripts, so that a change in them restarts the
# stage that reads them.
$(1)_MAKE = $$(MAKE) --no-print-directory BUILD=$$($(1)_BUILD) SDC=$$($(1)_SDC) SDC_FILES='$$($(1)_SDC_FILES)' \
  RTL="$$$$(python3 eco/design.py --files $$($(1)_DESIGN))" FLOW_SETTINGS='$$($(1)_SETTINGS)' \
  FLOORPLAN_FILES='$$(FLOORPLAN_FILES) $$($(1)_FLOW_FILES)' PLACE_FILES='$$(PLACE_FILES) $$($(1)_FLOW_FILES)' \
  CHAINS=$$($(1)_DOC)/chains.txt BIST_MAP=$$($(1)_DOC)/bist.txt BIST_RTL=$$($(1)_SRC)/rtl \
  CHECK_ARGS='--max-utilization $$($(1)_MAX_UTILIZATION)' TEST_DIR=$$($(1)_SRC)/tests GATE_WORK=$$($(1)_BUILD)/gls \
  MODEL_NO_PATH='$$($(1)_MODEL_NO_PATH)'

$(2)-synth: $$($(1)_DESIGN)
	$$($(1)_MAKE) synth

$(2)-floorplan: $$($(1)_DESIGN)
	$$($(1)_MAKE) floorplan

$(2)-place: $$($(1)_DESIGN)
	@mkdir -p $$($(1)_DOC)
	$$($(1)_MAKE) place

$(2)-cts: $(2)-place
	$$($(1)_MAKE) cts

$(2)-grt: $(2)-cts
	$$($(1)_MAKE) grt

$(2)-route: $(2)-grt
	$$($(1)_MAKE) route

$(2)-gds: $(2)-route
	$$($(1)_MAKE) gds

# Trial through global route, which goes on where a later repair costs a mode a few ps of failing setup
$(2)-trial: $(2)-place
	MODE_CHECK_TRIAL=1 $$($(1)_MAKE) grt

# Failing setup endpoints of a stage by class (PATHS_STAGE, PATHS_PARASITICS as for the release's target)
$(2)-paths: $$($(1)_DESIGN)
	$$($(1)_MAKE) failing-paths

# Any other target of the release on the patched build: its checks, views and gate-level simulations
$(2)-%: $$($(1)_DESIGN)
	$$($(1)_MAKE) $$*

# Views: the abstract, the functional models and the test modes' models
.PHONY: $(2)-views $(2)-handoff $(2)-descriptions $(2)-picture
$(2)-views: $(2)-gds
	$$($(1)_MAKE) views
	$$($(1)_MAKE) mode-views

# Copy the abstract and the timing models into the build's view folder, for committing
# It builds nothing, so run the views target first.
$(2)-handoff:
	$$($(1)_MAKE) handoff HANDOFF=$$($(1)_HANDOFF)
	@mkdir -p $$($(1)_HANDOFF)/modes
	cp $$($(1)_BUILD)/views/modes/*.lib $$($(1)_HANDOFF)/modes/

# Pin and spare descriptions from the abstract and the layout
$(2)-descriptions: $(2)-views
	python3 scripts/pin_table.py $$($(1)_BUILD)/views/bhujia_lzp.lef $$($(1)_DOC)/pins.rst
	python3 eco/spare_table.py $$($(1)_BUILD)/final/bhujia_lzp.def $$($(1)_DOC)/spares.rst

# The layout picture and the routed picture for the run record
$(2)-picture: $(2)-gds
	$$($(1)_MAKE) picture LAYOUT_PICTURE=$$($(1)_LAYOUT_PICTURE) ROUTED_PICTURE=$$($(1)_ROUTED_PICTURE)

# Throughput on back-to-back 4 KiB frames from the bench's figures
.PHONY: $(2)-frames
$(2)-frames:
	python3 scripts/bench_figure.py $$($(1)_SIGNOFF_OUT)/report.json frames4k_cycles_per_byte $$($(1)_FRAMES_MAX)

# A metal-only change on the final layout, as a trial of the ECO's route stage with every cell held: identification
# bits move to their other tie cell, the route stage routes their nets, and every cell and every other wire must stay
# as it was
.PHONY: $(2)-metal-trial
$(1)_METAL_BUILD = $$($(1)_BUILD)-metal
$(1)_METAL_RESULTS = $$($(1)_METAL_BUILD)/results/asap7/bhujia_lzp/base

$(2)-metal-trial:
	@test -f $$($(1)_BUILD)/final/bhujia_lzp.def || { echo "$(2)-metal-trial: no final layout in $$($(1)_BUILD)"; false; }
	rm -rf $$($(1)_METAL_BUILD)
	@mkdir -p $$($(1)_METAL_RESULTS)
	cp $$($(1)_BUILD)/results/asap7/bhujia_lzp/base/6_final.odb $$($(1)_METAL_RESULTS)/metal_0.odb
	printf 'set ::clock_tree_built 1\nsource %s\n' $$(abspath $$($(1)_SDC)) > $$($(1)_METAL_RESULTS)/eco.sdc
	ECO_BITS='$$($(1)_METAL_BITS)' $$(call eco_stage,eco/retie.tcl,metal_1,metal_0.odb,metal_1.odb,$$($(1)_METAL_BUILD))
	$$(call eco_stage,eco/route.tcl,metal_2,metal_1.odb,metal_2,$$($(1)_METAL_BUILD))
	ODB_FILE=$$($(1)_METAL_RESULTS)/metal_2.odb DEF_FILE=$$($(1)_METAL_BUILD)/metal.def $$(WRITE_DEF) > $$($(1)_METAL_BUILD)/write_def.log
	python3 eco/compare_layers.py $$($(1)_BUILD)/final/bhujia_lzp.def $$($(1)_METAL_BUILD)/metal.def \
	  --changed-file $$($(1)_METAL_RESULTS)/changed_nets.txt --count $$(words $$(filter high low,$$($(1)_METAL_BITS)))

# Sign-off and the project's own checks on the layout
.PHONY: $(2)-signoff $(2)-release test-$(2)
$(2)-signoff:
	$$(MAKE) --no-print-directory $(2)-views
	@misses=""; \
	signoff run $$($(1)_CONFIG) -j $$(SIGNOFF_CORES) $$(SIGNOFF_ARGS) --out $$($(1)_SIGNOFF_OUT) || misses="$$$$misses signoff"; \
	python3 scripts/signoff_verdict.py $$($(1)_SIGNOFF_OUT)/report.json || misses="$$$$misses verdict"; \
	$$(MAKE) --no-print-directory $(2)-frames || misses="$$$$misses frames"; \
	python3 scripts/compare_pins.py views/bhujia_lzp.lef $$($(1)_BUILD)/views/bhujia_lzp.lef || misses="$$$$misses pins"; \
	for check in $$($(1)_CHECKS); do \
	  $$(MAKE) --no-print-directory $(2)-$$$$check || misses="$$$$misses $$$$check"; \
	done; \
	python3 scripts/check_vt.py $$($(1)_BUILD)/final/bhujia_lzp.def || misses="$$$$misses vt"; \
	python3 eco/spare_table.py $$($(1)_BUILD)/final/bhujia_lzp.def $$($(1)_BUILD)/spares.rst || misses="$$$$misses spares"; \
	for check in $(2)-metal-trial $$($(1)_EXTRA_CHECKS); do \
	  $$(MAKE) --no-print-directory $$$$check || misses="$$$$misses $$$$check"; \
	done; \
	if [ -n "$$$$misses" ]; then echo "$(2)-signoff: FAIL ($$$$misses )"; false; else echo "$(2)-signoff: all passed"; fi

# Clean rebuild of the layout alone, with its sign-off and own checks, as make signoff runs it
$(2)-release:
	rm -rf $$($(1)_BUILD)
	$$(MAKE) --no-print-directory $(2)-signoff

# The bench and the four-state check on the patched sources, for the CI test
test-$(2): $$($(1)_DESIGN)
	signoff run $$($(1)_CONFIG) -j $$(SIGNOFF_CORES) --only lock,design,bench --out $$($(1)_SIGNOFF_CI_OUT)
	python3 scripts/bench_figure.py $$($(1)_SIGNOFF_CI_OUT)/report.json frames4k_cycles_per_byte $$($(1)_FRAMES_MAX)
	$$(MAKE) --no-print-directory $(2)-xcheck

endif
endef
