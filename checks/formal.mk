FORMAL_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FORMAL_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FORMAL_BUILD ?= $(FORMAL_HOME)/build/checks/formal
FORMAL_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

.PHONY: check-scan-enable check-table-gate

# SCAN ENABLE REGISTERS
# Functional sign-off holds every scan enable register at 0, which rests on
# this proof. sby reads its files from the project's root and fails on a
# counterexample or an undecided proof.
check-scan-enable:
	mkdir -p $(FORMAL_BUILD)
	cd $(FORMAL_HOME) && FORMAL_PLATFORM=$(FORMAL_PLATFORM) \
	  sby -f -d $(FORMAL_BUILD)/scan_enable checks/formal/scan_enable.sby > $(FORMAL_BUILD)/scan_enable.log 2>&1 || \
	  { grep -E 'summary|DONE|ERROR' $(FORMAL_BUILD)/scan_enable.log | tail -20; echo "FAIL scan enable: see $(FORMAL_BUILD)/scan_enable.log"; exit 1; }
	grep -E 'summary: successful proof|DONE' $(FORMAL_BUILD)/scan_enable.log

# ACTIVE-EDGE TABLE GATES
# The tail slot's clock runs whether or not a word is written. The gate task
# holds the head and every slot below the count to the table as it was before
# that change, and assumes that no read finds the table empty, which the count
# task proves on the sequencer. Both tasks must end in a proof.
check-table-gate:
	mkdir -p $(FORMAL_BUILD)
	cd $(FORMAL_HOME) && \
	  timeout 900 sby -j 2 -f --prefix $(FORMAL_BUILD)/table checks/formal/table_gate.sby > $(FORMAL_BUILD)/table_gate.log 2>&1 || \
	  { grep -E 'summary|DONE|ERROR' $(FORMAL_BUILD)/table_gate.log | tail -20; echo "FAIL table gate: see $(FORMAL_BUILD)/table_gate.log"; exit 1; }
	test $$(grep -c 'summary: successful proof' $(FORMAL_BUILD)/table_gate.log) -eq 2 || \
	  { echo "FAIL table gate: not both tasks proved, see $(FORMAL_BUILD)/table_gate.log"; exit 1; }
	grep -E 'DONE' $(FORMAL_BUILD)/table_gate.log

.DEFAULT_GOAL := $(FORMAL_DEFAULT_GOAL)
