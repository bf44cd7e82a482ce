# hand-off views of the routed block

VIEWS_ODB ?= $(FLOW_DIR)/eco.odb
VIEWS_GDS ?= $(FLOW_DIR)/6_final.gds
VIEWS_SPEF ?= $(FLOW_DIR)/eco.spef
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 2
VIEWS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Setup and hold arcs equal derate-free flat timing to 0.1 ps. The
# clock-to-output tables are linear between load points and came within
# 1.6 ps of flat timing at the loads of the constraints, so 2 ps covers the
# interpolation and nothing else.
VIEWS_TOLERANCE_PS ?= 2

VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_REPORTS = $(VIEWS_DIR)/reports
VIEW = $(VIEWS_DIR)/taberg_ce
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_FILES = taberg_ce.gds taberg_ce.lef taberg_ce.v taberg_ce_pwr.v \
  $(foreach corner,$(VIEWS_CORNERS),taberg_ce_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),taberg_ce_$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),taberg_ce_$(corner).lib)
VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VT="$(FLOW_VT) $(REPAIR_VT)" VIEWS_ODB=$(VIEWS_ODB) \
  VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_DIR) VIEWS_REPORTS=$(VIEWS_REPORTS)
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_SESSION = $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_WORK)/inputs flow/views/corner.tcl

.PHONY: views views-check views-model-check views-model-check-fault views-check-fault views-timing views-risks views-lanes views-sram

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

# The kit's extraction rules have a single corner, and sign-off times every
# corner on that one extraction. The three names are hard links to one copy.
# Without a SPEF, the view holds the global-route estimate, which only serves
# to try the views out before the block is routed.
ifeq ($(VIEWS_SPEF),)
$(VIEW)_ss.spef: $(VIEWS_SESSION)
	$(call views_step,spef,$(VIEWS_ENV) VIEWS_CORNER=ss VIEWS_ESTIMATE_SPEF=$@ $(VIEWS_OPENROAD) flow/views/corner.tcl)
else
$(VIEW)_ss.spef: $(VIEWS_SPEF) $(VIEWS_WORK)/inputs
	cp $(VIEWS_SPEF) $@
endif

$(VIEW)_tt.spef $(VIEW)_ff.spef: $(VIEW)_ss.spef
	ln -f $< $@

$(VIEW)_%.sdc: flow/constraints/%.sdc flow/views/sdc.tcl $(VIEWS_SESSION)
	$(call views_step,sdc_$*,$(VIEWS_ENV) VIEWS_CORNER=ss VIEWS_MODE=$* $(VIEWS_OPENROAD) flow/views/sdc.tcl)

$(VIEW)_%.lib: flow/constraints/func.sdc flow/views/model.tcl $(VIEWS_SESSION)
	$(call views_step,model_$*,$(VIEWS_ENV) VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/views/model.tcl)

# at most two corner sessions at once
$(VIEW)_ff.lib: | $(VIEW)_ss.lib

$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	@{ echo "database $(VIEWS_ODB)"; \
	  echo "parasitics $(if $(VIEWS_SPEF),$(VIEWS_SPEF) for every corner,estimated from global routing, no SPEF)"; \
	  cd $(VIEWS_DIR) && for name in $(VIEWS_FILES); do \
	    echo "$$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -d' ' -f1)"; \
	  done; } > $@
	@cat $@

# Every view is read back by the tool that integration uses for it. The
# physical netlist is linked in a session of its own, since both netlists
# hold the module taberg_ce, and the two modes' constraints are read in
# separate sessions, since OpenSTA cannot replace a port delay that has a
# reference pin.
VIEWS_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VT="$(FLOW_VT) $(REPAIR_VT)" VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_FILES="$(VIEWS_FILES) manifest.txt"
VIEWS_CHECK_STEPS = files gds power func shift

views-check:
	@mkdir -p $(VIEWS_WORK)
	@failed=""; for step in $(VIEWS_CHECK_STEPS); do \
	  if [ $$step = gds ]; then \
	    VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_PYTHON) flow/views/check_gds.py > $(VIEWS_WORK)/check_$$step.log 2>&1; \
	  else \
	    $(VIEWS_CHECK_ENV) VIEWS_CHECK=$$step $(VIEWS_OPENROAD) flow/views/check.tcl > $(VIEWS_WORK)/check_$$step.log 2>&1; \
	  fi || failed="$$failed $$step"; \
	  grep -h '^views-check:' $(VIEWS_WORK)/check_$$step.log || tail -5 $(VIEWS_WORK)/check_$$step.log; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check: FAIL in$$failed"; exit 1; fi; \
	echo "views-check: every view reads back"

