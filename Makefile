# Thionville-FCJ build

SHELL      := /bin/bash
CONFIG     := signoff/fcj.toml
BUILD      := build/fcj
SIGNOFF_J  ?= 8

.PHONY: all test ci early checks model signoff clean

all: place

# function checks: lock, design description and testbench
test:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_J) --out build/signoff/test

# continuous integration: function checks, flow through global placement, early sign-off, floorplan targets
ci: test early checks

early: $(BUILD)/3_3_place_gp.odb
	signoff run $(CONFIG) --early $(BUILD)/3_3_place_gp.odb -j $(SIGNOFF_J) --out build/signoff/early

checks: $(BUILD)/3_3_place_gp.odb
	openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# Murphi models, run outside CI
model:
	$(MAKE) -C model

# full sign-off from a clean checkout
signoff: place
	signoff run $(CONFIG) -j $(SIGNOFF_J)

clean:
	rm -rf $(BUILD) build/signoff

-include flow/flow.mk
