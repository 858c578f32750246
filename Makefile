# Milkfish-TLA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.ONESHELL:
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE all synth floorplan power global_place place picture ci-flow \
  check-floorplan test-checks clean-bank cts global_route detail_route eco_route final gds \
  views scan-order bank-pictures bank-drop-picture

THREADS ?= 8

include flow/common/platform.mk
include flow/bank/config.mk

B := $(BANK_BUILD)

# Each stage starts from a stamp that holds the hash of its inputs and
# settings. The stamp is rewritten only when that hash changes, so a stage
# reruns on a change of content and never on a new file date alone. The
# second argument names files that are hashed without being prerequisites.
define stamp
@mkdir -p $(@D)
{ sha256sum $(filter-out FORCE,$^) $(2); echo '$(strip $(1))'; } > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# One OpenROAD session a stage, logged and timed. The second argument adds
# settings for that session alone, and the third names the folder of the
# logs where it is not the partition's.
define openroad_stage
@mkdir -p $(or $(3),$(B))/logs
start=$$SECONDS
if ! $(2) openroad -no_init -no_splash -exit $(1) > $(or $(3),$(B))/logs/$(basename $(@F)).log 2>&1; then
  tail -n 40 $(or $(3),$(B))/logs/$(basename $(@F)).log
  exit 1
fi
echo "$(basename $(@F)): $$((SECONDS - start)) s" | tee -a $(or $(3),$(B))/logs/times.log
endef

export THREADS PLATFORM_DIR CLOCK_PERIOD_PS DONT_USE TIEHI TIELO MIN_BUF \
  ABC_DRIVER ABC_LOAD TAP_CELL CORE_UTILIZATION ASPECT_MAX \
  CORE_MARGIN MACRO_LIFT MACRO_CHANNEL MACRO_GAP NORTH_STRIP MACRO_HALO CONTROL_PIN_SPAN LANE_PIN_SPAN PIN_LAYERS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY FLOP SCAN_FLOP SCAN_CHAINS \
  MOUTH_DEPTH MOUTH_SIDE PIN_EDGE_STRIP MACRO_CLOCK_PIN CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE \
  CTS_CLUSTER_DIAMETER SRAM_CLOCK_BUFFER SETUP_MARGIN HOLD_MARGIN MIN_CLOCK_LAYER \
  ROUTE_OVERFLOW_LIMIT DETAIL_ROUTE_ITERATIONS ECO_SCOPE FILL_CELLS RCX_RULES
export DESIGN := milkfish_bank
export OUT_DIR := $(B)
export SDC := $(BANK_SDC)
export SOURCES := $(BANK_SOURCES)
export MACRO_LIBS := $(BANK_MACRO_LIB)
export MACRO_NAME := $(BANK_MACRO)
export SYNTH_LIBS := $(SLOW_LVT_LIBS)
export SYNTH_DFF_LIB := $(SLOW_LVT_SEQ)
export LIB_FILES := $(SLOW_LVT_LIBS) $(SLOW_LVT_SEQ) $(SLOW_SLVT_LIBS) $(SLOW_SLVT_SEQ) $(BANK_MACRO_LIB)
export LEF_FILES := $(TECH_LEF) $(CELL_LEFS) $(BANK_MACRO_LEF)

OPENROAD_COMMON := flow/common/setup.tcl $(SLOW_LVT_LIBS) $(SLOW_SLVT_LIBS)

all: gds views scan-order

# Stages after the tree time the slow and the fast corner together
TWO_CORNERS := FAST_LIB_FILES="$(FAST_CELL_LIBS) $(BANK_MACRO_LIB)"
OPENROAD_CLOCKED := $(OPENROAD_COMMON) $(FAST_CELL_LIBS)

# synthesis
synth: $(B)/synth.v

$(B)/synth.stamp: FORCE $(BANK_SOURCES) flow/common/synth.tcl $(SLOW_LVT_LIBS)
	$(call stamp,$(CLOCK_PERIOD_PS) $(DONT_USE) $(ABC_DRIVER) $(ABC_LOAD))

$(B)/synth.v: $(B)/synth.stamp
	@mkdir -p $(B)/logs
	start=$$SECONDS
	TMPDIR=/tmp yosys -q -l $(B)/logs/synth.log -c flow/common/synth.tcl
	echo "synth: $$((SECONDS - start)) s" | tee -a $(B)/logs/times.log
	grep -A3 "Chip area" $(B)/synth_stat.rpt | head -n 4

