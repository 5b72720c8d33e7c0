# Bhujia-LZP build

include tools/tools.mk

BUILD = build/flow
NUM_CORES = 8
RTL = $(sort $(wildcard rtl/*.sv))
SDC = flow/sdc/func.sdc
MODE_SDC_DIR = $(dir $(SDC))

# The mode repairs and the placement steps read each mode's constraints from here.
export FLOW_SDC_DIR = $(abspath $(MODE_SDC_DIR))

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES

RESULTS = $(BUILD)/results/asap7/bhujia_lzp/base
REPORTS = $(BUILD)/reports/asap7/bhujia_lzp/base
NETLIST = $(BUILD)/synth/bhujia_lzp.v
FLOORPLAN_DEF = $(BUILD)/floorplan/floorplan.def
GLOBAL_DEF = $(BUILD)/place/global.def
PLACED_DEF = $(BUILD)/place/placed.def
FLOORPLAN_FILES = flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/scan_rules.tcl \
                  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/bumps.tcl
PLACE_FILES = flow/config.mk flow/parasitics.tcl flow/scan_rules.tcl flow/scan_stitch.tcl flow/place_constraints.tcl
CTS_FILES = flow/clock.mk flow/parasitics.tcl flow/cts_macros.tcl flow/cts_post.tcl flow/corner_report.tcl \
            flow/modes.tcl
ROUTE_FILES = flow/route.mk flow/parasitics.tcl flow/corner_report.tcl flow/grt_pre.tcl flow/grt_post.tcl \
              flow/final_pre.tcl flow/final_post.tcl flow/modes.tcl
LOGS = $(BUILD)/logs/asap7/bhujia_lzp/base
CTS_REPORT = $(BUILD)/cts/clock_tree.txt
GRT_REPORT = $(BUILD)/route/global_route.txt
ROUTED_DEF = $(BUILD)/route/routed.def
FINAL_DEF = $(BUILD)/final/bhujia_lzp.def
FINAL_GDS = $(BUILD)/final/bhujia_lzp.gds
SDC_FILES = $(sort $(wildcard $(dir $(SDC))*.sdc $(dir $(SDC))*.tcl)) $(SDC)
STAMPS = $(BUILD)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) $(FLOW_SETTINGS)
WRITE_DEF = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_HOME)/scripts/write_def.tcl
VIEWER = openroad
CHECK = python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) $(CHECK_ARGS)

# Chain and BIST descriptions of this build's layout, which the gate-level checks read
CHAINS = doc/generated/chains.txt
BIST_MAP = doc/generated/bist.txt
BIST_RTL = rtl

.PHONY: all synth floorplan place cts grt route gds views check-clocks chains bist ci-flow check clean FORCE
all: place

# Refresh a stamp only when the digest of its inputs changes, so stages follow content and not file dates.
define refresh_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Time a stage
define timed
	@start=$$(date +%s); $(1); status=$$?; \
	echo "$(2) took $$(( $$(date +%s) - start )) s"; exit $$status
endef

# Synthesis
synth: $(NETLIST)

$(STAMPS)/synth: FORCE
	$(call refresh_stamp,$(RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(RTL) $(SDC))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D)
	$(call timed,SYNTH_SDC_DIRS='$(abspath $(sort $(dir $(SDC_FILES))))' $(SYNTH_CMD) $(SYNTH_SCRIPT) $@ $(SDC) $(RTL) > $(@D)/synth.log 2>&1 || \
	  { tail -20 $(@D)/synth.log; false; },synthesis)
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log
	@if grep -E "couldn't read|no path is timed" $(@D)/synth.log; then \
	  echo "Synthesis ran without its whole constraints"; rm $@; false; fi

# Floorplan, scan swap, macros, taps and power grid
floorplan: $(FLOORPLAN_DEF)

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call refresh_stamp,$(NETLIST) $(SDC_FILES) $(FLOORPLAN_FILES),$(SDC) $(FLOW_SETTINGS))

$(FLOORPLAN_DEF): $(STAMPS)/floorplan
	@mkdir -p $(RESULTS) $(@D)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(call timed,$(ORFS) do-1_synth do-floorplan,floorplan)
	ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$@ $(WRITE_DEF) > $(@D)/write_def.log
	@grep -h -A3 '^Outline' $(REPORTS)/floorplan_outline.txt

# Global and detailed placement
place: $(PLACED_DEF)

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call refresh_stamp,$(STAMPS)/floorplan $(PLACE_FILES))

$(PLACED_DEF): $(STAMPS)/place $(FLOORPLAN_DEF)
	@mkdir -p $(@D)
	$(call timed,$(ORFS) do-place,placement)
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$@ $(WRITE_DEF) > $(@D)/write_def.log
	QT_QPA_PLATFORM=offscreen DEF_FILE=$@ IMAGE_FILE=$(@D)/placed.png $(VIEWER) -exit flow/image.tcl > $(@D)/image.log 2>&1
	$(CHECK) $@
	python3 scripts/scan_chains.py $@ $(CHAINS)
	python3 scripts/bist_map.py --rtl $(BIST_RTL) $@ $(BIST_MAP)

# Chain and BIST descriptions from the placed layout
chains bist: $(PLACED_DEF)
	python3 scripts/scan_chains.py $(PLACED_DEF) $(CHAINS)
	python3 scripts/bist_map.py --rtl $(BIST_RTL) $(PLACED_DEF) $(BIST_MAP)

# Clock tree
cts: $(CTS_REPORT)

$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call refresh_stamp,$(STAMPS)/place $(CTS_FILES))

# After the tree, capture is repaired for setup and hold and shift for hold, each in a session of its own, then
# functional mode, then capture setup again, and every mode is checked for what the later repairs took from it.
# The later repairs may only upsize and buffer, because a free repair also downsizes and swaps Vt where
# the functional paths have slack, and so undid the capture repair (capture setup from +24.6 to -135.9 ps).
# Functional hold buffers in front of the history banks' pins lie on the capture paths into the banks' test
# bypass registers, which took capture setup from +16.9 to -14.0 ps, so capture setup is repaired last.
KEEP_MODES = -skip_size_down -skip_buffer_removal -skip_pin_swap -skip_vt_swap
CTS_STAGES = 4_cts 4_2_capture 4_3_shift 4_4_func 4_5_capture

$(CTS_REPORT): $(STAMPS)/cts $(PLACED_DEF)
	@mkdir -p $(@D)
	$(call timed,$(ORFS) do-cts > $(@D)/cts.log 2>&1 || { tail -30 $(@D)/cts.log; false; },clock tree)
	$(call timed,$(call mode_run,4_2_capture,capture,both,4_1_cts.odb,4_2_capture.odb),capture repair)
	$(call timed,$(call mode_run,4_3_shift,shift,hold,4_2_capture.odb,4_3_shift.odb),shift hold repair)
	$(call timed,$(call mode_run,4_4_func,func,both,4_3_shift.odb,4_4_func.odb,,,$(KEEP_MODES)),functional repair)
	$(call timed,$(call mode_run,4_5_capture,capture,setup,4_4_func.odb,4_5_capture.odb,,,$(KEEP_MODES)),capture setup repair)
	$(call timed,$(call mode_run,4_6_func,func,none,4_5_capture.odb,,4_4_func,both) && \
	  $(call mode_run,4_6_capture,capture,none,4_5_capture.odb,,4_2_capture,both) && \
	  $(call mode_run,4_6_shift,shift,none,4_5_capture.odb,,4_3_shift,hold) && \
	  $(call mode_run,4_6_bist,bist,none,4_5_capture.odb),mode check)
	cp $(RESULTS)/4_5_capture.odb $(RESULTS)/4_cts.odb
	cp $(RESULTS)/4_4_func.sdc $(RESULTS)/4_cts.sdc
	cat $(REPORTS)/clock_tree.txt $(foreach stage,$(CTS_STAGES) 4_6_func,$(REPORTS)/$(stage)_corners.txt) > $@
	@cat $(REPORTS)/4_6_func_corners.txt

# Repair or check one mode in a session of its own: stage, mode, repair (setup, hold, both or none), input and
# output database, for a check the stage whose figures it must keep and the side that stage repaired, options
# of the repair, and the wire estimate (placement unless given)
define mode_run
{ MODE_STAGE=$(1) MODE_NAME=$(2) MODE_REPAIR=$(3) MODE_INPUT=$(4) MODE_OUTPUT=$(5) MODE_BASELINE=$(6) MODE_SIDES=$(7) \
  MODE_REPAIR_ARGS='$(8)' MODE_PARASITICS=$(or $(9),placement) $(ORFS) run RUN_SCRIPT=flow/modes.tcl RUN_LOG_NAME_STEM=$(1) > $(@D)/$(1).log 2>&1; \
  mode_status=$$?; grep -E '^(Mode|pass |fail )' $(@D)/$(1).log; \
  [ $$mode_status -eq 0 ] || { tail -20 $(@D)/$(1).log; false; }; }
endef

# Global route, with functional repair and antenna repair, then a check of the other modes on the routed estimates
grt: $(GRT_REPORT)

$(STAMPS)/grt: $(STAMPS)/cts FORCE
	$(call refresh_stamp,$(STAMPS)/cts $(ROUTE_FILES))

$(GRT_REPORT): $(STAMPS)/grt $(CTS_REPORT)
	@mkdir -p $(@D)
	$(call timed,$(ORFS) do-5_1_grt > $(@D)/grt.log 2>&1 || { tail -30 $(@D)/grt.log; false; },global route)
	$(call timed,$(call mode_run,5_1_capture,capture,none,5_1_grt.odb,,4_2_capture,both,,global_routing) && \
	  $(call mode_run,5_1_shift,shift,none,5_1_grt.odb,,4_3_shift,hold,,global_routing) && \
	  $(call mode_run,5_1_bist,bist,none,5_1_grt.odb,,,,,global_routing),mode check after global route)
	{ cat $(REPORTS)/5_1_grt_corners.txt; grep -hE '^(pass|fail) ' $(foreach mode,capture shift,$(@D)/5_1_$(mode).log); \
	  cat $(REPORTS)/5_1_bist_corners.txt; grep -E 'GRT-9010' $(LOGS)/5_1_grt.log | head -1 | sed 's/^/first route: /'; \
	  sed -n '/^Global route after repair/,$$p' $(LOGS)/5_1_grt.log | grep -E '^Global route after repair|GRT-9010'; } > $@
	@cat $@
	@grep -q '^Global route after repair' $@ || { echo "The global route log has no mark of the repair"; false; }

# Detailed route and filler cells
route: $(ROUTED_DEF)

# Detailed routing starts only from a global route whose routes after the repair leave no overflow, unless
# ROUTE_ANYWAY=1.
$(ROUTED_DEF): $(GRT_REPORT)
	@mkdir -p $(@D)
	@if sed -n '/^Global route after repair/,$$p' $(GRT_REPORT) | grep -q 'exceed the adjusted capacity' && \
	  [ "$(ROUTE_ANYWAY)" != 1 ]; then echo "Global route overflows; detailed routing not started"; false; fi
	$(call timed,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/route.log 2>&1 || \
	  { tail -30 $(@D)/route.log; false; },detailed route)
	ODB_FILE=$(RESULTS)/5_route.odb DEF_FILE=$@ $(WRITE_DEF) > $(@D)/write_def.log
	QT_QPA_PLATFORM=offscreen DEF_FILE=$@ IMAGE_FILE=$(@D)/routed.png $(VIEWER) -exit flow/image.tcl > $(@D)/image.log 2>&1
	@grep -E 'DRT-0199|violations|Total wire length' $(LOGS)/5_2_route.log | tail -4

# Final report, GDS and DEF
gds: $(FINAL_GDS)

$(FINAL_GDS): $(ROUTED_DEF)
	@mkdir -p $(@D)
	$(call timed,$(ORFS) do-finish do-gds > $(@D)/final.log 2>&1 || { tail -30 $(@D)/final.log; false; },final)
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.gds $@
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(@D)/final.png $(VIEWER) -exit flow/image.tcl > $(@D)/image.log 2>&1
	@cat $(REPORTS)/6_final_corners.txt

# Hand-off views of the final layout
# The constraints of each mode are written in a session of their own at the slow corner, the functional one
# first, since it also writes the slow SPEF, the model constraints and the abstract. The timing models are then
# written in one session a corner.
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift capture bist
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/bhujia_lzp_$(corner).lib)
VIEW_NOTE = Generated by make views from the final layout of bhujia_lzp. Do not edit.

views: $(VIEW_LIBS)

$(VIEW_LIBS) &: $(FINAL_GDS)
	@mkdir -p $(VIEWS)
	rm -f $(VIEWS)/*.spef $(VIEWS)/*.lib $(VIEWS)/*.sdc
	cp $(FINAL_GDS) $(VIEWS)/bhujia_lzp.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/bhujia_lzp.v
	@for mode in $(VIEW_MODES); do \
	  start=$$(date +%s); \
	  VIEW_DIR=$(abspath $(VIEWS)) VIEW_MODE=$$mode VIEW_SDC_DIR=$(abspath $(MODE_SDC_DIR)) \
	    $(ORFS) run RUN_SCRIPT=flow/view_constraints.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$mode > $(VIEWS)/views_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS)/views_$$mode.log; exit 1; }; \
	  grep '^Views' $(VIEWS)/views_$$mode.log; \
	  echo "$$mode constraints took $$(( $$(date +%s) - start )) s"; \
	done
	sed -i -e '1i # $(VIEW_NOTE)' -e '1{/generated-by/d}' $(VIEWS)/bhujia_lzp.lef
	@for corner in $(VIEW_CORNERS); do \
	  start=$$(date +%s); \
	  VIEW_DIR=$(abspath $(VIEWS)) VIEW_CORNER=$$corner $(ORFS) run RUN_SCRIPT=flow/view_corner.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    > $(VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS)/views_$$corner.log; exit 1; }; \
	  sed -i -e '1i /* $(VIEW_NOTE) */' -e '1{/generated-by/d}' $(VIEWS)/bhujia_lzp_$$corner.lib; \
	  grep '^Views' $(VIEWS)/views_$$corner.log; \
	  echo "$$corner views took $$(( $$(date +%s) - start )) s"; \
	done
	rm $(VIEWS)/model.sdc

# Copy the abstract and the timing models that integration takes into views/, for committing
# It builds nothing, so run make views first.
HANDOFF = views
HANDOFF_FILES = $(VIEWS)/bhujia_lzp.lef $(VIEW_LIBS)

.PHONY: handoff
handoff:
	@for file in $(HANDOFF_FILES); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing; run make views"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_FILES) $(HANDOFF)/

# Insertion delay and skew of the clocks at each corner, on the extracted final layout
# The check builds nothing, so that a changed flow file cannot start a new layout under it. A missing layout or
# SPEF fails it. Only clk is judged against the limits. pclk and tck are measured for the insertion table, which
# the chip's clock balancing and the model check take.
CLOCK_CHECK_LAYOUT = $(RESULTS)/6_final.odb
MAX_INSERTION = 350
MAX_SKEW = 80
REPORT_CLOCKS = pclk tck
CLOCK_TABLE = $(VIEWS)/clock_insertion.rst
CLOCK_BORDER = ======  ========  =========  ========  ========  ========  ======

check-clocks:
	@rm -f $(CLOCK_TABLE) $(VIEWS)/clock_insertion_*.txt
	@failed=0; for corner in $(VIEW_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_LAYOUT=$(CLOCK_CHECK_LAYOUT) CHECK_SPEF=$(VIEWS)/bhujia_lzp_$$corner.spef \
	    CHECK_SDC=$(SDC) CHECK_MAX_INSERTION=$(MAX_INSERTION) CHECK_MAX_SKEW=$(MAX_SKEW) \
	    CHECK_REPORT_CLOCKS='$(REPORT_CLOCKS)' CHECK_TABLE=$(abspath $(VIEWS))/clock_insertion_$$corner.txt \
	    $(ORFS) run RUN_SCRIPT=scripts/check_clocks.tcl RUN_LOG_NAME_STEM=check_clocks_$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' > $(VIEWS)/check_clocks_$$corner.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  grep -E '^(Clock|  earliest|pass |fail |note |Error)' $(VIEWS)/check_clocks_$$corner.log; \
	done; \
	{ echo "Clock insertion at the registers of bhujia_lzp, in ps, from make check-clocks"; echo; \
	  echo '$(CLOCK_BORDER)'; echo 'clock   corner    registers  earliest  mean      latest    skew'; \
	  echo '$(CLOCK_BORDER)'; \
	  for clock in clk $(REPORT_CLOCKS); do \
	    for corner in $(VIEW_CORNERS); do grep -h "^$$clock " $(VIEWS)/clock_insertion_$$corner.txt; done; \
	  done; \
	  echo '$(CLOCK_BORDER)'; } > $(CLOCK_TABLE) 2>/dev/null; \
	cat $(CLOCK_TABLE); \
	echo "Clock check: $$failed of $(words $(VIEW_CORNERS)) corners failed"; [ $$failed -eq 0 ]

# Read the views back: the abstract in the router, each timing model as the only cell of a top, and each model
# against flat timing of the routed block at its corner
# The checks build nothing. The model check times the ports with the functional constraints at a top whose clocks
# are balanced to the block's mean insertion, so it takes the table of make check-clocks, and the arc check takes
# the port slacks that the model check found.
VIEW_CHECKS = $(VIEWS)/checks
ABSTRACT = $(VIEWS)/bhujia_lzp.lef
MODEL_DIR = $(VIEWS)
ARC_TOLERANCE = 5
VIEW_CHECK_ENV = CHECK_NETLIST=$(abspath $(VIEWS))/bhujia_lzp.v CHECK_WORK=$(abspath $(VIEW_CHECKS)) \
                 CHECK_SDC=$(abspath $(VIEWS))/bhujia_lzp_func.sdc CHECK_LATENCY_TABLE=$(abspath $(CLOCK_TABLE))
VIEW_CHECK_STEPS = check-clocks check-abstract check-models check-arcs

.PHONY: $(VIEW_CHECK_STEPS) check-views

check-abstract:
	@mkdir -p $(VIEW_CHECKS)
	@CHECK_ABSTRACT=$(abspath $(ABSTRACT)) CHECK_DEF=$(abspath $(FINAL_DEF)) CHECK_BUMPS=$(abspath flow/bumps.toml) \
	  $(VIEW_CHECK_ENV) $(ORFS) run RUN_SCRIPT=scripts/check_abstract.tcl RUN_LOG_NAME_STEM=check_abstract \
	  > $(VIEW_CHECKS)/check_abstract.log 2>&1; status=$$?; \
	grep -E '^(Abstract|  |pass |fail |note |Error|\[ERROR)' $(VIEW_CHECKS)/check_abstract.log; exit $$status

check-models:
	@mkdir -p $(VIEW_CHECKS)
	@failed=0; for corner in $(VIEW_CORNERS); do \
	  rm -f $(VIEW_CHECKS)/model_ports_$$corner.tsv; \
	  CHECK_CORNER=$$corner CHECK_MODEL=$(abspath $(MODEL_DIR))/bhujia_lzp_$$corner.lib $(VIEW_CHECK_ENV) \
	    CHECK_NO_PATH='$(MODEL_NO_PATH)' $(ORFS) run RUN_SCRIPT=scripts/check_model.tcl RUN_LOG_NAME_STEM=check_model_$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' > $(VIEW_CHECKS)/check_model_$$corner.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  grep -E '^(Model|Mean|pass |fail |Error|\[ERROR)' $(VIEW_CHECKS)/check_model_$$corner.log; \
	done; \
	echo "Model check: $$failed of $(words $(VIEW_CORNERS)) corners failed"; [ $$failed -eq 0 ]

check-arcs:
	@mkdir -p $(VIEW_CHECKS)
	@failed=0; for corner in $(VIEW_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_SPEF=$(abspath $(VIEWS))/bhujia_lzp_$$corner.spef CHECK_TOLERANCE=$(ARC_TOLERANCE) \
	    $(VIEW_CHECK_ENV) $(ORFS) run RUN_SCRIPT=scripts/check_arcs.tcl RUN_LOG_NAME_STEM=check_arcs_$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' > $(VIEW_CHECKS)/check_arcs_$$corner.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  grep -E '^(Arc|pass |fail |note |Error|\[ERROR)' $(VIEW_CHECKS)/check_arcs_$$corner.log; \
	done; \
	echo "Arc check: $$failed of $(words $(VIEW_CORNERS)) corners failed"; [ $$failed -eq 0 ]

# Run every view check in order, and count the misses
check-views:
	@misses=""; for check in $(VIEW_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $$check || misses="$$misses $$check"; \
	done; \
	if [ -n "$$misses" ]; then echo "check-views: FAIL ($$misses )"; false; else echo "check-views: all passed"; fi

# Capture-mode timing between clk and pclk flops at each corner, on the extracted final layout
capture-paths:
	@failed=0; for corner in $(VIEW_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_LAYOUT=$(CLOCK_CHECK_LAYOUT) CHECK_SPEF=$(VIEWS)/bhujia_lzp_$$corner.spef \
	    CHECK_SDC_DIR=$(MODE_SDC_DIR) $(ORFS) run RUN_SCRIPT=scripts/capture_paths.tcl RUN_LOG_NAME_STEM=capture_paths_$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' > $(VIEWS)/capture_paths_$$corner.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  grep -E '^(Capture|pass |fail |Error)' $(VIEWS)/capture_paths_$$corner.log; \
	done; \
	echo "Capture paths: $$failed of $(words $(VIEW_CORNERS)) corners failed"; [ $$failed -eq 0 ]

# Failing setup endpoints at the slow corner, sorted into the design's path classes, from one stage's database
PATHS_STAGE = 5_1_grt
PATHS_PARASITICS = global_routing
PATHS_CLOCKS = propagated
PATHS_TABLE = $(BUILD)/paths/$(PATHS_STAGE)_slow.tsv
PATHS_TOP = 5

.PHONY: failing-paths
failing-paths:
	@mkdir -p $(dir $(PATHS_TABLE))
	@CHECK_LAYOUT=$(abspath $(RESULTS))/$(PATHS_STAGE).odb CHECK_SDC=$(abspath $(SDC)) CHECK_PARASITICS=$(PATHS_PARASITICS) \
	  CHECK_CLOCKS=$(PATHS_CLOCKS) CHECK_SCENE=slow CHECK_OUTPUT=$(abspath $(PATHS_TABLE)) $(ORFS) run RUN_SCRIPT=scripts/failing_paths.tcl \
	  RUN_LOG_NAME_STEM=failing_paths_$(PATHS_STAGE) > $(basename $(PATHS_TABLE)).log 2>&1 || \
	  { tail -20 $(basename $(PATHS_TABLE)).log; false; }
	@grep '^Failing paths' $(basename $(PATHS_TABLE)).log
	python3 scripts/path_classes.py $(PATHS_TABLE) --top $(PATHS_TOP)

# Checked flow through global placement
ci-flow: $(GLOBAL_DEF)
	@grep -A2 'global place report_worst_slack' $(REPORTS)/3_global_place.rpt
	$(CHECK) $(GLOBAL_DEF)

$(GLOBAL_DEF): $(STAMPS)/place $(FLOORPLAN_DEF)
	@mkdir -p $(@D)
	$(call timed,$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,global placement)
	ODB_FILE=$(RESULTS)/3_3_place_gp.odb DEF_FILE=$@ $(WRITE_DEF) > $(@D)/write_def.log

# The check builds nothing, and a missing layout fails it.
check:
	$(CHECK) $(PLACED_DEF)

clean:
	rm -rf $(BUILD)

FORCE:

# Layout checks, equivalence, early sign-off and the CI test
GLOBAL_NETLIST = $(BUILD)/place/global.v
EQUIV_BUDGET = 900
SIGNOFF_CORES = 8
EARLY_OUT = build/signoff/early
SIGNOFF_CI_OUT = build/signoff/ci
TEST_STEPS = model signoff ci-flow equiv early vt xcheck eco grade lp lockstep

.PHONY: flow-check equiv early test $(addprefix test-,$(TEST_STEPS))

# The checked flow fails on unconstrained endpoints, empty constraint searches, illegal macros and open supplies.
ci-flow: flow-check

flow-check: $(GLOBAL_DEF)
	$(ORFS) run RUN_SCRIPT=flow/checks.tcl > $(BUILD)/place/checks.log 2>&1; status=$$?; \
	grep -E '^(pass|fail|Layout checks)' $(BUILD)/place/checks.log || tail -20 $(BUILD)/place/checks.log; exit $$status

$(GLOBAL_NETLIST): $(GLOBAL_DEF)
	ODB_FILE=$(RESULTS)/3_3_place_gp.odb NETLIST_FILE=$@ $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) \
	  flow/write_netlist.tcl > $(@D)/write_netlist.log

# Equivalence of the globally placed netlist with the RTL, in functional mode
equiv: $(GLOBAL_NETLIST)
	$(EQUIV_CMD) --netlist $(GLOBAL_NETLIST) --stages $(dir $(NETLIST))stages --work $(BUILD)/equiv \
	  --hold scan_en=0 --remove-port scan_out --remove-port scan_bnd_out \
	  --threads $(NUM_CORES) --budget $(EQUIV_BUDGET) $(RTL)

early: $(GLOBAL_DEF)
	signoff run signoff/bhujia_lzp.toml -j $(SIGNOFF_CORES) --early $(GLOBAL_DEF) --out $(EARLY_OUT)

# Run every step, time it, and count the misses
test:
	@passed=0; failed=0; misses=""; begin=$$(date +%s); \
	for step in $(TEST_STEPS); do \
	  echo "test: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory test-$$step; then passed=$$((passed + 1)); verdict=passed; \
	  else failed=$$((failed + 1)); misses="$$misses $$step"; verdict=FAILED; fi; \
	  echo "test: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "test: misses:$${misses:- none}, $$(( $$(date +%s) - begin )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

test-model:
	python3 -m unittest discover -s model

test-signoff:
	signoff run signoff/bhujia_lzp.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_OUT)

test-ci-flow: ci-flow

test-equiv: equiv

test-early: early

test-vt:
	python3 scripts/check_vt.py $(GLOBAL_DEF)

test-xcheck: xcheck

# Scan shift, capture and memory BIST on the routed netlist, unknown control outputs in the RTL
GATE_NETLIST = $(RESULTS)/6_final.v
GATE_WORK = build/gls
TEST_DIR = tests
GATE_CHECKS = scan-sim capture-sim bist-sim xcheck

.PHONY: gate-checks $(GATE_CHECKS)

scan-sim:
	python3 $(TEST_DIR)/scan_shift/run.py --netlist $(GATE_NETLIST) --chains $(CHAINS) \
	  --work $(GATE_WORK)/scan --simulator "$(SIM_GATE)"

capture-sim:
	python3 $(TEST_DIR)/capture/run.py --netlist $(GATE_NETLIST) --chains $(CHAINS) \
	  --work $(GATE_WORK)/capture --simulator "$(SIM_GATE)"

bist-sim:
	python3 $(TEST_DIR)/bist_gate/run.py --netlist $(GATE_NETLIST) --bist $(BIST_MAP) \
	  --work $(GATE_WORK)/bist --simulator "$(SIM_GATE)"

xcheck:
	python3 $(TEST_DIR)/xcheck/run.py --work $(GATE_WORK)/xcheck --simulator "$(SIM)"

gate-checks:
	@misses=""; for check in $(GATE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check BUILD=$(BUILD) || misses="$$misses $$check"; \
	done; \
	if [ -n "$$misses" ]; then echo "gate-checks: FAIL ($$misses )"; false; else echo "gate-checks: PASS"; fi

# Clean rebuild of release 1.0's layout, its whole sign-off and the project's own checks
SIGNOFF_OUT = build/signoff/bhujia_lzp
.PHONY: signoff signoff-10
signoff-10:
	rm -rf $(BUILD)
	$(MAKE) --no-print-directory gds views
	@misses=""; \
	signoff run signoff/bhujia_lzp.toml -j $(SIGNOFF_CORES) -D build=$(BUILD) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || misses="$$misses signoff"; \
	python3 scripts/signoff_verdict.py $(SIGNOFF_OUT)/report.json || misses="$$misses verdict"; \
	for check in check check-views capture-paths extest-paths check-modes gate-checks; do \
	  $(MAKE) --no-print-directory $$check || misses="$$misses $$check"; \
	done; \
	python3 scripts/check_vt.py $(FINAL_DEF) || misses="$$misses vt"; \
	if [ -n "$$misses" ]; then echo "signoff-10: FAIL ($$misses )"; false; else echo "signoff-10: all passed"; fi

# The same for every release: 1.0, then 1.1, the 1 GHz grade (release 2.0) and release 1.2
# The four parts share no build folder, so each may run alone on its own clean checkout of the same commit.
RELEASE_PARTS = signoff-10 eco-release grade-release lp-release
signoff:
	@misses=""; \
	for part in $(RELEASE_PARTS); do \
	  $(MAKE) --no-print-directory $$part || misses="$$misses $$part"; \
	done; \
	if [ -n "$$misses" ]; then echo "signoff: FAIL ($$misses )"; false; else echo "signoff: all passed"; fi

# The README's picture of the final layout, drawn from the DEF so that the outline, the macros with their names,
# the cell density and the pins can be read, and the routed layout for the run record, reduced to 16 colours
ROUTED_PICTURE = runs/signoff-5-routed.png
LAYOUT_PICTURE = doc/layout.png
.PHONY: picture
picture: $(FINAL_GDS)
	python3 scripts/layout_picture.py $(FINAL_DEF) $(BUILD)/final/layout.svg
	convert $(BUILD)/final/layout.svg -define png:compression-level=9 $(LAYOUT_PICTURE)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(BUILD)/final/routed.png IMAGE_WIDTH=1400 \
	  $(VIEWER) -exit flow/image.tcl > $(BUILD)/final/picture.log 2>&1
	convert $(BUILD)/final/routed.png -colors 16 -define png:compression-level=9 $(ROUTED_PICTURE)

# A run record's placement picture, from the detailed placement, reduced to 16 colours
PLACE_PICTURE = runs/trial-3-placement.png
.PHONY: place-picture
place-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(BUILD)/place/picture.png IMAGE_WIDTH=1400 \
	  $(VIEWER) -exit flow/image.tcl > $(BUILD)/place/picture.log 2>&1
	convert $(BUILD)/place/picture.png -colors 16 -define png:compression-level=9 $(PLACE_PICTURE)

include scripts/test_modes.mk
include scripts/patched.mk
include eco/eco.mk
include grade/grade.mk
include lp/lp.mk
