# ===========================================================================
# handoff.mk : hand-off views of both revisions at both levels
# ===========================================================================

# ---------------------------------------------------------------------------
# Hand-off settings
# ---------------------------------------------------------------------------

HANDOFF_DIR     := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff

HANDOFF_LOG     := $(HANDOFF_DIR)/logs

HANDOFF_TCL = HANDOFF_THREADS=$(HANDOFF_THREADS) $(OPENROAD_TCL)

# Folder of one level of one revision. Arguments: revision, design.
handoff_dir = $(HANDOFF_DIR)/$(1)/$(2)

# The views and constraints that OpenROAD writes depend on content stamps,
# as the flow's stages do; the copies below are redone by date, which
# leaves their content, and so these stamps, unchanged.
$(HANDOFF_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(HASH_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Pin order files as the flow writes them
$(CHANNEL_OUT)/reports/pins.txt: $(CHANNEL_OUT)/2_2_pins.odb
$(TOP_OUT)/reports/pin_order.txt: $(TOP_OUT)/2_3_pins.odb
$(ECO_TOP_OUT)/reports/eco_pin_order.txt: $(ECO_TOP_OUT)/eco_1_pins.odb

# ---------------------------------------------------------------------------
# Views taken as the flow wrote them
# ---------------------------------------------------------------------------

# Layout, netlist and parasitics of one level. Arguments: revision, design,
# build folder, corners whose SPEF the flow writes.
define handoff_copies
$(call handoff_dir,$(1),$(2))/$(2).gds: $(3)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_dir,$(1),$(2))/$(2).v: $(3)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(4),
$(call handoff_dir,$(1),$(2))/$(2)_$(corner).spef: $(3)/6_final_$(corner).spef
	@mkdir -p $$(@D)
	cp $$< $$@
)
endef

$(eval $(call handoff_copies,base,tdma_channel,$(CHANNEL_OUT),ss tt ff))
$(eval $(call handoff_copies,eco,tdma_channel,$(ECO_CHANNEL_OUT),ss tt ff))
$(eval $(call handoff_copies,base,tdma,$(TOP_OUT),ss ff))
$(eval $(call handoff_copies,eco,tdma,$(ECO_TOP_OUT),ss ff))

# The top's final stage writes no typical SPEF. The kit has one set of
# extraction rules, so the slow corner's SPEF serves the typical one.
$(call handoff_dir,base,tdma)/tdma_tt.spef: $(call handoff_dir,base,tdma)/tdma_ss.spef
	cp $< $@

$(call handoff_dir,eco,tdma)/tdma_tt.spef: $(call handoff_dir,eco,tdma)/tdma_ss.spef
	cp $< $@

# Partition abstracts. Arguments: revision, abstract folder.
define handoff_abstracts
$(call handoff_dir,$(1),tdma_channel)/tdma_channel.lef: $(2)/tdma_channel.lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_dir,$(1),tdma_channel)/tdma_channel_$(corner).lib: $(2)/tdma_channel_$(corner).lib
	@mkdir -p $$(@D)
	cp $$< $$@
)
endef

$(eval $(call handoff_abstracts,base,$(ABSTRACT_DIR)))
$(eval $(call handoff_abstracts,eco,$(ECO_ABSTRACT_DIR)))

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------

$(call handoff_dir,base,tdma_channel)/tdma_channel_pins.txt: $(CHANNEL_OUT)/reports/pins.txt
	@mkdir -p $(@D)
	cp $< $@

# The partition's ECO moves no pin, as its sign-off holds.
$(call handoff_dir,eco,tdma_channel)/tdma_channel_pins.txt: $(CHANNEL_OUT)/reports/pins.txt
	@mkdir -p $(@D)
	cp $< $@

$(call handoff_dir,base,tdma)/tdma_pins.txt: $(TOP_OUT)/reports/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

$(call handoff_dir,eco,tdma)/tdma_pins.txt: $(TOP_OUT)/reports/pin_order.txt \
  $(ECO_TOP_OUT)/reports/eco_pin_order.txt flow/handoff_pins.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff_pins.py $(TOP_OUT)/reports/pin_order.txt \
	  $(ECO_TOP_OUT)/reports/eco_pin_order.txt $@

# ---------------------------------------------------------------------------
# Top-level abstract and timing models
# ---------------------------------------------------------------------------

# One corner a session. The LEF comes with the slow view. Arguments:
# revision, build folder, functional SDC, partition abstract folder.
define handoff_top_views
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_dir,$(1),tdma)/views_$(corner).hash: private HASH_SETTINGS = $(HANDOFF_THREADS)
$(call handoff_dir,$(1),tdma)/views_$(corner).hash: $(2)/6_final.odb $(call handoff_dir,$(1),tdma)/tdma_$(corner).spef \
  $(4)/tdma_channel_$(corner).lib $(3) constraints/tdma.shared.sdc flow/handoff_views.tcl flow/handoff_corner.tcl \
  flow/derated_checks.tcl

