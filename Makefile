include tools/tools.mk
include tools/sim.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LANES ?= 4
BUILD ?= build/rfe
ECO_BUILD ?= build/rfe_eco
RTL ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW := flow/settings.tcl flow/libraries.tcl flow/checks.tcl
LATE_FLOW := flow/settings.tcl flow/corners.tcl flow/checks.tcl flow/report_stage.tcl flow/extraction.tcl
CHECK_DEF ?= $(BUILD)/4_gpl.def

# GDS
# The kit's own layouts of the cells and SRAMs replace the LEF abstracts.
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
GDS_LIBRARIES := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(SRAMS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(sram).lef $(KIT_REF)/sg13g2_sram/lef/$(sram).lef)))
KLAYOUT := klayout

export BUILD_DIR := $(BUILD)
export SDC_FILE := $(FUNC_SDC)

# SPEED GRADE
# The layouts are built at the faster speed grade, clk_core at 7.5 ns (133 MHz),
# and signed off at both grades. The SDCs take the period from CORE_PERIOD.
CORE_PERIOD ?= 7.5
export CORE_PERIOD

THREADS ?= 8

.PHONY: signoff ci configs early-133 model bench unit unit-case views early synth floorplan pdn place cts recover route repair final gds ci-flow equiv picture floorplan-picture floorplan-picture-cases check-floorplan check-floorplan-cases ci-flow-cases clock-report clock-report-case FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/5_dpl.odb
cts: $(BUILD)/6_cts.odb
recover: $(BUILD)/6_recover.odb
route: $(BUILD)/6_route.odb
repair: $(BUILD)/6_repair.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
ci-flow: $(BUILD)/4_gpl.odb

FORCE:

# CONTENT STAMPS
# Each stage reruns when the checksums of its inputs change. A stamp is
# rewritten only when its contents differ, so dates alone redo nothing.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ echo "LANES=$(LANES) CORE_PERIOD=$(CORE_PERIOD)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/1_synth.sum: $(RTL) $(FUNC_SDC) flow/settings.tcl tools/synth.tcl
$(BUILD)/2_floorplan.sum: $(BUILD)/1_synth.v $(FLOW) $(FUNC_SDC) flow/floorplan.tcl flow/scan_swap.tcl flow/pin_places.tcl
$(BUILD)/3_pdn.sum: $(BUILD)/2_floorplan.odb $(FLOW) flow/pdn.tcl
$(BUILD)/4_gpl.sum: $(BUILD)/3_pdn.odb $(FLOW) $(FUNC_SDC) flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/capture_strips.tcl flow/fusion_lanes.tcl flow/tie_sharing.tcl
$(BUILD)/5_dpl.sum: $(BUILD)/4_gpl.odb $(FLOW) $(FUNC_SDC) flow/detail_place.tcl flow/capture_moves.tcl flow/report_timing.tcl
$(BUILD)/6_cts.sum: $(BUILD)/5_dpl.odb $(LATE_FLOW) $(FUNC_SDC) flow/cts.tcl flow/capture_moves.tcl flow/sram_lead.tcl flow/sram_hold.tcl
$(BUILD)/6_recover.sum: $(BUILD)/6_cts.odb $(LATE_FLOW) $(FUNC_SDC) $(SHIFT_SDC) flow/recover.tcl flow/recover_shift.tcl flow/recover_common.tcl flow/sram_hold.tcl
$(BUILD)/6_route.sum: $(BUILD)/6_recover.odb $(LATE_FLOW) $(FUNC_SDC) flow/route.tcl flow/sram_hold.tcl
$(BUILD)/6_repair.sum: $(BUILD)/6_route.odb $(LATE_FLOW) $(FUNC_SDC) flow/route_repair.tcl flow/sram_hold.tcl
$(BUILD)/6_final.sum: $(BUILD)/6_repair.odb $(LATE_FLOW) $(FUNC_SDC) flow/final.tcl
$(BUILD)/6_gds.sum: $(BUILD)/6_final.odb flow/gds.py $(GDS_LIBRARIES)

# STAGES
$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	rm -rf $@ $(BUILD)/synth_stages
	$(SYNTH) $(BUILD) $(LANES) $(RTL) 2>&1 | tee $(BUILD)/logs/1_synth.log

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sum
	rm -f $@
	$(ROUTER) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sum
	rm -f $@
	$(ROUTER) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log

$(BUILD)/4_gpl.odb: $(BUILD)/4_gpl.sum
	rm -f $@
	$(ROUTER) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/4_gpl.log

$(BUILD)/5_dpl.odb: $(BUILD)/5_dpl.sum
	rm -f $@
	$(ROUTER) flow/detail_place.tcl 2>&1 | tee $(BUILD)/logs/5_dpl.log

$(BUILD)/6_cts.odb: $(BUILD)/6_cts.sum
	rm -f $@
	$(ROUTER) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/6_cts.log

# Buffer removal times the shift mode in a session of its own first.
$(BUILD)/6_recover.odb: $(BUILD)/6_recover.sum
	rm -f $@
	SHIFT_SDC_FILE=$(SHIFT_SDC) $(ROUTER) flow/recover_shift.tcl 2>&1 | tee $(BUILD)/logs/6_recover_shift.log
	$(ROUTER) flow/recover.tcl 2>&1 | tee $(BUILD)/logs/6_recover.log

$(BUILD)/6_route.odb: $(BUILD)/6_route.sum
	rm -f $@
	$(ROUTER) flow/route.tcl 2>&1 | tee $(BUILD)/logs/6_route.log

$(BUILD)/6_repair.odb: $(BUILD)/6_repair.sum
	rm -f $@
	$(ROUTER) flow/route_repair.tcl 2>&1 | tee $(BUILD)/logs/6_repair.log

$(BUILD)/6_final.odb: $(BUILD)/6_final.sum
	rm -f $@
	$(ROUTER) flow/final.tcl 2>&1 | tee $(BUILD)/logs/6_final.log

# GDS
$(BUILD)/6_final.gds: $(BUILD)/6_gds.sum
	rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(BUILD)/6_final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_LIBRARIES)" \
	  2>&1 | tee $(BUILD)/logs/6_gds.log
	test -s $@

# CLOCK TREE REPORT
# Insertion delay and skew of clk_core, on the tree or on the final layout.
CLOCK_DEF ?= $(BUILD)/6_cts.def
CLOCK_SPEF ?=
clock-report:
	DEF_FILE=$(CLOCK_DEF) SPEF_FILE=$(CLOCK_SPEF) $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/logs/clock_report.log

# A skew limit below the measured skew, and a missing layout, must fail the report.
clock-report-case:
	@if DEF_FILE=$(CLOCK_DEF) SPEF_FILE=$(CLOCK_SPEF) MAX_SKEW=0.1 $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/logs/clock_report_case.log 2>&1; then \
	  echo "a skew limit of 0.1 ns passed the clock report"; exit 1; \
	else \
	  grep "FAIL" $(BUILD)/logs/clock_report_case.log; \
	fi
	@if DEF_FILE=$(CLOCK_DEF) SPEF_FILE=$(CLOCK_SPEF) MAX_PORT_SPREAD=0.005 $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/logs/clock_report_spread.log 2>&1; then \
	  echo "a port register spread of 5 ps passed the clock report"; exit 1; \
	else \
	  grep "FAIL" $(BUILD)/logs/clock_report_spread.log; \
	fi
	@if DEF_FILE=$(BUILD)/missing.def $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/logs/clock_report_missing.log 2>&1; then \
	  echo "a missing layout passed the clock report"; exit 1; \
	else \
	  grep "FAIL" $(BUILD)/logs/clock_report_missing.log; \
	fi

# EQUIVALENCE
# The last netlist of ci-flow, with its scan chains, against the RTL.
equiv: $(BUILD)/4_gpl.odb
	$(EQUIV) $(BUILD)/4_gpl.v $(BUILD) $(EQUIV_WALL_S) $(LANES) $(RTL) 2>&1 | tee $(BUILD)/logs/equiv.log

# PICTURE
picture: $(BUILD)/5_dpl.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/5_dpl.def PICTURE=$(BUILD)/rfe_placed.png \
	  $(OPENROAD) flow/picture.tcl

# The floorplan for the README, generated from the final DEF.
floorplan-picture: $(BUILD)/6_final.odb
	python3 scripts/floorplan_picture.py --def $(BUILD)/6_final.def --lef $(GDS_LEFS) --out doc/floorplan.png

# Each case must stop the picture with the fault that its first line names, and
# a layout that cannot be read must stop it too.
floorplan-picture-cases:
	@mkdir -p $(BUILD)/logs
	@for case in tests/cases/picture_*.def; do \
	  log=$(BUILD)/logs/picture_$$(basename $$case .def).log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if python3 scripts/floorplan_picture.py --def $$case --lef $(GDS_LEFS) --out $(BUILD)/picture_case.png > $$log 2>&1; then \
	    echo "$$case: made a picture"; exit 1; \
	  elif ! grep -qF "$$expect" $$log; then \
	    echo "$$case: failed without '$$expect'"; exit 1; \
	  else \
	    echo "$$case: failed with '$$expect'"; \
	  fi; \
	done
	@if python3 scripts/floorplan_picture.py --def $(BUILD)/missing.def --lef $(GDS_LEFS) --out $(BUILD)/picture_case.png > $(BUILD)/logs/picture_missing.log 2>&1; then \
	  echo "a missing layout made a picture"; exit 1; \
	else \
	  grep "FAIL" $(BUILD)/logs/picture_missing.log; \
	fi

