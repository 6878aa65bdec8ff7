# Tucuman-SPR slice: build, checks and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := check
PYTHON ?= python3

include flow/flow.mk

.PHONY: check cases cases-check bench mutants coverage lint lint-bad early-ci

# Test cases from the reference model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# The committed cases must be what the model writes today.
cases-check:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --out build/cases
	for run in $$(ls build/cases); do diff -r -q tests/cases/$$run build/cases/$$run || exit 1; done

# Testbench and mutants under sign-off
bench:
	signoff run signoff/spr_slice.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/bench

mutants:
	signoff run signoff/spr_slice.toml --only mutants --out build/signoff/mutants

coverage:
	signoff run signoff/spr_slice.toml --only coverage --out build/signoff/coverage

# The RTL against black boxes of the kit cells and memories it instantiates,
# since Verilator cannot read the kit's cell models. Outputs that the RTL
# leaves open on purpose (the divided-clock enables' look-ahead) are allowed,
# and so are resets used both ways: the synchronized resets clear most
# registers asynchronously and the registers that feed memory inputs on a
# clock edge (plan, section "Resets").
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET \
	    tests/cases/lint/kit_cells.sv $(wildcard rtl/*.sv) --top-module spr_slice

# The bad case truncates a 9-bit sum into an 8-bit register and must fail.
lint-bad:
	@if verilator --lint-only -Wall tests/cases/lint/bad_width.sv --top-module bad_width > build/lint_bad.txt 2>&1; then \
	    cat build/lint_bad.txt; echo "lint-bad: the truncation passed"; exit 1; fi
	@grep -q '%Warning-WIDTH' build/lint_bad.txt
	@echo "lint-bad: rejected as expected"

# What CI runs on every landing
# The testbench runs beside the flow, each with its own threads.
.PHONY: check-flow
check: lint lint-bad cases-check check-memory-resets check-memory-resets-bad check-reset-inputs check-reset-inputs-bad divider-equiv divider-equiv-bad \
       power-by-unit-bad
	mkdir -p build
	$(MAKE) --no-print-directory bench > build/bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory check-flow; flow=$$?; \
	wait $$bench; status=$$?; cat build/bench.log; \
	[ $$flow -eq 0 ] && [ $$status -eq 0 ]

check-flow:
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory early-ci
	$(MAKE) --no-print-directory check-floorplan-bad

early-ci:
	signoff run signoff/spr_slice.toml --early $(FLOW_CI_ODB) -j 4 --out build/signoff/early

# No asynchronous reset within two register steps of a macro input
.PHONY: check-memory-resets check-memory-resets-bad
check-memory-resets:
	scripts/check_resets.sh --out build/checks/memory_resets

# A run bit with an asynchronous reset ahead of a request register must fail
check-memory-resets-bad:
	@mkdir -p build/checks
	@if scripts/check_resets.sh --design tests/cases/memory_resets/bad.json \
	    --out build/checks/memory_resets_bad > build/checks/memory_resets_bad.txt 2>&1; then \
	    cat build/checks/memory_resets_bad.txt; echo "check-memory-resets-bad: the asynchronous run bit passed"; exit 1; fi
	@grep '^ASYNC run ' build/checks/memory_resets_bad.txt
	@echo "check-memory-resets-bad: rejected as expected"

# The reset inputs reach only synchronizers in func mode, which backs the
# constraints' hold exception from rst_n and ring_rst_n
.PHONY: check-reset-inputs check-reset-inputs-bad
check-reset-inputs:
	scripts/check_resets.sh --check reset_inputs --out build/checks/reset_inputs

# A count cleared by rst_n itself must fail
check-reset-inputs-bad:
	@mkdir -p build/checks
	@if scripts/check_resets.sh --check reset_inputs --design tests/cases/reset_inputs/bad.json \
	    --out build/checks/reset_inputs_bad > build/checks/reset_inputs_bad.txt 2>&1; then \
	    cat build/checks/reset_inputs_bad.txt; echo "check-reset-inputs-bad: the directly cleared count passed"; exit 1; fi
	@grep '^DIRECT .*count' build/checks/reset_inputs_bad.txt
	@echo "check-reset-inputs-bad: rejected as expected"

# The offset divider against the counter divider it replaced, from one edge
# after the first div_sync, with a cover that shows the check is reached
.PHONY: divider-equiv divider-equiv-bad
divider-equiv:
	@mkdir -p build/checks
	sby -f --prefix build/checks/divider_equiv scripts/divider_equiv.sby reduced reach

# A divider whose clk_half flag ignores div_sync must fail
divider-equiv-bad:
	@mkdir -p build/checks
	@if sby -f --prefix build/checks/divider_equiv scripts/divider_equiv.sby bad \
	    > build/checks/divider_equiv_bad.txt 2>&1; then \
	    cat build/checks/divider_equiv_bad.txt; echo "divider-equiv-bad: the broken divider passed"; exit 1; fi
	@grep -m1 'failed assertion' build/checks/divider_equiv_bad.txt
	@echo "divider-equiv-bad: rejected as expected"

# Sign-off power by unit, with the clock tree charged to the registers it clocks
.PHONY: power-by-unit power-by-unit-bad
POWER_FOLDER ?= build/signoff/full

power-by-unit:
	$(PYTHON) scripts/power_by_unit.py --instances $(POWER_FOLDER)/power/instances.tsv \
	    --netlist $(ECO_RESULTS)/6_final.v --activity $(POWER_FOLDER)/activity/activity.tcl

# Times of the power window in the sign-off configuration
.PHONY: workload-window power-whole
workload-window:
	scripts/workload_window.sh --out build/checks/workload_window

# Sign-off's power over the whole workload, with the window taken out of a
# copy of the configuration
power-whole:
	@mkdir -p build/checks
	grep -v -E '^(from_ns|to_ns) = ' signoff/spr_slice.toml > build/checks/spr_slice_whole.toml
	signoff run build/checks/spr_slice_whole.toml --only power -j 4 -D layout=$(ECO_VARIANT) --out build/signoff/power_whole

# A power table with an unreadable figure must fail
power-by-unit-bad:
	@mkdir -p build/checks
	@if $(PYTHON) scripts/power_by_unit.py --instances tests/cases/power_by_unit/instances.tsv \
	    --netlist tests/cases/power_by_unit/netlist.v > build/checks/power_by_unit_bad.txt 2>&1; then \
	    cat build/checks/power_by_unit_bad.txt; echo "power-by-unit-bad: the unreadable figure passed"; exit 1; fi
	@grep 'unreadable power value' build/checks/power_by_unit_bad.txt
	@echo "power-by-unit-bad: rejected as expected"

# Own checks of the finished layout, which is the ECO variant's
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/spr_slice/$(FLOW_VARIANT)
SCAN_NETLIST ?= $(ECO_RESULTS)/6_final.v
SCAN_CHAINS := $(FLOW_REPORTS)/scan_chains.rpt

.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad clock-report clock-report-bad \
        domain-slack handoff pin-list signoff placed-netlist

# Shift through every chain
scan-shift:
	scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out build/scan/shift

# A netlist with one scan input tied low must fail
scan-shift-bad:
	@mkdir -p build/scan
	@if scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --tie tests/cases/scan_shift/broken_chain.tie --out build/scan/shift_bad > build/scan/shift_bad.txt 2>&1; then \
	    cat build/scan/shift_bad.txt; echo "scan-shift-bad: the broken chain passed"; exit 1; fi
	@grep 'marker never reached' build/scan/shift_bad.txt
	@echo "scan-shift-bad: rejected as expected"

# No control output unknown after reset, in four-state simulation
reset-xcheck:
	scripts/reset_xcheck.sh --netlist $(SCAN_NETLIST) --out build/scan/xcheck

# A netlist with the out_valid reset pin open must fail
reset-xcheck-bad:
	@mkdir -p build/scan
	@if scripts/reset_xcheck.sh --netlist $(SCAN_NETLIST) --tie tests/cases/xcheck/cut_reset.tie \
	    --out build/scan/xcheck_bad > build/scan/xcheck_bad.txt 2>&1; then \
	    cat build/scan/xcheck_bad.txt; echo "reset-xcheck-bad: the cut reset passed"; exit 1; fi
	@grep -m1 '^UNKNOWN out_valid' build/scan/xcheck_bad.txt
	@echo "reset-xcheck-bad: rejected as expected"

# Insertion delay, skew and clock slew at the slow and fast corners in both modes
clock-report:
	scripts/clock_report.sh $(ECO_RESULTS)/6_final.odb build/clocks/report

# Worst setup and hold slack of every clock domain pair, and the core utilization
domain-slack:
	scripts/domain_slack.sh $(ECO_RESULTS)/6_final.odb build/clocks/slack

# GDS, LEF, Liberty for each corner, netlist, SPEF and constraints
HANDOFF_RESULTS ?= $(ECO_RESULTS)
handoff:
	scripts/handoff.sh $(HANDOFF_RESULTS) build/handoff

# Pins, resolved constraints and clock latencies of the hand-off
.PHONY: handoff-check handoff-check-bad
HANDOFF_CLOCK_REPORT ?= build/clocks/report/clock_report.txt
HANDOFF_CHECK := $(PYTHON) scripts/check_handoff.py --clock-report $(HANDOFF_CLOCK_REPORT)

handoff-check:
	$(HANDOFF_CHECK) --handoff build/handoff --pins doc/pins.csv

# A pin list with clk_core on the wrong edge, a model with ideal clocks and an
# SDC that loses a port budget must each fail
handoff-check-bad:
	@rm -rf build/handoff_bad
	@mkdir -p build/handoff_bad
	@sed -f tests/cases/handoff/moved_pin.sed doc/pins.csv > build/handoff_bad/pins.csv
	@if $(HANDOFF_CHECK) --handoff build/handoff --pins build/handoff_bad/pins.csv > build/handoff_bad/moved_pin.txt 2>&1; then \
	    cat build/handoff_bad/moved_pin.txt; echo "handoff-check-bad: the moved pin passed"; exit 1; fi
	@grep '^FAIL pin clk_core edge north in the LEF, south in the pin list' build/handoff_bad/moved_pin.txt
	@cp -rs $(abspath build/handoff) build/handoff_bad/ideal_clock
	@rm build/handoff_bad/ideal_clock/spr_slice_func_slow_1p08V_125C.lib
	@sed -f tests/cases/handoff/ideal_clock.sed build/handoff/spr_slice_func_slow_1p08V_125C.lib \
	    > build/handoff_bad/ideal_clock/spr_slice_func_slow_1p08V_125C.lib
	@if $(HANDOFF_CHECK) --handoff build/handoff_bad/ideal_clock --pins doc/pins.csv > build/handoff_bad/ideal_clock.txt 2>&1; then \
	    cat build/handoff_bad/ideal_clock.txt; echo "handoff-check-bad: the ideal clocks passed"; exit 1; fi
	@grep '^FAIL func slow_1p08V_125C: clk_core latest' build/handoff_bad/ideal_clock.txt
	@cp -rs $(abspath build/handoff) build/handoff_bad/loose_port
	@rm build/handoff_bad/loose_port/logs/port_slacks_func_slow_1p08V_125C.handoff.txt
	@sed -f tests/cases/handoff/loose_port.sed build/handoff/logs/port_slacks_func_slow_1p08V_125C.handoff.txt \
	    > build/handoff_bad/loose_port/logs/port_slacks_func_slow_1p08V_125C.handoff.txt
	@if $(HANDOFF_CHECK) --handoff build/handoff_bad/loose_port --pins doc/pins.csv > build/handoff_bad/loose_port.txt 2>&1; then \
	    cat build/handoff_bad/loose_port.txt; echo "handoff-check-bad: the lost budget passed"; exit 1; fi
	@grep '^FAIL func slow_1p08V_125C: div_sync setup slack 99.0000 ns' build/handoff_bad/loose_port.txt
	@echo "handoff-check-bad: rejected as expected"

# Pin order from the placed database
pin-list:
	PIN_LIST_ODB=$(FLOW_RESULTS)/3_place.odb PIN_LIST_OUT=doc/pins.csv \
	    openroad -no_splash -exit scripts/write_pin_list.tcl

# Every level from a clean checkout to GDS, the sign-off command and the
# project's own scripts. Every step runs, and the target fails if one failed.
signoff:
	$(MAKE) gds
	status=0; \
	$(MAKE) eco || status=1; \
	signoff run signoff/spr_slice.toml -j 8 -D layout=$(ECO_VARIANT) --out build/signoff/full || status=1; \
	for target in check-floorplan clock-report domain-slack scan-shift reset-xcheck handoff handoff-check power-whole; do \
	    $(MAKE) $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status
