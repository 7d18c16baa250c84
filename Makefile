# Chagres-ROB build. Each stage writes its own folder under build/.

.PHONY: all clean

all: flow

include make/sim.mk
include make/model.mk
include make/flow.mk
include make/backend.mk

clean:
	rm -rf build/*

# Continuous integration: the hole timer's unit bench, then lock, design,
# bench, coverage and mutants, beside the flow through global placement,
# then the early sign-off on the placed database and the floorplan check
# with its self-tests. CI places without timing-driven net weights: their
# two trial repairs take about 40 of the 42 minutes of global placement
# (place-15), and the checks that CI makes on the placed database do not
# depend on them.
.PHONY: ci ci-function ci-place

ci:
	$(MAKE) -j 2 ci-function ci-place PLACE_TIMING_DRIVEN=0
	signoff run signoff/rob.toml --early build/place/global.odb -j 8 --out build/signoff/ci-early

ci-function: sim-unit
	signoff run signoff/rob.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function

ci-place: flow-ci
	$(MAKE) check-floorplan-selftest check-outline-selftest
