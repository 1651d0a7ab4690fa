# ECO rounds on a routed database. Round 1 of variant NAME is the variant NAME_eco1, which takes the
# final database of NAME; each later round takes the one before it, and the last round of
# ECO_ROUNDS is NAME_eco, whatever their number:
#   make eco                      (the rounds of FLOW_VARIANT, default base)
#   make gds views FLOW_VARIANT=base_eco
# A round finds its edits from the database it starts from (flow/eco_find.sh) and writes its edit
# list as eco_edits.tcl, among its results and its reports. flow/eco.tcl makes the edits with the
# procedures of flow/eco_edits.tcl and routes them into 6_1_fill.odb, from which the flow's final
# report writes 6_final.odb, .v and .sdc. A round that finds nothing takes its source's final files
# as they are. Included by backend.mk, which leaves the final database of a round to these rules.
export ECO_ANTENNA_ROUNDS = 2
ECO_HOLD_MARGIN = 0.04
ECO_SETUP_MARGIN = 0.17
# slew over this share of a pin's limit, at the slow, typical and fast corners (flow/eco_slew.tcl)
ECO_SLEW_MARGIN = 0.85
# tie cells joined by the query (flow/eco_ties.tcl): loads a tie cell, span of an SRAM run and reach
# of other loads (um)
ECO_TIE_FANOUT = 8
ECO_TIE_SPAN = 40
ECO_TIE_REACH = 30

.PHONY: eco

RESULTS_ROOT := $(WORK_HOME)/results/ihp-sg13g2/pteropod_fes

eco:
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  variant=$(FLOW_VARIANT)_eco$$round; \
	  if [ $$round = $(ECO_ROUNDS) ]; then variant=$(FLOW_VARIANT)_eco; fi; \
	  $(MAKE) FLOW_VARIANT=$$variant $(RESULTS_ROOT)/$$variant/6_final.odb || exit 1; \
	done

ifneq ($(ECO_ROUND),)
ECO_BASE := $(patsubst %_eco$(if $(filter %_eco,$(FLOW_VARIANT)),,$(ECO_ROUND)),%,$(FLOW_VARIANT))
ECO_SOURCE := $(if $(filter 1,$(ECO_ROUND)),$(ECO_BASE),$(ECO_BASE)_eco$(word $(ECO_ROUND),0 1 2 3 4 5 6 7 8))
ECO_SOURCE_RESULTS := $(RESULTS_ROOT)/$(ECO_SOURCE)
ECO_INPUTS := flow/eco.mk flow/eco.tcl flow/eco_edits.tcl flow/route_markers.tcl flow/antenna_diodes.tcl flow/eco_find.sh flow/eco_find.tcl flow/eco_slew.tcl flow/eco_list.tcl flow/eco_ties.tcl \
  flow/layer_rc.tcl $(wildcard constraints/*.sdc)
ECO_FINAL_FILES := 6_final.odb 6_final.sdc 6_final.v 6_final.def 6_final.spef

# The round's stamp: the content of the source database, the scripts and the settings. It is
# rewritten only when that changes, so that the round's files follow it and no file's date.
.PHONY: FORCE
$(STAMPS)/eco: FORCE
	@mkdir -p $(STAMPS)
	@test -f $(ECO_SOURCE_RESULTS)/6_final.odb || { echo "eco: no database $(ECO_SOURCE_RESULTS)/6_final.odb"; exit 1; }
	@{ sha256sum <$(ECO_SOURCE_RESULTS)/6_final.odb; \
	  echo $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_ANTENNA_ROUNDS) $(ECO_TIE_FANOUT) $(ECO_TIE_SPAN) $(ECO_TIE_REACH); \
	  cat $(ECO_INPUTS); } | sha256sum >$@.new
	@if ! cmp -s $@.new $@; then \
	  echo "eco: inputs of $(FLOW_VARIANT) changed, the round runs again"; \
	  mv $@.new $@; \
	else \
	  rm $@.new; \
	fi

# A source that made no edits is the database its own query read, so its list serves again.
$(RESULTS)/eco_edits.tcl: $(STAMPS)/eco
	mkdir -p $(RESULTS) $(BACKEND_LOGS) $(BACKEND_REPORTS)
	rm -f $@
	if [ -f $(ECO_SOURCE_RESULTS)/eco_edits.tcl ] && ! grep -q '^eco::' $(ECO_SOURCE_RESULTS)/eco_edits.tcl; then \
	  echo "eco: $(ECO_SOURCE) made no edits"; \
	  cp $(ECO_SOURCE_RESULTS)/eco_edits.tcl $@.tmp; \
	else \
	  NUM_CORES=$(NUM_CORES) HOLD_MARGIN=$(ECO_HOLD_MARGIN) SETUP_MARGIN=$(ECO_SETUP_MARGIN) SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	    TIE_FANOUT=$(ECO_TIE_FANOUT) TIE_SPAN=$(ECO_TIE_SPAN) TIE_REACH=$(ECO_TIE_REACH) FLOW_HOME=$(FLOW_HOME) \
	    PDK_ROOT=$(PDK_ROOT) flow/eco_find.sh $(ECO_SOURCE_RESULTS) $(BACKEND_REPORTS)/eco_query $@.tmp \
	    >$(BACKEND_LOGS)/6_0_eco_find.log 2>&1 || { tail -20 $(BACKEND_LOGS)/6_0_eco_find.log; exit 1; }; \
	  grep '^eco_find:' $(BACKEND_LOGS)/6_0_eco_find.log; \
	fi
	cp $@.tmp $(BACKEND_REPORTS)/eco_edits.tcl
	mv $@.tmp $@

# The stage's log carries the elapsed time as the ORFS stages' logs do.
$(RESULTS)/6_1_fill.odb: $(RESULTS)/eco_edits.tcl
	mkdir -p $(BACKEND_LOGS)
	rm -f $@
	if grep -q '^eco::' $<; then \
	  env time -a -o $(BACKEND_LOGS)/6_1_fill.log \
	    -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_1_fill \
	    OR_ARGS="-metrics $(BACKEND_LOGS)/6_1_fill.json" ECO_EDITS=$< \
	    ECO_INPUT_ODB=$(ECO_SOURCE_RESULTS)/6_final.odb ECO_INPUT_SDC=$(ECO_SOURCE_RESULTS)/6_final.sdc; \
	else \
	  echo "eco: no edits for $(FLOW_VARIANT), the database of $(ECO_SOURCE) taken as it is"; \
	  cp $(ECO_SOURCE_RESULTS)/6_final.odb $@ && cp $(ECO_SOURCE_RESULTS)/6_final.sdc $(RESULTS)/6_1_fill.sdc; \
	fi
	test -f $@

$(RESULTS)/6_final.odb: $(RESULTS)/6_1_fill.odb
	if grep -q '^eco::' $(RESULTS)/eco_edits.tcl; then \
	  cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc && $(ORFS) do-6_report elapsed; \
	else \
	  for file in $(ECO_FINAL_FILES); do cp $(ECO_SOURCE_RESULTS)/$$file $(RESULTS)/ || exit 1; done; \
	fi
	# the synthesis netlist and database of the source variant, which sign-off and the
	# utilization check compare with the final ones, and its scan chains
	cp $(ECO_SOURCE_RESULTS)/1_2_yosys.v $(ECO_SOURCE_RESULTS)/1_synth.odb $(RESULTS)/
	mkdir -p $(BACKEND_REPORTS)
	cp $(WORK_HOME)/reports/ihp-sg13g2/pteropod_fes/$(ECO_SOURCE)/scan_chains.txt $(BACKEND_REPORTS)/
endif