# floorplan: outline, macros, pins, taps
floorplan: $(B)/floorplan.odb

$(B)/floorplan.stamp: FORCE $(B)/synth.v flow/bank/floorplan.tcl flow/bank/pins.tcl flow/bank/scan_swap.tcl $(OPENROAD_COMMON)
	$(call stamp,$(CORE_UTILIZATION) $(ASPECT_MAX) $(CORE_MARGIN) $(MACRO_LIFT) $(MOUTH_DEPTH) $(MOUTH_SIDE) \
	  $(MACRO_CHANNEL) $(MACRO_GAP) $(NORTH_STRIP) $(PIN_EDGE_STRIP) $(MACRO_HALO) $(CONTROL_PIN_SPAN) $(LANE_PIN_SPAN) $(PIN_LAYERS) $(MIN_ROUTING_LAYER) \
	  $(MAX_ROUTING_LAYER) $(TAP_CELL) $(FLOP) $(SCAN_FLOP) $(THREADS))

$(B)/floorplan.odb: $(B)/floorplan.stamp
	$(call openroad_stage,flow/bank/floorplan.tcl)

# power grid
power: $(B)/power.odb

$(B)/power.stamp: FORCE $(B)/floorplan.odb flow/bank/power.tcl $(OPENROAD_COMMON)
	$(call stamp,$(PIN_EDGE_STRIP) $(THREADS))

$(B)/power.odb: $(B)/power.stamp
	$(call openroad_stage,flow/bank/power.tcl)

# global placement
global_place: $(B)/global_place.odb

$(B)/global_place.stamp: FORCE $(B)/power.odb flow/bank/global_place.tcl flow/bank/pins.tcl flow/bank/scan_stitch.tcl $(BANK_SDC) $(OPENROAD_COMMON)
	$(call stamp,$(PLACE_DENSITY) $(PIN_LAYERS) $(CONTROL_PIN_SPAN) $(LANE_PIN_SPAN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE) $(SCAN_CHAINS) $(THREADS))

$(B)/global_place.odb: $(B)/global_place.stamp
	$(call openroad_stage,flow/bank/global_place.tcl)

# repair and detailed placement
place: $(B)/placed.odb

$(B)/place.stamp: FORCE $(B)/global_place.odb flow/bank/place.tcl $(BANK_SDC) $(OPENROAD_COMMON)
	$(call stamp,$(DONT_USE) $(THREADS))

$(B)/placed.odb: $(B)/place.stamp
	$(call openroad_stage,flow/bank/place.tcl)

# clock tree, repair at both corners
cts: $(B)/cts.odb

$(B)/cts.stamp: FORCE $(B)/placed.odb flow/bank/cts.tcl $(BANK_SDC) $(OPENROAD_CLOCKED)
	$(call stamp,$(MACRO_CLOCK_PIN) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) \
	  $(CTS_CLUSTER_DIAMETER) $(SRAM_CLOCK_BUFFER) $(SETUP_MARGIN) $(HOLD_MARGIN) $(DONT_USE) $(THREADS))

$(B)/cts.odb: $(B)/cts.stamp
	$(call openroad_stage,flow/bank/cts.tcl,$(TWO_CORNERS))

# global route, repair on its wires, antennas
global_route: $(B)/global_route.odb

$(B)/global_route.stamp: FORCE $(B)/cts.odb flow/bank/global_route.tcl $(BANK_SDC) $(OPENROAD_CLOCKED)
	$(call stamp,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTE_OVERFLOW_LIMIT) \
	  $(SETUP_MARGIN) $(HOLD_MARGIN) $(DONT_USE) $(THREADS))

$(B)/global_route.odb: $(B)/global_route.stamp
	$(call openroad_stage,flow/bank/global_route.tcl,$(TWO_CORNERS))

# detailed route
detail_route: $(B)/routed.odb

$(B)/routed.stamp: FORCE $(B)/global_route.odb flow/bank/detail_route.tcl $(OPENROAD_COMMON)
	$(call stamp,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(ROUTE_OVERFLOW_LIMIT) \
	  $(DETAIL_ROUTE_ITERATIONS) $(THREADS))

$(B)/routed.odb: $(B)/routed.stamp
	$(call openroad_stage,flow/bank/detail_route.tcl)

