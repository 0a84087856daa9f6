# ============================================================================
# Makefile: synthesis, layout, views and checks of the decoder
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# A stage that fails leaves no database behind for the next run to trust.
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
BUILD     := build/flow
STAMPS    := $(BUILD)/stamps
LOGS      := $(BUILD)/logs
REPORTS   := $(BUILD)/reports
VIEWS     := $(BUILD)/views

RTL         ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
OPENROAD    := openroad -no_init -exit -threads $(THREADS)
# Wall time and peak memory of each stage, appended to the log folder
TIMED       = /usr/bin/time -a -o $(LOGS)/stage_times.txt -f "$(notdir $@) %e s %M kB threads=$(THREADS)"
SIGNOFF     := signoff run signoff/cdec.toml -D build=$(BUILD)

# The scripts find the build folder here, so CI can build apart (BUILD=...).
export FLOW_BUILD := $(BUILD)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and never on a change of date alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: always
always:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so
# the list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L
ORFS_WORK := $(CURDIR)/$(BUILD)/synth
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/cdec/base

$(STAMPS)/synth: always
	$(call stamp,$(RTL) flow/config.mk flow/canonicalize.tcl flow/flatten.tcl,$(DONT_USE))

$(BUILD)/synth.v: $(STAMPS)/synth
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	rm -rf $(ORFS_WORK)
	mkdir -p $(LOGS) $(REPORTS)
	$(TIMED) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	    VERILOG_FILES="$(abspath $(RTL))" DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(THREADS) synth \
	    2>&1 | tee $(LOGS)/synth.log > /dev/null
	cp $(ORFS_WORK)/reports/asap7/cdec/base/synth_stat.txt $(REPORTS)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth_hierarchy.v
	yosys -q -c flow/flatten.tcl 2>&1 | tee $(LOGS)/flatten.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

FLOORPLAN_SCRIPTS := flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_replace.tcl \
                     flow/power.tcl

$(STAMPS)/floorplan: $(BUILD)/synth.v always
	$(call stamp,$< $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS))
# Timing repair after placement, which CI leaves out
PLACE_REPAIR ?= 1

# Each clock gate is copied once for each region of its sinks, at most
# CLOCK_GATE_REGION um across: a group is halved at the median while each
# half keeps CLOCK_GATE_MIN_SINKS sinks, and cut where its parts are least
# wide below that (flow/cts.tcl, split_region in flow/common.tcl). Until run
# route-p8-13 a group of fewer than twice CLOCK_GATE_MIN_SINKS sinks was
# never split, however wide. The scan stitch at placement keeps each region's flops
# together in a chain. Of regions of 50, 70 and 90 um, 50 um gave the best
# slack and the least skew at global route (run route-p8-10). Copies of leaf
# size, 25 um and 12 sinks, took the latest register 79 ps earlier and the
# register spread from 204 to 132 ps at global route (run route-p8-11).
CLOCK_GATE_REGION    ?= 25
CLOCK_GATE_MIN_SINKS ?= 12
CTS_VARS := CLOCK_GATE_REGION=$(CLOCK_GATE_REGION) CLOCK_GATE_MIN_SINKS=$(CLOCK_GATE_MIN_SINKS)
$(STAMPS)/place: $(BUILD)/floorplan.odb always
	$(call stamp,$< flow/common.tcl flow/place.tcl flow/scan_stitch.tcl $(CONSTRAINTS),PLACE_REPAIR=$(PLACE_REPAIR) $(CTS_VARS))
$(STAMPS)/cts: $(BUILD)/placed.odb always
	$(call stamp,$< flow/common.tcl flow/cts.tcl flow/shift_hold.tcl $(CONSTRAINTS),$(CTS_VARS))
$(STAMPS)/groute: $(BUILD)/cts.odb always
	$(call stamp,$< flow/common.tcl flow/groute.tcl $(CONSTRAINTS))
# Detailed-route iterations: the router's own limit. Run route-p8-4 stopped
# after five with 658 violations open, which left shorts in the layout.
ROUTE_ITERATIONS ?= 64
$(STAMPS)/route: $(BUILD)/grouted.odb always
	$(call stamp,$< flow/common.tcl flow/route.tcl $(CONSTRAINTS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS))
