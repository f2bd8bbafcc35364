# ===========================================================================
# eco.mk : ECO revision of the partition and the top
# ===========================================================================

# ---------------------------------------------------------------------------
# ECO settings
# ---------------------------------------------------------------------------

# The ECO starts from the routed base databases that the flow builds. The
# folders can be pointed at copies, for a trial on a run.
ECO_CHANNEL_BASE ?= $(CHANNEL_OUT)
ECO_TOP_BASE     ?= $(TOP_OUT)
ECO_CHANNEL_OUT  ?= build/tdma_channel_eco
ECO_TOP_OUT      ?= build/tdma_eco
ECO_THREADS      ?= 4

ECO_CHANNEL_SDC  := eco/tdma_channel.eco.func.sdc
ECO_TOP_SDC      := eco/tdma.eco.func.sdc
ECO_ABSTRACT_DIR := $(ECO_CHANNEL_OUT)/abstract

# Added and moved cells allowed at each level, in percent
ECO_CHANNEL_LIMIT := 2
ECO_TOP_LIMIT     := 12

# Setup margin of the read bus repair plan, in ps. Its estimate reads the
# bus 23 to 67 ps above the ECO's global routing (ECO rehearsal 5).
ECO_PLAN_MARGIN := 60

# Repeaters of the moved read bus
ECO_REPEATER         := BUFx12f_ASAP7_75t_L
ECO_REPEATER_SPACING := 100

ECO_CHANNEL_ENV := \
  FLOW_DESIGN=tdma_channel \
  FLOW_TOP_LAYER=M6 \
  FLOW_THREADS=$(ECO_THREADS) \
  FLOW_SDC=$(ECO_CHANNEL_SDC)

