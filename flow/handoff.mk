# Hand-off views of esf, the slice placement report and their read-back

HANDOFF_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BACKEND       ?= $(HANDOFF_ROOT)/build/backend
VIEWS         := $(BACKEND)/views
HANDOFF       := $(BACKEND)/handoff
HANDOFF_CHECK := $(BACKEND)/handoff_check
# RUN names the run in the manifest, for example make handoff RUN=route-2
RUN           ?= unnamed
HANDOFF_OR    ?= $(shell command -v openroad)
HANDOFF_STA   ?= $(shell command -v sta)
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: views handoff placement-report placement-report-fail check-handoff check-handoff-fail

# Views: SPEF, LEF abstract, late and early Liberty at SS and FF, SDC of each mode, SRAM reach of the ports
# The view steps run through backend_step of flow/backend.mk, one corner a session.
views: $(VIEWS)/esf.spef $(VIEWS)/esf.lef $(VIEWS)/esf_ss.lib $(VIEWS)/esf_ff.lib $(VIEWS)/esf_ss_early.lib \
       $(VIEWS)/esf_ff_early.lib $(VIEWS)/esf_func.sdc $(VIEWS)/esf_shift.sdc $(VIEWS)/esf_sram_ports.txt

$(VIEWS)/esf.spef: $(BACKEND)/6_final.odb $(HANDOFF_ROOT)/flow/views.tcl
	$(call backend_step,views_spef,ESF_CORNERS=ss ESF_VIEW=spef,flow/views.tcl)

$(VIEWS)/esf.lef: $(BACKEND)/6_final.odb $(HANDOFF_ROOT)/flow/views.tcl
	$(call backend_step,views_lef,ESF_CORNERS=ss ESF_VIEW=lef,flow/views.tcl)

$(VIEWS)/esf_sram_ports.txt: $(BACKEND)/6_final.odb $(HANDOFF_ROOT)/flow/views.tcl
	$(call backend_step,views_sram,ESF_CORNERS=ss ESF_VIEW=sram,flow/views.tcl)

# Timing models of a corner: derated wire delays, then the late model, then the early model from both
# Each step is a session of flow/models.tcl. For esf_ss_early.lib make takes the rule with the shorter stem.
MODEL_SCRIPTS := $(HANDOFF_ROOT)/flow/models.tcl $(HANDOFF_ROOT)/flow/setup.tcl $(HANDOFF_ROOT)/flow/esf.sdc

.PRECIOUS: $(VIEWS)/model_%/wires_late.sdf
$(VIEWS)/model_%/wires_late.sdf: $(VIEWS)/esf.spef $(MODEL_SCRIPTS) $(HANDOFF_ROOT)/flow/derate_wires.py
	$(call backend_step,views_wires_$*,ESF_CORNERS=$* ESF_MODEL=wires,flow/models.tcl)

$(VIEWS)/esf_%.lib: $(VIEWS)/model_%/wires_late.sdf $(HANDOFF_ROOT)/flow/derate_liberty.py
	$(call backend_step,views_lib_$*,ESF_CORNERS=$* ESF_MODEL=late,flow/models.tcl)

$(VIEWS)/esf_%_early.lib: $(VIEWS)/esf_%.lib $(HANDOFF_ROOT)/flow/early_model.py
	$(call backend_step,views_lib_early_$*,ESF_CORNERS=$* ESF_MODEL=early,flow/models.tcl)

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

# Hand-off folder: the views, GDS, netlist and placement report, with a manifest
HANDOFF_FILES := $(addprefix $(HANDOFF)/,esf.gds esf.lef esf.v esf_ss.lib esf_ff.lib esf_ss_early.lib esf_ff_early.lib \
                 esf.spef esf_func.sdc esf_shift.sdc esf_slice_placement.txt)

handoff: $(HANDOFF_FILES) $(VIEWS)/esf_sram_ports.txt
	@cd $(HANDOFF_ROOT) && flow/handoff_manifest.sh $(HANDOFF) "$(RUN)" $(BACKEND) $(VIEWS)/esf_sram_ports.txt
	@echo "handoff: $(HANDOFF) (run $(RUN))"

$(HANDOFF)/esf.gds: $(BACKEND)/6_final.gds
$(HANDOFF)/esf.v: $(BACKEND)/6_final.v
$(HANDOFF)/esf_slice_placement.txt: $(SLICE_REPORT)
$(addprefix $(HANDOFF)/,esf.lef esf_ss.lib esf_ff.lib esf_ss_early.lib esf_ff_early.lib esf.spef esf_func.sdc \
  esf_shift.sdc): $(HANDOFF)/%: $(VIEWS)/%
$(HANDOFF_FILES):
	@mkdir -p $(HANDOFF)
	cp $< $@

