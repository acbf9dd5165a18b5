CHECKS = build/checks
CHECK_STAGE ?= final
CHECK_THREADS ?= 2
CHECK_LANE_DATABASE = build/ddc_lane/$(CHECK_STAGE).odb
CHECK_TOP_DATABASE = build/fulda_ddc/$(CHECK_STAGE).odb
CHECK_OPENROAD = openroad -no_init -exit -threads $(CHECK_THREADS)

# The routed levels are timed flat on sign-off's own netlists and parasitics. Earlier stages are timed on netlists
# written from their databases, with no parasitics, and before the tree with ideal clocks.
ifeq ($(CHECK_STAGE),final)
FLAT_LANE_NETLIST ?= build/signoff/ddc_lane/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/fulda_ddc/layout/final.v
FLAT_PARASITICS ?= required
else
FLAT_LANE_NETLIST ?= $(CHECKS)/netlist/$(CHECK_STAGE)/ddc_lane.v
FLAT_TOP_NETLIST ?= $(CHECKS)/netlist/$(CHECK_STAGE)/fulda_ddc.v
FLAT_PARASITICS ?= none
endif
FLAT_CLOCKS ?= $(if $(filter 1_% 2_% 3_%,$(CHECK_STAGE)),ideal,propagated)
FLAT_LANE_SPEF_slow ?= build/signoff/ddc_lane/parasitics/SS.spef
FLAT_LANE_SPEF_fast ?= build/signoff/ddc_lane/parasitics/FF.spef
FLAT_TOP_SPEF_slow ?= build/signoff/fulda_ddc/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= build/signoff/fulda_ddc/parasitics/FF.spef

FLAT_LANES = u_lane0 u_lane1 u_lane2 u_lane3

# The flat SPEF of a corner joins the lane's extraction, for every copy, to the top's. It is written again when
# an input is newer or missing, and only a complete stitch leaves the file.
flat_stitch = spef=$(CHECKS)/flat/flat.$(1).spef; stale=0; \
	for input in $(FLAT_LANE_SPEF_$(1)) $(FLAT_TOP_SPEF_$(1)) $(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST) scripts/flat_spef.py; do \
		[ -e $$input ] && [ -s $$spef ] && [ $$spef -nt $$input ] || stale=1; \
	done; \
	if [ $$stale -eq 1 ]; then \
		rm -f $$spef; \
		python3 scripts/flat_spef.py --lane $(FLAT_LANE_SPEF_$(1)) --top $(FLAT_TOP_SPEF_$(1)) \
			--lane-netlist $(FLAT_LANE_NETLIST) --top-netlist $(FLAT_TOP_NETLIST) --instances $(FLAT_LANES) \
			--output $$spef > $$spef.log 2>&1; \
	fi; \
	grep -E '^(PASS|FAIL)' $$spef.log || echo "FAIL flat_spef $(1): no result in $$spef.log"

.PHONY: checks checks-scan checks-reset checks-flat-timing checks-trunk checks-utilisation checks-slvt checks-bad-inputs