# FLOORPLAN CHECK
# SPARE_PATCH names the metal-only patch of a patched layout, whose spares are
# then in use.
SPARE_PATCH ?=
check-floorplan:
	DEF_FILE=$(CHECK_DEF) SPARE_PATCH=$(SPARE_PATCH) $(OPENROAD) scripts/check_floorplan.tcl

# Each case must fail the check with the fault that its first line names, and
# a layout that cannot be read must fail it too. A second line '# patch: FILE'
# checks the case as a layout patched by FILE.
check-floorplan-cases:
	@mkdir -p $(BUILD)/logs
	@for case in tests/cases/floorplan_*.def; do \
	  log=$(BUILD)/logs/check_$$(basename $$case .def).log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  patch=$$(sed -n '2s/^# patch: //p' $$case); \
	  if DEF_FILE=$$case SPARE_PATCH=$$patch $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: passed the check"; exit 1; \
	  elif ! grep -qF "$$expect" $$log; then \
	    echo "$$case: failed without '$$expect'"; exit 1; \
	  else \
	    echo "$$case: failed with '$$expect'"; \
	  fi; \
	done
	@if DEF_FILE=$(BUILD)/missing.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_missing.log 2>&1; then \
	  echo "a missing layout passed the check"; exit 1; \
	else \
	  echo "a missing layout failed the check"; \
	fi

# Each case must stop the global placement stage with the fault that its first
# line names.
CASES := $(BUILD)/cases
ci-flow-cases: $(BUILD)/3_pdn.odb
	@for case in tests/cases/func_*.sdc tests/cases/ci_*.tcl; do \
	  name=$$(basename $${case%.*}); dir=$(CASES)/$$name; log=$(BUILD)/logs/case_$$name.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  rm -rf $$dir; mkdir -p $$dir; cp $(BUILD)/3_pdn.odb $$dir/; \
	  sdc=$(FUNC_SDC); \
	  case $$case in \
	    *.sdc) sdc=$$case ;; \
	    *.tcl) CASE_SOURCE=$(BUILD)/3_pdn.odb BUILD_DIR=$$dir $(ROUTER) $$case > $$log 2>&1 || exit 1 ;; \
	  esac; \
	  if BUILD_DIR=$$dir SDC_FILE=$$sdc $(ROUTER) flow/global_place.tcl >> $$log 2>&1; then \
	    echo "$$case: global placement passed"; exit 1; \
	  elif ! grep -qF "$$expect" $$log; then \
	    echo "$$case: global placement failed without '$$expect'"; exit 1; \
	  else \
	    echo "$$case: global placement failed with '$$expect'"; \
	  fi; \
	done

# ALL C2 GROUPS
# The workload test on sets that correct a column in each of the 16 C2 groups
# at an iteration limit of 4, where the C2 solvers wait longest.
ALL_GROUPS_CASES := tests/cases/all_groups

.PHONY: bench-all-groups
bench-all-groups:
	@$(MAKE) --no-print-directory tb-verilator-workload SIM_CASES=$(ALL_GROUPS_CASES)
	@grep -h -e "ITER_CYCLES at most" -e "^FIGURE " $(SIM_VERILATOR_DIR)/workload_$(notdir $(ALL_GROUPS_CASES)).log

# EIGHT LANES
# The bench's runs at LANES = 8, then its workload test on the case folders
# that load C2 most: all_groups, one pass of random symbols (every group
# solved), sets with corrections in many groups, and 64 sets of scattered
# errors at an iteration limit of 2, whose first C2 pass still corrects group
# 15 when the next C1 pass is ready to start. The bench takes at most 8 sets
# from a folder, so those sets fill eight folders. The bench has no lane
# parameter, so it runs on a copy of the top whose default is 8.
LANES8_BUILD := build/bench_lanes8
LANES8_TOP := $(LANES8_BUILD)/rtl/rfe.v
LANES8_RTL = $(LANES8_TOP) $(filter-out rtl/rfe.v,$(RTL))
SCATTERED_CASES := $(foreach number,1 2 3 4 5 6 7 8,tests/cases/scattered_errors_$(number))
LANES8_CASES ?= tests/cases/all_groups tests/cases/random_symbols tests/cases/many_groups $(SCATTERED_CASES)
LANES8_SIM = SIM_BUILD=$(LANES8_BUILD) SIM_RTL="$(LANES8_RTL)"

$(LANES8_TOP): rtl/rfe.v
	@mkdir -p $(@D)
	sed 's/^  parameter LANES = 4$$/  parameter LANES = 8/' $< > $@
	@grep -q '^  parameter LANES = 8$$' $@ || { echo "$@: no LANES default to set"; rm -f $@; exit 1; }

.PHONY: bench-lanes8
bench-lanes8: $(LANES8_TOP)
	@failed=0; \
	$(MAKE) --no-print-directory -k tb-verilator $(LANES8_SIM) || failed=$$((failed + 1)); \
	for cases in $(LANES8_CASES); do \
	  $(MAKE) --no-print-directory tb-verilator-workload $(LANES8_SIM) SIM_CASES=$$cases || failed=$$((failed + 1)); \
	done; \
	(cd $(LANES8_BUILD)/verilator && grep -H "ITER_CYCLES at most" *.log) || true; \
	echo "bench-lanes8: $$failed of $$(( $(words $(LANES8_CASES)) + 1 )) steps failed"; \
	[ $$failed -eq 0 ]

# CONTINUOUS INTEGRATION
# The order follows cost, so a fault in the sources stops early.
CI_STEPS := model bench bench-all-groups bench-lanes8 configs unit unit-invariant-cases mutant-proofs equiv-change equiv-change-cases ci-flow scan-shift equiv early early-133 check-floorplan area-classes-cases repair-report-cases views-period-cases tb-xcheck

ci:
	scripts/ci.sh $(CI_STEPS)

model:
	python3 -m pytest -q model

bench:
	signoff run signoff/rfe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

# UNIT BENCHES
# The unit benches of tb/unit in Verilator at LANES lanes, four builds at a
# time; unit-case feeds the fusion bench a corrupted stimulus, which must fail.
UNIT_BUILD ?= build/unit

unit:
	LANES=$(LANES) UNIT_JOBS=4 scripts/unit_benches.sh $(UNIT_BUILD)

unit-case:
	@if LANES=$(LANES) scripts/unit_benches.sh $(UNIT_BUILD)_case fuse +seed=1 +corrupt > $(UNIT_BUILD)_case.log 2>&1; then \
	  cat $(UNIT_BUILD)_case.log; echo "unit-case: a corrupted fusion run passed"; exit 1; \
	else \
	  grep "^unit" $(UNIT_BUILD)_case.log; \
	fi

# EQUIVALENCE WITH THE FROZEN RTL
# The synthesized netlist of the present RTL against a reference made from the
# RTL of the freeze, so that a rewrite of the RTL is shown to keep its function.
# The RTL was frozen again for release 2.4, with its fix of the sequence
# numbers after a register reset that follows a core reset.
FROZEN_COMMIT ?= ba86846
FROZEN_RTL := $(BUILD)/frozen_rtl

.PHONY: equiv-frozen equiv-frozen-case

