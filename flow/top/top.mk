# milkfish_tla settings and targets, included by the root Makefile after the
# partition's config.mk

.PHONY: top-abstract top-synth top-floorplan top-power top-global-place \
  top-place top-cts top-global-route top-detail-route top-eco-route top-eco-timing top-final top-gds top-sources top-picture top-check

T := build/milkfish_tla
TOP_THREADS := 8

# Detailed routing is most of the top's run time and runs alone, so it
# takes more threads. Each count is fixed, so a run repeats exactly.
TOP_ROUTE_THREADS := 12

# partition abstract: LEF and one Liberty view a corner, from the placed
# partition once it exists and from its floorplan until then
BANK_ABSTRACT_SOURCE ?= $(firstword $(wildcard $(B)/placed.odb) $(B)/floorplan.odb)
BANK_ABSTRACT_DIR := $(T)/abstract
BANK_ABSTRACT_LEF := $(BANK_ABSTRACT_DIR)/milkfish_bank.lef
BANK_ABSTRACT_SLOW := $(BANK_ABSTRACT_DIR)/milkfish_bank_slow.lib
BANK_ABSTRACT_FAST := $(BANK_ABSTRACT_DIR)/milkfish_bank_fast.lib

# The top takes the routed partition's views once they exist, and the
# abstract until then. They are hashed into the stamps, never made
# prerequisites, so that no top target starts the partition's flow.
BANK_VIEWS_READY := $(wildcard $(V)/milkfish_bank_fast.lib)
BANK_TOP_LEF := $(if $(BANK_VIEWS_READY),$(V)/milkfish_bank.lef,$(BANK_ABSTRACT_LEF))
BANK_TOP_SLOW := $(if $(BANK_VIEWS_READY),$(V)/milkfish_bank_slow.lib,$(BANK_ABSTRACT_SLOW))
BANK_TOP_FAST := $(if $(BANK_VIEWS_READY),$(V)/milkfish_bank_fast.lib,$(BANK_ABSTRACT_FAST))
BANK_TOP_HASH = $(if $(BANK_VIEWS_READY),$(shell cat $(BANK_TOP_LEF) $(BANK_TOP_SLOW) $(BANK_TOP_FAST) | sha256sum))

# Run-time copies of the views with a slew limit on every data input, so
# that the top's repair buffers the nets into the partitions
# (scripts/liberty_pin_slew.py), limit in ps. Empty leaves the views as
# they are. At 80 ps (run top_route_10) placement added 5,357 buffers and
# the global route overflowed by 854, 746 of it on M6. At 200 ps (trial
# of run top_route_11) placement added 4,669 buffers, 2,312 more of them in
# the channels, since on the placement estimate every long net into a
# partition was repeated more closely. The slow inputs are buffered at their
# pins after the global route instead (PIN_BUFFER_SLEW below).
TOP_PARTITION_PIN_SLEW :=
TOP_PIN_LIBS := $(if $(TOP_PARTITION_PIN_SLEW),$(T)/milkfish_bank_slow_pins.lib $(T)/milkfish_bank_fast_pins.lib)
TOP_PIN_SLOW := $(if $(TOP_PARTITION_PIN_SLEW),$(T)/milkfish_bank_slow_pins.lib,$(BANK_TOP_SLOW))
TOP_PIN_FAST := $(if $(TOP_PARTITION_PIN_SLEW),$(T)/milkfish_bank_fast_pins.lib,$(BANK_TOP_FAST))

fast_libs = $(foreach group,AO_$(1)_FF_nldm_211120 INVBUF_$(1)_FF_nldm_220122 \
  OA_$(1)_FF_nldm_211120 SIMPLE_$(1)_FF_nldm_211120,$(LIB_BUILD)/asap7sc7p5t_$(group).lib)
FAST_LVT_LIBS := $(call fast_libs,LVT)
FAST_LVT_SEQ := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
FAST_SLVT_LIBS := $(call fast_libs,SLVT)
FAST_SLVT_SEQ := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib

# synthesis
TOP_DESIGN_FILES := $(shell python3 -c 'import json; print(*json.load(open("designs/milkfish_tla.json"))["files"])')
TOP_SOURCES ?= $(filter-out rtl/bank/%,$(TOP_DESIGN_FILES))
TOP_MACRO := fakeregfile_32x46
TOP_MACRO_LEF := $(PLATFORM_DIR)/lef/$(TOP_MACRO).lef
TOP_MACRO_LIB := $(KIT_LIB_DIR)/$(TOP_MACRO).lib