# Reroute of the nets that detailed routing left with markers, as an ECO on
# the routed database. With every SRAM net rerouted it did not remove the
# shorts of run bank_route_3; with the marked nets alone it cleared the last
# marker of run bank_route_6. The final stage reads its result.
eco_route: $(B)/eco_route.odb

$(B)/eco_route.stamp: FORCE $(B)/routed.odb flow/bank/eco_route.tcl $(OPENROAD_COMMON)
	$(call stamp,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MACRO_NAME) $(ECO_SCOPE) $(THREADS))

$(B)/eco_route.odb: $(B)/eco_route.stamp
	$(call openroad_stage,flow/bank/eco_route.tcl)

# fill, final database, netlist, parasitics and the final timing report
final: $(B)/final.odb

$(B)/final.stamp: FORCE $(B)/eco_route.odb flow/common/finish.tcl $(BANK_SDC) $(OPENROAD_CLOCKED)
	$(call stamp,$(FILL_CELLS) $(RCX_RULES) $(THREADS))

$(B)/final.odb $(B)/final.def $(B)/final.v $(B)/final.spef &: $(B)/final.stamp
	$(call openroad_stage,flow/common/finish.tcl,$(TWO_CORNERS) FINISH_STAGE=eco_route)

# GDS with the platform's layer map. The SRAMs have no layout and stay
# empty cells, so sign-off takes them as black boxes.
gds: $(B)/final.gds

$(B)/final.gds: $(B)/final.def flow/bank/stream.py
	@start=$$SECONDS
	DEF=$< GDS=$@ TECH=$(KLAYOUT_TECH) LEFS="$(LEF_FILES)" CELL_GDS="$(CELL_GDS)" ALLOW_EMPTY="$(BANK_MACRO)" \
	  klayout -b -r flow/bank/stream.py > $(B)/logs/gds.log 2>&1 || { tail -n 20 $(B)/logs/gds.log; exit 1; }
	echo "gds: $$((SECONDS - start)) s" | tee -a $(B)/logs/times.log

# Views for the top: LEF, Liberty a corner in a session of its own, netlist,
# SPEF and the SDC that the Liberty was written with
V := $(B)/views
VIEW_CORNERS := slow fast typical
views: $(foreach corner,$(VIEW_CORNERS),$(V)/milkfish_bank_$(corner).lib) $(V)/milkfish_bank.lef \
  $(V)/milkfish_bank.v $(V)/milkfish_bank.spef

view_libs_slow := $(SLOW_CELL_LIBS) $(BANK_MACRO_LIB)
view_libs_fast := $(FAST_CELL_LIBS) $(BANK_MACRO_LIB)
view_libs_typical := $(TYPICAL_CELL_LIBS) $(BANK_MACRO_LIB)

$(V)/milkfish_bank_%.lib: $(B)/final.odb $(B)/final.spef flow/common/views.tcl $(BANK_SDC) \
  $(SLOW_CELL_LIBS) $(FAST_CELL_LIBS) $(TYPICAL_CELL_LIBS)
	$(call openroad_stage,flow/common/views.tcl,VIEW_CORNER=$* VIEW_DB=$(B)/final.odb VIEW_SPEF=$(B)/final.spef \
	  VIEW_DIR=$(V) LIB_FILES="$(view_libs_$*)")

$(V)/milkfish_bank.lef: $(B)/final.odb flow/common/abstract_lef.tcl
	$(call openroad_stage,flow/common/abstract_lef.tcl,VIEW_DB=$< VIEW_DIR=$(V))

$(V)/milkfish_bank.v $(V)/milkfish_bank.spef &: $(V)/milkfish_bank_slow.lib
	@test -s $(V)/milkfish_bank.v
	cp $(B)/final.spef $(V)/milkfish_bank.spef

# scan chain order for the shift simulation
scan-order: $(V)/scan_chains.tsv

$(V)/scan_chains.tsv: $(B)/final.odb flow/bank/scan_order.tcl
	@mkdir -p $(V)
	$(call openroad_stage,flow/bank/scan_order.tcl,SCAN_ORDER=$@)

# congestion map at global route and the routed partition, small enough to
# commit. CONGESTION_DB and CONGESTION_REPORT can point at another run.
bank-pictures: runs/bank_congestion.png runs/bank_route.png

