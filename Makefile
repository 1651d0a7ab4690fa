FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= chip
WORK_HOME := $(CURDIR)/build/flow
STAMPS := $(WORK_HOME)/stamps/$(FLOW_VARIANT)
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/pteropod_fes/$(FLOW_VARIANT)

# An ECO round is a variant of its own (flow/eco.mk): NAME_eco1, NAME_eco2 and so on, the last one
# NAME_eco. ECO_ROUND is its number, and empty for any other variant.
ECO_ROUNDS ?= 2
ECO_ROUND := $(strip $(if $(filter %_eco,$(FLOW_VARIANT)),$(ECO_ROUNDS), \
  $(foreach round,1 2 3 4 5 6 7 8 9,$(if $(filter %_eco$(round),$(FLOW_VARIANT)),$(round)))))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place flow-ci clean stamps ci cases taps-sweep four-state table-pins check-floorplan check-scan \
  check-reset-slew gate-distance scan-sim signoff image-placed image-routed \
  check-kit-rules kit-rules-bad placed-gds eco-slew-test

synth: stamps
	$(ORFS) synth

floorplan: stamps
	$(ORFS) floorplan

place: stamps
	$(ORFS) place

flow-ci: stamps
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

# checks
FLOW_SETTING = $(shell awk '$$1 == "export" && $$2 == "$(1)" { print $$4 }' flow/config.mk)
OPENROAD_CHECK = MIN_ROUTING_LAYER=$(call FLOW_SETTING,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call FLOW_SETTING,MAX_ROUTING_LAYER) openroad -no_init -no_splash -threads 4 -exit

ci:
	scripts/ci.sh

cases:
	cd model && python3 generate_cases.py

four-state:
	scripts/four_state_sim.sh

table-pins:
	scripts/table_pins_sim.sh

check-floorplan: $(RESULTS)/3_place.odb
	echo "read_db $<; source scripts/check_floorplan.tcl" | $(OPENROAD_CHECK)

check-scan: $(RESULTS)/3_place.odb
	openroad -no_init -no_splash -threads 4 -db $< -exit scripts/check_scan.tcl

# slew at the reset pins, slow corner: the placed database with the flow's wire estimate, or any
# other database with its extracted parasitics (RESET_ODB=.../6_final.odb RESET_SPEF=.../6_final.spef)
RESET_ODB ?= $(RESULTS)/3_place.odb
RESET_SPEF ?=
check-reset-slew: $(RESET_ODB)
	ODB=$(RESET_ODB) SPEF=$(RESET_SPEF) openroad -no_init -no_splash -threads 4 -exit scripts/check_reset_slew.tcl

# The ECO query's slew reading (flow/eco_slew.tcl) on the placed database, or any other
# (ECO_SLEW_ODB=...): it runs with the kit's Liberty, finds a memory pin over a lowered limit, and
# stops when a margin over 1 hides the timer's own violators (scripts/eco_slew_test.tcl).
ECO_SLEW_ODB ?= $(RESULTS)/3_place.odb
eco-slew-test: $(ECO_SLEW_ODB)
	for case in good limits margin; do \
	  ODB=$(ECO_SLEW_ODB) CASE=$$case WORK=build/eco_slew_test \
	    openroad -no_init -no_splash -threads 1 -exit scripts/eco_slew_test.tcl || exit 1; \
	done

# distance from each clock gate to the centroid of its registers, on the placed database or any
# later one (GATE_ODB=.../4_cts.odb)
GATE_ODB ?= $(RESULTS)/3_place.odb
gate-distance: $(GATE_ODB)
	ODB=$(GATE_ODB) openroad -no_init -no_splash -threads 1 -exit scripts/gate_distance.tcl

# shift through every chain of the final netlist
scan-sim: $(RESULTS)/6_final.odb
	python3 scripts/scan_shift_sim.py $(RESULTS)/6_final.v \
	  $(WORK_HOME)/reports/ihp-sg13g2/pteropod_fes/$(FLOW_VARIANT)/scan_chains.txt --out build/scan_sim

# SIGNOFF_ARGS passes options to the sign-off command, such as --record or -j.
SIGNOFF_ARGS ?=

# The whole sign-off: the chip rebuilt to its routed database, the ECO rounds on it (flow/eco.mk),
# the last round's sealed GDS and views, the sign-off command (signoff/pteropod_fes.toml reads that
# round's variant), then the project's own checks. Every step runs even when one before it fails, and
# the target fails at the end.
FINAL_VARIANT = $(FLOW_VARIANT)_eco
FINAL_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/pteropod_fes/$(FINAL_VARIANT)

signoff: stamps
	$(MAKE) final
	$(MAKE) eco
	$(MAKE) FLOW_VARIANT=$(FINAL_VARIANT) gds views
	mkdir -p build
	status=0; \
	signoff run $(SIGNOFF_ARGS) signoff/pteropod_fes.toml || status=1; \
	scripts/power_bist.sh || status=1; \
	scripts/four_state_sim.sh || status=1; \
	$(MAKE) FLOW_VARIANT=$(FINAL_VARIANT) scan-sim || status=1; \
	openroad -no_init -no_splash -threads 4 -db $(FINAL_RESULTS)/6_final.odb -exit scripts/check_scan.tcl \
	  || status=1; \
	$(MAKE) FLOW_VARIANT=$(FINAL_VARIANT) checks || status=1; \
	$(MAKE) FLOW_VARIANT=$(FINAL_VARIANT) check-kit-rules || status=1; \
	exit $$status

# the layout picture of the README, from the placed database or, once it exists, the sealed GDS
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
IMAGE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(PLATFORM_DIR)/lef/$(macro).lef)

