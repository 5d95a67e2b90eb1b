# Hand-off views of esf and the slice placement report

HANDOFF_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BACKEND       ?= $(HANDOFF_ROOT)/build/backend
VIEWS         := $(BACKEND)/views
HANDOFF_OR    ?= $(shell command -v openroad)
HANDOFF_THREADS ?= 2

.PHONY: views placement-report placement-report-fail

# Views: SPEF, LEF abstract, SS and FF Liberty, SDC of each mode, SRAM reach of the ports
# The view steps run through backend_step of flow/backend.mk, one corner a session.
views: $(VIEWS)/esf.spef $(VIEWS)/esf.lef $(VIEWS)/esf_ss.lib $(VIEWS)/esf_ff.lib $(VIEWS)/esf_func.sdc \
       $(VIEWS)/esf_shift.sdc $(VIEWS)/esf_sram_ports.txt

$(VIEWS)/esf.spef: $(BACKEND)/6_final.odb $(HANDOFF_ROOT)/flow/views.tcl
	$(call backend_step,views_spef,ESF_CORNERS=ss ESF_VIEW=spef,flow/views.tcl)

$(VIEWS)/esf.lef: $(BACKEND)/6_final.odb $(HANDOFF_ROOT)/flow/views.tcl
	$(call backend_step,views_lef,ESF_CORNERS=ss ESF_VIEW=lef,flow/views.tcl)

$(VIEWS)/esf_sram_ports.txt: $(BACKEND)/6_final.odb $(HANDOFF_ROOT)/flow/views.tcl
	$(call backend_step,views_sram,ESF_CORNERS=ss ESF_VIEW=sram,flow/views.tcl)

$(VIEWS)/esf_%.lib: $(VIEWS)/esf.spef $(HANDOFF_ROOT)/flow/views.tcl $(HANDOFF_ROOT)/flow/esf.sdc
	$(call backend_step,views_lib_$*,ESF_CORNERS=$* ESF_VIEW=lib,flow/views.tcl)

$(VIEWS)/esf_%.sdc: $(VIEWS)/esf.spef $(HANDOFF_ROOT)/flow/views.tcl $(HANDOFF_ROOT)/flow/esf.sdc
	$(call backend_step,views_sdc_$*,ESF_CORNERS=ss ESF_VIEW=sdc ESF_MODE=$*,flow/views.tcl)

# Slice placement report of the final database
# The report is kept as .failed when a register lies over the limit, so that make builds no hand-off from it.
SLICE_REPORT := $(BACKEND)/reports/slice_placement.txt
SLICE_RUN     = cd $(HANDOFF_ROOT) && ESF_CHECK_DB=$(1) ESF_REPORT=$(2) $(HANDOFF_OR) -no_init -exit -threads $(HANDOFF_THREADS) \
                flow/checks/slice_report.tcl

placement-report: $(SLICE_REPORT)
	@sed -n 's/^# \(registers\|maximum\)/placement-report: \1/p' $<

$(SLICE_REPORT): $(BACKEND)/6_final.odb $(HANDOFF_ROOT)/flow/checks/slice_report.tcl $(HANDOFF_ROOT)/flow/slices.tcl \
                 $(HANDOFF_ROOT)/flow/plan.tcl
	@mkdir -p $(BACKEND)/reports $(BACKEND)/logs
	@rm -f $@ $@.failed
	@$(call SLICE_RUN,$<,$@.new) > $(BACKEND)/logs/slice_report.log 2>&1; status=$$?; \
	  grep -E "^CHECK|^slice_report:" $(BACKEND)/logs/slice_report.log; \
	  if [ $$status -ne 0 ]; then [ -f $@.new ] && mv $@.new $@.failed; exit 1; fi; mv $@.new $@

# Show that the report fails on a register moved 3 um from its site (tests/cases/report_register_moved.tcl)
placement-report-fail: $(BACKEND)/6_final.odb
	@mkdir -p $(BACKEND)/cases $(BACKEND)/logs
	@cd $(HANDOFF_ROOT) && ESF_CASE_BASE=$< ESF_CASE_SCRIPT=tests/cases/report_register_moved.tcl \
	  ESF_CASE_DB=$(BACKEND)/cases/report_register_moved.odb $(HANDOFF_OR) -no_init -exit flow/checks/make_case.tcl \
	  > $(BACKEND)/logs/case_report_register_moved.log 2>&1 || { tail -5 $(BACKEND)/logs/case_report_register_moved.log; exit 1; }
	@moved=$$(sed -n 's/^case: \(.*\) moved 3 um east$$/\1/p' $(BACKEND)/logs/case_report_register_moved.log); \
	  $(call SLICE_RUN,$(BACKEND)/cases/report_register_moved.odb,$(BACKEND)/cases/slice_placement_moved.txt) \
	  > $(BACKEND)/logs/slice_report_case.log 2>&1; status=$$?; \
	  grep -E "^CHECK" $(BACKEND)/logs/slice_report_case.log; \
	  if [ $$status -eq 0 ] || [ -z "$$moved" ] || ! grep -qF "at $$moved, limit" $(BACKEND)/cases/slice_placement_moved.txt; then \
	    echo "placement-report-fail: the report did not fail on $$moved"; exit 1; fi; \
	  echo "placement-report-fail: the report failed the moved register $$moved, as it must"
