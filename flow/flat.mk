# Flat timing of the top with its four partitions

.PHONY: flat-timing test-flat-timing

FLAT_OUT ?= build/flat
FLAT_THREADS := 2

# routed netlists, parasitics and placement of both levels
FLAT_TOP_NETLIST ?= $(T)/final.v
FLAT_TOP_SPEF ?= $(T)/final.spef
FLAT_TOP_DEF ?= $(T)/final.def
FLAT_BANK_NETLIST ?= $(B)/final.v
FLAT_BANK_SPEF ?= $(B)/final.spef
FLAT_BANK_LEF ?= $(BANK_TOP_LEF)

# One corner a session. The macros have only a typical view, which serves
# both corners.
FLAT_MACRO_LIBS := $(BANK_MACRO_LIB) $(TOP_MACRO_LIB)
FLAT_SLOW_LIBS := $(SLOW_CELL_LIBS) $(FLAT_MACRO_LIBS)
FLAT_FAST_LIBS := $(FAST_CELL_LIBS) $(FLAT_MACRO_LIBS)
FLAT_SESSIONS := slow.func slow.shift fast.func fast.shift

# paths searched on each side of each partition for the budget report
FLAT_BOUNDARY_PATHS := 1000

FLAT_ENV = FLAT_OUT=$(FLAT_OUT) FLAT_THREADS=$(FLAT_THREADS) FLAT_BOUNDARY_PATHS=$(FLAT_BOUNDARY_PATHS) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TOP_DEF=$(FLAT_TOP_DEF) \
  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF="$(FLAT_BANK_SPEF)" FLAT_BANK_LEF=$(FLAT_BANK_LEF)

# One sta session. The recipe sets corner, mode and libraries in the shell.
define flat_session
FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libraries" \
  FLAT_TOP_SDC=constraints/milkfish_tla.$$mode.sdc FLAT_BANK_SDC=constraints/milkfish_bank.$$mode.sdc $(FLAT_ENV) \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$$corner.$$mode.log 2>&1
endef

flat-timing: $(SLOW_CELL_LIBS) $(FAST_CELL_LIBS)
	@mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/*.rpt $(FLAT_OUT)/*.rows
	failed=0
	run() {
	  local corner=$$1 mode=$$2 libraries=$$3 start=$$SECONDS
	  $(flat_session) || failed=1
	  if [ ! -s $(FLAT_OUT)/$$corner.$$mode.rpt ]; then
	    tail -n 5 $(FLAT_OUT)/$$corner.$$mode.log
	    echo "FAIL the session ended without a report" > $(FLAT_OUT)/$$corner.$$mode.rpt
	    failed=1
	  fi
	  grep -h "^FAIL" $(FLAT_OUT)/$$corner.$$mode.rpt | sed "s/^/$$corner $$mode: /" || true
	  echo "flat-timing $$corner $$mode: $$((SECONDS - start)) s"
	}
	run slow func "$(FLAT_SLOW_LIBS)"
	run slow shift "$(FLAT_SLOW_LIBS)"
	run fast func "$(FLAT_FAST_LIBS)"
	run fast shift "$(FLAT_FAST_LIBS)"
	{
	  echo "Flat timing of milkfish_tla with u_bank0 to u_bank3, extracted parasitics of both levels"
	  echo "Slow corner SS 0.63 V 100 C, fast corner FF 0.77 V 0 C, LVT and SLVT cells."
	  echo "fakeram_256x64 and fakeregfile_32x46 have only a typical view, so figures through them are estimates."
	  echo
	  printf "%-6s %-6s %-6s %9s %11s %10s\n" mode corner check "WNS (ps)" "TNS (ps)" violating
	  cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session).rows) 2> /dev/null || true
	  for session in $(FLAT_SESSIONS); do
	    echo
	    cat $(FLAT_OUT)/$$session.rpt
	  done
	} > $(FLAT_OUT)/flat_timing.rpt
	if [ $$failed -ne 0 ]; then
	  echo "flat-timing: FAIL, see $(FLAT_OUT)/flat_timing.rpt"
	  exit 1
	fi
	echo "flat-timing: PASS, see $(FLAT_OUT)/flat_timing.rpt"

# A partition SPEF that holds one net of its port, as from an extraction
# that stopped early, must be caught for u_bank3. These settings win over
# a command line that names other inputs.
test-flat-timing: override FLAT_OUT := $(FLAT_OUT)/test_unextracted
test-flat-timing: override FLAT_BANK_SPEF := $(foreach partition,0 1 2,$(FLAT_BANK_SPEF)) tests/cases/flat_unextracted.spef

test-flat-timing: $(SLOW_CELL_LIBS)
	@mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/*.rpt
	corner=slow
	mode=func
	libraries="$(FLAT_SLOW_LIBS)"
	if $(flat_session); then
	  tail -n 5 $(FLAT_OUT)/slow.func.log
	  echo "test-flat-timing: FAIL, the check passed u_bank3 without parasitics"
	  exit 1
	fi
	if ! grep "^FAIL parasitics: .*u_bank3" $(FLAT_OUT)/slow.func.log; then
	  grep "^FAIL" $(FLAT_OUT)/slow.func.log || tail -n 5 $(FLAT_OUT)/slow.func.log
	  echo "test-flat-timing: FAIL, the check failed without naming the parasitics of u_bank3"
	  exit 1
	fi
	echo "test-flat-timing: PASS, the missing parasitics of u_bank3 were caught"
