# Cell, SLVT, macro and IR drop targets across both levels

.PHONY: target-check test-target-check

TARGET_BANK_DB ?= build/milkfish_bank/final.odb
TARGET_TOP_DB ?= build/milkfish_tla/final.odb
TARGET_BANK_REPORT ?= build/signoff/milkfish_bank/report.json
TARGET_TOP_REPORT ?= build/signoff/milkfish_tla/report.json
TARGET_OUT ?= build/checks/targets

TARGET_CHECK = openroad -python -no_splash -exit scripts/check_targets.py \
  --bank-db $(TARGET_BANK_DB) --top-db $(TARGET_TOP_DB) --bank-report $(1) --top-report $(2) \
  --bank-limits signoff/milkfish_bank.limits.toml --top-limits signoff/milkfish_tla.limits.toml

# The databases and reports are no prerequisites, so that this target never
# starts a flow or a sign-off run. A missing one fails the check.
target-check:
	@$(call TARGET_CHECK,$(TARGET_BANK_REPORT),$(TARGET_TOP_REPORT))

# Drops of 1.4% in the partition and 1.7% at the top add to 3.1% on VDD,
# over the whole budget of 3%
test-target-check:
	@mkdir -p $(TARGET_OUT)
	if $(call TARGET_CHECK,tests/cases/targets_bank_report.json,tests/cases/targets_tla_report.json) \
	  > $(TARGET_OUT)/ir_sum.log 2>&1; then
	  cat $(TARGET_OUT)/ir_sum.log
	  echo "test-target-check: FAIL, the check passed a drop of 3.1% over both levels"
	  exit 1
	fi
	if ! grep "FAIL ir drop sum VDD: 1.400% + 1.700% = 3.100%" $(TARGET_OUT)/ir_sum.log; then
	  grep "ir " $(TARGET_OUT)/ir_sum.log || tail -n 5 $(TARGET_OUT)/ir_sum.log
	  echo "test-target-check: FAIL, the check failed without naming the sum on VDD"
	  exit 1
	fi
	echo "test-target-check: PASS, the sum over both levels was caught"
