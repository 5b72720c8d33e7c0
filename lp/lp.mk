# Release 1.2: power recovery of release 1.1 by clock gating, a new layout from the patched RTL

# Release 1.2's RTL, test and design description changes are patches, applied after the ECO's to a copy of the
# sources, as for the grade (scripts/patched.mk). lp/version.patch sets the version field to 2 and lp/tests.patch
# the bench's expected identification; lp/rtl.patch gates the clocks. The ungated trial, release 1.1's RTL with
# version 2, is a build of its own in $(UNGATED_BUILD), which the power table of the gating is measured on.
LP_BUILD = build/lp
UNGATED_BUILD = build/lp-ungated
UNGATED_PATCHES = $(ECO_PATCHES) lp/version.patch lp/tests.patch
LP_PATCHES = $(UNGATED_PATCHES) lp/rtl.patch

# Release 1.1's constraints, with the scan outputs' delays outside shift taken from the mean clock arrival
# (lp/sdc/), and the grade's layout scripts: release 1.0's pins, the identification tie cells,
# the macro placement, the spares after global placement and a tree buffer for each macro clock pin. The macro
# placement also thins the cells at the southern mouth of the channel between the northern history banks
# (lp/macros.tcl).
# The western back-pointer strip stands 1.152 um (24 M4 pitches) lower than in release 1.0, which leaves equal
# passages of about 2.3 um above and below it. With release 1.1's 1.728 um the southern passage overflowed by one
# track after repair.
LP_SDC = lp/sdc/func.sdc
LP_SDC_FILES = $(sort $(wildcard lp/sdc/*.sdc lp/sdc/*.tcl eco/sdc/*.sdc flow/sdc/*.tcl)) eco/sdc/resets.tcl $(LP_SDC)
LP_DOC = doc/generated/1.2
LP_FLOW_FILES = $(sort $(wildcard grade/*.tcl lp/*.tcl))
LP_MAX_UTILIZATION = 56
LP_SETTINGS = MODE_SDC=$(abspath $(LP_SDC)) FOOTPRINT_TCL=$(abspath grade/pins.tcl) \
  PRE_FLOORPLAN_TCL=$(abspath grade/floorplan.tcl) \
  MACRO_PLACEMENT_TCL=$(abspath lp/macros.tcl) POST_GLOBAL_PLACE_TCL=$(abspath grade/global_place.tcl) \
  PRE_DETAIL_PLACE_TCL=$(abspath grade/detail_place_pre.tcl) CTS_MACRO_CLOCK_BUFFER=BUFx8_ASAP7_75t_SL \
  SETUP_SLACK_MARGIN=20 PLACE_DENSITY_LB_ADDON=0.30 STRIP_DROP=1.152

# Views, descriptions, pictures and sign-off
LP_HANDOFF = views/1.2
LP_CONFIG = signoff/bhujia_lzp_lp.toml
LP_SIGNOFF_OUT = build/signoff/bhujia_lzp_lp
LP_SIGNOFF_CI_OUT = build/signoff/ci-lp
LP_LAYOUT_PICTURE = doc/layout-1.2.png
LP_ROUTED_PICTURE = runs/lp-routed.png
LP_CHECKS = check check-views capture-paths extest-paths check-mode-models check-mode-arcs gate-checks
LP_EXTRA_CHECKS = lockstep lp-cell-power
LP_FRAMES_MAX = 3.16

# Two scan chains begin on SRAM test bypass registers, whose gates open only in test mode, so their scan inputs
# have no setup or hold check in the functional model, as in flat timing of the routed block. The model check
# requires exactly these two to have none. The chain description (doc/generated/1.2/chains.txt) names the chains.
LP_MODEL_NO_PATH = scan_in[9] scan_in[11]

# The metal-only trial moves two bits that read 0 in version 2 and the manufacturer code
LP_METAL_BITS = version 0 high manufacturer 0 high

# The ungated trial takes the same settings
$(foreach name,DOC FLOW_FILES MAX_UTILIZATION SETTINGS SDC SDC_FILES,$(eval UNGATED_$(name) = $$(LP_$(name))))
UNGATED_DOC = $(UNGATED_BUILD)/doc

$(eval $(call patched_build,LP,lp))
$(eval $(call patched_build,UNGATED,ungated))

# Lockstep run of release 1.1's and release 1.2's RTL on every case, every output port on every cycle
LOCKSTEP_WORK = build/lockstep

.PHONY: lockstep test-lockstep
lockstep: $(ECO_DESIGN) $(LP_DESIGN)
	python3 tests/lockstep/run.py --reference $(ECO_SRC) --design $(LP_SRC) --work $(LOCKSTEP_WORK) --simulator "$(SIM)"

test-lockstep: lockstep

# Standard-cell power of release 1.2 from its sign-off's power check: registers, clock gates, clock tree and other
# logic, without the macros
CELL_POWER_MAX = 14.5

.PHONY: lp-cell-power
lp-cell-power:
	python3 scripts/cell_power.py --report $(LP_SIGNOFF_OUT)/report.json --instances $(LP_SIGNOFF_OUT)/power/instances.tsv \
	  --def $(LP_BUILD)/final/bhujia_lzp.def --limits signoff/bhujia_lzp_lp.limits.toml --max-mw $(CELL_POWER_MAX) \
	  --table $(LP_BUILD)/cell_power.rst

# Power of the ungated trial by register group, from the workload's gate-level activity on its clock tree
# It builds nothing, so run make ungated-cts first; a missing database fails it.
TRIAL_POWER_WORK = $(UNGATED_BUILD)/power

.PHONY: trial-power
trial-power:
	python3 scripts/trial_power.py --design $(UNGATED_DESIGN) \
	  --odb $(UNGATED_BUILD)/results/asap7/bhujia_lzp/base/4_cts.odb --sdc $(UNGATED_SDC) \
	  --router "$(OPENROAD_EXE)" --verilate "$(SIM_VERILATE)" --work $(TRIAL_POWER_WORK)

# Load rates on the workload: of release 1.1's register groups, counted from their load conditions, and of
# release 1.2's gates, counted from their enables
.PHONY: trial-rates lp-rates
trial-rates: $(UNGATED_DESIGN)
	python3 tests/power/load_rates.py --design $(UNGATED_DESIGN) --groups tests/power/groups_1_1.tsv --case workload \
	  --work $(UNGATED_BUILD)/rates

lp-rates: $(LP_DESIGN)
	python3 tests/power/load_rates.py --design $(LP_DESIGN) --groups tests/power/gates_1_2.tsv --case workload \
	  --work $(LP_BUILD)/rates
