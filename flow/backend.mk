# clock tree to the final database
#
# Same pattern as the stages up to placement: one openroad session a stage,
# each on the previous database. The shared corner and repair settings are in
# backend.tcl, so every stage stamps it. The clock tree takes two stages: the
# tree and its setup repair at SS alone, then hold repair at SS and FF.

BACKEND := $(SCRIPTS)/backend.tcl $(FUNC_SDC)

$(eval $(call stage,7_cts_setup,$(PNR_DIR)/6_detail_place.odb,$(SCRIPTS)/cts.tcl,$(BACKEND)))
$(eval $(call stage,7_cts,$(PNR_DIR)/7_cts_setup.odb,$(SCRIPTS)/cts_hold.tcl,$(BACKEND)))
$(eval $(call stage,8_global_route,$(PNR_DIR)/7_cts.odb,$(SCRIPTS)/global_route.tcl,$(BACKEND)))
$(eval $(call stage,9_detail_route,$(PNR_DIR)/8_global_route.odb,$(SCRIPTS)/detail_route.tcl,$(BACKEND)))
$(eval $(call stage,9_eco,$(PNR_DIR)/9_detail_route.odb,$(SCRIPTS)/eco.tcl,$(BACKEND) $(PNR_DIR)/9_detail_route.spef))
# The ECO stage repairs the last timing misses on the routed database's own
# extraction and routes the block again. The clock stage then swaps the
# cells of the late clock branches to a lower threshold voltage, and the hold
# stage the cells of hops left short to a higher one, both in place.
# ECO=0 leaves all three out, for a look at the routed database alone.
$(eval $(call stage,9_eco_clock,$(PNR_DIR)/9_eco.odb,$(SCRIPTS)/clock_vt.tcl,$(BACKEND) $(SCRIPTS)/vt_swap.tcl $(PNR_DIR)/9_eco.spef))
$(eval $(call stage,9_eco_hold,$(PNR_DIR)/9_eco_clock.odb,$(SCRIPTS)/hold_swap.tcl,$(BACKEND) $(SCRIPTS)/vt_swap.tcl $(PNR_DIR)/9_eco_clock.spef))
ECO ?= 1
FINISH_INPUT := $(if $(filter 0,$(ECO)),$(PNR_DIR)/9_detail_route.odb,$(PNR_DIR)/9_eco_hold.odb)
$(eval $(call stage,10_final,$(FINISH_INPUT),$(SCRIPTS)/finish.tcl,$(BACKEND)))

# parasitics of the routed database for the ECO, from a session of its own
$(PNR_DIR)/9_eco.md5: $(PNR_DIR)/9_detail_route.spef
$(PNR_DIR)/9_detail_route.spef: $(PNR_DIR)/9_detail_route.odb $(SCRIPTS)/extract.tcl
	@mkdir -p $(PNR_DIR)/logs
	STAGE_INPUT=$< SPEF_OUT=$@.tmp $(RUN_OPENROAD) $(SCRIPTS)/extract.tcl > $(PNR_DIR)/logs/9_extract.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/9_extract.log; exit 1; }
	mv $@.tmp $@
	@tail -n 1 $(PNR_DIR)/logs/9_extract.log

# parasitics of the ECO's database, for the clock and the hold stage; the
# clock stage changes no wire, so its database keeps the ECO's extraction
$(PNR_DIR)/9_eco_clock.md5: $(PNR_DIR)/9_eco.spef
$(PNR_DIR)/9_eco_hold.md5: $(PNR_DIR)/9_eco_clock.spef
$(PNR_DIR)/9_eco_clock.spef: $(PNR_DIR)/9_eco.spef
	cp $< $@.tmp
	mv $@.tmp $@
$(PNR_DIR)/9_eco.spef: $(PNR_DIR)/9_eco.odb $(SCRIPTS)/extract.tcl
	@mkdir -p $(PNR_DIR)/logs
	STAGE_INPUT=$< SPEF_OUT=$@.tmp $(RUN_OPENROAD) $(SCRIPTS)/extract.tcl > $(PNR_DIR)/logs/9_eco_extract.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/9_eco_extract.log; exit 1; }
	mv $@.tmp $@
	@tail -n 1 $(PNR_DIR)/logs/9_eco_extract.log

.PHONY: cts global_route detail_route eco eco_clock eco_hold final
cts: 7_cts
global_route: 8_global_route
detail_route: 9_detail_route
eco: 9_eco
eco_clock: 9_eco_clock
eco_hold: 9_eco_hold
final: 10_final

# the final stage writes its DEF and netlist beside the database
$(PNR_DIR)/10_final.def $(PNR_DIR)/10_final.v: $(PNR_DIR)/10_final.odb
	@test -f $@


# GDS
#
# Cells stay instances of the kit's own layouts; the SRAMs have none.

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef)
STREAM_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)

$(PNR_DIR)/10_final.gds: $(PNR_DIR)/10_final.def $(SCRIPTS)/stream_gds.py
	klayout -zz -r $(SCRIPTS)/stream_gds.py -rd design=$(DESIGN) -rd in_def=$< -rd out_gds=$@.tmp \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" \
	  -rd gds_files="$(STREAM_GDS)" -rd black_boxes='fakeram.*' > $(PNR_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/gds.log; exit 1; }
	mv $@.tmp $@
	@tail -n 1 $(PNR_DIR)/logs/gds.log

