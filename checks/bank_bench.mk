# ============================================================================
# bank_bench.mk
# Unit testbench of the register-file code buffer bank
# ============================================================================

# Included by the Makefile after checks/checks.mk, which reads the simulator
# command from tools/

BANK_BENCH_RTL   ?= rtl/rf800/ifu_ram_bank.sv
BANK_BENCH_TOP   := ifu_ram_bank_tb
BANK_BENCH_FILES  = $(BANK_BENCH_RTL) tb/models/fakeregfile_128x64.sv bench_rf800/ifu_ram_bank_tb.sv

# Each wrapper runs in a folder named after its own folder (rf800 for the
# design's), so that runs on other wrappers leave its log alone
BANK_BENCH_WORK  ?= build/bank_bench/$(notdir $(patsubst %/,%,$(dir $(BANK_BENCH_RTL))))
BANK_BENCH_LIST   = $(abspath $(BANK_BENCH_WORK))/files.f
BANK_BENCH_SIM    = $(subst {files},$(BANK_BENCH_LIST),$(subst {top},$(BANK_BENCH_TOP),$(SIM_FOUR_STATE)))

.PHONY: bank-bench

# A run passes only with a zero exit, a pass line and no fail line
bank-bench:
	@mkdir -p $(BANK_BENCH_WORK)
	@printf '%s\n' $(abspath $(BANK_BENCH_FILES)) > $(BANK_BENCH_LIST)
	@cd $(BANK_BENCH_WORK) && $(BANK_BENCH_SIM) > run.log 2>&1; status=$$?; \
	    grep "^BANK_BENCH miss" run.log | head -5; \
	    if [ $$status -eq 0 ] && grep -q "^BANK_BENCH PASS" run.log && ! grep -q "^BANK_BENCH FAIL" run.log; then \
	        echo "CHECK bank_bench PASS $(BANK_BENCH_RTL): $$(sed -n 's/^BANK_BENCH PASS //p' run.log)"; \
	    else \
	        tail -3 run.log; \
	        echo "CHECK bank_bench FAIL $(BANK_BENCH_RTL) (exit $$status, see $(BANK_BENCH_WORK)/run.log)"; \
	        exit 1; \
	    fi
