# Back end of esf: clock tree, routing, ECO, final layout, hand-off views and their checks

BACKEND_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BACKEND        ?= $(BACKEND_ROOT)/build/backend
PLACED         ?= $(BACKEND_ROOT)/build/flow/3_place.odb
PLACED_CHAINS  ?= $(dir $(PLACED))reports/scan_chains.txt
BACKEND_OR     ?= $(shell command -v openroad)
BACKEND_THREADS ?= 8
BACKEND_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
# ROUTE_ANYWAY=1 routes in detail after a global route that misses the timing bar (a trial pass)
ROUTE_ANYWAY   ?= 0
# GRT_REPAIR=0 skips repair after global routing and DRT_ITERATIONS caps the detailed router (trial passes)
GRT_REPAIR     ?= 1
DRT_ITERATIONS ?=
# ECO_REPAIR=0 keeps the routed database unchanged (trial passes)
ECO_REPAIR     ?= 1
export FLOW_HOME ?= /opt/orfs/flow

# Run one back-end step: the log goes to build/backend/logs/NAME.log
# Repair and the ECO see SS and FF together; checks and views load one corner a session.
# GNU time records each step's wall time and peak memory in logs/NAME.time.
BACKEND_ENV = ESF_BUILD=$(BACKEND) PYTHON_EXE=$(BACKEND_PYTHON)
BACKEND_RUN = $(BACKEND_OR) -no_init -exit -threads $(if $(4),$(4),$(BACKEND_THREADS))
BACKEND_TIME = /usr/bin/time -v -o $(BACKEND)/logs/$(1).time
define backend_step
	@mkdir -p $(BACKEND)/logs $(BACKEND)/reports
	@echo "esf: $(1) ($(notdir $@))"
	@cd $(BACKEND_ROOT) && $(BACKEND_ENV) $(2) $(BACKEND_TIME) $(BACKEND_RUN) $(3) > $(BACKEND)/logs/$(1).log 2>&1 || \
	  { tail -30 $(BACKEND)/logs/$(1).log; false; }
	@grep -h "^esf:" $(BACKEND)/logs/$(1).log || true
	@awk -F': ' '/Elapsed \(wall clock\)/ { wall = $$2 } /Maximum resident set size/ { peak = $$2 } \
	  END { printf "esf: $(1): wall %s, peak %.1f GB\n", wall, peak / 1048576 }' $(BACKEND)/logs/$(1).time
endef

.PHONY: cts-tree cts route eco final views signoff-run check-clock clock-late check-scan check-clock-fail check-scan-fail \
        check-scan-enable check-scan-enable-fail check-final check-final-fail

# Clock tree, then repair after it
cts-tree: $(BACKEND)/4_1_cts.odb
cts: $(BACKEND)/4_cts.odb

# Take the placed database with the stitch report of its chains
$(BACKEND)/3_place.odb: $(PLACED)
	@mkdir -p $(BACKEND)
	cp $< $@
	cp $(PLACED_CHAINS) $(BACKEND)/scan_chains.txt

$(BACKEND)/4_1_cts.odb: $(BACKEND)/3_place.odb $(BACKEND_ROOT)/flow/cts.tcl $(BACKEND_ROOT)/flow/clock_taps.tcl \
  $(BACKEND_ROOT)/flow/layers.tcl $(BACKEND_ROOT)/flow/esf.sdc
	$(call backend_step,cts,ESF_CORNERS="ss ff",flow/cts.tcl)

$(BACKEND)/4_cts.odb: $(BACKEND)/4_1_cts.odb $(BACKEND_ROOT)/flow/cts_repair.tcl
	$(call backend_step,cts_repair,ESF_CORNERS="ss ff",flow/cts_repair.tcl)

# Global route, repair, antennas, detailed route
route: $(BACKEND)/5_2_route.odb

