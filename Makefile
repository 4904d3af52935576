# ------------------------------------------------------------------
#  Makefile    Cooma-KVG flow from RTL to GDS
# ------------------------------------------------------------------

NUM_THREADS     ?= 12
SIGNOFF_THREADS ?= 6
FLOW_HOME       ?= /opt/orfs/flow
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
        stitch-slice cts-slice grt-slice route-slice views-slice gds-slice \
        synth-top floorplan-top place-top stitch-top cts-top grt-top route-top views-top gds-top \
        ci-flow model FORCE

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
STITCH_FLOW    := flow/lib/kit.tcl flow/lib/libraries.tcl flow/lib/chains.tcl flow/lib/stitch.tcl
CTS_FLOW       := flow/lib/kit.tcl flow/lib/libraries.tcl flow/lib/reports.tcl \
                  flow/lib/chains.tcl flow/lib/cts.tcl
GRT_FLOW       := flow/lib/kit.tcl flow/lib/libraries.tcl flow/lib/reports.tcl \
                  flow/lib/global_route.tcl
DRT_FLOW       := flow/lib/kit.tcl flow/lib/libraries.tcl flow/lib/detail_route.tcl
ECO_FLOW       := flow/lib/kit.tcl flow/lib/libraries.tcl flow/lib/reports.tcl flow/lib/eco_route.tcl \
                  flow/lib/extract.tcl flow/lib/slew_route.tcl
FINISH_FLOW    := flow/lib/kit.tcl flow/lib/libraries.tcl flow/lib/reports.tcl flow/lib/finish.tcl
VIEWS_FLOW     := flow/lib/kit.tcl flow/lib/libraries.tcl flow/lib/reports.tcl flow/lib/views.tcl

SLICE_SDC := constraints/kvg_slice_func.sdc constraints/kvg_slice_shift.sdc constraints/kvg_margins.sdc
TOP_SDC   := constraints/cooma_kvg_func.sdc constraints/cooma_kvg_shift.sdc constraints/kvg_margins.sdc

SLICE_VIEWS  := $(SLICE)/kvg_slice.lef $(SLICE)/kvg_slice_slow.lib $(SLICE)/kvg_slice_fast.lib \
                $(SLICE)/kvg_slice_typical.lib