# ABC's delay target is the period less the setup uncertainty, the flops'
# own delay and about 200 ps of wire, which it does not see.
TOP_ABC_TARGET_PS := 700
TOP_ABC_SCRIPT := flow/top/abc_speed.script

# The reset synchronizers need the asynchronous-reset flop that the
# partition bars.
TOP_DONT_USE := $(filter-out DFFASRHQNx1*,$(DONT_USE))

# constraints
TOP_SDC := constraints/milkfish_tla.func.sdc

# floorplan
TOP_CHANNEL := 10.0
# south strip for the memory port's slices: about 1,300 flops and their
# muxes, under half of the strip's rows within 100 um of the pins' centre
TOP_SOUTH_STRIP := 10.8
TOP_STRIP_HALF_WIDTH := 100.0
# Descriptor macros about one bump pitch apart, and exactly two M7 strap
# pitches, so that each macro's own M6 straps meet the core's M7 straps as
# the first one's do. At 25 um the second macro met no M7 VDD strap.
TOP_REGFILE_PITCH := 21.6
# The band is sized from the synthesized cell area. At 0.52 (run
# top_route_2) repair and the tree had grown the cells by half, the band
# stood at 65 to 85% in every 10 um bin, and detailed routing did not
# converge in its lowest rows, where the partitions' pins land. At 0.35 the
# band is about 77 um tall and the repaired cells fill a little over half.
TOP_BAND_UTILIZATION := 0.35
TOP_KEEPOUT := 30.0
TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7

# placement
# Uniform, with routability-driven inflation where the partitions' pins
# crowd the band's lowest rows
TOP_PLACE_DENSITY := 0.50
# Nets in the strip with more loads than the limit get a two-level tree,
# leaves of this many loads (flow/top/strip_fanout.tcl)
TOP_STRIP_FANOUT_LIMIT := 64
TOP_STRIP_FANOUT_LEAF := 24
TOP_STRIP_FANOUT_LEAF_BUFFER := BUFx6f_ASAP7_75t_L
TOP_STRIP_FANOUT_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
# Each signal between the band and u_bank2 or u_bank3 gets a buffer in the
# band's lowest rows above the far partition's pin and one at the pin; the
# first drives the crossing (flow/top/partition_buffers.tcl)
TOP_FAR_LAUNCH_BUFFER := BUFx12f_ASAP7_75t_L
TOP_FAR_LAND_BUFFER := BUFx4_ASAP7_75t_L
# The partitions' reset pins are driven by an inverter of their own beside
# the core reset's synchronizer (flow/top/place.tcl)
TOP_RESET_INVERTER := INVx4_ASAP7_75t_L

