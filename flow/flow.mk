# Physical flow targets of spr_slice, included by the top Makefile

FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_MK_DIR)/..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/spr_slice/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/spr_slice/$(FLOW_VARIANT)
ORFS := $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)
FLOOR_CHECK := python3 $(FLOW_ROOT)/scripts/check_floorplan.py

.PHONY: synth floorplan place cts grt route final gds stage-report final-image place-report place-image flow-ci early check-floorplan check-floorplan-bad

# Memory views with a usable A_DOUT max_capacitance
FLOW_KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLOW_MEMORY_LIBS := $(foreach m,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,\
    $(foreach c,slow_1p08V_125C fast_1p32V_m55C,$(FLOW_WORK)/lib/$(m)_$(c).lib))

$(FLOW_WORK)/lib/%.lib: $(FLOW_KIT_LIB)/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

synth: $(FLOW_MEMORY_LIBS)
	$(ORFS) synth

floorplan: $(FLOW_MEMORY_LIBS)
	$(ORFS) floorplan

place: $(FLOW_MEMORY_LIBS)
	$(ORFS) place

# Hold repair after the tree, one corner and mode a session, ending with
# the slow functional session so that its setup repair comes last
HOLD_SESSIONS := func:fast_1p32V_m40C shift:fast_1p32V_m40C shift:slow_1p08V_125C func:slow_1p08V_125C
HOLD_RUN = $(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/hold.tcl SPR_MEMORY_LIBS=$(FLOW_WORK)/lib

cts: $(FLOW_MEMORY_LIBS)
	$(ORFS) $(FLOW_RESULTS)/4_1_cts.odb
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) cts

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_MK_DIR)/scripts/hold.tcl
	set -e; input=$<; \
	for session in $(HOLD_SESSIONS); do \
	    stem=4_2_hold_$${session%%:*}_$$(echo $${session#*:} | cut -d_ -f1); \
	    $(HOLD_RUN) RUN_LOG_NAME_STEM=$$stem HOLD_MODE=$${session%%:*} HOLD_CORNER=$${session#*:} \
	        HOLD_IN=$$input HOLD_OUT=$(FLOW_RESULTS)/$$stem.odb; \
	    input=$(FLOW_RESULTS)/$$stem.odb; \
	done; \
	cp $$input $@
	grep -h '^hold: ' $(FLOW_LOGS)/4_2_hold_*.log

grt: cts
	$(ORFS) grt

# The stages up to global route run on the configuration's NUM_CORES (4).
# Detailed routing and the stages after it run on ROUTE_CORES, pinned so that
# a rebuild routes the same way.
ROUTE_CORES ?= 8

route: grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

final: route
	$(ORFS) NUM_CORES=$(ROUTE_CORES) final

gds: final
	$(ORFS) NUM_CORES=$(ROUTE_CORES) gds

# Timing ECO in rounds
# The last round's result becomes the ECO variant's 6_final whether it meets
# or not, and the target then fails.
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/spr_slice/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/spr_slice/$(ECO_VARIANT)
# Repair rounds, each measured by the next; run c25's third round turned
# +0.056 ns of setup into -0.107 ns with nothing left to repair it
ECO_ROUNDS ?= 4
ECO_SETUP_MARGIN ?= 0.05
ECO_WIRE_BUFFER ?= sg13g2_buf_4
ECO_CHAIN_SPAN ?= 20
ECO_ISOLATE_SLACK ?= 0.3
ECO_ISOLATE_SLEW ?= 0.5
ECO_SKEW_TARGET ?= 0.56
# The SDC's clock-path slew limit, and the slew above which a tree driver is
# sized up in a repair round
ECO_CLOCK_SLEW ?= 0.150
ECO_CLOCK_SLEW_TARGET ?= 0.145
# The estimated slew within which a clock delay buffer of the shift round
# must drive its loads: the target less the estimate's 14% shortfall
# against extraction seen on run c25
ECO_CLOCK_DELAY_SLEW ?= 0.125
# Where the detailed router stops on a net that it left open (DRT-0206,
# "pin not visited"), the routing step may run again on the same input, at
# most this many times. Each step routes the whole block afresh at a fixed
# thread count, so a repeat would repeat its result: none by default.
ECO_ROUTE_RETRIES ?= 0
ECO_MEMORY_LIBS := $(FLOW_MEMORY_LIBS) $(patsubst %slow_1p08V_125C.lib,%typ_1p20V_25C.lib,$(filter %slow_1p08V_125C.lib,$(FLOW_MEMORY_LIBS)))
ECO_MEASURES := func:slow_1p08V_125C func:typ_1p20V_25C func:fast_1p32V_m40C \
                shift:slow_1p08V_125C shift:typ_1p20V_25C shift:fast_1p32V_m40C
ECO_REPAIRS := func:slow_1p08V_125C func:fast_1p32V_m40C shift:slow_1p08V_125C shift:fast_1p32V_m40C
# A round's input meets when every measured session reads no negative slack
# and no pin over a limit. A missing or unreadable figure fails the judgement.
ECO_JUDGE = python3 $(FLOW_MK_DIR)/scripts/eco_judge.py --sessions "$(ECO_MEASURES)"
ECO_ORFS := $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT)
ECO_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/eco.tcl SPR_MEMORY_LIBS=$(FLOW_WORK)/lib \
        ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_WIRE_BUFFER=$(ECO_WIRE_BUFFER) ECO_CHAIN_SPAN=$(ECO_CHAIN_SPAN) \
        ECO_ISOLATE_SLACK=$(ECO_ISOLATE_SLACK) ECO_ISOLATE_SLEW=$(ECO_ISOLATE_SLEW) \
        ECO_SKEW_TARGET=$(ECO_SKEW_TARGET) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_SLEW_TARGET=$(ECO_CLOCK_SLEW_TARGET) \
        ECO_CLOCK_DELAY_SLEW=$(ECO_CLOCK_DELAY_SLEW)

.PHONY: eco
eco: $(ECO_MEMORY_LIBS)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	set -e; input=$(FLOW_RESULTS)/6_final.odb; \
	for round in $$(seq 1 $$(( $(ECO_ROUNDS) + 1 ))); do \
	    folder=$(ECO_RESULTS)/round$$round; \
	    cd $(FLOW_ROOT) && scripts/parasitics.sh $$input $$folder/parasitics; \
	    pids=""; \
	    for run in $(ECO_MEASURES); do \
	        $(ECO_RUN) NUM_CORES=1 RUN_LOG_NAME_STEM=eco_round$${round}_measure_$${run/:/_} ECO_STEP=measure \
	            ECO_MODE=$${run%%:*} ECO_CORNER=$${run#*:} ECO_IN=$$input ECO_SPEF_DIR=$$folder/parasitics \
	            ECO_NETS=$$folder/eco_nets.txt > /dev/null & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid; done; \
	    grep -h '^eco: measured' $(ECO_LOGS)/eco_round$${round}_measure_*.log | tee $$folder/figures.txt; \
	    verdict=0; $(ECO_JUDGE) $$folder/figures.txt || verdict=$$?; \
	    if [ $$verdict -eq 0 ]; then echo "eco: round $$round input meets"; touch $$folder/met; break; fi; \
	    if [ $$verdict -ne 1 ]; then exit 1; fi; \
	    echo "eco: round $$round input misses"; \
	    if [ $$round -gt $(ECO_ROUNDS) ]; then break; fi; \
	    for run in $(ECO_REPAIRS); do \
	        output=$$folder/repair_$${run%%:*}_$${run#*:}.odb; \
	        $(ECO_RUN) NUM_CORES=$(ROUTE_CORES) RUN_LOG_NAME_STEM=eco_round$${round}_repair_$${run/:/_} ECO_STEP=repair \
	            ECO_MODE=$${run%%:*} ECO_CORNER=$${run#*:} ECO_IN=$$input ECO_OUT=$$output \
	            ECO_SPEF_DIR=$$folder/parasitics ECO_NETS=$$folder/eco_nets.txt; \
	        input=$$output; \
	    done; \
	    routed=0; \
	    for attempt in $$(seq 0 $(ECO_ROUTE_RETRIES)); do \
	        stem=eco_round$${round}_route; \
	        if [ $$attempt -gt 0 ]; then stem=$${stem}_retry$$attempt; fi; \
	        if $(ECO_RUN) NUM_CORES=$(ROUTE_CORES) RUN_LOG_NAME_STEM=$$stem ECO_STEP=route \
	            ECO_IN=$$input ECO_OUT=$$folder/routed.odb ECO_NETS=$$folder/eco_nets.txt; then \
	            routed=1; break; \
	        fi; \
	        open=$$(sed -n 's/^Error: checkConnectivity break, net \(.*\)$$/\1/p' $(ECO_LOGS)/$$stem.log | sort -u); \
	        if [ -z "$$open" ]; then break; fi; \
	        echo "eco: round $$round routing left $$(echo "$$open" | wc -l) nets open, routed again"; \
	    done; \
	    if [ $$routed -eq 1 ]; then \
	        input=$$folder/routed.odb; \
	    else \
	        echo "eco: round $$round routing failed, the last routed result stands"; \
	        input=$$(ls -d $(ECO_RESULTS)/round*/routed.odb 2>/dev/null | sort -V | tail -1); \
	        input=$${input:-$(FLOW_RESULTS)/6_final.odb}; \
	        break; \
	    fi; \
	done; \
	cp $$input $(ECO_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) do-6_report do-gds
	@if ls $(ECO_RESULTS)/round*/met > /dev/null 2>&1; then echo "eco: met"; \
	else echo "eco: timing still misses after $(ECO_ROUNDS) rounds"; exit 1; fi

# The judgement must pass a met round, reject a miss with 1 and an unreadable
# round with 2
.PHONY: eco-judge-check
eco-judge-check:
	$(ECO_JUDGE) $(FLOW_ROOT)/tests/cases/eco/met.txt
	@for case in hold_miss:1 slew_miss:1 clock_slew_miss:1 lost_session:2 bad_figure:2; do \
	    verdict=0; $(ECO_JUDGE) $(FLOW_ROOT)/tests/cases/eco/$${case%:*}.txt || verdict=$$?; \
	    if [ $$verdict -ne $${case#*:} ]; then echo "eco-judge-check: $${case%:*} gave $$verdict"; exit 1; fi; \
	    echo "eco-judge-check: $${case%:*} rejected ($$verdict)"; \
	done

# Clock tree on a copy of a placed variant, which may come from another
# build, for example make clock-cts CLOCK_FROM=/path/to/results/g1
CLOCK_VARIANT ?= $(FLOW_VARIANT)_clock
CLOCK_FROM ?= $(FLOW_RESULTS)
CLOCK_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/spr_slice/$(CLOCK_VARIANT)
CLOCK_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/spr_slice/$(CLOCK_VARIANT)
CLOCK_ORFS := $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(CLOCK_VARIANT)

.PHONY: clock-cts clock-grt
clock-cts: $(FLOW_MEMORY_LIBS)
	rm -rf $(CLOCK_RESULTS) $(CLOCK_LOGS)
	mkdir -p $(CLOCK_RESULTS) $(CLOCK_LOGS)
	cp -p $(CLOCK_FROM)/[123]_* $(CLOCK_FROM)/clock_period.txt $(CLOCK_RESULTS)/
	$(CLOCK_ORFS) do-4_1_cts do-4_cts
	cd $(FLOW_ROOT) && scripts/clock_report.sh $(CLOCK_RESULTS)/4_1_cts.odb build/clocks/$(CLOCK_VARIANT)

clock-grt: $(FLOW_MEMORY_LIBS)
	$(CLOCK_ORFS) do-5_1_grt
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile stage-report FLOW_VARIANT=$(CLOCK_VARIANT) STAGE=5_1_grt

# Timing, clocks and size of one stage at the slow and fast corners,
# for example make stage-report STAGE=4_cts
STAGE ?= 6_final
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/spr_slice/$(FLOW_VARIANT)

stage-report:
	for corner in slow fast; do \
	    cd $(FLOW_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) REPORT_STAGE=$(STAGE) REPORT_CORNER=$$corner \
	        openroad -no_splash -exit -threads 4 flow/scripts/report_stage.tcl \
	        > $(FLOW_REPORTS)/$(STAGE)_$$corner.txt 2>&1 || exit 1; \
	done
	grep -h -E '^(summary|clock|size) ' $(FLOW_REPORTS)/$(STAGE)_slow.txt $(FLOW_REPORTS)/$(STAGE)_fast.txt

# CI stops after global placement, which scan stitching and the density
# spreading end, and fails on any constraint, placement or supply fault.
FLOW_CI_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_CI_LEGAL_ODB := $(FLOW_WORK)/ci_legal.odb

flow-ci: $(FLOW_MEMORY_LIBS)
	$(ORFS) floorplan
	$(ORFS) $(FLOW_CI_ODB)
	cd $(FLOW_ROOT) && FLOW_CI_ODB=$(FLOW_CI_ODB) FLOW_CI_LEGAL_ODB=$(FLOW_CI_LEGAL_ODB) openroad -no_splash -exit -threads 4 flow/scripts/check_ci.tcl 2>&1 | tee $(FLOW_LOGS)/ci_check.log
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|matched|no objects)' $(FLOW_LOGS)/ci_check.log; then \
	    echo "flow-ci: the constraints name objects that do not exist"; exit 1; fi
	@grep -q '^flow-ci: clean' $(FLOW_LOGS)/ci_check.log
	$(FLOOR_CHECK) --odb $(FLOW_CI_LEGAL_ODB) --config $(FLOW_MK_DIR)/config.mk --stage global

check-floorplan:
	$(FLOOR_CHECK) --odb $(FLOW_RESULTS)/3_place.odb --config $(FLOW_MK_DIR)/config.mk

# The bad case has the green odd-row memory facing south and must be rejected for it.
check-floorplan-bad:
	@if $(FLOOR_CHECK) --def $(FLOW_ROOT)/tests/cases/floorplan/bad_orientation.def \
	    --config $(FLOW_MK_DIR)/config.mk > $(FLOW_WORK)/check_floorplan_bad.txt; then \
	    cat $(FLOW_WORK)/check_floorplan_bad.txt; echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi
	@grep '^FAIL orientation south' $(FLOW_WORK)/check_floorplan_bad.txt
	@echo "check-floorplan-bad: rejected as expected"

EARLY_TOML := $(if $(wildcard $(FLOW_ROOT)/signoff/spr_slice.toml),signoff/spr_slice.toml,build/flow/early.toml)

early:
	cd $(FLOW_ROOT) && signoff run $(EARLY_TOML) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Timing report and the key lines of the placed design
FLOW_SUFFIX := $(if $(filter base,$(FLOW_VARIANT)),,_$(FLOW_VARIANT))
FLOW_SYNTH_STAT := $(FLOW_WORK)/reports/ihp-sg13g2/spr_slice/$(FLOW_VARIANT)/synth_stat.txt

place-report:
	cd $(FLOW_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) openroad -no_splash -exit -threads 4 flow/scripts/report_place.tcl \
	    > $(FLOW_WORK)/place_report$(FLOW_SUFFIX).txt 2>&1
	-$(FLOOR_CHECK) --odb $(FLOW_RESULTS)/3_place.odb --config $(FLOW_MK_DIR)/config.mk > $(FLOW_WORK)/check_floorplan$(FLOW_SUFFIX).txt
	{ cat $(dir $(FLOW_SYNTH_STAT))synth_rtl_state.txt; \
	  awk '/ cells$$/ && !total {total = $$1} /sg13g2_buf_/ {buffers += $$1} /sg13g2_tie/ {ties += $$1} /RM_IHPSG13/ {macros += $$1} \
	      END {printf "synthesis: %d cells, %d logic cells, %d buffers, %d ties, %d memories\n", total, total - buffers - ties - macros, buffers, ties, macros}' \
	      $(FLOW_SYNTH_STAT); \
	  grep -h '^summary' $(FLOW_WORK)/place_report$(FLOW_SUFFIX).txt; \
	  grep -h -E '^(PASS|FAIL|KNOWN) (utilization|density|keep-outs|scan flops)|passed' $(FLOW_WORK)/check_floorplan$(FLOW_SUFFIX).txt; \
	  grep -h -E '^Design area' $(FLOW_WORK)/place_report$(FLOW_SUFFIX).txt; } > $(FLOW_WORK)/place_summary$(FLOW_SUFFIX).txt
	cat $(FLOW_WORK)/place_summary$(FLOW_SUFFIX).txt

# Picture of the placed design
FLOW_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
    RM_IHPSG13_1P_1024x64_c2_bm_bist.lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef)

place-image:
	echo "read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_RESULTS)/3_place.def" > $(FLOW_WORK)/write_def.tcl
	openroad -no_init -no_splash -exit $(FLOW_WORK)/write_def.tcl > /dev/null
	klayout -zz -r $(FLOW_MK_DIR)/scripts/save_image.py -rd def=$(FLOW_RESULTS)/3_place.def \
	    -rd out=$(FLOW_WORK)/spr_slice$(FLOW_SUFFIX)_placed.png -rd lefs="$(FLOW_LEFS)"

# Picture of the routed layout
final-image:
	klayout -zz -r $(FLOW_MK_DIR)/scripts/save_image.py -rd def=$(FLOW_RESULTS)/6_final.def \
	    -rd out=$(FLOW_WORK)/spr_slice$(FLOW_SUFFIX)_final.png -rd lefs="$(FLOW_LEFS)"
