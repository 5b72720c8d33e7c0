# Release 1.1 as a functional ECO on the routed layout of release 1.0

# The Makefile does not include this file: release 1.1 is a new layout from its patched RTL (eco/eco.mk). The ECO takes the final database of the release layout in $(BUILD) and builds its own in $(ECO_BUILD). Its RTL and
# test changes are patches, applied to a copy of the sources in $(ECO_SRC).
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/tests.patch
ECO_SOURCES = rtl tb tests model design.json
ECO_RESULTS = $(ECO_BUILD)/results/asap7/bhujia_lzp/base
ECO_REPORTS = $(ECO_BUILD)/reports/asap7/bhujia_lzp/base
ECO_LOGS = $(ECO_BUILD)/logs/asap7/bhujia_lzp/base
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_NETLIST = $(ECO_BUILD)/synth/bhujia_lzp.v
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_BASE = $(RESULTS)/6_final.odb
ECO_FINAL_DEF = $(ECO_BUILD)/final/bhujia_lzp.def
ECO_FINAL_GDS = $(ECO_BUILD)/final/bhujia_lzp.gds
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
           WORK_HOME=$(1) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE)
ECO_ORFS = $(call eco_orfs,$(ECO_BUILD))
ECO_SIGNOFF_OUT = build/signoff/bhujia_lzp_eco
ECO_SDC_FILES = $(wildcard eco/sdc/*.sdc eco/sdc/*.tcl)
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The release's own targets run on the ECO's build with BUILD set to it, and then these rules stay out.
ifneq ($(BUILD),$(ECO_BUILD))

.PHONY: eco-src eco-synth eco eco-gds eco-views eco-signoff eco-gate-checks eco-xcheck

# Patched copy of the sources, and its design description with paths from the project's root
eco-src: $(ECO_DESIGN)

$(ECO_STAMPS)/src: FORCE
	$(call refresh_stamp,$(shell find $(ECO_SOURCES) -type f | sort) $(ECO_PATCHES) eco/design.py)

$(ECO_DESIGN): $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design.py $(ECO_SRC) $@

# Synthesis of the patched RTL, with the release's script and constraints
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DESIGN) $(SYNTH_SCRIPT) $(SDC_FILES)
	@mkdir -p $(@D)
	$(call timed,$(SYNTH_CMD) $(SYNTH_SCRIPT) $@ $(SDC) $$(python3 eco/design.py --files $(ECO_DESIGN)) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; },ECO synthesis)
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

# Run one ECO stage: script, log name, input and output database, and the build folder unless it is the ECO's
define eco_stage
ECO_INPUT=$(3) ECO_OUTPUT=$(4) ECO_SDC=eco.sdc ECO_BASE=$(abspath $(ECO_BASE)) ECO_EDITS=$(abspath $(ECO_BUILD))/edits.tcl \
  $(call eco_orfs,$(or $(5),$(ECO_BUILD))) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) \
  > $(or $(5),$(ECO_BUILD))/$(2).log 2>&1 || { tail -30 $(or $(5),$(ECO_BUILD))/$(2).log; false; } && \
{ grep -E '^(Patch|Spares|Place|Repair|Route|Retie|ECO):' $(or $(5),$(ECO_BUILD))/$(2).log || true; }
endef

# Stages on the release database: patch the changed cones, add spares, place, repair, route and fill
# Each stage saves its database, and is redone when its script or an earlier stage changes.
eco: $(ECO_RESULTS)/5_route.odb

$(ECO_STAMPS)/patch: $(ECO_NETLIST) $(FINAL_GDS) FORCE
	$(call refresh_stamp,$(ECO_NETLIST) $(NETLIST) $(ECO_BASE) $(SDC_FILES) $(ECO_SDC_FILES) eco/eco.tcl eco/patch.tcl eco/cone_patch.py)

$(ECO_RESULTS)/eco_1_patch.odb: $(ECO_STAMPS)/patch
	@mkdir -p $(ECO_RESULTS)
	printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath eco/sdc/func.sdc) > $(ECO_RESULTS)/eco.sdc
	python3 eco/cone_patch.py --old $(NETLIST) --new $(ECO_NETLIST) --liberty-dir $(LIBERTY_DIR) \
	  --keep 'u_id\..*' --tcl $(ECO_BUILD)/edits.tcl --report $(ECO_BUILD)/changed.txt
	$(call timed,$(call eco_stage,eco/patch.tcl,eco_1_patch,,eco_1_patch.odb),patch)

$(ECO_STAMPS)/spares: $(ECO_STAMPS)/patch FORCE
	$(call refresh_stamp,$(ECO_STAMPS)/patch eco/spares.tcl)

$(ECO_RESULTS)/eco_2_spares.odb: $(ECO_STAMPS)/spares $(ECO_RESULTS)/eco_1_patch.odb
	$(call timed,$(call eco_stage,eco/spares.tcl,eco_2_spares,eco_1_patch.odb,eco_2_spares.odb),spares)

$(ECO_STAMPS)/place: $(ECO_STAMPS)/spares FORCE
	$(call refresh_stamp,$(ECO_STAMPS)/spares eco/place.tcl)

$(ECO_RESULTS)/eco_3_place.odb: $(ECO_STAMPS)/place $(ECO_RESULTS)/eco_2_spares.odb
	$(call timed,$(call eco_stage,eco/place.tcl,eco_3_place,eco_2_spares.odb,eco_3_place.odb),placement)

$(ECO_STAMPS)/repair: $(ECO_STAMPS)/place FORCE
	$(call refresh_stamp,$(ECO_STAMPS)/place eco/repair.tcl flow/parasitics.tcl)

$(ECO_RESULTS)/eco_4_repair.odb: $(ECO_STAMPS)/repair $(ECO_RESULTS)/eco_3_place.odb
	$(call timed,$(call eco_stage,eco/repair.tcl,eco_4_repair,eco_3_place.odb,eco_4_repair.odb),repair)

$(ECO_STAMPS)/route: $(ECO_STAMPS)/repair FORCE
	$(call refresh_stamp,$(ECO_STAMPS)/repair eco/route.tcl flow/route.mk)

$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/route $(ECO_RESULTS)/eco_4_repair.odb
	$(call timed,$(call eco_stage,eco/route.tcl,eco_5_route,eco_4_repair.odb,5_route),route)

# Final report, GDS and DEF of the ECO, with the release's final stage
eco-gds: $(ECO_FINAL_GDS)

$(ECO_FINAL_GDS): $(ECO_RESULTS)/5_route.odb
	@mkdir -p $(@D)
	$(call timed,$(ECO_ORFS) do-finish do-gds > $(@D)/final.log 2>&1 || { tail -30 $(@D)/final.log; false; },ECO final)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.gds $@
	@cat $(ECO_REPORTS)/6_final_corners.txt

# Views, their checks and the gate-level checks of the ECO, by the release's targets on the ECO's build
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SDC=eco/sdc/func.sdc -o $(abspath $(ECO_FINAL_GDS)) -o $(ECO_FINAL_GDS)

# The release's view target takes the ECO's GDS as old, so the views are removed first to be written again.
eco-views: $(ECO_FINAL_GDS)
	rm -f $(ECO_BUILD)/views/*.lib
	$(ECO_MAKE) views
	$(ECO_MAKE) mode-views

# Copy the abstract and the timing models of release 1.1 into views/1.1/, for committing
# It builds nothing, so run make eco-views first.
ECO_HANDOFF = views/1.1

.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff BUILD=$(ECO_BUILD) HANDOFF=$(ECO_HANDOFF)
	@mkdir -p $(ECO_HANDOFF)/modes
	cp $(ECO_BUILD)/views/modes/*.lib $(ECO_HANDOFF)/modes/

eco-gate-checks: $(ECO_FINAL_GDS) $(ECO_DESIGN)
	$(ECO_MAKE) gate-checks GATE_WORK=$(ECO_BUILD)/gls TEST_DIR=$(ECO_SRC)/tests

# Four-state check of the patched RTL alone
eco-xcheck: $(ECO_DESIGN)
	$(MAKE) --no-print-directory xcheck GATE_WORK=$(ECO_BUILD)/gls TEST_DIR=$(ECO_SRC)/tests

# Spare cell table from the ECO's layout
SPARE_TABLE = doc/generated/spares.rst

.PHONY: spares
spares: $(ECO_FINAL_GDS)
	python3 eco/spare_table.py $(ECO_FINAL_DEF) $(SPARE_TABLE)

# The README's picture and the routed picture of release 1.1, drawn by the release's target from the ECO's layout
.PHONY: eco-picture
eco-picture: $(ECO_FINAL_GDS)
	$(ECO_MAKE) picture ROUTED_PICTURE=runs/eco-1-routed.png

# Sign-off of the ECO and the project's own checks on its layout
# The release's checks run on the ECO's build, the gate-level ones with the patched tests.
ECO_CHECKS = check-views capture-paths extest-paths check-mode-models check-mode-arcs
ECO_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF)

eco-signoff:
	$(MAKE) --no-print-directory eco-views
	@misses=""; \
	signoff run signoff/bhujia_lzp_eco.toml -j $(SIGNOFF_CORES) -D build=$(ECO_BUILD) -D release=$(BUILD) $(SIGNOFF_ARGS) \
	  --out $(ECO_SIGNOFF_OUT) || misses="$$misses signoff"; \
	$(ECO_CHECK) $(ECO_FINAL_DEF) || misses="$$misses check"; \
	for check in $(ECO_CHECKS); do \
	  $(ECO_MAKE) $$check || misses="$$misses $$check"; \
	done; \
	$(MAKE) --no-print-directory eco-gate-checks || misses="$$misses gate-checks"; \
	python3 scripts/check_vt.py $(ECO_FINAL_DEF) || misses="$$misses vt"; \
	python3 eco/spare_table.py $(ECO_FINAL_DEF) $(ECO_BUILD)/spares.rst || misses="$$misses spares"; \
	$(MAKE) --no-print-directory eco-metal-trial || misses="$$misses eco-metal-trial"; \
	if [ -n "$$misses" ]; then echo "eco-signoff: FAIL ($$misses )"; false; else echo "eco-signoff: all passed"; fi

# The ECO's bench and four-state check on the patched sources, for the CI test
ECO_SIGNOFF_CI_OUT = build/signoff/ci-eco

.PHONY: test-eco
test-eco: $(ECO_DESIGN)
	signoff run signoff/bhujia_lzp_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(ECO_SIGNOFF_CI_OUT)
	$(MAKE) --no-print-directory eco-xcheck

# A metal-only change on the ECO's layout, as a trial of the route stage with every cell held: two identification
# bits move to their other tie cell, the route stage routes their nets, and every cell and every other wire must
# stay as it was
METAL_BUILD = build/eco-metal
METAL_RESULTS = $(METAL_BUILD)/results/asap7/bhujia_lzp/base
METAL_BITS = version 1 high manufacturer 0 high
METAL_NETS = --changed 'id_version\[1\]' --changed 'id_manufacturer\[0\]'

.PHONY: eco-metal-trial
eco-metal-trial: $(ECO_FINAL_GDS)
	rm -rf $(METAL_BUILD)
	@mkdir -p $(METAL_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(METAL_RESULTS)/metal_0.odb
	cp $(ECO_RESULTS)/eco.sdc $(METAL_RESULTS)/eco.sdc
	ECO_BITS='$(METAL_BITS)' $(call eco_stage,eco/retie.tcl,metal_1,metal_0.odb,metal_1.odb,$(METAL_BUILD))
	$(call eco_stage,eco/route.tcl,metal_2,metal_1.odb,metal_2,$(METAL_BUILD))
	ODB_FILE=$(METAL_RESULTS)/metal_2.odb DEF_FILE=$(METAL_BUILD)/metal.def $(WRITE_DEF) > $(METAL_BUILD)/write_def.log
	python3 eco/compare_layers.py $(ECO_FINAL_DEF) $(METAL_BUILD)/metal.def $(METAL_NETS)

endif