# clock tree and repair (margins in ps)
TOP_MIN_CLOCK_LAYER := M4
TOP_BRANCH_CLOCK_BUFFER := BUFx12_ASAP7_75t_L
# The strip's median clock arrival is brought within this window of the mean
# of all core_clk registers by delay buffers ahead of its root
TOP_STRIP_CLOCK_WINDOW := 10
# Clock wires are repeated beyond this length (um). At 60 um the strip's
# 330 um root took seven repeaters and 260 ps on the estimate.
TOP_CLOCK_WIRE_LENGTH := 100
TOP_STRIP_DELAY_BUFFER := BUFx4_ASAP7_75t_L
# After the trees and in the timing ECO, a clock gate with a port register below it whose
# registers' mean arrival lies more than this window (ps) after the mean of
# all core_clk registers has its clock pin moved up the tree, to a net whose
# driver stands within the distance (um) (flow/top/clock_balance.tcl)
TOP_GATE_WINDOW := 25
TOP_GATE_DISTANCE := 150
# Useful skew in the timing ECO: a register that launches failing setup
# paths moves up its own clock path by what they miss plus the margin (ps),
# keeping that margin at its inputs, to a net within the distance (um)
# (flow/top/clock_skew.tcl)
TOP_SKEW_MARGIN := 20
TOP_SKEW_DISTANCE := 60
# The moves above in the timing ECO: off (flow/top/eco_timing.tcl gives
# the reason, run top_route_12)
TOP_ECO_SKEW := 0
# Port skew in the tree stage, on (1) or off (0): the same moves as
# TOP_ECO_PORT_SKEW below, on the placement estimate after the trees are
# built, ahead of the strip's balance and the hold repair
# (flow/top/cts.tcl).
TOP_TREE_PORT_SKEW := 1
# Port skew in the timing ECO, on (1) or off (0): early gated groups and
# leaves at the ports get delay buffers after their driver, and late port
# registers move up their clock path (flow/top/eco_timing.tcl). Off: on a
# trial on top_route_18's routed database it added 16 delay buffers and
# moved one register, but the write buffer's later clock took 385 hold
# delay cells, and the ECO's route ended with 225 markers at the band's
# foot, against 0 without it.
TOP_ECO_PORT_SKEW := 0
TOP_PORT_DELAY_BUFFER := BUFx4_ASAP7_75t_L
# Early port registers in the timing ECO, on (1) or off (0): each one more
# than the window (ps) before the mean moves its clock pin to a later leaf
# of its own tree, toward the target (ps) before the mean, keeping
# TOP_PORT_DELAY_MARGIN on its setup paths (flow/top/clock_skew.tcl)
TOP_ECO_PORT_EARLY := 1
TOP_PORT_EARLY_WINDOW := 45
TOP_PORT_EARLY_TARGET := 30
# A leaf with a port register more than this (ps) before the mean gets
# delay buffers until that register is within the target, and no group's
# paths to output ports keep less than the margin (ps) (flow/top/clock_delay.tcl).
# The ECO's extraction reads arrivals about 7% longer than sign-off's.
TOP_LEAF_WINDOW := 47
TOP_LEAF_TARGET := 30
TOP_PORT_DELAY_MARGIN := 10
# Port registers clocked more than this (ps) after the mean of all
# registers move up their own clock path toward it in the timing ECO; the
# sign-off bound is 50 ps (flow/top/clock_skew.tcl)
TOP_PORT_SKEW_WINDOW := 40
# Hold margin (ps) of the timing ECO on the extracted wires
# (flow/top/eco_timing.tcl)
TOP_ECO_HOLD_MARGIN := 5

# routing
TOP_ROUTE_OVERFLOW_LIMIT := 0
# After the global route, each partition input whose slew on the routed
# estimate exceeds this (ps) gets a buffer of the partition's driving cell
# at its pin (flow/top/global_route.tcl)
TOP_PIN_BUFFER_SLEW := 100
TOP_PIN_BUFFER := BUFx4_ASAP7_75t_L
# Ten iterations, then the ECO stage. In run top_route_3 the router's count
# fell from 37,981 to 159 in its first six iterations (about 70 minutes at
# 12 threads). The next fourteen took about 2 h 10 min, mostly on one thread,
# for 159 to 16, and those 16 lay at straps carried to the die's edge. In
# run top_route_4 six iterations left 2,559, too many for the ECO stage.
# In run top_route_7d the tenth still took the count from 1,005 to 560, so
# the router now goes on to twenty; it stops early at no markers.
TOP_DETAIL_ROUTE_ITERATIONS := 20

