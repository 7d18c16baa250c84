# Testbench build and runs with Verilator, as the sign-off bench check does

SIM_DIR := build/tb/sim
SIM_BIN := $(SIM_DIR)/obj/Vrob_tb
SIM_JSON = python3 -c "import json, sys; d = json.load(open('design.json')); print($(1))"
SIM_RTL := $(shell $(call SIM_JSON,' '.join(d['files'])))
SIM_BENCH := $(shell $(call SIM_JSON,' '.join(d['bench']['files'])))
SIM_INC := $(shell $(call SIM_JSON,' '.join('-I' + i for i in d['bench'].get('inc', []))))
SIM_PERIOD := $(shell $(call SIM_JSON,d['clocks'][0]['period_ns']))
SIM_MODELS := $(wildcard rtl/macro_models/*.v) tb/cells/ICGx2_ASAP7_75t_R.v
SIM_THREADS ?= 3

.PHONY: sim sim-build sim-one sim-unit

sim-build: $(SIM_BIN)

$(SIM_BIN): design.json $(SIM_RTL) $(SIM_BENCH) $(wildcard tb/*.svh) $(SIM_MODELS)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique \
	  --top-module rob_tb $(SIM_INC) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) \
	  -Mdir $(SIM_DIR)/obj -j $(SIM_THREADS) > $(SIM_DIR)/build.log 2>&1 || (tail -n 40 $(SIM_DIR)/build.log; exit 1)

# One line per plusargs entry of design.json
$(SIM_DIR)/plusargs.txt: design.json
	mkdir -p $(SIM_DIR)
	$(call SIM_JSON,'\n'.join(d['bench']['plusargs'])) > $@

# A run passes when its last own line is BENCH PASS and nothing failed. The
# recipe sets bin and dir, the binary and the folder of its logs.
define SIM_RUN
name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
log=$$dir/$$name.log; \
start=$$(date +%s.%N); \
timeout 300 ./$$bin $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
code=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -v '^- ' $$log | tail -n 1); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
  pass=$$((pass + 1)); printf 'pass  %-40s %6.2f s\n' "$$name" "$$seconds"; \
else \
  fail=$$((fail + 1)); printf 'FAIL  %-40s %6.2f s  %s\n' "$$name" "$$seconds" "$$log"; \
  grep -m 5 'BENCH ERROR\|%Error' $$log | sed 's/^/      /'; \
fi;
endef

sim: $(SIM_BIN) $(SIM_DIR)/plusargs.txt
	@pass=0; fail=0; bin=$(SIM_BIN); dir=$(SIM_DIR); \
	while IFS= read -r args; do \
	  $(SIM_RUN) \
	done < $(SIM_DIR)/plusargs.txt; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

sim-one: $(SIM_BIN) $(SIM_DIR)/plusargs.txt
	@test -n "$(TEST)" || (echo "usage: make sim-one TEST=name"; exit 2)
	@pass=0; fail=0; bin=$(SIM_BIN); dir=$(SIM_DIR); \
	args=$$(grep -E -- '^\+test=$(TEST)( |$$)' $(SIM_DIR)/plusargs.txt || echo "+test=$(TEST)"); \
	$(SIM_RUN) \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# Unit testbench of the hole timer. A skew between the bits of the slot count
# crossing cannot occur in a whole-block two-state simulation, so this bench
# forces one on the timer alone.
UNIT_DIR := build/tb/unit
UNIT_BIN := $(UNIT_DIR)/obj/Vrob_hole_timer_tb

$(UNIT_BIN): design.json $(SIM_RTL) tb/rob_hole_timer_tb.sv $(SIM_MODELS)
	mkdir -p $(UNIT_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique \
	  --top-module rob_hole_timer_tb $(SIM_RTL) $(SIM_MODELS) tb/rob_hole_timer_tb.sv \
	  -Mdir $(UNIT_DIR)/obj -j $(SIM_THREADS) > $(UNIT_DIR)/build.log 2>&1 || (tail -n 40 $(UNIT_DIR)/build.log; exit 1)

sim-unit: $(UNIT_BIN)
	@pass=0; fail=0; bin=$(UNIT_BIN); dir=$(UNIT_DIR); args=+test=hole_timer; \
	$(SIM_RUN) \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