equiv-frozen: $(BUILD)/1_synth.v
	rm -rf $(FROZEN_RTL)
	mkdir -p $(FROZEN_RTL)
	git archive $(FROZEN_COMMIT) rtl | tar -x -C $(FROZEN_RTL)
	$(EQUIV_FROZEN) $(BUILD)/1_synth.v $(BUILD)/equiv_frozen $(EQUIV_WALL_S) $(LANES) $(THREADS) \
	  $$(ls $(FROZEN_RTL)/rtl/*.v | sort) 2>&1 | tee $(BUILD)/logs/equiv_frozen.log

# The frozen RTL with one slot state write changed must fail the proof.
equiv-frozen-case: $(BUILD)/1_synth.v
	@rm -rf $(FROZEN_RTL)_case
	@mkdir -p $(FROZEN_RTL)_case $(BUILD)/logs
	@git archive $(FROZEN_COMMIT) rtl | tar -x -C $(FROZEN_RTL)_case
	@patch -p1 --batch --forward --fuzz=0 -d $(FROZEN_RTL)_case < tests/cases/equiv_frozen_bad.diff > /dev/null
	@if $(EQUIV_FROZEN) $(BUILD)/1_synth.v $(BUILD)/equiv_frozen_case $(EQUIV_WALL_S) $(LANES) $(THREADS) \
	    $$(ls $(FROZEN_RTL)_case/rtl/*.v | sort) > $(BUILD)/logs/equiv_frozen_case.log 2>&1; then \
	  echo "equiv-frozen-case: a changed frozen RTL passed the proof"; exit 1; \
	else \
	  grep "not proved" $(BUILD)/logs/equiv_frozen_case.log; echo "equiv-frozen-case: failed, as it must"; \
	fi

early: $(BUILD)/4_gpl.odb
	signoff run signoff/rfe.toml --early $(BUILD)/4_gpl.def --out build/signoff/ci_early

# The early check of the same placement against the 133 MHz limits at 7.5 ns.
early-133: $(BUILD)/4_gpl.odb
	signoff run signoff/rfe_133.toml --early $(BUILD)/4_gpl.def --out build/signoff/ci_early_133

# The lock and design checks of the other three configurations; bench runs
# them for signoff/rfe.toml.
configs:
	signoff run signoff/rfe_eco.toml --only lock,design --out build/signoff/ci_rfe_eco
	signoff run signoff/rfe_133.toml --only lock,design --out build/signoff/ci_rfe_133
	signoff run signoff/rfe_133_eco.toml --only lock,design --out build/signoff/ci_rfe_133_eco

# SCAN SHIFT
# Every chain is traced in the netlist from scan_in to scan_out and then
# shifted in the simulator with a pattern of its own. It runs on the netlist of
# ci-flow, or on another one: make scan-shift SCAN_NETLIST=build/rfe/5_dpl.v
include tools/scan.mk

SCAN_NETLIST ?= $(BUILD)/4_gpl.v
SCAN_BUILD ?= build/scan

.PHONY: scan-shift scan-shift-cases

scan-shift:
	@mkdir -p $(SCAN_BUILD)
	tclsh scripts/scan_shift.tcl $(SCAN_NETLIST) $(SCAN_BUILD) | tee $(SCAN_BUILD)/chains.log
	@if $(call scan_sim,$(SCAN_NETLIST),$(SCAN_BUILD)/chains.f,$(SCAN_BUILD)/shift.log) \
	    && ! grep -q "SCAN FAIL" $(SCAN_BUILD)/shift.log \
	    && [ "$$(tail -n 1 $(SCAN_BUILD)/shift.log)" = "SCAN SHIFT PASS" ]; then \
	  grep "^chain " $(SCAN_BUILD)/shift.log; echo "scan shift: pass"; \
	else \
	  grep -e "SCAN FAIL" -e "ERROR" $(SCAN_BUILD)/shift.log || tail -n 5 $(SCAN_BUILD)/shift.log; \
	  echo "scan shift: FAIL, see $(SCAN_BUILD)/shift.log"; exit 1; \
	fi

# Each case writes a bad copy of the netlist. Its trace must end as the case's
# first line says, and its shift as the second: with the fault named there, or
# passing. The shift is judged against the chain lengths of the good netlist,
# apart from the trace.
SCAN_CASES := $(SCAN_BUILD)/cases
scan-shift-cases: scan-shift
	@for case in tests/cases/scan_*.tcl; do \
	  name=$$(basename $$case .tcl); dir=$(SCAN_CASES)/$$name; mkdir -p $$dir; \
	  expect_trace=$$(sed -n '1s/^# trace: //p' $$case); \
	  expect_shift=$$(sed -n '2s/^# shift: //p' $$case); \
	  tclsh $$case $(SCAN_NETLIST) $$dir/$$name.v || exit 1; \
	  if tclsh scripts/scan_shift.tcl $$dir/$$name.v $$dir > $$dir/chains.log 2>&1; then \
	    if [ "$$expect_trace" != pass ]; then echo "$$case: trace passed"; exit 1; fi; \
	    echo "$$case: trace passed, as it must"; \
	  elif [ "$$expect_trace" = pass ]; then \
	    echo "$$case: trace failed"; exit 1; \
	  elif ! grep -qF "$$expect_trace" $$dir/chains.log; then \
	    echo "$$case: trace failed without '$$expect_trace'"; exit 1; \
	  else \
	    echo "$$case: trace failed with '$$expect_trace'"; \
	  fi; \
	  if $(call scan_sim,$$dir/$$name.v,$(SCAN_BUILD)/chains.f,$$dir/shift.log) \
	      && grep -qx "SCAN SHIFT PASS" $$dir/shift.log; then \
	    if [ "$$expect_shift" != pass ]; then echo "$$case: shift passed"; exit 1; fi; \
	    echo "$$case: shift passed, as it must"; \
	  elif [ "$$expect_shift" = pass ]; then \
	    echo "$$case: shift failed"; exit 1; \
	  elif ! grep -qF "$$expect_shift" $$dir/shift.log; then \
	    echo "$$case: shift failed without '$$expect_shift'"; exit 1; \
	  else \
	    echo "$$case: shift failed with '$$expect_shift'"; \
	  fi; \
	done

# RELEASE 1.2'S PINS
# Release 1.2 is built again from its own commit in a folder of its own, and
# its final DEFs must be the recorded ones byte for byte. Its base layout is
# the reference of sign-off's frozen pins and the source of the committed pin
# places, which releases 1.3, 2.0 and 2.1 keep.
BASE_RELEASE := 6517b23
BASE_RELEASE_DIR := build/release_1_2
BASE_RELEASE_BUILD := $(BASE_RELEASE_DIR)/src/build

.PHONY: release-1-2 pin-places footprint-check footprint-check-cases check-floorplan-previous

release-1-2: $(BASE_RELEASE_DIR)/layouts.ok

$(BASE_RELEASE_DIR)/release.sum: FORCE
	@mkdir -p $(@D)
	@{ git rev-parse $(BASE_RELEASE); cat eco/release_1_2.sha256; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE_RELEASE_DIR)/layouts.ok: $(BASE_RELEASE_DIR)/release.sum
	rm -rf $(BASE_RELEASE_DIR)/src $@
	mkdir -p $(BASE_RELEASE_DIR)/src
	git archive $(BASE_RELEASE) | tar -x -C $(BASE_RELEASE_DIR)/src
	$(MAKE) -C $(BASE_RELEASE_DIR)/src --no-print-directory build/rfe/6_final.gds build/rfe_eco/6_final.gds \
	  > $(BASE_RELEASE_DIR)/build.log 2>&1 || { tail -n 20 $(BASE_RELEASE_DIR)/build.log; exit 1; }
	cd $(BASE_RELEASE_DIR)/src && sha256sum -c $(CURDIR)/eco/release_1_2.sha256
	touch $@

# flow/pin_places.tcl, the floorplan's pins, written from the reference.
pin-places: $(BASE_RELEASE_DIR)/layouts.ok
	python3 scripts/pin_places.py --def $(BASE_RELEASE_BUILD)/rfe/6_final.def --out flow/pin_places.tcl

# RELEASE 2.0'S FOOTPRINT
# Release 2.1 keeps release 2.0's die, SRAMs, pins, pin order and power grid.
# Release 2.0 is built again from its own commit in a folder of its own, and
# its final DEFs must be the recorded ones byte for byte. Its layouts are the
# references of the footprint check, and its base layout must fail the
# floorplan check's utilization bound.
PREVIOUS_RELEASE := d2c40b7
PREVIOUS_RELEASE_DIR := build/release_2_0
PREVIOUS_RELEASE_BUILD := $(PREVIOUS_RELEASE_DIR)/src/build

.PHONY: release-2-0

release-2-0: $(PREVIOUS_RELEASE_DIR)/layouts.ok

$(PREVIOUS_RELEASE_DIR)/release.sum: FORCE
	@mkdir -p $(@D)
	@{ git rev-parse $(PREVIOUS_RELEASE); cat eco/release_2_0.sha256; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PREVIOUS_RELEASE_DIR)/layouts.ok: $(PREVIOUS_RELEASE_DIR)/release.sum
	rm -rf $(PREVIOUS_RELEASE_DIR)/src $@
	mkdir -p $(PREVIOUS_RELEASE_DIR)/src
	git archive $(PREVIOUS_RELEASE) | tar -x -C $(PREVIOUS_RELEASE_DIR)/src
	$(MAKE) -C $(PREVIOUS_RELEASE_DIR)/src --no-print-directory build/rfe/6_final.odb build/rfe_eco/6_final.odb \
	  > $(PREVIOUS_RELEASE_DIR)/build.log 2>&1 || { tail -n 20 $(PREVIOUS_RELEASE_DIR)/build.log; exit 1; }
	cd $(PREVIOUS_RELEASE_DIR)/src && sha256sum -c $(CURDIR)/eco/release_2_0.sha256
	touch $@

# The die, the SRAMs' masters, places and orientations, the pins and the
# power grid of a layout against the reference: the base against release
# 2.0's base, and the ECO against release 2.0's ECO, whose cd_* pins are on
# the east edge.
FOOTPRINT_DEF ?= $(PREVIOUS_RELEASE_BUILD)/rfe/6_final.def
FOOTPRINT_LAYOUT ?= $(BUILD)/6_final.def
footprint-check: $(PREVIOUS_RELEASE_DIR)/layouts.ok
	python3 scripts/footprint_compare.py --reference $(FOOTPRINT_DEF) --layout $(FOOTPRINT_LAYOUT)

# Each case spoils a copy of the reference, which must fail the check with the
# fault that the case's first line names; a missing layout must fail it too.
FOOTPRINT_CASES := build/footprint_cases
footprint-check-cases: $(PREVIOUS_RELEASE_DIR)/layouts.ok
	@mkdir -p $(FOOTPRINT_CASES)
	@for case in tests/cases/footprint_*.sed; do \
	  name=$$(basename $$case .sed); copy=$(FOOTPRINT_CASES)/$$name.def; log=$(FOOTPRINT_CASES)/$$name.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  sed -f $$case $(FOOTPRINT_DEF) > $$copy; \
	  if cmp -s $$copy $(FOOTPRINT_DEF); then echo "$$case: left the layout as it was"; exit 1; fi; \
	  if python3 scripts/footprint_compare.py --reference $(FOOTPRINT_DEF) --layout $$copy > $$log 2>&1; then \
	    echo "$$case: passed the check"; exit 1; \
	  elif ! grep -qF "$$expect" $$log; then \
	    echo "$$case: failed without '$$expect'"; exit 1; \
	  else \
	    echo "$$case: failed with '$$expect'"; \
	  fi; \
	  rm -f $$copy; \
	done
	@if python3 scripts/footprint_compare.py --reference $(FOOTPRINT_DEF) --layout $(FOOTPRINT_CASES)/missing.def \
	    > $(FOOTPRINT_CASES)/missing.log 2>&1; then \
	  echo "a missing layout passed the check"; exit 1; \
	else \
	  grep "FAIL" $(FOOTPRINT_CASES)/missing.log; \
	fi

# Release 2.0's base layout stands at 55.7 % and must fail the utilization bound.
check-floorplan-previous: $(PREVIOUS_RELEASE_DIR)/layouts.ok
	@mkdir -p $(BUILD)/logs
	@if DEF_FILE=$(PREVIOUS_RELEASE_BUILD)/rfe/6_final.def SPARE_PATCH= $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/check_release_2_0.log 2>&1; then \
	  echo "release 2.0's layout passed the floorplan check"; exit 1; \
	elif ! grep -qF "is above 54.0 %" $(BUILD)/logs/check_release_2_0.log; then \
	  echo "release 2.0's layout failed the floorplan check without the utilization fault"; exit 1; \
	else \
	  grep "is above 54.0 %" $(BUILD)/logs/check_release_2_0.log; \
	fi

# AREA BY CLASS
# Standard cell area of a final netlist by class and by unit, with the area
# that repair gained by resizing the floorplan's cells (scripts/area_classes.py).
AREA_NETLIST ?= $(BUILD)/6_final.v
AREA_REFERENCE ?= $(BUILD)/3_pdn.def
AREA_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
AREA_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
.PHONY: area-classes area-classes-cases
area-classes:
	python3 scripts/area_classes.py --netlist $(AREA_NETLIST) --reference $(AREA_REFERENCE) \
	  --liberty $(AREA_LIBERTY) --lef $(AREA_LEF)

# Each case must stop the table with the fault that its first line names.
area-classes-cases:
	@mkdir -p $(BUILD)/logs
	@for case in tests/cases/area_*.v; do \
	  log=$(BUILD)/logs/$$(basename $$case .v).log; \
	  expect=$$(sed -n '1s/^\/\/ expect: //p' $$case); \
	  if python3 scripts/area_classes.py --netlist $$case --liberty $(AREA_LIBERTY) --lef $(AREA_LEF) > $$log 2>&1; then \
	    echo "$$case: made a table"; exit 1; \
	  elif ! grep -qF "$$expect" $$log; then \
	    echo "$$case: failed without '$$expect'"; exit 1; \
	  else \
	    echo "$$case: failed with '$$expect'"; \
	  fi; \
	done

# REPAIR BUFFERS AND HOLD CELLS
# The nets that repair buffered, with the setup slack of their drivers at
# placement and on the final layout, and the hold cells by endpoint class and
# cause (scripts/repair_report.tcl, scripts/repair_summary.py).
REPAIR_LAYOUT ?= $(BUILD)
REPAIR_REPORT ?= build/repair/rfe
REPAIR_RUN = CORE_PERIOD=7.5 BUILD_DIR=$(REPAIR_REPORT) REPORT_DIR=$(REPAIR_REPORT) SDC_FILE=$(FUNC_SDC)
.PHONY: repair-report repair-report-cases
repair-report:
	@mkdir -p $(REPAIR_REPORT)
	$(REPAIR_RUN) MODE=final DEF_FILE=$(REPAIR_LAYOUT)/6_final.def SPEF_NOMINAL=$(REPAIR_LAYOUT)/6_final.spef \
	  $(ROUTER) scripts/repair_report.tcl > $(REPAIR_REPORT)/final.log 2>&1 || { tail -n 5 $(REPAIR_REPORT)/final.log; exit 1; }
	$(REPAIR_RUN) MODE=placed DEF_FILE=$(REPAIR_LAYOUT)/5_dpl.def \
	  $(ROUTER) scripts/repair_report.tcl > $(REPAIR_REPORT)/placed.log 2>&1 || { tail -n 5 $(REPAIR_REPORT)/placed.log; exit 1; }
	python3 scripts/repair_summary.py --reports $(REPAIR_REPORT) | tee $(REPAIR_REPORT)/summary.txt

# Each case folder must stop the tables with the fault that its notes name.
repair-report-cases:
	@for case in tests/cases/repair_*/; do \
	  expect=$$(sed -n '1s/^expect: //p' $$case/notes.txt); \
	  if python3 scripts/repair_summary.py --reports $$case > build/repair_case.log 2>&1; then \
	    echo "$$case: made the tables"; exit 1; \
	  elif ! grep -qF "$$expect" build/repair_case.log; then \
	    echo "$$case: failed without '$$expect'"; exit 1; \
	  else \
	    echo "$$case: failed with '$$expect'"; \
	  fi; \
	done

# TIMING BY CLASS
# A final layout at a grade's period on the parasitics of a sign-off run, its
# misses counted by the class of their path (scripts/grade_timing.tcl).
GRADE_DEF ?= $(BUILD)/6_final.def
GRADE_SDC ?= $(FUNC_SDC)
GRADE_RUN ?= build/signoff/rfe
GRADE_REPORT ?= build/grade/rfe_133
# Release 2.1's target for setup at 7.5 ns in both revisions, which the
# release checks hold the layouts to.
SETUP_TARGET_133 := 0.15

.PHONY: grade-timing
grade-timing:
	@mkdir -p $(GRADE_REPORT)
	SETUP_TARGET=$(SETUP_TARGET) CORE_PERIOD=$(GRADE_PERIOD) BUILD_DIR=$(GRADE_REPORT) REPORT_DIR=$(GRADE_REPORT) DEF_FILE=$(GRADE_DEF) SDC_FILE=$(GRADE_SDC) \
	  SPEF_SLOW=$(GRADE_RUN)/$(SIGNOFF_SPEF_slow) SPEF_FAST=$(GRADE_RUN)/$(SIGNOFF_SPEF_fast) \
	  $(ROUTER) scripts/grade_timing.tcl 2>&1 | tee $(GRADE_REPORT)/grade_timing.log
GRADE_PERIOD ?= 7.5

# SIGN-OFF
# Both revisions at both speed grades: rfe and rfe_eco against the mission's
# limits at 8.333 ns, rfe_133 and rfe_133_eco against the 133 MHz limits at
# 7.5 ns, each pair of one revision side by side. SIGNOFF_ARGS=--record renews
# runs/signoff.csv, and SIGNOFF_ARGS=--release runs the release bars.
SIGNOFF_ARGS ?=

.PHONY: signoff release-checks
signoff-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml $(SIGNOFF_ARGS) --out build/signoff/$* > build/signoff/$*.log 2>&1 || \
	  { tail -n 30 build/signoff/$*.log; exit 1; }
	@tail -n 1 build/signoff/$*.log

# Everything from a clean checkout: release 1.2's layouts as the footprint's
# reference, both revisions of release 2.0 to GDS, the four sign-off runs and
# the project's own checks on both layouts. It runs outside CI.
signoff: $(BASE_RELEASE_DIR)/layouts.ok $(PREVIOUS_RELEASE_DIR)/layouts.ok $(BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds
	$(MAKE) --no-print-directory -j 2 signoff-rfe signoff-rfe_133
	$(MAKE) --no-print-directory -j 2 signoff-rfe_eco signoff-rfe_133_eco
	$(MAKE) --no-print-directory release-checks

# The project's checks on both layouts of release 2.0.
release-checks:
	$(MAKE) --no-print-directory footprint-check
	$(MAKE) --no-print-directory footprint-check FOOTPRINT_DEF=$(PREVIOUS_RELEASE_BUILD)/rfe_eco/6_final.def \
	  FOOTPRINT_LAYOUT=$(ECO_BUILD)/6_final.def
	$(MAKE) --no-print-directory footprint-check-cases
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD)/6_final.def
	$(MAKE) --no-print-directory area-classes AREA_NETLIST=$(ECO_BUILD)/6_final.v
	$(MAKE) --no-print-directory check-floorplan-previous
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(BUILD)/6_final.def CLOCK_SPEF=$(BUILD)/6_final.spef
	DEF_FILE=$(ECO_BUILD)/6_final.def SPEF_FILE=$(ECO_BUILD)/6_final.spef $(OPENROAD) scripts/clock_report.tcl \
	  2>&1 | tee $(ECO_BUILD)/logs/clock_report.log
	$(MAKE) --no-print-directory eco-clock-tree
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD)/6_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_BUILD)/6_final.v SCAN_BUILD=build/scan_eco
	$(MAKE) --no-print-directory tb-xcheck
	$(MAKE) --no-print-directory equiv-frozen
	$(MAKE) --no-print-directory views-compare
	$(MAKE) --no-print-directory views-period
	$(MAKE) --no-print-directory views-compare-signoff
	$(MAKE) --no-print-directory views-compare-case
	$(MAKE) --no-print-directory grade-timing GRADE_PERIOD=7.5 GRADE_REPORT=build/grade/rfe_133 SETUP_TARGET=$(SETUP_TARGET_133)
	$(MAKE) --no-print-directory grade-timing GRADE_PERIOD=7.5 GRADE_DEF=$(ECO_BUILD)/6_final.def GRADE_SDC=$(ECO_FUNC_SDC) \
	  GRADE_RUN=build/signoff/rfe_eco GRADE_REPORT=build/grade/rfe_133_eco SETUP_TARGET=$(SETUP_TARGET_133)
	$(MAKE) --no-print-directory metal-checks