TOP_ENV := THREADS=$(TOP_THREADS) DESIGN=milkfish_tla OUT_DIR=$(T) SDC=$(TOP_SDC) \
  SOURCES="$(TOP_SOURCES)" MACRO_NAME=$(TOP_MACRO) \
  MACRO_LIBS="$(TOP_MACRO_LIB) $(TOP_PIN_SLOW)" \
  SYNTH_LIBS="$(SLOW_LVT_LIBS)" SYNTH_DFF_LIB=$(SLOW_LVT_SEQ) DONT_USE="$(TOP_DONT_USE)" \
  LIB_FILES="$(SLOW_LVT_LIBS) $(SLOW_LVT_SEQ) $(SLOW_SLVT_LIBS) $(SLOW_SLVT_SEQ) $(TOP_MACRO_LIB) $(TOP_PIN_SLOW)" \
  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEF) $(BANK_TOP_LEF)" \
  CHANNEL=$(TOP_CHANNEL) SOUTH_STRIP=$(TOP_SOUTH_STRIP) STRIP_HALF_WIDTH=$(TOP_STRIP_HALF_WIDTH) REGFILE_PITCH=$(TOP_REGFILE_PITCH) BAND_UTILIZATION=$(TOP_BAND_UTILIZATION) \
  KEEPOUT=$(TOP_KEEPOUT) MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  MIN_CLOCK_LAYER=$(TOP_MIN_CLOCK_LAYER) BRANCH_CLOCK_BUFFER=$(TOP_BRANCH_CLOCK_BUFFER) \
  STRIP_FANOUT_LIMIT=$(TOP_STRIP_FANOUT_LIMIT) STRIP_FANOUT_LEAF=$(TOP_STRIP_FANOUT_LEAF) \
  STRIP_FANOUT_LEAF_BUFFER=$(TOP_STRIP_FANOUT_LEAF_BUFFER) STRIP_FANOUT_ROOT_BUFFER=$(TOP_STRIP_FANOUT_ROOT_BUFFER) FAR_LAUNCH_BUFFER=$(TOP_FAR_LAUNCH_BUFFER) FAR_LAND_BUFFER=$(TOP_FAR_LAND_BUFFER) RESET_INVERTER=$(TOP_RESET_INVERTER) \
  STRIP_CLOCK_WINDOW=$(TOP_STRIP_CLOCK_WINDOW) CLOCK_WIRE_LENGTH=$(TOP_CLOCK_WIRE_LENGTH) STRIP_DELAY_BUFFER=$(TOP_STRIP_DELAY_BUFFER) ROUTE_OVERFLOW_LIMIT=$(TOP_ROUTE_OVERFLOW_LIMIT) \
  DETAIL_ROUTE_ITERATIONS=$(TOP_DETAIL_ROUTE_ITERATIONS) PIN_BUFFER_SLEW=$(TOP_PIN_BUFFER_SLEW) PIN_BUFFER=$(TOP_PIN_BUFFER) GATE_WINDOW=$(TOP_GATE_WINDOW) GATE_DISTANCE=$(TOP_GATE_DISTANCE) SKEW_MARGIN=$(TOP_SKEW_MARGIN) SKEW_DISTANCE=$(TOP_SKEW_DISTANCE) PORT_SKEW_WINDOW=$(TOP_PORT_SKEW_WINDOW) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SKEW=$(TOP_ECO_SKEW)
TOP_TWO_CORNERS := FAST_LIB_FILES="$(FAST_CELL_LIBS) $(TOP_MACRO_LIB) $(TOP_PIN_FAST)"

TOP_COMMON := flow/common/setup.tcl $(SLOW_LVT_LIBS) $(SLOW_SLVT_LIBS) $(if $(BANK_VIEWS_READY),,$(BANK_ABSTRACT_SLOW) $(BANK_ABSTRACT_LEF))
TOP_CLOCKED := $(TOP_COMMON) $(FAST_CELL_LIBS)

define top_stage
@mkdir -p $(T)/logs
start=$$SECONDS
if ! $(TOP_ENV) $(2) openroad -no_init -no_splash -exit $(1) > $(T)/logs/$(basename $(@F)).log 2>&1; then
  tail -n 40 $(T)/logs/$(basename $(@F)).log
  exit 1
fi
echo "$(basename $(@F)): $$((SECONDS - start)) s" | tee -a $(T)/logs/times.log
endef

# partition abstract
top-abstract: $(BANK_ABSTRACT_SLOW) $(BANK_ABSTRACT_FAST)

# The partition's database is hashed, not made a prerequisite, so that no top
# target ever starts the partition's own flow.
$(T)/abstract.stamp: FORCE $(BANK_SDC) flow/top/abstract.tcl
	$(call stamp,$(BANK_ABSTRACT_SOURCE) $(shell sha256sum < $(BANK_ABSTRACT_SOURCE)))

$(BANK_ABSTRACT_SLOW) $(BANK_ABSTRACT_LEF) &: $(T)/abstract.stamp $(SLOW_LVT_LIBS) $(SLOW_SLVT_LIBS)
	$(call top_stage,flow/top/abstract.tcl,CORNER=slow BANK_DB=$(BANK_ABSTRACT_SOURCE) BANK_SDC=$(BANK_SDC) \
	  LIB_FILES="$(SLOW_LVT_LIBS) $(SLOW_LVT_SEQ) $(SLOW_SLVT_LIBS) $(SLOW_SLVT_SEQ) $(BANK_MACRO_LIB)")

# One session a corner, so the fast view keeps its own clock-to-output
$(BANK_ABSTRACT_FAST): $(T)/abstract.stamp $(FAST_LVT_LIBS) $(FAST_SLVT_LIBS) $(BANK_ABSTRACT_SLOW)
	$(call top_stage,flow/top/abstract.tcl,CORNER=fast BANK_DB=$(BANK_ABSTRACT_SOURCE) BANK_SDC=$(BANK_SDC) \
	  LIB_FILES="$(FAST_LVT_LIBS) $(FAST_LVT_SEQ) $(FAST_SLVT_LIBS) $(FAST_SLVT_SEQ) $(BANK_MACRO_LIB)")

