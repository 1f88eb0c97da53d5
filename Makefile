SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := nyala_pmi
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# openroad runs on eight threads, pinned to one set of cores
FLOW_CPUS ?= 0-7
RUN_OPENROAD = taskset -c $(FLOW_CPUS) $(OPENROAD) -no_init -threads 8 -exit

.PHONY: all
all: placed


# simulation and checks

.PHONY: bench fourstate model ci
bench:
	$(MAKE) -C tb bench

fourstate:
	tests/fourstate/run.sh

model:
	$(PYTHON_EXE) model/check_model.py

# the checks of every landing, counted on the last line
ci:
	tests/ci.sh


# synthesis

SYNTH_DIR := build/synth
SYNTH_RESULT := $(SYNTH_DIR)/results/asap7/$(DESIGN)/base/1_2_yosys.v
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
# the floorplan reads this netlist; another may be named on the command line
NETLIST ?= $(SYNTH_NETLIST)
RTL_FILES := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC := constraints/$(DESIGN)_func.sdc

# LVT alone, and no DFFHQx4, which has no scan twin
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL

# A stage is redone when the content of its inputs changes. Each stage keeps an
# md5 stamp of its inputs and of the previous stage's stamp, rewritten only
# when it differs, and its output depends on that stamp alone.
define content_stamp
	@mkdir -p $(dir $@)
	@md5sum $(1) | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(SYNTH_DIR)/synth.md5: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(FUNC_SDC) flow/synth/config.mk flow/synth/canonicalize.tcl)

$(SYNTH_RESULT): $(SYNTH_DIR)/synth.md5
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/synth/config.mk \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

# Yosys names each source in the netlist's src attributes by its path from
# the flow's folder, so the same RTL gave a different netlist text in another
# checkout and restarted the back end. The copy that the floorplan reads names
# them from the project's root.
SOURCE_PREFIX := $(shell $(PYTHON_EXE) -c "import os; print(os.path.relpath('$(CURDIR)', '$(FLOW_HOME)'))")
$(SYNTH_NETLIST): $(SYNTH_RESULT)
	sed 's#(\* src = "$(SOURCE_PREFIX)/#(* src = "#' $< > $@.tmp
	mv $@.tmp $@

.PHONY: synth
synth: $(SYNTH_NETLIST)


# floorplan to placement
#
# Each stage reads the previous database, sources its scripts and writes its
# own database under build/pnr. Clock tree, routing and the ECO follow the
# same pattern from 6_detail_place.odb.

PNR_DIR := build/pnr
SCRIPTS := flow/scripts
SETTINGS := $(SCRIPTS)/settings.tcl $(SCRIPTS)/run_stage.tcl
SCAN_CHAIN_FILE := $(PNR_DIR)/scan_chains.txt

# stage name, input, scripts, other inputs
define stage
$(PNR_DIR)/$(1).md5: $(if $(filter %.odb,$(2)),$(2:.odb=.md5),$(2)) FORCE
	$$(call content_stamp,$(SETTINGS) $(3) $(4) $(if $(filter %.odb,$(2)),$(2:.odb=.md5),$(2)))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).md5 | $(2)
	@mkdir -p $(PNR_DIR)/logs
	STAGE_INPUT=$(2) STAGE_SCRIPTS="$(3)" STAGE_OUTPUT=$$@.tmp FUNC_SDC=$(FUNC_SDC) \
	  SCAN_CHAIN_FILE=$(SCAN_CHAIN_FILE) PNR_REPORTS=$(PNR_DIR)/reports \
	  $(RUN_OPENROAD) $(SCRIPTS)/run_stage.tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/$(1).log; exit 1; }
	mv $$@.tmp $$@
	@tail -n 1 $(PNR_DIR)/logs/$(1).log

.PHONY: $(1)
$(1): $(PNR_DIR)/$(1).odb
endef

