# Chagres-ROB build. Each stage writes its own folder under build/.

.PHONY: all sim model synth place flow signoff ci clean

all: flow

include make/sim.mk
include make/model.mk
include make/flow.mk

clean:
	rm -rf build/*

# Continuous integration: bench, mutants, flow through global placement,
# early sign-off on the placed database and the floorplan check.
ci:
	signoff run signoff/rob.toml --only lock,design,bench -j 8 --out build/signoff/ci-function
	$(MAKE) flow-ci
	signoff run signoff/rob.toml --early build/gpl/rob.odb -j 8 --out build/signoff/ci-early
	$(MAKE) check-floorplan
