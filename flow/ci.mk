# CI: the README's test command. Each step prints PASS or FAIL, and the last
# line counts them.

.PHONY: ci ci-signoff ci-early model

CI_OUT := build/ci
CI_LEVELS := milkfish_tla milkfish_bank
CI_GROUPS ?= lock,design,bench,mutants,coverage

# Three lanes run side by side: the sign-off groups of each level, and the
# partition's flow. Once that is through global placement, its checks and
# the top's synthesis, which reads the partition's floorplan, follow side by
# side. Steps within a lane keep their order, and a lane stops at its first
# failure, because its later steps need the earlier ones' products.
ci:
	@mkdir -p $(CI_OUT)
	rm -f $(CI_OUT)/*.status $(CI_OUT)/*.log
	step() {
	  local name=$$1
	  shift
	  local start=$$SECONDS
	  if "$$@" > $(CI_OUT)/$$name.log 2>&1; then
	    echo "PASS $$name $$((SECONDS - start)) s" > $(CI_OUT)/$$name.status
	  else
	    echo "FAIL $$name $$((SECONDS - start)) s" > $(CI_OUT)/$$name.status
	    return 1
	  fi
	}
	for level in $(CI_LEVELS); do
	  step signoff-$$level signoff run signoff/$$level.toml --only $(CI_GROUPS) --out $(CI_OUT)/signoff-$$level &
	done
	{ step flow-bank $(MAKE) --no-print-directory ci-flow &&
	  { { step checks-fail-on-bad-input $(MAKE) --no-print-directory test-checks &&
	      step early-milkfish_bank signoff run signoff/milkfish_bank.toml --early $(B)/global_place.odb --out $(CI_OUT)/early-milkfish_bank; } &
	    { step synth-milkfish_tla $(MAKE) --no-print-directory top-synth &&
	      step early-milkfish_tla signoff run signoff/milkfish_tla.toml --early $(T)/synth.v --out $(CI_OUT)/early-milkfish_tla; } &
	    wait; }; } &
	wait
	passed=0
	failed=0
	for name in signoff-milkfish_tla signoff-milkfish_bank flow-bank checks-fail-on-bad-input early-milkfish_bank \
	  synth-milkfish_tla early-milkfish_tla; do
	  echo "== $$name"
	  if [ ! -f $(CI_OUT)/$$name.log ]; then
	    echo "FAIL $$name: not run, an earlier step of its lane failed"
	    failed=$$((failed + 1))
	    continue
	  fi
	  case $$name in
	    signoff-*|early-*) grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" $(CI_OUT)/$$name.log || true ;;
	  esac
	  if grep -q "^PASS" $(CI_OUT)/$$name.status 2>/dev/null; then
	    cat $(CI_OUT)/$$name.status
	    passed=$$((passed + 1))
	  else
	    tail -n 30 $(CI_OUT)/$$name.log
	    echo "FAIL $$name"
	    failed=$$((failed + 1))
	  fi
	done
	echo "$$passed passed, $$failed failed"
	test $$failed -eq 0

# protocol models, outside CI
model:
	model/run_bank_model.sh
	model/run_directory_model.sh