CONGESTION_DB ?= $(B)/global_route.odb
CONGESTION_GUIDES ?= $(B)/route.guide
CONGESTION_PICTURE ?= runs/bank_congestion.png

runs/bank_congestion.png: $(B)/global_route.odb flow/bank/congestion.py flow/bank/congestion_picture.py
	@CONGESTION_DB=$(CONGESTION_DB) GUIDES=$(CONGESTION_GUIDES) SHAPES=$(B)/congestion.shapes \
	  openroad -python -no_splash -exit flow/bank/congestion.py 2>&1 | grep "^congestion"
	SHAPES=$(B)/congestion.shapes PICTURE=$(CONGESTION_PICTURE) klayout -b -r flow/bank/congestion_picture.py
	ls -l $(CONGESTION_PICTURE)

runs/bank_route.png: $(B)/final.def flow/bank/route_picture.py
	@DEF=$< PICTURE=$@ LEFS="$(LEF_FILES)" TECH=$(KLAYOUT_TECH) klayout -b -r flow/bank/route_picture.py > $(B)/logs/route_picture.log 2>&1
	ls -l $@

# Static drop map from a sign-off run's voltage file. DROP_WINDOW (x0 y0 x1
# y1 in um) shows a part of the die.
DROP_VOLTAGE ?= build/so_ir/ir/VDD.voltage.csv
DROP_PICTURE ?= runs/bank_drop.png
DROP_WINDOW ?=

bank-drop-picture: $(B)/final.def flow/bank/drop_picture.py
	@VOLTAGE=$(DROP_VOLTAGE) DEF=$< LEFS="$(LEF_FILES)" PICTURE=$(DROP_PICTURE) WINDOW="$(DROP_WINDOW)" \
	  klayout -b -r flow/bank/drop_picture.py
	ls -l $(DROP_PICTURE)

# layout picture of the placed partition
picture: runs/bank_place.png

runs/bank_place.png: $(B)/placed.odb flow/bank/picture.tcl flow/bank/picture.py
	@openroad -no_init -no_splash -exit flow/bank/picture.tcl > $(B)/logs/picture.log 2>&1
	PICTURE=$@ klayout -b -r flow/bank/picture.py
	ls -l $@

# floorplan and scan targets on a database
CHECK_DB ?= $(B)/placed.odb
FLOORPLAN_CHECK = openroad -python -no_splash -exit scripts/check_floorplan.py \
  --db $(1) --config flow/bank/config.mk

check-floorplan: $(CHECK_DB)
	@$(call FLOORPLAN_CHECK,$(CHECK_DB))

# CI: synthesis through global placement, each mode's SDC, then the floorplan check
ci-flow: $(B)/global_place.odb
	@for sdc in $(BANK_MODE_SDCS); do
	  if ! SDC=$$sdc openroad -no_init -no_splash -exit flow/bank/check_mode.tcl > $(B)/logs/check_mode.log 2>&1; then
	    tail -n 20 $(B)/logs/check_mode.log
	    exit 1
	  fi
	  tail -n 1 $(B)/logs/check_mode.log
	done
	$(call FLOORPLAN_CHECK,$(B)/global_place.odb)

# The checker must refuse a floorplan with a mirrored macro turned round and
# a pin moved off the north edge.
test-checks: $(B)/global_place.odb
	@openroad -no_init -no_splash -exit tests/cases/floorplan_bad.tcl > $(B)/logs/floorplan_bad.log 2>&1
	if $(call FLOORPLAN_CHECK,$(B)/floorplan_bad.odb) > $(B)/logs/floorplan_bad.check 2>&1; then
	  cat $(B)/logs/floorplan_bad.check
	  echo "test-checks: the checker passed a bad floorplan"
	  exit 1
	fi
	grep -q "FAIL orientation" $(B)/logs/floorplan_bad.check
	grep -q "FAIL pin side" $(B)/logs/floorplan_bad.check
	grep "FAIL" $(B)/logs/floorplan_bad.check
	echo "test-checks: the bad floorplan was refused as expected"

clean-bank:
	rm -rf $(B)

# the top level's targets
include flow/top/top.mk
include flow/flat.mk

# CI and the protocol models
include flow/ci.mk
include flow/checks.mk
include flow/targets.mk
include flow/signoff.mk
include flow/handoff.mk

FORCE:
