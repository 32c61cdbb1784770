# Scan shift simulation through every chain of the final netlists

SCAN_PORT_DB ?= $(PORT_BUILD)/6_final.odb
SCAN_TOP_DB  ?= $(TOP_BUILD)/6_final.odb
SCAN_OUT     ?= build/scan

# A missing database fails the target. The databases are not prerequisites,
# so that make never starts a flow stage to build them.
scan_run = mkdir -p $(SCAN_OUT) && SCAN_PORT_DB=$(SCAN_PORT_DB) SCAN_TOP_DB=$(SCAN_TOP_DB) \
	bash -o pipefail -c 'bash tests/scan/run.sh $(1) $(SCAN_OUT)/$(1) 2>&1 | tee $(SCAN_OUT)/$(1).log'

.PHONY: scan-sim-port scan-sim-top scan-sim-selftest
scan-sim-port:
	$(call scan_run,port)

scan-sim-top:
	$(call scan_run,top)

scan-sim-selftest:
	$(call scan_run,selftest)
