# scan shift simulation and share checks on a placed or routed database,
# run from the project root

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_ODB ?= build/flow/place.odb
CHECKS_NETLIST ?= build/flow/synth.v
CHECKS_FLOORPLAN_ODB ?= build/flow/floorplan.odb
CHECKS_JOBS ?= 2
CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECKS_JOBS)

SCAN_DIR ?= build/scan
SHARES_DIR := build/shares
SCAN_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT RVT, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SCAN_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv

.PHONY: scan-shift scan-shift-fault scan-kernel-outside-reset shares shares-fault checks-database units-picture

# the netlist is written again when the database or its path changes
checks-database:

$(SCAN_DIR)/database: checks-database
	@mkdir -p $(SCAN_DIR)
	@echo '$(CHECKS_ODB)' | cmp -s - $@ || echo '$(CHECKS_ODB)' > $@

$(SCAN_DIR)/netlist.v: $(SCAN_DIR)/database $(CHECKS_ODB) tests/scan/netlist.tcl
	SCAN_ODB=$(CHECKS_ODB) SCAN_NETLIST=$@ $(CHECKS_OPENROAD) tests/scan/netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }

# cell models from the Liberty functions; the clock gates come from the trace
$(SCAN_DIR)/cells.v: $(SCAN_LIBS)
	@mkdir -p $(SCAN_DIR)
	yosys -q -l $(SCAN_DIR)/cells.log -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@"

$(SCAN_DIR)/chains.tsv: $(SCAN_DIR)/netlist.v tests/scan/scan_chains.py
	python3 tests/scan/scan_chains.py trace $< $(SCAN_DIR)

$(SCAN_DIR)/clock_gates.v: $(SCAN_DIR)/chains.tsv ;

