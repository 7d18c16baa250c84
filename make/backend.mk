# back-end targets: clock tree, routing, ECO, final database, hand-off views,
# the project's own checks and the full sign-off
#
# Stages follow make/flow.mk: build/STAGE/inputs.sha hashes the stage's
# inputs and moves only when they change, so a stage is redone from the one
# whose script, settings or input changed.

BACKEND_SETTINGS := build/tech/inputs.sha flow/config.tcl flow/legalize.tcl constraints/rob_func.sdc
CTS_INPUTS := $(BACKEND_SETTINGS) flow/cts.tcl build/place/rob.odb
ROUTE_INPUTS := $(BACKEND_SETTINGS) flow/route.tcl flow/layer_adjustments.tcl build/cts/rob.odb
DETAIL_ROUTE_INPUTS := $(BACKEND_SETTINGS) flow/route.tcl build/route/global.odb
ECO_INPUTS := $(BACKEND_SETTINGS) flow/eco.tcl flow/layer_adjustments.tcl build/route/rob.odb build/route/rob.spef
FINISH_INPUTS := $(BACKEND_SETTINGS) flow/finish.tcl build/eco/rob.odb
VIEWS_INPUTS := $(BACKEND_SETTINGS) flow/views.tcl flow/timing_model.tcl build/final/rob.odb build/final/rob.gds

CHECKS_DIR := build/checks
SCAN_REPORT := build/place/reports/scan_chains.txt
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: cts route route-global eco finish views checks checks-selftest signoff \
  check-no-slvt check-hold-buffers check-clock-slew check-power-ratio check-scan-shift check-four-state check-views \
  selftest-no-slvt selftest-hold-buffers selftest-clock-slew selftest-power-ratio selftest-scan-shift \
  selftest-four-state selftest-views

# clock tree
cts: build/cts/rob.odb
build/cts/inputs.sha: FORCE build/place/rob.odb
	$(call content_stamp,$(CTS_INPUTS),)
build/cts/rob.odb: build/cts/inputs.sha
	$(call run_logged,build/cts/cts.log,$(OPENROAD) flow/cts.tcl)
	@cat build/cts/reports/clock.txt build/cts/reports/timing.txt

# routing and extraction: global route and repair, then detailed route
route: build/route/rob.odb
route-global: build/route/global.odb
build/route/inputs.sha: FORCE build/cts/rob.odb
	$(call content_stamp,$(ROUTE_INPUTS),)
build/route/global.odb: build/route/inputs.sha
	$(call run_logged,build/route/global.log,env ROUTE_STEP=global $(OPENROAD) flow/route.tcl)
	@cat build/route/reports/global_timing.txt
build/route/detail.sha: FORCE build/route/global.odb
	$(call content_stamp,$(DETAIL_ROUTE_INPUTS),)
build/route/rob.odb build/route/rob.spef &: build/route/detail.sha
	$(call run_logged,build/route/route.log,env ROUTE_STEP=detail $(OPENROAD) flow/route.tcl)
	@cat build/route/reports/timing.txt

# scripted ECO on the routed database: threshold swaps and sizing, the
# changed nets routed again and the design extracted again
eco: build/eco/rob.odb
build/eco/inputs.sha: FORCE build/route/rob.odb
	$(call content_stamp,$(ECO_INPUTS),)
build/eco/rob.odb build/eco/rob.spef &: build/eco/inputs.sha
	$(call run_logged,build/eco/eco.log,$(OPENROAD) flow/eco.tcl)
	@cat build/eco/reports/timing.txt

# fill, final database, DEF, netlist, GDS and picture
finish: build/final/rob.gds
build/final/inputs.sha: FORCE build/eco/rob.odb
	$(call content_stamp,$(FINISH_INPUTS),)
build/final/rob.odb build/final/rob.gds build/final/rob.v &: build/final/inputs.sha
	$(call run_logged,build/final/finish.log,env QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl)
	@grep -E 'ERROR|All LEF cells' build/final/reports/stream.log || true

# hand-off views, one session for the abstract and one for each timing corner
VIEW_CORNERS := ss tt ff
views: build/views/rob_ff.lib
build/views/inputs.sha: FORCE build/final/rob.gds
	$(call content_stamp,$(VIEWS_INPUTS),)
build/views/rob.lef: build/views/inputs.sha
	$(call run_logged,build/views/abstract.log,env VIEW_STEP=abstract $(OPENROAD) flow/views.tcl)
build/views/rob_shift.sdc: build/views/rob.lef
	$(call run_logged,build/views/shift_sdc.log,env VIEW_STEP=shift_sdc $(OPENROAD) flow/views.tcl)
build/views/rob_ss.lib build/views/rob_ss_min.lib &: build/views/rob_shift.sdc
	$(call run_logged,build/views/liberty_ss.log,env VIEW_STEP=liberty VIEW_CORNER=ss $(OPENROAD) flow/views.tcl)