.PHONY: gds
gds: $(PNR_DIR)/10_final.gds


# hand-off views
#
# Every view comes from the leakage ECO database, the one handed off, since
# its swaps change the delays of port paths too.
#
# The Liberty model and SPEF of each corner come from a session with that
# corner alone, the abstract from the slow one. Each mode's constraints are
# written in a session of their own at SS, on the slow SPEF read back, since
# one session can't take a second SDC cleanly.

VIEW_DIR := build/views
VIEW_INPUT := $(PNR_DIR)/11_leakage_eco.odb
VIEW_RUN = STAGE_INPUT=$(VIEW_INPUT) VIEW_DIR=$(VIEW_DIR) $(RUN_OPENROAD) $(SCRIPTS)/views.tcl

# model and parasitics of one corner
$(VIEW_DIR)/$(DESIGN)_%.lib $(VIEW_DIR)/$(DESIGN)_%.spef: $(VIEW_INPUT) $(SCRIPTS)/views.tcl $(SETTINGS) $(FUNC_SDC)
	@mkdir -p $(VIEW_DIR)/logs
	VIEW_CORNER=$* VIEW_MODE=model VIEW_SDC=$(FUNC_SDC) $(VIEW_RUN) > $(VIEW_DIR)/logs/model_$*.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/logs/model_$*.log; exit 1; }
	@grep '^views ' $(VIEW_DIR)/logs/model_$*.log

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DIR)/$(DESIGN)_ss.lib
	@test -f $@

# constraints of one mode
$(VIEW_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(VIEW_DIR)/$(DESIGN)_ss.spef $(SCRIPTS)/views.tcl $(SETTINGS)
	@mkdir -p $(VIEW_DIR)/logs
	VIEW_CORNER=ss VIEW_MODE=$* VIEW_SDC=$< $(VIEW_RUN) > $(VIEW_DIR)/logs/mode_$*.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/logs/mode_$*.log; exit 1; }
	@grep '^views ' $(VIEW_DIR)/logs/mode_$*.log

$(VIEW_DIR)/$(DESIGN).v: $(PNR_DIR)/11_leakage_eco.v
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).gds: $(PNR_DIR)/11_leakage_eco.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# chain order for the tester, as the scan stitch stage wrote it, which the
# ECO's swaps in place leave unchanged
$(VIEW_DIR)/$(DESIGN)_scan_chains.txt: $(VIEW_INPUT)
	@mkdir -p $(VIEW_DIR)
	cp $(SCAN_CHAIN_FILE) $@

VIEWS := $(addprefix $(VIEW_DIR)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef _func.sdc _shift.sdc _scan_chains.txt)

.PHONY: views
views: $(VIEWS)

# The abstract and the models are committed, and sign-off compares them with
# the ones just built. GDS, SPEF and netlist stay in the build folder.
VIEW_COMMIT_DIR := views
.PHONY: views_commit
views_commit: $(addprefix $(VIEW_DIR)/$(DESIGN),.lef _ss.lib _ff.lib)
	@mkdir -p $(VIEW_COMMIT_DIR)
	cp $^ $(VIEW_COMMIT_DIR)/


# scan shift through every chain of the final netlist
.PHONY: scan_shift scan_shift_bad scan_shift_eco
scan_shift: $(PNR_DIR)/10_final.v
	tests/scan/run.sh $< $(SCAN_CHAIN_FILE)

# the same on the leakage ECO's netlist, the one handed off
scan_shift_eco: $(PNR_DIR)/11_leakage_eco.v
	SCAN_BUILD=build/scan_eco tests/scan/run.sh $< $(SCAN_CHAIN_FILE)

# the same check on a netlist with chain 5 cut must fail, and on a mismatch
# of the shifted bits, not for a netlist that does not build
scan_shift_bad: $(PNR_DIR)/10_final.v
	! SCAN_BUILD=build/scan_bad tests/scan/run.sh $< $(SCAN_CHAIN_FILE) 5 > build/scan_bad.log 2>&1 \
	  || { cat build/scan_bad.log; exit 1; }
	@cat build/scan_bad.log
	grep -q '^SCAN FAIL: [0-9]* mismatches' build/scan_bad.log


# IR feed points on the M9 straps, for the sign-off configuration
.PHONY: power_sources
power_sources: $(PNR_DIR)/3_pdn.odb
	STAGE_INPUT=$< SOURCES_OUT=signoff/$(DESIGN).power.toml $(RUN_OPENROAD) $(SCRIPTS)/power_sources.tcl \
	  > $(PNR_DIR)/logs/power_sources.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/power_sources.log; exit 1; }
	@grep '^power_sources:' $(PNR_DIR)/logs/power_sources.log


# routed layout picture, from the GDS
.PHONY: routed_image
routed_image: $(PNR_DIR)/10_final.gds $(SCRIPTS)/routed_image.py
	$(PYTHON_EXE) $(SCRIPTS)/routed_image.py $< runs/routed.png