# ECO
# The corrected-data bus moves from the north edge to the east edge on a copy
# of the base's final database, which stays as built. Each stage writes its
# own database into ECO_BUILD.
ECO_FUNC_SDC := constraints/eco_func.sdc
ECO_FLOW := $(LATE_FLOW) eco/settings.tcl eco/common.tcl
ROUTER_THREADS ?=
ECO_ENV = BUILD_DIR=$(ECO_BUILD) BASE_DIR=$(BUILD) SDC_FILE=$(ECO_FUNC_SDC) ROUTER_THREADS=$(ROUTER_THREADS)

.PHONY: eco eco-pins eco-repair eco-final eco-gds eco-budget-case eco-equiv eco-clock-tree views views-base views-eco

eco: $(ECO_BUILD)/6_final.gds
	$(MAKE) --no-print-directory eco-equiv
eco-pins: $(ECO_BUILD)/eco_pins.odb
eco-repair: $(ECO_BUILD)/eco_repair.odb
eco-final: $(ECO_BUILD)/6_final.odb
eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ echo "LANES=$(LANES) CORE_PERIOD=$(CORE_PERIOD)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/eco_pins.sum: $(BUILD)/6_final.odb $(ECO_FLOW) $(ECO_FUNC_SDC) eco/pins.tcl
$(ECO_BUILD)/eco_repair.sum: $(ECO_BUILD)/eco_pins.odb $(ECO_FLOW) $(ECO_FUNC_SDC) eco/repair.tcl flow/sram_hold.tcl
$(ECO_BUILD)/6_final.sum: $(ECO_BUILD)/eco_repair.odb $(ECO_FLOW) $(ECO_FUNC_SDC) eco/final.tcl
$(ECO_BUILD)/6_gds.sum: $(ECO_BUILD)/6_final.odb flow/gds.py $(GDS_LIBRARIES)