# Repair rounds on extracted parasitics, and the share of failing setup
# endpoints that each round works on. Each round's detailed route costs
# about as much as the first route (run route-p8-7: 2 h 25 min for the
# clock round), so timing rounds are off until the flow before them holds.
REPAIR_ROUNDS ?= 0
REPAIR_TNS    ?= 20
# Clock rounds ahead of them split clock nets whose routed wire adds more
# than CLOCK_WIRE_PS to any load (flow/route_repair.tcl). A clock round also
# costs a full detailed route (2 h 25 min in run route-p8-7), so it is off:
# the retime stage's clock step routes the detoured clock nets, and those
# whose wire adds more than CLOCK_WIRE_PS, again with every other wire held.
CLOCK_ROUNDS  ?= 0
CLOCK_WIRE_PS ?= 40
REPAIR_VARS   := REPAIR_ROUNDS=$(REPAIR_ROUNDS) REPAIR_TNS=$(REPAIR_TNS) CLOCK_ROUNDS=$(CLOCK_ROUNDS) CLOCK_WIRE_PS=$(CLOCK_WIRE_PS)
$(STAMPS)/repair: $(BUILD)/routed.odb always
	$(call stamp,$< flow/common.tcl flow/route_repair.tcl flow/clock_nets.tcl flow/extract.tcl $(CONSTRAINTS),$(REPAIR_VARS))
# Detoured clock nets, a shift-mode hold round and one timing round, each
# routed with every other wire held (flow/retime.tcl, flow/held_route.tcl;
# flow/retime.tcl says why CLOCK_DETOUR_UM is 250 um)
CLOCK_DETOUR    ?= 3.0
CLOCK_DETOUR_UM ?= 250
CLOCK_WIRE_DETOUR ?= 2.0
# SRAM clock taps move to a net of the same clock within SRAM_RETAP_UM of
# the tap where that brings the clock pin more than SRAM_RETAP_PS nearer its
# aim (flow/sram_taps.tcl)
SRAM_RETAP_UM   ?= 30
SRAM_RETAP_PS   ?= 20
TIMING_ROUNDS   ?= 0
# The shift step is off: in run route-p8-12 its 750 hold buffers' held route
# (1,310 nets) went from 1,430 violations to 178 after 16 iterations, then
# rose to 353 and fell again in each cycle of 8, and was stopped after 30
# (Run Record, section 24). Shift hold is open.
SHIFT_HOLD_ROUNDS ?= 0
RETIME_VARS   := CLOCK_DETOUR=$(CLOCK_DETOUR) CLOCK_DETOUR_UM=$(CLOCK_DETOUR_UM) CLOCK_WIRE_PS=$(CLOCK_WIRE_PS) \
                 CLOCK_WIRE_DETOUR=$(CLOCK_WIRE_DETOUR) TIMING_ROUNDS=$(TIMING_ROUNDS) \
                 SHIFT_HOLD_ROUNDS=$(SHIFT_HOLD_ROUNDS) SRAM_RETAP_UM=$(SRAM_RETAP_UM) SRAM_RETAP_PS=$(SRAM_RETAP_PS) \
                 REPAIR_TNS=$(REPAIR_TNS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)
HELD_SCRIPTS  := flow/held_route.tcl flow/held_route_session.tcl
$(STAMPS)/retime: $(BUILD)/repaired.odb always
	$(call stamp,$< flow/common.tcl flow/retime.tcl flow/clock_nets.tcl flow/sram_taps.tcl flow/legalize_session.tcl flow/extract.tcl $(HELD_SCRIPTS) $(CONSTRAINTS),$(RETIME_VARS))
$(STAMPS)/final: $(BUILD)/retimed.odb always
	$(call stamp,$< flow/common.tcl flow/final.tcl $(CONSTRAINTS))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(TIMED) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log > /dev/null
$(BUILD)/placed.odb: $(STAMPS)/place
	PLACE_REPAIR=$(PLACE_REPAIR) $(CTS_VARS) $(TIMED) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log > /dev/null
