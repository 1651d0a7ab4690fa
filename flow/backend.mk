# Back end: clock tree, routing, final database, sealed and filled GDS, hand-off views and the
# project's own layout checks. Included by the Makefile, whose ORFS, RESULTS, FLOW_VARIANT and
# WORK_HOME it uses.
BACKEND_LOGS := $(WORK_HOME)/logs/ihp-sg13g2/pteropod_fes/$(FLOW_VARIANT)
BACKEND_REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/pteropod_fes/$(FLOW_VARIANT)
VIEWS := $(WORK_HOME)/views/$(FLOW_VARIANT)
OPENROAD ?= openroad
KLAYOUT ?= klayout
PDK_ROOT ?= /opt/pdk

.PHONY: cts route route-resume final gds views checks check-spares check-decap check-utilization check-clock-tree \
  check-delay-cells \
  check-clock-tree-cts

# clock tree, then routing: each stage reads the database that the one before it saved
cts: stamps $(RESULTS)/4_cts.odb

$(RESULTS)/3_place.odb:
	$(MAKE) place

# Hold is repaired in sessions of one corner each (flow/hold.tcl): fast, then slow with setup,
# then fast again for what the setup repair took back.
HOLD_SESSION = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	rm -f $@
	$(ORFS) do-4_1_cts
	$(HOLD_SESSION) RUN_LOG_NAME_STEM=4_2_hold_fast CORNERS=fast HOLD_INPUT=4_1_cts HOLD_OUTPUT=4_2_hold_fast
	$(HOLD_SESSION) RUN_LOG_NAME_STEM=4_3_hold_slow CORNERS=slow HOLD_INPUT=4_2_hold_fast HOLD_OUTPUT=4_3_hold_slow
	$(HOLD_SESSION) RUN_LOG_NAME_STEM=4_4_hold_fast CORNERS=fast HOLD_INPUT=4_3_hold_slow HOLD_OUTPUT=4_cts
	test -f $@

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-grt

route: stamps $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# A route stage that stopped after its first detailed route starts again from the database saved
# there, with the antenna rounds.
route-resume:
	test -f $(RESULTS)/5_2_route_unrepaired.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# final database and the flow's GDS
final: stamps $(RESULTS)/6_final.odb

ifeq ($(ECO_ROUND),)
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-final
endif

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# Seal ring and fill go into the top cell of a copy of the flow's GDS: the kit's seal ring and
# TopMetal fill, then Metal1 to Metal5 (flow/fill_metal.drc) and Activ and GatPoly
# (flow/fill_activ.drc) by the kit's rules, each layer in a process of its own, merged at the end.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_LAYERS = metal1 metal2 metal3 metal4 metal5 activ

gds: $(RESULTS)/pteropod_fes.gds

$(RESULTS)/pteropod_fes.gds: $(RESULTS)/6_final.gds flow/finish_gds.py flow/fill_metal.drc flow/fill_activ.drc \
  flow/merge_fill.py
	mkdir -p $(BACKEND_LOGS)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r flow/finish_gds.py \
	  -rd input=$< -rd output=$(RESULTS)/7_1_sealed.gds >$(BACKEND_LOGS)/7_1_seal.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$(RESULTS)/7_2_top_metal_fill.gds -rd no_activ -rd no_metal $(RESULTS)/7_1_sealed.gds \
	  >$(BACKEND_LOGS)/7_2_top_metal_fill.log 2>&1
	for layer in $(FILL_LAYERS); do \
	  case $$layer in \
	    metal*) script="flow/fill_metal.drc -rd metal=$${layer#metal}" ;; \
	    *) script=flow/fill_activ.drc ;; \
	  esac; \
	  $(KLAYOUT) -b -r $$script -rd input=$(RESULTS)/7_2_top_metal_fill.gds \
	    -rd output=$(RESULTS)/7_3_fill_$$layer.gds >$(BACKEND_LOGS)/7_3_fill_$$layer.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; exit $$status
	$(KLAYOUT) -b -r flow/merge_fill.py -rd input=$(RESULTS)/7_2_top_metal_fill.gds \
	  -rd fill="$(foreach layer,$(FILL_LAYERS),$(RESULTS)/7_3_fill_$(layer).gds)" -rd output=$@.tmp.gds \
	  >$(BACKEND_LOGS)/7_4_merge_fill.log 2>&1
	mv $@.tmp.gds $@

include flow/views.mk

# the project's own checks of targets that sign-off does not measure
checks: check-spares check-decap check-utilization check-clock-tree check-delay-cells

check-spares: $(RESULTS)/6_final.odb
	ODB=$< $(OPENROAD) -no_init -exit scripts/check_spares.tcl

check-decap: $(RESULTS)/6_final.odb
	ODB=$< $(OPENROAD) -no_init -exit scripts/check_decap.tcl

# release 1.2's target: at most 900 hold delay cells at the bank and table inputs
check-delay-cells: $(RESULTS)/6_final.odb
	ODB=$< $(OPENROAD) -no_init -exit scripts/check_delay_cells.tcl

check-utilization: $(RESULTS)/6_final.odb
	SYNTH_ODB=$(RESULTS)/1_synth.odb ODB=$< $(OPENROAD) -no_init -exit scripts/check_utilization.tcl

# The tree is judged at the slow and fast corners: on the final database with each corner's
# extracted parasitics, or on the tree stage's database with placement estimates (check-clock-tree-cts).
CHECK_CLOCK_TREE = status=0; for corner in slow fast; do \
	  ODB=$(1) SPEF=$(if $(2),$(VIEWS)/pteropod_fes_$$corner.spef) CORNER=$$corner \
	    $(OPENROAD) -no_init -threads 4 -exit scripts/check_clock_tree.tcl || status=1; \
	done; exit $$status

check-clock-tree: views
	$(call CHECK_CLOCK_TREE,$(RESULTS)/6_final.odb,extracted)

check-clock-tree-cts: $(RESULTS)/4_cts.odb
	$(call CHECK_CLOCK_TREE,$<,)

include flow/eco.mk