ECO_TOP_ENV := \
  FLOW_DESIGN=tdma \
  FLOW_OUT=$(ECO_TOP_OUT) \
  FLOW_TOP_LAYER=M7 \
  FLOW_THREADS=$(ECO_THREADS) \
  FLOW_EXTRA_LEF=$(ECO_ABSTRACT_DIR)/tdma_channel.lef \
  FLOW_EXTRA_LIB_SS=$(ECO_ABSTRACT_DIR)/tdma_channel_ss.lib \
  FLOW_EXTRA_LIB_FF=$(ECO_ABSTRACT_DIR)/tdma_channel_ff.lib \
  FLOW_SDC=$(ECO_TOP_SDC) \
  FLOW_SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
  FLOW_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  FLOW_ECO_PLAN_MARGIN=$(ECO_PLAN_MARGIN) \
  FLOW_ECO_REPEATER=$(ECO_REPEATER) \
  FLOW_ECO_REPEATER_SPACING=$(ECO_REPEATER_SPACING)

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# As in the base flow, each stage depends on a stamp that holds one hash
# of its inputs' content and is rewritten only when that hash changes, so
# a stage is redone when an input's content changes, never on its date.
# The hash leaves the file names out, so that a trial on copies of the
# base (ECO_CHANNEL_BASE, ECO_TOP_BASE) keeps the stages of equal inputs.
$(ECO_CHANNEL_OUT)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(HASH_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP_OUT)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(HASH_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One stage quietly into its log, with its time. Arguments: output
# folder, log name, environment, input, command.
define eco_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "eco: $(2)"
	@start=$$(date +%s); \
	  $(3) FLOW_INPUT=$(4) $(5) > $(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(1)/logs/$(2).log; echo "eco: $(2) FAILED, see $(1)/logs/$(2).log"; exit 1; }; \
	  echo "eco: $(2) done in $$(( $$(date +%s) - start )) s"
endef

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

# The partition's write outputs are timed at the new budget first. While
# they meet it unchanged, the partition's ECO makes no edit, and its
# revision is the base layout, timed and modelled at the new budgets.
ECO_CHANNEL_VIEWS := 6_final.odb 6_final.def 6_final.v 6_final.gds \
  6_final_ss.spef 6_final_ff.spef 6_final_tt.spef

$(ECO_CHANNEL_OUT)/channel_check.hash: private HASH_SETTINGS = $(ECO_THREADS)
$(ECO_CHANNEL_OUT)/channel_check.hash: $(ECO_CHANNEL_BASE)/6_final.odb \
  $(ECO_CHANNEL_BASE)/6_final_ss.spef $(ECO_CHANNEL_BASE)/6_final_ff.spef \
  eco/channel_check.tcl $(ECO_CHANNEL_SDC) constraints/tdma_channel.shared.sdc

$(ECO_CHANNEL_OUT)/reports/eco_channel_check.rpt: $(ECO_CHANNEL_OUT)/channel_check.hash
	$(call eco_stage,$(ECO_CHANNEL_OUT),channel_check,$(ECO_CHANNEL_ENV) FLOW_OUT=$(ECO_CHANNEL_OUT),$(ECO_CHANNEL_BASE)/6_final.odb,$(OPENROAD_TCL) eco/channel_check.tcl)

$(ECO_CHANNEL_OUT)/copy.hash: $(ECO_CHANNEL_OUT)/reports/eco_channel_check.rpt \
  $(addprefix $(ECO_CHANNEL_BASE)/,$(ECO_CHANNEL_VIEWS))

$(ECO_CHANNEL_OUT)/6_final.odb: $(ECO_CHANNEL_OUT)/copy.hash
	cp $(addprefix $(ECO_CHANNEL_BASE)/,$(ECO_CHANNEL_VIEWS)) $(ECO_CHANNEL_OUT)/

$(addprefix $(ECO_CHANNEL_OUT)/,$(filter-out 6_final.odb,$(ECO_CHANNEL_VIEWS))): $(ECO_CHANNEL_OUT)/6_final.odb

# Views of the ECO partition, one corner a session
ECO_ABSTRACT_ENV = FLOW_OUT=$(ECO_ABSTRACT_DIR) FLOW_SDC=$(ECO_CHANNEL_SDC) FLOW_THREADS=$(ECO_THREADS)

$(ECO_ABSTRACT_DIR)/abstract.hash: private HASH_SETTINGS = $(ECO_THREADS)
$(ECO_ABSTRACT_DIR)/abstract.hash: $(ECO_CHANNEL_OUT)/6_final.odb $(ECO_CHANNEL_OUT)/6_final_ss.spef \
  $(ECO_CHANNEL_OUT)/6_final_ff.spef $(ECO_CHANNEL_OUT)/6_final_tt.spef flow/abstract.tcl \
  flow/derated_checks.tcl $(ECO_CHANNEL_SDC) constraints/tdma_channel.shared.sdc

$(ECO_ABSTRACT_DIR)/tdma_channel_ss.lib: $(ECO_ABSTRACT_DIR)/abstract.hash
	$(call eco_stage,$(ECO_CHANNEL_OUT),abstract_ss,$(ECO_ABSTRACT_ENV) FLOW_CORNER=SS,$(ECO_CHANNEL_OUT)/6_final.odb,$(OPENROAD_TCL) flow/abstract.tcl)

$(ECO_ABSTRACT_DIR)/tdma_channel.lef: $(ECO_ABSTRACT_DIR)/tdma_channel_ss.lib

$(ECO_ABSTRACT_DIR)/tdma_channel_ff.lib: $(ECO_ABSTRACT_DIR)/abstract.hash
	$(call eco_stage,$(ECO_CHANNEL_OUT),abstract_ff,$(ECO_ABSTRACT_ENV) FLOW_CORNER=FF,$(ECO_CHANNEL_OUT)/6_final.odb,$(OPENROAD_TCL) flow/abstract.tcl)

$(ECO_ABSTRACT_DIR)/tdma_channel_tt.lib: $(ECO_ABSTRACT_DIR)/abstract.hash
	$(call eco_stage,$(ECO_CHANNEL_OUT),abstract_tt,$(ECO_ABSTRACT_ENV) FLOW_CORNER=TT,$(ECO_CHANNEL_OUT)/6_final.odb,$(OPENROAD_TCL) flow/abstract.tcl)

ECO_ABSTRACTS := $(addprefix $(ECO_ABSTRACT_DIR)/,tdma_channel.lef tdma_channel_ss.lib \
  tdma_channel_ff.lib tdma_channel_tt.lib)

$(ECO_CHANNEL_OUT)/count.hash: $(ECO_CHANNEL_BASE)/6_final.odb $(ECO_CHANNEL_OUT)/6_final.odb eco/count.py

$(ECO_CHANNEL_OUT)/reports/eco_count.txt: $(ECO_CHANNEL_OUT)/count.hash
	$(OPENROAD_PY) eco/count.py $(ECO_CHANNEL_BASE)/6_final.odb $(ECO_CHANNEL_OUT)/6_final.odb $@ --limit $(ECO_CHANNEL_LIMIT)

# ---------------------------------------------------------------------------
# Top: pins, repeaters and port flops
# ---------------------------------------------------------------------------

$(ECO_TOP_OUT)/pins.hash: $(ECO_TOP_BASE)/6_final.odb eco/top_pins.py

$(ECO_TOP_OUT)/eco_1_pins.odb: $(ECO_TOP_OUT)/pins.hash
	$(call eco_stage,$(ECO_TOP_OUT),eco_1_pins,$(ECO_TOP_ENV),$(ECO_TOP_BASE)/6_final.odb,$(OPENROAD_PY) eco/top_pins.py)

$(ECO_TOP_OUT)/base_cells.tsv: $(ECO_TOP_OUT)/eco_1_pins.odb

$(ECO_TOP_OUT)/repeaters.hash: private HASH_SETTINGS = $(ECO_REPEATER) $(ECO_REPEATER_SPACING)
$(ECO_TOP_OUT)/repeaters.hash: $(ECO_TOP_OUT)/eco_1_pins.odb eco/top_repeaters.py

$(ECO_TOP_OUT)/eco_2_repeaters.odb: $(ECO_TOP_OUT)/repeaters.hash
	$(call eco_stage,$(ECO_TOP_OUT),eco_2_repeaters,$(ECO_TOP_ENV),$(ECO_TOP_OUT)/eco_1_pins.odb,$(OPENROAD_PY) eco/top_repeaters.py)

$(ECO_TOP_OUT)/flops.hash: $(ECO_TOP_OUT)/eco_2_repeaters.odb eco/top_flops.py

$(ECO_TOP_OUT)/eco_3_flops.odb: $(ECO_TOP_OUT)/flops.hash
	$(call eco_stage,$(ECO_TOP_OUT),eco_3_flops,$(ECO_TOP_ENV),$(ECO_TOP_OUT)/eco_2_repeaters.odb,$(OPENROAD_PY) eco/top_flops.py)

# ---------------------------------------------------------------------------
# Top: repair plan, replay and legalization
# ---------------------------------------------------------------------------

ECO_TCL_COMMON := flow/common.tcl eco/eco_common.tcl $(ECO_TOP_SDC) constraints/tdma.shared.sdc

# Every stage that sources common.tcl times with the ECO partition's
# views, which the chain of databases does not carry, and repeats exactly
# only at its thread count, so both are part of each such stamp.
ECO_VIEW_STAMPS := plan legalize grt route final read_ports
$(foreach stage,$(ECO_VIEW_STAMPS),$(ECO_TOP_OUT)/$(stage).hash): $(ECO_TCL_COMMON) $(ECO_ABSTRACTS)
$(foreach stage,$(ECO_VIEW_STAMPS),$(ECO_TOP_OUT)/$(stage).hash): private HASH_SETTINGS = \
  $(ECO_THREADS) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(ECO_PLAN_MARGIN) $(ECO_REPEATER) \
  $(ECO_REPEATER_SPACING)

# The tables that a stage writes beside its database are stamped with it,
# since a change may reach a table and leave the database as it was.
$(ECO_TOP_OUT)/port_nets.txt: $(ECO_TOP_OUT)/eco_3_flops.odb
$(ECO_TOP_OUT)/plan_nets.txt: $(ECO_TOP_OUT)/eco_4_replayed.odb

$(ECO_TOP_OUT)/plan.hash: $(ECO_TOP_OUT)/eco_3_flops.odb $(ECO_TOP_OUT)/port_nets.txt \
  $(ECO_TOP_OUT)/base_cells.tsv eco/top_plan.tcl

$(ECO_TOP_OUT)/eco_4_plan.json: $(ECO_TOP_OUT)/plan.hash
	$(call eco_stage,$(ECO_TOP_OUT),eco_4_plan,$(ECO_TOP_ENV),$(ECO_TOP_OUT)/eco_3_flops.odb,$(OPENROAD_TCL) eco/top_plan.tcl)

$(ECO_TOP_OUT)/replay.hash: $(ECO_TOP_OUT)/eco_3_flops.odb $(ECO_TOP_OUT)/eco_4_plan.json eco/replay_plan.py

$(ECO_TOP_OUT)/eco_4_replayed.odb: $(ECO_TOP_OUT)/replay.hash
	$(call eco_stage,$(ECO_TOP_OUT),eco_4_replay,$(ECO_TOP_ENV) FLOW_ECO_PLAN=$(ECO_TOP_OUT)/eco_4_plan.json,$(ECO_TOP_OUT)/eco_3_flops.odb,$(OPENROAD_PY) eco/replay_plan.py)

$(ECO_TOP_OUT)/legalize.hash: $(ECO_TOP_OUT)/eco_4_replayed.odb $(ECO_TOP_OUT)/base_cells.tsv \
  eco/top_legalize.tcl

$(ECO_TOP_OUT)/eco_4_repair.odb: $(ECO_TOP_OUT)/legalize.hash
	$(call eco_stage,$(ECO_TOP_OUT),eco_4_legalize,$(ECO_TOP_ENV),$(ECO_TOP_OUT)/eco_4_replayed.odb,$(OPENROAD_TCL) eco/top_legalize.tcl)
	@cat $(ECO_TOP_OUT)/reports/eco_4_read_ports.rpt | sed -n '/^bus/,$$p'

# ---------------------------------------------------------------------------
# Top: routing, fill and GDS
# ---------------------------------------------------------------------------

# Global and detailed routing are separate stages, so that the global
# route can be judged before the router takes its 16 GB or more.
$(ECO_TOP_OUT)/grt.hash: $(ECO_TOP_OUT)/eco_4_repair.odb $(ECO_TOP_OUT)/base_cells.tsv \
  $(ECO_TOP_OUT)/plan_nets.txt eco/top_route.tcl

$(ECO_TOP_OUT)/eco_5_grt.odb: $(ECO_TOP_OUT)/grt.hash
	$(call eco_stage,$(ECO_TOP_OUT),eco_5_grt,$(ECO_TOP_ENV),$(ECO_TOP_OUT)/eco_4_repair.odb,$(OPENROAD_TCL) eco/top_route.tcl)
	@grep "^route:" $(ECO_TOP_OUT)/logs/eco_5_grt.log
	@sed -n '/^bus/,$$p' $(ECO_TOP_OUT)/reports/eco_5_grt_read_ports.rpt

$(ECO_TOP_OUT)/route.hash: $(ECO_TOP_OUT)/eco_5_grt.odb eco/top_droute.tcl flow/top_eco_droute.tcl

$(ECO_TOP_OUT)/eco_5_route.odb: $(ECO_TOP_OUT)/route.hash
	$(call eco_stage,$(ECO_TOP_OUT),eco_5_route,$(ECO_TOP_ENV),$(ECO_TOP_OUT)/eco_5_grt.odb,$(OPENROAD_TCL) eco/top_droute.tcl)
	@grep "^route:" $(ECO_TOP_OUT)/logs/eco_5_route.log

# The base's final stage serves the ECO unchanged: filler, views,
# extraction and reports, here against the ECO's constraints.
$(ECO_TOP_OUT)/final.hash: $(ECO_TOP_OUT)/eco_5_route.odb flow/top_final.tcl flow/top_clock.tcl \
  flow/lite_latency.tcl flow/report.tcl

$(ECO_TOP_OUT)/6_final.odb: $(ECO_TOP_OUT)/final.hash
	$(call eco_stage,$(ECO_TOP_OUT),6_final,$(ECO_TOP_ENV),$(ECO_TOP_OUT)/eco_5_route.odb,$(OPENROAD_TCL) flow/top_final.tcl)
	@cat $(ECO_TOP_OUT)/reports/final_summary.rpt

$(ECO_TOP_OUT)/6_final.def $(ECO_TOP_OUT)/6_final.v $(ECO_TOP_OUT)/6_final_ss.spef \
  $(ECO_TOP_OUT)/6_final_ff.spef: $(ECO_TOP_OUT)/6_final.odb

$(ECO_TOP_OUT)/gds.hash: $(ECO_TOP_OUT)/6_final.def $(ECO_CHANNEL_OUT)/6_final.gds \
  $(ECO_ABSTRACT_DIR)/tdma_channel.lef flow/top_gds.py

$(ECO_TOP_OUT)/6_final.gds: $(ECO_TOP_OUT)/gds.hash
	$(call eco_stage,$(ECO_TOP_OUT),6_gds,$(ECO_TOP_ENV),$(ECO_TOP_OUT)/6_final.def,$(PYTHON_EXE) flow/top_gds.py \
	  $(ECO_TOP_OUT)/6_final.def $(ECO_CHANNEL_OUT)/6_final.gds $(ECO_ABSTRACT_DIR)/tdma_channel.lef $@)

# Read bus timing of the routed ECO on its extracted parasitics
$(ECO_TOP_OUT)/read_ports.hash: $(ECO_TOP_OUT)/6_final.odb $(ECO_TOP_OUT)/6_final_ss.spef \
  $(ECO_TOP_OUT)/6_final_ff.spef eco/read_ports.tcl

$(ECO_TOP_OUT)/reports/eco_6_read_ports.rpt: $(ECO_TOP_OUT)/read_ports.hash
	$(call eco_stage,$(ECO_TOP_OUT),eco_6_read_ports,$(ECO_TOP_ENV) FLOW_ECO_REPORT=eco_6_read_ports,$(ECO_TOP_OUT)/6_final.odb,$(OPENROAD_TCL) eco/read_ports.tcl)

$(ECO_TOP_OUT)/count.hash: $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_OUT)/6_final.odb eco/count.py

