# LBS_PORT PHYSICAL DESIGN

BUILD             ?= build
LBS_PORT          := $(BUILD)/lbs_port
LBS_PORT_LOGS     := $(LBS_PORT)/logs
LBS_PORT_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -threads 8 -no_init -exit
LBS_PORT_FLOW     := flow/common.tcl
LBS_PORT_SDC      := constraints/lbs_port_func.sdc constraints/lbs_port_shift.sdc constraints/lbs_port_common.tcl
LBS_PORT_RTL      := $(shell tclsh flow/rtl_files.tcl rtl lbs_port 2>/dev/null)
LBS_PORT_IMAGE    := runs/lbs_port_place.png

.PHONY: synth-lbs_port floorplan-lbs_port pdn-lbs_port scan-lbs_port gpl-lbs_port place-lbs_port \
        check-floorplan lbs-port-always

synth-lbs_port:     $(LBS_PORT)/1_synth.v
floorplan-lbs_port: $(LBS_PORT)/2_floorplan.odb
pdn-lbs_port:       $(LBS_PORT)/3_pdn.odb
scan-lbs_port:      $(LBS_PORT)/4_scan.odb
gpl-lbs_port:       $(LBS_PORT)/5_1_gpl.odb
place-lbs_port:     $(LBS_PORT)/5_place.odb

