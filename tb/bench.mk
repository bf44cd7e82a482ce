# top-level testbench, built with Verilator and run from the project root

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/taberg_ce_tb
BENCH_PERIOD_NS ?= 1.176
BENCH_JOBS ?= 2

BENCH_RTL := $(shell cat rtl/files.f)
BENCH_MODELS := $(wildcard tb/models/*.sv tb/models/*.v)
BENCH_FILES := tb/taberg_ce_tb.sv
# assertions on internal signals, bound into the design; only this build carries
# them, because the sign-off bench keeps to the ports so that it runs on netlists
BENCH_PROBES := tb/taberg_ce_probes.sv
BENCH_CASES := $(wildcard tests/cases/*.hex)

# run name and plusargs, the same list as the bench entry of design.json
BENCH_RUNS := workload load68 idle resets backpressure config errors slots rank directed mixed1 mixed3
bench_args_workload := +test=workload +seed=1
bench_args_load68 := +test=load68 +seed=2
bench_args_idle := +test=idle +seed=3
bench_args_resets := +test=resets +seed=4
bench_args_backpressure := +test=backpressure +seed=5
bench_args_config := +test=config +seed=6
bench_args_errors := +test=errors +seed=7
bench_args_slots := +test=slots +seed=8
bench_args_rank := +test=rank +seed=9
bench_args_directed := +test=directed +seed=11
bench_args_mixed1 := +test=mixed1 +seed=10
bench_args_mixed3 := +test=mixed3 +seed=12

# directed runs of make bench alone, outside the sign-off command's list
BENCH_EXTRA_RUNS := slotdrop slotcredit clearkernel
bench_args_slotdrop := +test=slotdrop +seed=13
bench_args_slotcredit := +test=slotcredit +seed=14
bench_args_clearkernel := +test=clearkernel +seed=15

.PHONY: bench bench-build bench-cases $(addprefix bench-,$(BENCH_RUNS) $(BENCH_EXTRA_RUNS))

# the same optimization and start state as the sign-off build
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_PROBES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --top-module taberg_ce_tb -o taberg_ce_tb \
	  -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_PROBES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BIN)

bench-cases:
	$(PYTHON) tests/gen_cases.py

# a run passes when its last line before the simulator's report is BENCH PASS
define bench_run
bench-$(1): $(BENCH_BIN)
	@$(BENCH_BIN) +verilator+seed+1 $(bench_args_$(1)) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$(1).log 2>&1; \
	  verdict=$$$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/$(1).log | tail -1); \
	  seconds=$$$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_DIR)/$(1).log); \
	  if [ "$$$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(BENCH_DIR)/$(1).log; then \
	    echo "bench $(1): pass, $$$${seconds} s"; \
	  else \
	    echo "bench $(1): FAIL, see $(BENCH_DIR)/$(1).log"; grep -m 12 -e 'error' -e 'BENCH FAIL' $(BENCH_DIR)/$(1).log; exit 1; \
	  fi
endef
$(foreach run,$(BENCH_RUNS) $(BENCH_EXTRA_RUNS),$(eval $(call bench_run,$(run))))

bench: $(BENCH_BIN)
	@passed=0; failed=0; for run in $(BENCH_RUNS) $(BENCH_EXTRA_RUNS); do \
	    if $(MAKE) --no-print-directory bench-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; done; \
	  total=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_RUNS) $(BENCH_EXTRA_RUNS))) | awk '{s += $$1} END {print s}'); \
	  echo "bench: $$total s of simulation in all runs"; \
	  echo "bench: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# slotdrop on release 1.0's RTL, built without the probes as the sign-off
# bench is, must fail on its estimates
BENCH_OLD_COMMIT := fae4860
BENCH_OLD_DIR := build/bench_$(BENCH_OLD_COMMIT)

.PHONY: bench-slotdrop-1.0

bench-slotdrop-1.0:
	rm -rf $(BENCH_OLD_DIR)
	mkdir -p $(BENCH_OLD_DIR)/src
	set -o pipefail; git archive $(BENCH_OLD_COMMIT) rtl | tar -x -C $(BENCH_OLD_DIR)/src
	@if $(MAKE) --no-print-directory BENCH_DIR=$(BENCH_OLD_DIR) BENCH_PROBES= \
	    BENCH_RTL="$$(sed 's|^|$(BENCH_OLD_DIR)/src/|' $(BENCH_OLD_DIR)/src/rtl/files.f | tr '\n' ' ')" bench-slotdrop; then \
	  echo "bench slotdrop on $(BENCH_OLD_COMMIT): passed, but it must fail"; exit 1; \
	fi
	@grep -q '^BENCH FAIL slotdrop' $(BENCH_OLD_DIR)/slotdrop.log && echo "bench slotdrop on $(BENCH_OLD_COMMIT): failed as it must"

# slotcredit and clearkernel on release 1.2's RTL, also built without the
# probes, must both fail
BENCH_1V2_COMMIT := b0f7ea5
BENCH_1V2_DIR := build/bench_$(BENCH_1V2_COMMIT)
BENCH_1V2_RUNS := slotcredit clearkernel

.PHONY: bench-credit-1.2

bench-credit-1.2:
	rm -rf $(BENCH_1V2_DIR)
	mkdir -p $(BENCH_1V2_DIR)/src
	set -o pipefail; git archive $(BENCH_1V2_COMMIT) rtl | tar -x -C $(BENCH_1V2_DIR)/src
	@for run in $(BENCH_1V2_RUNS); do \
	  if $(MAKE) --no-print-directory BENCH_DIR=$(BENCH_1V2_DIR) BENCH_PROBES= \
	      BENCH_RTL="$$(sed 's|^|$(BENCH_1V2_DIR)/src/|' $(BENCH_1V2_DIR)/src/rtl/files.f | tr '\n' ' ')" bench-$$run; then \
	    echo "bench $$run on $(BENCH_1V2_COMMIT): passed, but it must fail"; exit 1; \
	  fi; \
	  grep -q "^BENCH FAIL $$run" $(BENCH_1V2_DIR)/$$run.log || { echo "bench $$run on $(BENCH_1V2_COMMIT): no verdict, see $(BENCH_1V2_DIR)/$$run.log"; exit 1; }; \
	  echo "bench $$run on $(BENCH_1V2_COMMIT): failed as it must"; \
	done
