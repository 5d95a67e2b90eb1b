# Four-state reset test of the RTL and the final netlist

FOURSTATE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FOURSTATE_WORK    ?= $(FOURSTATE_ROOT)/build/fourstate
FOURSTATE_NETLIST ?= $(BACKEND)/6_final.v
FOURSTATE_CHAINS  ?= $(dir $(FOURSTATE_NETLIST))scan_chains.txt
FOURSTATE_RUN     := $(FOURSTATE_ROOT)/tests/fourstate/run_fourstate.sh

.PHONY: check-fourstate check-fourstate-netlist check-fourstate-fail

check-fourstate:
	@$(FOURSTATE_RUN) rtl $(FOURSTATE_WORK)/rtl $(FOURSTATE_ROOT)

# The netlist is judged as built; make builds it only when it is missing.
check-fourstate-netlist: | $(FOURSTATE_NETLIST)
	@$(FOURSTATE_RUN) netlist $(FOURSTATE_WORK)/netlist $(FOURSTATE_NETLIST) $(FOURSTATE_CHAINS)

# Show that the test fails on an RTL copy whose ERR_STATUS register has no reset
check-fourstate-fail:
	@rm -rf $(FOURSTATE_WORK)/bad_source
	@python3 $(FOURSTATE_ROOT)/tests/fourstate/drop_reset.py $(FOURSTATE_ROOT) $(FOURSTATE_WORK)/bad_source
	@$(FOURSTATE_RUN) rtl $(FOURSTATE_WORK)/bad $(FOURSTATE_WORK)/bad_source 2>&1 | tee $(FOURSTATE_WORK)/bad.log; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -eq 0 ]; then echo "check-fourstate-fail: the test passed the copy without the reset"; exit 1; fi; \
	  if ! grep -q "X on irq" $(FOURSTATE_WORK)/bad.log; then \
	    echo "check-fourstate-fail: the test failed, but not on irq"; exit 1; fi; \
	  echo "check-fourstate-fail: the test failed the copy without the reset of err_status on irq, as it must"