$(ECO_TOP_OUT)/reports/eco_count.txt: $(ECO_TOP_OUT)/count.hash
	$(OPENROAD_PY) eco/count.py $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_OUT)/6_final.odb $@ --limit $(ECO_TOP_LIMIT)

# ---------------------------------------------------------------------------
# Strip room
# ---------------------------------------------------------------------------

# Tracks and sites that the base's global routing leaves for the moved
# read bus, and the tracks that the ECO's own global routing uses.
$(ECO_TOP_OUT)/room_base.hash: $(ECO_TOP_BASE)/5_1_grt.odb scripts/eco_room.py

$(ECO_TOP_OUT)/reports/eco_room_base.txt: $(ECO_TOP_OUT)/room_base.hash
	@mkdir -p $(@D)
	$(OPENROAD_PY) scripts/eco_room.py $(ECO_TOP_BASE)/5_1_grt.odb $@

$(ECO_TOP_OUT)/room_eco.hash: $(ECO_TOP_OUT)/eco_5_grt.odb scripts/eco_room.py

$(ECO_TOP_OUT)/reports/eco_room_eco.txt: $(ECO_TOP_OUT)/room_eco.hash
	$(OPENROAD_PY) scripts/eco_room.py $(ECO_TOP_OUT)/eco_5_grt.odb $@ --moved

