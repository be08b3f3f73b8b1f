# MURCIA_LBS PHYSICAL DESIGN

TOP            := $(BUILD)/murcia_lbs
TOP_LOGS       := $(TOP)/logs
TOP_VIEWS      := $(BUILD)/lbs_port_views
TOP_THREADS    := 4
TOP_OPENROAD   := QT_QPA_PLATFORM=offscreen openroad -threads $(TOP_THREADS) -no_init -exit
TOP_ENV        := BUILD_DIR=$(TOP) VIEWS_DIR=$(TOP_VIEWS) DESIGN_CONFIG=flow/murcia_lbs.cfg.tcl
TOP_CFG        := flow/murcia_lbs.cfg.tcl flow/common.tcl
TOP_SDC        := constraints/murcia_lbs_func.sdc constraints/murcia_lbs_shift.sdc constraints/murcia_lbs_common.tcl \
                  $(TOP_VIEWS)/lbs_port_shift_clock.rpt $(TOP_VIEWS)/lbs_port_shift_cut.rpt
TOP_RTL        := $(shell tclsh flow/rtl_files.tcl rtl murcia_lbs 2>/dev/null)
TOP_IMAGE      := runs/murcia_lbs_place.png
TOP_LIBS       := $(TOP_VIEWS)/lbs_port_SS.lib $(TOP_VIEWS)/lbs_port_TT.lib $(TOP_VIEWS)/lbs_port_FF.lib
TOP_BLOCK      := $(TOP_VIEWS)/lbs_port.lef $(TOP_LIBS)

# Synthesis, scan and placement are the partition's own scripts, which must take their settings
# from DESIGN_CONFIG. Each stage that runs one checks that first, so that it never runs with the
# partition's settings on the top.
TOP_SHARED     ?= flow
top_shared      = { grep -q 'env(DESIGN_CONFIG)' $(TOP_SHARED)/$(1).tcl || { echo "$(TOP_SHARED)/$(1).tcl does not read DESIGN_CONFIG"; exit 1; }; }

# The views are written from the finished partition with its clock tree, so that the top sees the
# partition's own insertion delay.
ABSTRACT_SOURCE ?= $(BUILD)/lbs_port/6_final.odb
ABSTRACT_CLOCKS ?= propagated
ABSTRACT_SPEF   ?= $(BUILD)/lbs_port/6_final.spef

.PHONY: abstract-lbs_port synth-murcia_lbs floorplan-murcia_lbs busroute-murcia_lbs pdn-murcia_lbs \
        scan-murcia_lbs place-murcia_lbs cts-murcia_lbs route-murcia_lbs eco-murcia_lbs final-murcia_lbs \
        check-shift-murcia_lbs power-sources top-always

abstract-lbs_port:    $(TOP_VIEWS)/lbs_port.lef
synth-murcia_lbs:     $(TOP)/1_synth.v
floorplan-murcia_lbs: $(TOP)/2_floorplan.odb
busroute-murcia_lbs:  $(TOP)/busroute/bank_cut.rpt
pdn-murcia_lbs:       $(TOP)/3_pdn.odb
scan-murcia_lbs:      $(TOP)/4_scan.odb
place-murcia_lbs:     $(TOP)/5_place.odb
cts-murcia_lbs:       $(TOP)/6_cts.odb
route-murcia_lbs:     $(TOP)/7_route.odb
eco-murcia_lbs:       $(TOP)/8_3_eco.odb
final-murcia_lbs:     $(TOP)/6_final.gds