# $(1) build folder, $(2) netlist
define scan_build
$(1)/obj/scan_shift_tb: $(2) $(SCAN_DIR)/cells.v $(SCAN_DIR)/clock_gates.v $(SCAN_MODELS) tb/scan_shift_tb.sv
	@echo "scan shift: building $(1)/obj, log in $(1)/build.log"
	@start=$$$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module scan_shift_tb -o scan_shift_tb -O1 -j $(CHECKS_JOBS) --build-jobs $(CHECKS_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" --Mdir $(1)/obj \
	  $(SCAN_DIR)/cells.v $(SCAN_DIR)/clock_gates.v $(SCAN_MODELS) $(2) tb/scan_shift_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }; \
	echo "scan shift: built in $$$$(( $$$$(date +%s) - start )) s"
endef
$(eval $(call scan_build,$(SCAN_DIR),$(SCAN_DIR)/netlist.v))
$(eval $(call scan_build,$(SCAN_DIR)/fault,$(SCAN_DIR)/fault/netlist.v))
$(eval $(call scan_build,$(SCAN_DIR)/ungated,$(SCAN_DIR)/ungated/netlist.v))

# The scan test follows the interface: shift inside a reset, the table
# compared before any functional edge, then a second table sent and
# compared. The edges after a shift may write the table, which the interface
# allows; their count is printed.

scan-shift: $(SCAN_DIR)/obj/scan_shift_tb $(SCAN_DIR)/chains.tsv
	$(SCAN_DIR)/obj/scan_shift_tb +stimulus=$(SCAN_DIR)/stimulus.hex +response=$(SCAN_DIR)/response.txt \
	  +cycles=$$(cat $(SCAN_DIR)/cycles.txt) > $(SCAN_DIR)/run.log 2>&1 || { tail -20 $(SCAN_DIR)/run.log; exit 1; }
	python3 tests/scan/scan_chains.py check $(SCAN_DIR) $(SCAN_DIR)/response.txt | tee $(SCAN_DIR)/check.log
	@grep -e '^kernel table' -e '^second kernel table' $(SCAN_DIR)/run.log
	@grep -qx '[0-9]* passed, 0 failed' $(SCAN_DIR)/check.log
	@grep -qx 'scan kernel: pass' $(SCAN_DIR)/run.log

# Listed miss: a shift with rst_n high and one functional edge before the
# reset, the comparison that route-5 failed with 1 of 256 words. The
# interface promises no table after a scan test, so make signoff does not
# run this; it stays as a target and fails where the word is written.
scan-kernel-outside-reset: $(SCAN_DIR)/obj/scan_shift_tb
	@mkdir -p $(SCAN_DIR)/outside
	$(SCAN_DIR)/obj/scan_shift_tb +outside_reset +stimulus=$(SCAN_DIR)/stimulus.hex \
	  +response=$(SCAN_DIR)/outside/response.txt +cycles=$$(cat $(SCAN_DIR)/cycles.txt) \
	  > $(SCAN_DIR)/outside/run.log 2>&1 || { tail -20 $(SCAN_DIR)/outside/run.log; exit 1; }
	@grep -e '^kernel table' -e '^scan kernel' $(SCAN_DIR)/outside/run.log
	@grep -qx 'scan kernel outside reset: pass' $(SCAN_DIR)/outside/run.log

# chain 3 loses a flop in a copy of the netlist; the shift must then fail
# against the chains traced in the intact one
$(SCAN_DIR)/fault/netlist.v: $(SCAN_DIR)/netlist.v tests/scan/scan_chains.py
	@mkdir -p $(SCAN_DIR)/fault
	python3 tests/scan/scan_chains.py break $< $@ --chain 3

scan-shift-fault: $(SCAN_DIR)/fault/obj/scan_shift_tb $(SCAN_DIR)/ungated/obj/scan_shift_tb $(SCAN_DIR)/chains.tsv
	$(SCAN_DIR)/fault/obj/scan_shift_tb +stimulus=$(SCAN_DIR)/stimulus.hex +response=$(SCAN_DIR)/fault/response.txt \
	  +cycles=$$(cat $(SCAN_DIR)/cycles.txt) > $(SCAN_DIR)/fault/run.log 2>&1 || { tail -20 $(SCAN_DIR)/fault/run.log; exit 1; }
	! python3 tests/scan/scan_chains.py check $(SCAN_DIR) $(SCAN_DIR)/fault/response.txt > $(SCAN_DIR)/fault/check.log
	@grep '^FAIL' $(SCAN_DIR)/fault/check.log; tail -1 $(SCAN_DIR)/fault/check.log
	@grep -q '^FAIL  chain 3:' $(SCAN_DIR)/fault/check.log && echo "scan shift fault run: failed as it must"
	$(SCAN_DIR)/ungated/obj/scan_shift_tb +stimulus=$(SCAN_DIR)/stimulus.hex +response=$(SCAN_DIR)/ungated/response.txt \
	  +cycles=$$(cat $(SCAN_DIR)/cycles.txt) > $(SCAN_DIR)/ungated/run.log 2>&1 || { tail -20 $(SCAN_DIR)/ungated/run.log; exit 1; }
	@grep -e '^kernel table' -e '^scan kernel' $(SCAN_DIR)/ungated/run.log
	@grep -q '^kernel table after shift: [1-9][0-9]* of 256 words differ' $(SCAN_DIR)/ungated/run.log \
	  && grep -qx 'scan kernel: FAIL' $(SCAN_DIR)/ungated/run.log \
	  && echo "scan kernel fault run (SRAM enabled in shift): failed as it must"

# the kernel SRAM also enabled in every shift cycle, in a copy of the netlist
$(SCAN_DIR)/ungated/netlist.v: $(SCAN_DIR)/netlist.v tests/scan/scan_chains.py
	@mkdir -p $(SCAN_DIR)/ungated
	python3 tests/scan/scan_chains.py ungate $< $@

SHARES_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VT="$(FLOW_VT)"

shares:
	@mkdir -p $(SHARES_DIR)
	$(SHARES_ENV) SHARES_ODB=$(CHECKS_ODB) SHARES_NETLIST=$(CHECKS_NETLIST) SHARES_FLOORPLAN_ODB=$(CHECKS_FLOORPLAN_ODB) \
	  $(CHECKS_OPENROAD) tests/shares/shares.tcl | tee $(SHARES_DIR)/shares.log; exit $${PIPESTATUS[0]}

# every check fails on a doctored database and a netlist with one SRAM too
# many, and the run fails on a missing database and a missing netlist
shares-fault:
	@mkdir -p $(SHARES_DIR)
	SHARES_ODB=$(CHECKS_ODB) SHARES_DOCTORED_ODB=$(SHARES_DIR)/doctored.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECKS_OPENROAD) tests/shares/doctor.tcl > $(SHARES_DIR)/doctor.log 2>&1 || { tail -20 $(SHARES_DIR)/doctor.log; exit 1; }
	sed '$$s/^endmodule$$/  fakeram_256x64 extra_ram ();\nendmodule/' $(CHECKS_NETLIST) > $(SHARES_DIR)/netlist_large.v
	! $(SHARES_ENV) SHARES_ODB=$(SHARES_DIR)/doctored.odb SHARES_NETLIST=$(SHARES_DIR)/netlist_large.v \
	  SHARES_FLOORPLAN_ODB=$(CHECKS_FLOORPLAN_ODB) $(CHECKS_OPENROAD) tests/shares/shares.tcl > $(SHARES_DIR)/fault.log
	! $(SHARES_ENV) SHARES_ODB=$(SHARES_DIR)/missing.odb SHARES_NETLIST=$(CHECKS_NETLIST) \
	  SHARES_FLOORPLAN_ODB=$(CHECKS_FLOORPLAN_ODB) $(CHECKS_OPENROAD) tests/shares/shares.tcl >> $(SHARES_DIR)/fault.log
	! $(SHARES_ENV) SHARES_ODB=$(CHECKS_ODB) SHARES_NETLIST=$(SHARES_DIR)/missing.v \
	  SHARES_FLOORPLAN_ODB=$(CHECKS_FLOORPLAN_ODB) $(CHECKS_OPENROAD) tests/shares/shares.tcl >> $(SHARES_DIR)/fault.log
	@grep '^FAIL' $(SHARES_DIR)/fault.log
	@test $$(grep -c -e '^FAIL  SLVT share' -e '^FAIL  gated flops' -e '^FAIL  starting utilization' \
	  -e '^FAIL  database' -e '^FAIL  netlist' $(SHARES_DIR)/fault.log) -eq 5 \
	  && echo "shares fault runs: every check failed as it must"

# layout picture with the standard cells coloured by unit, the grid and the
# routing left out
UNITS_ODB ?= build/flow/eco.odb
UNITS_DIR ?= build/units

units-picture:
	@mkdir -p $(UNITS_DIR)
	UNITS_ODB=$(UNITS_ODB) UNITS_TABLE=$(UNITS_DIR)/cells.tsv $(CHECKS_OPENROAD) flow/picture_units.tcl \
	  > $(UNITS_DIR)/units.log 2>&1 || { tail -20 $(UNITS_DIR)/units.log; exit 1; }
	klayout -zz -rd table=$(UNITS_DIR)/cells.tsv -rd picture=$(UNITS_DIR)/units.png -rd width=800 \
	  -r flow/picture_units.py