# partition views with limits on their inputs
$(T)/pin_slew.stamp: FORCE scripts/liberty_pin_slew.py $(if $(BANK_VIEWS_READY),,$(BANK_ABSTRACT_SLOW) $(BANK_ABSTRACT_FAST))
	$(call stamp,$(BANK_TOP_HASH) $(TOP_PARTITION_PIN_SLEW))

ifneq ($(TOP_PARTITION_PIN_SLEW),)
$(TOP_PIN_LIBS) &: $(T)/pin_slew.stamp
	python3 scripts/liberty_pin_slew.py $(BANK_TOP_SLOW) $(TOP_PARTITION_PIN_SLEW) $(TOP_PIN_SLOW)
	python3 scripts/liberty_pin_slew.py $(BANK_TOP_FAST) $(TOP_PARTITION_PIN_SLEW) $(TOP_PIN_FAST)
endif

# synthesis
top-synth: $(T)/synth.v

$(T)/synth.stamp: FORCE $(TOP_SOURCES) flow/top/synth.tcl $(TOP_ABC_SCRIPT) $(SLOW_LVT_LIBS) $(if $(BANK_VIEWS_READY),,$(BANK_ABSTRACT_SLOW))
	$(call stamp,$(TOP_ABC_TARGET_PS) $(TOP_DONT_USE) $(ABC_DRIVER) $(ABC_LOAD) $(BANK_TOP_HASH))

$(T)/synth.v: $(T)/synth.stamp | $(TOP_PIN_LIBS)
	@mkdir -p $(T)/logs
	start=$$SECONDS
	$(TOP_ENV) ABC_TARGET_PS=$(TOP_ABC_TARGET_PS) ABC_SCRIPT=$(TOP_ABC_SCRIPT) TMPDIR=/tmp \
	  yosys -q -l $(T)/logs/synth.log -c flow/top/synth.tcl
	echo "synth: $$((SECONDS - start)) s" | tee -a $(T)/logs/times.log
	grep -A3 "Chip area" $(T)/synth_stat.rpt | head -n 4

# floorplan: outline, partitions, macros, keep-out, pins, rows and taps
top-floorplan: $(T)/floorplan.odb

$(T)/floorplan.stamp: FORCE $(T)/synth.v flow/top/floorplan.tcl flow/top/pins.tcl flow/bank/scan_swap.tcl $(TOP_SDC) $(TOP_COMMON)
	$(call stamp,$(BANK_TOP_HASH) $(FLOP) $(SCAN_FLOP) $(TOP_CHANNEL) $(TOP_SOUTH_STRIP) $(TOP_STRIP_HALF_WIDTH) $(TOP_REGFILE_PITCH) $(TOP_BAND_UTILIZATION) $(TOP_KEEPOUT) \
	  $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_THREADS))

$(T)/floorplan.odb: $(T)/floorplan.stamp | $(TOP_PIN_LIBS)
	$(call top_stage,flow/top/floorplan.tcl)

# power grid
top-power: $(T)/power.odb

$(T)/power.stamp: FORCE $(T)/floorplan.odb flow/top/power.tcl $(TOP_COMMON)
	$(call stamp,$(TOP_THREADS))

$(T)/power.odb: $(T)/power.stamp | $(TOP_PIN_LIBS)
	$(call top_stage,flow/top/power.tcl)

# global placement
top-global-place: $(T)/global_place.odb

$(T)/global_place.stamp: FORCE $(T)/power.odb flow/top/global_place.tcl flow/top/strip_pull.tcl flow/top/pins.tcl flow/top/scan_stitch.tcl $(TOP_SDC) $(TOP_COMMON)
	$(call stamp,$(TOP_PLACE_DENSITY) $(TOP_DONT_USE) $(TOP_THREADS))

$(T)/global_place.odb: $(T)/global_place.stamp | $(TOP_PIN_LIBS)
	$(call top_stage,flow/top/global_place.tcl)

# repair and detailed placement
top-place: $(T)/placed.odb

