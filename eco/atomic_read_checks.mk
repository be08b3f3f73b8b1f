# ECO ATOMIC_READ: OWN CHECKS AND HAND-OFF
# The 1.0 top's own checks and hand-off, run on the ECO top's files in output folders of their own.
# The partition's databases and views are those of release 1.0.

ECO_AR_TOP_ENV        := BUILD_DIR=$(ECO_AR_TOP) VIEWS_DIR=$(TOP_VIEWS) DESIGN_CONFIG=flow/murcia_lbs.cfg.tcl
ECO_AR_HANDOFF    := $(HANDOFF)/murcia_lbs_atomic_read
ECO_AR_CHECKS     := hold_buffers slvt_share clock_tree flat_timing spef_annotation ir_drop
ECO_AR_CHECKS_OUT ?= $(BUILD)/checks/atomic_read
ECO_AR_CHECK_ENV   = $(CHECK_ENV) CHECK_OUT=$(ECO_AR_CHECKS_OUT) CHECK_TOP_ODB=$(ECO_AR_TOP)/6_final.odb \
                     CHECK_TOP_SPEF=$(ECO_AR_TOP)/6_final.spef CHECK_TOP_NETLIST=$(ECO_AR_TOP)/6_final.v
ECO_AR_HOLD_RUN   ?= $(BUILD)/signoff/murcia_lbs_atomic_read

# ID of register map revision 2
ECO_AR_ID         := 4C425302

.PHONY: checks-atomic_read xcheck-atomic_read scan-shift-atomic_read hold-account-atomic_read \
        mac-hold-atomic_read handoff-murcia_lbs_atomic_read $(addprefix check-atomic_read-,$(ECO_AR_CHECKS))

# OWN CHECKS
# All but the floorplan targets, which judge the floorplan and the partitions' places that the
# ECO takes over from the routed 1.0 top.
checks-atomic_read:
	@$(call run_checks,$(ECO_AR_CHECK_ENV),$(ECO_AR_CHECKS),checks-atomic_read)

$(addprefix check-atomic_read-,$(ECO_AR_CHECKS)): check-atomic_read-%:
	@$(ECO_AR_CHECK_ENV) checks/run.sh $*

xcheck-atomic_read: atomic_read-sources
	XCHECK_RTL=$(ECO_AR)/rtl XCHECK_OUT=$(BUILD)/xcheck/atomic_read XCHECK_ID=$(ECO_AR_ID) tests/xcheck/run.sh

# The ECO top has no placed database, so its chains are traced in the finished one, through its
# hold buffers, and their order is that of the 1.0 top's stitched database. The partition is
# shifted as in release 1.0 and is not run again on its own.
scan-shift-atomic_read:
	SCAN_PORT_DB=$(LBS_PORT)/5_place.odb SCAN_TOP_DB=$(ECO_AR_TOP)/6_final.odb SCAN_VIEWS=$(TOP_VIEWS) \
	    SCAN_TOP_STITCHED=$(TOP)/5_1_gpl.odb SCAN_OUT=$(BUILD)/scan/atomic_read SCAN_LEVELS=murcia_lbs \
	    tests/scan/run.sh

# HOLD BUFFERS
hold-account-atomic_read:
	@mkdir -p $(HOLD_OUT)
	@$(ECO_AR_TOP_ENV) HOLD_LEVEL=murcia_lbs HOLD_ODB=$(ECO_AR_TOP)/6_final.odb HOLD_RUN=$(ECO_AR_HOLD_RUN) \
	    HOLD_REPORT=$(HOLD_OUT)/hold_account_murcia_lbs_atomic_read.rpt $(HANDOFF_OPENROAD) flow/hold_account.tcl \
	    > $(HOLD_OUT)/hold_account_murcia_lbs_atomic_read.log 2>&1; status=$$?; \
	grep "^hold-account: \|^PASS\|^FAIL\|rror" $(HOLD_OUT)/hold_account_murcia_lbs_atomic_read.log; \
	if [ $$status != 0 ]; then echo "hold-account-atomic_read: failed"; exit 1; fi

mac-hold-atomic_read:
	@mkdir -p $(HOLD_OUT)
	@$(call mac_hold,$(ECO_AR_TOP)/6_final.odb,$(HOLD_OUT)/mac_hold_murcia_lbs_atomic_read.log)

# HAND-OFF VIEWS
# As the 1.0 top's, in a folder of their own and under the top's name, so that they replace the
# 1.0 views file for file.
handoff-murcia_lbs_atomic_read: eco-atomic_read
	@mkdir -p $(ECO_AR_HANDOFF) $(ECO_AR_TOP)/logs
	rm -f $(ECO_AR_HANDOFF)/*.sdc
	for view in lef $(HANDOFF_CORNERS); do \
	    $(ECO_AR_TOP_ENV) ABSTRACT_SOURCE=$(ECO_AR_TOP)/6_final.odb ABSTRACT_SPEF=$(ECO_AR_TOP)/6_final.spef ABSTRACT_CLOCKS=propagated \
	        ABSTRACT_VIEW=$$view ABSTRACT_OUT=$(ECO_AR_HANDOFF) $(HANDOFF_OPENROAD) flow/abstract.tcl \
	        > $(ECO_AR_TOP)/logs/handoff_$$view.log 2>&1 || { tail -20 $(ECO_AR_TOP)/logs/handoff_$$view.log; exit 1; }; \
	done
	cp $(ECO_AR_TOP)/6_final.gds $(ECO_AR_HANDOFF)/murcia_lbs.gds
	cp $(ECO_AR_TOP)/6_final.v $(ECO_AR_HANDOFF)/murcia_lbs.v
	cp $(ECO_AR_TOP)/6_final.spef $(ECO_AR_HANDOFF)/murcia_lbs.spef
	$(call handoff_sdc,$(ECO_AR_TOP_ENV),$(ECO_AR_TOP),murcia_lbs_atomic_read,murcia_lbs)
	$(call handoff_outline,$(ECO_AR_TOP),murcia_lbs_atomic_read,murcia_lbs)
	@ls $(ECO_AR_HANDOFF)

# READ BACK
# The ECO top's views name the same macro and libraries as the 1.0 top's, so they are read in a
# session of their own.
.PHONY: handoff-check-atomic_read
handoff-check-atomic_read:
	@for tool in openroad sta; do \
	    $(call handoff_read,murcia_lbs_atomic_read:murcia_lbs,check_atomic_read); \
	done
