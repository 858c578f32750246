# Whole build and sign-off of both levels, outside CI. Each level's flow
# runs in a make of its own, so that the top reads the partition's views
# once they exist. A failed build stops the target. After the builds, every
# check runs even when an earlier one fails, and the last line counts them.

.PHONY: signoff

SIGNOFF_CORES := 8

signoff:
	@passed=0
	failed=0
	step() {
	  local name=$$1
	  shift
	  local start=$$SECONDS
	  mkdir -p build/logs
	  echo "== $$name"
	  if "$$@" > build/logs/$$name.log 2>&1; then
	    echo "PASS $$name $$((SECONDS - start)) s"
	    passed=$$((passed + 1))
	  else
	    tail -n 20 build/logs/$$name.log
	    echo "FAIL $$name $$((SECONDS - start)) s"
	    failed=$$((failed + 1))
	    return 1
	  fi
	}
	step build-milkfish_bank $(MAKE) --no-print-directory all
	step build-milkfish_tla $(MAKE) --no-print-directory top-gds top-sources
	step signoff-milkfish_bank signoff run signoff/milkfish_bank.toml -j $(SIGNOFF_CORES) --record || true
	grep -E "^SIGNOFF" build/logs/signoff-milkfish_bank.log || true
	step signoff-milkfish_tla signoff run signoff/milkfish_tla.toml -j $(SIGNOFF_CORES) --record || true
	grep -E "^SIGNOFF" build/logs/signoff-milkfish_tla.log || true
	for check in check-floorplan top-check xstate-check scan-shift top-scan-shift flat-timing target-check; do
	  step $$check $(MAKE) --no-print-directory $$check CHECK_DB=$(B)/final.odb TOP_CHECK_DB=$(T)/final.odb || true
	done
	step xstate-check-yosys $(MAKE) --no-print-directory xstate-check XSTATE_ELABORATION=yosys || true
	echo "$$passed passed, $$failed failed"
	test $$failed -eq 0