$(ECO_BUILD)/eco_pins.odb: $(ECO_BUILD)/eco_pins.sum
	rm -f $@
	$(ECO_ENV) $(ROUTER) eco/pins.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_pins.log

$(ECO_BUILD)/eco_repair.odb: $(ECO_BUILD)/eco_repair.sum
	rm -f $@
	$(ECO_ENV) $(ROUTER) eco/repair.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_repair.log

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.sum
	rm -f $@
	$(ECO_ENV) $(ROUTER) eco/final.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_final.log

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_gds.sum
	rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/6_final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_LIBRARIES)" \
	  2>&1 | tee $(ECO_BUILD)/logs/6_gds.log
	test -s $@

# The case lowers one cd_* budget below its final value, which must stop the
# ECO before it changes anything.
eco-budget-case:
	@mkdir -p $(ECO_BUILD)/cases/logs
	@expect=$$(sed -n '1s/^# expect: //p' tests/cases/eco_short_budget.sdc); \
	if BUILD_DIR=$(ECO_BUILD)/cases BASE_DIR=$(BUILD) SDC_FILE=tests/cases/eco_short_budget.sdc ROUTER_THREADS=$(ROUTER_THREADS) \
	    $(ROUTER) eco/pins.tcl > $(ECO_BUILD)/cases/logs/eco_short_budget.log 2>&1; then \
	  echo "eco-budget-case: a 3.3 ns budget passed"; exit 1; \
	elif ! grep -qF "$$expect" $(ECO_BUILD)/cases/logs/eco_short_budget.log; then \
	  echo "eco-budget-case: failed without '$$expect'"; exit 1; \
	else \
	  echo "eco-budget-case: failed with '$$expect'"; \
	fi

# The ECO's netlist against the frozen RTL, with the base's synthesis stages
# as hints where the base build has them. It runs on the built netlist.
eco-equiv:
	rm -rf $(ECO_BUILD)/synth_stages
	if [ -d $(BUILD)/synth_stages ]; then cp -r $(BUILD)/synth_stages $(ECO_BUILD)/; fi
	$(EQUIV) $(ECO_BUILD)/6_final.v $(ECO_BUILD) $(EQUIV_WALL_S) $(LANES) $(RTL) 2>&1 | tee $(ECO_BUILD)/logs/equiv.log

# Every clock buffer, clock gate and clock sink of the ECO's final layout
# against the base's.
eco-clock-tree:
	BASE_DEF=$(BUILD)/6_final.def ECO_DEF=$(ECO_BUILD)/6_final.def $(OPENROAD) scripts/clock_compare.tcl \
	  2>&1 | tee $(ECO_BUILD)/logs/clock_compare.log

# HAND-OFF VIEWS
# Each revision's views come from its own final database and constraints, for
# each speed grade in a folder of its own: views_133 at 7.5 ns, the grade that
# the layouts are built at, and views_120 at the mission's 8.333 ns. Each
# corner's parasitics and timing model are written in a session of their own.
# The folder's func.sdc is the revision's with the grade's period written in
# and nothing read from the environment.
GRADE_PERIOD_133 := 7.5
GRADE_PERIOD_120 := 8.333

# $(call hand_off_views,BUILD,FUNC_SDC,SHIFT_SDC,GRADE)
define hand_off_views
	mkdir -p $(1)/views_$(4) $(1)/logs
	for corner in slow fast; do \
	  BUILD_DIR=$(1) VIEW_DIR=$(1)/views_$(4) CORE_PERIOD=$(GRADE_PERIOD_$(4)) SDC_FILE=$(2) ROUTER_THREADS=$(ROUTER_THREADS) \
	    VIEW_CORNER=$$corner $(ROUTER) flow/views.tcl > $(1)/logs/views_$(4)_$$corner.log 2>&1 \
	    || { tail -n 5 $(1)/logs/views_$(4)_$$corner.log; exit 1; }; \
	done
	cp $(1)/6_final.gds $(1)/views_$(4)/rfe.gds
	cp $(1)/6_final.v $(1)/views_$(4)/rfe.v
	python3 scripts/handoff_sdc.py --sdc $(2) --period $(GRADE_PERIOD_$(4)) --out $(1)/views_$(4)/func.sdc
	cp $(3) $(1)/views_$(4)/shift.sdc
	test -s $(1)/views_$(4)/rfe.lef
	for corner in slow fast; do test -s $(1)/views_$(4)/rfe_$$corner.lib && test -s $(1)/views_$(4)/rfe_$$corner.spef || exit 1; done
	@echo "views of $(1) at $(GRADE_PERIOD_$(4)) ns in $(1)/views_$(4)"
endef

.PHONY: views views-base views-eco
views: views-base views-eco

# The layouts are built first, by make gds and make eco-gds.
views-base:
	test -s $(BUILD)/6_final.gds
	$(call hand_off_views,$(BUILD),$(FUNC_SDC),constraints/shift.sdc,133)
	$(call hand_off_views,$(BUILD),$(FUNC_SDC),constraints/shift.sdc,120)

views-eco:
	test -s $(ECO_BUILD)/6_final.gds
	$(call hand_off_views,$(ECO_BUILD),$(ECO_FUNC_SDC),constraints/eco_shift.sdc,133)
	$(call hand_off_views,$(ECO_BUILD),$(ECO_FUNC_SDC),constraints/eco_shift.sdc,120)

# HAND-OFF PERIOD
# Each hand-off func.sdc is read in a session whose CORE_PERIOD names no grade
# and must still time clk_core at its folder's period. The cases check the
# copies written from both SDCs on the synthesized netlist, and the copy that
# a rewrite of the period line alone gives, which reads the environment and
# must fail.
PERIOD_CASES := build/views_period_cases

# $(call sdc_period,NETLIST,SDC,PERIOD,LOG)
define sdc_period
	PERIOD_NETLIST=$(1) PERIOD_SDC=$(2) PERIOD_EXPECTED=$(3) $(OPENROAD) scripts/sdc_period.tcl > $(4) 2>&1 \
	  || { grep "sdc period" $(4) || tail -n 3 $(4); exit 1; }
	@grep "sdc period: pass" $(4)
endef

.PHONY: views-period views-period-cases
views-period:
	@mkdir -p $(BUILD)/logs $(ECO_BUILD)/logs
	$(call sdc_period,$(BUILD)/views_133/rfe.v,$(BUILD)/views_133/func.sdc,$(GRADE_PERIOD_133),$(BUILD)/logs/views_period_133.log)
	$(call sdc_period,$(BUILD)/views_120/rfe.v,$(BUILD)/views_120/func.sdc,$(GRADE_PERIOD_120),$(BUILD)/logs/views_period_120.log)
	$(call sdc_period,$(ECO_BUILD)/views_133/rfe.v,$(ECO_BUILD)/views_133/func.sdc,$(GRADE_PERIOD_133),$(ECO_BUILD)/logs/views_period_133.log)
	$(call sdc_period,$(ECO_BUILD)/views_120/rfe.v,$(ECO_BUILD)/views_120/func.sdc,$(GRADE_PERIOD_120),$(ECO_BUILD)/logs/views_period_120.log)