build/views/rob_tt.lib build/views/rob_tt_min.lib &: build/views/rob_ss.lib
	$(call run_logged,build/views/liberty_tt.log,env VIEW_STEP=liberty VIEW_CORNER=tt $(OPENROAD) flow/views.tcl)
build/views/rob_ff.lib build/views/rob_ff_min.lib &: build/views/rob_tt.lib
	$(call run_logged,build/views/liberty_ff.log,env VIEW_STEP=liberty VIEW_CORNER=ff $(OPENROAD) flow/views.tcl)

# project checks on the final layout
checks: check-no-slvt check-hold-buffers check-clock-slew check-power-ratio check-scan-shift check-four-state \
  check-views

# the hand-off views opened as the top owner would: LEF pins against the GDS,
# then the LEF and the SS timing model in a wrapper against flat timing
build/views/open/block.txt: build/views/rob_ff.lib
	@mkdir -p build/views/open
	@env VIEW_STEP=block $(OPENROAD) scripts/views/open_views.tcl > build/views/open/block.log 2>&1; \
	  status=$$?; grep '^open_views' build/views/open/block.log; exit $$status
check-views: build/views/open/block.txt
	$(PYTHON_KLAYOUT) scripts/views/lef_gds_pins.py build/views/rob.lef build/views/rob.gds
	@env VIEW_STEP=wrapper $(OPENROAD) scripts/views/open_views.tcl > build/views/open/wrapper.log 2>&1; \
	  status=$$?; grep '^open_views' build/views/open/wrapper.log; cat build/views/open/wrapper.txt; exit $$status

