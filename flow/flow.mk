# =============================================================================
# flow.mk : synthesis, place and route, bitstream for the ECP5-85
# =============================================================================
#
# Included from the top-level Makefile; every path is relative to the
# repository root.

# =============================================================================
# Settings
# =============================================================================

VARIANT      ?= A
SEED         ?= 1
SEEDS        ?= 1 2 3 4
PLACER       ?= static
ROUTER       ?= router1
BUILD_ROOT   ?= build
SOURCES_LIST ?= flow/sources.f

YOSYS        ?= yosys
NEXTPNR      ?= nextpnr-ecp5
ECPPACK      ?= ecppack
VERILATOR    ?= verilator
PYTHON       ?= python3

FLOW_TOP     := avarua_ht
FLOW_DEVICE  := --85k --package CABGA554 --speed 7
FLOW_LPF     := constraints/avarua_ht.lpf
FLOW_REGIONS ?= constraints/shell_regions.py
ECP5_CELLS   := $(shell $(YOSYS)-config --datdir 2>/dev/null)/ecp5/cells_bb.v

ifeq ($(VARIANT),A)
VARIANT_NUMBER := 0
else ifeq ($(VARIANT),B)
VARIANT_NUMBER := 1
else
$(error VARIANT must be A or B, not '$(VARIANT)')
endif

FLOW_DIR     := $(BUILD_ROOT)/$(VARIANT)
FLOW_SOURCES := $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(SOURCES_LIST))
FLOW_NETLIST := $(FLOW_DIR)/$(FLOW_TOP).json

.PHONY: synth pnr pnr-seeds pack pack-check timing-summary ooc check-pins check-plls lint-clocking

# =============================================================================
# Synthesis
# =============================================================================

synth: $(FLOW_NETLIST)

$(FLOW_NETLIST): $(FLOW_SOURCES) $(SOURCES_LIST)
	@mkdir -p $(FLOW_DIR)
	$(YOSYS) -q -l $(FLOW_DIR)/synth.log -p " \
	    read_verilog -sv -Irtl $(FLOW_SOURCES); \
	    chparam -set VARIANT $(VARIANT_NUMBER) $(FLOW_TOP); \
	    synth_ecp5 -nowidelut -top $(FLOW_TOP) -json $@.tmp; \
	    tee -q -o $(FLOW_DIR)/utilisation.txt stat"
	mv $@.tmp $@

# =============================================================================
# Place and route
# =============================================================================

pnr: $(FLOW_DIR)/report_seed$(SEED).json

# The report is renamed last, so it only exists for a run that passed the
# post-route checks and produced its picture.
$(FLOW_DIR)/report_seed%.json: $(FLOW_NETLIST) $(FLOW_LPF) $(FLOW_REGIONS) flow/post_route_checks.py
	PLACEMENT_CSV=$(FLOW_DIR)/placement_seed$*.csv \
	CLOCK_SOURCES=$(FLOW_DIR)/clock_sources_seed$*.json \
	$(NEXTPNR) $(FLOW_DEVICE) \
	    --json $(FLOW_NETLIST) \
	    --lpf $(FLOW_LPF) \
	    --pre-place $(FLOW_REGIONS) \
	    --post-route flow/post_route_checks.py \
	    --placer $(PLACER) \
	    --router $(ROUTER) \
	    --pre-route flow/dump_placement.py \
	    --seed $* \
	    --textcfg $(FLOW_DIR)/$(FLOW_TOP)_seed$*.config \
	    --sdf $(FLOW_DIR)/routed_seed$*.sdf \
	    --write $(FLOW_DIR)/routed_seed$*.json \
	    --report $@.tmp \
	    -l $(FLOW_DIR)/pnr_seed$*.log \
	    -q
	$(PYTHON) flow/placement_png.py $(FLOW_DIR)/placement_seed$*.csv $(FLOW_REGIONS) $(FLOW_DIR)/placement_seed$*.png
	mv $@.tmp $@