# A stage runs again only when the content of its inputs or its own settings changed. Its .sum file
# holds the checksums of its inputs and, in place of the whole settings file, the settings of the
# stages named. It is rewritten only when that text differs, so its time stamp moves only with the
# content.
define lbs_port_sum
	@mkdir -p $(LBS_PORT_LOGS)
	@{ sha256sum $(filter-out lbs-port-always,$^) && \
	   echo 'source flow/lbs_port.cfg.tcl; foreach stage {$(1)} { foreach key [lsort [array names $$stage]] { puts "$${stage}($$key) [set $${stage}($$key)]" } }; puts "$$design $$flow_corner_role"' | tclsh && \
	   echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One stage: its log goes to logs/, and a failed stage leaves no output behind.
define lbs_port_stage
	@echo "lbs_port: $(1)"
	@start=$$(date +%s); \
	if { $(2); } > $(LBS_PORT_LOGS)/$(1).log 2>&1; then \
	    echo "lbs_port: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    rm -f $@; tail -40 $(LBS_PORT_LOGS)/$(1).log; echo "lbs_port: $(1) failed, see $(LBS_PORT_LOGS)/$(1).log"; exit 1; \
	fi
endef

lbs-port-always:

# SYNTHESIS
$(LBS_PORT)/1_synth.sum: $(LBS_PORT_RTL) flow/synth.tcl flow/rtl_files.tcl $(LBS_PORT_FLOW) lbs-port-always
	$(call lbs_port_sum,synth)

$(LBS_PORT)/1_synth.v: $(LBS_PORT)/1_synth.sum
	$(call lbs_port_stage,1_synth,TMPDIR=/tmp TERM=$${TERM:-dumb} BUILD_DIR=$(LBS_PORT) RTL_DIR=rtl \
	    yosys -q -l $(LBS_PORT_LOGS)/1_synth.yosys.log -c flow/synth.tcl)
	@grep -A2 "cells$$" $(LBS_PORT)/synth_stat.txt | head -1

# FLOORPLAN, POWER GRID AND SCAN FLOPS
$(LBS_PORT)/2_floorplan.sum: $(LBS_PORT)/1_synth.v flow/floorplan.tcl $(LBS_PORT_FLOW) lbs-port-always
	$(call lbs_port_sum,cfg floorplan)

$(LBS_PORT)/2_floorplan.odb: $(LBS_PORT)/2_floorplan.sum
	$(call lbs_port_stage,2_floorplan,BUILD_DIR=$(LBS_PORT) $(LBS_PORT_OPENROAD) flow/floorplan.tcl)
	@grep "^floorplan:" $(LBS_PORT_LOGS)/2_floorplan.log

$(LBS_PORT)/3_pdn.sum: $(LBS_PORT)/2_floorplan.odb flow/pdn.tcl $(LBS_PORT_FLOW) lbs-port-always
	$(call lbs_port_sum,cfg)

$(LBS_PORT)/3_pdn.odb: $(LBS_PORT)/3_pdn.sum
	$(call lbs_port_stage,3_pdn,BUILD_DIR=$(LBS_PORT) $(LBS_PORT_OPENROAD) flow/pdn.tcl)

$(LBS_PORT)/4_scan.sum: $(LBS_PORT)/3_pdn.odb flow/scan.tcl $(LBS_PORT_FLOW) lbs-port-always
	$(call lbs_port_sum,cfg scan)

$(LBS_PORT)/4_scan.odb: $(LBS_PORT)/4_scan.sum
	$(call lbs_port_stage,4_scan,BUILD_DIR=$(LBS_PORT) $(LBS_PORT_OPENROAD) flow/scan.tcl)

# PLACEMENT
# The global stage stitches the chains and stops on an unconstrained endpoint, an SDC object that
# matches nothing (in either mode), a cell or macro that can't be legalized, or an open supply.
$(LBS_PORT)/5_1_gpl.sum: $(LBS_PORT)/4_scan.odb flow/global_place.tcl flow/stitch.tcl flow/check_sdc.tcl \
                         $(LBS_PORT_FLOW) $(LBS_PORT_SDC) lbs-port-always
	$(call lbs_port_sum,cfg scan place)

$(LBS_PORT)/5_1_gpl.odb: $(LBS_PORT)/5_1_gpl.sum
	$(call lbs_port_stage,5_1_gpl,BUILD_DIR=$(LBS_PORT) $(LBS_PORT_OPENROAD) flow/global_place.tcl && \
	    BUILD_DIR=$(LBS_PORT) $(LBS_PORT_OPENROAD) flow/check_sdc.tcl)

$(LBS_PORT)/5_place.sum: $(LBS_PORT)/5_1_gpl.odb flow/place.tcl flow/image.tcl $(LBS_PORT_FLOW) $(LBS_PORT_SDC) \
                         lbs-port-always
	$(call lbs_port_sum,cfg place)

$(LBS_PORT)/5_place.odb: $(LBS_PORT)/5_place.sum
	$(call lbs_port_stage,5_place,BUILD_DIR=$(LBS_PORT) $(LBS_PORT_OPENROAD) flow/place.tcl && \
	    BUILD_DIR=$(LBS_PORT) IMAGE=$(LBS_PORT_IMAGE) $(LBS_PORT_OPENROAD) flow/image.tcl)
	@grep "^place:" $(LBS_PORT_LOGS)/5_place.log

# FLOORPLAN AND SCAN TARGETS
# The check passes on the placed partition and must fail on the bad case, item by item.
LBS_PORT_CHECK := tests/flow/check_floorplan.tcl
LBS_PORT_BAD   := tests/cases/lbs_port_bad_floorplan.tcl

check-floorplan: $(LBS_PORT)/2_floorplan.odb $(LBS_PORT)/5_place.odb
	@mkdir -p $(LBS_PORT_LOGS)
	@FLOORPLAN_DB=$(LBS_PORT)/2_floorplan.odb PLACED_DB=$(LBS_PORT)/5_place.odb \
	    $(LBS_PORT_OPENROAD) $(LBS_PORT_CHECK) > $(LBS_PORT_LOGS)/check_floorplan.log 2>&1 \
	    || { grep "^FAIL\|rror" $(LBS_PORT_LOGS)/check_floorplan.log; echo "check-floorplan: failed"; exit 1; }
	@grep -c "^PASS" $(LBS_PORT_LOGS)/check_floorplan.log | sed 's/^/check-floorplan: items passed: /'
	@if FLOORPLAN_DB=$(LBS_PORT)/2_floorplan.odb PLACED_DB=$(LBS_PORT)/5_place.odb CASE=$(LBS_PORT_BAD) \
	    $(LBS_PORT_OPENROAD) $(LBS_PORT_CHECK) > $(LBS_PORT_LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan: the bad case passed"; exit 1; fi
	@for item in $$(sed -n 's/^# expect: //p' $(LBS_PORT_BAD)); do \
	    grep -q "^FAIL $$item" $(LBS_PORT_LOGS)/check_floorplan_bad.log \
	        || { echo "check-floorplan: the bad case did not fail $$item"; exit 1; }; \
	done
	@echo "check-floorplan: the bad case fails as expected"

# CLOCK TREE, ROUTING AND FINISH
# These stages take twelve threads: they run alone on the machine's fifteen cores, and the detailed
# router's passes are most of a run's time. The ECO runs one mode a session: shift-mode hold after the tree,
# since the test-mode mux puts the whole port tree behind the core root there, and both modes on
# the routed database.
LBS_PORT_ROUTE_THREADS  := 12
LBS_PORT_ROUTE_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -threads $(LBS_PORT_ROUTE_THREADS) -no_init -exit
lbs_port_eco = BUILD_DIR=$(LBS_PORT) ECO_MODE=$(1) ECO_SOURCE=$(2) ECO_TARGET=$(3) $(4) flow/eco.tcl

# The routed ECO reruns detailed routing over the whole block, so it takes the same twelve threads.
LBS_PORT_ECO_OPENROAD := $(LBS_PORT_ROUTE_OPENROAD)

.PHONY: cts-lbs_port route-lbs_port eco-lbs_port final-lbs_port

cts-lbs_port:   $(LBS_PORT)/6_cts.odb
route-lbs_port: $(LBS_PORT)/7_route.odb
eco-lbs_port:   $(LBS_PORT)/8_2_eco.odb
final-lbs_port: $(LBS_PORT)/6_final.gds

$(LBS_PORT)/6_cts.sum: $(LBS_PORT)/5_place.odb flow/cts.tcl flow/clock_taps.tcl flow/clock_leaves.tcl flow/eco.tcl \
                       $(LBS_PORT_FLOW) $(LBS_PORT_SDC) lbs-port-always
	$(call lbs_port_sum,cfg cts eco leaves)

$(LBS_PORT)/6_cts.odb: $(LBS_PORT)/6_cts.sum
	$(call lbs_port_stage,6_cts,BUILD_DIR=$(LBS_PORT) $(LBS_PORT_ROUTE_OPENROAD) flow/cts.tcl && \
	    $(call lbs_port_eco,shift,6_1_cts.odb,6_cts.odb,$(LBS_PORT_ROUTE_OPENROAD)))
	@grep "^cts:\|^eco:" $(LBS_PORT_LOGS)/6_cts.log

# Global route stops on any overflow. Detailed route writes its database with whatever markers
# are left, and the finish stage stops on them.
$(LBS_PORT)/7_route.sum: $(LBS_PORT)/6_cts.odb flow/route.tcl $(LBS_PORT_FLOW) $(LBS_PORT_SDC) lbs-port-always
	$(call lbs_port_sum,cfg route)

$(LBS_PORT)/7_route.odb: $(LBS_PORT)/7_route.sum
	$(call lbs_port_stage,7_route,BUILD_DIR=$(LBS_PORT) $(LBS_PORT_ROUTE_OPENROAD) flow/route.tcl)
	@grep "^grt:\|^route:" $(LBS_PORT_LOGS)/7_route.log

$(LBS_PORT)/8_eco.sum: $(LBS_PORT)/7_route.odb flow/eco.tcl $(LBS_PORT_FLOW) $(LBS_PORT_SDC) lbs-port-always
	$(call lbs_port_sum,cfg cts eco)

$(LBS_PORT)/8_eco.odb: $(LBS_PORT)/8_eco.sum
	$(call lbs_port_stage,8_eco,$(call lbs_port_eco,func,7_route.odb,8_1_eco.odb,$(LBS_PORT_ECO_OPENROAD)) && \
	    $(call lbs_port_eco,shift,8_1_eco.odb,8_eco.odb,$(LBS_PORT_ECO_OPENROAD)))
	@grep "^eco:" $(LBS_PORT_LOGS)/8_eco.log

# A second round of both modes on the routed result. The first round's repair is timed on
# estimated wires for the nets it changes, and the tx port paths came out up to 4 ps short once
# extracted.
$(LBS_PORT)/8_2_eco.sum: $(LBS_PORT)/8_eco.odb flow/eco.tcl $(LBS_PORT_FLOW) $(LBS_PORT_SDC) lbs-port-always
	$(call lbs_port_sum,cfg eco)

$(LBS_PORT)/8_2_eco.odb: $(LBS_PORT)/8_2_eco.sum
	$(call lbs_port_stage,8_2_eco,$(call lbs_port_eco,func,8_eco.odb,8_2_1_eco.odb,$(LBS_PORT_ECO_OPENROAD)) && \
	    $(call lbs_port_eco,shift,8_2_1_eco.odb,8_2_eco.odb,$(LBS_PORT_ECO_OPENROAD)))
	@grep "^eco:" $(LBS_PORT_LOGS)/8_2_eco.log

$(LBS_PORT)/6_final.sum: $(LBS_PORT)/8_2_eco.odb flow/finish.tcl flow/clock_taps.tcl $(LBS_PORT_FLOW) $(LBS_PORT_SDC) lbs-port-always
	$(call lbs_port_sum,cfg finish)

$(LBS_PORT)/6_final.gds: $(LBS_PORT)/6_final.sum
	$(call lbs_port_stage,6_final,BUILD_DIR=$(LBS_PORT) $(LBS_PORT_ROUTE_OPENROAD) flow/finish.tcl)
	@grep "^final:" $(LBS_PORT_LOGS)/6_final.log

$(LBS_PORT)/6_final.odb $(LBS_PORT)/6_final.v $(LBS_PORT)/6_final.spef $(LBS_PORT)/final_clock.rpt: $(LBS_PORT)/6_final.gds
