# These rules read the final database and the sealed GDS as they stand and never remake them, so
# make gds comes first. VIEWS_ODB and VIEWS_GDS may name other files.
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/pteropod_fes.gds
VIEWS_LOGS ?= $(BACKEND_LOGS)
VIEWS_THREADS ?= 4
VIEW_MODES = func mbist shift capture
STA ?= sta
TOP_RTL = rtl/pteropod_fes.sv

.PHONY: views pinout integration-figures feed-points

define require
	@for file in $(1); do \
	  test -f $$file || { echo "$@: $$file is missing"; exit 1; }; \
	done
endef

# a tool run into its log: the last line is shown, or the tail when the run fails
define logged
	$(2) >$(VIEWS_LOGS)/$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(1).log; echo "$@: $(1) failed"; exit 1; }
	@tail -1 $(VIEWS_LOGS)/$(1).log
endef

views:
	$(call require,$(VIEWS_ODB) $(VIEWS_GDS))
	mkdir -p $(VIEWS) $(VIEWS_LOGS)
	cp $(VIEWS_GDS) $(VIEWS)/pteropod_fes.gds
# netlists, mode constraints and LEF abstract
	$(call logged,7_views_design,VIEWS=$(VIEWS) ODB=$(VIEWS_ODB) MODES="$(VIEW_MODES)" \
	  $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit flow/views_design.tcl)
# parasitics and Liberty, one corner a session
	$(call logged,7_views_slow,CORNER=slow VIEWS=$(VIEWS) ODB=$(VIEWS_ODB) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit flow/views.tcl)
	$(call logged,7_views_typ,CORNER=typ VIEWS=$(VIEWS) ODB=$(VIEWS_ODB) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit flow/views.tcl)
	$(call logged,7_views_fast,CORNER=fast VIEWS=$(VIEWS) ODB=$(VIEWS_ODB) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit flow/views.tcl)
# checks: the netlists, each mode's constraints, the models' corners, the outline against the GDS
	$(call logged,7_views_check_func,VIEWS=$(VIEWS) MODE=func FLOW_HOME=$(FLOW_HOME) \
	  $(STA) -no_init -no_splash -exit flow/views_check.tcl)
	$(call logged,7_views_check_mbist,VIEWS=$(VIEWS) MODE=mbist FLOW_HOME=$(FLOW_HOME) \
	  $(STA) -no_init -no_splash -exit flow/views_check.tcl)
	$(call logged,7_views_check_shift,VIEWS=$(VIEWS) MODE=shift FLOW_HOME=$(FLOW_HOME) \
	  $(STA) -no_init -no_splash -exit flow/views_check.tcl)
	$(call logged,7_views_check_capture,VIEWS=$(VIEWS) MODE=capture FLOW_HOME=$(FLOW_HOME) \
	  $(STA) -no_init -no_splash -exit flow/views_check.tcl)
	$(call logged,7_views_check_lvs,VIEWS=$(VIEWS) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit flow/views_check_lvs.tcl)
	$(call logged,7_views_liberty,VIEWS=$(VIEWS) $(STA) -no_init -no_splash -exit flow/views_liberty.tcl)
	$(call logged,7_views_outline,$(KLAYOUT) -b -r flow/views_outline.py -rd lef=$(VIEWS)/pteropod_fes.lef \
	  -rd gds=$(VIEWS)/pteropod_fes.gds)
# pinout, checked against the RTL's ports
	$(call logged,7_views_pinout,ODB=$(VIEWS_ODB) RTL=$(TOP_RTL) OUTPUT=$(VIEWS)/pteropod_fes_pinout.rst \
	  $(OPENROAD) -no_init -no_splash -exit scripts/pinout.tcl)

# the pad order of doc/integration.rst
pinout:
	$(call require,$(VIEWS_ODB))
	ODB=$(VIEWS_ODB) RTL=$(TOP_RTL) OUTPUT=doc/pinout.rst \
	  $(OPENROAD) -no_init -no_splash -exit scripts/pinout.tcl

# the run figures of doc/integration.rst, from the output of one whole make signoff; the source
# names that run, for example INTEGRATION_SOURCE="chip_eco, commit abc1234"
INTEGRATION_SIGNOFF ?= build/signoff/pteropod_fes
INTEGRATION_VARIANT ?= $(FINAL_VARIANT)
INTEGRATION_SOURCE ?=

integration-figures:
	@test -n "$(INTEGRATION_SOURCE)" || { echo "$@: INTEGRATION_SOURCE must name the sign-off run"; exit 1; }
	python3 scripts/integration_figures.py $(INTEGRATION_SIGNOFF) --variant $(INTEGRATION_VARIANT) \
	  --source "$(INTEGRATION_SOURCE)"

# sources.VDD and sources.VSS of signoff/pteropod_fes.toml
feed-points:
	$(call require,$(VIEWS_ODB))
	ODB=$(VIEWS_ODB) $(OPENROAD) -no_init -no_splash -exit scripts/feed_points.tcl
