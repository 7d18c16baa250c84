# Chagres-ROB build. Each stage writes its own folder under build/.

.PHONY: all sim model synth place flow signoff ci clean

all: flow

include make/sim.mk
include make/model.mk
include make/flow.mk

clean:
	rm -rf build/*