# a copy of the views with one of them cut short must fail the check
views-check-fault:
	@rm -rf $(VIEWS_DIR)/fault && mkdir -p $(VIEWS_DIR)/fault/work
	@cd $(VIEWS_DIR) && for name in $(VIEWS_FILES) manifest.txt; do ln -f $$name fault/$$name; done
	@rm -f $(VIEWS_DIR)/fault/taberg_ce_tt.lib
	@head -c 100000 $(VIEWS_DIR)/taberg_ce_tt.lib > $(VIEWS_DIR)/fault/taberg_ce_tt.lib
	! $(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_DIR)/fault VIEWS_CHECK_STEPS="files func"
	@echo "views-check fault run: failed as it must"

# Each model's arcs against flat timing of the block at its own corner, one
# session a corner.
VIEWS_MODEL_CHECKS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/model_check_$(corner).txt)

$(VIEWS_DIR)/model_check_%.txt: $(VIEW)_%.lib flow/views/model_check.tcl $(VIEWS_SESSION)
	$(call views_step,model_check_$*,$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_LIB=$< VIEWS_RESULT=$@.new \
	  VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) $(VIEWS_OPENROAD) flow/views/model_check.tcl)
	@mv $@.new $@
	@tail -1 $@

$(VIEWS_DIR)/model_check_ff.txt: | $(VIEWS_DIR)/model_check_ss.txt

views-model-check: $(VIEWS_MODEL_CHECKS)

# the fast model held against slow flat timing must fail
views-model-check-fault: $(VIEW)_ff.lib
	@mkdir -p $(VIEWS_WORK)
	! $(VIEWS_ENV) VIEWS_CORNER=ss VIEWS_LIB=$(VIEW)_ff.lib VIEWS_RESULT=$(VIEWS_DIR)/model_check_fault.txt \
	  VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) $(VIEWS_OPENROAD) flow/views/model_check.tcl \
	  > $(VIEWS_WORK)/model_check_fault.log 2>&1
	@tail -1 $(VIEWS_DIR)/model_check_fault.txt
	@grep -q ' FAIL' $(VIEWS_DIR)/model_check_fault.txt && echo "model check fault run: failed as it must"

# Timing reports on the extracted parasitics, one session for each mode and
# corner. The excerpt collects each session's summary and worst path.
VIEWS_TIMING = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/$(mode)_$(corner).txt))

$(VIEWS_REPORTS)/%.txt: flow/views/timing.tcl flow/constraints/func.sdc flow/constraints/shift.sdc $(VIEWS_SESSION)
	$(call views_step,timing_$*,$(VIEWS_ENV) VIEWS_MODE=$(word 1,$(subst _, ,$*)) \
	  VIEWS_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_RESULT=$@.new $(VIEWS_OPENROAD) flow/views/timing.tcl)
	@mv $@.new $@

$(VIEWS_DIR)/timing.txt: $(VIEWS_TIMING) flow/views/excerpt.tcl
	VIEWS_REPORTS=$(VIEWS_REPORTS) VIEWS_RUNS="$(VIEWS_TIMING)" tclsh flow/views/excerpt.tcl > $@.new
	@mv $@.new $@
	@echo "views timing: excerpt in $@, full reports in $(VIEWS_REPORTS)"

views-timing: $(VIEWS_DIR)/timing.txt

$(VIEWS_DIR)/risks.txt: flow/views/risks.tcl flow/constraints/func.sdc $(VIEWS_SESSION)
	$(call views_step,risks,$(VIEWS_ENV) VIEWS_CORNER=ss VIEWS_RESULT=$@.new $(VIEWS_OPENROAD) flow/views/risks.tcl)
	@mv $@.new $@
	@cat $@

views-risks: $(VIEWS_DIR)/risks.txt

# where the lanes sit against their neighbours, with the slack between them
$(VIEWS_DIR)/lanes.txt: flow/views/lanes.tcl flow/constraints/func.sdc $(VIEWS_SESSION)
	$(call views_step,lanes,$(VIEWS_ENV) VIEWS_CORNER=ss VIEWS_RESULT=$@.new $(VIEWS_OPENROAD) flow/views/lanes.tcl)
	@mv $@.new $@
	@cat $@

views-lanes: $(VIEWS_DIR)/lanes.txt

# Each SRAM's read and write slack, setup and hold, one session a corner
# (a report for the records, not part of make signoff)
VIEWS_SRAM = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sram_$(corner).txt)

$(VIEWS_DIR)/sram_%.txt: flow/views/sram.tcl flow/constraints/func.sdc $(VIEWS_SESSION)
	$(call views_step,sram_$*,$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_RESULT=$@.new $(VIEWS_OPENROAD) flow/views/sram.tcl)
	@mv $@.new $@
	@cat $@

views-sram: $(VIEWS_SRAM)
