# Thionville-FCJ build

SHELL      := /bin/bash
CONFIG     := signoff/fcj.toml
SIGNOFF_J  ?= 8

.PHONY: all test ci flow-tests early model signoff own-checks image clean

all: place

include flow/flow.mk
-include flow/backend.mk

# function checks: lock, design description, testbench, coverage, mutants and the planted faults
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_J) --out build/signoff/test

# continuous integration: function checks, the flow through global placement with its checks, early sign-off
ci: test flow-ci flow-tests early

# tests of the flow's own helpers
flow-tests:
	tests/spef_merge/run.sh

early: $(FLOW_BUILD)/4_2_scan.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/4_2_scan.odb -j $(SIGNOFF_J) --out build/signoff/early

# Murphi models, run outside CI
model:
	$(MAKE) -C model

# own short checks of what signoff does not measure
own-checks: views
	@status=0; \
	  $(MAKE) backend-checks || status=1; \
	  scripts/xcheck.sh || status=1; \
	  scripts/scan_shift.sh $(FLOW_BUILD)/views/fcj.v $(FLOW_BUILD)/scan_chains.json || status=1; \
	  tclsh scripts/check_models.tcl $(FLOW_BUILD)/views || status=1; \
	  exit $$status

# Full sign-off from a clean checkout: GDS and views of the routed database after the timing ECO, then the
# command and the own checks side by side, since both only read the final results
signoff: gds views
	signoff run $(CONFIG) --record -j $(SIGNOFF_J) --out build/signoff/fcj > build/signoff.log 2>&1 & pid=$$!; \
	  status=0; $(MAKE) own-checks || status=1; \
	  wait $$pid || status=1; cat build/signoff.log; exit $$status

# the README's layout picture, from the final database
image: $(FLOW_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl > $(FLOW_LOGS)/layout_image.log 2>&1

clean: clean-flow
	rm -rf build/signoff build/model