$(call handoff_dir,$(1),tdma)/tdma_$(corner).lib: $(call handoff_dir,$(1),tdma)/views_$(corner).hash
	@mkdir -p $$(@D) $(HANDOFF_LOG)
	HANDOFF_CORNER=$(shell echo $(corner) | tr a-z A-Z) HANDOFF_DB=$(2)/6_final.odb \
	  HANDOFF_SPEF=$(call handoff_dir,$(1),tdma)/tdma_$(corner).spef \
	  HANDOFF_EXTRA_LIB=$(4)/tdma_channel_$(corner).lib HANDOFF_SDC=$(3) HANDOFF_OUT=$$(@D) \
	  $(HANDOFF_TCL) flow/handoff_views.tcl > $(HANDOFF_LOG)/$(1)_tdma_views_$(corner).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOG)/$(1)_tdma_views_$(corner).log; exit 1; }
)

$(call handoff_dir,$(1),tdma)/tdma.lef: $(call handoff_dir,$(1),tdma)/tdma_ss.lib
endef

$(eval $(call handoff_top_views,base,$(TOP_OUT),$(TOP_SDC),$(ABSTRACT_DIR)))
$(eval $(call handoff_top_views,eco,$(ECO_TOP_OUT),$(ECO_TOP_SDC),$(ECO_ABSTRACT_DIR)))

# ---------------------------------------------------------------------------
# Stand-alone constraints
# ---------------------------------------------------------------------------

# One SDC for each mode and corner, since the mean clock arrival that the
# budgets count from differs between corners. Arguments: revision, design,
# build folder, mode, SDC, partition abstract folder (top only).
define handoff_sdc
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_dir,$(1),$(2))/sdc_$(4)_$(corner).hash: private HASH_SETTINGS = $(HANDOFF_THREADS)
$(call handoff_dir,$(1),$(2))/sdc_$(4)_$(corner).hash: $(3)/6_final.odb \
  $(call handoff_dir,$(1),$(2))/$(2)_$(corner).spef $(5) constraints/$(2).shared.sdc \
  $(if $(6),$(6)/tdma_channel_$(corner).lib) flow/handoff_sdc.tcl flow/handoff_corner.tcl

$(call handoff_dir,$(1),$(2))/$(2)_$(4)_$(corner).sdc: $(call handoff_dir,$(1),$(2))/sdc_$(4)_$(corner).hash
	@mkdir -p $$(@D) $(HANDOFF_LOG)
	HANDOFF_CORNER=$(shell echo $(corner) | tr a-z A-Z) HANDOFF_DB=$(3)/6_final.odb \
	  HANDOFF_SPEF=$(call handoff_dir,$(1),$(2))/$(2)_$(corner).spef \
	  $(if $(6),HANDOFF_EXTRA_LIB=$(6)/tdma_channel_$(corner).lib) HANDOFF_SDC=$(5) HANDOFF_OUT=$$@ \
	  $(HANDOFF_TCL) flow/handoff_sdc.tcl > $(HANDOFF_LOG)/$(1)_$(2)_sdc_$(4)_$(corner).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOG)/$(1)_$(2)_sdc_$(4)_$(corner).log; exit 1; }
)
endef

$(eval $(call handoff_sdc,base,tdma_channel,$(CHANNEL_OUT),func,$(CHANNEL_SDC)))
$(eval $(call handoff_sdc,base,tdma_channel,$(CHANNEL_OUT),shift,constraints/tdma_channel.shift.sdc))
$(eval $(call handoff_sdc,eco,tdma_channel,$(ECO_CHANNEL_OUT),func,$(ECO_CHANNEL_SDC)))
$(eval $(call handoff_sdc,eco,tdma_channel,$(ECO_CHANNEL_OUT),shift,constraints/tdma_channel.shift.sdc))
$(eval $(call handoff_sdc,base,tdma,$(TOP_OUT),func,$(TOP_SDC),$(ABSTRACT_DIR)))
$(eval $(call handoff_sdc,base,tdma,$(TOP_OUT),shift,constraints/tdma.shift.sdc,$(ABSTRACT_DIR)))
$(eval $(call handoff_sdc,eco,tdma,$(ECO_TOP_OUT),func,$(ECO_TOP_SDC),$(ECO_ABSTRACT_DIR)))
$(eval $(call handoff_sdc,eco,tdma,$(ECO_TOP_OUT),shift,constraints/tdma.shift.sdc,$(ECO_ABSTRACT_DIR)))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Every view of one level. Arguments: revision, design.
handoff_views = $(addprefix $(call handoff_dir,$(1),$(2))/$(2), \
  .gds .lef .v _pins.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef _func_$(corner).sdc _shift_$(corner).sdc))

HANDOFF_VIEWS := \
  $(call handoff_views,base,tdma_channel) \
  $(call handoff_views,eco,tdma_channel) \
  $(call handoff_views,base,tdma) \
  $(call handoff_views,eco,tdma)

.PHONY: handoff handoff-base-channel
handoff: channel-final channel-abstract top-final eco $(HANDOFF_VIEWS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# The base partition alone, which needs no top or ECO run
handoff-base-channel: $(call handoff_views,base,tdma_channel)
