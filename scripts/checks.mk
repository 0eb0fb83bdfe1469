SHELL := /bin/bash
CHECKS_LOG := build/checks
CHECKS_RESULTS := build/flow/results/ihp-sg13g2/spey_dfe/base

# Empty arguments let each script pick the latest database or netlist there is.
XRESET_NETLIST ?= $(wildcard $(CHECKS_RESULTS)/6_final.v)
SCAN_ODB ?=
CLOCK_ODB ?=
TM2_GDS ?= $(CHECKS_RESULTS)/6_final.gds
REF_IHP_NETLIST ?=
REF_SKY130_NETLIST ?=

.PHONY: checks check-xreset check-scan check-tm2 check-clocks check-ref

checks: check-xreset check-scan check-tm2 check-clocks check-ref

check-xreset:
	@mkdir -p $(CHECKS_LOG)
	set -o pipefail; scripts/xcheck_reset.sh 2>&1 | tee $(CHECKS_LOG)/xreset_rtl.log
	if [ -n "$(XRESET_NETLIST)" ]; then \
	  set -o pipefail; scripts/xcheck_reset.sh $(XRESET_NETLIST) 2>&1 | tee $(CHECKS_LOG)/xreset_netlist.log; \
	else \
	  echo "check-xreset: no final netlist yet, RTL only"; \
	fi

check-scan:
	@mkdir -p $(CHECKS_LOG)
	set -o pipefail; scripts/scan_shift.sh $(SCAN_ODB) 2>&1 | tee $(CHECKS_LOG)/scan.log

check-tm2:
	@mkdir -p $(CHECKS_LOG)
	set -o pipefail; $(PYTHON_EXE) scripts/check_tm2.py $(TM2_GDS) --markers $(CHECKS_LOG)/tm2.lyrdb 2>&1 \
	  | tee $(CHECKS_LOG)/tm2.log

check-clocks:
	@mkdir -p $(CHECKS_LOG)
	set -o pipefail; scripts/clock_report.sh $(CLOCK_ODB) 2>&1 | tee $(CHECKS_LOG)/clocks.log

check-ref:
	@mkdir -p $(CHECKS_LOG)
	set -o pipefail; scripts/compare_ref.sh $(REF_IHP_NETLIST) $(REF_SKY130_NETLIST) 2>&1 | tee $(CHECKS_LOG)/ref.log
