# Hand-off views of both levels for chip integration

.PHONY: handoff handoff-check

HANDOFF := build/handoff
HANDOFF_THREADS := 4
HANDOFF_LEVELS := milkfish_bank milkfish_tla
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Final databases. Each level's GDS, SPEF and the top's bump sites are read
# from the same folder. They are hashed into the stamps, never made
# prerequisites, so that no hand-off target starts a level's flow, and a
# missing one fails the stamp.
HANDOFF_BANK_DB ?= $(B)/final.odb
HANDOFF_TOP_DB ?= $(T)/final.odb
handoff_db_milkfish_bank = $(HANDOFF_BANK_DB)
handoff_db_milkfish_tla = $(HANDOFF_TOP_DB)
handoff_file = $(dir $(handoff_db_$(1)))$(2)

# Liberty of the cells and macros at each corner. The top's netlist holds
# the partitions, which it times with their own hand-off views.
handoff_cells_slow := $(SLOW_CELL_LIBS)
handoff_cells_typical := $(TYPICAL_CELL_LIBS)
handoff_cells_fast := $(FAST_CELL_LIBS)
handoff_libs_milkfish_bank = $(handoff_cells_$(1)) $(BANK_MACRO_LIB)
handoff_libs_milkfish_tla = $(handoff_cells_$(1)) $(TOP_MACRO_LIB) $(HANDOFF)/milkfish_bank/milkfish_bank_$(1).lib

# The top's abstract carries its M8 and M9 mesh, the bump sites and the keep-out
handoff_lef_milkfish_tla = LEF_SUPPLY_LAYERS="M8 M9" BUMP_SITES=$(call handoff_file,milkfish_tla,bump_sites.txt) \
  KEEPOUT=$(TOP_KEEPOUT)
handoff_layout_milkfish_tla = $(call handoff_file,milkfish_tla,bump_sites.txt)

handoff_env = THREADS=$(HANDOFF_THREADS) DESIGN=$(1) VIEW_DB=$(handoff_db_$(1)) \
  VIEW_SPEF=$(call handoff_file,$(1),final.spef) VIEW_DIR=$(HANDOFF)/$(1)

handoff: $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level), \
  .gds .lef .pins.tsv .v .spef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)))

define handoff_level
# timing views: Liberty, netlist, SPEF and SDC
$(HANDOFF)/$(1)/timing.stamp: FORCE flow/common/setup.tcl flow/common/views.tcl flow/common/mode_sdc.tcl \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) \
  $(sort $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs_$(1),$(corner))))
	$$(call stamp,$(HANDOFF_THREADS),$(handoff_db_$(1)) $(call handoff_file,$(1),final.spef))

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/$(1)_slow.lib
	@test -s $$@

$(HANDOFF)/$(1)/$(1).spef: $(HANDOFF)/$(1)/timing.stamp
	cp $(call handoff_file,$(1),final.spef) $$@

# layout views: GDS, LEF and pin list
$(HANDOFF)/$(1)/layout.stamp: FORCE flow/common/abstract_lef.tcl
	$$(call stamp,$(handoff_lef_$(1)),$(handoff_db_$(1)) $(call handoff_file,$(1),final.gds) $(handoff_layout_$(1)))

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).pins.tsv &: $(HANDOFF)/$(1)/layout.stamp
	$$(call openroad_stage,flow/common/abstract_lef.tcl,$(call handoff_env,$(1)) $(handoff_lef_$(1)),$(HANDOFF))

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/layout.stamp
	cp $(call handoff_file,$(1),final.gds) $$@
endef

# Liberty of one corner, in a session that loads that corner alone
define handoff_liberty
$(HANDOFF)/$(1)/$(1)_$(2).lib: $(HANDOFF)/$(1)/timing.stamp
	$$(call openroad_stage,flow/common/views.tcl,$(call handoff_env,$(1)) VIEW_CORNER=$(2) \
	  SDC=constraints/$(1).func.sdc LIB_FILES="$(call handoff_libs_$(1),$(2))",$(HANDOFF))
endef

define handoff_mode
$(HANDOFF)/$(1)/$(1).$(2).sdc: $(HANDOFF)/$(1)/timing.stamp
	$$(call openroad_stage,flow/common/mode_sdc.tcl,$(call handoff_env,$(1)) VIEW_MODE=$(2) SDC=constraints/$(1).$(2).sdc \
	  LIB_FILES="$(call handoff_libs_$(1),slow)" FAST_LIB_FILES="$(call handoff_libs_$(1),fast)",$(HANDOFF))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

# Read-back in fresh sessions: each LEF in OpenROAD, and each Liberty with
# its netlist in OpenSTA, in the func mode at every corner and in the shift
# mode at SS. It reads what make handoff wrote and builds nothing, so a
# missing view fails its session.
HANDOFF_CHECK_SESSIONS := slow.func typical.func fast.func slow.shift
handoff_check_lef_milkfish_bank := HANDOFF_SUPPLY_LAYERS=M5
handoff_check_lef_milkfish_tla := HANDOFF_SUPPLY_LAYERS="M8 M9" KEEPOUT=$(TOP_KEEPOUT) HANDOFF_KEEPOUT_LAYERS="M1 M2 M3 M4 M5"

handoff_check_lef = check lef.$(1) env DESIGN=$(1) TECH_LEF=$(TECH_LEF) HANDOFF_LEF=$(HANDOFF)/$(1)/$(1).lef \
  HANDOFF_PINS=$(HANDOFF)/$(1)/$(1).pins.tsv $(handoff_check_lef_$(1)) \
  openroad -no_init -no_splash -exit scripts/handoff_lef.tcl;

handoff_check_timing = check timing.$(1).$(2) env DESIGN=$(1) HANDOFF_CORNER=$(basename $(2)) \
  HANDOFF_MODE=$(subst .,,$(suffix $(2))) HANDOFF_LIBS="$(call handoff_libs_$(1),$(basename $(2)))" \
  HANDOFF_LIB=$(HANDOFF)/$(1)/$(1)_$(basename $(2)).lib HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)$(suffix $(2)).sdc HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
  sta -no_init -no_splash -exit scripts/handoff_timing.tcl;

handoff-check: $(SLOW_CELL_LIBS) $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS)
	@mkdir -p $(HANDOFF)/logs
	passed=0
	failed=0
	check() {
	  local name=$$1 start=$$SECONDS
	  shift
	  echo "== $$name"
	  if "$$@" > $(HANDOFF)/logs/check.$$name.log 2>&1; then
	    passed=$$((passed + 1))
	  else
	    failed=$$((failed + 1))
	  fi
	  grep -E "^(read|FAIL|handoff_check)" $(HANDOFF)/logs/check.$$name.log || tail -n 5 $(HANDOFF)/logs/check.$$name.log
	  echo "$$name: $$((SECONDS - start)) s"
	}
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_check_lef,$(level)) \
	  $(foreach session,$(HANDOFF_CHECK_SESSIONS),$(call handoff_check_timing,$(level),$(session))))
	echo "handoff-check: $$passed passed, $$failed failed"
	test $$failed -eq 0