views-period-cases: $(BUILD)/1_synth.v
	@mkdir -p $(PERIOD_CASES)
	@for grade in 133 120; do \
	  period=$$(case $$grade in 133) echo $(GRADE_PERIOD_133);; 120) echo $(GRADE_PERIOD_120);; esac); \
	  for sdc in $(FUNC_SDC) $(ECO_FUNC_SDC); do \
	    name=$$(basename $$sdc .sdc)_$$grade; \
	    python3 scripts/handoff_sdc.py --sdc $$sdc --period $$period --out $(PERIOD_CASES)/$$name.sdc || exit 1; \
	    PERIOD_NETLIST=$(BUILD)/1_synth.v PERIOD_SDC=$(PERIOD_CASES)/$$name.sdc PERIOD_EXPECTED=$$period \
	      $(OPENROAD) scripts/sdc_period.tcl > $(PERIOD_CASES)/$$name.log 2>&1 \
	      || { grep "sdc period" $(PERIOD_CASES)/$$name.log || tail -n 3 $(PERIOD_CASES)/$$name.log; exit 1; }; \
	    grep "sdc period: pass" $(PERIOD_CASES)/$$name.log; \
	  done; \
	done
	@sed 's/^set core_period 8.333$$/set core_period $(GRADE_PERIOD_133)/' $(FUNC_SDC) > $(PERIOD_CASES)/period_line_only.sdc
	@if PERIOD_NETLIST=$(BUILD)/1_synth.v PERIOD_SDC=$(PERIOD_CASES)/period_line_only.sdc PERIOD_EXPECTED=$(GRADE_PERIOD_133) \
	    $(OPENROAD) scripts/sdc_period.tcl > $(PERIOD_CASES)/period_line_only.log 2>&1; then \
	  echo "views-period-cases: the copy with the period line alone rewritten passed"; exit 1; \
	elif ! grep -q "sdc period: FAIL" $(PERIOD_CASES)/period_line_only.log; then \
	  tail -n 3 $(PERIOD_CASES)/period_line_only.log; echo "views-period-cases: the bad copy failed without a verdict"; exit 1; \
	else \
	  grep "sdc period: FAIL" $(PERIOD_CASES)/period_line_only.log; \
	fi
	@if python3 scripts/handoff_sdc.py --sdc constraints/shift.sdc --period $(GRADE_PERIOD_133) --out $(PERIOD_CASES)/shift.sdc; then \
	  echo "views-period-cases: an SDC without the clock block gave a hand-off copy"; exit 1; \
	fi

# VIEW COMPARISON
# Each timing model against flat timing of its own layout and SPEF on the port
# paths, at its grade's period. The flat session writes the context and its
# values, and the model session compares. VIEW_MARGIN is the margin the
# integration notes give the top, which views-compare-signoff holds against
# sign-off's own extraction.
VIEW_MARGIN := 0.05
VIEW_CASES := $(BUILD)/view_compare_cases
SIGNOFF_RUNS ?= build/signoff
SIGNOFF_SPEF_slow := parasitics/slow_1p08V_125C.spef
SIGNOFF_SPEF_fast := parasitics/fast_1p32V_m40C.spef

# $(call view_compare,BUILD,CORNER,VARIABLES,LOG,GRADE)
define view_compare
	BUILD_DIR=$(1) VIEW_DIR=$(1)/views_$(5) CORE_PERIOD=$(GRADE_PERIOD_$(5)) VIEW_CORNER=$(2) COMPARE_SIDE=flat $(3) \
	  ROUTER_THREADS=$(ROUTER_THREADS) $(ROUTER) scripts/view_compare.tcl 2>&1 | tee $(1)/logs/$(4)_$(5)_$(2).log
	BUILD_DIR=$(1) VIEW_DIR=$(1)/views_$(5) CORE_PERIOD=$(GRADE_PERIOD_$(5)) VIEW_CORNER=$(2) COMPARE_SIDE=model $(3) \
	  ROUTER_THREADS=$(ROUTER_THREADS) $(ROUTER) scripts/view_compare.tcl 2>&1 | tee -a $(1)/logs/$(4)_$(5)_$(2).log
endef

.PHONY: views-compare views-compare-signoff views-compare-case

own_compare = $(call view_compare,$(1),$(2),COMPARE_DIR=$(1)/view_compare_$(3),view_compare,$(3))

views-compare: views
	$(call own_compare,$(BUILD),slow,133)
	$(call own_compare,$(BUILD),fast,133)
	$(call own_compare,$(ECO_BUILD),slow,133)
	$(call own_compare,$(ECO_BUILD),fast,133)
	$(call own_compare,$(BUILD),slow,120)
	$(call own_compare,$(BUILD),fast,120)
	$(call own_compare,$(ECO_BUILD),slow,120)
	$(call own_compare,$(ECO_BUILD),fast,120)

# The same models against flat timing on the parasitics of the sign-off runs,
# which must exist, within VIEW_MARGIN. Both grades read the same layouts, so
# the mission runs' parasitics serve both.
signoff_compare = $(call view_compare,$(1),$(3),COMPARE_DIR=$(1)/view_compare_signoff_$(4) \
  VIEW_SPEF=$(SIGNOFF_RUNS)/$(2)/$(SIGNOFF_SPEF_$(3)) VIEW_TOLERANCE=$(VIEW_MARGIN),view_compare_signoff,$(4))

views-compare-signoff:
	$(call signoff_compare,$(BUILD),rfe,slow,133)
	$(call signoff_compare,$(BUILD),rfe,fast,133)
	$(call signoff_compare,$(ECO_BUILD),rfe_eco,slow,133)
	$(call signoff_compare,$(ECO_BUILD),rfe_eco,fast,133)
	$(call signoff_compare,$(BUILD),rfe,slow,120)
	$(call signoff_compare,$(BUILD),rfe,fast,120)
	$(call signoff_compare,$(ECO_BUILD),rfe_eco,slow,120)
	$(call signoff_compare,$(ECO_BUILD),rfe_eco,fast,120)

# Each case writes a bad slow model of the base from its good views, which
# must fail the comparison with the fault that its first line names. A missing
# model must fail it too.
views-compare-case:
	@mkdir -p $(VIEW_CASES) $(BUILD)/logs
	@if ! BUILD_DIR=$(BUILD) VIEW_DIR=$(BUILD)/views_133 CORE_PERIOD=$(GRADE_PERIOD_133) VIEW_CORNER=slow COMPARE_SIDE=flat COMPARE_DIR=$(VIEW_CASES) ROUTER_THREADS=$(ROUTER_THREADS) \
	    $(ROUTER) scripts/view_compare.tcl > $(BUILD)/logs/view_compare_case_flat.log 2>&1; then \
	  tail -n 3 $(BUILD)/logs/view_compare_case_flat.log; echo "views-compare-case: no flat timing to compare with"; exit 1; \
	fi
	@for case in tests/cases/view_compare_*.tcl; do \
	  name=$$(basename $$case .tcl); log=$(BUILD)/logs/$$name.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  tclsh $$case $(BUILD)/views_133 $(VIEW_CASES)/$$name.lib || exit 1; \
	  if BUILD_DIR=$(BUILD) VIEW_DIR=$(BUILD)/views_133 CORE_PERIOD=$(GRADE_PERIOD_133) VIEW_CORNER=slow COMPARE_SIDE=model COMPARE_DIR=$(VIEW_CASES) VIEW_MODEL=$(VIEW_CASES)/$$name.lib \
	      ROUTER_THREADS=$(ROUTER_THREADS) $(ROUTER) scripts/view_compare.tcl > $$log 2>&1; then \
	    echo "$$case: passed the comparison"; exit 1; \
	  elif ! grep -qF "$$expect" $$log; then \
	    echo "$$case: failed without '$$expect'"; exit 1; \
	  else \
	    echo "$$case: failed with '$$expect'"; \
	  fi; \
	done
	@if BUILD_DIR=$(BUILD) VIEW_DIR=$(BUILD)/views_133 CORE_PERIOD=$(GRADE_PERIOD_133) VIEW_CORNER=slow COMPARE_SIDE=model COMPARE_DIR=$(VIEW_CASES) VIEW_MODEL=$(VIEW_CASES)/missing.lib \
	    ROUTER_THREADS=$(ROUTER_THREADS) $(ROUTER) scripts/view_compare.tcl > $(BUILD)/logs/view_compare_missing.log 2>&1; then \
	  echo "a missing model passed the comparison"; exit 1; \
	else \
	  grep "FAIL" $(BUILD)/logs/view_compare_missing.log; \
	fi

# MUTANT AND INVARIANT CASES
# Each case patches a copy of the RTL. A case whose second line names a unit
# bench runs that bench on its copy, through a copy of the unit bench script,
# and must end as its first line says: failing with the message given there,
# or passing. A case whose second line names a unit, its clock and its reset
# is proved against the RTL from a reset, and the proof must end as the first
# line says.
include tools/mutant.mk

UNIT_CASES ?= build/unit_cases
MUTANT_PROOFS ?= build/mutant_proofs

.PHONY: unit-invariant-cases mutant-proofs

