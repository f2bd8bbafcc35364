# ===========================================================================
# Makefile : Laberge-TDMA build, checks and sign-off
# ===========================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

export TMPDIR := /tmp

include flow/flow.mk
include flow/top.mk
include eco/eco.mk
include flow/handoff.mk
include protocol/model.mk
include scripts/checks.mk

SIGNOFF_OUT := build/signoff

# ---- continuous integration -------------------------------------------------
# Each sign-off run writes to its own folder, because a run empties it.
CI_OUT  := build/checks/ci
CI_JOBS ?= 4

# The function checks of each level go side by side with the channel's
# placement, which keeps the whole gate near 20 minutes.
.PHONY: ci ci-function ci-function-channel ci-function-top ci-layout ci-targets ci-early
ci:
	$(MAKE) --no-print-directory -j3 ci-function-channel ci-function-top ci-layout

ci-function: ci-function-channel ci-function-top

ci-layout: ci-channel-place ci-targets ci-early

ci-function-channel:
	signoff lock
	python3 -m pytest -q model
	signoff run signoff/tdma_channel.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/tdma_channel_function

ci-function-top:
	signoff run signoff/tdma.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/tdma_function

ci-targets: ci-channel-place check-placed

ci-early: ci-channel-place $(TOP_OUT)/1_synth.v
	signoff run signoff/tdma_channel.toml --early $(CHANNEL_CI_PLACED) -j $(CI_JOBS) --out $(CI_OUT)/tdma_channel_early
	signoff run signoff/tdma.toml --early $(TOP_OUT)/1_synth.v -j $(CI_JOBS) --out $(CI_OUT)/tdma_early

# ---- sign-off of every level ------------------------------------------------
# Every level is built to GDS, judged by sign-off, and then held to the own
# checks on its routed database. Each item runs whatever the others did,
# and the target fails once all have run if any failed or could not run.
# SIGNOFF OPEN is sign-off's own verdict, with every miss pending, and is
# reported as open.
SIGNOFF_JOBS    ?= 8
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/summary.txt
SIGNOFF_CHECKS  := CHECK_STAGE=route XPROP_STAGE=final CHECKS_OUT=$(SIGNOFF_OUT)/checks

# Each item runs into its log and adds one line to the summary. Arguments
# of the item script: summary, logs, item, kind, items needed first.
# Sub-makes are called through a variable, so that make -n lists them.
SIGNOFF_ITEM = bash scripts/signoff_item.sh $(SIGNOFF_SUMMARY) $(SIGNOFF_OUT)/logs
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# The own checks of the routed levels can also be run alone, for example
# on copies of a run, and add their lines to the summary as they go.
# The channel's sign-off runs beside the top's flow, with its threads
# pinned so that the two lanes fill the machine without oversubscribing it.
SIGNOFF_CHANNEL_JOBS ?= 4

.PHONY: signoff signoff-lanes signoff-lane-channel signoff-lane-top signoff-checks
signoff:
	rm -rf $(SIGNOFF_OUT)/logs $(SIGNOFF_SUMMARY)
	$(SIGNOFF_ITEM) channel-final         build   -                $(SIGNOFF_MAKE) channel-final
	$(SIGNOFF_ITEM) channel-abstract      build   channel-final    $(SIGNOFF_MAKE) channel-abstract
	$(MAKE) --no-print-directory -j2 signoff-lanes
	$(MAKE) --no-print-directory signoff-checks

signoff-lanes: signoff-lane-channel signoff-lane-top

signoff-lane-channel:
	$(SIGNOFF_ITEM) signoff-tdma_channel  signoff channel-final    signoff run signoff/tdma_channel.toml \
	  -j $(SIGNOFF_CHANNEL_JOBS) --out $(SIGNOFF_OUT)/tdma_channel

signoff-lane-top:
	$(SIGNOFF_ITEM) top-final             build   channel-abstract $(SIGNOFF_MAKE) top-final
	$(SIGNOFF_ITEM) signoff-tdma          signoff top-final        signoff run signoff/tdma.toml \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tdma

signoff-checks:
	$(SIGNOFF_ITEM) check-targets-channel check   -  $(SIGNOFF_MAKE) check-targets-channel $(SIGNOFF_CHECKS)
	$(SIGNOFF_ITEM) check-targets-top     check   -  $(SIGNOFF_MAKE) check-targets-top $(SIGNOFF_CHECKS)
	$(SIGNOFF_ITEM) scan-flush-channel    check   -  $(SIGNOFF_MAKE) scan-flush-channel $(SIGNOFF_CHECKS)
	$(SIGNOFF_ITEM) scan-flush-top        check   -  $(SIGNOFF_MAKE) scan-flush-top $(SIGNOFF_CHECKS)
	$(SIGNOFF_ITEM) xprop-sim-channel     check   -  $(SIGNOFF_MAKE) xprop-sim-channel $(SIGNOFF_CHECKS)
	$(SIGNOFF_ITEM) xprop-sim-top         check   -  $(SIGNOFF_MAKE) xprop-sim-top $(SIGNOFF_CHECKS)
	$(SIGNOFF_ITEM) check-slvt            check   -  $(SIGNOFF_MAKE) check-slvt $(SIGNOFF_CHECKS)
	$(SIGNOFF_ITEM) check-clock           check   -  $(SIGNOFF_MAKE) check-clock $(SIGNOFF_CHECKS)
	$(SIGNOFF_ITEM) flat-timing           check   -  $(SIGNOFF_MAKE) flat-timing $(SIGNOFF_CHECKS)
	$(SIGNOFF_ITEM) check-scan-false-path check   -  $(SIGNOFF_MAKE) check-scan-false-path $(SIGNOFF_CHECKS)
	$(SIGNOFF_ITEM) check-power-sources   check   -  $(SIGNOFF_MAKE) check-power-sources $(SIGNOFF_CHECKS)
	@echo "signoff: summary of $(SIGNOFF_SUMMARY), logs in $(SIGNOFF_OUT)/logs"
	@test -s $(SIGNOFF_SUMMARY) && cat $(SIGNOFF_SUMMARY)
	@bad=$$(grep -cvE "^\S+ +(passed|open \(SIGNOFF OPEN\)) in " $(SIGNOFF_SUMMARY) || true); \
	  if [ "$$bad" -ne 0 ]; then echo "signoff: $$bad items failed or could not run"; exit 1; fi; \
	  echo "signoff: every item passed or is open in the pending list"

# ---- help -------------------------------------------------------------------
.PHONY: help
help:
	@echo "make ci            checks run on every landing"
	@echo "make signoff       every level to GDS, sign-off and the own checks on the routed levels"
	@echo "make signoff-checks the own checks of make signoff alone"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of both revisions"
	@echo "make checks        the project's own checks on the built levels"
	@echo "make checks-faults each own check fails on a planted fault"
	@echo "make model         Murphi models of the read tracker"
	@echo "make model-fault   each model fails as expected on a planted fault"
	@echo "make channel-place channel partition through placement"
	@echo "make top-place     top level through placement"
