# Own checks of the targets that the sign-off command does not measure, and
# the whole sign-off run

CHECKS_BUILD  := build/checks
CHECK_THREADS := 2
PORT_SIGNOFF  := build/signoff/tcm_port
TOP_SIGNOFF   := build/signoff/tcm_top
CHECK_STA      = sta -no_splash -no_init -exit -threads $(CHECK_THREADS)
CHECK_ODB      = openroad -no_init -exit -threads $(CHECK_THREADS) -python

# ----------------------------------------------------------------------------
# Floorplan targets on the final databases: the floorplan checks of both
# levels, which read the starting database beside the one they are given

.PHONY: check-port-final-floorplan check-top-final-floorplan
check-port-final-floorplan:
	$(CHECK_ODB) scripts/check_floorplan.py $(PORT_BUILD)/6_final.odb

check-top-final-floorplan:
	$(CHECK_ODB) scripts/check_top_floorplan.py $(TOP_BUILD)/6_final.odb

# ----------------------------------------------------------------------------
# SLVT share at both levels and over the hierarchy

.PHONY: check-vt-share check-vt-share-eco check-vt-share-placed
check-vt-share:
	$(CHECK_ODB) scripts/checks/vt_share.py $(PORT_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb

check-vt-share-eco:
	$(CHECK_ODB) scripts/checks/vt_share.py $(ECO_PORT_FINAL)/6_final.odb $(TOP_BUILD)/6_final.odb

check-vt-share-placed:
	$(CHECK_ODB) scripts/checks/vt_share.py $(PORT_BUILD)/place.odb $(TOP_BUILD)/place.odb

# ----------------------------------------------------------------------------
# Flat timing and clocks of the top with its four partitions, from the
# sign-off's netlists and parasitics

FLAT_ENV = PORT_SIGNOFF=$(PORT_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF)
FLAT_TIMING_RUNS := func-SS func-FF shift-SS shift-FF
FLAT_CLOCK_RUNS  := func-SS func-FF

# Each mode and corner is a session of its own, and all of them run
.PHONY: check-flat-timing check-flat-clocks
check-flat-timing:
	$(MAKE) --no-print-directory -k $(addprefix check-flat-timing-,$(FLAT_TIMING_RUNS))

check-flat-clocks:
	$(MAKE) --no-print-directory -k $(addprefix check-flat-clocks-,$(FLAT_CLOCK_RUNS))

check-flat-timing-%:
	mkdir -p $(CHECKS_BUILD)/flat
	$(FLAT_ENV) CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
		CHECK_OUT=$(CHECKS_BUILD)/flat/timing_$* $(CHECK_STA) scripts/checks/flat_timing.tcl \
		> $(CHECKS_BUILD)/flat/timing_$*.log 2>&1; \
		status=$$?; grep -v -e '^Warning' -e 'unconstrained:' $(CHECKS_BUILD)/flat/timing_$*.log | tail -n 40; exit $$status

check-flat-clocks-%:
	mkdir -p $(CHECKS_BUILD)/flat
	$(FLAT_ENV) CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
		CHECK_OUT=$(CHECKS_BUILD)/flat/clocks_$* $(CHECK_STA) scripts/checks/flat_clocks.tcl \
		> $(CHECKS_BUILD)/flat/clocks_$*.log 2>&1; \
		status=$$?; grep -v '^Warning' $(CHECKS_BUILD)/flat/clocks_$*.log | tail -n 30; exit $$status

# ----------------------------------------------------------------------------
# Idle power against full load: activity of the bench's workload and idle
# runs on the final netlists, then power of the flat design

POWER_BUILD := $(CHECKS_BUILD)/power

# The typical corner is judged, as the sign-off's own power check reads full
# load there; the slow corner, where leakage is highest, is reported beside it.
POWER_CORNERS := TT SS

.PHONY: check-idle-power power-activity
power-activity:
	CHECK_THREADS=$(CHECK_THREADS) PYTHON=$(PYTHON) bash scripts/checks/power_runs.sh \
		$(PORT_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v $(POWER_BUILD)

check-idle-power: power-activity
	status=0; \
	for corner in $(POWER_CORNERS); do \
		$(FLAT_ENV) POWER_DIR=$(POWER_BUILD) CHECK_MODE=func CHECK_CORNER=$$corner CHECK_OUT=$(POWER_BUILD)/$$corner \
			POWER_JUDGED=$$([ $$corner = $(firstword $(POWER_CORNERS)) ] && echo 1 || echo 0) \
			$(CHECK_STA) scripts/checks/idle_power.tcl > $(POWER_BUILD)/power_$$corner.log 2>&1 || status=1; \
		grep -v '^Warning' $(POWER_BUILD)/power_$$corner.log | tail -n 40; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Static drop of the top's own cells against the top's share of the limit.
# The sign-off's analysis draws each partition's current at one node at its
# centre, so those four nodes are listed and left to the partition's own run.

.PHONY: check-top-ir
check-top-ir:
	$(PYTHON) scripts/checks/top_ir.py $(TOP_SIGNOFF)

# ----------------------------------------------------------------------------
# Every own check, each run whatever the others gave

OWN_CHECKS := check-port-final-floorplan check-top-final-floorplan check-vt-share check-flat-timing \
	check-flat-clocks check-idle-power check-top-ir

.PHONY: checks
checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# ----------------------------------------------------------------------------
# Self-test: each own check on inputs that must fail, and the line that
# says why

SELFTEST := $(CHECKS_BUILD)/selftest
CASES    := tests/cases/checks

# Case, expected line, command
expect_fail = @mkdir -p $(SELFTEST); \
	if $(3) > $(SELFTEST)/$(1).log 2>&1; then \
		echo "selftest $(1): passed a bad input"; echo "$(1)" >> $(SELFTEST)/failed; \
	elif grep -q -e '$(2)' $(SELFTEST)/$(1).log; then \
		echo "selftest $(1): fails as it must ($$(grep -m1 -e '$(2)' $(SELFTEST)/$(1).log))"; \
	else \
		echo "selftest $(1): failed, but not with '$(2)'"; echo "$(1)" >> $(SELFTEST)/failed; \
	fi

CASE_FLAT = PORT_SIGNOFF=$(CASES)/flat/tcm_port TOP_SIGNOFF=$(CASES)/flat/tcm_top CHECK_MODE=func CHECK_CORNER=SS
CASE_ODB  = CASE_DEF=$(CASES)/$(1).def CASE_ODB=$(2) openroad -no_init -exit scripts/checks/case_database.tcl \
	> $(SELFTEST)/$(1)_database.log 2>&1

.PHONY: checks-selftest
checks-selftest:
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)/port_aspect $(SELFTEST)/power
	$(call CASE_ODB,slvt_heavy,$(SELFTEST)/slvt_heavy.odb)
	$(call CASE_ODB,port_aspect,$(SELFTEST)/port_aspect/floorplan.odb)
	cp $(SELFTEST)/port_aspect/floorplan.odb $(SELFTEST)/port_aspect/6_final.odb
	cp $(CASES)/port_aspect_vars.tcl $(SELFTEST)/port_aspect/orfs_vars.tcl
	$(call expect_fail,port_aspect,FAIL utilization: core aspect 2.000, \
		$(CHECK_ODB) scripts/check_floorplan.py $(SELFTEST)/port_aspect/6_final.odb)
	mkdir -p $(SELFTEST)/wide_channel
	CASE_LEFS=$(CASES)/wide_channel_port.lef $(call CASE_ODB,wide_channel,$(SELFTEST)/wide_channel/6_final.odb)
	$(call expect_fail,wide_channel,FAIL channels: channel u_port0 to u_port1 is 20.000 um, \
		$(CHECK_ODB) scripts/check_top_floorplan.py $(SELFTEST)/wide_channel/6_final.odb)
	mkdir -p $(SELFTEST)/chain_order
	$(CHECK_ODB) $(CASES)/chain_order.py $(TOP_BUILD)/6_final.odb $(SELFTEST)/chain_order/6_final.odb \
		> $(SELFTEST)/chain_order_database.log 2>&1
	$(call expect_fail,chain_order,FAIL scan: chain 7 does not pass straight from u_port1 to u_port2, \
		$(CHECK_ODB) scripts/check_top_floorplan.py $(SELFTEST)/chain_order/6_final.odb)
	$(call expect_fail,vt_share,FAIL tcm_port: SLVT share 60.00%, \
		$(CHECK_ODB) scripts/checks/vt_share.py $(SELFTEST)/slvt_heavy.odb)
	$(call expect_fail,vt_share_missing,cannot be read, \
		$(CHECK_ODB) scripts/checks/vt_share.py $(SELFTEST)/missing.odb)
	$(call expect_fail,flat_timing,FAIL u_port3/fsync: hold slack, \
		$(CASE_FLAT) CHECK_SDC=$(CASES)/flat/tcm_top.func.sdc CHECK_OUT=$(SELFTEST)/flat_timing \
		$(CHECK_STA) scripts/checks/flat_timing.tcl)
	$(call expect_fail,flat_timing_missing,FAIL .*FF.spef is missing, \
		PORT_SIGNOFF=$(CASES)/flat/tcm_port TOP_SIGNOFF=$(CASES)/flat/tcm_top CHECK_MODE=func CHECK_CORNER=FF \
		CHECK_OUT=$(SELFTEST)/flat_missing $(CHECK_STA) scripts/checks/flat_timing.tcl)
	for net in ack_all request_q; do \
		mkdir -p $(SELFTEST)/flat_$$net && cp -r $(CASES)/flat/tcm_port $(CASES)/flat/tcm_top $(SELFTEST)/flat_$$net/ && \
		awk -v net=$$net '$$1 == "*D_NET" && $$2 == net {skip = 1} !skip {print} skip && $$1 == "*END" {skip = 0}' \
			$(CASES)/flat/tcm_top/parasitics/SS.spef > $(SELFTEST)/flat_$$net/tcm_top/parasitics/SS.spef || exit 1; \
	done
	$(call expect_fail,flat_unannotated,FAIL 1 drivers with loads have no parasitics, \
		PORT_SIGNOFF=$(SELFTEST)/flat_ack_all/tcm_port TOP_SIGNOFF=$(SELFTEST)/flat_ack_all/tcm_top CHECK_MODE=func \
		CHECK_CORNER=SS CHECK_SDC=$(CASES)/flat/tcm_top.func.sdc CHECK_OUT=$(SELFTEST)/flat_unannotated \
		$(CHECK_STA) scripts/checks/flat_timing.tcl)
	$(call expect_fail,flat_partial,FAIL 1 drivers have part of their parasitics, \
		PORT_SIGNOFF=$(SELFTEST)/flat_request_q/tcm_port TOP_SIGNOFF=$(SELFTEST)/flat_request_q/tcm_top CHECK_MODE=func \
		CHECK_CORNER=SS CHECK_SDC=$(CASES)/flat/tcm_top.func.sdc CHECK_OUT=$(SELFTEST)/flat_partial \
		$(CHECK_STA) scripts/checks/flat_clocks.tcl)
	$(call expect_fail,flat_clocks,FAIL u_port0 registers are clocked +96.2 ps, \
		$(CASE_FLAT) CHECK_SDC=$(CASES)/flat/tcm_top.func.sdc CHECK_OUT=$(SELFTEST)/flat_clocks \
		$(CHECK_STA) scripts/checks/flat_clocks.tcl)
	$(call expect_fail,top_ir,FAIL VDD: drop 2.86% at u_defect/_4633_, \
		$(PYTHON) scripts/checks/top_ir.py $(CASES)/ir_drop)
	$(call expect_fail,top_ir_missing,FAIL .*VDD.voltage.csv is missing, \
		$(PYTHON) scripts/checks/top_ir.py $(SELFTEST)/missing)
	$(call expect_fail,idle_window,no quiet span, \
		$(PYTHON) scripts/checks/activity.py window $(CASES)/busy_ports.vcd $(CASES)/busy_bench.txt)
	$(PYTHON) scripts/checks/cell_models.py $(SELFTEST)/power/cells.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --trace-saif \
		--top-module power_activity -Mdir $(SELFTEST)/power/obj $(CASES)/power/tiny_bench.sv \
		$(CASES)/flat/tcm_port/layout/final.v $(CASES)/flat/tcm_top/layout/final.v $(SELFTEST)/power/cells.v \
		> $(SELFTEST)/power/build.log 2>&1
	$(SELFTEST)/power/obj/Vpower_activity +saif=$(SELFTEST)/power/workload.saif > $(SELFTEST)/power/workload.log
	$(SELFTEST)/power/obj/Vpower_activity +saif=$(SELFTEST)/power/idle.saif +quiet > $(SELFTEST)/power/idle.log
	cp $(CASES)/power/windows.txt $(SELFTEST)/power/
	for run in workload idle; do \
		$(PYTHON) scripts/checks/activity.py saif $(SELFTEST)/power/$$run.saif 0 200 $(SELFTEST)/power/$$run.tsv || exit 1; \
	done
	$(call expect_fail,idle_power,FAIL idle standard-cell power is, \
		$(CASE_FLAT) CHECK_SDC=$(CASES)/flat/tcm_top.func.sdc POWER_DIR=$(SELFTEST)/power \
		POWER_JUDGED=1 CHECK_OUT=$(SELFTEST)/idle_power $(CHECK_STA) scripts/checks/idle_power.tcl)
	$(call expect_fail,idle_power_missing,workload.tsv is missing, \
		$(CASE_FLAT) CHECK_SDC=$(CASES)/flat/tcm_top.func.sdc POWER_DIR=$(CASES)/power \
		POWER_JUDGED=1 CHECK_OUT=$(SELFTEST)/idle_power_missing $(CHECK_STA) scripts/checks/idle_power.tcl)
	@if [ -f $(SELFTEST)/failed ]; then echo "checks-selftest: FAIL"; exit 1; fi
	@echo "checks-selftest: PASS"

# ----------------------------------------------------------------------------
# Whole sign-off from a clean checkout, outside CI
#
# Every step runs even after another has failed, and the run fails at the
# end if any did. A build step whose input failed to build is not tried
# again, because that would repeat the failed build. A sign-off run counts
# only with SIGNOFF PASS.

SIGNOFF_LOGS    := $(CHECKS_BUILD)/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_LOGS)/summary.txt