SLICE_LAYOUT := flow/kvg_slice/setup.tcl flow/kvg_slice/layout.tcl
SLICE_FINAL  := $(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.spef \
                $(SLICE)/final.v $(SLICE)/final.sdc
SLICE_HANDOFF := $(addprefix $(SLICE)/views/kvg_slice,.lef _slow.lib _fast.lib _typical.lib .v .spef .sdc)

TOP_LAYOUT := flow/cooma_kvg/setup.tcl flow/cooma_kvg/layout.tcl
TOP_FINAL  := $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.spef $(TOP)/final.v $(TOP)/final.sdc
TOP_HANDOFF := $(addprefix $(TOP)/views/cooma_kvg,.lef _slow.lib _fast.lib _typical.lib .v .spef .sdc)

# ------------------------------------------------------------------
#  Kit layout for streaming
# ------------------------------------------------------------------

PLATFORM    := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach flavour,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
               $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
STREAM_GDS  := $(foreach flavour,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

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
	$(call openroad_stage,kvg_slice,flow/lib/abstract.tcl,abstract_typical,CORNERS=typical)

# ------------------------------------------------------------------
#  Slice from placement to GDS
# ------------------------------------------------------------------

stitch-slice: $(SLICE)/stitched.odb
cts-slice:    $(SLICE)/cts.odb
grt-slice:    $(SLICE)/grouted.odb
route-slice:  $(SLICE_FINAL)
views-slice:  $(SLICE_HANDOFF)
gds-slice:    $(SLICE)/final.gds $(SLICE)/final.png

$(SLICE)/stitched.odb: $(call sum,$(SLICE)/placed.odb $(STITCH_FLOW) $(SLICE_LAYOUT))
	$(call openroad_stage,kvg_slice,flow/lib/stitch.tcl,stitch)

$(SLICE)/cts.odb: $(call sum,$(SLICE)/stitched.odb $(CTS_FLOW) $(SLICE_SDC) $(SLICE_LAYOUT) \
                    flow/kvg_slice/clock.tcl)
	$(call openroad_stage,kvg_slice,flow/lib/cts.tcl,cts)

# Global routing stops the flow on overflow
$(SLICE)/grouted.odb: $(call sum,$(SLICE)/cts.odb $(GRT_FLOW) $(SLICE_SDC) $(SLICE_LAYOUT))
	$(call openroad_stage,kvg_slice,flow/lib/global_route.tcl,global_route)

$(SLICE)/routed.odb: $(call sum,$(SLICE)/grouted.odb $(DRT_FLOW) $(SLICE_LAYOUT))
	$(call openroad_stage,kvg_slice,flow/lib/detail_route.tcl,detail_route)

# The last misses are repaired on extracted parasitics and routed
# again, and then every net near the slew limit at either corner
$(SETTINGS)/kvg_slice.eco: SETTING = 1

$(SLICE)/eco.odb: $(call sum,$(SLICE)/routed.odb $(ECO_FLOW) $(SLICE_SDC) $(SLICE_LAYOUT)) \
                  $(SETTINGS)/kvg_slice.eco
	$(call openroad_stage,kvg_slice,flow/lib/eco_route.tcl,eco_route,ECO_REPAIR=1)
	$(call openroad_stage,kvg_slice,flow/lib/extract.tcl,eco_extract,IN_DB=$(SLICE)/eco.odb OUT_SPEF=$(SLICE)/eco.spef)
	$(call openroad_stage,kvg_slice,flow/lib/slew_route.tcl,slew_route)

$(SLICE_FINAL) &: $(call sum,$(SLICE)/eco.odb $(FINISH_FLOW) $(SLICE_SDC) $(SLICE_LAYOUT))
	$(call openroad_stage,kvg_slice,flow/lib/finish.tcl,finish)

# Liberty views are written one corner a session
$(SLICE_HANDOFF) &: $(call sum,$(SLICE_FINAL) $(VIEWS_FLOW) $(SLICE_SDC) $(SLICE_LAYOUT))
	$(call openroad_stage,kvg_slice,flow/lib/views.tcl,views_slow,CORNERS=slow)
	$(call openroad_stage,kvg_slice,flow/lib/views.tcl,views_fast,CORNERS=fast)
	$(call openroad_stage,kvg_slice,flow/lib/views.tcl,views_typical,CORNERS=typical)
	cp $(SLICE)/final.v    $(SLICE)/views/kvg_slice.v
	cp $(SLICE)/final.spef $(SLICE)/views/kvg_slice.spef
	cp $(SLICE)/final.sdc  $(SLICE)/views/kvg_slice.sdc

$(SLICE)/final.gds: $(call sum,$(SLICE)/final.def flow/lib/stream.py)
	$(KLAYOUT) flow/lib/stream.py -rd design=kvg_slice -rd def_file=$(SLICE)/final.def \
	  -rd gds_file=$@ -rd lefs="$(STREAM_LEFS)" -rd libraries="$(STREAM_GDS)" \
	  > $(SLICE)/logs/stream.log 2>&1 || { tail -20 $(SLICE)/logs/stream.log; exit 1; }

$(SLICE)/final.png: $(call sum,$(SLICE)/final.gds flow/lib/layout_picture.py)
	$(KLAYOUT) flow/lib/layout_picture.py -rd gds_file=$(SLICE)/final.gds -rd out=$(SLICE) \
	  -rd stem=final > $(SLICE)/logs/final_picture.log 2>&1

# ------------------------------------------------------------------
#  Top
# ------------------------------------------------------------------

synth-top:     $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top:     $(TOP)/placed.odb $(TOP)/placed.png

$(TOP)/synth.v: $(call sum,$(RTL) $(SYNTH_FLOW) flow/cooma_kvg/setup.tcl) \
                $(SETTINGS)/cooma_kvg.synth | $(KIT_LIBS)
	$(call yosys_stage,cooma_kvg)

# The top is placed around the abstract and timing views of the routed slice
$(TOP)/floorplan.odb: $(call sum,$(TOP)/synth.v $(SLICE)/views/kvg_slice.lef $(FLOORPLAN_FLOW) $(TOP_SDC) \
                        flow/cooma_kvg/setup.tcl flow/cooma_kvg/floorplan.tcl flow/cooma_kvg/eco.tcl)
	$(call openroad_stage,cooma_kvg,flow/cooma_kvg/floorplan.tcl,floorplan)

$(TOP)/placed.odb: $(call sum,$(TOP)/floorplan.odb $(SLICE_HANDOFF) $(PLACE_FLOW) $(TOP_SDC) \
                     flow/cooma_kvg/setup.tcl flow/cooma_kvg/clock.tcl)
	$(call openroad_stage,cooma_kvg,flow/lib/place.tcl,place)

$(TOP)/placed.png: $(call sum,$(TOP)/placed.odb flow/lib/picture.py)
	$(KLAYOUT) flow/lib/picture.py -rd design=cooma_kvg -rd out=$(TOP) > $(TOP)/logs/picture.log 2>&1

# ------------------------------------------------------------------
#  Top from placement to GDS
# ------------------------------------------------------------------

stitch-top: $(TOP)/stitched.odb
cts-top:    $(TOP)/cts.odb
grt-top:    $(TOP)/grouted.odb
route-top:  $(TOP_FINAL)
views-top:  $(TOP_HANDOFF)
gds-top:    $(TOP)/final.gds $(TOP)/final.png

$(TOP)/stitched.odb: $(call sum,$(TOP)/placed.odb $(STITCH_FLOW) $(TOP_LAYOUT))
	$(call openroad_stage,cooma_kvg,flow/lib/stitch.tcl,stitch)

$(TOP)/cts.odb: $(call sum,$(TOP)/stitched.odb $(SLICE_HANDOFF) $(CTS_FLOW) $(TOP_SDC) $(TOP_LAYOUT) \
                  flow/cooma_kvg/clock.tcl)
	$(call openroad_stage,cooma_kvg,flow/lib/cts.tcl,cts)

$(TOP)/grouted.odb: $(call sum,$(TOP)/cts.odb $(GRT_FLOW) $(TOP_SDC) $(TOP_LAYOUT))
	$(call openroad_stage,cooma_kvg,flow/lib/global_route.tcl,global_route)

$(TOP)/routed.odb: $(call sum,$(TOP)/grouted.odb $(DRT_FLOW) $(TOP_LAYOUT))
	$(call openroad_stage,cooma_kvg,flow/lib/detail_route.tcl,detail_route)

# The top's routed database gets no general repair. After its hold and
# slew repair (673 and 18 buffers) the whole top was routed again, and
# the router still had 7,269 violations after 8 iterations. Nets near
# the slew limit get stronger drivers or a split, and only their wires
# are routed again. The last setup, hold and slew misses are then taken
# by threshold swaps, which change no wire.
$(SETTINGS)/cooma_kvg.eco: SETTING = 0

$(TOP)/eco.odb: $(call sum,$(TOP)/routed.odb $(ECO_FLOW) flow/lib/timing_eco.tcl $(TOP_SDC) $(TOP_LAYOUT)) \
                $(SETTINGS)/cooma_kvg.eco
	$(call openroad_stage,cooma_kvg,flow/lib/eco_route.tcl,eco_route,ECO_REPAIR=0)
	$(call openroad_stage,cooma_kvg,flow/lib/extract.tcl,eco_extract,IN_DB=$(TOP)/eco.odb OUT_SPEF=$(TOP)/eco.spef)
	$(call openroad_stage,cooma_kvg,flow/lib/slew_route.tcl,slew_route)
	$(call openroad_stage,cooma_kvg,flow/lib/timing_eco.tcl,timing_eco)

$(TOP_FINAL) &: $(call sum,$(TOP)/eco.odb $(FINISH_FLOW) $(TOP_SDC) $(TOP_LAYOUT))
	$(call openroad_stage,cooma_kvg,flow/lib/finish.tcl,finish)

$(TOP_HANDOFF) &: $(call sum,$(TOP_FINAL) $(VIEWS_FLOW) $(TOP_SDC) $(TOP_LAYOUT))
	$(call openroad_stage,cooma_kvg,flow/lib/views.tcl,views_slow,CORNERS=slow)
	$(call openroad_stage,cooma_kvg,flow/lib/views.tcl,views_fast,CORNERS=fast)
	$(call openroad_stage,cooma_kvg,flow/lib/views.tcl,views_typical,CORNERS=typical)
	cp $(TOP)/final.v    $(TOP)/views/cooma_kvg.v
	cp $(TOP)/final.spef $(TOP)/views/cooma_kvg.spef
	cp $(TOP)/final.sdc  $(TOP)/views/cooma_kvg.sdc

# The slices come from their own GDS, which replaces their abstracts
$(TOP)/final.gds: $(call sum,$(TOP)/final.def $(SLICE)/final.gds $(SLICE)/views/kvg_slice.lef \
                    flow/lib/stream.py)
	$(KLAYOUT) flow/lib/stream.py -rd design=cooma_kvg -rd def_file=$(TOP)/final.def \
	  -rd gds_file=$@ -rd lefs="$(STREAM_LEFS) $(SLICE)/views/kvg_slice.lef" \
	  -rd libraries="$(STREAM_GDS) $(SLICE)/final.gds" \
	  > $(TOP)/logs/stream.log 2>&1 || { tail -20 $(TOP)/logs/stream.log; exit 1; }

$(TOP)/final.png: $(call sum,$(TOP)/final.gds flow/lib/layout_picture.py)
	$(KLAYOUT) flow/lib/layout_picture.py -rd gds_file=$(TOP)/final.gds -rd out=$(TOP) \
	  -rd stem=final > $(TOP)/logs/final_picture.log 2>&1

# ------------------------------------------------------------------
#  Power bumps
# ------------------------------------------------------------------

# Sign-off feeds the top at its bumps, which a committed file lists for
# it. The file is written again from the top's floorplan here, and the
# target fails if the two differ.
.PHONY: bumps-top
bumps-top: $(TOP)/floorplan.odb
	@mkdir -p $(TOP)/logs
	ODB=$(TOP)/floorplan.odb BUMPS=$(TOP)/cooma_kvg.bumps.toml $(OPENROAD) flow/lib/bumps.tcl \
	  > $(TOP)/logs/bumps.log 2>&1 || { tail -20 $(TOP)/logs/bumps.log; exit 1; }
	@diff -u signoff/cooma_kvg.bumps.toml $(TOP)/cooma_kvg.bumps.toml > $(TOP)/logs/bumps.diff \
	  || { head -20 $(TOP)/logs/bumps.diff; \
	       echo "signoff/cooma_kvg.bumps.toml differs from the bumps of $(TOP)/floorplan.odb"; exit 1; }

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

# ------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------

CHECKS := $(BUILD)/checks

# Every level is built to GDS first. The sign-off command and each of
# the project's own checks then run even when an earlier one fails, and
# the target fails if any of them did. The slice's sign-off runs while
# the top is built, and the own checks beside the top's sign-off.
SIGNOFF_JOBS := $(addprefix signoff-run-,kvg_slice cooma_kvg) own-checks-run

.PHONY: signoff own-checks $(SIGNOFF_JOBS)
signoff:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/failed $(CHECKS)/*.verdict
	$(MAKE) --no-print-directory -j 3 $(SIGNOFF_JOBS)
	@cat $(CHECKS)/*.verdict
	@test ! -e $(CHECKS)/failed

signoff-run-kvg_slice: gds-slice views-slice
	-$(MAKE) --no-print-directory signoff-level LEVEL=kvg_slice || touch $(CHECKS)/failed

signoff-run-cooma_kvg: gds-top views-top bumps-top
	-$(MAKE) --no-print-directory signoff-level LEVEL=cooma_kvg || touch $(CHECKS)/failed

own-checks-run: gds-slice views-slice gds-top views-top
	-$(MAKE) --no-print-directory -k own-checks || touch $(CHECKS)/failed

# Only SIGNOFF PASS passes here; OPEN with pending rows is still a miss
.PHONY: signoff-level
signoff-level:
	@mkdir -p $(CHECKS)
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_THREADS) > $(CHECKS)/signoff_$(LEVEL).log 2>&1; \
	  tail -1 $(CHECKS)/signoff_$(LEVEL).log > $(CHECKS)/signoff_$(LEVEL).verdict; \
	  grep -q '^SIGNOFF PASS' $(CHECKS)/signoff_$(LEVEL).log

# CHECK_TOP=build/cooma_kvg_eco points the own checks at the ECO'd top
CHECK_TOP ?= $(TOP)

FLAT_RUNS  := func-slow func-fast shift-slow shift-fast
OWN_CHECKS := layout-kvg_slice layout-cooma_kvg scan-kvg_slice scan-cooma_kvg \
              x-rtl x-netlist $(addprefix flat-,$(FLAT_RUNS)) clock-slow clock-fast \
              $(addprefix budget-,$(FLAT_RUNS))
.PHONY: $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)

# $(call own_check,name,command) runs one check and writes its verdict
define own_check
	@mkdir -p $(CHECKS)
	@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "pass  $(1)"; else echo "FAIL  $(1) (exit $$status, $(CHECKS)/$(1).log)"; fi \
	  > $(CHECKS)/$(1).verdict; cat $(CHECKS)/$(1).verdict; exit $$status
endef

layout-kvg_slice:
	$(call own_check,layout_kvg_slice,DESIGN=kvg_slice DB=$(SLICE)/final.odb \
	  REPORT=$(CHECKS)/layout_kvg_slice.txt $(OPENROAD) checks/layout_targets.tcl)

layout-cooma_kvg:
	$(call own_check,layout_cooma_kvg,DESIGN=cooma_kvg DB=$(CHECK_TOP)/final.odb \
	  REPORT=$(CHECKS)/layout_cooma_kvg.txt $(OPENROAD) checks/layout_targets.tcl)

# Scan shift through every chain of each level's final netlist
scan-kvg_slice:
	$(call own_check,scan_kvg_slice,SLICE_DIR=$(SLICE) OUT_DIR=$(CHECKS)/scan_kvg_slice \
	  checks/scan_shift/run kvg_slice)

scan-cooma_kvg:
	$(call own_check,scan_cooma_kvg,SLICE_DIR=$(SLICE) TOP_DIR=$(CHECK_TOP) OUT_DIR=$(CHECKS)/scan_cooma_kvg \
	  checks/scan_shift/run cooma_kvg)

# No control output unknown after reset, on the RTL and on the netlists
x-rtl:
	$(call own_check,x_rtl,OUT_DIR=$(CHECKS)/x_rtl checks/x_after_reset/run rtl)

x-netlist:
	$(call own_check,x_netlist,SLICE_NETLIST=$(SLICE)/final.v TOP_NETLIST=$(CHECK_TOP)/final.v \
	  OUT_DIR=$(CHECKS)/x_netlist \
	  checks/x_after_reset/run netlist)

# Flat timing of both levels with extracted parasitics, one mode and
# corner a session. OpenSTA reads the two levels' SPEF across the
# boundary, which OpenROAD's hierarchical link does not.
STA := sta -no_init -no_splash -threads $(NUM_THREADS) -exit

$(addprefix flat-,$(FLAT_RUNS)): flat-%:
	$(call own_check,flat_$*,MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  TOP_DIR=$(CHECK_TOP) SLICE_DIR=$(SLICE) REPORT_DIR=$(CHECKS) $(STA) checks/flat_timing.tcl)

# Clock table of the routed flat block
clock-slow clock-fast: clock-%:
	$(call own_check,clock_$*,CORNER=$* TOP_DIR=$(CHECK_TOP) SLICE_DIR=$(SLICE) REPORT_DIR=$(CHECKS) \
	  $(STA) checks/clock_table.tcl)

# The routed slice alone against its committed port budgets
.PHONY: $(addprefix budget-,$(FLAT_RUNS))
$(addprefix budget-,$(FLAT_RUNS)): budget-%:
	$(call own_check,budget_$*,MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  SLICE_DIR=$(SLICE) REPORT_DIR=$(CHECKS) $(OPENROAD) checks/budget_check.tcl)

# ------------------------------------------------------------------
#  Hand-off tables
# ------------------------------------------------------------------

# Port budgets of the slice from the routed flat block, written to
# constraints/, and the array-edge pin order of the placed top, written
# to doc/. SLICE_RUN and TOP_RUN name the runs in their headers.
.PHONY: budgets pin-order
budgets:
	SLICE_DIR=$(SLICE) TOP_DIR=$(TOP) SLICE_RUN="$(SLICE_RUN)" TOP_RUN="$(TOP_RUN)" \
	  OUT_DIR=$(CHECKS)/port_budget NUM_THREADS=$(NUM_THREADS) checks/port_budget/run

pin-order:
	DB=$(TOP)/placed.odb OUT=doc/pin_order.rst RUN="$(TOP_RUN)" $(OPENROAD) checks/pin_order.tcl

# Worst paths into and out of the SRAMs for the run records, at each
# level, mode and corner, with the SRAMs' check derate (1) and without
# it (0)
SRAM_RUNS := $(foreach level,slice top flat,$(foreach run,$(FLAT_RUNS),$(foreach derate,0 1,$(level)-$(run)-$(derate))))

.PHONY: sram-paths
sram-paths: $(addprefix sram-paths-,$(SRAM_RUNS))

sram-paths-%:
	@mkdir -p $(CHECKS)/sram_paths
	LEVEL=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) CORNER=$(word 3,$(subst -, ,$*)) \
	  CHECK_DERATE=$(word 4,$(subst -, ,$*)) SLICE_DIR=$(SLICE) TOP_DIR=$(TOP) REPORT_DIR=$(CHECKS)/sram_paths \
	  sta -no_init -no_splash -threads 4 -exit flow/lib/sram_paths.tcl > $(CHECKS)/sram_paths/$*.log 2>&1 \
	  || { tail -5 $(CHECKS)/sram_paths/$*.log; exit 1; }
