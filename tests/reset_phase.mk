# ----------------------------------------------------------------------------
# reset_phase.mk : one-domain resets swept across the core cycle
# ----------------------------------------------------------------------------

PHASE          := build/reset_phase
PHASE_THREADS  := 2
PHASE_SEEDS    ?= 1 2 3 4 5 6 7 8
PHASE_STEPS    ?= 45
PHASE_CASES    ?= ACB
PHASE_ARGS     ?=
PHASE_MODELS   := $(PHASE)/models

.PHONY: reset-phase-sim reset-phase-sim-bad reset-phase-netlists

reset-phase-sim reset-phase-sim-bad reset-phase-netlists: override THREADS = $(PHASE_THREADS)
reset-phase-sim reset-phase-sim-bad reset-phase-netlists: override SIM_THREADS = $(PHASE_THREADS)

# ================================================================ netlists
# Synthesized here rather than taken from the flow, which may be running
# beside this check. The io path is synthesized as a top of its own, with
# clocks only.
PHASE_RTL      := $(call rtl_files,rx_steer)
PHASE_IO_RTL   := rtl/rx_io_path.sv rtl/rx_io_read.sv rtl/rx_io_write.sv
PHASE_BANK_RTL := $(filter rtl/rx_bank%,$(PHASE_RTL))

# $(call phase_synth,DESIGN,SDC,FILES,OUT)
define phase_synth
@mkdir -p $(4)/reports
@echo "== $(4)/netlist.v"
@DESIGN=$(1) RESULTS_DIR=$(4) REPORTS_DIR=$(4)/reports THREADS=$(PHASE_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
    RTL_FILES="$(3)" LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIBS)" LEF_FILES="$(LEF_FILES)" \
    BLACKBOXES="" DONT_USE="$(SYNTH_DONT_USE)" SDC_FILE=$(2) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
    $(SYNTH_RUN) > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
endef

reset-phase-netlists: sim-models
	@rm -rf $(PHASE)/rx_bank $(PHASE)/rx_io_path
	$(call phase_synth,rx_bank,constraints/rx_bank.sdc,$(RTL_FILES_rx_bank),$(PHASE)/rx_bank)
	$(call phase_synth,rx_io_path,tests/reset_phase/rx_io_path.sdc,$(PHASE_RTL),$(PHASE)/rx_io_path)
	@python3 tests/reset_phase/cell_models.py --kit-list $(CELL_MODELS)/files.f \
	    --cells tests/reset_phase/phase_cells.sv --out $(PHASE_MODELS) \
	    --netlist $(PHASE)/rx_bank/netlist.v --netlist $(PHASE)/rx_io_path/netlist.v

# ================================================================ sweep
# The top's own logic runs as RTL, the banks and the io path as netlists
# whose flops and clock gates take skewed reset and data pins. One compile
# serves every seed; each seed is one run and the first failure ends them.
# A seed that runs past PHASE_TIMEOUT seconds fails.
PHASE_RUN      := $(PHASE)/run
PHASE_TIMEOUT  := 600

# $(call phase_sweep,DIR,MODELS,FILES,SEEDS,PLUSARGS)
define phase_sweep
@mkdir -p $(1)
@$(call file_list,$(1)/files.f,$(3))
@cat $(2)/files.f $(1)/files.f > $(1)/all.f
@start=$$(date +%s); \
for seed in $(4); do \
    echo "== $(1) seed $$seed"; \
    status=0; \
    timeout $(PHASE_TIMEOUT) $(call sim_netlist_kept,$(1)/all.f,reset_phase_tb,$(1)/cache,+seed=$$seed $(5)) \
        > $(1)/seed_$$seed.log 2>&1 || status=$$?; \
    grep -E '^(MISS|reset-phase)' $(1)/seed_$$seed.log | head -8; \
    if [ $$status != 0 ] || ! grep -q '^reset-phase: PASS' $(1)/seed_$$seed.log; then \
        grep -qE '^(MISS|reset-phase)' $(1)/seed_$$seed.log || tail -20 $(1)/seed_$$seed.log; \
        echo "FAIL: seed $$seed, exit $$status, $$(( $$(date +%s) - start )) s: see $(1)/seed_$$seed.log"; \
        echo fail > $(1)/status; exit 0; \
    fi; \
done; \
echo pass > $(1)/status; \
echo "   $(words $(4)) seeds in $$(( $$(date +%s) - start )) s"
endef

reset-phase-sim: reset-phase-netlists
	@rm -rf $(PHASE_RUN)
	$(call phase_sweep,$(PHASE_RUN),$(PHASE_MODELS),$(REGFILE_MODEL) $(filter-out $(PHASE_BANK_RTL) $(PHASE_IO_RTL),$(PHASE_RTL)) \
	    $(PHASE)/rx_bank/netlist.v $(PHASE)/rx_io_path/netlist.v tests/reset_phase/reset_phase_tb.sv, \
	    $(PHASE_SEEDS),+phases=$(PHASE_STEPS) +cases=$(PHASE_CASES) $(PHASE_ARGS))
	@grep -h '^reset-phase seed' $(PHASE_RUN)/seed_*.log || true
	@[ "$$(cat $(PHASE_RUN)/status)" = pass ]

# ================================================================ bad case
# The same sweep with a faulty stage put between bank 0 and its channel port:
# a kept output register that loads from a stage the link reset clears
# part-way through the cycle. The design itself runs as RTL. The sweep must
# fail on case A at channel 0.
PHASE_BAD      := $(PHASE)/bad
PHASE_FAULT    := tests/cases/reset_phase_fault.sv

reset-phase-sim-bad: sim-models
	@rm -rf $(PHASE_BAD)
	$(call phase_synth,rx_phase_fault,tests/cases/reset_phase_fault.sdc,$(PHASE_FAULT),$(PHASE_BAD)/fault)
	@python3 tests/reset_phase/cell_models.py --kit-list $(CELL_MODELS)/files.f \
	    --cells tests/reset_phase/phase_cells.sv --out $(PHASE_BAD)/models \
	    --netlist $(PHASE_BAD)/fault/netlist.v
	$(call phase_sweep,$(PHASE_BAD)/run,$(PHASE_BAD)/models,$(REGFILE_MODEL) $(PHASE_RTL) $(PHASE_BAD)/fault/netlist.v \
	    tests/reset_phase/reset_phase_tb.sv,1,$(call sim_define,PHASE_FAULT) +phases=8 +cases=A +bank=0)
	@if [ "$$(cat $(PHASE_BAD)/run/status)" = pass ]; then echo "FAIL: the faulty stage passed"; exit 1; fi
	@grep -q '^MISS.*case A ch0' $(PHASE_BAD)/run/seed_1.log \
	    || { echo "FAIL: no miss on case A at ch0"; exit 1; }
	@echo "   failed as it should"