timing-summary:
	$(PYTHON) flow/timing_summary.py --report $(FLOW_DIR)/report_seed$(SEED).json \
	    --log $(FLOW_DIR)/pnr_seed$(SEED).log --clock-sources $(FLOW_DIR)/clock_sources_seed$(SEED).json \
	    > $(FLOW_DIR)/timing_seed$(SEED).txt; \
	status=$$?; cat $(FLOW_DIR)/timing_seed$(SEED).txt; exit $$status

# Each nextpnr run uses one core, so the seeds run side by side
pnr-seeds: $(FLOW_NETLIST)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j4 $(foreach seed,$(SEEDS),$(FLOW_DIR)/report_seed$(seed).json); \
	status=$$?; \
	for seed in $(SEEDS); do \
	    if [ -f $(FLOW_DIR)/report_seed$$seed.json ]; then \
	        $(PYTHON) flow/timing_summary.py --report $(FLOW_DIR)/report_seed$$seed.json \
	            --log $(FLOW_DIR)/pnr_seed$$seed.log --clock-sources $(FLOW_DIR)/clock_sources_seed$$seed.json \
	            > $(FLOW_DIR)/timing_seed$$seed.txt || status=1; \
	        echo "seed $$seed: $$(tail -n 1 $(FLOW_DIR)/timing_seed$$seed.txt)"; \
	    else \
	        echo "seed $$seed: place and route failed, see $(FLOW_DIR)/pnr_seed$$seed.log"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# =============================================================================
# Bitstream
# =============================================================================

pack: $(FLOW_DIR)/$(FLOW_TOP)_seed$(SEED).bit

$(FLOW_DIR)/$(FLOW_TOP)_seed%.bit: $(FLOW_DIR)/report_seed%.json
	$(ECPPACK) --compress --input $(FLOW_DIR)/$(FLOW_TOP)_seed$*.config --bit $@

# =============================================================================
# Checks for CI
# =============================================================================

pack-check: $(FLOW_NETLIST)
	$(NEXTPNR) $(FLOW_DEVICE) --json $(FLOW_NETLIST) --lpf $(FLOW_LPF) --pack-only \
	    -l $(FLOW_DIR)/pack_check.log -q

check-pins:
	$(PYTHON) flow/check_pins.py --lpf $(FLOW_LPF) --pinout doc/pinout.rst

check-plls:
	$(PYTHON) flow/check_plls.py rtl/board_clocks.v

lint-clocking:
	@test -f $(ECP5_CELLS) || { echo "lint-clocking: $(ECP5_CELLS) not found"; exit 1; }
	$(VERILATOR) --lint-only -Wall flow/lint.vlt -v $(ECP5_CELLS) rtl/board_clocks.v --top-module board_clocks
	$(VERILATOR) --lint-only -Wall flow/lint.vlt rtl/reset_sync.v --top-module reset_sync
	$(VERILATOR) --lint-only -Wall flow/lint.vlt rtl/clock_monitor.v --top-module clock_monitor

# =============================================================================
# Out-of-context timing of one module
# =============================================================================

OOC_TOP  ?=
OOC_FREQ ?=
OOC_DIR  := $(FLOW_DIR)/ooc_$(OOC_TOP)

ooc:
	@test -n "$(OOC_TOP)" -a -n "$(OOC_FREQ)" || { echo "usage: make ooc OOC_TOP=<module> OOC_FREQ=<MHz>"; exit 1; }
	@mkdir -p $(OOC_DIR)
	$(YOSYS) -q -l $(OOC_DIR)/synth.log -p " \
	    read_verilog -sv -Irtl $(FLOW_SOURCES); \
	    synth_ecp5 -nowidelut -top $(OOC_TOP) -json $(OOC_DIR)/$(OOC_TOP).json; \
	    tee -q -o $(OOC_DIR)/utilisation.txt stat"
	$(NEXTPNR) $(FLOW_DEVICE) \
	    --json $(OOC_DIR)/$(OOC_TOP).json \
	    --out-of-context \
	    --freq $(OOC_FREQ) \
	    --placer static \
	    --seed $(SEED) \
	    --report $(OOC_DIR)/report.json \
	    -l $(OOC_DIR)/pnr.log \
	    -q
	$(PYTHON) flow/timing_summary.py --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log \
	    --allow-default-constraint --critical-paths
