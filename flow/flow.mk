# =============================================================================
# flow.mk : synthesis, place and route, bitstream for the ECP5-85
# =============================================================================
#
# Included from the top-level Makefile; every path is relative to the
# repository root.

include flow/seeds.mk

# =============================================================================
# Settings
# =============================================================================

VARIANT      ?= A
SEED         ?= $(COMMITTED_SEED_$(VARIANT))
SEEDS        ?= 1 2 3 4
PLACER       ?= heap
ROUTER       ?= router1
PNR_THREADS  ?= 1
PNR_TIMEOUT  ?= 15600
STA_TIMEOUT  ?= 3600
# Two job slots go to the per-variant sub-makes, so ten slots run all eight
# seeds side by side.
SIGNOFF_JOBS ?= 10
BUILD_ROOT   ?= build
SOURCES_LIST ?= flow/sources.f

# HeAP's strict legaliser stops the run when one cell finds no site after
# a number of tries, max(10000, cells^2 / N) for the option's N. At this
# design's cell count the product overflows nextpnr's int and the log shows
# 10,000 tries. One B run of commit 672bc31 stopped so on a receiver
# flip-flop while the region held 30 % of its flip-flop sites. N = 0 removes
# the per-cell limit; the legaliser's own limit on all tries
# (max(5000, 8 * cells)) and PNR_TIMEOUT still end a run that cannot place.
# The limit is read only where it stops a run, so a run that finished under
# it places the same without it.
PLACER_OPTIONS ?= $(if $(filter heap,$(PLACER)),--placer-heap-cell-placement-timeout 0)

YOSYS        ?= yosys
NEXTPNR      ?= nextpnr-ecp5
ECPPACK      ?= ecppack
VERILATOR    ?= verilator
PYTHON       ?= python3

ROUTED_STA_SCRIPT    ?= flow/routed_sta.py
ROUTED_STA           ?= $(PYTHON) $(ROUTED_STA_SCRIPT)
ROUTED_STA_CROSSINGS ?= $(ROUTED_STA) --crossings

FLOW_TOP     := avarua_ht
FLOW_DEVICE  := --85k --package CABGA554 --speed 7
FLOW_LPF     ?= constraints/avarua_ht.lpf
FLOW_REGIONS ?= constraints/shell_regions.py

# Both variants place their engines in the engine rectangles of the
# regions script, which HeAP legalises once its per-cell limit is off. With
# them router1 took 1,395 s on A seed 5 of commit e8c9707, against 6,499 s
# without them on the same seed of 672bc31. On the netlist of commit
# 255761f they took 1,757 s on B seed 6, where the same seed without them
# still had 179,000 arcs queued after 2,056 s.
CORE_REGIONS ?= 1
ECP5_CELLS   := $(shell $(YOSYS)-config --datdir 2>/dev/null)/ecp5/cells_bb.v

ifeq ($(VARIANT),A)
VARIANT_NUMBER := 0
else ifeq ($(VARIANT),B)
VARIANT_NUMBER := 1
else
$(error VARIANT must be A or B, not '$(VARIANT)')
endif

