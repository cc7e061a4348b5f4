include tools/tools.mk
include tools/sim.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LANES ?= 8
BUILD ?= build/rfe
RTL ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC := constraints/func.sdc
FLOW := flow/settings.tcl flow/libraries.tcl flow/checks.tcl
CHECK_DEF ?= $(BUILD)/4_gpl.def

export BUILD_DIR := $(BUILD)
export SDC_FILE := $(FUNC_SDC)

THREADS ?= 8

.PHONY: ci model bench early synth floorplan pdn place ci-flow equiv picture check-floorplan check-floorplan-cases ci-flow-cases FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/5_dpl.odb
ci-flow: $(BUILD)/4_gpl.odb

FORCE:

# CONTENT STAMPS
# Each stage reruns when the checksums of its inputs change. A stamp is
# rewritten only when its contents differ, so dates alone redo nothing.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ echo "LANES=$(LANES)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/1_synth.sum: $(RTL) $(FUNC_SDC) flow/settings.tcl tools/synth.tcl
$(BUILD)/2_floorplan.sum: $(BUILD)/1_synth.v $(FLOW) $(FUNC_SDC) flow/floorplan.tcl flow/scan_swap.tcl
$(BUILD)/3_pdn.sum: $(BUILD)/2_floorplan.odb $(FLOW) flow/pdn.tcl
$(BUILD)/4_gpl.sum: $(BUILD)/3_pdn.odb $(FLOW) $(FUNC_SDC) flow/global_place.tcl flow/scan_stitch.tcl
$(BUILD)/5_dpl.sum: $(BUILD)/4_gpl.odb $(FLOW) $(FUNC_SDC) flow/detail_place.tcl flow/report_timing.tcl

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

# EQUIVALENCE
# The last netlist of ci-flow, with its scan chains, against the RTL.
equiv: $(BUILD)/4_gpl.odb
	$(EQUIV) $(BUILD)/4_gpl.v $(BUILD) $(EQUIV_WALL_S) $(LANES) $(RTL) 2>&1 | tee $(BUILD)/logs/equiv.log

# PICTURE
picture: $(BUILD)/5_dpl.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/5_dpl.def PICTURE=$(BUILD)/rfe_placed.png \
	  $(OPENROAD) flow/picture.tcl

# FLOORPLAN CHECK
check-floorplan:
	DEF_FILE=$(CHECK_DEF) $(OPENROAD) scripts/check_floorplan.tcl

# Each case must fail the check with the fault that its first line names, and
# a layout that cannot be read must fail it too.
check-floorplan-cases:
	@mkdir -p $(BUILD)/logs
	@for case in tests/cases/floorplan_*.def; do \
	  log=$(BUILD)/logs/check_$$(basename $$case .def).log; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if DEF_FILE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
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

# CONTINUOUS INTEGRATION
# The order follows cost, so a fault in the sources stops early.
CI_STEPS := model bench ci-flow equiv early check-floorplan tb-xcheck

ci:
	scripts/ci.sh $(CI_STEPS)

model:
	python3 -m pytest -q model

bench:
	signoff run signoff/rfe.toml --only lock,design,bench --out build/signoff/ci_bench

early: $(BUILD)/4_gpl.odb
	signoff run signoff/rfe.toml --early $(BUILD)/4_gpl.def --out build/signoff/ci_early