# A stage runs again when the content of its inputs or the settings of the stages named changed.
# The settings file itself is left out of the checksums, so that a change to one stage's settings
# sends only that stage and those after it round again.
define top_sum
	@mkdir -p $(TOP_LOGS) $(@D)
	@{ sha256sum $(filter-out top-always flow/murcia_lbs.cfg.tcl,$^) && \
	   echo 'source flow/murcia_lbs.cfg.tcl; foreach stage {$(1)} { foreach key [lsort [array names $$stage]] { puts "$${stage}($$key) [set $${stage}($$key)]" } }; puts "$$design $$flow_corner_role"' \
	     | VIEWS_DIR=$(TOP_VIEWS) tclsh && \
	   echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One stage with its log in logs/. A failed stage leaves no output behind.
define top_stage
	@echo "murcia_lbs: $(1)"
	@start=$$(date +%s); \
	if { $(2); } > $(TOP_LOGS)/$(1).log 2>&1; then \
	    echo "murcia_lbs: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    rm -f $@; tail -40 $(TOP_LOGS)/$(1).log; echo "murcia_lbs: $(1) failed, see $(TOP_LOGS)/$(1).log"; exit 1; \
	fi
endef

top-always:

# PARTITION ABSTRACT
# One session for the LEF and one for each corner's Liberty, the four side by side.
$(TOP_VIEWS)/abstract.sum: $(ABSTRACT_SOURCE) $(ABSTRACT_SPEF) flow/abstract.tcl flow/clock_taps.tcl flow/common.tcl flow/lbs_port.cfg.tcl \
                           constraints/lbs_port_func.sdc constraints/lbs_port_common.tcl top-always
	$(call top_sum,,$(ABSTRACT_CLOCKS))

$(TOP_VIEWS)/lbs_port.lef: $(TOP_VIEWS)/abstract.sum
	$(call top_stage,0_abstract,pids=""; for view in lef SS TT FF; do \
	    ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_SPEF=$(ABSTRACT_SPEF) ABSTRACT_CLOCKS=$(ABSTRACT_CLOCKS) ABSTRACT_VIEW=$$view VIEWS_DIR=$(TOP_VIEWS) \
	        $(TOP_OPENROAD) flow/abstract.tcl > $(TOP_LOGS)/0_abstract_$$view.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for view in lef SS TT FF; do echo "view $$view"; cat $(TOP_LOGS)/0_abstract_$$view.log; done; \
	[ $$failed = 0 ])
	@if [ "$(ABSTRACT_CLOCKS)" = propagated ]; then \
	    cat $(TOP_VIEWS)/lbs_port_SS_clock.rpt $(TOP_VIEWS)/lbs_port_TT_clock.rpt $(TOP_VIEWS)/lbs_port_FF_clock.rpt \
	        > $(TOP_VIEWS)/lbs_port_clock.rpt; \
	    cat $(TOP_VIEWS)/lbs_port_SS_shift_clock.rpt $(TOP_VIEWS)/lbs_port_TT_shift_clock.rpt \
	        $(TOP_VIEWS)/lbs_port_FF_shift_clock.rpt > $(TOP_VIEWS)/lbs_port_shift_clock.rpt; \
	else \
	    rm -f $(TOP_VIEWS)/lbs_port_clock.rpt; \
	    : > $(TOP_VIEWS)/lbs_port_shift_clock.rpt; \
	fi
	@grep "^abstract:" $(TOP_LOGS)/0_abstract.log || true

$(TOP_LIBS) $(TOP_VIEWS)/lbs_port_clock.rpt $(TOP_VIEWS)/lbs_port_shift_clock.rpt $(TOP_VIEWS)/lbs_port_shift_cut.rpt: \
    $(TOP_VIEWS)/lbs_port.lef

# SYNTHESIS
$(TOP)/1_synth.sum: $(TOP_RTL) $(TOP_VIEWS)/lbs_port_SS.lib $(TOP_SHARED)/synth.tcl flow/rtl_files.tcl $(TOP_CFG) top-always
	$(call top_sum,synth)

$(TOP)/1_synth.v: $(TOP)/1_synth.sum
	$(call top_stage,1_synth,$(call top_shared,synth) && TMPDIR=/tmp TERM=$${TERM:-dumb} $(TOP_ENV) RTL_DIR=rtl \
	    yosys -q -l $(TOP_LOGS)/1_synth.yosys.log -c $(TOP_SHARED)/synth.tcl)
	@awk '/cells$$/ {print "murcia_lbs: " $$1 " cells, of which blocks:"} / (lbs_port|fakeregfile_128x64)$$/ {print "  " $$1 " " $$3}' \
	    $(TOP)/synth_stat.txt

# FLOORPLAN AND BUS ROUTE
$(TOP)/2_floorplan.sum: $(TOP)/1_synth.v $(TOP_BLOCK) flow/floorplan_top.tcl $(TOP_CFG) top-always
	$(call top_sum,cfg floorplan)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sum
	$(call top_stage,2_floorplan,$(TOP_ENV) $(TOP_OPENROAD) flow/floorplan_top.tcl)
	@grep "^floorplan:" $(TOP_LOGS)/2_floorplan.log

# The eight buses alone, routed on the floorplan. The stage fails on an overflow above
# busroute(max_overflow) or a bank cut above busroute(max_usage), and the grid is not built on a
# strip that fails it.
$(TOP)/busroute/bank_cut.sum: $(TOP)/2_floorplan.odb flow/bus_route_top.tcl $(TOP_CFG) top-always
	$(call top_sum,cfg floorplan busroute)

$(TOP)/busroute/bank_cut.rpt: $(TOP)/busroute/bank_cut.sum
	$(call top_stage,2_busroute,$(TOP_ENV) $(TOP_OPENROAD) flow/bus_route_top.tcl)
	@cat $@
	@grep "^busroute:" $(TOP_LOGS)/2_busroute.log

# POWER GRID AND SCAN FLOPS
$(TOP)/3_pdn.sum: $(TOP)/2_floorplan.odb $(TOP)/busroute/bank_cut.rpt flow/pdn_top.tcl $(TOP_CFG) top-always
	$(call top_sum,cfg floorplan pdn)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.sum
	$(call top_stage,3_pdn,$(TOP_ENV) $(TOP_OPENROAD) flow/pdn_top.tcl)

$(TOP)/4_scan.sum: $(TOP)/3_pdn.odb $(TOP_SHARED)/scan.tcl $(TOP_CFG) top-always
	$(call top_sum,cfg scan)

$(TOP)/4_scan.odb: $(TOP)/4_scan.sum
	$(call top_stage,4_scan,$(call top_shared,scan) && $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SHARED)/scan.tcl)