$(BACKEND)/5_1_grt.odb: $(BACKEND)/4_cts.odb $(BACKEND_ROOT)/flow/route.tcl $(BACKEND_ROOT)/flow/layers.tcl
	$(call backend_step,global_route,ESF_CORNERS="ss ff" ESF_ROUTE_STEP=global ESF_ROUTE_ANYWAY=$(ROUTE_ANYWAY) ESF_GRT_REPAIR=$(GRT_REPAIR),flow/route.tcl)
	@grep -h "^Total  " $(BACKEND)/logs/global_route.log | tail -1 | sed 's/^/esf: global route resources, usage, use, overflow (H \/ V \/ all): /'

# The detailed router runs with jemalloc where the system has it. With glibc's allocator its memory grew to
# 33 GB at 30% of the first pass (8 threads) and kept growing; with jemalloc it fell back to 8.3 GB there.
DRT_ALLOCATOR ?= $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2 /usr/lib/libjemalloc.so.2))
DRT_ENV = $(if $(DRT_ALLOCATOR),LD_PRELOAD=$(DRT_ALLOCATOR),MALLOC_ARENA_MAX=2)

# The router runs on 14 of the 15 cores with nothing beside it. Its peak follows the regions of one pass,
# not the thread count (run route-3: 40.6 GB on 4 threads, 41.3 GB on 8), and on 8 threads it kept 7.5
# cores busy for 2 h 52 min.
DRT_THREADS ?= 14

$(BACKEND)/5_2_route.odb: $(BACKEND)/5_1_grt.odb
	$(call backend_step,detail_route,$(DRT_ENV) ESF_CORNERS="ss ff" ESF_ROUTE_STEP=detail ESF_DRT_ITERATIONS=$(DRT_ITERATIONS),flow/route.tcl,$(DRT_THREADS))

