# ===========================================================================
# checks.mk : the project's own checks beside sign-off
# ===========================================================================

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

CHECKS_OUT    := build/checks
CHECK_TIMEOUT := 1800
CHECK_THREADS ?= 2

# Each level is read from its flow's folder. A copy of a run is checked by
# pointing these at it, so that nothing reads a folder that a flow is
# rewriting.
CHECK_CHANNEL_DIR := $(CHANNEL_OUT)
CHECK_TOP_DIR     := $(TOP_OUT)
CHECK_ABSTRACTS   := $(ABSTRACT_DIR)

# Placed databases now, routed ones with CHECK_STAGE=route
CHECK_STAGE ?= place
CHECK_DB_place := 3_3_place.odb
CHECK_DB_route := 6_final.odb
CHECK_CHANNEL_DB     = $(CHECK_CHANNEL_DIR)/$(CHECK_DB_$(CHECK_STAGE))
CHECK_TOP_DB         = $(CHECK_TOP_DIR)/$(CHECK_DB_$(CHECK_STAGE))
CHECK_CHANNEL_REPORT = $(CHECK_CHANNEL_DIR)/reports/place_summary.rpt

CHECK_CHANNEL_CHAINS = $(CHECK_CHANNEL_DIR)/scan_chains.json
CHECK_TOP_CHAINS     = $(CHECK_TOP_DIR)/scan_chains.json

# Synthesized netlists now, final ones with XPROP_STAGE=final
XPROP_STAGE ?= synth
XPROP_CHANNEL_synth = $(CHECK_CHANNEL_DIR)/1_synth.v
XPROP_TOP_synth     = $(CHECK_TOP_DIR)/1_synth.v
XPROP_CHANNEL_final = $(CHECK_CHANNEL_DIR)/6_final.odb
XPROP_TOP_final     = $(CHECK_TOP_DIR)/6_final.odb
XPROP_CHAINS_final     = --chains $(CHECK_CHANNEL_CHAINS)
XPROP_TOP_CHAINS_final = --chains $(CHECK_TOP_CHAINS) --partition-chains $(CHECK_CHANNEL_CHAINS)

$(if $(CHECK_DB_$(CHECK_STAGE)),,$(error CHECK_STAGE is '$(CHECK_STAGE)', not place or route))
$(if $(XPROP_CHANNEL_$(XPROP_STAGE)),,$(error XPROP_STAGE is '$(XPROP_STAGE)', not synth or final))

# The Vt share is counted on the databases of the stage.
SLVT_CHANNEL_DB = $(CHECK_CHANNEL_DB)
SLVT_TOP_DB     = $(CHECK_TOP_DB)

# Clock trees: as built and estimated at place, routed and extracted at
# route. Flat timing reads each level's final netlist and parasitics.
CLOCK_DB_place     := 4_cts.odb
CLOCK_DB_route     := 6_final.odb
CLOCK_CHANNEL_DB    = $(CHECK_CHANNEL_DIR)/$(CLOCK_DB_$(CHECK_STAGE))
CLOCK_TOP_DB        = $(CHECK_TOP_DIR)/$(CLOCK_DB_$(CHECK_STAGE))
CHECK_CHANNEL_SPEF  = $(CHECK_CHANNEL_DIR)/6_final_{corner}.spef
CHECK_TOP_SPEF      = $(CHECK_TOP_DIR)/6_final_{corner}.spef
CLOCK_PARASITICS_route = --channel-spef '$(CHECK_CHANNEL_SPEF)' --top-spef '$(CHECK_TOP_SPEF)'

# Settings of each level, as its flow passes them on
flow_setting = $(patsubst $(1)=%,%,$(filter $(1)=%,$(2)))
CHECK_CHANNEL_LAYER  = $(call flow_setting,FLOW_TOP_LAYER,$(CHANNEL_ENV))
CHECK_TOP_LAYER      = $(call flow_setting,FLOW_TOP_LAYER,$(TOP_ENV))
CHECK_CHANNEL_SCAN   = $(call flow_setting,FLOW_SCAN_CHAINS,$(CHANNEL_ENV))

# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------

# Run one check into its log with a time limit, and keep its exit status.
# A time-out is a failure. Arguments: log name, command.
define check_run
	@mkdir -p $(CHECKS_OUT)/logs
	@echo "checks: $(1)"
	@start=$$(date +%s); status=0; \
	  set -o pipefail; \
	  timeout $(CHECK_TIMEOUT) $(2) 2>&1 \
	    | sed -e '/^OpenROAD [0-9]/d' -e '/^Features included/d' -e '/^This program is licensed/d' \
	          -e '/^Components of this program/d' -e '/ORD-0039/d' -e '/^\[INFO ODB-/d' \
	    | tee $(CHECKS_OUT)/logs/$(1).log || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "checks: $(1) timed out after $(CHECK_TIMEOUT) s"; fi; \
	  if [ $$status -eq 0 ]; then verdict=passed; else verdict="FAILED (exit $$status)"; fi; \
	  echo "checks: $(1) $$verdict in $$(( $$(date +%s) - start )) s"; \
	  exit $$status
