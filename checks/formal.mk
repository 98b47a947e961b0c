FORMAL_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FORMAL_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FORMAL_BUILD ?= $(FORMAL_HOME)/build/checks/formal
FORMAL_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

.PHONY: check-scan-enable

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

.DEFAULT_GOAL := $(FORMAL_DEFAULT_GOAL)