unit-invariant-cases:
	@for case in tests/cases/mutant_*.diff tests/cases/invariant_*.diff; do \
	  bench=$$(sed -n '2s/^# bench: //p' $$case); \
	  if [ -z "$$bench" ]; then continue; fi; \
	  name=$$(basename $$case .diff); dir=$(UNIT_CASES)/$$name; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  rm -rf $$dir; mkdir -p $$dir/scripts; \
	  cp -r rtl tb $$dir/; cp scripts/unit_benches.sh $$dir/scripts/; \
	  patch -p1 --batch --forward --fuzz=0 -d $$dir < $$case > /dev/null || exit 1; \
	  if LANES=$(LANES) $$dir/scripts/unit_benches.sh $(abspath $(UNIT_CASES))/$$name/out $$bench > $$dir/unit.log 2>&1; then \
	    if [ "$$expect" != pass ]; then echo "$$case: unit $$bench passed"; exit 1; fi; \
	    echo "$$case: unit $$bench passed, as it must"; \
	  elif [ "$$expect" = pass ]; then \
	    echo "$$case: unit $$bench failed"; exit 1; \
	  elif ! grep -qF "$$expect" $$dir/out/$$bench.log; then \
	    echo "$$case: unit $$bench failed without '$$expect'"; exit 1; \
	  else \
	    echo "$$case: unit $$bench failed with '$$expect'"; \
	  fi; \
	done

mutant-proofs:
	@for case in tests/cases/mutant_*.diff tests/cases/invariant_*.diff; do \
	  proof=$$(sed -n '2s/^# proof: //p' $$case); \
	  if [ -z "$$proof" ]; then continue; fi; \
	  set -- $$proof; \
	  name=$$(basename $$case .diff); dir=$(MUTANT_PROOFS)/$$name; log=$(MUTANT_PROOFS)/$$name.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	  patch -p1 --batch --forward --fuzz=0 -d $$dir < $$case > /dev/null || exit 1; \
	  if $(EQUIV_MUTANT) $(MUTANT_PROOFS)/equiv_$$name $(EQUIV_MUTANT_WALL_S) $(EQUIV_MUTANT_THREADS) $$1 $$2 $$3 "" \
	      rtl $$dir/rtl > $$log 2>&1; then status=proved; else status=open; fi; \
	  verdict=$$(grep -e "^equivalence proved " -e "^designs differ " -e "^equivalence not decided " $$log | tail -n 1); \
	  if [ "$$expect" = "equivalence proved" ] && [ $$status != proved ]; then \
	    echo "$$case: $${verdict:-no verdict, see $$log}"; exit 1; \
	  elif [ "$${verdict#$$expect }" = "$$verdict" ]; then \
	    echo "$$case: $${verdict:-no verdict, see $$log}, not '$$expect'"; exit 1; \
	  fi; \
	  echo "$$case: $$verdict"; \
	done

# METAL-ONLY ECO
# A patch of spare connections goes onto a copy of a routed final database,
# in metal and vias alone. The ECO revision takes METAL_BASE=$(ECO_BUILD)
# and METAL_SDC=$(ECO_FUNC_SDC).
METAL_BASE ?= $(BUILD)
METAL_BUILD ?= build/metal/base
METAL_PATCH ?= tests/cases/metal_neutral_base.patch
METAL_SDC ?= $(FUNC_SDC)
METAL_CASES ?= build/metal/cases
METAL_FLOW := $(LATE_FLOW) eco/metal.tcl eco/metal_patch.tcl
METAL_ENV = BUILD_DIR=$(METAL_BUILD) BASE_DIR=$(METAL_BASE) METAL_PATCH=$(METAL_PATCH) SDC_FILE=$(METAL_SDC) ROUTER_THREADS=$(ROUTER_THREADS)

.PHONY: metal-eco metal-eco-gds metal-eco-cases

metal-eco: $(METAL_BUILD)/6_final.odb
metal-eco-gds: $(METAL_BUILD)/6_final.gds

$(METAL_BUILD)/metal_eco.sum $(METAL_BUILD)/metal_gds.sum: FORCE
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ echo "LANES=$(LANES) CORE_PERIOD=$(CORE_PERIOD)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_BUILD)/metal_eco.sum: $(METAL_BASE)/6_final.odb $(METAL_BASE)/6_final.spef $(METAL_FLOW) $(METAL_SDC) $(METAL_PATCH)
$(METAL_BUILD)/metal_gds.sum: $(METAL_BUILD)/6_final.odb flow/gds.py $(GDS_LIBRARIES)

$(METAL_BUILD)/6_final.odb: $(METAL_BUILD)/metal_eco.sum
	rm -f $@
	$(METAL_ENV) $(ROUTER) eco/metal.tcl 2>&1 | tee $(METAL_BUILD)/logs/metal_eco.log

$(METAL_BUILD)/6_final.gds: $(METAL_BUILD)/metal_gds.sum
	rm -f $@
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(METAL_BUILD)/6_final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_LIBRARIES)" \
	  2>&1 | tee $(METAL_BUILD)/logs/6_gds.log
	test -s $@

# Each bad patch must stop the stage with the fault that its first line names,
# before it writes a database. A second line '# base: patched' applies the
# patch to the output of metal-eco. Each hook case applies METAL_PATCH and then
# spoils the routed database, which the checks after routing must refuse.
metal-eco-cases: $(METAL_BUILD)/6_final.odb
	@for case in tests/cases/metal_bad_*.patch tests/cases/metal_hook_*.tcl; do \
	  name=$$(basename $${case%.*}); dir=$(METAL_CASES)/$$name; log=$(METAL_CASES)/$$name.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  base=$(METAL_BASE); patch=$$case; hook=; \
	  if [ "$$(sed -n '2s/^# base: //p' $$case)" = patched ]; then base=$(METAL_BUILD); fi; \
	  case $$case in *.tcl) patch=$(METAL_PATCH); hook=$$case ;; esac; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  if BUILD_DIR=$$dir BASE_DIR=$$base METAL_PATCH=$$patch METAL_ROUTE_HOOK=$$hook SDC_FILE=$(METAL_SDC) \
	      ROUTER_THREADS=$(ROUTER_THREADS) $(ROUTER) eco/metal.tcl > $$log 2>&1; then \
	    echo "$$case: the metal ECO passed"; exit 1; \
	  elif ! grep -qF "$$expect" $$log; then \
	    echo "$$case: the metal ECO failed without '$$expect'"; exit 1; \
	  elif [ -e $$dir/6_final.odb ]; then \
	    echo "$$case: the metal ECO failed with '$$expect', but wrote a database"; exit 1; \
	  else \
	    echo "$$case: the metal ECO failed with '$$expect'"; \
	  fi; \
	done
	@if BUILD_DIR=$(METAL_CASES)/missing BASE_DIR=$(METAL_BASE) METAL_PATCH=$(METAL_CASES)/missing.patch SDC_FILE=$(METAL_SDC) \
	    ROUTER_THREADS=$(ROUTER_THREADS) $(ROUTER) eco/metal.tcl > $(METAL_CASES)/missing.log 2>&1; then \
	  echo "a missing patch passed the metal ECO"; exit 1; \
	else \
	  grep "no patch file" $(METAL_CASES)/missing.log; \
	fi

# METAL-ONLY STAGE ON THE RELEASE LAYOUTS
# The logic-neutral patches on both revisions' final layouts, the bad patches
# and route hooks on the base, each patched layout's frozen check against its
# start, and the masks of each patched layout against its start.
.PHONY: metal-checks
metal-checks:
	$(MAKE) --no-print-directory metal-eco-gds
	$(MAKE) --no-print-directory metal-eco-gds METAL_BASE=$(ECO_BUILD) METAL_BUILD=build/metal/eco \
	  METAL_PATCH=tests/cases/metal_neutral_eco.patch METAL_SDC=$(ECO_FUNC_SDC)
	$(MAKE) --no-print-directory metal-eco-cases
	signoff run tests/cases/metal_neutral_base.toml --only frozen --out build/signoff/metal_base
	signoff run tests/cases/metal_neutral_eco.toml --only frozen --out build/signoff/metal_eco
	$(MAKE) --no-print-directory mask-compare MASK_REPORT=$(MASK_BUILD)/base.rpt
	$(MAKE) --no-print-directory mask-compare MASK_OLD=$(ECO_BUILD)/6_final.gds MASK_NEW=build/metal/eco/6_final.gds \
	  MASK_REPORT=$(MASK_BUILD)/eco.rpt

# MASK COMPARISON
# A metal-only revision may change the metal and via layers alone. The
# comparison fails on any other layer that differs and on a layout that it
# cannot read. It compares the files as they are and builds neither.
MASK_BUILD := build/masks
MASK_OLD ?= $(METAL_BASE)/6_final.gds
MASK_NEW ?= $(METAL_BUILD)/6_final.gds
MASK_REPORT ?= $(MASK_BUILD)/mask_compare.rpt
MASK_CASES := $(MASK_BUILD)/cases

.PHONY: mask-compare mask-compare-cases

mask-compare:
	@mkdir -p $(dir $(MASK_REPORT))
	$(KLAYOUT) -zz -r scripts/mask_compare.py -rd old=$(MASK_OLD) -rd new=$(MASK_NEW) -rd report=$(MASK_REPORT)

