# Balingen-ESF build

SHELL       := /bin/bash
ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME   ?= /opt/orfs/flow
BUILD       ?= $(ROOT)/build/flow
THREADS     ?= 8
DIGIT_W     ?= 128
OPENROAD    ?= $(shell command -v openroad)
YOSYS       ?= $(shell command -v yosys)
export FLOW_HOME

# Give unchanged sources their recorded dates, so that a fresh checkout redoes only the stages whose inputs
# changed in content (scripts/restore_dates.py)
SOURCES     := $(wildcard $(addprefix $(ROOT)/,Makefile design.json rtl/*.v rtl/models/*.v flow/*.tcl flow/*.sdc \
               flow/*.mk flow/*.sh flow/*.py flow/checks/* signoff/*.toml tests/cases/* model/*.py model/*.mk))
$(shell python3 $(ROOT)/scripts/restore_dates.py $(ROOT)/build/source_dates.json $(SOURCES) >&2)
PYTHON_EXE  ?= $(shell command -v python3)

# ORFS runs synthesis only
# The platform sets DONT_USE_CELLS itself, so the list is given here: DFFHQx4 has no scan twin.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_WORK   := $(BUILD)/orfs
ORFS_RESULT := $(ORFS_WORK)/results/asap7/esf/base
ORFS        := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
               WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) DIGIT_W=$(DIGIT_W) \
               OPENROAD_EXE=$(OPENROAD) YOSYS_EXE=$(YOSYS) DONT_USE_CELLS='$(DONT_USE)' \
               $(if $(ESF_VERILOG),ESF_VERILOG='$(ESF_VERILOG)')

RTL         := $(if $(ESF_VERILOG),$(ESF_VERILOG),$(sort $(wildcard $(ROOT)/rtl/*.v)))
COMMON_TCL  := $(ROOT)/flow/setup.tcl $(ROOT)/flow/esf.sdc

# Run one OpenROAD stage: make's target is build/flow/STAGE.odb, the script flow/NAME.tcl
# GNU time, where the system has it, records each stage's wall time and peak memory in logs/STAGE.time.
STAGE_TIME   = $(if $(wildcard /usr/bin/time),/usr/bin/time -v -o $(BUILD)/logs/$(1).time)
OR_RUN       = cd $(ROOT) && ESF_BUILD=$(BUILD) $(STAGE_TIME) $(OPENROAD) -no_init -exit -threads $(THREADS)
define stage
	@mkdir -p $(BUILD)/logs
	@echo "esf: stage $(1) ($(notdir $@))"
	@$(OR_RUN) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; false; }
	@grep -h "^esf:" $(BUILD)/logs/$(1).log | grep -v "pins on\|_mem " || true
	@if [ -f $(BUILD)/logs/$(1).time ]; then awk -F': ' '/Elapsed \(wall clock\)/ { wall = $$2 } /Maximum resident set size/ { peak = $$2 } \
	  END { printf "esf: $(1): wall %s, peak %.1f GB\n", wall, peak / 1048576 }' $(BUILD)/logs/$(1).time; fi
endef

.PHONY: synth slice-fanout floorplan place placed scanned legal timing-ss reports check-floorplan check-place check-ci checks \
        check-fail ci-place ci-legal ci-floorplan-cases ci-place-cases ci-early signoff clean-flow

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(RTL) $(ROOT)/flow/config.mk $(ROOT)/flow/synth.tcl
	@mkdir -p $(BUILD)/logs
	@echo "esf: stage synthesis (synth.v)"
	@rm -f $(ORFS_RESULT)/1_1_yosys_canonicalize.rtlil $(ORFS_RESULT)/1_2_yosys.v
	@start=$$(date +%s); { $(ORFS) do-yosys-canonicalize && $(ORFS) do-yosys; } > $(BUILD)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/logs/synth.log; exit 1; }; \
	  echo "esf: synthesis: wall $$(( $$(date +%s) - start )) s"
	@cp $(ORFS_RESULT)/1_2_yosys.v $@
	@cp $(ORFS_WORK)/reports/asap7/esf/base/synth_stat.txt $(BUILD)/synth_stat.txt
	@grep -E "^ +[0-9]+ .* cells$$" $(BUILD)/synth_stat.txt | sed 's/^/esf: synthesis: /'

# Registers outside the slice stack that reach more than one group of slices
# It reads the netlist as built, and fails when there is none.
slice-fanout:
	@mkdir -p $(BUILD)/reports
	@$(PYTHON_EXE) $(ROOT)/flow/slice_fanout.py $(BUILD)/synth.v --slices $(ROOT)/flow/slices.tcl \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --report $(BUILD)/reports/slice_fanout.txt

# Floorplan: outline, pins, macros, taps, power grid, slice registers
floorplan: $(BUILD)/2_6_slices.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/synth.v $(ROOT)/flow/floorplan.tcl $(ROOT)/flow/plan.tcl $(ROOT)/flow/macro_plan.tcl $(COMMON_TCL)
	$(call stage,floorplan)
$(BUILD)/2_2_pins.odb: $(BUILD)/2_1_floorplan.odb $(ROOT)/flow/pins.tcl
	$(call stage,pins)
$(BUILD)/2_3_macros.odb: $(BUILD)/2_2_pins.odb $(ROOT)/flow/macros.tcl $(ROOT)/flow/macro_plan.tcl
	$(call stage,macros)
$(BUILD)/2_4_taps.odb: $(BUILD)/2_3_macros.odb $(ROOT)/flow/taps.tcl
	$(call stage,taps)
$(BUILD)/2_5_pdn.odb: $(BUILD)/2_4_taps.odb $(ROOT)/flow/pdn.tcl
	$(call stage,pdn)
$(BUILD)/2_6_slices.odb: $(BUILD)/2_5_pdn.odb $(ROOT)/flow/slices.tcl
	$(call stage,slices)

# Placement: global placement, scan stitching, repair
place: $(BUILD)/3_place.odb reports
placed: $(BUILD)/3_place.odb
scanned: $(BUILD)/3_2_scan.odb
legal: $(BUILD)/3_3_legal.odb
timing-ss: $(BUILD)/reports/3_place_ss_summary.txt

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_6_slices.odb $(ROOT)/flow/global_place.tcl
	$(call stage,global_place)
$(BUILD)/3_2_scan.odb: $(BUILD)/3_1_global_place.odb $(ROOT)/flow/scan.tcl
	$(call stage,scan)
$(BUILD)/3_place.odb: $(BUILD)/3_2_scan.odb $(ROOT)/flow/repair.tcl $(ROOT)/flow/operand_tree.tcl
	$(call stage,repair)
$(BUILD)/3_3_legal.odb: $(BUILD)/3_2_scan.odb $(ROOT)/flow/legalise.tcl
	$(call stage,legalise)

# Reports of the placed design: timing at SS and FF, congestion, picture
reports: $(BUILD)/reports/3_place_ss_summary.txt $(BUILD)/reports/3_place_ff_summary.txt \
         $(BUILD)/reports/congestion.txt $(BUILD)/reports/3_place.png

$(BUILD)/reports/3_place_%_summary.txt: $(BUILD)/3_place.odb $(ROOT)/flow/timing.tcl
	@echo "esf: timing at $*"
	@cd $(ROOT) && ESF_BUILD=$(BUILD) ESF_CORNERS=$* $(OPENROAD) -no_init -exit -threads $(THREADS) flow/timing.tcl \
	  > $(BUILD)/logs/timing_$*.log 2>&1 || { tail -30 $(BUILD)/logs/timing_$*.log; false; }
	@grep -h "^esf:" $(BUILD)/logs/timing_$*.log || true

$(BUILD)/reports/congestion.txt: $(BUILD)/3_place.odb $(ROOT)/flow/congestion.tcl
	$(call stage,congestion)
	@{ echo "# Generated by make from the log of flow/congestion.tcl"; \
	  sed -n '/Final congestion report/,/^Total/p' $(BUILD)/logs/congestion.log; } > $@
	@grep -E "^Total" $@ | sed 's/^/esf: congestion: /'

$(BUILD)/reports/3_place.png: $(BUILD)/3_place.odb $(ROOT)/flow/image.tcl $(ROOT)/flow/image.py
	$(call stage,image)
	@$(PYTHON_EXE) $(ROOT)/flow/image.py $(BUILD)/reports/3_place_boxes.txt $@

# Own checks
# They judge the databases as built; make builds a database only when it is missing. The placement and CI
# checks read the repaired database, or the one that PLACE_CHECK_DB names (CI: its own legalised global
# placement after scan stitching).
PLACE_CHECK_DB ?= $(BUILD)/3_place.odb
CHECK = cd $(ROOT) && ESF_CHECK_DB=$(1) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit -threads $(THREADS)

check-floorplan: | $(BUILD)/2_6_slices.odb
	@mkdir -p $(BUILD)/logs
	@$(call CHECK,$(BUILD)/2_6_slices.odb) flow/checks/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^CHECK|^check_" $(BUILD)/logs/check_floorplan.log; exit $$status

check-place: | $(PLACE_CHECK_DB)
	@mkdir -p $(BUILD)/logs
	@$(call CHECK,$(PLACE_CHECK_DB)) flow/checks/check_place.tcl > $(BUILD)/logs/check_place.log 2>&1; status=$$?; \
	  grep -E "^CHECK|^check_" $(BUILD)/logs/check_place.log; exit $$status

check-ci: | $(PLACE_CHECK_DB)
	@mkdir -p $(BUILD)/logs
	@$(call CHECK,$(PLACE_CHECK_DB)) flow/checks/check_ci.tcl > $(BUILD)/logs/check_ci.log 2>&1; status=$$?; \
	  grep -E "^CHECK|^check_|^  " $(BUILD)/logs/check_ci.log; exit $$status

checks: check-floorplan check-place check-ci

# Show that each own check fails on its bad input (tests/cases)
check-fail: | $(BUILD)/2_6_slices.odb $(PLACE_CHECK_DB)
	@cd $(ROOT) && ESF_BUILD=$(BUILD) ESF_PLACE_DB=$(PLACE_CHECK_DB) OPENROAD=$(OPENROAD) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  flow/checks/check_fail.sh

# CI: synthesis through global placement and scan stitching, with the gates and the own checks
ci-place:
	$(ROOT)/flow/ci_place.sh

# CI placement
# CI places the flow's floorplan with flow/ci_global_place.tcl, which leaves out the timing and routability
# modes, so its databases stay in a folder of their own, away from repair and the back end.
CI_BUILD := $(BUILD)/ci
CI_LEGAL := $(CI_BUILD)/3_3_legal.odb
CI_JOBS  ?= $(shell nproc)

define ci_stage
	@mkdir -p $(CI_BUILD)/logs
	@echo "esf: CI stage $(1) ($(notdir $@))"
	@cd $(ROOT) && ESF_BUILD=$(CI_BUILD) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/$(1).tcl \
	  > $(CI_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(CI_BUILD)/logs/$(1).log; false; }
	@grep -h "^esf:" $(CI_BUILD)/logs/$(1).log || true
endef

ci-legal: $(CI_LEGAL)

$(CI_BUILD)/2_6_slices.odb: $(BUILD)/2_6_slices.odb
	@mkdir -p $(CI_BUILD)
	@ln -sfn ../2_6_slices.odb $@
$(CI_BUILD)/3_1_global_place.odb: $(CI_BUILD)/2_6_slices.odb $(ROOT)/flow/ci_global_place.tcl $(ROOT)/flow/global_place.tcl
	$(call ci_stage,ci_global_place)
$(CI_BUILD)/3_2_scan.odb: $(CI_BUILD)/3_1_global_place.odb $(ROOT)/flow/scan.tcl
	$(call ci_stage,scan)
$(CI_LEGAL): $(CI_BUILD)/3_2_scan.odb $(ROOT)/flow/legalise.tcl
	$(call ci_stage,legalise)

# CI's bad inputs and early sign-off run
# The bad inputs of the floorplan check need only the floorplan, so they run beside CI's placement.
ci-floorplan-cases: | $(BUILD)/2_6_slices.odb
	@cd $(ROOT) && ESF_BUILD=$(BUILD) ESF_CASE_JOBS=$(CI_JOBS) OPENROAD=$(OPENROAD) THREADS=1 \
	  flow/checks/check_fail.sh tests/cases/floorplan_*.tcl

ci-place-cases: | $(CI_LEGAL)
	@cd $(ROOT) && ESF_BUILD=$(BUILD) ESF_PLACE_DB=$(CI_LEGAL) ESF_CASE_JOBS=$(CI_JOBS) OPENROAD=$(OPENROAD) THREADS=1 \
	  flow/checks/check_fail.sh tests/cases/place_*.tcl tests/cases/ci_*.tcl

ci-early: | $(CI_LEGAL)
	@cd $(ROOT) && signoff run signoff/esf.toml --early $(CI_LEGAL) --out $(BUILD)/early

clean-flow:
	rm -rf $(BUILD)

# Back end, protocol models
include flow/handoff.mk
include flow/backend.mk
include model/model.mk
include tests/fourstate/fourstate.mk

# Tests that CI runs: the model, the bench with coverage and mutants, the flow through global placement and
# scan stitching with the own checks and the early sign-off run, and the bad inputs of the own checks
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: test test-function

# The bench and the flow run side by side. The bench takes about 5 minutes and the flow about 18, most of
# it in synthesis and the floorplan, which run on one core.
test:
	$(MAKE) --no-print-directory -j 3 model-test test-function ci-place check-fourstate check-fourstate-fail \
	  check-eco-resume check-eco-resume-fail
	@echo "make test: done"

# The ECO rounds' resume after a stop, with a stand-in for OpenROAD (tests/eco/resume.sh, about 30 s), and
# its failure on two bad copies of the rounds script: one that never resumes, and one that resumes whatever
# changed (tests/eco/bad_copy.py)
.PHONY: check-eco-resume check-eco-resume-fail
check-eco-resume:
	@sh tests/eco/resume.sh flow/eco_rounds.sh $(BUILD)/eco_resume

check-eco-resume-fail:
	@mkdir -p $(BUILD)/eco_resume_fail
	@for copy in never always; do \
	  python3 tests/eco/bad_copy.py $$copy flow/eco_rounds.sh $(BUILD)/eco_resume_fail/eco_rounds_$$copy.sh || exit 1; \
	  if sh tests/eco/resume.sh $(BUILD)/eco_resume_fail/eco_rounds_$$copy.sh $(BUILD)/eco_resume_fail/$$copy \
	    > $(BUILD)/eco_resume_fail/$$copy.log 2>&1; then \
	    echo "check-eco-resume-fail: the test passed on the copy that resumes $$copy"; exit 1; fi; \
	  echo "check-eco-resume-fail: detected ($$copy): $$(grep 'eco resume:' $(BUILD)/eco_resume_fail/$$copy.log | grep -v 'stopping at each' | head -1)"; \
	done

test-function:
	signoff run signoff/esf.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/function

# Sign-off: every stage from a clean build to GDS and the views, the whole signoff run, and the own
# checks that signoff does not make
# The own checks run beside the signoff run, whatever it says, and the target fails if either failed.
# SIGNOFF_ARGS passes options to the signoff run, such as --record or --release
SIGNOFF_ARGS ?=

signoff: place views
	@status=0; rm -f $(BUILD)/signoff.status; \
	{ signoff run signoff/esf.toml $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff.status; } 2>&1 | sed -u 's/^/signoff: /' & \
	$(MAKE) --no-print-directory -k checks check-fail check-clock check-clock-fail check-scan check-scan-fail \
	  check-scan-enable check-scan-enable-fail check-final check-final-fail check-fourstate check-fourstate-netlist \
	  check-fourstate-fail placement-report placement-report-fail check-handoff check-handoff-fail || status=1; \
	wait; [ "$$(cat $(BUILD)/signoff.status 2>/dev/null)" = 0 ] || status=1; \
	exit $$status