# Step, the steps it needs, its command
signoff_step = @missing=""; \
	for need in $(2); do grep -q "^$$need PASS" $(SIGNOFF_SUMMARY) || missing="$$missing $$need"; done; \
	if [ -n "$$missing" ]; then \
		echo "$(1) NOT-RUN needs$$missing" | tee -a $(SIGNOFF_SUMMARY); \
	else \
		start=$$(date +%s); \
		if $(3) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
		verdict=$$(grep -o "SIGNOFF [A-Z]*" $(SIGNOFF_LOGS)/$(1).log | tail -n 1); \
		case "$$verdict" in "SIGNOFF PASS"|"") ;; *) result=FAIL;; esac; \
		echo "$(1) $$result $$(( $$(date +%s) - start )) s $$verdict" | tee -a $(SIGNOFF_SUMMARY); \
	fi

# The eco revision's own checks read its sign-off runs and final databases
ECO_CHECK_VARS = PORT_SIGNOFF=$(HANDOFF_SIGNOFF_eco_tcm_port) TOP_SIGNOFF=$(HANDOFF_SIGNOFF_eco_tcm_top) \
	CHECKS_BUILD=build/checks_eco
ECO_SCAN_VARS  = SCAN_PORT_DB=$(ECO_PORT_FINAL)/6_final.odb SCAN_OUT=build/scan_eco

