# ------------------------------------------------------------------
#  queue_empty_count.mk    release 1.1 ECO stages on the 1.0 top
# ------------------------------------------------------------------

# Read after the Makefile, which it needs:
#   make -f Makefile -f eco/queue_empty_count.mk TARGET
# make signoff and CI do not reach these stages.

# Release 1.1 is the routed top of 1.0 with the queue-empty counter
# joined to it. The RTL and bench changes are patches in eco/, applied
# to a copy of rtl/ and tb/; the 1.0 top is built from rtl/ as before
# and is the start of every ECO stage.
ECO         := $(BUILD)/cooma_kvg_eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/queue_empty_count_rtl.patch eco/queue_empty_count_bench.patch
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_FINAL   := $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.spef $(ECO)/final.v $(ECO)/final.sdc
ECO_HANDOFF := $(addprefix $(ECO)/views/cooma_kvg,.lef _slow.lib _fast.lib _typical.lib .v .spef .sdc)
ECO_JOIN    := flow/lib/eco_join.tcl flow/lib/eco_release.tcl flow/lib/chains.tcl flow/cooma_kvg_eco/join.tcl
ECO_ROUTE   := flow/lib/eco_route_region.tcl flow/lib/eco_route_check.tcl flow/lib/eco_release.tcl \
               flow/lib/eco_wires.tcl flow/cooma_kvg_eco/join.tcl

.PHONY: eco-src synth-eco join-eco route-eco views-eco gds-eco
eco-src:   $(ECO_SRC)/patched
synth-eco: $(ECO)/synth.v $(ECO)/patch/synth.v
join-eco:  $(ECO)/joined.odb
route-eco: $(ECO_FINAL)
views-eco: $(ECO_HANDOFF)
gds-eco:   $(ECO)/final.gds $(ECO)/final.png $(ECO)/eco_cells.png