# PLACEMENT
$(TOP)/5_1_gpl.sum: $(TOP)/4_scan.odb $(TOP_SHARED)/global_place.tcl $(TOP_SHARED)/stitch.tcl $(TOP_CFG) $(TOP_SDC) \
                     top-always
	$(call top_sum,cfg scan place)

$(TOP)/5_1_gpl.odb: $(TOP)/5_1_gpl.sum
	$(call top_stage,5_1_gpl,$(call top_shared,global_place) && $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SHARED)/global_place.tcl)

$(TOP)/5_place.sum: $(TOP)/5_1_gpl.odb $(TOP_SHARED)/place.tcl $(TOP_SHARED)/image.tcl flow/bus_route_top.tcl \
                     $(TOP_CFG) $(TOP_SDC) top-always
	$(call top_sum,cfg place)

$(TOP)/5_place.odb: $(TOP)/5_place.sum
	$(call top_stage,5_place,$(call top_shared,place) && $(call top_shared,image) && \
	    $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SHARED)/place.tcl && \
	    $(TOP_ENV) IMAGE=$(TOP_IMAGE) $(TOP_OPENROAD) $(TOP_SHARED)/image.tcl && \
	    $(TOP_ENV) BUSROUTE_STAGE=placed $(TOP_OPENROAD) flow/bus_route_top.tcl)
	@grep "^place:\|^image:\|^busroute:" $(TOP_LOGS)/5_place.log

# SHIFT-MODE CONSTRAINTS
check-shift-murcia_lbs: $(TOP)/5_1_gpl.odb
	$(call top_stage,check_shift,$(call top_shared,check_sdc) && $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SHARED)/check_sdc.tcl)

# CLOCK TREE, ROUTING, ECO AND FINISH
# Shared with the partition but for the tree, which at the top is hung on the partitions' latency.
# These stages take twelve threads: the partition's sign-off, at four, is all that runs beside them.
TOP_ROUTE_THREADS  := 12
TOP_ROUTE_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -threads $(TOP_ROUTE_THREADS) -no_init -exit
top_eco = $(TOP_ENV) ECO_MODE=$(1) ECO_SOURCE=$(2) ECO_TARGET=$(3) $(TOP_ROUTE_OPENROAD) $(TOP_SHARED)/eco.tcl

