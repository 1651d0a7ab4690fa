# Release 1.1: release 1.0's final database (the variant chip_eco) with one functional change,
# wired from a spare cluster in metal only, as the variant chip_1_1:
#   make release-signoff    the change, its GDS and views, its sign-off and the project's checks
# Release 1.0's files stay as they are. Its sources with the patches of eco/ are written to
# build/release_1_1 (flow/release_sources.sh), and synthesised on their own for the equivalence check.
# Included by the Makefile.
RELEASE_SOURCE_VARIANT := chip_eco
RELEASE_VARIANT := chip_1_1
RELEASE_COPY := build/release_1_1
RELEASE_ROOT := $(WORK_HOME)/results/ihp-sg13g2/pteropod_fes
RELEASE_SOURCE_RESULTS := $(RELEASE_ROOT)/$(RELEASE_SOURCE_VARIANT)
RELEASE_RESULTS := $(RELEASE_ROOT)/$(RELEASE_VARIANT)
RELEASE_LOGS := $(WORK_HOME)/logs/ihp-sg13g2/pteropod_fes/$(RELEASE_VARIANT)
RELEASE_REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/pteropod_fes/$(RELEASE_VARIANT)
RELEASE_STAMPS := $(WORK_HOME)/stamps/$(RELEASE_VARIANT)
RELEASE_VIEWS := $(WORK_HOME)/views/$(RELEASE_VARIANT)
RELEASE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(RELEASE_VARIANT) NUM_CORES=$(NUM_CORES)

# the change: the register whose D input is held, the BIST state registers and their idle code,
# the new net, the spare-cell reach to keep, and the layers of the new wiring
RELEASE_ECO_SETTINGS = ECO_REGISTER=u_spi_regs.run_request 'ECO_STATE_REGISTERS=u_mbist_controller.phase*' \
  ECO_STATE_IDLE=0 ECO_NEW_NET=u_spi_regs.run_request_held ECO_SPARE_REACH=200 \
  ECO_BOTTOM_LAYER=Metal2 ECO_TOP_LAYER=Metal4 ECO_GUIDE_MARGIN=10

.PHONY: release-sources release-synth release-eco release-gds release-views release-checks release-signoff \
  release-bench

release-sources:
	flow/release_sources.sh $(RELEASE_COPY)

# A stamp of content, rewritten only when its inputs change, so that the stage follows it and no
# file's date.
define release_stamp
	@mkdir -p $(RELEASE_STAMPS)
	@{ $(2); } | sha256sum >$(RELEASE_STAMPS)/$(1).new
	@if ! cmp -s $(RELEASE_STAMPS)/$(1).new $(RELEASE_STAMPS)/$(1); then \
	  echo "release: inputs of $(1) changed"; \
	  mv $(RELEASE_STAMPS)/$(1).new $(RELEASE_STAMPS)/$(1); \
	else \
	  rm $(RELEASE_STAMPS)/$(1).new; \
	fi
endef

