# SIMULATION OF THE TOP-LEVEL TESTBENCH
# Poppy runs the bench in four states, Verilator in two, as sign-off does.
# Verilator's C++ is compiled without optimisation, which takes the build from
# about seven minutes to under two, and every run still ends within seconds.
# Run from the project root: make tb-verilator, make tb-sim, make tb-xcheck,
# or one run as make tb-sim-core_reset.

SIM_RUNS   ?= workload align fusion decode limits regs core_reset reg_reset config xcheck revision pause
SIM_SEED   ?= 1
SIM_PERIOD ?= 8.333
SIM_BUILD  ?= build/bench
SIM_JOBS   ?= 2
SIM_THREADS ?= 2

# The bench reads its cases from SIM_CASES. A run on another folder logs under
# the test's name and the folder's, beside the runs on tests/cases.
SIM_CASES  ?= tests/cases
SIM_LOG     = $*$(if $(filter-out tests/cases tests/cases/,$(SIM_CASES)),_$(notdir $(patsubst %/,%,$(SIM_CASES))))

SIM_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS   = $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               tb/sg13g2_slgcp_1.v
SIM_RTL      ?= $(sort $(wildcard rtl/*.v))
SIM_BENCH    = tb/rfe_tb.sv
SIM_SOURCES  = $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

# a run passes when it printed no BENCH FAIL, no error or failed assertion of
# the simulator, and its last line is BENCH PASS
define sim_verdict
	@if grep -q -e "BENCH FAIL" -e "^ERROR" -e "%Error" -e "ssertion failed" $(1) \
	    || [ "$$(grep -v -e '^- ' -e '^FIGURE ' -e 'warning' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
	  grep -m 1 -e "BENCH FAIL" -e "^ERROR" -e "%Error" $(1) || tail -n 3 $(1); echo "$(2): FAIL, see $(1)"; exit 1; \
	else \
	  echo "$(2): pass"; \
	fi
endef

.PHONY: tb-verilator tb-sim tb-xcheck

# VERILATOR
SIM_VERILATOR_DIR = $(SIM_BUILD)/verilator
SIM_VERILATOR_BIN = $(SIM_VERILATOR_DIR)/obj/Vrfe_tb

$(SIM_VERILATOR_BIN): $(SIM_SOURCES)
	@mkdir -p $(SIM_VERILATOR_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(SIM_JOBS) -DFUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --x-initial unique --x-assign unique --top-module rfe_tb \
	  --Mdir $(SIM_VERILATOR_DIR)/obj $(SIM_SOURCES) > $(SIM_VERILATOR_DIR)/build.log 2>&1 \
	  || { grep -m 5 "%Error" $(SIM_VERILATOR_DIR)/build.log; exit 1; }

tb-verilator-%: $(SIM_VERILATOR_BIN)
	@$(SIM_VERILATOR_BIN) +verilator+seed+$(SIM_SEED) +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) \
	  +cases=$(SIM_CASES) > $(SIM_VERILATOR_DIR)/$(SIM_LOG).log 2>&1 || true
	$(call sim_verdict,$(SIM_VERILATOR_DIR)/$(SIM_LOG).log,verilator $(SIM_LOG))

tb-verilator: $(addprefix tb-verilator-,$(SIM_RUNS))

# POPPY
SIM_POPPY_DIR = $(SIM_BUILD)/poppy

$(SIM_POPPY_DIR)/files.f: $(SIM_SOURCES)
	@mkdir -p $(SIM_POPPY_DIR)
	@printf '%s\n' -DFUNCTIONAL $(SIM_SOURCES) > $@

tb-sim-%: $(SIM_POPPY_DIR)/files.f
	@poppy sim -f $(SIM_POPPY_DIR)/files.f --top rfe_tb --threads $(SIM_THREADS) --seed $(SIM_SEED) \
	  +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) +cases=$(SIM_CASES) > $(SIM_POPPY_DIR)/$(SIM_LOG).log 2>&1 || true
	$(call sim_verdict,$(SIM_POPPY_DIR)/$(SIM_LOG).log,poppy $(SIM_LOG))

tb-sim: $(addprefix tb-sim-,$(SIM_RUNS))

# four-state reset check: no output unknown once reset has acted
tb-xcheck: tb-sim-xcheck