$(T)/place.stamp: FORCE $(T)/global_place.odb $(TOP_PIN_LIBS) flow/top/place.tcl flow/top/strip_pull.tcl flow/top/layer_rc.tcl flow/top/strip_fanout.tcl flow/top/partition_buffers.tcl $(TOP_SDC) $(TOP_COMMON)
	$(call stamp,$(TOP_FAR_LAUNCH_BUFFER) $(TOP_FAR_LAND_BUFFER) $(TOP_RESET_INVERTER) $(TOP_STRIP_FANOUT_LIMIT) $(TOP_STRIP_FANOUT_LEAF) $(TOP_STRIP_FANOUT_LEAF_BUFFER) $(TOP_STRIP_FANOUT_ROOT_BUFFER) \
	  $(TOP_DONT_USE) $(TOP_THREADS))

$(T)/placed.odb: $(T)/place.stamp
	$(call top_stage,flow/top/place.tcl)

# clock trees, repair at both corners
top-cts: $(T)/cts.odb

$(T)/clock_tree.stamp: FORCE $(T)/placed.odb $(TOP_PIN_LIBS) flow/top/clock_tree.tcl flow/top/layer_rc.tcl $(TOP_SDC) $(TOP_CLOCKED)
	$(call stamp,$(BANK_TOP_HASH) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) \
	  $(TOP_BRANCH_CLOCK_BUFFER) $(TOP_MIN_CLOCK_LAYER) $(TOP_CLOCK_WIRE_LENGTH) $(TOP_DONT_USE) $(TOP_THREADS))

$(T)/clock_tree.odb: $(T)/clock_tree.stamp
	$(call top_stage,flow/top/clock_tree.tcl,$(TOP_TWO_CORNERS))

$(T)/cts.stamp: FORCE $(T)/clock_tree.odb $(TOP_PIN_LIBS) flow/top/cts.tcl flow/top/clock_balance.tcl flow/top/clock_skew.tcl flow/top/clock_delay.tcl flow/top/layer_rc.tcl $(TOP_SDC) $(TOP_CLOCKED)
	$(call stamp,$(BANK_TOP_HASH) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(TOP_STRIP_CLOCK_WINDOW) $(TOP_STRIP_DELAY_BUFFER) $(TOP_CLOCK_WIRE_LENGTH) $(TOP_GATE_WINDOW) $(TOP_GATE_DISTANCE) \
	  $(SETUP_MARGIN) $(HOLD_MARGIN) $(TOP_MIN_CLOCK_LAYER) $(TOP_DONT_USE) $(TOP_THREADS) \
	  $(TOP_TREE_PORT_SKEW) $(TOP_PORT_DELAY_BUFFER) $(TOP_LEAF_WINDOW) $(TOP_LEAF_TARGET) $(TOP_PORT_DELAY_MARGIN) $(TOP_PORT_SKEW_WINDOW) $(TOP_SKEW_DISTANCE))

$(T)/cts.odb: $(T)/cts.stamp
	$(call top_stage,flow/top/cts.tcl,$(TOP_TWO_CORNERS) TREE_PORT_SKEW=$(TOP_TREE_PORT_SKEW) PORT_DELAY_BUFFER=$(TOP_PORT_DELAY_BUFFER) \
	  LEAF_WINDOW=$(TOP_LEAF_WINDOW) LEAF_TARGET=$(TOP_LEAF_TARGET) PORT_DELAY_MARGIN=$(TOP_PORT_DELAY_MARGIN))

# global route, repair on its wires
top-global-route: $(T)/global_route.odb

$(T)/global_route.stamp: FORCE $(T)/cts.odb $(TOP_PIN_LIBS) flow/top/global_route.tcl flow/top/fastroute.tcl flow/top/clock_balance.tcl flow/top/clock_skew.tcl flow/top/clock_delay.tcl flow/top/layer_rc.tcl $(TOP_SDC) $(TOP_CLOCKED)
	$(call stamp,$(BANK_TOP_HASH) $(TOP_MIN_CLOCK_LAYER) $(TOP_ROUTE_OVERFLOW_LIMIT) $(SETUP_MARGIN) $(HOLD_MARGIN) \
	  $(TOP_PIN_BUFFER_SLEW) $(TOP_PIN_BUFFER) $(TOP_DONT_USE) $(TOP_THREADS))

$(T)/global_route.odb: $(T)/global_route.stamp
	$(call top_stage,flow/top/global_route.tcl,$(TOP_TWO_CORNERS))

# detailed route
top-detail-route: $(T)/routed.odb