# Each case spoils a copy of MASK_OLD, and the comparison of the two must fail
# with the text that the case's first line names. A missing layout must fail
# it too.
mask-compare-cases:
	@mkdir -p $(MASK_CASES)
	@for case in tests/cases/mask_*.py; do \
	  name=$$(basename $$case .py); copy=$(MASK_CASES)/$$name.gds; log=$(MASK_CASES)/$$name.log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  rm -f $$copy; \
	  if ! $(KLAYOUT) -zz -r $$case -rd source=$(MASK_OLD) -rd target=$$copy > $$log 2>&1; then \
	    echo "$$case: could not write the spoiled copy"; exit 1; \
	  elif $(KLAYOUT) -zz -r scripts/mask_compare.py -rd old=$(MASK_OLD) -rd new=$$copy \
	      -rd report=$(MASK_CASES)/$$name.rpt >> $$log 2>&1; then \
	    echo "$$case: passed the comparison"; exit 1; \
	  elif ! grep -qF "$$expect" $$log; then \
	    echo "$$case: failed without '$$expect'"; exit 1; \
	  else \
	    echo "$$case: failed with '$$expect'"; \
	  fi; \
	  rm -f $$copy; \
	done
	@rm -f $(MASK_CASES)/missing.gds
	@if $(KLAYOUT) -zz -r scripts/mask_compare.py -rd old=$(MASK_OLD) -rd new=$(MASK_CASES)/missing.gds \
	    -rd report=$(MASK_CASES)/missing.rpt > $(MASK_CASES)/missing.log 2>&1; then \
	  echo "a missing layout passed the comparison"; exit 1; \
	elif ! grep -qF "cannot read the new layout" $(MASK_CASES)/missing.log; then \
	  echo "a missing layout failed without 'cannot read the new layout'"; exit 1; \
	else \
	  echo "a missing layout failed with 'cannot read the new layout'"; \
	fi

# CHANGE-ONLY PROOF
# Revision 1.3's RTL against that of release 1.2, from a reset, cycle by cycle
# at the ports, behind the holds of tb/proof/rfe_change_holds.v. Both sides
# come from their own commits, so later RTL changes leave the proof as it was.
# The whole block was not decided within 30 minutes, so the two changed
# modules are proved apart, every other RTL file must match the release byte
# for byte, and a formal check shows that the enable hold keeps config_enable
# at 1, which the aligner proof assumes.
include tools/change.mk

RELEASE_COMMIT ?= 6517b23
REVISION_COMMIT ?= 43600f2
CHANGE_BUILD ?= build/change
RELEASE_RTL := $(CHANGE_BUILD)/release_rtl
REVISION_RTL := $(CHANGE_BUILD)/revision_rtl
CHANGED_RTL := rfe_align.v rfe_regs_port.v
CHANGE_HOLDS := tb/proof/rfe_change_holds.v
CHANGE_CHECKS := tb/proof/rfe_change_checks.sby
FORMAL ?= sby

CHANGE_PROOF = $(EQUIV_CHANGE) -threads $(EQUIV_CHANGE_THREADS) -golden $(RELEASE_RTL)/rtl -candidate $(REVISION_RTL)/rtl
CHANGE_PORT = -top rfe_regs_port_change_top -clocks clk_reg -resets rst_reg_n -zeros "test_mode scan_en"
CHANGE_ALIGN = -top rfe_align -clocks clk -resets rst_n
CHANGE_BLOCK = -top rfe_change_top -params "LANES=$(LANES)" -clocks "clk_core clk_reg" \
  -resets "rst_core_n rst_reg_n" -zeros "scan_en test_mode" -remove scan_out

# $(call change_run,NAME,ARGUMENTS,EXPECTED) runs one proof into
# $(CHANGE_BUILD)/NAME.log and fails unless its verdict starts as expected.
change_run = \
	$(CHANGE_PROOF) -work $(CHANGE_BUILD)/equiv_$(1) $(2) > $(CHANGE_BUILD)/$(1).log 2>&1; \
	verdict=$$(grep -e "^equivalence proved " -e "^designs differ " -e "^equivalence not decided " $(CHANGE_BUILD)/$(1).log | tail -n 1); \
	if [ "$${verdict\#$(3) }" = "$$verdict" ]; then \
	  echo "$(1): $${verdict:-no verdict, see $(CHANGE_BUILD)/$(1).log}, not '$(3)'"; exit 1; \
	fi; \
	echo "$(1): $$verdict"; grep "^first difference" $(CHANGE_BUILD)/$(1).log || true

.PHONY: equiv-change equiv-change-cases equiv-change-block change-release-rtl change-files

# The formal check reads revision 1.3's RTL through a copy of its job file.
change-release-rtl:
	@rm -rf $(RELEASE_RTL) $(REVISION_RTL)
	@mkdir -p $(RELEASE_RTL) $(REVISION_RTL)
	@git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_RTL)
	@git archive $(REVISION_COMMIT) rtl | tar -x -C $(REVISION_RTL)
	@sed -e 's#^tb/#$(CURDIR)/tb/#' -e 's#^rtl/#$(CURDIR)/$(REVISION_RTL)/rtl/#' $(CHANGE_CHECKS) > $(CHANGE_BUILD)/rfe_change_checks.sby

# Every RTL file but the changed ones is the release's, and each changed file
# holds only the module of its name, so the unit proofs cover every change.
change-files: change-release-rtl
	@if ! diff <(ls $(RELEASE_RTL)/rtl) <(ls $(REVISION_RTL)/rtl) > /dev/null; then \
	  echo "change-files: the RTL files of $(REVISION_COMMIT) are not those of $(RELEASE_COMMIT)"; exit 1; \
	fi
	@for file in $$(ls $(REVISION_RTL)/rtl); do \
	  case " $(CHANGED_RTL) " in *" $$file "*) continue ;; esac; \
	  if ! cmp -s $(REVISION_RTL)/rtl/$$file $(RELEASE_RTL)/rtl/$$file; then \
	    echo "change-files: $(REVISION_COMMIT):rtl/$$file differs from $(RELEASE_COMMIT)"; exit 1; \
	  fi; \
	done
	@for file in $(CHANGED_RTL); do \
	  for dir in $(REVISION_RTL)/rtl $(RELEASE_RTL)/rtl; do \
	    modules=$$(sed -n 's/^\s*module\s\+\([A-Za-z0-9_]\+\).*/\1/p' $$dir/$$file); \
	    if [ "$$modules" != "$${file%.v}" ]; then \
	      echo "change-files: $$dir/$$file declares '$$modules', not $${file%.v} alone"; exit 1; \
	    fi; \
	  done; \
	done
	@echo "change-files: $$(ls $(REVISION_RTL)/rtl | wc -l) RTL files of $(REVISION_COMMIT), all but $(CHANGED_RTL) the same as in $(RELEASE_COMMIT)"

equiv-change: change-files
	@$(call change_run,port,-wall $(EQUIV_CHANGE_WALL_S) $(CHANGE_PORT) -params "LANES=$(LANES) HOLD_ENABLE=0" $(CHANGE_HOLDS),equivalence proved)
	@$(call change_run,align,-wall $(EQUIV_CHANGE_WALL_S) $(CHANGE_ALIGN) -ones config_enable,equivalence proved)
	@rm -rf $(CHANGE_BUILD)/checks_held
	@$(FORMAL) -f --prefix $(CHANGE_BUILD)/checks $(CHANGE_BUILD)/rfe_change_checks.sby held > $(CHANGE_BUILD)/checks_held.log 2>&1 || \
	  { tail -n 5 $(CHANGE_BUILD)/checks_held.log; echo "checks: the holds' checks did not pass"; exit 1; }
	@echo "checks: $$(grep -o 'DONE (.*' $(CHANGE_BUILD)/checks_held.log)"

# Each hold lifted in turn must give a difference. The enable hold is lifted
# at the aligner, whose config_enable is then free, and in the formal check,
# which must then fail on config_enable.
equiv-change-cases: change-release-rtl
	@$(call change_run,limit_lifted,-wall $(EQUIV_CHANGE_WALL_S) $(CHANGE_PORT) -params "LANES=$(LANES) HOLD_ENABLE=0 HOLD_LIMIT=0" $(CHANGE_HOLDS),designs differ)
	@$(call change_run,version_lifted,-wall $(EQUIV_CHANGE_WALL_S) $(CHANGE_PORT) -params "LANES=$(LANES) HOLD_ENABLE=0 HOLD_VERSION=0" $(CHANGE_HOLDS),designs differ)
	@$(call change_run,enable_lifted,-wall $(EQUIV_CHANGE_WALL_S) $(CHANGE_ALIGN),designs differ)
	@rm -rf $(CHANGE_BUILD)/checks_lifted
	@if $(FORMAL) -f --prefix $(CHANGE_BUILD)/checks $(CHANGE_BUILD)/rfe_change_checks.sby lifted > $(CHANGE_BUILD)/checks_lifted.log 2>&1; then \
	  echo "checks: config_enable stayed at 1 without the enable hold"; exit 1; \
	elif ! grep -q "failed assertion .*rfe_change_checks.sv:$$(grep -n 'assert (config_enable)' tb/proof/rfe_change_checks.sv | cut -d: -f1)\." \
	    $(CHANGE_BUILD)/checks_lifted.log; then \
	  tail -n 5 $(CHANGE_BUILD)/checks_lifted.log; echo "checks: the check without the enable hold failed otherwise"; exit 1; \
	fi
	@echo "checks_lifted: $$(grep -o 'failed assertion.*' $(CHANGE_BUILD)/checks_lifted.log | head -n 1)"

# The whole block behind all three holds, which was not decided in its budget.
equiv-change-block: change-release-rtl
	@$(call change_run,block,-wall $(EQUIV_CHANGE_BLOCK_WALL_S) $(CHANGE_BLOCK) $(CHANGE_HOLDS),equivalence proved)
