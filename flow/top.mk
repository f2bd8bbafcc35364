# ===========================================================================
# top.mk : channel abstracts and the top level to GDS
# ===========================================================================

# ---------------------------------------------------------------------------
# Top settings
# ---------------------------------------------------------------------------

TOP_OUT := build/tdma
TOP_LOG := $(TOP_OUT)/logs

# Synthesis reads every RTL file and keeps the channel a black box.
TOP_RTL := rtl/tdma_pkg.sv $(filter-out rtl/tdma_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Abstracts of the placed channel, one session for each corner
ABSTRACT_DIR   := build/tdma_channel/abstract
ABSTRACT_INPUT ?= $(CHANNEL_OUT)/3_3_place.odb
ABSTRACT_LEF   := $(ABSTRACT_DIR)/tdma_channel.lef
ABSTRACT_SS    := $(ABSTRACT_DIR)/tdma_channel_ss.lib
ABSTRACT_FF    := $(ABSTRACT_DIR)/tdma_channel_ff.lib
ABSTRACT_TT    := $(ABSTRACT_DIR)/tdma_channel_tt.lib

# Placement
TOP_SDC           := constraints/tdma.func.sdc
TOP_SDC_FILES     := $(TOP_SDC) constraints/tdma.shared.sdc
# The ID table is the only part of the strip at the target density (the
# rest is below 0.30), and at 0.60 its own nets filled M2 and M3 until
# detailed routing ran 4.5 hours (run T16, top flow 14).
TOP_PLACE_DENSITY := 0.50

# Timing repair from the clock tree on, in ps
TOP_SETUP_MARGIN := 10
TOP_HOLD_MARGIN  := 10

# Setup margin of the sizing rounds on global routing, in ps, which covers
# what the first extraction reads below the routing estimate
TOP_SIZING_MARGIN := 60

# The channel's GDS from its own flow
CHANNEL_GDS := build/tdma_channel/6_final.gds

# Threads of the top's stages, pinned because results repeat exactly only at
# a fixed count: 11 beside the channel lane's sign-off at 4 fills the 15 cores.
TOP_THREADS := 11

# Detailed routing and the ECO stage run after the channel's sign-off has
# ended, with nothing beside them, so they take 14 threads and leave one
# core free.
TOP_ROUTE_THREADS := 14

TOP_ENV := \
  FLOW_THREADS=$(TOP_THREADS) \
  FLOW_DESIGN=tdma \
  FLOW_OUT=$(TOP_OUT) \
  FLOW_TOP_LAYER=M7 \
  FLOW_EXTRA_LEF=$(ABSTRACT_LEF) \
  FLOW_EXTRA_LIB_SS=$(ABSTRACT_SS) \
  FLOW_EXTRA_LIB_FF=$(ABSTRACT_FF) \
  FLOW_SDC=$(TOP_SDC) \
  FLOW_PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  FLOW_SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
  FLOW_SIZING_MARGIN=$(TOP_SIZING_MARGIN) \
  FLOW_HOLD_MARGIN=$(TOP_HOLD_MARGIN)

# ---------------------------------------------------------------------------
# Content stamps and stages
# ---------------------------------------------------------------------------

.PHONY: FORCE
FORCE:

# Every stage that sources common.tcl times with the channel's views,
# which the chain of databases does not carry, so their content is part
# of each such stamp.
TOP_VIEW_STAMPS := pdn global detail congestion cts grt route eco final
$(foreach stage,$(TOP_VIEW_STAMPS),$(TOP_OUT)/$(stage).hash): $(ABSTRACT_LEF) $(ABSTRACT_SS) $(ABSTRACT_FF)

$(TOP_OUT)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(HASH_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ABSTRACT_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(HASH_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One stage quietly into its log, with its time. Arguments: log folder,
# log name, environment, input, command.
define top_stage
	@mkdir -p $(1) $(TOP_OUT)/reports
	@echo "top: $(2)"
	@start=$$(date +%s); \
	  $(3) FLOW_INPUT=$(4) $(5) > $(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(1)/$(2).log; echo "top: $(2) FAILED, see $(1)/$(2).log"; exit 1; }; \
	  echo "top: $(2) done in $$(( $$(date +%s) - start )) s"
endef

# ---------------------------------------------------------------------------
# Channel abstracts
# ---------------------------------------------------------------------------

ABSTRACT_ENV = FLOW_OUT=$(ABSTRACT_DIR) FLOW_SDC=$(CHANNEL_SDC)

$(ABSTRACT_DIR)/abstract.hash: $(ABSTRACT_INPUT) flow/abstract.tcl flow/derated_checks.tcl $(CHANNEL_SDC) \
  constraints/tdma_channel.shared.sdc

$(ABSTRACT_SS): $(ABSTRACT_DIR)/abstract.hash
	$(call top_stage,$(ABSTRACT_DIR),abstract_ss,$(ABSTRACT_ENV) FLOW_CORNER=SS,$(ABSTRACT_INPUT),$(OPENROAD_TCL) flow/abstract.tcl)

$(ABSTRACT_LEF): $(ABSTRACT_SS)

$(ABSTRACT_FF): $(ABSTRACT_DIR)/abstract.hash
	$(call top_stage,$(ABSTRACT_DIR),abstract_ff,$(ABSTRACT_ENV) FLOW_CORNER=FF,$(ABSTRACT_INPUT),$(OPENROAD_TCL) flow/abstract.tcl)

# The typical view serves sign-off's power and typical corner only.
$(ABSTRACT_TT): $(ABSTRACT_DIR)/abstract.hash
	$(call top_stage,$(ABSTRACT_DIR),abstract_tt,$(ABSTRACT_ENV) FLOW_CORNER=TT,$(ABSTRACT_INPUT),$(OPENROAD_TCL) flow/abstract.tcl)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The channel's ports come from its RTL, and its pin loads from the SS
# abstract once that exists. The RTL's assertions are left out, because
# the netlist writer keeps them as $$check cells that OpenROAD cannot read.
TOP_BLACKBOX_LIB := $(wildcard $(ABSTRACT_SS))

TOP_SYNTH_ENV := FLOW_DESIGN=tdma FLOW_OUT=$(TOP_OUT) \
  FLOW_RTL="$(TOP_RTL) --blackboxed-module tdma_channel --ignore-assertions" \
  $(if $(TOP_BLACKBOX_LIB),FLOW_BLACKBOX_LIB=$(TOP_BLACKBOX_LIB))

$(TOP_OUT)/synth.hash: $(TOP_RTL) flow/synth.tcl $(TOP_BLACKBOX_LIB)

$(TOP_OUT)/1_synth.v: $(TOP_OUT)/synth.hash
	$(call top_stage,$(TOP_LOG),1_synth,$(TOP_SYNTH_ENV),none,yosys -c flow/synth.tcl)
	@grep -m1 "cells$$" $(TOP_OUT)/reports/synth_stat.txt

# ---------------------------------------------------------------------------
# Floorplan, partitions, pins, power grid and scan swap
# ---------------------------------------------------------------------------

$(TOP_OUT)/floorplan.hash: $(TOP_OUT)/1_synth.v $(ABSTRACT_LEF) $(ABSTRACT_SS) $(ABSTRACT_FF) \
  flow/top_floorplan.tcl flow/common.tcl

$(TOP_OUT)/2_1_floorplan.odb: $(TOP_OUT)/floorplan.hash
	$(call top_stage,$(TOP_LOG),2_1_floorplan,$(TOP_ENV),$(TOP_OUT)/1_synth.v,$(OPENROAD_TCL) flow/top_floorplan.tcl)
	@cat $(TOP_OUT)/reports/floorplan_derivation.txt

$(TOP_OUT)/partitions.hash: $(TOP_OUT)/2_1_floorplan.odb flow/top_partitions.py

$(TOP_OUT)/2_2_partitions.odb: $(TOP_OUT)/partitions.hash
	$(call top_stage,$(TOP_LOG),2_2_partitions,$(TOP_ENV),$(TOP_OUT)/2_1_floorplan.odb,$(OPENROAD_PY) flow/top_partitions.py)

$(TOP_OUT)/pins.hash: $(TOP_OUT)/2_2_partitions.odb flow/top_pins.py

$(TOP_OUT)/2_3_pins.odb: $(TOP_OUT)/pins.hash
	$(call top_stage,$(TOP_LOG),2_3_pins,$(TOP_ENV),$(TOP_OUT)/2_2_partitions.odb,$(OPENROAD_PY) flow/top_pins.py)

$(TOP_OUT)/pdn.hash: $(TOP_OUT)/2_3_pins.odb flow/top_pdn.tcl flow/common.tcl

$(TOP_OUT)/2_4_pdn.odb: $(TOP_OUT)/pdn.hash
	$(call top_stage,$(TOP_LOG),2_4_pdn,$(TOP_ENV),$(TOP_OUT)/2_3_pins.odb,$(OPENROAD_TCL) flow/top_pdn.tcl)

$(TOP_OUT)/scan.hash: $(TOP_OUT)/2_4_pdn.odb flow/scan.py

$(TOP_OUT)/2_5_scan.odb: $(TOP_OUT)/scan.hash
	$(call top_stage,$(TOP_LOG),2_5_scan,$(TOP_ENV),$(TOP_OUT)/2_4_pdn.odb,$(OPENROAD_PY) flow/scan.py swap)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

$(TOP_OUT)/global.hash: private HASH_SETTINGS = $(TOP_PLACE_DENSITY) $(TOP_THREADS)
$(TOP_OUT)/global.hash: $(TOP_OUT)/2_5_scan.odb flow/top_place.tcl flow/common.tcl $(TOP_SDC_FILES)

$(TOP_OUT)/3_1_global.odb: $(TOP_OUT)/global.hash
	$(call top_stage,$(TOP_LOG),3_1_global,$(TOP_ENV),$(TOP_OUT)/2_5_scan.odb,$(OPENROAD_TCL) flow/top_place.tcl)

$(TOP_OUT)/stitch.hash: $(TOP_OUT)/3_1_global.odb flow/top_scan.py

$(TOP_OUT)/3_2_stitch.odb: $(TOP_OUT)/stitch.hash
	$(call top_stage,$(TOP_LOG),3_2_stitch,$(TOP_ENV),$(TOP_OUT)/3_1_global.odb,$(OPENROAD_PY) flow/top_scan.py)

$(TOP_OUT)/detail.hash: $(TOP_OUT)/3_2_stitch.odb flow/top_detail_place.tcl flow/report.tcl \
  flow/common.tcl flow/top_budgets.tcl flow/top_fanout.tcl $(TOP_SDC_FILES)

$(TOP_OUT)/3_3_place.odb: $(TOP_OUT)/detail.hash
	$(call top_stage,$(TOP_LOG),3_3_place,$(TOP_ENV),$(TOP_OUT)/3_2_stitch.odb,$(OPENROAD_TCL) flow/top_detail_place.tcl)
	@cat $(TOP_OUT)/reports/place_summary.rpt $(TOP_OUT)/reports/place_strip.rpt

# ---------------------------------------------------------------------------
# Placement views: routing estimate and pictures
# ---------------------------------------------------------------------------

$(TOP_OUT)/congestion.hash: $(TOP_OUT)/3_3_place.odb flow/top_congestion.tcl flow/common.tcl

$(TOP_OUT)/3_4_congestion.odb: $(TOP_OUT)/congestion.hash
	$(call top_stage,$(TOP_LOG),3_4_congestion,$(TOP_ENV),$(TOP_OUT)/3_3_place.odb,$(OPENROAD_TCL) flow/top_congestion.tcl)
	@grep -A10 "Final congestion report" $(TOP_OUT)/reports/place_congestion.rpt
	@grep "^strip:" $(TOP_OUT)/reports/place_congestion.rpt

# The GUI stays open on an error in its script, so each picture has a
# time limit.
TOP_PICTURE = QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(1) FLOW_PICTURE_VIEW=$(2)
TOP_GUI     := timeout 900 openroad -gui -no_init flow/top_image.tcl

$(TOP_OUT)/picture.hash: $(TOP_OUT)/3_3_place.odb flow/top_image.tcl

# The routed top's picture
$(TOP_OUT)/picture_final.hash: $(TOP_OUT)/6_final.odb flow/top_image.tcl

$(TOP_OUT)/6_final.png: $(TOP_OUT)/picture_final.hash
	$(call top_stage,$(TOP_LOG),picture_final,$(call TOP_PICTURE,$@,layout),$(TOP_OUT)/6_final.odb,$(TOP_GUI))

$(TOP_OUT)/tdma_place.png: $(TOP_OUT)/picture.hash
	$(call top_stage,$(TOP_LOG),picture,$(call TOP_PICTURE,$@,layout),$(TOP_OUT)/3_3_place.odb,$(TOP_GUI))

$(TOP_OUT)/picture_congestion.hash: $(TOP_OUT)/3_4_congestion.odb flow/top_image.tcl

$(TOP_OUT)/tdma_congestion.png: $(TOP_OUT)/picture_congestion.hash
	$(call top_stage,$(TOP_LOG),picture_congestion,$(call TOP_PICTURE,$@,congestion),$(TOP_OUT)/3_4_congestion.odb,$(TOP_GUI))

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

$(TOP_OUT)/cts.hash: private HASH_SETTINGS = $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(FLOW_PARTITION_LATENCY)
$(TOP_OUT)/cts.hash: $(TOP_OUT)/3_3_place.odb flow/top_cts.tcl flow/top_clock.tcl flow/lite_latency.tcl \
  flow/report.tcl flow/common.tcl flow/top_budgets.tcl flow/top_fanout.tcl $(TOP_SDC_FILES)

$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/cts.hash
	$(call top_stage,$(TOP_LOG),4_cts,$(TOP_ENV),$(TOP_OUT)/3_3_place.odb,$(OPENROAD_TCL) flow/top_cts.tcl)
	@cat $(TOP_OUT)/reports/cts_balance.rpt $(TOP_OUT)/reports/cts_summary.rpt

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

$(TOP_OUT)/grt.hash: private HASH_SETTINGS = $(TOP_SETUP_MARGIN) $(TOP_SIZING_MARGIN) $(TOP_HOLD_MARGIN)
$(TOP_OUT)/grt.hash: $(TOP_OUT)/4_cts.odb flow/top_global_route.tcl flow/top_clock.tcl flow/lite_latency.tcl \
  flow/report.tcl flow/common.tcl flow/top_budgets.tcl flow/top_fanout.tcl $(TOP_SDC_FILES)

$(TOP_OUT)/5_1_grt.odb: $(TOP_OUT)/grt.hash
	$(call top_stage,$(TOP_LOG),5_1_grt,$(TOP_ENV),$(TOP_OUT)/4_cts.odb,$(OPENROAD_TCL) flow/top_global_route.tcl)
	@grep -A10 "Final congestion report" $(TOP_OUT)/reports/grt_overflow.rpt
	@cat $(TOP_OUT)/reports/grt_balance.rpt $(TOP_OUT)/reports/grt_summary.rpt

$(TOP_OUT)/route.hash: private HASH_SETTINGS = $(TOP_ROUTE_THREADS)
$(TOP_OUT)/route.hash: $(TOP_OUT)/5_1_grt.odb flow/top_detail_route.tcl flow/common.tcl

$(TOP_OUT)/5_2_route.odb: $(TOP_OUT)/route.hash
	$(call top_stage,$(TOP_LOG),5_2_route,$(TOP_ENV) FLOW_THREADS=$(TOP_ROUTE_THREADS),$(TOP_OUT)/5_1_grt.odb,$(OPENROAD_TCL) flow/top_detail_route.tcl)
	@grep "^route:" $(TOP_LOG)/5_2_route.log

# Repair on extracted parasitics, and routing of what it changed. The
# partitions' delay buffers that the extraction shows late go first
# (top flow 16).
TOP_ECO_UNDELAY := 1

$(TOP_OUT)/eco.hash: private HASH_SETTINGS = $(TOP_HOLD_MARGIN) $(TOP_ECO_UNDELAY) $(TOP_ROUTE_THREADS)
$(TOP_OUT)/eco.hash: $(TOP_OUT)/5_2_route.odb flow/top_eco_route.tcl flow/top_eco_droute.tcl flow/extract.tcl flow/report.tcl flow/common.tcl \
  flow/top_clock.tcl flow/lite_latency.tcl flow/top_budgets.tcl $(TOP_SDC_FILES)

$(TOP_OUT)/5_3_eco.odb: $(TOP_OUT)/eco.hash
	$(call top_stage,$(TOP_LOG),5_3_eco,$(TOP_ENV) FLOW_THREADS=$(TOP_ROUTE_THREADS) FLOW_ECO_UNDELAY=$(TOP_ECO_UNDELAY),$(TOP_OUT)/5_2_route.odb,$(OPENROAD_TCL) flow/top_eco_route.tcl)
	@grep "^eco:" $(TOP_LOG)/5_3_eco.log

# ---------------------------------------------------------------------------
# Filler, final views and GDS
# ---------------------------------------------------------------------------

$(TOP_OUT)/final.hash: $(TOP_OUT)/5_3_eco.odb flow/top_final.tcl flow/top_clock.tcl flow/lite_latency.tcl flow/report.tcl flow/common.tcl \
  $(TOP_SDC_FILES)

$(TOP_OUT)/6_final.odb: $(TOP_OUT)/final.hash
	$(call top_stage,$(TOP_LOG),6_final,$(TOP_ENV),$(TOP_OUT)/5_3_eco.odb,$(OPENROAD_TCL) flow/top_final.tcl)
	@cat $(TOP_OUT)/reports/final_summary.rpt

$(TOP_OUT)/6_final.def $(TOP_OUT)/6_final.v $(TOP_OUT)/6_final_ss.spef \
  $(TOP_OUT)/6_final_ff.spef: $(TOP_OUT)/6_final.odb

$(TOP_OUT)/gds.hash: $(TOP_OUT)/6_final.def $(CHANNEL_GDS) $(ABSTRACT_LEF) flow/top_gds.py

$(TOP_OUT)/6_final.gds: $(TOP_OUT)/gds.hash
	$(call top_stage,$(TOP_LOG),6_gds,$(TOP_ENV),$(TOP_OUT)/6_final.def,$(PYTHON_EXE) flow/top_gds.py \
	  $(TOP_OUT)/6_final.def $(CHANNEL_GDS) $(ABSTRACT_LEF) $@)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: channel-abstract top-synth top-floorplan top-place top-congestion top-cts top-route top-final

channel-abstract: $(ABSTRACT_LEF) $(ABSTRACT_SS) $(ABSTRACT_FF) $(ABSTRACT_TT)

top-synth: $(TOP_OUT)/1_synth.v

top-floorplan: $(TOP_OUT)/2_5_scan.odb

top-place: $(TOP_OUT)/3_3_place.odb $(TOP_OUT)/tdma_place.png

top-congestion: $(TOP_OUT)/3_4_congestion.odb $(TOP_OUT)/tdma_congestion.png

top-cts: $(TOP_OUT)/4_cts.odb

top-route: $(TOP_OUT)/5_3_eco.odb

top-final: $(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.gds $(TOP_OUT)/6_final.png