# Read-back of the hand-off views
# The flat block (netlist, SPEF) is timed once a corner under the comparison constraints and once under each
# mode's SDC view; the models are then read with a generated test top in OpenROAD and in OpenSTA.
STA_RUN = $(HANDOFF_STA) -no_init -exit -threads $(HANDOFF_THREADS)
define readback_step
	@mkdir -p $(HANDOFF_CHECK)
	@echo "check-handoff: $(1)"
	@cd $(HANDOFF_ROOT) && $(2) > $(HANDOFF_CHECK)/$(1).log 2>&1 || { grep -E "^CHECK|^Error" $(HANDOFF_CHECK)/$(1).log | tail -20; \
	  tail -3 $(HANDOFF_CHECK)/$(1).log; rm -f $@; false; }
	@grep -hE "^CHECK|^handoff:" $(HANDOFF_CHECK)/$(1).log || true
endef
READBACK_FLAT = $(HANDOFF_ROOT)/flow/checks/handoff_flat.tcl $(HANDOFF_ROOT)/flow/checks/handoff_ports.tcl

$(HANDOFF_CHECK)/flat_ports_%.tsv: $(HANDOFF)/esf.v $(HANDOFF)/esf.spef $(READBACK_FLAT)
	$(call readback_step,flat_ports_$*,ESF_CORNERS=$* ESF_HANDOFF=$(HANDOFF) ESF_READBACK=ports ESF_OUT=$@ $(STA_RUN) flow/checks/handoff_flat.tcl)

$(HANDOFF_CHECK)/flat_sdc_%.txt: $(HANDOFF)/esf.v $(HANDOFF)/esf.spef $(HANDOFF)/esf_%.sdc $(READBACK_FLAT)
	$(call readback_step,flat_sdc_$*,ESF_CORNERS=ss ESF_HANDOFF=$(HANDOFF) ESF_READBACK=sdc ESF_MODE=$* ESF_OUT=$@ $(STA_RUN) flow/checks/handoff_flat.tcl)

READBACK_FIGURES := $(HANDOFF_CHECK)/flat_ports_ss.tsv $(HANDOFF_CHECK)/flat_ports_ff.tsv \
                    $(HANDOFF_CHECK)/flat_sdc_func.txt $(HANDOFF_CHECK)/flat_sdc_shift.txt
READBACK = cd $(HANDOFF_ROOT) && ESF_HANDOFF_OR=$(HANDOFF_OR) ESF_HANDOFF_STA=$(HANDOFF_STA) \
           ESF_HANDOFF_THREADS=$(HANDOFF_THREADS) PYTHON_EXE=$(HANDOFF_PYTHON) flow/checks/handoff_readback.sh

check-handoff: handoff $(READBACK_FIGURES)
	@$(READBACK) $(HANDOFF) $(HANDOFF_CHECK)/models $(HANDOFF_CHECK)

# Show that the read-back fails on a broken LEF, a broken late model and a broken early model
# (tests/cases/handoff_*.tcl). Each case is a copy of the hand-off folder with one view replaced by its broken copy.
HANDOFF_CASES := lef_pin_removed:esf.lef liberty_arc_scaled:esf_ss.lib liberty_arc_removed:esf_ss_early.lib

check-handoff-fail: handoff $(READBACK_FIGURES)
	@status=0; for entry in $(HANDOFF_CASES); do \
	  case=$${entry%%:*}; view=$${entry#*:}; \
	  folder=$(HANDOFF_CHECK)/case_$$case; rm -rf $$folder; mkdir -p $$folder; \
	  for file in $(HANDOFF)/*; do [ $$(basename $$file) = $$view ] || ln -s $$file $$folder/; done; \
	  tclsh $(HANDOFF_ROOT)/tests/cases/handoff_$$case.tcl $(HANDOFF)/$$view $$folder/$$view > $$folder/case.log 2>&1 \
	    || { echo "check-handoff-fail: $$case: the broken view could not be made"; status=1; continue; }; \
	  broken=$$(sed -n 's/^case: //p' $$folder/case.log); port=$${broken%% *}; \
	  echo "check-handoff-fail: $$case: $$broken in $$view"; \
	  $(READBACK) $$folder $$folder/models $(HANDOFF_CHECK) > $$folder/readback.log 2>&1; result=$$?; \
	  grep "^CHECK .* FAIL" $$folder/readback.log | grep -F "$$port" | cut -c1-160; \
	  if [ $$result -eq 0 ] || ! grep "^CHECK .* FAIL" $$folder/readback.log | grep -qF "$$port"; then \
	    echo "check-handoff-fail: $$case: the read-back did not fail on $$port"; status=1; \
	  else \
	    echo "check-handoff-fail: $$case: the read-back failed the broken view at $$port, as it must"; \
	  fi; \
	done; exit $$status
