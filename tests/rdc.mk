# ----------------------------------------------------------------------------
# rdc.mk : structural reset-domain crossing check
# ----------------------------------------------------------------------------

RDC            := build/rdc
RDC_LEVELS     := rx_bank rx_steer
RDC_CELLS      := tb/models/AND2x2_ASAP7_75t_R.sv tests/rdc/blackboxes.sv
# clk_axi is clk_core halved with aligned edges, so the two are one timing domain
RDC_RELATED    := --related clk_axi=clk_core

.PHONY: rdc-check rdc-check-bad

# $(call rdc_netlist,TOP,FILES,OUT): flattened netlist, test ports held at 0
define rdc_netlist
@mkdir -p $(dir $(3))
TMPDIR=/tmp yosys -q -l $(3:.json=.log) -p "read_slang $(2) --top $(1); proc; flatten; \
    connect -set test_mode 1'b0; connect -set scan_en 1'b0; opt_expr; \
    memory -nomap; memory_map; opt_expr; opt_clean; write_json $(3)"
endef

rdc-check:
	@status=0; \
	for level in $(RDC_LEVELS); do \
	    files="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$$level.json)"; \
	    $(MAKE) --no-print-directory rdc-netlist RDC_TOP=$$level RDC_FILES="$$files $(RDC_CELLS)" || exit 1; \
	    python3 tests/rdc/rdc_check.py --netlist $(RDC)/$$level/netlist.json --top $$level \
	        --allow tests/rdc/allow_$$level.txt $(RDC_RELATED) > $(RDC)/$$level/report.txt 2>&1 || status=1; \
	    grep -E '^(reset|FAULT|unused|[0-9]+ register|rdc-check)' $(RDC)/$$level/report.txt | head -80; \
	done; \
	exit $$status

.PHONY: rdc-netlist
rdc-netlist:
	$(call rdc_netlist,$(RDC_TOP),$(RDC_FILES),$(RDC)/$(RDC_TOP)/netlist.json)

# The check must fail on a register kept through a reset that loads from one
# the reset clears part-way through a cycle.
RDC_BAD        := $(RDC)/bad

rdc-check-bad:
	@$(MAKE) --no-print-directory rdc-netlist RDC_TOP=rdc_bad \
	    RDC_FILES="tests/cases/rdc_bad/rdc_bad.sv $(RDC_CELLS) rtl/rx_reset_sync.sv" RDC=$(RDC_BAD)
	@status=0; python3 tests/rdc/rdc_check.py --netlist $(RDC_BAD)/rdc_bad/netlist.json --top rdc_bad \
	    > $(RDC_BAD)/report.txt 2>&1 || status=$$?; \
	cat $(RDC_BAD)/report.txt; \
	if [ $$status = 0 ]; then echo "FAIL: rdc-check passed the bad case"; exit 1; fi; \
	if [ $$status != 1 ]; then echo "FAIL: rdc-check did not run (exit $$status)"; exit 1; fi; \
	grep -q '^FAULT rst_n (clk): kept \[D\] from pointer' $(RDC_BAD)/report.txt \
	    || { echo "FAIL: rdc-check did not report the kept register"; exit 1; }; \
	grep -q '^FAULT.*gated' $(RDC_BAD)/report.txt \
	    || { echo "FAIL: rdc-check did not report the gated register"; exit 1; }; \
	if grep -q '^FAULT.*held' $(RDC_BAD)/report.txt; then echo "FAIL: rdc-check reported the register behind the clocked reset"; exit 1; fi; \
	echo "   failed as it should"