$(T)/routed.stamp: FORCE $(T)/global_route.odb flow/top/detail_route.tcl $(TOP_SDC) $(TOP_COMMON)
	$(call stamp,$(BANK_TOP_HASH) $(TOP_MIN_CLOCK_LAYER) $(TOP_ROUTE_OVERFLOW_LIMIT) $(TOP_DETAIL_ROUTE_ITERATIONS) $(TOP_ROUTE_THREADS))

$(T)/routed.odb: $(T)/routed.stamp
	$(call top_stage,flow/top/detail_route.tcl,THREADS=$(TOP_ROUTE_THREADS))

# ECO: the nets of the router's last markers routed again under temporary
# obstructions, as in the partition
top-eco-route: $(T)/eco_route.odb

$(T)/eco_route.stamp: FORCE $(T)/routed.odb flow/top/eco_route.tcl flow/bank/eco_route.tcl $(TOP_COMMON)
	$(call stamp,$(BANK_TOP_HASH) $(TOP_MIN_CLOCK_LAYER) $(TOP_ROUTE_THREADS))

$(T)/eco_route.odb: $(T)/eco_route.stamp
	$(call top_stage,flow/top/eco_route.tcl,THREADS=$(TOP_ROUTE_THREADS))

# ECO: hold and setup repaired on the extracted wires, with only the nets of
# new and resized cells routed again. It starts from the detailed route, and
# its own detailed route works on the router's last markers as well. On run
# top_route_9 the marker ECO's obstructions over the column channel's mouth
# held the router at 213 to 225 violations from its fifth iteration to its
# fourteenth, which alone took over 20 minutes, so it was stopped; it stays
# a target of its own (TOP_ECO_SOURCE=eco_route).
TOP_ECO_SOURCE := routed
# hold: slew and hold repair, clock nets held; setup: slew, setup and hold
# repair, clock nets held; full: clock pins moved, then slew, hold and setup
# repair (flow/top/eco_timing.tcl)
TOP_ECO_MODE := setup
# The ECO's own detailed route. On run top_route_15 it went 217, 25, 14, 13
# and 13 markers in its first five iterations, about 4 to 5 minutes each,
# and the 13 left were those of the detailed route.
TOP_ECO_ROUTE_ITERATIONS := 10
# Rounds in which the signal nets at the markers that the ECO's route
# leaves lose their wires and are routed again (flow/top/eco_timing.tcl)
TOP_ECO_CLEAN_ROUNDS := 3
top-eco-timing: $(T)/eco_timing.odb

$(T)/eco_timing.stamp: FORCE $(T)/$(TOP_ECO_SOURCE).odb $(TOP_PIN_LIBS) flow/top/eco_timing.tcl flow/top/eco_extract.tcl flow/top/clock_balance.tcl flow/top/clock_skew.tcl flow/top/clock_delay.tcl $(TOP_SDC) $(TOP_CLOCKED)
	$(call stamp,$(BANK_TOP_HASH) $(RCX_RULES) $(SETUP_MARGIN) $(HOLD_MARGIN) $(TOP_DONT_USE) $(TOP_GATE_WINDOW) $(TOP_GATE_DISTANCE) $(TOP_SKEW_MARGIN) $(TOP_SKEW_DISTANCE) $(TOP_PORT_SKEW_WINDOW) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SKEW) $(TOP_ECO_MODE) $(TOP_ECO_ROUTE_ITERATIONS) $(TOP_ROUTE_THREADS) $(TOP_ECO_PORT_SKEW) $(TOP_PORT_DELAY_BUFFER) $(TOP_ECO_CLEAN_ROUNDS) $(TOP_LEAF_WINDOW) $(TOP_LEAF_TARGET) $(TOP_PORT_DELAY_MARGIN) $(TOP_ECO_PORT_EARLY) $(TOP_PORT_EARLY_WINDOW) $(TOP_PORT_EARLY_TARGET))

$(T)/eco_timing.odb: $(T)/eco_timing.stamp
	$(call top_stage,flow/top/eco_timing.tcl,$(TOP_TWO_CORNERS) THREADS=$(TOP_ROUTE_THREADS) ECO_SOURCE=$(TOP_ECO_SOURCE) ECO_MODE=$(TOP_ECO_MODE) ECO_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) \
	  ECO_PORT_SKEW=$(TOP_ECO_PORT_SKEW) PORT_DELAY_BUFFER=$(TOP_PORT_DELAY_BUFFER) ECO_CLEAN_ROUNDS=$(TOP_ECO_CLEAN_ROUNDS) \
	  LEAF_WINDOW=$(TOP_LEAF_WINDOW) LEAF_TARGET=$(TOP_LEAF_TARGET) PORT_DELAY_MARGIN=$(TOP_PORT_DELAY_MARGIN) \
	  ECO_PORT_EARLY=$(TOP_ECO_PORT_EARLY) PORT_EARLY_WINDOW=$(TOP_PORT_EARLY_WINDOW) PORT_EARLY_TARGET=$(TOP_PORT_EARLY_TARGET))

