# leakage ECO on the final database
#
# Cells go to a higher threshold voltage in place, on the parasitics that
# the kit's extraction gives for the final database. The swaps keep every
# footprint, so no net is routed again and the GDS is streamed anew.

$(eval $(call stage,11_leakage_eco,$(PNR_DIR)/10_final.odb,$(SCRIPTS)/leakage_eco.tcl,$(BACKEND) $(SCRIPTS)/vt_swap.tcl $(PNR_DIR)/10_final.spef))

# parasitics of the final database, from a session of its own
$(PNR_DIR)/11_leakage_eco.md5: $(PNR_DIR)/10_final.spef
$(PNR_DIR)/10_final.spef: $(PNR_DIR)/10_final.odb $(SCRIPTS)/extract.tcl
	@mkdir -p $(PNR_DIR)/logs
	STAGE_INPUT=$< SPEF_OUT=$@.tmp $(RUN_OPENROAD) $(SCRIPTS)/extract.tcl > $(PNR_DIR)/logs/10_extract.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/10_extract.log; exit 1; }
	mv $@.tmp $@
	@tail -n 1 $(PNR_DIR)/logs/10_extract.log

.PHONY: leakage_eco
leakage_eco: 11_leakage_eco

# the stage writes its DEF and netlist beside the database
$(PNR_DIR)/11_leakage_eco.def $(PNR_DIR)/11_leakage_eco.v: $(PNR_DIR)/11_leakage_eco.odb
	@test -f $@

$(PNR_DIR)/11_leakage_eco.gds: $(PNR_DIR)/11_leakage_eco.def $(SCRIPTS)/stream_gds.py
	klayout -zz -r $(SCRIPTS)/stream_gds.py -rd design=$(DESIGN) -rd in_def=$< -rd out_gds=$@.tmp \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" \
	  -rd gds_files="$(STREAM_GDS)" -rd black_boxes='fakeram.*' > $(PNR_DIR)/logs/gds_11_leakage_eco.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/gds_11_leakage_eco.log; exit 1; }
	mv $@.tmp $@
	@tail -n 1 $(PNR_DIR)/logs/gds_11_leakage_eco.log

.PHONY: leakage_gds
leakage_gds: $(PNR_DIR)/11_leakage_eco.gds


# Vt shares and leakage at TT of both databases, on the same parasitics
LEAKAGE_REPORTS := $(addprefix $(PNR_DIR)/reports/leakage_,10_final.rpt 11_leakage_eco.rpt)

$(PNR_DIR)/reports/leakage_%.rpt: $(PNR_DIR)/%.odb $(PNR_DIR)/10_final.spef tests/vt/leakage_report.tcl $(SETTINGS) $(FUNC_SDC)
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	STAGE_INPUT=$< SPEF=$(PNR_DIR)/10_final.spef FUNC_SDC=$(FUNC_SDC) REPORT=$@.tmp \
	  $(RUN_OPENROAD) tests/vt/leakage_report.tcl > $(PNR_DIR)/logs/leakage_$*.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/leakage_$*.log; exit 1; }
	mv $@.tmp $@
	@cat $@

.PHONY: leakage_report
leakage_report: $(LEAKAGE_REPORTS)

# the floor of RVT and the cap of SLVT on the ECO database
.PHONY: check_vt_eco
check_vt_eco: $(PNR_DIR)/11_leakage_eco.odb
	STAGE_INPUT=$< RVT_MIN=35 $(RUN_OPENROAD) tests/vt/check_vt.tcl
