# ============================================================================
# eco.mk: ECO revision built from the base's routed block
# ============================================================================

# The top Makefile includes this file, so its build folders, stamps, router
# environment and commands apply here too.

ECO          := $(BUILD)/eco
ECO_BASE     ?= $(BUILD)/final.odb
ECO_SPEF     := $(BUILD)/views/cdec.spef
ECO_SCRIPTS  := eco/eco.tcl eco/cdec_eco_func.sdc flow/common.tcl flow/held_route.tcl flow/held_route_session.tcl
# --record writes the revision's figures to runs/signoff.csv, as the
# base's sign-off does; without a row there the record check fails.
ECO_SIGNOFF  := signoff run signoff/cdec_eco.toml -D build=$(ECO) -D base=$(BUILD) --record

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------

$(STAMPS)/eco: $(ECO_BASE) always
	$(call stamp,$< $(ECO_SCRIPTS) $(CONSTRAINTS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS))
$(STAMPS)/eco_final: $(ECO)/routed.odb always
	$(call stamp,$< flow/common.tcl flow/final.tcl $(CONSTRAINTS))
$(STAMPS)/eco_views: $(ECO)/final.odb always
	$(call stamp,$< flow/common.tcl flow/views.tcl flow/views_extra.tcl flow/stream.py eco/cdec_eco_func.sdc $(CONSTRAINTS))

# The pins move on the routed base, and the ECO's nets are routed again
# with every other wire held. The session edits and writes the block with
# the C library's allocator, as the base's repairing retime steps do (the
# top Makefile says why).
$(ECO)/routed.odb: $(STAMPS)/eco
	@mkdir -p $(LOGS)
	ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	    $(OPENROAD) eco/eco.tcl 2>&1 | tee $(LOGS)/eco.log > /dev/null
	@test -f $@ || { echo "the ECO left no routed database, see $(LOGS)/eco.log"; exit 1; }

# Extraction and views reuse the base stages, pointed at the ECO's folder.
# The constraints view is written again from the ECO's own budgets.
$(ECO)/final.odb: $(STAMPS)/eco_final
	FLOW_BUILD=$(ECO) FINAL_SOURCE=$(ECO)/routed.odb $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/eco_final.log > /dev/null
$(ECO)/views/cdec.gds: $(STAMPS)/eco_views
	FLOW_BUILD=$(ECO) SDC=eco/cdec_eco_func.sdc CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/eco_views_slow.log > /dev/null
	FLOW_BUILD=$(ECO) SDC=eco/cdec_eco_func.sdc CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/eco_views_fast.log > /dev/null
	FLOW_BUILD=$(ECO) SDC=eco/cdec_eco_func.sdc VIEW=typical $(OPENROAD) flow/views_extra.tcl 2>&1 | tee $(LOGS)/eco_views_typical.log > /dev/null
	FLOW_BUILD=$(ECO) SDC=eco/cdec_eco_func.sdc VIEW=func $(OPENROAD) flow/views_extra.tcl 2>&1 | tee $(LOGS)/eco_views_func.log > /dev/null
	FLOW_BUILD=$(ECO) VIEW=shift $(OPENROAD) flow/views_extra.tcl 2>&1 | tee $(LOGS)/eco_views_shift.log > /dev/null
	FLOW_BUILD=$(ECO) python3 flow/stream.py 2>&1 | tee $(LOGS)/eco_stream.log > /dev/null

.PHONY: eco eco-final eco-views
eco:       $(ECO)/routed.odb
eco-final: $(ECO)/final.odb
eco-views: $(ECO)/views/cdec.gds

# ----------------------------------------------------------------------------
# ECO checks and sign-off
# ----------------------------------------------------------------------------

# The ECO's own targets, on both revisions' extracted parasitics
.PHONY: check-eco
check-eco: $(ECO)/views/cdec.gds
	ECO_ODB=$(ECO)/final.odb BASE_ODB=$(ECO_BASE) ECO_SPEF=$(ECO)/views/cdec.spef BASE_SPEF=$(ECO_SPEF) \
	    TOUCHED=$(ECO)/reports/eco_touched.txt REPORT_DIR=$(ECO)/reports \
	    $(OPENROAD) scripts/check_eco.tcl 2>&1 | tee $(LOGS)/check_eco.log

# Both run, and make stops at the end on the first that failed.
.PHONY: signoff-eco
signoff-eco: $(ECO)/views/cdec.gds
	$(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) 2>&1 | tee $(LOGS)/signoff_eco.log; \
	$(MAKE) check-eco; own=$$?; \
	grep -q '^SIGNOFF \(PASS\|OPEN\)' $(LOGS)/signoff_eco.log && test $$own -eq 0