$(BUILD)/cts.odb: $(STAMPS)/cts
	$(CTS_VARS) $(TIMED) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log > /dev/null
	$(TIMED) $(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(LOGS)/shift_hold.log > /dev/null
$(BUILD)/grouted.odb: $(STAMPS)/groute
	$(TIMED) $(OPENROAD) flow/groute.tcl 2>&1 | tee $(LOGS)/groute.log > /dev/null
# The detailed router keeps the workers of a quarter of the die alive until
# their batch ends, 30 to 45 GB of them in its first iterations on this
# design. Under jemalloc (Debian's libjemalloc2) each ended batch's memory
# goes back before the next; under glibc's allocator it stays with the
# process.
JEMALLOC      ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTER_ENV    := LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true,dirty_decay_ms:2000,muzzy_decay_ms:0
# Memory and swap together must reach ROUTER_MEMORY GB for the route, more
# than the 47 GB of the machine image. Where they fall short,
# flow/router_memory.sh adds the shortfall as a swap file at ROUTER_SWAP
# for the route alone (as root) and removes it afterwards; with ROUTER_SWAP
# empty, or where no swap file can be added, the route stops before it
# starts. The script also logs the peak of memory and swap in use: 52.7 GB
# in run clean-p8-15, 5.9 GB of it swap, which 64 GB covers with margin.
ROUTER_MEMORY := 64
ROUTER_SWAP   ?= $(abspath $(BUILD))/router.swap
# The router takes 14 of the 15 cores and runs alone, since it needs the
# machine's memory: the detailed route of run clean-p8-15 took 2 h 58 min.
ROUTE_THREADS ?= 14
ROUTE_TIMED   = /usr/bin/time -a -o $(LOGS)/stage_times.txt -f "$(notdir $@) %e s %M kB threads=$(ROUTE_THREADS)"
$(BUILD)/routed.odb: $(STAMPS)/route
	@test -f $(JEMALLOC) || { echo "$(JEMALLOC) missing: install libjemalloc2"; exit 1; }
	flow/router_memory.sh $(ROUTER_MEMORY) '$(ROUTER_SWAP)' $(LOGS)/route.log -- \
	    env $(ROUTER_ENV) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(ROUTE_TIMED) \
	    openroad -no_init -exit -threads $(ROUTE_THREADS) flow/route.tcl
$(BUILD)/repaired.odb: $(STAMPS)/repair
	$(ROUTER_ENV) $(REPAIR_VARS) $(TIMED) $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/route_repair.log > /dev/null
# The shift and timing steps repair and then write the block with the C
# library's allocator: run route-p8-12's shift step, with jemalloc, wrote a
# database whose power grid had lost 232 via boxes, and the next session
# crashed on it (flow/held_route.tcl, special_via_boxes).
$(BUILD)/retimed.odb: $(STAMPS)/retime
	$(ROUTER_ENV) $(RETIME_VARS) RETIME_STEP=clock $(TIMED) $(OPENROAD) flow/retime.tcl 2>&1 \
	    | tee $(LOGS)/retime_clock.log > /dev/null
	$(RETIME_VARS) RETIME_STEP=shift $(TIMED) $(OPENROAD) flow/retime.tcl 2>&1 \
	    | tee $(LOGS)/retime_shift.log > /dev/null
	@test -f $(BUILD)/retime_shift.odb || { echo "the shift hold round left no database, see $(LOGS)/retime_shift.log"; exit 1; }
	$(RETIME_VARS) RETIME_STEP=timing $(TIMED) $(OPENROAD) flow/retime.tcl 2>&1 \
	    | tee $(LOGS)/retime_timing.log > /dev/null
	@test -f $@ || { echo "the timing round left no database, see $(LOGS)/retime_timing.log"; exit 1; }
$(BUILD)/final.odb: $(STAMPS)/final
	$(TIMED) $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log > /dev/null

.PHONY: synth floorplan place cts groute route repair retime final
synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place:     $(BUILD)/placed.odb
cts:       $(BUILD)/cts.odb
groute:    $(BUILD)/grouted.odb
route:     $(BUILD)/routed.odb
repair:    $(BUILD)/repaired.odb
retime:    $(BUILD)/retimed.odb
final:     $(BUILD)/final.odb

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

$(STAMPS)/views: $(BUILD)/final.odb always
	$(call stamp,$< flow/common.tcl flow/views.tcl flow/views_extra.tcl flow/stream.py $(CONSTRAINTS))

# One session a corner, so that each timing model holds its own corner
# only, and one a mode for the constraints
$(VIEWS)/cdec.gds: $(STAMPS)/views
	CORNER=slow $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_slow.log > /dev/null
	CORNER=fast $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_fast.log > /dev/null
	VIEW=typical $(TIMED) $(OPENROAD) flow/views_extra.tcl 2>&1 | tee $(LOGS)/views_typical.log > /dev/null
	VIEW=func $(OPENROAD) flow/views_extra.tcl 2>&1 | tee $(LOGS)/views_func.log > /dev/null
	VIEW=shift $(OPENROAD) flow/views_extra.tcl 2>&1 | tee $(LOGS)/views_shift.log > /dev/null
	python3 flow/stream.py 2>&1 | tee $(LOGS)/stream.log > /dev/null

.PHONY: views gds lef lib netlist spef sdc
views gds lef lib netlist spef sdc: $(VIEWS)/cdec.gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Congestion map and layout picture of the placed design
.PHONY: pictures
pictures: $(BUILD)/placed.odb
	xvfb-run -a openroad -gui -no_init -threads $(THREADS) flow/congestion.tcl 2>&1 | tee $(LOGS)/congestion.log > /dev/null
	python3 flow/heatmap.py $(REPORTS)/place_congestion.csv $(REPORTS)/place_congestion.png
	klayout -zz -rd input=$(VIEWS)/placed.def -rd output=$(REPORTS)/place_layout.png -r flow/picture.py

# Picture of the routed block, drawn from its GDS
.PHONY: routed-picture
routed-picture: $(VIEWS)/cdec.gds
	klayout -zz -rd input=$(VIEWS)/cdec.gds -rd def=$(VIEWS)/cdec.def -rd output=$(REPORTS)/routed_layout.png -r flow/routed_picture.py

.PHONY: ci-flow flow-checks ci signoff

# CI builds in a folder of its own and places without timing repair, to keep
# its run short. The placed design is held to the constraints by an early
# sign-off run, whose best verdict is PARTIAL, and to the floorplan and scan
# targets.
ci-flow:
	$(MAKE) BUILD=build/ci PLACE_REPAIR=0 flow-checks

flow-checks: $(BUILD)/placed.odb
	$(SIGNOFF) --early $(BUILD)/placed.odb 2>&1 | tee $(LOGS)/early.log
	grep -q '^SIGNOFF PARTIAL' $(LOGS)/early.log
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	tests/scan/run.sh $(BUILD)/placed.v 2>&1 | tee $(LOGS)/scan_placed.log
	tests/fourstate/run.sh 2>&1 | tee $(LOGS)/fourstate.log

ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage
	tests/elements/run.sh
	$(MAKE) ci-flow

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The project's own checks run on the routed block: scan shift through the
# routed netlist, clock insertion and skew at each corner on the extracted
# parasitics, the floorplan and scan targets, the span of each clock gate's
# sinks against its region, the four-state run, and each
# of these once more on a bad input, where it must fail.
.PHONY: own-checks own-scan own-clock-slow own-clock-fast own-floorplan own-gate-regions own-fourstate own-selftest
own-checks: own-scan own-clock-slow own-clock-fast own-floorplan own-gate-regions own-fourstate own-selftest

# Each check is a target of its own, so that with make -k all of them run
# and the first failure does not hide the rest.
own-scan: $(VIEWS)/cdec.gds
	tests/scan/run.sh $(VIEWS)/cdec.v 2>&1 | tee $(LOGS)/scan_routed.log
own-clock-slow own-clock-fast: own-clock-%: $(VIEWS)/cdec.gds
	CORNER=$* SPEF=$(VIEWS)/cdec.spef $(OPENROAD) scripts/check_clock.tcl 2>&1 | tee $(LOGS)/check_clock_$*.log
own-floorplan: $(VIEWS)/cdec.gds
	PLACED_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_final.log
own-gate-regions: $(VIEWS)/cdec.gds
	$(CTS_VARS) $(OPENROAD) scripts/check_gate_regions.tcl 2>&1 | tee $(LOGS)/check_gate_regions.log
own-fourstate:
	tests/fourstate/run.sh 2>&1 | tee $(LOGS)/fourstate.log
own-selftest: $(VIEWS)/cdec.gds
	NETLIST=$(VIEWS)/cdec.v PLACED_ODB=$(BUILD)/placed.odb CLOCK_ODB=$(BUILD)/final.odb $(CTS_VARS) \
	    scripts/selftest.sh 2>&1 | tee $(LOGS)/selftest.log

# Both revisions are signed off, with the own checks. `make signoff` runs
# each of them to its end, as make -k would, so that a failing own check
# stops neither revision's sign-off, and fails afterwards if any failed.
# With -j 3 the base's sign-off, the own checks and the ECO revision's build
# and sign-off run side by side, SIGNOFF_JOBS jobs each.
SIGNOFF_JOBS ?= 3
.PHONY: signoff signoff-all signoff-base
signoff:
	$(MAKE) -k signoff-all
signoff-all: signoff-base own-checks signoff-eco
signoff-base: $(VIEWS)/cdec.gds
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(LOGS)/signoff.log > /dev/null
	grep '^SIGNOFF' $(LOGS)/signoff.log
	grep -q '^SIGNOFF \(PASS\|OPEN\)' $(LOGS)/signoff.log

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------

include eco/eco.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)