.PHONY: FORCE
$(RELEASE_STAMPS)/synthesis: release-sources FORCE
	$(call release_stamp,synthesis,cat $(RELEASE_COPY)/design.json $(RELEASE_COPY)/rtl/*.sv \
	  $(wildcard constraints/*.sdc); awk '/^# floorplan$$/ { exit } { print }' flow/config.mk)

$(RELEASE_STAMPS)/eco: FORCE
	@test -f $(RELEASE_SOURCE_RESULTS)/6_final.odb || { echo "release: no database $(RELEASE_SOURCE_RESULTS)/6_final.odb"; exit 1; }
	$(call release_stamp,eco,sha256sum <$(RELEASE_SOURCE_RESULTS)/6_final.odb; echo $(RELEASE_ECO_SETTINGS); \
	  cat flow/release_eco.tcl flow/release_eco_query.tcl flow/release_eco_route.tcl \
	  flow/release_eco_splice.py flow/release_eco_finish.tcl flow/route_markers.tcl)

# synthesis of the patched RTL, for sign-off's equivalence check
release-synth: $(RELEASE_RESULTS)/1_2_yosys.v

$(RELEASE_RESULTS)/1_2_yosys.v: $(RELEASE_STAMPS)/synthesis
	rm -f $@
	$(RELEASE_ORFS) clean_synth >/dev/null
	$(RELEASE_ORFS) VERILOG_FILES="$(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; \
	  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RELEASE_COPY)/design.json))" synth
	test -f $@

# the change on the routed database, then the flow's final report, which writes 6_final.odb,
# .v, .def and .spef
release-eco: $(RELEASE_RESULTS)/6_final.odb

$(RELEASE_RESULTS)/6_1_fill.odb: $(RELEASE_STAMPS)/eco
	mkdir -p $(RELEASE_RESULTS) $(RELEASE_LOGS) $(RELEASE_REPORTS)
	rm -f $@
	$(RELEASE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/release_eco.tcl RUN_LOG_NAME_STEM=6_0_release_eco \
	  $(RELEASE_ECO_SETTINGS) ECO_INPUT_ODB=$(RELEASE_SOURCE_RESULTS)/6_final.odb
	$(RELEASE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/release_eco_route.tcl RUN_LOG_NAME_STEM=6_0_release_route \
	  $(RELEASE_ECO_SETTINGS)
	$(OPENROAD) -python -no_init -no_splash flow/release_eco_splice.py $(RELEASE_RESULTS)/6_0_release_patched.odb \
	  $(RELEASE_RESULTS)/6_0_release_routed.def $(RELEASE_RESULTS)/6_0_release_nets.txt \
	  $(RELEASE_SOURCE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_0_release_spliced.odb $(IMAGE_LEFS) \
	  >$(RELEASE_LOGS)/6_0_release_splice.log 2>&1 || { tail -5 $(RELEASE_LOGS)/6_0_release_splice.log; exit 1; }
	tail -1 $(RELEASE_LOGS)/6_0_release_splice.log
	$(RELEASE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/release_eco_finish.tcl RUN_LOG_NAME_STEM=6_1_fill \
	  ECO_INPUT_SDC=$(RELEASE_SOURCE_RESULTS)/6_final.sdc
	test -f $@

$(RELEASE_RESULTS)/6_final.odb: $(RELEASE_RESULTS)/6_1_fill.odb
	cp $(RELEASE_RESULTS)/6_1_fill.sdc $(RELEASE_RESULTS)/6_final.sdc
	$(RELEASE_ORFS) do-6_report elapsed
	mkdir -p $(RELEASE_REPORTS)
	cp $(WORK_HOME)/reports/ihp-sg13g2/pteropod_fes/$(RELEASE_SOURCE_VARIANT)/scan_chains.txt $(RELEASE_REPORTS)/

# GDS: the flow's stream of the new database, sealed as release 1.0's. The TopMetal fill is made
# again by the kit's script, on layers that the change leaves alone. Release 1.0's fill of Activ,
# GatPoly and Metal1 to Metal5 is kept, less the fill shapes that the new wiring needs room from,
# with new fill in their place (flow/release_fill.py).
release-gds: $(RELEASE_RESULTS)/pteropod_fes.gds

$(RELEASE_RESULTS)/6_final.gds: $(RELEASE_RESULTS)/6_final.odb
	$(RELEASE_ORFS) do-gds

$(RELEASE_RESULTS)/pteropod_fes.gds: $(RELEASE_RESULTS)/6_final.gds $(RELEASE_SOURCE_RESULTS)/pteropod_fes.gds \
  flow/finish_gds.py flow/release_fill.py flow/fill_metal.drc flow/merge_fill.py
	mkdir -p $(RELEASE_LOGS)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r flow/finish_gds.py \
	  -rd input=$< -rd output=$(RELEASE_RESULTS)/7_1_sealed.gds >$(RELEASE_LOGS)/7_1_seal.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$(RELEASE_RESULTS)/7_2_top_metal_fill.gds -rd no_activ -rd no_metal \
	  $(RELEASE_RESULTS)/7_1_sealed.gds >$(RELEASE_LOGS)/7_2_top_metal_fill.log 2>&1
	for layer in $(FILL_LAYERS); do \
	  $(KLAYOUT) -b -r flow/release_fill.py -rd input=$(RELEASE_RESULTS)/7_2_top_metal_fill.gds \
	    -rd start=$(RELEASE_SOURCE_RESULTS)/7_2_top_metal_fill.gds \
	    -rd fill=$(RELEASE_SOURCE_RESULTS)/7_3_fill_$$layer.gds -rd output=$(RELEASE_RESULTS)/7_3_fill \
	    >$(RELEASE_LOGS)/7_3_fill_$$layer.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	cat $(foreach layer,$(FILL_LAYERS),$(RELEASE_LOGS)/7_3_fill_$(layer).log); exit $$status
	$(KLAYOUT) -b -r flow/merge_fill.py -rd input=$(RELEASE_RESULTS)/7_2_top_metal_fill.gds \
	  -rd fill="$(foreach layer,$(FILL_LAYERS),$(RELEASE_RESULTS)/7_3_fill_$(layer).gds)" -rd output=$@.tmp.gds \
	  >$(RELEASE_LOGS)/7_4_merge_fill.log 2>&1
	mv $@.tmp.gds $@

# hand-off views, as release 1.0's; make views of release 1.0's variant builds them as well
release-views: $(RELEASE_VIEWS)/pteropod_fes_pinout.rst

$(RELEASE_VIEWS)/pteropod_fes_pinout.rst: $(RELEASE_RESULTS)/pteropod_fes.gds $(RELEASE_RESULTS)/6_final.odb
	rm -f $@
	$(MAKE) --no-print-directory FLOW_VARIANT=$(RELEASE_VARIANT) views
	test -f $@

ifeq ($(FLOW_VARIANT),$(RELEASE_SOURCE_VARIANT))
views: release-views
endif

# the project's own checks on the new database, as release 1.0's run them
release-checks:
	ODB=$(RELEASE_RESULTS)/6_final.odb $(OPENROAD) -no_init -exit scripts/check_spares.tcl
	ODB=$(RELEASE_RESULTS)/6_final.odb $(OPENROAD) -no_init -exit scripts/check_decap.tcl
	SYNTH_ODB=$(RELEASE_SOURCE_RESULTS)/1_synth.odb ODB=$(RELEASE_RESULTS)/6_final.odb $(OPENROAD) -no_init -exit \
	  scripts/check_utilization.tcl
	ODB=$(RELEASE_RESULTS)/6_final.odb SPEF=$(RELEASE_VIEWS)/pteropod_fes_slow.spef $(OPENROAD) -no_init -threads 4 \
	  -exit scripts/check_clock_tree.tcl

# the patched bench's twelve runs on the RTL, as sign-off runs them
release-bench: release-sources
	signoff run signoff/pteropod_fes_1_1.toml --only lock,design,bench --out build/release_bench

# everything of release 1.1 after release 1.0's database, and the layers whose GDS differs from
# release 1.0's (build/release_masks.txt); every step runs, and the target fails at the end if one did
release-signoff:
	$(MAKE) release-synth
	$(MAKE) release-eco
	$(MAKE) release-gds
	$(MAKE) release-views
	status=0; \
	$(KLAYOUT) -b -r scripts/gds_layer_diff.py -rd new=$(RELEASE_RESULTS)/pteropod_fes.gds \
	  -rd old=$(RELEASE_SOURCE_RESULTS)/pteropod_fes.gds >build/release_masks.txt 2>&1 & masks=$$!; \
	signoff run $(SIGNOFF_ARGS) signoff/pteropod_fes_1_1.toml || status=1; \
	scripts/power_bist.sh signoff/pteropod_fes_1_1.toml build/power_bist_1_1 \
	  'test=bist,then=run_in_bist' || status=1; \
	DESIGN_JSON=$(RELEASE_COPY)/design.json FOUR_STATE_OUT=build/four_state_1_1 scripts/four_state_sim.sh || status=1; \
	python3 scripts/scan_shift_sim.py $(RELEASE_RESULTS)/6_final.v $(RELEASE_REPORTS)/scan_chains.txt \
	  --out build/scan_sim_1_1 || status=1; \
	openroad -no_init -no_splash -threads 4 -db $(RELEASE_RESULTS)/6_final.odb -exit scripts/check_scan.tcl \
	  || status=1; \
	$(MAKE) release-checks || status=1; \
	wait $$masks || status=1; \
	cat build/release_masks.txt; \
	exit $$status