$(ECO_SRC)/patched: $(call sum,$(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@

$(ECO_RTL): $(ECO_SRC)/patched

# The 1.1 RTL whole, which sign-off proves the joined netlist against
$(ECO)/synth.v: $(call sum,$(ECO_RTL) $(SYNTH_FLOW) flow/cooma_kvg/setup.tcl) | $(KIT_LIBS)
	@mkdir -p $(ECO)/logs $(ECO)/reports
	DESIGN=cooma_kvg OUT_DIR=$(ECO) RTL="$(ECO_RTL)" PERIOD=$(PERIOD) LIB_CACHE=$(LIB_CACHE) TMPDIR=/tmp \
	yosys -c flow/lib/synth.tcl > $(ECO)/logs/synth.log 2>&1 || { tail -20 $(ECO)/logs/synth.log; exit 1; }
	@grep -m1 -E '^ +[0-9]+ .* cells$$' $(ECO)/reports/synth_stat.txt

# The new logic alone
$(ECO)/patch/synth.v: $(call sum,eco/kvg_eco_queue_count.sv $(SYNTH_FLOW) flow/cooma_kvg_eco/setup.tcl) | $(KIT_LIBS)
	@mkdir -p $(ECO)/patch/logs $(ECO)/patch/reports
	DESIGN=cooma_kvg_eco OUT_DIR=$(ECO)/patch RTL=eco/kvg_eco_queue_count.sv PERIOD=$(PERIOD) \
	LIB_CACHE=$(LIB_CACHE) TMPDIR=/tmp \
	yosys -c flow/lib/synth.tcl > $(ECO)/patch/logs/synth.log 2>&1 || { tail -20 $(ECO)/patch/logs/synth.log; exit 1; }
	@grep -m1 -E '^ +[0-9]+ .* cells$$' $(ECO)/patch/reports/synth_stat.txt

# Joined to the routed 1.0 top, placed in free sites, clocked on
# existing leaves and stitched into a core chain
$(ECO)/joined.odb: $(call sum,$(TOP)/final.odb $(TOP)/final.spef $(ECO)/patch/synth.v $(ECO_JOIN) \
                     $(TOP_SDC) $(TOP_LAYOUT))
	@mkdir -p $(ECO)/logs $(ECO)/reports
	DESIGN=cooma_kvg OUT_DIR=$(ECO) NUM_THREADS=$(NUM_THREADS) CORNERS=slow \
	START_DB=$(TOP)/final.odb START_SPEF=$(TOP)/final.spef START_REPORTS=$(TOP)/reports \
	PATCH_NETLIST=$(ECO)/patch/synth.v JOIN_TABLE=flow/cooma_kvg_eco/join.tcl \
	$(OPENROAD) flow/lib/eco_join.tcl > $(ECO)/logs/join.log 2>&1 || { tail -20 $(ECO)/logs/join.log; exit 1; }

# Only the new and changed nets are routed, inside a box around them,
# and the result is checked on the full database. A round that leaves
# violations or markers names the held nets in them, which the next
# round routes again too where they are short, and the spots beside
# the others, which it blocks.
$(ECO)/routed.odb: $(call sum,$(ECO)/joined.odb $(ECO_ROUTE) $(TOP_LAYOUT))
	rm -f $(ECO)/eco_marker_nets.txt $(ECO)/eco_marker_boxes.txt
	for round in 1 2 3 4; do \
	  DESIGN=cooma_kvg OUT_DIR=$(ECO) NUM_THREADS=$(NUM_THREADS) JOIN_TABLE=flow/cooma_kvg_eco/join.tcl \
	  $(OPENROAD) flow/lib/eco_route_region.tcl > $(ECO)/logs/eco_region_route_$$round.log 2>&1 \
	  && DESIGN=cooma_kvg OUT_DIR=$(ECO) NUM_THREADS=$(NUM_THREADS) JOIN_TABLE=flow/cooma_kvg_eco/join.tcl \
	  $(OPENROAD) flow/lib/eco_route_check.tcl > $(ECO)/logs/eco_route_check_$$round.log 2>&1 && exit 0; \
	  tail -3 $(ECO)/logs/eco_region_route_$$round.log $(ECO)/logs/eco_route_check_$$round.log; \
	done; exit 1

# The top's own post-route stages: extraction, then threshold swaps
$(ECO)/eco.odb: $(call sum,$(ECO)/routed.odb $(ECO_FLOW) flow/lib/timing_eco.tcl $(TOP_SDC) $(TOP_LAYOUT)) \
                $(SETTINGS)/cooma_kvg.eco
	DESIGN=cooma_kvg OUT_DIR=$(ECO) NUM_THREADS=$(NUM_THREADS) ECO_REPAIR=0 \
	$(OPENROAD) flow/lib/eco_route.tcl > $(ECO)/logs/eco_route.log 2>&1 || { tail -20 $(ECO)/logs/eco_route.log; exit 1; }
	DESIGN=cooma_kvg OUT_DIR=$(ECO) NUM_THREADS=$(NUM_THREADS) IN_DB=$(ECO)/eco.odb OUT_SPEF=$(ECO)/eco.spef \
	$(OPENROAD) flow/lib/extract.tcl > $(ECO)/logs/eco_extract.log 2>&1 || { tail -20 $(ECO)/logs/eco_extract.log; exit 1; }
	DESIGN=cooma_kvg OUT_DIR=$(ECO) NUM_THREADS=$(NUM_THREADS) \
	$(OPENROAD) flow/lib/timing_eco.tcl > $(ECO)/logs/timing_eco.log 2>&1 || { tail -20 $(ECO)/logs/timing_eco.log; exit 1; }

$(ECO_FINAL) &: $(call sum,$(ECO)/eco.odb $(FINISH_FLOW) $(TOP_SDC) $(TOP_LAYOUT))
	DESIGN=cooma_kvg OUT_DIR=$(ECO) NUM_THREADS=$(NUM_THREADS) \
	$(OPENROAD) flow/lib/finish.tcl > $(ECO)/logs/finish.log 2>&1 || { tail -20 $(ECO)/logs/finish.log; exit 1; }

$(ECO_HANDOFF) &: $(call sum,$(ECO_FINAL) $(VIEWS_FLOW) $(TOP_SDC) $(TOP_LAYOUT))
	for corner in slow fast typical; do \
	  DESIGN=cooma_kvg OUT_DIR=$(ECO) NUM_THREADS=$(NUM_THREADS) CORNERS=$$corner \
	  $(OPENROAD) flow/lib/views.tcl > $(ECO)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(ECO)/final.v    $(ECO)/views/cooma_kvg.v
	cp $(ECO)/final.spef $(ECO)/views/cooma_kvg.spef
	cp $(ECO)/final.sdc  $(ECO)/views/cooma_kvg.sdc

$(ECO)/final.gds: $(call sum,$(ECO)/final.def $(SLICE)/final.gds $(SLICE)/views/kvg_slice.lef \
                    flow/lib/stream.py)
	$(KLAYOUT) flow/lib/stream.py -rd design=cooma_kvg -rd def_file=$(ECO)/final.def \
	  -rd gds_file=$@ -rd lefs="$(STREAM_LEFS) $(SLICE)/views/kvg_slice.lef" \
	  -rd libraries="$(STREAM_GDS) $(SLICE)/final.gds" \
	  > $(ECO)/logs/stream.log 2>&1 || { tail -20 $(ECO)/logs/stream.log; exit 1; }

$(ECO)/final.png: $(call sum,$(ECO)/final.gds flow/lib/layout_picture.py)
	$(KLAYOUT) flow/lib/layout_picture.py -rd gds_file=$(ECO)/final.gds -rd out=$(ECO) \
	  -rd stem=final > $(ECO)/logs/final_picture.log 2>&1

# The new cells outlined on the centre region
$(ECO)/eco_cells.png: $(call sum,$(ECO)/final.gds flow/lib/eco_boxes.tcl flow/lib/eco_picture.py)
	DB=$(ECO)/final.odb CELLS=$(ECO)/eco_cells.txt OUT=$(ECO)/reports/eco_cells_boxes.txt \
	  $(OPENROAD) flow/lib/eco_boxes.tcl > $(ECO)/logs/eco_boxes.log 2>&1 || { tail -20 $(ECO)/logs/eco_boxes.log; exit 1; }
	$(KLAYOUT) flow/lib/eco_picture.py -rd gds_file=$(ECO)/final.gds -rd boxes_file=$(ECO)/reports/eco_cells_boxes.txt \
	  -rd out=$(ECO) > $(ECO)/logs/eco_picture.log 2>&1

# The ECO route's copy of routed wires between databases, and the
# comparison that judges it, on the 1.0 top's wires
.PHONY: eco-wires
eco-wires:
	$(call own_check,eco_wires,DB=$(TOP)/final.odb $(OPENROAD) checks/eco_wire_copy.tcl)