# Every check runs and writes its report, and the target fails at the end if any of them failed.
checks:
	@failed=0; \
	for check in checks-scan checks-reset checks-flat-timing checks-trunk checks-utilisation checks-slvt; do \
		$(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "checks at $(CHECK_STAGE): $$failed failed" | tee $(CHECKS)/summary; \
	test $$failed -eq 0

# The databases belong to the flow, so they are read as they stand and never named as prerequisites.
$(CHECKS)/netlist/$(CHECK_STAGE)/%.v: flow-force
	mkdir -p $(@D)
	DATABASE=build/$*/$(CHECK_STAGE).odb NETLIST=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1 \
		|| { cat $@.log; exit 1; }

# scan shift through every chain of both levels
checks-scan:
	scripts/scan_shift.sh $(CHECK_LANE_DATABASE) $(CHECK_TOP_DATABASE)

# four-state reset simulation of the RTL
checks-reset:
	scripts/reset_x.sh

# flat setup and hold, one sta session for each mode and corner
checks-flat-timing: $(if $(filter final,$(CHECK_STAGE)),,$(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST))
	@mkdir -p $(CHECKS)/flat
	@report=$(CHECKS)/flat_timing.rpt; failed=0; : > $$report; \
	if [ "$(FLAT_PARASITICS)" = required ]; then \
		{ $(call flat_stitch,slow); } >> $$report; \
		{ $(call flat_stitch,fast); } >> $$report; \
		[ -s $(CHECKS)/flat/flat.slow.spef ] && [ -s $(CHECKS)/flat/flat.fast.spef ] || failed=1; \
	fi; \
	for mode in func shift; do \
		for corner in slow fast; do \
			log=$(CHECKS)/flat/$$mode.$$corner.log; \
			FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PARASITICS=$(FLAT_PARASITICS) \
			FLAT_WORK=$(CHECKS)/flat FLOW_PLATFORM=build/fulda_ddc/platform.tcl \
			LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
			FLAT_SPEF=$(CHECKS)/flat/flat.$$corner.spef \
				timeout 1800 sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1; \
			status=$$?; \
			grep -E '^(flat|PASS|FAIL|ERROR)' $$log >> $$report; \
			if [ $$status -ne 0 ] || [ $$(grep -c '^PASS' $$log) -ne 2 ]; then \
				echo "FAIL flat $$mode $$corner (exit status $$status, see $$log)" >> $$report; \
				failed=1; \
			fi; \
		done; \
	done; \
	[ $$failed -eq 0 ] && echo "flat_timing: PASS" >> $$report || echo "flat_timing: FAIL" >> $$report; \
	cat $$report; \
	test $$failed -eq 0

# clock insertion, skew and regional gates, flat at the slow corner
checks-trunk: $(if $(filter final,$(CHECK_STAGE)),,$(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST))
	@mkdir -p $(CHECKS)/flat
	@log=$(CHECKS)/flat/trunk.log; report=$(CHECKS)/trunk.rpt; stitch=; \
	if [ "$(FLAT_PARASITICS)" = required ]; then \
		stitch=$$($(call flat_stitch,slow)); \
	fi; \
	FLAT_CORNER=slow FLAT_MODE=func FLAT_CLOCKS=propagated FLAT_PARASITICS=$(FLAT_PARASITICS) \
	FLAT_WORK=$(CHECKS)/flat FLOW_PLATFORM=build/fulda_ddc/platform.tcl \
	LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_SPEF=$(CHECKS)/flat/flat.slow.spef \
		timeout 1800 sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/trunk_report.tcl > $$log 2>&1; \
	status=$$?; \
	{ echo "stage $(CHECK_STAGE)"; [ -n "$$stitch" ] && echo "$$stitch"; \
		grep -vE '^Warning|^ *$$' $$log | grep -vE 'timing group from output port|not found in cell'; } > $$report; \
	if [ $$status -eq 0 ] && grep -q '^PASS regional gate' $$log; then \
		echo "trunk: PASS" >> $$report; \
	else \
		echo "trunk: FAIL (exit status $$status, see $$log)" >> $$report; \
	fi; \
	cat $$report; \
	grep -q '^trunk: PASS' $$report

# utilisation, plain channels and SLVT share of each level
checks-utilisation checks-slvt: checks-%:
	@mkdir -p $(CHECKS)
	@report=$(CHECKS)/$*.rpt; failed=0; : > $$report; \
	for level in ddc_lane fulda_ddc; do \
		echo "$$level, build/$$level/$(CHECK_STAGE).odb" >> $$report; \
		LEVEL=$$level DATABASE=build/$$level/$(CHECK_STAGE).odb $(CHECK_OPENROAD) scripts/check_$*.tcl \
			> $(CHECKS)/$*.$$level.log 2>&1 || failed=1; \
		grep -vE '^\[INFO|^OpenROAD|^Features|^This program|^Components|license' $(CHECKS)/$*.$$level.log >> $$report; \
	done; \
	[ $$failed -eq 0 ] && echo "$*: PASS" >> $$report || echo "$*: FAIL" >> $$report; \
	cat $$report; \
	test $$failed -eq 0

# Each own check on an input that is wrong on purpose, which it must fail
# (scripts/bad_inputs.sh). It reads the routed levels and sign-off's outputs.
checks-bad-inputs:
	scripts/bad_inputs.sh
