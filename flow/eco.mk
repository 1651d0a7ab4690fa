# ECO on a routed database: variant NAME_eco takes the final database of variant NAME and the edit
# list eco/NAME.tcl (flow/eco.tcl with the procedures of flow/eco_edits.tcl), and writes
# 6_1_fill.odb, from which the flow's final report writes 6_final.odb, .v and .sdc. The sealed GDS,
# the views and the checks of backend.mk then serve the ECO variant as any other:
#   make eco                      (the ECO of FLOW_VARIANT, default base)
#   make gds views FLOW_VARIANT=base_eco
# Included by backend.mk, which leaves the final database of an ECO variant to these rules.
export ECO_ANTENNA_ROUNDS = 2

ECO_VARIANT := $(FLOW_VARIANT)_eco

.PHONY: eco

eco:
	$(MAKE) FLOW_VARIANT=$(ECO_VARIANT) $(WORK_HOME)/results/ihp-sg13g2/pteropod_fes/$(ECO_VARIANT)/6_final.odb

ifneq ($(filter %_eco,$(FLOW_VARIANT)),)
ECO_SOURCE := $(patsubst %_eco,%,$(FLOW_VARIANT))
ECO_SOURCE_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/pteropod_fes/$(ECO_SOURCE)
ECO_EDITS := $(CURDIR)/eco/$(ECO_SOURCE).tcl

# The stage's log carries the elapsed time as the ORFS stages' logs do.
$(RESULTS)/6_1_fill.odb: $(ECO_SOURCE_RESULTS)/6_final.odb flow/eco.tcl flow/eco_edits.tcl $(ECO_EDITS) \
  flow/eco.mk
	mkdir -p $(BACKEND_LOGS)
	rm -f $@
	env time -a -o $(BACKEND_LOGS)/6_1_fill.log \
	  -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_1_fill \
	  OR_ARGS="-metrics $(BACKEND_LOGS)/6_1_fill.json" ECO_EDITS=$(ECO_EDITS) \
	  ECO_INPUT_ODB=$(ECO_SOURCE_RESULTS)/6_final.odb ECO_INPUT_SDC=$(ECO_SOURCE_RESULTS)/6_final.sdc
	test -f $@

$(RESULTS)/6_final.odb: $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report elapsed
	# the synthesis netlist and database of the source variant, which sign-off and the
	# utilization check compare with the final ones, and its scan chains
	cp $(ECO_SOURCE_RESULTS)/1_2_yosys.v $(ECO_SOURCE_RESULTS)/1_synth.odb $(RESULTS)/
	mkdir -p $(BACKEND_REPORTS)
	cp $(WORK_HOME)/reports/ihp-sg13g2/pteropod_fes/$(ECO_SOURCE)/scan_chains.txt $(BACKEND_REPORTS)/
endif
