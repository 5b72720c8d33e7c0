# Bhujia-LZP build

include tools/tools.mk

BUILD = build/flow
NUM_CORES = 8
RTL = $(sort $(wildcard rtl/*.sv))
SDC = flow/sdc/func.sdc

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
PLACE_FILES = flow/config.mk
SDC_FILES = $(sort $(wildcard $(dir $(SDC))*.sdc $(dir $(SDC))*.tcl)) $(SDC)
STAMPS = $(BUILD)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE)
WRITE_DEF = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_HOME)/scripts/write_def.tcl
VIEWER = openroad
CHECK = python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF)

.PHONY: all synth floorplan place ci-flow check clean FORCE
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
	$(call timed,$(SYNTH_CMD) $(SYNTH_SCRIPT) $@ $(SDC) $(RTL) > $(@D)/synth.log 2>&1 || \
	  { tail -20 $(@D)/synth.log; false; },synthesis)
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

# Floorplan, scan swap, macros, taps and power grid
floorplan: $(FLOORPLAN_DEF)

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call refresh_stamp,$(NETLIST) $(SDC_FILES) $(FLOORPLAN_FILES),$(SDC))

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

# Checked flow through global placement
ci-flow: $(GLOBAL_DEF)
	@grep -A2 'global place report_worst_slack' $(REPORTS)/3_global_place.rpt
	$(CHECK) $(GLOBAL_DEF)

$(GLOBAL_DEF): $(STAMPS)/place $(FLOORPLAN_DEF)
	@mkdir -p $(@D)
	$(call timed,$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,global placement)
	ODB_FILE=$(RESULTS)/3_3_place_gp.odb DEF_FILE=$@ $(WRITE_DEF) > $(@D)/write_def.log

check: $(PLACED_DEF)
	$(CHECK) $(PLACED_DEF)

clean:
	rm -rf $(BUILD)

FORCE:
