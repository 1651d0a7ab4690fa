ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/pteropod_fes/$(ECO_VARIANT)
ECO_LOGS := $(WORK_HOME)/logs/ihp-sg13g2/pteropod_fes/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)

# Slew and capacitance margins of the repair; its setup and hold margins are the flow's.
# Liberty's slew limit on the memory pins is 0.595 ns at slow and 0.476 ns at typical, so a slew
# met at slow with 20% margin is also met at typical. Each antenna round routes the chip again.
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 20
export ECO_ANTENNA_ROUNDS = 2

.PHONY: eco

eco: $(ECO_RESULTS)/6_final.gds

# flow/eco.tcl repairs the final database of FLOW_VARIANT and writes 6_1_fill.odb of the ECO
# variant, whose log carries the elapsed time as the ORFS stages' logs do.
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb flow/eco.tcl flow/eco.mk
	mkdir -p $(ECO_LOGS)
	rm -f $@
	env time -a -o $(ECO_LOGS)/6_1_fill.log \
	  -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_1_fill \
	  OR_ARGS="-metrics $(ECO_LOGS)/6_1_fill.json" \
	  ECO_INPUT_ODB=$(RESULTS)/6_final.odb ECO_INPUT_SDC=$(RESULTS)/6_final.sdc
	test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds elapsed
