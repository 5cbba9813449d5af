# Scan shift simulation of the final netlists, included from the project's Makefile

SCAN_DIR ?= build/scan
SCAN_LANE_NETLIST = $(FLOW_BUILD)/lane/final.v
SCAN_TOP_NETLIST = $(or $(TOP_DIR),build/flowtop/top)/final.v
SCAN_RUN = FLOW_HOME=$(FLOW_HOME) tests/scan/run.sh

.PHONY: scan-lane scan-top test-scan

# NETLIST names another netlist of the level, and LANE_NETLIST another lane under the top.
scan-lane:
	$(SCAN_RUN) --level lane --netlist $(or $(NETLIST),$(SCAN_LANE_NETLIST)) --out $(SCAN_DIR)/lane

scan-top:
	$(SCAN_RUN) --level top --netlist $(or $(NETLIST),$(SCAN_TOP_NETLIST)) \
	  --lane-netlist $(or $(LANE_NETLIST),$(SCAN_LANE_NETLIST)) --out $(SCAN_DIR)/top

# Each mutant of the lane netlist must fail, and for its own reason: a cut
# chain breaks the trace, exchanged scan inputs leave flops off the chains,
# and a flop with its scan enable tied low returns the wrong bits.
test-scan:
	@mkdir -p $(SCAN_DIR)
	@for case in "cut:FAIL chain [0-9]*: a break" "swap:scan flops are on no chain" \
	    "enable:FAIL chain [0-9]*: [0-9]* flops, [1-9][0-9]* mismatches"; do \
	  kind=$${case%%:*}; \
	  log=$(SCAN_DIR)/lane-$$kind.log; \
	  if $(SCAN_RUN) --level lane --netlist $(or $(NETLIST),$(SCAN_LANE_NETLIST)) \
	      --out $(SCAN_DIR)/lane-$$kind --bad $$kind > $$log 2>&1; then \
	    echo "test-scan: the $$kind mutant passed the check, log $$log"; exit 1; \
	  fi; \
	  if ! grep -q "$${case#*:}" $$log; then \
	    tail -n 5 $$log; echo "test-scan: the $$kind mutant failed for another reason, log $$log"; exit 1; \
	  fi; \
	  echo "test-scan: $$kind mutant fails: $$(grep -m 1 "$${case#*:}" $$log)"; \
	done
