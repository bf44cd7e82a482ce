# hand-off views of the routed block

VIEWS_ODB ?= $(FLOW_DIR)/eco.odb
VIEWS_GDS ?= $(FLOW_DIR)/6_final.gds
VIEWS_SPEF ?= $(FLOW_DIR)/eco.spef
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 2

VIEWS_WORK = $(VIEWS_DIR)/work
VIEW = $(VIEWS_DIR)/taberg_ce
VIEWS_FILES = taberg_ce.gds taberg_ce.lef taberg_ce.v taberg_ce_pwr.v taberg_ce.spef \
  taberg_ce_func.sdc taberg_ce_shift.sdc taberg_ce_ss.lib taberg_ce_tt.lib taberg_ce_ff.lib
VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VT="$(FLOW_VT) $(REPAIR_VT)" VIEWS_ODB=$(VIEWS_ODB) \
  VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_DIR)
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_SESSION = $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_WORK)/inputs flow/views/corner.tcl

.PHONY: views views-check

views: $(VIEWS_DIR)/manifest.txt

# $(1) step, $(2) command
define views_step
	@mkdir -p $(VIEWS_WORK)
	@echo "views $(1): running, log in $(VIEWS_WORK)/$(1).log"
	@start=$$(date +%s); \
	( $(2) ) > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1).log; exit 1; }; \
	grep -h '^WARNING: no SPEF' $(VIEWS_WORK)/$(1).log || true; \
	echo "views $(1): done in $$(( $$(date +%s) - start )) s"
endef

# The views are rebuilt when their inputs are named differently, not only
# when the files are newer.
$(VIEWS_WORK)/inputs: views-inputs
	@mkdir -p $(@D)
	@echo '$(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_GDS) $(FLOW_VT) $(REPAIR_VT)' | cmp -s - $@ || \
	  echo '$(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_GDS) $(FLOW_VT) $(REPAIR_VT)' > $@

.PHONY: views-inputs
views-inputs:

# the flow's results are inputs here, and never rebuilt from this file
$(sort $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_SPEF)):
	@echo "$@ is missing: make gds builds the routed block first"
	@exit 1

$(VIEW).gds: $(VIEWS_GDS) $(VIEWS_WORK)/inputs
	cp $(VIEWS_GDS) $@

$(VIEW).lef $(VIEW).v $(VIEW)_pwr.v &: $(VIEWS_ODB) $(VIEWS_WORK)/inputs flow/views/abstract.tcl
	$(call views_step,abstract,$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views/abstract.tcl)

# Without a SPEF, the SPEF view holds the global-route estimate, which only
# serves to try the views out before the block is routed.
ifeq ($(VIEWS_SPEF),)
$(VIEW).spef: $(VIEWS_SESSION)
	$(call views_step,spef,$(VIEWS_ENV) VIEWS_CORNER=ss VIEWS_ESTIMATE_SPEF=$@ $(VIEWS_OPENROAD) flow/views/corner.tcl)
else
$(VIEW).spef: $(VIEWS_SPEF) $(VIEWS_WORK)/inputs
	cp $(VIEWS_SPEF) $@
endif

$(VIEW)_%.sdc: flow/constraints/%.sdc flow/views/sdc.tcl $(VIEWS_SESSION)
	$(call views_step,sdc_$*,$(VIEWS_ENV) VIEWS_CORNER=ss VIEWS_MODE=$* $(VIEWS_OPENROAD) flow/views/sdc.tcl)

$(VIEW)_%.lib: flow/constraints/func.sdc flow/views/model.tcl $(VIEWS_SESSION)
	$(call views_step,model_$*,$(VIEWS_ENV) VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/views/model.tcl)

# at most two corner sessions at once
$(VIEW)_ff.lib: | $(VIEW)_ss.lib

$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	@{ echo "database $(VIEWS_ODB)"; \
	  echo "parasitics $(if $(VIEWS_SPEF),$(VIEWS_SPEF),estimated from global routing, no SPEF)"; \
	  cd $(VIEWS_DIR) && for name in $(VIEWS_FILES); do \
	    echo "$$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -d' ' -f1)"; \
	  done; } > $@
	@cat $@

views-check:
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_FILES="$(VIEWS_FILES) manifest.txt" sta -no_init -no_splash -exit flow/views/check.tcl