.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	touch $(SIGNOFF_SUMMARY)
	$(call signoff_step,port-final,,$(MAKE) port-final port-gds)
	$(call signoff_step,port-handoff,port-final,$(MAKE) port-handoff)
	$(call signoff_step,top-final,port-handoff,$(MAKE) top-final)
	$(call signoff_step,top-handoff,top-final,$(MAKE) top-handoff)
	$(call signoff_step,signoff-port,,signoff run signoff/tcm_port.toml --out $(PORT_SIGNOFF))
	$(call signoff_step,signoff-top,,signoff run signoff/tcm_top.toml -D partition=block --out $(TOP_SIGNOFF))
	$(call signoff_step,check-port-final-floorplan,,$(MAKE) check-port-final-floorplan)
	$(call signoff_step,check-top-final-floorplan,,$(MAKE) check-top-final-floorplan)
	$(call signoff_step,check-vt-share,,$(MAKE) check-vt-share)
	$(call signoff_step,check-flat-timing,,$(MAKE) check-flat-timing)
	$(call signoff_step,check-flat-clocks,,$(MAKE) check-flat-clocks)
	$(call signoff_step,check-idle-power,,$(MAKE) check-idle-power)
	$(call signoff_step,scan-sim-port,,$(MAKE) scan-sim-port)
	$(call signoff_step,scan-sim-top,,$(MAKE) scan-sim-top)
	$(call signoff_step,eco-final,port-final,$(MAKE) port-eco1 port-eco)
	$(call signoff_step,eco-views,eco-final top-final,$(MAKE) eco-views)
	$(call signoff_step,signoff-port-eco1,eco-final,signoff run signoff/tcm_port.eco1.toml \
		-D eco_build=$(ECO_PORT_BUILD) -D tree=$(ECO_SRC)/eco1 -D start=$(ECO_START) --out $(PORT_SIGNOFF).eco1)
	$(call signoff_step,signoff-port-eco,eco-final,signoff run signoff/tcm_port.eco.toml \
		-D eco_build=$(ECO_PORT_BUILD) -D tree=$(ECO_SRC)/eco --out $(HANDOFF_SIGNOFF_eco_tcm_port))
	$(call signoff_step,signoff-top-eco,eco-views,$(MAKE) top-eco-signoff)
	$(call signoff_step,eco-bench,,$(MAKE) eco-bench)
	$(call signoff_step,eco-fourstate,,$(MAKE) eco-fourstate)
	$(call signoff_step,check-vt-share-eco,,$(MAKE) check-vt-share-eco)
	$(call signoff_step,check-flat-timing-eco,,$(MAKE) check-flat-timing $(ECO_CHECK_VARS))
	$(call signoff_step,check-flat-clocks-eco,,$(MAKE) check-flat-clocks $(ECO_CHECK_VARS))
	$(call signoff_step,check-idle-power-eco,,$(MAKE) check-idle-power $(ECO_CHECK_VARS))
	$(call signoff_step,check-top-ir-eco,,$(MAKE) check-top-ir $(ECO_CHECK_VARS))
	$(call signoff_step,scan-sim-port-eco,,$(MAKE) scan-sim-port $(ECO_SCAN_VARS))
	$(call signoff_step,scan-sim-top-eco,,$(MAKE) scan-sim-top $(ECO_SCAN_VARS))
	@echo "signoff: $$(grep -c ' PASS ' $(SIGNOFF_SUMMARY)) steps passed, $$(grep -v -c ' PASS ' $(SIGNOFF_SUMMARY)) failed or not run"
	@! grep -q -v ' PASS ' $(SIGNOFF_SUMMARY)