# fill, final database, netlist, parasitics and the final timing report
top-final: $(T)/final.odb

# The final stage takes the timing ECO's database. On run top_route_9 the
# full ECO's reroute made every figure worse once extracted, and the hold
# ECO (TOP_ECO_MODE=hold) took hold at FF from -44.1 to +14.2 ps with setup
# at -70.6 ps against -71.0 ps and 8 markers against 14
# (runs/top_route_9_eco.rst). TOP_FINAL_SOURCE=routed takes the detailed
# route.
TOP_FINAL_SOURCE := eco_timing

$(T)/final.stamp: FORCE $(T)/$(TOP_FINAL_SOURCE).odb $(TOP_PIN_LIBS) flow/common/finish.tcl $(TOP_SDC) $(TOP_CLOCKED)
	$(call stamp,$(BANK_TOP_HASH) $(FILL_CELLS) $(RCX_RULES) $(TOP_THREADS))

$(T)/final.odb $(T)/final.def $(T)/final.v $(T)/final.spef &: $(T)/final.stamp
	$(call top_stage,flow/common/finish.tcl,$(TOP_TWO_CORNERS) FINISH_STAGE=$(TOP_FINAL_SOURCE))

# GDS with the partition's own GDS merged. The descriptor macros and the
# partitions' SRAMs have no layout and stay empty cells.
top-gds: $(T)/final.gds

$(T)/final.gds: $(T)/final.def flow/bank/stream.py flow/top/gds_place.py
	@start=$$SECONDS
	DEF=$< GDS=$@ TECH=$(KLAYOUT_TECH) LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEF) $(BANK_TOP_LEF)" \
	  CELL_GDS="$(CELL_GDS) $(B)/final.gds" ALLOW_EMPTY="$(TOP_MACRO)|$(BANK_MACRO)" \
	  klayout -b -r flow/bank/stream.py > $(T)/logs/gds.log 2>&1 || { tail -n 20 $(T)/logs/gds.log; exit 1; }
	DEF=$< GDS=$@ BLOCK=milkfish_bank klayout -b -r flow/top/gds_place.py >> $(T)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -n 5 $(T)/logs/gds.log; exit 1; }
	grep "^gds_place:" $(T)/logs/gds.log
	echo "gds: $$((SECONDS - start)) s" | tee -a $(T)/logs/times.log

# Power sources of the top's sign-off configuration, from the bump sites.
# The file is committed, so that sign-off reads it on a clean checkout.
top-sources: signoff/milkfish_tla.sources.toml

signoff/milkfish_tla.sources.toml: $(T)/power.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(T)/bump_sites.txt $@

# layout picture of the placed top
top-picture: runs/top_place.png runs/top_route.png

runs/top_place.png: $(T)/placed.odb flow/top/picture.tcl flow/top/picture.py
	@$(TOP_ENV) openroad -no_init -no_splash -exit flow/top/picture.tcl > $(T)/logs/picture.log 2>&1
	$(TOP_ENV) PICTURE=$@ klayout -b -r flow/top/picture.py
	ls -l $@

# the routed top: partitions and M5 to M7
runs/top_route.png: $(T)/final.def flow/bank/route_picture.py
	@DEF=$< PICTURE=$@ LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEF) $(BANK_TOP_LEF)" TECH=$(KLAYOUT_TECH) \
	  PICTURE_MACRO=milkfish_bank PICTURE_LAYERS="M5 M6 M7" PICTURE_WIDTH=800 PICTURE_HEIGHT=760 \
	  klayout -b -r flow/bank/route_picture.py > $(T)/logs/route_picture.log 2>&1
	ls -l $@

# floorplan targets on the placed top
TOP_CHECK_DB ?= $(T)/placed.odb

top-check: $(TOP_CHECK_DB)
	@openroad -python -no_splash -exit scripts/check_top_floorplan.py --db $(TOP_CHECK_DB) --config flow/top/top.mk
