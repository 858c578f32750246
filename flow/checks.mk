# The project's own checks: four-state reset and scan shift

.PHONY: checks xstate-check test-xstate-check scan-shift test-scan-shift top-scan-shift test-top-scan-shift

CHECK_OUT := build/checks
CHECK_THREADS := 2

checks: xstate-check scan-shift top-scan-shift

# four-state reset of the top and of the partition alone. Icarus 13 cannot
# elaborate parts of the RTL, so the check fails there. XSTATE_ELABORATION
# = yosys simulates the RTL as read_slang elaborates it.
XSTATE_ELABORATION ?= icarus

xstate-check:
	@start=$$SECONDS
	failed=0
	for design in milkfish_tla milkfish_bank; do
	  python3 scripts/xstate_check.py --design $$design --out $(CHECK_OUT)/xstate/$$design \
	    --elaboration $(XSTATE_ELABORATION) || failed=1
	done
	echo "xstate-check: $$((SECONDS - start)) s"
	exit $$failed

# The bank's write credit counter without its reset must be caught
test-xstate-check:
	@rm -rf $(CHECK_OUT)/xstate_bad
	mkdir -p $(CHECK_OUT)/xstate_bad
	cp -r rtl $(CHECK_OUT)/xstate_bad/
	patch -s -d $(CHECK_OUT)/xstate_bad -p1 < tests/cases/xstate_no_reset.patch
	if python3 scripts/xstate_check.py --design milkfish_bank --rtl $(CHECK_OUT)/xstate_bad \
	  --out $(CHECK_OUT)/xstate_bad/milkfish_bank --elaboration $(XSTATE_ELABORATION) > $(CHECK_OUT)/xstate_bad/check.log 2>&1; then
	  cat $(CHECK_OUT)/xstate_bad/check.log
	  echo "test-xstate-check: FAIL, the check passed a bank without the credit counter's reset"
	  exit 1
	fi
	if ! grep "xstate: wr_credit is unknown" $(CHECK_OUT)/xstate_bad/check.log; then
	  tail -n 5 $(CHECK_OUT)/xstate_bad/check.log
	  echo "test-xstate-check: FAIL, the check failed without naming wr_credit"
	  exit 1
	fi
	echo "test-xstate-check: PASS, the missing reset was caught"

# scan shift through the latest stitched database of the partition
SCAN_STAGES := global_place placed cts global_route routed final
SCAN_DB ?= $(lastword $(wildcard $(foreach stage,$(SCAN_STAGES),$(B)/$(stage).odb)))

# Netlist and chain order of the database. The order of final.odb is the one
# that scan-order wrote for the views, when it is newer than the database.
# Otherwise the same tracer reads the database through a link named after
# the final stage.
define scan_prepare
mkdir -p $(2)
if [ -z "$(1)" ]; then
  echo "scan_shift: FAIL, $(B) has no placed database"
  exit 1
fi
echo "scan_shift: $(1)"
SCAN_DB=$(1) SCAN_NETLIST=$(2)/milkfish_bank.v openroad -no_init -no_splash -exit scripts/scan_shift.tcl > $(2)/netlist.log 2>&1 \
  || { tail -n 3 $(2)/netlist.log; echo "scan_shift: FAIL, no netlist"; exit 1; }
if [ "$(1)" = "$(B)/final.odb" ] && [ $(V)/scan_chains.tsv -nt $(1) ]; then
  cp $(V)/scan_chains.tsv $(2)/scan_chains.tsv
else
  ln -sfn $(abspath $(1)) $(2)/final.odb
  THREADS=$(CHECK_THREADS) OUT_DIR=$(2) SCAN_ORDER=$(2)/scan_chains.tsv \
    openroad -no_init -no_splash -exit flow/bank/scan_order.tcl > $(2)/order.log 2>&1 \
    || { grep -h "Error" $(2)/order.log; echo "scan_shift: FAIL, the chains of $(1) are not stitched"; exit 1; }
fi
endef

scan-shift:
	@start=$$SECONDS
	$(call scan_prepare,$(SCAN_DB),$(CHECK_OUT)/scan)
	python3 scripts/scan_shift.py --netlist $(CHECK_OUT)/scan/milkfish_bank.v \
	  --order $(CHECK_OUT)/scan/scan_chains.tsv --out $(CHECK_OUT)/scan
	echo "scan-shift: $$((SECONDS - start)) s"