endef

OPENROAD_CHECK_PY  := openroad -python -exit -threads $(CHECK_THREADS)
OPENROAD_CHECK_TCL := openroad -no_init -exit -threads $(CHECK_THREADS)

export CHECK_THREADS

.PHONY: checks checks-faults check-placed check-targets check-targets-channel check-targets-top \
  scan-flush scan-flush-channel scan-flush-top xprop-sim xprop-sim-channel xprop-sim-top \
  check-slvt check-clock flat-timing check-scan-false-path check-power-sources

# Every check runs, and the target fails if any of them failed.
checks:
	@failed=""; \
	  for target in check-targets-channel check-targets-top scan-flush-channel scan-flush-top \
	      xprop-sim-channel xprop-sim-top check-slvt check-clock flat-timing check-scan-false-path \
	      check-power-sources; do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "checks: FAILED:$$failed"; exit 1; fi; \
	  echo "checks: all passed"

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------

# The gate in CI: the channel partition as placed
# Under make -j the placed database must exist before the check reads it.
check-placed: $(CHANNEL_CI_PLACED)
	$(call check_run,check_targets_channel_ci,$(OPENROAD_CHECK_PY) scripts/check_targets.py \
	  --level tdma_channel --db $(CHANNEL_CI_PLACED) --stage place --flow-top-layer $(CHECK_CHANNEL_LAYER) \
	  --flow-chains $(CHECK_CHANNEL_SCAN) --flow-report $(CHECK_CHANNEL_REPORT))

check-targets: check-targets-channel check-targets-top

check-targets-channel:
	$(call check_run,check_targets_channel_$(CHECK_STAGE),$(OPENROAD_CHECK_PY) scripts/check_targets.py \
	  --level tdma_channel --db $(CHECK_CHANNEL_DB) --stage $(CHECK_STAGE) --flow-top-layer $(CHECK_CHANNEL_LAYER) \
	  --flow-chains $(CHECK_CHANNEL_SCAN) --flow-report $(CHECK_CHANNEL_REPORT))

check-targets-top:
	$(call check_run,check_targets_top_$(CHECK_STAGE),$(OPENROAD_CHECK_PY) scripts/check_targets.py \
	  --level tdma --db $(CHECK_TOP_DB) --stage $(CHECK_STAGE) --flow-top-layer $(CHECK_TOP_LAYER) \
	  --partition-db $(CHECK_CHANNEL_DB))

# ---------------------------------------------------------------------------
# Scan flush
# ---------------------------------------------------------------------------

scan-flush: scan-flush-channel scan-flush-top

scan-flush-channel:
	$(call check_run,scan_flush_channel_$(CHECK_STAGE),python3 scripts/scan_flush.py --level tdma_channel \
	  --db $(CHECK_CHANNEL_DB) --chains $(CHECK_CHANNEL_CHAINS) --out $(CHECKS_OUT)/scan_flush_channel)

scan-flush-top:
	$(call check_run,scan_flush_top_$(CHECK_STAGE),python3 scripts/scan_flush.py --level tdma \
	  --db $(CHECK_TOP_DB) --chains $(CHECK_TOP_CHAINS) \
	  --partition-db $(CHECK_CHANNEL_DB) --partition-chains $(CHECK_CHANNEL_CHAINS) --out $(CHECKS_OUT)/scan_flush_top)

# ---------------------------------------------------------------------------
# Four-state reset simulation
# ---------------------------------------------------------------------------

xprop-sim: xprop-sim-channel xprop-sim-top

# The top's four-state flush runs for an hour or more.
xprop-sim-top: CHECK_TIMEOUT := 14400

xprop-sim-channel:
	$(call check_run,xprop_sim_channel_$(XPROP_STAGE),python3 scripts/xprop_sim.py --level tdma_channel \
	  --netlist $(XPROP_CHANNEL_$(XPROP_STAGE)) $(XPROP_CHAINS_$(XPROP_STAGE)) --out $(CHECKS_OUT)/xprop_channel)

