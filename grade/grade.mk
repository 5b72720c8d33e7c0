# Release 2.0: the 1 GHz grade of release 1.1, a new layout from the patched RTL

# The grade's RTL, test and design description changes are patches, applied after the ECO's to a copy of the
# sources in build/grade/src. Its layout is built by the release's targets in $(GRADE_BUILD), with its own
# constraints, settings and generated descriptions, by the rules of a patched build (scripts/patched.mk).
GRADE_BUILD = build/grade
GRADE_PATCHES = $(ECO_PATCHES) grade/rtl.patch grade/tests.patch
GRADE_SDC = grade/sdc/func.sdc
GRADE_SDC_FILES = $(sort $(wildcard grade/sdc/*.sdc flow/sdc/*.tcl)) eco/sdc/resets.tcl $(GRADE_SDC)
GRADE_DOC = doc/generated/2.0
GRADE_FLOW_FILES = $(sort $(wildcard grade/*.tcl))
GRADE_MAX_UTILIZATION = 56

# Settings of the grade's layout, each a hook or value of its own in place of the release's
# The pins keep release 1.0's places and the floorplan the identification tie cells. The macro placement stands the
# western back-pointer strip 1.152 um lower, which leaves passages of about 2.3 um at both its ends, and thins the
# cells at the mouths of the passages round both strips, for global placement only, which also spreads the cells
# further (PLACE_DENSITY_LB_ADDON). The spares are placed after global
# placement, each macro clock pin gets a tree buffer of its own, and the repairs keep 20 ps of setup margin for the
# move from the placement's wire estimate to the global route's.
GRADE_SETTINGS = MODE_SDC=$(abspath $(GRADE_SDC)) FOOTPRINT_TCL=$(abspath grade/pins.tcl) \
  PRE_FLOORPLAN_TCL=$(abspath grade/floorplan.tcl) \
  MACRO_PLACEMENT_TCL=$(abspath grade/macros.tcl) POST_GLOBAL_PLACE_TCL=$(abspath grade/global_place.tcl) \
  PRE_DETAIL_PLACE_TCL=$(abspath grade/detail_place_pre.tcl) CTS_MACRO_CLOCK_BUFFER=BUFx8_ASAP7_75t_SL \
  SETUP_SLACK_MARGIN=20 PLACE_DENSITY_LB_ADDON=0.30 STRIP_DROP=1.152

# Views, descriptions, pictures and sign-off
GRADE_HANDOFF = views/2.0
GRADE_CONFIG = signoff/bhujia_lzp_1g.toml
GRADE_SIGNOFF_OUT = build/signoff/bhujia_lzp_1g
GRADE_SIGNOFF_CI_OUT = build/signoff/ci-grade
GRADE_LAYOUT_PICTURE = doc/layout-2.0.png
GRADE_ROUTED_PICTURE = runs/grade-routed.png
GRADE_CHECKS = check check-views capture-paths extest-paths check-mode-models check-mode-arcs gate-checks
GRADE_EXTRA_CHECKS =

# Throughput on back-to-back 4 KiB frames, at most 2% over release 1.0's 3.10 cycles a byte
GRADE_FRAMES_MAX = 3.16

# The metal-only trial moves two bits that read 0 in the grade's version 0 and manufacturer code, and the
# retie stage lists their nets, which synthesis may have renamed
GRADE_METAL_BITS = version 1 high manufacturer 0 high

$(eval $(call patched_build,GRADE,grade))
