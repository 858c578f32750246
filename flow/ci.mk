# CI: the README's test command. Each step prints PASS or FAIL, and the last
# line counts them.

.PHONY: ci ci-signoff ci-early model

CI_OUT := build/ci
CI_LEVELS := milkfish_tla milkfish_bank
CI_GROUPS ?= lock,design,bench,mutants

ci:
	@mkdir -p $(CI_OUT)
	passed=0
	failed=0
	step() {
	  local name=$$1
	  shift
	  echo "== $$name"
	  if "$$@" > $(CI_OUT)/$$name.log 2>&1; then
	    echo "PASS $$name"
	    passed=$$((passed + 1))
	  else
	    tail -n 30 $(CI_OUT)/$$name.log
	    echo "FAIL $$name"
	    failed=$$((failed + 1))
	  fi
	}
	for level in $(CI_LEVELS); do
	  step signoff-$$level signoff run signoff/$$level.toml --only $(CI_GROUPS) --out $(CI_OUT)/signoff-$$level
	  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" $(CI_OUT)/signoff-$$level.log || true
	done
	step flow-bank $(MAKE) --no-print-directory ci-flow
	step checks-fail-on-bad-input $(MAKE) --no-print-directory test-checks
	step early-milkfish_bank signoff run signoff/milkfish_bank.toml --early $(B)/global_place.odb --out $(CI_OUT)/early-milkfish_bank
	step synth-milkfish_tla $(MAKE) --no-print-directory top-synth
	step early-milkfish_tla signoff run signoff/milkfish_tla.toml --early $(T)/synth.v --out $(CI_OUT)/early-milkfish_tla
	echo "$$passed passed, $$failed failed"
	test $$failed -eq 0

# protocol models, outside CI
model:
	model/run_bank_model.sh
	model/run_directory_model.sh