FLOW_DIR      := $(BUILD_ROOT)/$(VARIANT)
FLOW_SOURCES  := $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(SOURCES_LIST))
FLOW_INCLUDES := $(wildcard rtl/*.vh rtl/*.hex)
FLOW_NETLIST  := $(FLOW_DIR)/$(FLOW_TOP).json

# Every stage output depends on a key file that flow/stage_key.py rewrites
# only when the content of the stage inputs, its command or a tool version
# changes, so dates alone never start a rebuild.
STAGE_KEY    := $(PYTHON) flow/stage_key.py

.PHONY: synth pnr pnr-seeds pack pack-check timing-summary ooc unit-utilisation check-pins check-plls check-copies lint-clocking
.PHONY: signoff signoff-runs routed-sta placed-sta FORCE
.PRECIOUS: $(FLOW_DIR)/pnr_seed%.key $(FLOW_DIR)/pack_seed%.key $(FLOW_DIR)/report_seed%.json
FORCE:

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_SCRIPT = read_verilog -sv -Irtl $(FLOW_SOURCES); \
    chparam -set VARIANT $(VARIANT_NUMBER) $(FLOW_TOP); \
    synth_ecp5 -nowidelut -top $(FLOW_TOP) -json $(FLOW_NETLIST).tmp; \
    tee -q -o $(FLOW_DIR)/utilisation.txt stat

synth: $(FLOW_NETLIST)

$(FLOW_DIR)/synth.key: FORCE
	@$(STAGE_KEY) $@ --file $(SOURCES_LIST) $(FLOW_SOURCES) $(FLOW_INCLUDES) \
	    --setting "script=$(SYNTH_SCRIPT)" --tool "$(YOSYS) -V"

$(FLOW_NETLIST): $(FLOW_DIR)/synth.key
	$(YOSYS) -q -l $(FLOW_DIR)/synth.log -p "$(SYNTH_SCRIPT)"
	mv $@.tmp $@

# =============================================================================
# Place and route
# =============================================================================

PNR_COMMAND = env CORE_REGIONS=$(CORE_REGIONS) $(NEXTPNR) $(FLOW_DEVICE) \
    --threads $(PNR_THREADS) \
    --json $(FLOW_NETLIST) \
    --lpf $(FLOW_LPF) \
    --pre-place $(FLOW_REGIONS) \
    --post-route flow/post_route_checks.py \
    --placer $(PLACER) $(PLACER_OPTIONS) \
    --router $(ROUTER) \
    --pre-route flow/dump_placement.py \
    --seed $* \
    --textcfg $(FLOW_DIR)/$(FLOW_TOP)_seed$*.config \
    --sdf $(FLOW_DIR)/routed_seed$*.sdf \
    --write $(FLOW_DIR)/routed_seed$*.json \
    --report $(FLOW_DIR)/report_seed$*.json.tmp \
    -l $(FLOW_DIR)/pnr_seed$*.log \
    -q

PNR_OUTPUTS = $(FLOW_DIR)/$(FLOW_TOP)_seed$*.config $(FLOW_DIR)/routed_seed$*.sdf $(FLOW_DIR)/routed_seed$*.json \
    $(FLOW_DIR)/placement_seed$*.csv $(FLOW_DIR)/clock_sources_seed$*.json

TIMING_SUMMARY = $(PYTHON) flow/timing_summary.py \
    --report $(FLOW_DIR)/report_seed$(1).json \
    --log $(FLOW_DIR)/pnr_seed$(1).log \
    --clock-sources $(FLOW_DIR)/clock_sources_seed$(1).json

pnr: $(FLOW_DIR)/report_seed$(SEED).json timing-summary

$(FLOW_DIR)/pnr_seed%.key: $(FLOW_NETLIST) FORCE
	@$(STAGE_KEY) $@ --file $(FLOW_NETLIST) $(FLOW_LPF) $(FLOW_REGIONS) \
	    flow/post_route_checks.py flow/dump_placement.py flow/placement_png.py \
	    --setting "command=$(PNR_COMMAND)" --tool "$(NEXTPNR) --version" --tool "$(PYTHON) --version"

# nextpnr exits 1 after a timing failure but still writes every output, so
# such a run counts as complete when the timing summary finds nothing in the
# log besides the timing failure. The report is renamed last and exists only
# for a complete run. A run that timed out is not started again on the same
# key with the same or a shorter time-out, so that a later sign-off or
# release step reports it instead of repeating it; PNR_RETRY=1 starts it.
$(FLOW_DIR)/report_seed%.json: $(FLOW_DIR)/pnr_seed%.key
	@if [ -z "$(PNR_RETRY)" ] && [ -f $(FLOW_DIR)/pnr_seed$*.timeout ] \
	    && [ "$$(sed -n 2p $(FLOW_DIR)/pnr_seed$*.timeout)" = "$$(sha256sum < $<)" ] \
	    && [ "$$(sed -n 1p $(FLOW_DIR)/pnr_seed$*.timeout)" -ge $(PNR_TIMEOUT) ]; then \
	    echo "seed $*: timed out after $$(sed -n 1p $(FLOW_DIR)/pnr_seed$*.timeout) s on the same inputs, not started again (PNR_RETRY=1 starts it)"; \
	    exit 1; \
	fi
	@rm -f $@ $@.tmp $(PNR_OUTPUTS) $(FLOW_DIR)/pnr_seed$*.outcome $(FLOW_DIR)/placement_seed$*.png \
	    $(FLOW_DIR)/pnr_seed$*.timeout \
	    $(FLOW_DIR)/timing_seed$*.* $(FLOW_DIR)/sta_seed$*.* $(FLOW_DIR)/crossings_seed$*.*
	PLACEMENT_CSV=$(FLOW_DIR)/placement_seed$*.csv \
	CLOCK_SOURCES=$(FLOW_DIR)/clock_sources_seed$*.json \
	timeout -k 60 $(PNR_TIMEOUT) $(PNR_COMMAND); \
	echo $$? > $(FLOW_DIR)/pnr_seed$*.exit
	@exit_code=$$(cat $(FLOW_DIR)/pnr_seed$*.exit); \
	if [ $$exit_code -eq 124 ] || [ $$exit_code -eq 137 ]; then \
	    echo "timed out after $(PNR_TIMEOUT) s" | tee $(FLOW_DIR)/pnr_seed$*.outcome; \
	    { echo $(PNR_TIMEOUT); sha256sum < $<; } > $(FLOW_DIR)/pnr_seed$*.timeout; exit 1; \
	fi; \
	$(call TIMING_SUMMARY,$*) --report $@.tmp > $(FLOW_DIR)/timing_seed$*.txt; summary=$$?; \
	if [ $$summary -eq 2 ] || { [ $$exit_code -ne 0 ] && [ $$summary -ne 1 ]; }; then \
	    echo "nextpnr exit $$exit_code, $$(tail -n 1 $(FLOW_DIR)/timing_seed$*.txt)" \
	        | tee $(FLOW_DIR)/pnr_seed$*.outcome; exit 1; \
	fi; \
	for output in $(PNR_OUTPUTS); do \
	    test -s $$output || { echo "nextpnr exit $$exit_code, $$output missing" | tee $(FLOW_DIR)/pnr_seed$*.outcome; exit 1; }; \
	done; \
	echo "complete, nextpnr exit $$exit_code" > $(FLOW_DIR)/pnr_seed$*.outcome
	CORE_REGIONS=$(CORE_REGIONS) $(PYTHON) flow/placement_png.py $(FLOW_DIR)/placement_seed$*.csv $(FLOW_REGIONS) $(FLOW_DIR)/placement_seed$*.png
	mv $@.tmp $@

# The summary exits 1 on a failure and 3 when setup is met but hold has no
# figure; the file is kept either way and read by the sign-off.
$(FLOW_DIR)/timing_seed%.json: $(FLOW_DIR)/report_seed%.json FORCE
	@$(call TIMING_SUMMARY,$*) --json $@ > $(FLOW_DIR)/timing_seed$*.txt; true

timing-summary: $(FLOW_DIR)/timing_seed$(SEED).json
	@cat $(FLOW_DIR)/timing_seed$(SEED).txt
	@$(call TIMING_SUMMARY,$(SEED)) > /dev/null

# Each nextpnr run uses one core, so the seeds run side by side. A seed
# counts when it routed and its summary found no failure; hold is judged by
# the sign-off only.
pnr-seeds: $(FLOW_NETLIST)
	@rm -f $(foreach seed,$(SEEDS),$(FLOW_DIR)/timing_seed$(seed).txt $(FLOW_DIR)/timing_seed$(seed).json)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j4 \
	    $(foreach seed,$(SEEDS),$(FLOW_DIR)/timing_seed$(seed).json); \
	status=0; \
	for seed in $(SEEDS); do \
	    if [ -f $(FLOW_DIR)/timing_seed$$seed.json ]; then \
	        echo "seed $$seed: $$(tail -n 1 $(FLOW_DIR)/timing_seed$$seed.txt)"; \
	        grep -q '"result": "hold not established"' $(FLOW_DIR)/timing_seed$$seed.json || status=1; \
	    else \
	        echo "seed $$seed: no routed result, $$(cat $(FLOW_DIR)/pnr_seed$$seed.outcome 2>/dev/null || echo 'see the log')"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# =============================================================================
# Bitstream
# =============================================================================

PACK_COMMAND = $(ECPPACK) --compress --input $(FLOW_DIR)/$(FLOW_TOP)_seed$*.config \
    --bit $(FLOW_DIR)/$(FLOW_TOP)_seed$*.bit.tmp

pack: $(FLOW_DIR)/$(FLOW_TOP)_seed$(SEED).bit

$(FLOW_DIR)/pack_seed%.key: $(FLOW_DIR)/report_seed%.json FORCE
	@$(STAGE_KEY) $@ --file $(FLOW_DIR)/$(FLOW_TOP)_seed$*.config \
	    --setting "command=$(PACK_COMMAND)" --tool "$(ECPPACK) --version"

$(FLOW_DIR)/$(FLOW_TOP)_seed%.bit: $(FLOW_DIR)/pack_seed%.key
	$(PACK_COMMAND)
	mv $@.tmp $@

# =============================================================================
# Checks for CI
# =============================================================================

PACK_CHECK_COMMAND = $(NEXTPNR) $(FLOW_DEVICE) --json $(FLOW_NETLIST) --lpf $(FLOW_LPF) --pack-only \
    -l $(FLOW_DIR)/pack_check.log.tmp -q

pack-check: $(FLOW_DIR)/pack_check.log

$(FLOW_DIR)/pack_check.key: $(FLOW_NETLIST) FORCE
	@$(STAGE_KEY) $@ --file $(FLOW_NETLIST) $(FLOW_LPF) \
	    --setting "command=$(PACK_CHECK_COMMAND)" --tool "$(NEXTPNR) --version"

$(FLOW_DIR)/pack_check.log: $(FLOW_DIR)/pack_check.key
	$(PACK_CHECK_COMMAND)
	mv $@.tmp $@

check-pins:
	$(PYTHON) flow/check_pins.py --lpf $(FLOW_LPF) --pinout doc/pinout.rst

# Kept copies that absorbed a flop of another unit (flow/check_copies.py),
# on the synthesized netlists of both variants
check-copies:
	$(MAKE) synth VARIANT=A
	$(MAKE) synth VARIANT=B
	status=0; for variant in A B; do \
	    $(PYTHON) flow/check_copies.py $(BUILD_ROOT)/$$variant/$(FLOW_TOP).json || status=1; \
	done; exit $$status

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

OOC_TOP     ?=
OOC_FREQ    ?=
OOC_DIR     := $(FLOW_DIR)/ooc_$(OOC_TOP)
OOC_NETLIST := $(OOC_DIR)/$(OOC_TOP).json

# A module with a VARIANT parameter is built for the variant asked for
OOC_CHPARAM = $(if $(shell grep -ls 'parameter integer VARIANT' rtl/$(OOC_TOP).v 2>/dev/null),\
    chparam -set VARIANT $(VARIANT_NUMBER) $(OOC_TOP);)

OOC_SYNTH_SCRIPT = read_verilog -sv -Irtl $(FLOW_SOURCES); $(OOC_CHPARAM) \
    synth_ecp5 -nowidelut -top $(OOC_TOP) -json $(OOC_NETLIST).tmp; \
    tee -q -o $(OOC_DIR)/utilisation.txt stat

OOC_PNR_COMMAND = $(NEXTPNR) $(FLOW_DEVICE) \
    --threads $(PNR_THREADS) \
    --json $(OOC_NETLIST) \
    --out-of-context \
    --freq $(OOC_FREQ) \
    --placer static \
    --seed $(SEED) \
    --report $(OOC_DIR)/report.json.tmp \
    -l $(OOC_DIR)/pnr.log \
    -q

OOC_SUMMARY = $(PYTHON) flow/timing_summary.py --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log \
    --target-mhz $(OOC_FREQ) --critical-paths

ifneq ($(and $(OOC_TOP),$(OOC_FREQ)),)
ooc: $(OOC_DIR)/report.json
	$(OOC_SUMMARY)
else
ooc:
	@echo "usage: make ooc OOC_TOP=<module> OOC_FREQ=<MHz>"; exit 1
endif

$(OOC_DIR)/synth.key: FORCE
	@$(STAGE_KEY) $@ --file $(SOURCES_LIST) $(FLOW_SOURCES) $(FLOW_INCLUDES) \
	    --setting "script=$(OOC_SYNTH_SCRIPT)" --tool "$(YOSYS) -V"

$(OOC_NETLIST): $(OOC_DIR)/synth.key
	$(YOSYS) -q -l $(OOC_DIR)/synth.log -p "$(OOC_SYNTH_SCRIPT)"
	mv $@.tmp $@

$(OOC_DIR)/pnr.key: $(OOC_NETLIST) FORCE
	@$(STAGE_KEY) $@ --file $(OOC_NETLIST) --setting "command=$(OOC_PNR_COMMAND)" --tool "$(NEXTPNR) --version"

# As for the full design, a timing failure still gives a complete run
$(OOC_DIR)/report.json: $(OOC_DIR)/pnr.key
	@rm -f $@ $@.tmp
	timeout -k 60 $(PNR_TIMEOUT) $(OOC_PNR_COMMAND); echo $$? > $(OOC_DIR)/pnr.exit
	@exit_code=$$(cat $(OOC_DIR)/pnr.exit); \
	$(OOC_SUMMARY) --report $@.tmp > $(OOC_DIR)/timing.txt; summary=$$?; \
	if [ $$summary -eq 2 ] || { [ $$exit_code -ne 0 ] && [ $$summary -ne 1 ]; }; then \
	    echo "nextpnr exit $$exit_code, $$(tail -n 1 $(OOC_DIR)/timing.txt)"; exit 1; \
	fi
	mv $@.tmp $@

# =============================================================================
# Unit utilisation
# =============================================================================

# Every unit alone in both variants, synthesized and packed, three at a time;
# the table goes to build/unit_utilisation.txt
UNIT_JOBS ?= 3

unit-utilisation:
	$(PYTHON) flow/unit_utilisation.py --build $(BUILD_ROOT) --jobs $(UNIT_JOBS) \
	    --yosys $(YOSYS) --nextpnr $(NEXTPNR)

# =============================================================================
# Sign-off
# =============================================================================

SIGNOFF_SEEDS = $(SIGNOFF_SEEDS_$(VARIANT))

SIGNOFF_TABLE = $(PYTHON) flow/signoff.py --variant $(1) --folder $(BUILD_ROOT)/$(1) \
    --committed $(COMMITTED_SEED_$(1)) --seeds $(SIGNOFF_SEEDS_$(1)) \
    --timeout $(PNR_TIMEOUT) --out $(BUILD_ROOT)/signoff_$(1).txt

STA_INPUTS = --netlist $(FLOW_DIR)/routed_seed$*.json \
    --sdf $(FLOW_DIR)/routed_seed$*.sdf \
    --lpf $(FLOW_LPF) \
    --clock-sources $(FLOW_DIR)/clock_sources_seed$*.json

# The status files hold the exit code of the static timing runs, which fail
# on a timing miss; the sign-off table judges them.
$(FLOW_DIR)/sta_seed%.status: $(FLOW_DIR)/report_seed%.json
	timeout $(STA_TIMEOUT) $(ROUTED_STA) $(STA_INPUTS) --out $(FLOW_DIR)/sta_seed$*.txt \
	    > $(FLOW_DIR)/sta_seed$*.out 2>&1; echo $$? > $@

$(FLOW_DIR)/crossings_seed%.status: $(FLOW_DIR)/report_seed%.json
	timeout $(STA_TIMEOUT) $(ROUTED_STA_CROSSINGS) $(STA_INPUTS) --out $(FLOW_DIR)/crossings_seed$*.txt \
	    > $(FLOW_DIR)/crossings_seed$*.out 2>&1; echo $$? > $@

# One seed's static timing and crossing reports, failing on a miss
routed-sta: $(FLOW_DIR)/sta_seed$(SEED).status $(FLOW_DIR)/crossings_seed$(SEED).status
	@cat $(FLOW_DIR)/sta_seed$(SEED).out $(FLOW_DIR)/crossings_seed$(SEED).out
	@test "$$(cat $(FLOW_DIR)/sta_seed$(SEED).status)" = 0 -a "$$(cat $(FLOW_DIR)/crossings_seed$(SEED).status)" = 0

# Placement alone, timed with the wire estimates that nextpnr writes into the
# SDF for unrouted nets. It lists the failing paths about half an hour after
# the start, where a routed run needs two to three hours. The placement is
# that of `make pnr` with the same seed and settings. A timing failure is
# listed, not an error; a missing analysis is an error.
PLACED_DIR = $(FLOW_DIR)/placed_seed$(SEED)

placed-sta: $(FLOW_NETLIST)
	@rm -rf $(PLACED_DIR) && mkdir -p $(PLACED_DIR)
	env CORE_REGIONS=$(CORE_REGIONS) $(NEXTPNR) $(FLOW_DEVICE) --threads $(PNR_THREADS) \
	    --json $(FLOW_NETLIST) --lpf $(FLOW_LPF) --pre-place $(FLOW_REGIONS) --placer $(PLACER) $(PLACER_OPTIONS) \
	    --seed $(SEED) --no-route --sdf $(PLACED_DIR)/placed.sdf --write $(PLACED_DIR)/placed.json \
	    -l $(PLACED_DIR)/pnr.log -q
	-timeout $(STA_TIMEOUT) $(ROUTED_STA) --netlist $(PLACED_DIR)/placed.json --sdf $(PLACED_DIR)/placed.sdf \
	    --lpf $(FLOW_LPF) --paths 1500 --out $(PLACED_DIR)/sta.txt
	@grep -q '^routed_sta: [0-9]* clocks, worst setup' $(PLACED_DIR)/sta.txt || \
	    { echo "placed-sta: no timing analysis in $(PLACED_DIR)/sta.txt"; exit 1; }

signoff-runs:
	@rm -f $(foreach seed,$(SIGNOFF_SEEDS),$(FLOW_DIR)/timing_seed$(seed).json \
	    $(FLOW_DIR)/sta_seed$(seed).* $(FLOW_DIR)/crossings_seed$(seed).*)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k \
	    $(foreach seed,$(SIGNOFF_SEEDS),$(FLOW_DIR)/timing_seed$(seed).json \
	    $(FLOW_DIR)/sta_seed$(seed).status $(FLOW_DIR)/crossings_seed$(seed).status)

signoff-runs-%:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory VARIANT=$* signoff-runs

# All eight runs share one job server. A failed or timed-out run leaves no
# status file, which the table reports as a failed row.
signoff:
	@test -f $(ROUTED_STA_SCRIPT) || { echo "signoff: $(ROUTED_STA_SCRIPT) not found"; exit 1; }
	@mkdir -p $(BUILD_ROOT)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j$(SIGNOFF_JOBS) \
	    signoff-runs-A signoff-runs-B; \
	echo "signoff: runs finished with make status $$?"
	@status=0; \
	$(call SIGNOFF_TABLE,A) || status=1; \
	$(call SIGNOFF_TABLE,B) || status=1; \
	exit $$status