$(eval $(call stage,1_floorplan,$(NETLIST),$(SCRIPTS)/floorplan.tcl,))
$(eval $(call stage,2_scan_replace,$(PNR_DIR)/1_floorplan.odb,$(SCRIPTS)/scan_replace.tcl,))
$(eval $(call stage,3_pdn,$(PNR_DIR)/2_scan_replace.odb,$(SCRIPTS)/pdn.tcl,))
# PLACE_PRE names a script sourced ahead of place.tcl: continuous integration
# gives it place_untimed.tcl; the main flow leaves it empty.
PLACE_PRE ?=
$(eval $(call stage,4_global_place,$(PNR_DIR)/3_pdn.odb,$(strip $(PLACE_PRE) $(SCRIPTS)/place.tcl),$(SCRIPTS)/timing.tcl $(FUNC_SDC)))
$(eval $(call stage,5_scan_stitch,$(PNR_DIR)/4_global_place.odb,$(SCRIPTS)/scan_stitch.tcl,))
$(eval $(call stage,6_detail_place,$(PNR_DIR)/5_scan_stitch.odb,$(SCRIPTS)/detail_place.tcl,$(SCRIPTS)/timing.tcl $(FUNC_SDC)))

.PHONY: floorplan scan_replace pdn global_place scan_stitch detail_place
floorplan: 1_floorplan
scan_replace: 2_scan_replace
pdn: 3_pdn
global_place: 4_global_place
scan_stitch: 5_scan_stitch
detail_place: 6_detail_place

# placed report and picture
$(PNR_DIR)/reports/placed.rpt: $(PNR_DIR)/6_detail_place.odb $(SCRIPTS)/report_placed.tcl $(SCRIPTS)/layout_image.py
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	STAGE_INPUT=$< FUNC_SDC=$(FUNC_SDC) PNR_REPORTS=$(PNR_DIR)/reports \
	  $(RUN_OPENROAD) $(SCRIPTS)/report_placed.tcl > $(PNR_DIR)/logs/report_placed.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/report_placed.log; exit 1; }
	$(PYTHON_EXE) $(SCRIPTS)/layout_image.py $(PNR_DIR)/reports/placed.shapes runs/placed.png
	@grep -A 12 '^placed:' $(PNR_DIR)/logs/report_placed.log | head -n 30

.PHONY: placed
placed: $(PNR_DIR)/reports/placed.rpt

# floorplan and scan targets held on the placed database
.PHONY: check_floorplan
check_floorplan: $(PNR_DIR)/6_detail_place.odb
	STAGE_INPUT=$< $(RUN_OPENROAD) tests/floorplan/check_floorplan.tcl

.PHONY: clean_pnr
clean_pnr:
	rm -rf $(PNR_DIR)
include flow/backend.mk
include flow/leakage.mk


# sign-off: the whole flow and the leakage ECO, the command on both
# databases with a record of their figures, then the project's own checks;
# all always run. The two sign-off runs go side by side on their own cores,
# the second two minutes later, so that their records of runs/signoff.csv
# are written apart; each one's output is in build/signoff_<name>.log.
.PHONY: signoff
signoff: gds views leakage_gds leakage_report
	taskset -c 0-6 signoff run signoff/$(DESIGN).toml --record -j 7 > build/signoff_$(DESIGN).log 2>&1 & main=$$!; \
	sleep 120; \
	taskset -c 7-14 signoff run signoff/$(DESIGN)_eco.toml --record -j 8 > build/signoff_$(DESIGN)_eco.log 2>&1; status=$$?; \
	wait $$main || status=1; \
	tail -n 3 build/signoff_$(DESIGN).log build/signoff_$(DESIGN)_eco.log; \
	tests/signoff_checks.sh || status=1; \
	exit $$status

# the release bars on both databases, after a committed record of the same
# databases (signoff.csv); each in a folder of its own, so that the record
# runs' reports, which the own clock check reads, stay
.PHONY: release
release:
	signoff run signoff/$(DESIGN).toml --release --out build/signoff_release; status=$$?; \
	signoff run signoff/$(DESIGN)_eco.toml --release --out build/signoff_release_eco || status=1; \
	exit $$status