$(CHECKS_DIR)/cells.v: build/tech/tech.tcl scripts/checks/sim_cells.tcl $(wildcard rtl/macro_models/*.v)
	tclsh scripts/checks/sim_cells.tcl build/tech $@

check-no-slvt: build/final/rob.gds
	$(PYTHON_KLAYOUT) scripts/checks/no_slvt.py build/tech build/final/rob.v build/final/rob.gds

check-hold-buffers: build/final/rob.odb
	env CHECK_DB=build/final/rob.odb $(OPENROAD) scripts/checks/hold_buffer_share.tcl

# Every mode at every corner, on the views' extraction of the final layout.
check-clock-slew: build/views/rob_ff.lib
	@for sdc in constraints/rob_func.sdc constraints/rob_shift.sdc; do \
	  for corner in $(VIEW_CORNERS); do \
	    env CHECK_DB=build/final/rob.odb CHECK_SPEF=build/views/rob_$$corner.spef CHECK_CORNER=$$corner \
	      CHECK_SDC=$$sdc $(OPENROAD) scripts/checks/clock_slew.tcl | grep '^clock_slew' || exit 1; \
	  done; \
	done

check-power-ratio: build/views/rob_ff.lib $(CHECKS_DIR)/cells.v
	tclsh scripts/checks/power_ratio.tcl $(CHECKS_DIR)/power build/final/rob.v $(CHECKS_DIR)/cells.v \
	  build/final/rob.odb build/views/rob_tt.spef

check-scan-shift: build/final/rob.v $(CHECKS_DIR)/cells.v
	tclsh scripts/checks/scan_shift.tcl $(CHECKS_DIR)/scan build/final/rob.v $(CHECKS_DIR)/cells.v $(SCAN_REPORT)

check-four-state: build/final/rob.v $(CHECKS_DIR)/cells.v
	tclsh scripts/checks/four_state.tcl rtl $(CHECKS_DIR)/four_state_rtl
	tclsh scripts/checks/four_state.tcl netlist $(CHECKS_DIR)/four_state_netlist build/final/rob.v $(CHECKS_DIR)/cells.v

# Each check must fail on a bad input: these targets pass only when it does.
checks-selftest: selftest-no-slvt selftest-hold-buffers selftest-clock-slew selftest-power-ratio \
  selftest-scan-shift selftest-four-state selftest-views

# $(call expect_failure,NAME,REASON,COMMAND): pass when COMMAND fails and
# its output names the expected reason
define expect_failure
	@mkdir -p $(CHECKS_DIR)/selftest
	@if $(3) > $(CHECKS_DIR)/selftest/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	elif grep -q '$(2)' $(CHECKS_DIR)/selftest/$(1).log; then \
	  grep -m 1 '$(2)' $(CHECKS_DIR)/selftest/$(1).log; echo "$(1): failed as expected"; \
	else \
	  tail -5 $(CHECKS_DIR)/selftest/$(1).log; echo "$(1): failed for another reason"; exit 1; \
	fi
endef

# an SLVT inverter in the netlist, then an SLVT cell placed in the GDS
selftest-no-slvt: build/final/rob.gds
	$(call expect_failure,no_slvt_netlist,outside the set-up,$(PYTHON_KLAYOUT) scripts/checks/no_slvt.py build/tech tests/cases/no_slvt_bad.v build/final/rob.gds)
	$(PYTHON_KLAYOUT) -c "import klayout.db as db; layout = db.Layout(); layout.read('build/final/rob.gds'); \
	  top = layout.top_cell(); slvt = layout.create_cell('INVx1_ASAP7_75t_SL'); \
	  top.insert(db.CellInstArray(slvt.cell_index(), db.Trans())); layout.write('$(CHECKS_DIR)/selftest/slvt.gds')"
	$(call expect_failure,no_slvt_gds,outside the set-up,$(PYTHON_KLAYOUT) scripts/checks/no_slvt.py build/tech build/final/rob.v $(CHECKS_DIR)/selftest/slvt.gds)

# extra buffers named as hold repair names them, a quarter of the cell area
selftest-hold-buffers: build/final/rob.odb
	@mkdir -p $(CHECKS_DIR)/selftest
	env CHECK_DB=build/final/rob.odb BAD_DB=$(CHECKS_DIR)/selftest/hold.odb $(OPENROAD) scripts/checks/hold_buffer_bad.tcl
	$(call expect_failure,hold_buffer_share,FAIL: [0-9]* hold buffers,env CHECK_DB=$(CHECKS_DIR)/selftest/hold.odb $(OPENROAD) scripts/checks/hold_buffer_share.tcl)

# the functional SDC with a 5 ps clock-path limit
selftest-clock-slew: build/views/rob_ff.lib
	$(call expect_failure,clock_slew,pins over,env CHECK_DB=build/final/rob.odb CHECK_SPEF=build/views/rob_ss.spef CHECK_CORNER=ss \
	  CHECK_SDC=tests/cases/clock_slew_tight.sdc $(OPENROAD) scripts/checks/clock_slew.tcl)

# the full-load run taken for idle and the idle run for full load
selftest-power-ratio: build/views/rob_ff.lib $(CHECKS_DIR)/cells.v
	$(call expect_failure,power_ratio,FAIL: idle .* ratio,tclsh scripts/checks/power_ratio.tcl $(CHECKS_DIR)/power_swapped build/final/rob.v \
	  $(CHECKS_DIR)/cells.v build/final/rob.odb build/views/rob_tt.spef workload idle)

# the first scan flop of the netlist with its scan input tied low
selftest-scan-shift: build/final/rob.v $(CHECKS_DIR)/cells.v
	@mkdir -p $(CHECKS_DIR)/selftest
	perl -0pe 's/\.SI\([^()]*\)/.SI(1'"'"'b0)/' build/final/rob.v > $(CHECKS_DIR)/selftest/broken_chain.v
	$(call expect_failure,scan_shift,SCAN_SHIFT FAIL:,tclsh scripts/checks/scan_shift.tcl $(CHECKS_DIR)/selftest/scan \
	  $(CHECKS_DIR)/selftest/broken_chain.v $(CHECKS_DIR)/cells.v $(SCAN_REPORT))

# the LEF with its first M4 pin moved 5 um up, then with clk_ts renamed to
# a pin that the timing model does not have
selftest-views: build/views/open/block.txt
	@mkdir -p $(CHECKS_DIR)/selftest/views
	perl -0pe 's/(LAYER M4 ;\s*RECT\s+[-0-9.]+ )([-0-9.]+)( [-0-9.]+ )([-0-9.]+)/$$1.($$2+5).$$3.($$4+5)/e' \
	  build/views/rob.lef > $(CHECKS_DIR)/selftest/views/moved_pin.lef
	$(call expect_failure,views_pins,no GDS label on its LEF shapes,$(PYTHON_KLAYOUT) scripts/views/lef_gds_pins.py \
	  $(CHECKS_DIR)/selftest/views/moved_pin.lef build/views/rob.gds)
	cp build/views/rob_ss.lib build/views/rob_ss_min.lib build/views/rob_func.sdc $(CHECKS_DIR)/selftest/views/
	mkdir -p $(CHECKS_DIR)/selftest/views/open && cp build/views/open/block.txt $(CHECKS_DIR)/selftest/views/open/
	perl -0pe 's/PIN clk_ts\n(.*?)END clk_ts\n/PIN spare_in\n$$1END spare_in\n/s' build/views/rob.lef \
	  > $(CHECKS_DIR)/selftest/views/rob.lef
	$(call expect_failure,views_model,LEF pins without a Liberty pin,env VIEW_STEP=wrapper \
	  VIEWS_DIR=$(CHECKS_DIR)/selftest/views $(OPENROAD) scripts/views/open_views.tcl)

# a stand-in with an output register that no reset reaches
selftest-four-state:
	$(call expect_failure,four_state,FOUR_STATE FAIL:,tclsh scripts/checks/four_state.tcl files $(CHECKS_DIR)/selftest/four_state \
	  tests/cases/four_state_bad.sv)

# the full sign-off and the project's own checks; SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
# The own checks and their self-tests run even when the sign-off fails, and each
# runs even when another fails (three at a time: the Verilator builds take
# about 17 minutes each); make signoff fails if anything did.
signoff: views
	@status=0; \
	signoff run signoff/rob.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k -j 3 checks checks-selftest || status=1; \
	exit $$status