# The middle flop of chain 0 with its SI tied low must be caught
test-scan-shift:
	@$(call scan_prepare,$(SCAN_DB),$(CHECK_OUT)/scan_cut)
	python3 tests/cases/scan_cut.py $(CHECK_OUT)/scan_cut/milkfish_bank.v $(CHECK_OUT)/scan_cut/scan_chains.tsv \
	  $(CHECK_OUT)/scan_cut/milkfish_bank_cut.v
	if python3 scripts/scan_shift.py --netlist $(CHECK_OUT)/scan_cut/milkfish_bank_cut.v \
	  --order $(CHECK_OUT)/scan_cut/scan_chains.tsv --out $(CHECK_OUT)/scan_cut > $(CHECK_OUT)/scan_cut/check.log 2>&1; then
	  cat $(CHECK_OUT)/scan_cut/check.log
	  echo "test-scan-shift: FAIL, the check passed a cut chain"
	  exit 1
	fi
	if ! grep "chain 0: .* FAIL" $(CHECK_OUT)/scan_cut/check.log; then
	  tail -n 5 $(CHECK_OUT)/scan_cut/check.log
	  echo "test-scan-shift: FAIL, the check failed without naming chain 0"
	  exit 1
	fi
	echo "test-scan-shift: PASS, the cut chain was caught"

# Scan shift through the top's latest stitched database, with the final
# partition's netlist in every instance. The top's order is traced through
# each instance by the partition's own order.
TOP_SCAN_DB ?= $(lastword $(wildcard $(foreach stage,$(SCAN_STAGES),$(T)/$(stage).odb)))

# Icarus took 44 minutes on the whole design, so the top runs in Verilator
# with cells built from the Liberty functions.
TOP_SCAN_SIMULATOR ?= verilator

define top_scan_prepare
mkdir -p $(2)
if [ -z "$(1)" ]; then
  echo "scan_shift: FAIL, $(T) has no placed database"
  exit 1
fi
if [ ! -f $(B)/final.odb ]; then
  echo "scan_shift: FAIL, the top needs the partition's final.odb"
  exit 1
fi
$(call scan_prepare,$(B)/final.odb,$(2)/partition)
echo "scan_shift: $(1)"
SCAN_DB=$(1) SCAN_NETLIST=$(2)/milkfish_tla.v openroad -no_init -no_splash -exit scripts/scan_shift.tcl > $(2)/netlist.log 2>&1 \
  || { tail -n 3 $(2)/netlist.log; echo "scan_shift: FAIL, no netlist"; exit 1; }
SCAN_DB=$(1) SCAN_PARTITION_ORDER=$(2)/partition/scan_chains.tsv SCAN_ORDER=$(2)/scan_chains.tsv \
  openroad -no_init -no_splash -exit flow/top/scan_order.tcl > $(2)/order.log 2>&1 \
  || { grep -h "Error" $(2)/order.log; echo "scan_shift: FAIL, the chains of $(1) are not stitched"; exit 1; }
grep "^scan_order: chain" $(2)/order.log
endef

top_scan_shift = python3 scripts/scan_shift.py --design milkfish_tla --simulator $(TOP_SCAN_SIMULATOR) \
  --jobs $(CHECK_THREADS) --liberty $(SLOW_CELL_LIBS) --netlist $(1) $(2)/partition/milkfish_bank.v \
  --order $(2)/scan_chains.tsv --out $(2)

top-scan-shift: $(SLOW_CELL_LIBS)
	@start=$$SECONDS
	$(call top_scan_prepare,$(TOP_SCAN_DB),$(CHECK_OUT)/top_scan)
	$(call top_scan_shift,$(CHECK_OUT)/top_scan/milkfish_tla.v,$(CHECK_OUT)/top_scan)
	echo "top-scan-shift: $$((SECONDS - start)) s"

# The middle flop of the top's own segment of chain 5 with its SI tied low
# must be caught, and every other chain must still pass.
test-top-scan-shift: $(SLOW_CELL_LIBS)
	@start=$$SECONDS
	$(call top_scan_prepare,$(TOP_SCAN_DB),$(CHECK_OUT)/top_scan_cut)
	python3 tests/cases/scan_cut.py --chain 5 $(CHECK_OUT)/top_scan_cut/milkfish_tla.v \
	  $(CHECK_OUT)/top_scan_cut/scan_chains.tsv $(CHECK_OUT)/top_scan_cut/milkfish_tla_cut.v
	if $(call top_scan_shift,$(CHECK_OUT)/top_scan_cut/milkfish_tla_cut.v,$(CHECK_OUT)/top_scan_cut) \
	  > $(CHECK_OUT)/top_scan_cut/check.log 2>&1; then
	  cat $(CHECK_OUT)/top_scan_cut/check.log
	  echo "test-top-scan-shift: FAIL, the check passed a cut chain"
	  exit 1
	fi
	if ! grep "chain 5: .* FAIL" $(CHECK_OUT)/top_scan_cut/check.log; then
	  tail -n 12 $(CHECK_OUT)/top_scan_cut/check.log
	  echo "test-top-scan-shift: FAIL, the check failed without naming chain 5"
	  exit 1
	fi
	if [ "$$(grep -c "chain [0-9]: .* PASS" $(CHECK_OUT)/top_scan_cut/check.log)" != 8 ]; then
	  grep "chain [0-9]: " $(CHECK_OUT)/top_scan_cut/check.log
	  echo "test-top-scan-shift: FAIL, a chain other than 5 failed too"
	  exit 1
	fi
	echo "test-top-scan-shift: PASS, the cut chain was caught ($$((SECONDS - start)) s)"
