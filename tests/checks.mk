# ----------------------------------------------------------------------------
# checks.mk : scan shift and reset simulations
# ----------------------------------------------------------------------------

include tools/sim.mk

CHECKS         := build/checks
CHECK_THREADS  := 4
FLOW_OUT       := build/flow

CELL_KIT       := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(CHECKS)/models
REGFILE_MODEL  := tb/models/fakeregfile_128x64.sv

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad sim-models

# The layout flow may be running beside these checks: they read its outputs
# and never name them as prerequisites, so that make does not rebuild them.
scan-sim scan-sim-bad reset-sim reset-sim-bad sim-models: override THREADS = $(CHECK_THREADS)
scan-sim scan-sim-bad reset-sim reset-sim-bad sim-models: override SIM_THREADS = $(CHECK_THREADS)

sim-models:
	@python3 tests/scan/cell_models.py --kit $(CELL_KIT) --out $(CELL_MODELS)

# $(call simulate,DIR,COMMAND): run into DIR/sim.log, exit status in DIR/status
define simulate
@echo "== $(1)"
@start=$$(date +%s); status=0; \
$(2) > $(1)/sim.log 2>&1 || status=$$?; \
echo $$status > $(1)/status; \
echo "   exit $$status, $$(( $$(date +%s) - start )) s"
endef

# $(call verdict,DIR,WORD): print the summary, pass only on "WORD: PASS"
define verdict
@grep -E '^(MISS|chain |  *[0-9]+  |[a-zA-Z -]+ halves|[0-9]+ cycles)|$(2):|ERROR' $(1)/sim.log | head -60; \
grep -q '^$(2): PASS' $(1)/sim.log && [ "$$(cat $(1)/status)" = 0 ]
endef

# $(call expect_failure,DIR,WORD,PATTERN): the run must fail and print PATTERN
define expect_failure
@grep '^MISS.*scan_out' $(1)/sim.log | head -2; grep '^MISS' $(1)/sim.log | grep -v scan_out | head -4; \
grep -E ' FAIL$$|^$(2):' $(1)/sim.log
@if grep -q '^$(2): PASS' $(1)/sim.log || [ "$$(cat $(1)/status)" = 0 ]; then \
    echo "FAIL: $(1) passed"; exit 1; fi
@grep -q '$(3)' $(1)/sim.log || { echo "FAIL: $(1) did not report '$(3)'"; exit 1; }
@echo "   failed as it should"
endef

# $(call file_list,OUT,FILES): absolute paths, one a line
define file_list
mkdir -p $(dir $(1)); for file in $(2); do realpath $$file; done > $(1)
endef

# ================================================================ scan shift
# Every chain of each level is shifted in its placed netlist. At the top the
# banks are their own placed netlists, so chains 0 to 15 are shifted whole.
SCAN_STAGE     ?= final
SCAN           := $(CHECKS)/scan
SCAN_BANK      := $(SCAN)/rx_bank
SCAN_TOP       := $(SCAN)/rx_steer

# Bank N takes the top's scan ports 4N to 4N+3.
bank_block      = --block u_bank$(1):rx_bank:$(SCAN_BANK)/netlist.v:$(SCAN_BANK)/scan_chains.txt:4:$(2)
SCAN_BLOCKS    := $(call bank_block,0,0) $(call bank_block,1,4) $(call bank_block,2,8) $(call bank_block,3,12)

# $(call scan_netlist,LEVEL)
define scan_netlist
@tests/scan/snapshot.sh $(FLOW_OUT)/$(1) $(SCAN_STAGE) $(SCAN)/$(1)
@DB_FILE=$(SCAN)/$(1)/placed.odb NETLIST_FILE=$(SCAN)/$(1)/netlist.v \
    $(PNR_RUN) tests/scan/write_netlist.tcl > $(SCAN)/$(1)/netlist.log 2>&1 \
    || { tail -20 $(SCAN)/$(1)/netlist.log; exit 1; }
endef

# $(call scan_run,DIR,NETLISTS)
define scan_run
@$(call file_list,$(1)/files.f,$(REGFILE_MODEL) $(2) tests/scan/scan_shift_tb.sv)
@cat $(CELL_MODELS)/files.f $(1)/files.f > $(1)/all.f
$(call simulate,$(1),$(call sim_netlist,$(1)/all.f,scan_shift_tb,$(1)))
endef

scan-sim: sim-models
	@rm -rf $(SCAN_BANK) $(SCAN_TOP)
	$(call scan_netlist,rx_bank)
	$(call scan_netlist,rx_steer)
	python3 tests/scan/scan_bench.py --module rx_bank --netlist $(SCAN_BANK)/netlist.v \
	    --chains $(SCAN_BANK)/scan_chains.txt --summary $(SCAN_BANK)/scan_summary.txt --out $(SCAN_BANK)
	python3 tests/scan/scan_bench.py --module rx_steer --netlist $(SCAN_TOP)/netlist.v \
	    --chains $(SCAN_TOP)/scan_chains.txt --summary $(SCAN_TOP)/scan_summary.txt \
	    $(SCAN_BLOCKS) --out $(SCAN_TOP)
	$(call scan_run,$(SCAN_BANK),$(SCAN_BANK)/netlist.v)
	$(call verdict,$(SCAN_BANK),scan-shift)
	$(call scan_run,$(SCAN_TOP),$(SCAN_BANK)/netlist.v $(SCAN_TOP)/netlist.v)
	$(call verdict,$(SCAN_TOP),scan-shift)

# The bench must fail on the bank with one flop bypassed in the netlist, once
# at a scan flop and once at a flop behind a scan mux, and with two
# neighbours swapped in the chain list. Reads the bank snapshot of the last
# scan-sim.
SCAN_BAD       := $(SCAN)/bad
BAD_CHAIN      := 1
BAD_POSITION   := 800