xprop-sim-top:
	$(call check_run,xprop_sim_top_$(XPROP_STAGE),python3 scripts/xprop_sim.py --level tdma \
	  --netlist $(XPROP_TOP_$(XPROP_STAGE)) --partition-netlist $(XPROP_CHANNEL_$(XPROP_STAGE)) \
	  $(XPROP_TOP_CHAINS_$(XPROP_STAGE)) --out $(CHECKS_OUT)/xprop_top)

# ---------------------------------------------------------------------------
# Vt mix, clock tree and flat timing
# ---------------------------------------------------------------------------

# The functional mode's scan exceptions rest on the scan flop ignoring SI
# while scan_en is held low.
SCAN_FLOP_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

check-scan-false-path:
	$(call check_run,check_scan_false_path,python3 scripts/check_scan_false_path.py \
	  --liberty $(SCAN_FLOP_LIBERTY) --sdc $(TOP_SDC))

check-slvt:
	$(call check_run,check_slvt_$(CHECK_STAGE),$(OPENROAD_CHECK_PY) scripts/check_slvt.py \
	  --channel-db $(SLVT_CHANNEL_DB) --top-db $(SLVT_TOP_DB))

check-clock:
	$(call check_run,check_clock_$(CHECK_STAGE),python3 scripts/check_clock.py \
	  --channel-db $(CLOCK_CHANNEL_DB) --top-db $(CLOCK_TOP_DB) $(CLOCK_PARASITICS_$(CHECK_STAGE)) \
	  --abstracts $(CHECK_ABSTRACTS) --out $(CHECKS_OUT)/check_clock_$(CHECK_STAGE))

# Placed levels are timed with estimated wires and ideal clocks, routed
# ones with their final netlists and extracted parasitics.
FLAT_INPUTS_place = --channel-db $(CHECK_CHANNEL_DB) --top-db $(CHECK_TOP_DB) --abstracts $(CHECK_ABSTRACTS)
FLAT_INPUTS_route = --channel-netlist $(CHECK_CHANNEL_DIR)/6_final.v --channel-spef '$(CHECK_CHANNEL_SPEF)' \
  --top-netlist $(CHECK_TOP_DIR)/6_final.v --top-spef '$(CHECK_TOP_SPEF)'

flat-timing:
	$(call check_run,flat_timing_$(CHECK_STAGE),python3 scripts/flat_timing.py $(FLAT_INPUTS_$(CHECK_STAGE)) \
	  --out $(CHECKS_OUT)/flat_timing_$(CHECK_STAGE))

# ---------------------------------------------------------------------------
# Power sources of sign-off
# ---------------------------------------------------------------------------

# Both revisions' sign-off configurations include signoff/tdma_power.toml,
# which must be the grid stage's table for the die as built.
check-power-sources:
	$(call check_run,check_power_sources,python3 scripts/check_power_sources.py \
	  --report $(CHECK_TOP_DIR)/reports/power_sources.toml --table signoff/tdma_power.toml \
	  --config signoff/tdma.toml signoff/tdma_eco.toml)

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------

# Each fault is planted in a copy of a built input of the stage, and the
# check must fail on it. Not part of CI.
FAULT_INPUTS_place = FAULT_NETLIST=$(XPROP_CHANNEL_synth)
FAULT_INPUTS_route = FAULT_NETLIST=$(CHECK_CHANNEL_DIR)/6_final.v FAULT_TOP_NETLIST=$(CHECK_TOP_DIR)/6_final.v \
  FAULT_CHANNEL_SPEF='$(CHECK_CHANNEL_SPEF)' FAULT_TOP_SPEF='$(CHECK_TOP_SPEF)'

# Flat timing of the routed levels runs three times here.
checks-faults: CHECK_TIMEOUT := 7200
checks-faults:
	$(call check_run,checks_faults_$(CHECK_STAGE),env FAULT_STAGE=$(CHECK_STAGE) \
	  FAULT_CHANNEL_DB=$(CHECK_CHANNEL_DB) FAULT_TOP_DB=$(CHECK_TOP_DB) \
	  FAULT_LAYER=$(CHECK_CHANNEL_LAYER) FAULT_TOP_LAYER=$(CHECK_TOP_LAYER) \
	  FAULT_FLOW_REPORT=$(CHECK_CHANNEL_REPORT) FAULT_CHAINS=$(CHECK_CHANNEL_CHAINS) \
	  FAULT_CLOCK_CHANNEL_DB=$(CLOCK_CHANNEL_DB) FAULT_CLOCK_TOP_DB=$(CLOCK_TOP_DB) \
	  FAULT_ABSTRACTS=$(CHECK_ABSTRACTS) $(FAULT_INPUTS_$(CHECK_STAGE)) \
	  bash scripts/faults/catch_faults.sh $(CHECKS_OUT)/faults_$(CHECK_STAGE))