$(TOP)/6_cts.sum: $(TOP)/5_place.odb $(TOP_VIEWS)/lbs_port_clock.rpt flow/cts_top.tcl flow/clock_taps.tcl \
                  $(TOP_SHARED)/eco.tcl $(TOP_CFG) $(TOP_SDC) top-always
	$(call top_sum,cfg cts eco)

$(TOP)/6_cts.odb: $(TOP)/6_cts.sum
	$(call top_stage,6_cts,$(call top_shared,eco) && $(TOP_ENV) $(TOP_ROUTE_OPENROAD) flow/cts_top.tcl && \
	    $(call top_eco,shift,6_1_cts.odb,6_cts.odb))
	@grep "^cts:\|^eco:" $(TOP_LOGS)/6_cts.log

$(TOP)/7_route.sum: $(TOP)/6_cts.odb $(TOP_SHARED)/route.tcl $(TOP_CFG) $(TOP_SDC) top-always
	$(call top_sum,cfg route)

$(TOP)/7_route.odb: $(TOP)/7_route.sum
	$(call top_stage,7_route,$(call top_shared,route) && $(TOP_ENV) $(TOP_ROUTE_OPENROAD) $(TOP_SHARED)/route.tcl)
	@grep "^grt:\|^route:" $(TOP_LOGS)/7_route.log

$(TOP)/8_eco.sum: $(TOP)/7_route.odb $(TOP_SHARED)/eco.tcl $(TOP_CFG) $(TOP_SDC) top-always
	$(call top_sum,cfg cts eco)

$(TOP)/8_eco.odb: $(TOP)/8_eco.sum
	$(call top_stage,8_eco,$(call top_eco,func,7_route.odb,8_1_eco.odb) && $(call top_eco,shift,8_1_eco.odb,8_eco.odb))
	@grep "^eco:" $(TOP_LOGS)/8_eco.log

# A second functional round on the routed result. The first round times its new cells on
# estimated wires, so a few of its endpoints come out a few ps short once they are extracted.
$(TOP)/8_2_eco.sum: $(TOP)/8_eco.odb $(TOP_SHARED)/eco.tcl $(TOP_CFG) $(TOP_SDC) top-always
	$(call top_sum,cfg eco)

$(TOP)/8_2_eco.odb: $(TOP)/8_2_eco.sum
	$(call top_stage,8_2_eco,$(call top_eco,func,8_eco.odb,8_2_eco.odb))
	@grep "^eco:" $(TOP_LOGS)/8_2_eco.log

# Hold buffers that take a MAC input past the partition's 40 ps on the top's side are taken out.
$(TOP)/8_3_eco.sum: $(TOP)/8_2_eco.odb flow/eco_port_budget.tcl $(TOP_CFG) $(TOP_SDC) top-always
	$(call top_sum,cfg budget)

$(TOP)/8_3_eco.odb: $(TOP)/8_3_eco.sum
	$(call top_stage,8_3_eco,$(TOP_ENV) $(TOP_ROUTE_OPENROAD) flow/eco_port_budget.tcl)
	@grep "^budget:" $(TOP_LOGS)/8_3_eco.log | tail -8

$(TOP)/6_final.sum: $(TOP)/8_3_eco.odb $(BUILD)/lbs_port/6_final.gds $(TOP_SHARED)/finish.tcl flow/clock_taps.tcl \
                    $(TOP_CFG) $(TOP_SDC) top-always
	$(call top_sum,cfg finish)

$(TOP)/6_final.gds: $(TOP)/6_final.sum
	$(call top_stage,6_final,$(call top_shared,finish) && $(TOP_ENV) BLOCK_GDS=$(BUILD)/lbs_port/6_final.gds \
	    $(TOP_ROUTE_OPENROAD) $(TOP_SHARED)/finish.tcl)
	@grep "^final:" $(TOP_LOGS)/6_final.log

# POWER FEED POINTS
# Written into the sign-off configuration, which is committed.
power-sources: $(TOP)/3_pdn.odb flow/power_sources.tcl
	$(TOP_ENV) POWER_SOURCE_DB=$(TOP)/3_pdn.odb POWER_SOURCE_FILE=signoff/murcia_lbs_sources.toml \
	    $(TOP_OPENROAD) flow/power_sources.tcl