# The room report looks east of the die centre only. This one walks the
# base's routed wires across the whole centre third, against the ECO
# nets that cross each cut.
$(ECO_TOP_OUT)/strip_cuts.hash: $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_OUT)/eco_4_repair.odb eco/strip_cuts.py

$(ECO_TOP_OUT)/reports/eco_strip_cuts.txt: $(ECO_TOP_OUT)/strip_cuts.hash
	$(OPENROAD_PY) eco/strip_cuts.py $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_OUT)/eco_4_repair.odb $(ECO_TOP_OUT) $@

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: eco eco-channel eco-top eco-grt eco-room

eco-channel: $(ECO_CHANNEL_OUT)/6_final.odb $(ECO_ABSTRACTS) $(ECO_CHANNEL_OUT)/reports/eco_count.txt

eco-top: eco-channel $(ECO_TOP_OUT)/6_final.odb $(ECO_TOP_OUT)/6_final.gds \
  $(ECO_TOP_OUT)/reports/eco_6_read_ports.rpt $(ECO_TOP_OUT)/reports/eco_count.txt \
  $(ECO_TOP_OUT)/reports/eco_room_eco.txt

eco-grt: $(ECO_TOP_OUT)/eco_5_grt.odb $(ECO_TOP_OUT)/reports/eco_room_eco.txt \
  $(ECO_TOP_OUT)/reports/eco_strip_cuts.txt

eco-room: $(ECO_TOP_OUT)/reports/eco_room_base.txt

eco: eco-channel eco-top