scan-sim-bad: sim-models
	@test -f $(SCAN_BANK)/netlist.v || { echo "no bank snapshot: run make scan-sim first"; exit 1; }
	@rm -rf $(SCAN_BAD)
	python3 tests/scan/break_chain.py bypass --netlist $(SCAN_BANK)/netlist.v \
	    --chains $(SCAN_BANK)/scan_chains.txt --chain $(BAD_CHAIN) --position $(BAD_POSITION) \
	    --out $(SCAN_BAD)/bypass/netlist.v
	python3 tests/scan/scan_bench.py --module rx_bank --netlist $(SCAN_BAD)/bypass/netlist.v \
	    --chains $(SCAN_BANK)/scan_chains.txt --summary $(SCAN_BANK)/scan_summary.txt --out $(SCAN_BAD)/bypass
	$(call scan_run,$(SCAN_BAD)/bypass,$(SCAN_BAD)/bypass/netlist.v)
	$(call expect_failure,$(SCAN_BAD)/bypass,scan-shift,chain $(BAD_CHAIN) scan_out)
	python3 tests/scan/break_chain.py bypass --behind-mux --netlist $(SCAN_BANK)/netlist.v \
	    --chains $(SCAN_BANK)/scan_chains.txt --chain $(BAD_CHAIN) --position $(BAD_POSITION) \
	    --out $(SCAN_BAD)/mux/netlist.v
	python3 tests/scan/scan_bench.py --module rx_bank --netlist $(SCAN_BAD)/mux/netlist.v \
	    --chains $(SCAN_BANK)/scan_chains.txt --summary $(SCAN_BANK)/scan_summary.txt --out $(SCAN_BAD)/mux
	$(call scan_run,$(SCAN_BAD)/mux,$(SCAN_BAD)/mux/netlist.v)
	$(call expect_failure,$(SCAN_BAD)/mux,scan-shift,chain $(BAD_CHAIN) scan_out)
	python3 tests/scan/break_chain.py swap --chains $(SCAN_BANK)/scan_chains.txt \
	    --chain $(BAD_CHAIN) --position $(BAD_POSITION) --out $(SCAN_BAD)/swap/scan_chains.txt
	python3 tests/scan/scan_bench.py --module rx_bank --netlist $(SCAN_BANK)/netlist.v \
	    --chains $(SCAN_BAD)/swap/scan_chains.txt --summary $(SCAN_BANK)/scan_summary.txt --out $(SCAN_BAD)/swap
	$(call scan_run,$(SCAN_BAD)/swap,$(SCAN_BANK)/netlist.v)
	$(call expect_failure,$(SCAN_BAD)/swap,scan-shift,chain $(BAD_CHAIN) position $(BAD_POSITION))

# ================================================================ reset
# Four-state runs from an unknown start: the RTL, then the synthesized top
# with the synthesized banks.
RESET          := $(CHECKS)/reset
RESET_RTL      := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/rx_steer.json)
RESET_MODELS   := tb/models/AND2x2_ASAP7_75t_R.sv tb/models/ICGx1_ASAP7_75t_R.sv $(REGFILE_MODEL)
RESET_TRAFFIC  ?= 1500

# $(call reset_run,DIR,FILES,RUN,CELL_LIST): RUN is sim_rtl or sim_netlist
define reset_run
@$(call file_list,$(1)/files.f,$(2) tests/reset/reset_tb.sv)
@cat $(4) $(1)/files.f > $(1)/all.f
$(call simulate,$(1),$(call $(3),$(1)/all.f,reset_tb,,+traffic=$(RESET_TRAFFIC)))
endef

reset-sim: sim-models
	@rm -rf $(RESET)/rtl $(RESET)/netlist
	$(call reset_run,$(RESET)/rtl,$(RESET_RTL) $(RESET_MODELS),sim_rtl)
	$(call verdict,$(RESET)/rtl,reset-sim)
	@mkdir -p $(RESET)/netlist
	@for level in rx_bank rx_steer; do \
	    test -f $(FLOW_OUT)/$$level/synth/netlist.v || { echo "missing $(FLOW_OUT)/$$level/synth/netlist.v"; exit 1; }; \
	    cp $(FLOW_OUT)/$$level/synth/netlist.v $(RESET)/netlist/$$level.v; \
	done
	$(call reset_run,$(RESET)/netlist,$(REGFILE_MODEL) $(RESET)/netlist/rx_bank.v $(RESET)/netlist/rx_steer.v,sim_netlist,$(CELL_MODELS)/files.f)
	$(call verdict,$(RESET)/netlist,reset-sim)

# The same run must fail on a copy of the bank's output stage whose channel
# valids keep no reset. The port copy of the valids follows full_valid within
# a cycle, so full_valid loses its reset.
RESET_BAD      := $(RESET)/bad
RESET_BAD_FILE := rtl/rx_bank_out.sv
RESET_BAD_REG  := full_valid

reset-sim-bad: sim-models
	@rm -rf $(RESET_BAD)
	python3 tests/reset/drop_reset.py $(RESET_BAD_FILE) $(RESET_BAD_REG) $(RESET_BAD)/$(notdir $(RESET_BAD_FILE))
	$(call reset_run,$(RESET_BAD),$(patsubst $(RESET_BAD_FILE),$(RESET_BAD)/$(notdir $(RESET_BAD_FILE)),$(RESET_RTL)) $(RESET_MODELS),sim_rtl)
	$(call expect_failure,$(RESET_BAD),reset-sim,MISS.*_valid)