image-placed: $(RESULTS)/3_place.odb
	mkdir -p build/image doc/images
	echo "read_db $<; write_def build/image/placed.def" | openroad -no_init -no_splash -exit
	klayout -zz -rd input=build/image/placed.def -rd lefs="$(IMAGE_LEFS)" -rd output=doc/images/placed.png \
	  -r scripts/layout_image.py

image-routed: $(RESULTS)/pteropod_fes.gds
	mkdir -p doc/images
	klayout -zz -rd input=$< -rd output=doc/images/routed.png -r scripts/layout_image.py

# The kit's TopMetal2 rules, recommended TM2.bR among them, and TM2.bR with transparent edges
# (scripts/check_kit_rules.py) on the sealed GDS or any other (KIT_RULES_GDS=...). kit-rules-bad
# shows the check failing on a bad layout and passing on a good one; placed-gds writes the placed
# database with its cells as GDS.
KIT_RULES_GDS ?= $(RESULTS)/pteropod_fes.gds
KIT_RULES_DIR = build/kit_rules
check-kit-rules: $(KIT_RULES_GDS)
	python3 scripts/check_kit_rules.py $(KIT_RULES_GDS) $(KIT_RULES_DIR)/$(notdir $(basename $(KIT_RULES_GDS)))

kit-rules-bad:
	python3 scripts/kit_rules_bad_input.py $(KIT_RULES_DIR)
	! python3 scripts/check_kit_rules.py $(KIT_RULES_DIR)/kit_rules_bad.gds $(KIT_RULES_DIR)/bad --topcell kit_rules_test
	python3 scripts/check_kit_rules.py $(KIT_RULES_DIR)/kit_rules_bad.gds $(KIT_RULES_DIR)/bad --topcell kit_rules_test \
	  --expect TM2.bR=1
	python3 scripts/check_kit_rules.py $(KIT_RULES_DIR)/kit_rules_good.gds $(KIT_RULES_DIR)/good --topcell kit_rules_test

ORFS_SETTING = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
placed-gds: $(RESULTS)/3_place.odb
	mkdir -p $(KIT_RULES_DIR)
	echo "read_db $<; write_def $(KIT_RULES_DIR)/3_place.def" | openroad -no_init -no_splash -exit
	$(ORFS) do-klayout_tech do-klayout
	GDS_ALLOW_EMPTY='$(call ORFS_SETTING,GDS_ALLOW_EMPTY)' \
	  klayout -zz -rd design_name=pteropod_fes -rd in_def=$(KIT_RULES_DIR)/3_place.def \
	  -rd in_files="$(call ORFS_SETTING,GDS_FILES)" -rd seal_file="" -rd out_file=$(KIT_RULES_DIR)/3_place.gds \
	  -rd tech_file=$(call ORFS_SETTING,OBJECTS_DIR)/klayout.lyt -rd layer_map=$(call ORFS_SETTING,GDS_LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py

# lint and synthesis of a lane at every TAPS the specification allows
taps-sweep:
	scripts/taps_sweep.sh

clean:
	rm -rf $(WORK_HOME)/logs $(WORK_HOME)/objects $(WORK_HOME)/reports $(WORK_HOME)/results \
	  $(WORK_HOME)/stamps

# stage inputs: the lines of flow/config.mk ahead of the first stage label, the stage's own
# section, and files
SYNTH_INPUTS = design.json $(wildcard rtl/*.sv) $(VERILOG_FILES) $(wildcard constraints/*.sdc) $(SDC_FILE)
FLOORPLAN_INPUTS = $(wildcard $(addprefix flow/,core_area.tcl pad_ring.tcl floorplan.tcl pdn.tcl \
  make_tracks.tcl fastroute.tcl scan_replace.tcl layer_rc.tcl))
PLACE_INPUTS = $(wildcard $(addprefix flow/,pre_global_place.tcl post_global_place.tcl scan_stitch.tcl \
  spares.tcl reset_tree.tcl gate_place.tcl detail_place.tcl))
CTS_INPUTS = flow/backend_config.mk $(wildcard $(addprefix flow/,pre_cts.tcl cts.tcl hold.tcl memory_inputs.tcl)) \
  scripts/delay_cells.tcl
ROUTE_INPUTS = $(wildcard $(addprefix flow/,pre_global_route.tcl global_route.tcl decap.tcl antenna.tcl \
  antenna_diodes.tcl route_markers.tcl memory_inputs.tcl))

# A stage whose inputs changed in content is cleaned, so that ORFS rebuilds it and every
# later stage; ORFS alone goes by file times and ignores flow/config.mk.
define check_stage
	@mkdir -p $(STAMPS)
	@{ awk '/^# (synthesis|floorplan|placement)$$/ { section = $$2 } \
	    section == "" || section == "$(1)"' flow/config.mk; \
	  echo $(VERILOG_FILES) $(SDC_FILE); \
	  cat $(3); } | sha256sum >$(STAMPS)/$(1).new
	@if ! cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1); then \
	  echo "$(1): inputs changed, cleaning the stage"; \
	  $(ORFS) clean_$(2) >/dev/null; \
	  mv $(STAMPS)/$(1).new $(STAMPS)/$(1); \
	else \
	  rm $(STAMPS)/$(1).new; \
	fi
endef

# An ECO round has a stage of its own instead, whose stamp flow/eco.mk keeps.
ifeq ($(ECO_ROUND),)
stamps:
	$(call check_stage,synthesis,synth,$(SYNTH_INPUTS))
	$(call check_stage,floorplan,floorplan,$(FLOORPLAN_INPUTS))
	$(call check_stage,placement,place,$(PLACE_INPUTS))
	$(call check_stage,cts,cts,$(CTS_INPUTS))
	$(call check_stage,route,route,$(ROUTE_INPUTS))
else
stamps: $(STAMPS)/eco
endif

include flow/backend.mk