# ECO on the routed database for what the extracted layout still misses
# Rounds of extraction, repair at SS, slew at SS and FF, hold per mode and corner, legalisation and routing of
# the changed nets (flow/eco_rounds.sh), at most ECO_ROUNDS. eco-trial stops its first round before detailed
# routing and writes 5_3_eco_trial.odb. The hold margins (ps) start from the optimism of the flow's own extraction against
# sign-off's, measured by make correlation on run route-2 (runs/correlation.rst).
# Each round after the first starts with a judgement of the routed extraction against the limits, and the rounds
# stop at the first routed layout that meets them all. The aim is one round; the routed layouts of runs eco-3 and
# eco-4 missed hold at FF by 2.2 ps and clock insertion by 0.6 ps, each of which one more round mended.
ECO_ROUNDS         ?= 3
ECO_THREADS        ?= 4
# The ECO's routing step runs on as many threads as the full route (2 h 20 min on 4 threads in run route-3).
ECO_ROUTE_THREADS  ?= $(DRT_THREADS)
# The ECO's setup sessions at SS size until a session opens at ECO_SETUP_TARGET (ps) or more, for the change
# of the new nets' wires when they are routed; repair_timing aims at ECO_SETUP_MARGIN (ps) within a session,
# whose own estimate of resized nets reads about 20 ps better than the next session's (flow/eco.tcl).
# The target is 10 ps: run eco-2's worst endpoint went from +4.1 ps in its last setup session to -5.1 ps on
# the routed extraction. repair_design keeps ECO_SLEW_MARGIN (percent) below the slew limit at SS, and the
# slew steps buffer the loads that lie within it at SS and at FF. The judge step of each later round counts a
# load within ECO_JUDGE_SLEW_MARGIN (percent) of the slew limit as a miss, for the difference between the
# flow's extraction and sign-off's.
ECO_SETUP_MARGIN   ?= 15
ECO_SETUP_TARGET   ?= 10
ECO_SLEW_MARGIN    ?= 10
ECO_JUDGE_SLEW_MARGIN ?= 3
# Port buffers farther than ECO_PORT_DISTANCE (um) from their pins move to them in the repair step
ECO_PORT_DISTANCE  ?= 40
# The hold steps mend every endpoint under ECO_HOLD_MARGIN_FF / _SS (ps). At FF the margin also covers the
# change of the round's new nets when they are routed: run eco-4's hold steps left every endpoint at +3.0 ps
# or more, and its routing took two of them to -2.2 ps (5.2 ps).
ECO_HOLD_MARGIN_FF ?= 6
ECO_HOLD_MARGIN_SS ?= 3
# The first round delays clock sinks that lie more than ECO_SKEW_TARGET (ps) below the latest at SS, 4 ps
# inside the 80 ps limit for the change of the extraction when the ECO routes again.
ECO_SKEW_TARGET    ?= 76
# The later rounds size the clock buffers ahead of the latest sinks until they lie at ECO_INSERTION_TARGET (ps)
# or less at SS, 5 ps inside the 350 ps limit for the change of the extraction when the ECO routes again
# (run eco-4: a trimmed sink went from 344.7 ps in the session to 347.4 ps routed). They delay the clock of
# registers that miss setup up to ECO_SKEW_INSERTION (ps), 10 ps inside the limit: such a buffer's new clock
# net is estimated from its placement, and routing took one register of run eco-4 from 345 ps to 350.6 ps.
ECO_INSERTION_TARGET ?= 345
ECO_SKEW_INSERTION   ?= 340
ECO_ENV = ESF_BUILD=$(BACKEND) OPENROAD=$(BACKEND_OR) ECO_ROUNDS=$(ECO_ROUNDS) ECO_THREADS=$(ECO_THREADS) \
  ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO_SKEW_TARGET=$(ECO_SKEW_TARGET) \
  ECO_INSERTION_TARGET=$(ECO_INSERTION_TARGET) ECO_SKEW_INSERTION=$(ECO_SKEW_INSERTION) ECO_HOLD_MARGIN_FF=$(ECO_HOLD_MARGIN_FF) \
  ECO_HOLD_MARGIN_SS=$(ECO_HOLD_MARGIN_SS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_PORT_DISTANCE=$(ECO_PORT_DISTANCE) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_JUDGE_SLEW_MARGIN=$(ECO_JUDGE_SLEW_MARGIN)

.PHONY: eco-trial
eco: $(BACKEND)/5_3_eco.odb
eco-trial: $(BACKEND)/5_2_route.spef
	@cd $(BACKEND_ROOT) && $(ECO_ENV) ECO_ROUTE=0 ECO_ROUNDS=1 sh flow/eco_rounds.sh $(BACKEND)/5_2_route.odb $< \
	  $(BACKEND)/5_3_eco_trial.odb

$(BACKEND)/5_2_route.spef: $(BACKEND)/5_2_route.odb $(BACKEND_ROOT)/flow/eco.tcl
	$(call backend_step,eco_extract,ESF_CORNERS=ss ESF_ECO_STEP=extract ESF_ECO_IN=$< ESF_ECO_SPEF=$@,flow/eco.tcl)

$(BACKEND)/5_3_eco.odb: $(BACKEND)/5_2_route.spef $(BACKEND_ROOT)/flow/eco_rounds.sh
ifeq ($(ECO_REPAIR),0)
	cp $(BACKEND)/5_2_route.odb $@
else
	@cd $(BACKEND_ROOT) && $(DRT_ENV) $(ECO_ENV) sh flow/eco_rounds.sh $(BACKEND)/5_2_route.odb $< $@
endif

# Correlation of the estimates with the extracted layout (flow/correlation.tcl)
# Each corner in a session of its own: sign-off's SPEF first, as the reference whose worst paths the other views
# time again, then the flow's own SPEF, then the placement and global-route estimates.
CORR_OUT     ?= $(BACKEND)/correlation
CORR_GRT     ?= $(BACKEND)/5_1_grt.odb
CORR_ROUTED  ?= $(BACKEND)/5_2_route.odb
CORR_SPEF    ?= $(BACKEND)/5_2_route.spef
CORR_SIGNOFF ?= $(BACKEND_ROOT)/build/signoff/esf/parasitics
CORR_RUN = $(BACKEND_OR) -no_init -exit -threads $(ECO_THREADS) flow/correlation.tcl

.PHONY: correlation
correlation: $(CORR_GRT) $(CORR_ROUTED) $(CORR_SPEF)
	@mkdir -p $(CORR_OUT)
	@cd $(BACKEND_ROOT) && rm -f $(CORR_OUT)/paths_*.txt && for corner in ss ff; do \
	  spef=$(CORR_SIGNOFF)/$$(echo $$corner | tr a-z A-Z).spef; \
	  for view in signoff:$$spef flow:$(CORR_SPEF); do \
	    echo "esf: correlation $$corner $${view%%:*}"; \
	    ESF_BUILD=$(CORR_OUT) ESF_CORNERS=$$corner ESF_CORR_VIEW=extracted ESF_CORR_LABEL=$${view%%:*} \
	      ESF_CORR_SPEF=$${view#*:} ESF_CORR_DB=$(CORR_ROUTED) ESF_CORR_OUT=$(CORR_OUT) \
	      $(CORR_RUN) > $(CORR_OUT)/$${view%%:*}_$$corner.log 2>&1 || { tail -20 $(CORR_OUT)/$${view%%:*}_$$corner.log; exit 1; }; \
	  done; \
	  echo "esf: correlation $$corner estimates"; \
	  ESF_BUILD=$(CORR_OUT) ESF_CORNERS=$$corner ESF_CORR_VIEW=estimates ESF_CORR_DB=$(CORR_GRT) ESF_CORR_OUT=$(CORR_OUT) \
	    $(CORR_RUN) > $(CORR_OUT)/estimates_$$corner.log 2>&1 || { tail -20 $(CORR_OUT)/estimates_$$corner.log; exit 1; }; \
	done
	@tclsh $(BACKEND_ROOT)/flow/correlation_table.tcl $(CORR_OUT) | tee $(CORR_OUT)/correlation.txt

# Fill, final database, DEF, netlist and GDS
final: $(BACKEND)/6_final.gds

$(BACKEND)/6_final.odb $(BACKEND)/6_final.gds $(BACKEND)/6_final.v: $(BACKEND)/5_3_eco.odb $(BACKEND_ROOT)/flow/final.tcl
	$(call backend_step,final,ESF_CORNERS=ss,flow/final.tcl)

# Picture of the final layout
.PHONY: final-image
final-image: $(BACKEND)/reports/6_final.png

$(BACKEND)/reports/6_final.png: $(BACKEND)/6_final.odb $(BACKEND_ROOT)/flow/image.tcl $(BACKEND_ROOT)/flow/image.py
	$(call backend_step,image,ESF_STAGE=6_final,flow/image.tcl)
	@$(BACKEND_PYTHON) $(BACKEND_ROOT)/flow/image.py $(BACKEND)/reports/6_final_boxes.txt $@

# Sign-off of the final layout
signoff-run: $(BACKEND)/6_final.gds
	cd $(BACKEND_ROOT) && signoff run signoff/esf.toml

# Clock insertion and skew over every sink, at SS, TT and FF, in both modes
CLOCK_DB   ?= $(BACKEND)/6_final.odb
CLOCK_SPEF ?= $(if $(filter $(BACKEND)/6_final.odb,$(CLOCK_DB)),$(VIEWS)/esf.spef)
CLOCK_ENV   = ESF_BUILD=$(BACKEND) ESF_CHECK_DB=$(CLOCK_DB) ESF_CHECK_SPEF=$(CLOCK_SPEF)
CLOCK_RUN   = $(BACKEND_OR) -no_init -exit -threads $(BACKEND_THREADS) flow/checks/clock_tree.tcl

check-clock: $(CLOCK_DB) $(CLOCK_SPEF)
	@mkdir -p $(BACKEND)/logs
	@cd $(BACKEND_ROOT); status=0; for corner in ss tt ff; do \
	  $(CLOCK_ENV) ESF_CORNERS=$$corner $(CLOCK_RUN) > $(BACKEND)/logs/check_clock_$$corner.log 2>&1 || status=1; \
	  grep -E "^CHECK|^clock_tree:|^Error" $(BACKEND)/logs/check_clock_$$corner.log; \
	done; exit $$status

# The latest clock sinks at SS and the buffers ahead of them (flow/late_sinks.tcl), a report
LATE_FLOOR ?= 338
clock-late: $(CLOCK_DB) $(CLOCK_SPEF)
	@mkdir -p $(BACKEND)/reports
	@cd $(BACKEND_ROOT) && $(CLOCK_ENV) ESF_CORNERS=ss ESF_LATE_FLOOR=$(LATE_FLOOR) \
	  ESF_LATE_OUT=$(BACKEND)/reports/clock_late_sinks.txt $(BACKEND_OR) -no_init -exit -threads $(BACKEND_THREADS) \
	  flow/late_sinks.tcl > $(BACKEND)/logs/clock_late.log 2>&1 || { tail -20 $(BACKEND)/logs/clock_late.log; exit 1; }
	@grep "^late_sinks:" $(BACKEND)/logs/clock_late.log

# Show that the clock check fails on a bad tree (tests/cases/clock_tree_late_branch.tcl)
# The case is checked at FF, where a tree within the limits passes, so that the failure is the case's own.
check-clock-fail: $(CLOCK_DB)
	@mkdir -p $(BACKEND)/cases
	@cd $(BACKEND_ROOT) && ESF_CASE_BASE=$(CLOCK_DB) ESF_CASE_SCRIPT=tests/cases/clock_tree_late_branch.tcl \
	  ESF_CASE_DB=$(BACKEND)/cases/clock_tree_late_branch.odb $(BACKEND_OR) -no_init -exit flow/checks/make_case.tcl \
	  > $(BACKEND)/logs/case_clock_tree.log 2>&1
	@cd $(BACKEND_ROOT) && ESF_CORNERS=ff ESF_BUILD=$(BACKEND) ESF_CHECK_DB=$(BACKEND)/cases/clock_tree_late_branch.odb \
	  $(BACKEND_OR) -no_init -exit -threads $(BACKEND_THREADS) flow/checks/clock_tree.tcl \
	  > $(BACKEND)/logs/check_clock_case.log 2>&1; status=$$?; \
	  grep -E "^CHECK|^clock_tree:" $(BACKEND)/logs/check_clock_case.log; \
	  late=$$(sed -n 's/^case: \(.*\) clocked through.*/\1/p' $(BACKEND)/logs/case_clock_tree.log); \
	  if [ $$status -eq 0 ] || ! grep -qF "at $$late/CLK (limit" $(BACKEND)/logs/check_clock_case.log; then \
	    echo "check-clock-fail: the check did not fail on the late register $$late"; exit 1; fi; \
	  echo "check-clock-fail: the check failed the bad tree at $$late, as it must"

# scan_en free in shift mode: it must reach every SE pin within the shift cycle, at SS and FF
SCAN_EN_DB   ?= $(BACKEND)/6_final.odb
SCAN_EN_SPEF ?= $(if $(filter $(BACKEND)/6_final.odb,$(SCAN_EN_DB)),$(VIEWS)/esf.spef)
SCAN_EN_RUN   = $(BACKEND_OR) -no_init -exit -threads $(BACKEND_THREADS) flow/checks/scan_enable.tcl

check-scan-enable: $(SCAN_EN_DB) $(SCAN_EN_SPEF)
	@mkdir -p $(BACKEND)/logs
	@cd $(BACKEND_ROOT); status=0; for corner in ss ff; do \
	  ESF_BUILD=$(BACKEND) ESF_CHECK_DB=$(SCAN_EN_DB) ESF_CHECK_SPEF=$(SCAN_EN_SPEF) ESF_CORNERS=$$corner $(SCAN_EN_RUN) \
	    > $(BACKEND)/logs/check_scan_enable_$$corner.log 2>&1 || status=1; \
	  grep -E "^CHECK|^scan_enable:|^Error" $(BACKEND)/logs/check_scan_enable_$$corner.log; \
	done; exit $$status

# Show that the scan_en check fails on a bad layout (tests/cases/scan_enable_tree_removed.tcl)
check-scan-enable-fail: $(SCAN_EN_DB)
	@mkdir -p $(BACKEND)/cases $(BACKEND)/logs
	@cd $(BACKEND_ROOT) && ESF_CASE_BASE=$(SCAN_EN_DB) ESF_CASE_SCRIPT=tests/cases/scan_enable_tree_removed.tcl \
	  ESF_CASE_DB=$(BACKEND)/cases/scan_enable_tree_removed.odb $(BACKEND_OR) -no_init -exit flow/checks/make_case.tcl \
	  > $(BACKEND)/logs/case_scan_enable.log 2>&1 || { tail -20 $(BACKEND)/logs/case_scan_enable.log; exit 1; }
	@grep "^case:" $(BACKEND)/logs/case_scan_enable.log
	@cd $(BACKEND_ROOT) && ESF_CORNERS=ss ESF_BUILD=$(BACKEND) ESF_CHECK_DB=$(BACKEND)/cases/scan_enable_tree_removed.odb \
	  $(SCAN_EN_RUN) > $(BACKEND)/logs/check_scan_enable_case.log 2>&1; status=$$?; \
	  grep -E "^CHECK|^scan_enable:" $(BACKEND)/logs/check_scan_enable_case.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^CHECK setup_ss FAIL" $(BACKEND)/logs/check_scan_enable_case.log; then \
	    echo "check-scan-enable-fail: the check passed the layout without a scan_en tree"; exit 1; fi; \
	  echo "check-scan-enable-fail: the check failed the layout without a scan_en tree, as it must"

# SLVT share of the final layout (flow/checks/check_final.tcl), and its failure on a bad layout
FINAL_CHECK_DB ?= $(BACKEND)/6_final.odb

check-final: $(FINAL_CHECK_DB)
	@mkdir -p $(BACKEND)/logs
	@cd $(BACKEND_ROOT) && ESF_CHECK_DB=$(FINAL_CHECK_DB) $(BACKEND_OR) -no_init -exit flow/checks/check_final.tcl \
	  > $(BACKEND)/logs/check_final.log 2>&1; status=$$?; grep -E "^CHECK|^check_" $(BACKEND)/logs/check_final.log; exit $$status

check-final-fail: $(FINAL_CHECK_DB)
	@cd $(BACKEND_ROOT) && ESF_BUILD=$(BACKEND) ESF_FINAL_DB=$(FINAL_CHECK_DB) OPENROAD=$(BACKEND_OR) THREADS=1 \
	  flow/checks/check_fail.sh tests/cases/final_*.tcl

# Scan chain flush of the final netlist in shift mode
SCAN_NETLIST ?= $(BACKEND)/6_final.v
SCAN_CHAINS  ?= $(BACKEND)/scan_chains.txt

check-scan: $(SCAN_NETLIST)
	@$(BACKEND_ROOT)/tests/scan/run_flush.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(BACKEND)/scan

# Show that the flush fails on a broken chain
check-scan-fail: $(SCAN_NETLIST)
	@mkdir -p $(BACKEND)/scan_broken
	@$(BACKEND_PYTHON) $(BACKEND_ROOT)/tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) \
	  $(BACKEND)/scan_broken/6_final_broken.v
	@if $(BACKEND_ROOT)/tests/scan/run_flush.sh $(BACKEND)/scan_broken/6_final_broken.v $(SCAN_CHAINS) \
	  $(BACKEND)/scan_broken; then echo "check-scan-fail: the flush passed a broken chain"; exit 1; fi; \
	  echo "check-scan-fail: the flush failed the broken chain, as it must"
