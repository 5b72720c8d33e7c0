# Release 1.1: release 1.0 with its RTL and test changes, a new layout from the patched RTL

# The RTL, test and design description changes are patches, applied to a copy of the sources in build/eco/src, and
# the layout is built by the release's targets in $(ECO_BUILD) by the rules of a patched build (scripts/patched.mk).
# Releases 1.2 and 2.0 apply their own patches after these.
ECO_BUILD = build/eco
ECO_PATCHES = eco/rtl.patch eco/tests.patch
ECO_SOURCES = rtl tb tests model design.json
ECO_SDC = eco/sdc/func.sdc
ECO_SDC_FILES = $(sort $(wildcard eco/sdc/*.sdc flow/sdc/*.tcl)) eco/sdc/resets.tcl $(ECO_SDC)
ECO_DOC = doc/generated/1.1
ECO_FLOW_FILES = $(sort $(wildcard grade/*.tcl))
ECO_MAX_UTILIZATION = 56

# The grade's layout scripts at release 1.1's clock: release 1.0's pins, the identification tie cells, the macro
# placement, the spares after global placement and a tree buffer for each macro clock pin
ECO_SETTINGS = MODE_SDC=$(abspath $(ECO_SDC)) FOOTPRINT_TCL=$(abspath grade/pins.tcl) \
  PRE_FLOORPLAN_TCL=$(abspath grade/floorplan.tcl) \
  MACRO_PLACEMENT_TCL=$(abspath grade/macros.tcl) POST_GLOBAL_PLACE_TCL=$(abspath grade/global_place.tcl) \
  PRE_DETAIL_PLACE_TCL=$(abspath grade/detail_place_pre.tcl) CTS_MACRO_CLOCK_BUFFER=BUFx8_ASAP7_75t_SL \
  SETUP_SLACK_MARGIN=20 PLACE_DENSITY_LB_ADDON=0.30

# Views, descriptions, pictures and sign-off
ECO_HANDOFF = views/1.1
ECO_CONFIG = signoff/bhujia_lzp_eco.toml
ECO_SIGNOFF_OUT = build/signoff/bhujia_lzp_eco
ECO_SIGNOFF_CI_OUT = build/signoff/ci-eco
ECO_LAYOUT_PICTURE = doc/layout-1.1.png
ECO_ROUTED_PICTURE = runs/eco-routed.png
ECO_CHECKS = check check-views capture-paths extest-paths check-mode-models check-mode-arcs gate-checks
ECO_EXTRA_CHECKS =
ECO_FRAMES_MAX = 4.0

# The metal-only trial moves two bits that read 0 in version 1 and the manufacturer code
ECO_METAL_BITS = version 1 high manufacturer 0 high

# Run one stage of a change on a routed database: script, log name, input and output database, and build folder
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
           WORK_HOME=$(1) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE)

define eco_stage
ECO_INPUT=$(3) ECO_OUTPUT=$(4) ECO_SDC=eco.sdc \
  $(call eco_orfs,$(5)) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) \
  > $(5)/$(2).log 2>&1 || { tail -30 $(5)/$(2).log; false; } && \
{ grep -E '^(Patch|Spares|Place|Repair|Route|Retie|ECO):' $(5)/$(2).log || true; }
endef

$(eval $(call patched_build,ECO,eco))
