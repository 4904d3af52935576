# ------------------------------------------------------------------
#  Makefile    Cooma-KVG flow from RTL through placement
# ------------------------------------------------------------------

NUM_THREADS ?= 4
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

BUILD     := build
SUMS      := $(BUILD)/flow/sums
SETTINGS  := $(BUILD)/flow/settings
LIB_CACHE := $(BUILD)/flow/lib
SLICE     := $(BUILD)/kvg_slice
TOP       := $(BUILD)/cooma_kvg

RTL    := $(sort $(wildcard rtl/*.sv))
PERIOD := 943

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
KLAYOUT  := klayout -zz -r

.DELETE_ON_ERROR:
.PHONY: synth-slice floorplan-slice place-slice abstract-slice \
        synth-top floorplan-top place-top ci-flow model FORCE

# ------------------------------------------------------------------
#  Content sums
# ------------------------------------------------------------------

# Each input is seen through a sum file that is rewritten only when
# the input's content changes, so a stage reruns on content, not dates
sum = $(patsubst %,$(SUMS)/%.sum,$(1))

$(SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# Settings that change a stage are kept as files in the same way
$(SETTINGS)/%: FORCE
	@mkdir -p $(@D)
	@echo '$(SETTING)' | cmp -s - $@ || echo '$(SETTING)' > $@

$(SETTINGS)/%.synth: SETTING = $(RTL)

# ------------------------------------------------------------------
#  Kit Liberty unpacked for ABC
# ------------------------------------------------------------------

NLDM     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := $(patsubst $(NLDM)/%.gz,$(LIB_CACHE)/%,$(wildcard $(NLDM)/asap7sc7p5t_*VT_SS_nldm_*.lib.gz))

$(LIB_CACHE)/%.lib: $(NLDM)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

# ------------------------------------------------------------------
#  Stage inputs
# ------------------------------------------------------------------

SYNTH_FLOW     := flow/lib/kit.tcl flow/lib/synth.tcl
FLOORPLAN_FLOW := flow/lib/kit.tcl flow/lib/libraries.tcl flow/lib/floorplan.tcl \
                  flow/lib/scan.tcl flow/lib/power.tcl flow/lib/taps.tcl
PLACE_FLOW     := flow/lib/kit.tcl flow/lib/libraries.tcl flow/lib/place.tcl \
                  flow/lib/timing.tcl
ABSTRACT_FLOW  := flow/lib/kit.tcl flow/lib/libraries.tcl flow/lib/abstract.tcl

SLICE_SDC := constraints/kvg_slice_func.sdc constraints/kvg_slice_shift.sdc constraints/kvg_margins.sdc
TOP_SDC   := constraints/cooma_kvg_func.sdc constraints/cooma_kvg_shift.sdc constraints/kvg_margins.sdc

SLICE_VIEWS := $(SLICE)/kvg_slice.lef $(SLICE)/kvg_slice_slow.lib $(SLICE)/kvg_slice_fast.lib

# ------------------------------------------------------------------
#  Stage commands
# ------------------------------------------------------------------

# $(call yosys_stage,design)
define yosys_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) RTL="$(RTL)" PERIOD=$(PERIOD) \
	LIB_CACHE=$(LIB_CACHE) TMPDIR=/tmp \
	yosys -c flow/lib/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -m1 -E '^ +[0-9]+ .* cells$$' $(BUILD)/$(1)/reports/synth_stat.txt
endef

# $(call openroad_stage,design,script,log,extra environment)
define openroad_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) NUM_THREADS=$(NUM_THREADS) $(4) \
	$(OPENROAD) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# ------------------------------------------------------------------
#  Slice
# ------------------------------------------------------------------

synth-slice:     $(SLICE)/synth.v
floorplan-slice: $(SLICE)/floorplan.odb
place-slice:     $(SLICE)/placed.odb $(SLICE)/placed.png
abstract-slice:  $(SLICE_VIEWS)

$(SLICE)/synth.v: $(call sum,$(RTL) $(SYNTH_FLOW) flow/kvg_slice/setup.tcl) \
                  $(SETTINGS)/kvg_slice.synth | $(KIT_LIBS)
	$(call yosys_stage,kvg_slice)

$(SLICE)/floorplan.odb: $(call sum,$(SLICE)/synth.v $(FLOORPLAN_FLOW) $(SLICE_SDC) \
                          flow/kvg_slice/setup.tcl flow/kvg_slice/floorplan.tcl flow/kvg_slice/eco.tcl)
	$(call openroad_stage,kvg_slice,flow/kvg_slice/floorplan.tcl,floorplan)

$(SLICE)/placed.odb: $(call sum,$(SLICE)/floorplan.odb $(PLACE_FLOW) $(SLICE_SDC) \
                       flow/kvg_slice/setup.tcl flow/kvg_slice/clock.tcl)
	$(call openroad_stage,kvg_slice,flow/lib/place.tcl,place)

$(SLICE)/placed.png: $(call sum,$(SLICE)/placed.odb flow/lib/picture.py)
	$(KLAYOUT) flow/lib/picture.py -rd design=kvg_slice -rd out=$(SLICE) > $(SLICE)/logs/picture.log 2>&1

# Views are written one corner a session, because with both corners
# loaded every view takes the slow clock-to-output
$(SLICE_VIEWS) &: $(call sum,$(SLICE)/placed.odb $(ABSTRACT_FLOW) $(SLICE_SDC) flow/kvg_slice/setup.tcl)
	$(call openroad_stage,kvg_slice,flow/lib/abstract.tcl,abstract_slow,CORNERS=slow)
	$(call openroad_stage,kvg_slice,flow/lib/abstract.tcl,abstract_fast,CORNERS=fast)

# ------------------------------------------------------------------
#  Top
# ------------------------------------------------------------------

synth-top:     $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top:     $(TOP)/placed.odb $(TOP)/placed.png

$(TOP)/synth.v: $(call sum,$(RTL) $(SYNTH_FLOW) flow/cooma_kvg/setup.tcl) \
                $(SETTINGS)/cooma_kvg.synth | $(KIT_LIBS)
	$(call yosys_stage,cooma_kvg)

$(TOP)/floorplan.odb: $(call sum,$(TOP)/synth.v $(SLICE)/kvg_slice.lef $(FLOORPLAN_FLOW) $(TOP_SDC) \
                        flow/cooma_kvg/setup.tcl flow/cooma_kvg/floorplan.tcl flow/cooma_kvg/eco.tcl)
	$(call openroad_stage,cooma_kvg,flow/cooma_kvg/floorplan.tcl,floorplan)

$(TOP)/placed.odb: $(call sum,$(TOP)/floorplan.odb $(SLICE_VIEWS) $(PLACE_FLOW) $(TOP_SDC) \
                     flow/cooma_kvg/setup.tcl flow/cooma_kvg/clock.tcl)
	$(call openroad_stage,cooma_kvg,flow/lib/place.tcl,place)

$(TOP)/placed.png: $(call sum,$(TOP)/placed.odb flow/lib/picture.py)
	$(KLAYOUT) flow/lib/picture.py -rd design=cooma_kvg -rd out=$(TOP) > $(TOP)/logs/picture.log 2>&1

# ------------------------------------------------------------------
#  Checks and models
# ------------------------------------------------------------------

# The slice through placement, failing on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or a loose supply
ci-flow: $(SLICE)/placed.odb
	$(call openroad_stage,kvg_slice,flow/lib/checks.tcl,checks_func,MODE=func)
	$(call openroad_stage,kvg_slice,flow/lib/checks.tcl,checks_shift,MODE=shift)
	@grep -h '^checks:' $(SLICE)/logs/checks_func.log $(SLICE)/logs/checks_shift.log

model:
	$(MAKE) -C model/murphi

FORCE:

# ------------------------------------------------------------------
#  Floorplan and scan targets on the placed slice
# ------------------------------------------------------------------

.PHONY: check-floorplan
check-floorplan: $(SLICE)/placed.odb
	$(call openroad_stage,kvg_slice,flow/lib/check_floorplan.tcl,check_floorplan)
