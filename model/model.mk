# ----------------------------------------------------------------------------
# model.mk : Murphi protocol model configurations and the model target
# ----------------------------------------------------------------------------

# Each configuration is a name and the arguments of model/check.sh: the model,
# the expected outcome ("pass" or text of the error report), then constant
# overrides and seeded faults. The runs go as MODEL_JOBS jobs of one thread.

# The including Makefile keeps its own default goal.
model_default_goal := $(.DEFAULT_GOAL)

MODEL_BUILD    := build/model
MODEL_JOBS     := 4
MODEL_MESSAGES := model/messages.m
MODEL_PIPELINE := model/pipeline.m

# ================================================================ message model
MODEL_WIDE := BANK_BITS=3 IO_BITS=3

MODEL_RUN_messages                     = $(MODEL_MESSAGES) pass
MODEL_RUN_messages-inject              = $(MODEL_MESSAGES) pass $(MODEL_WIDE) LEAD_IO=2 INJECT=true
MODEL_RUN_messages-lead3               = $(MODEL_MESSAGES) pass $(MODEL_WIDE) LEAD_IO=3
MODEL_RUN_messages-inject-2bit         = $(MODEL_MESSAGES) pass LEAD_IO=0 INJECT=true

MODEL_RUN_find-chunk-behind-credit     = $(MODEL_MESSAGES) deadlock CHUNK_PASS=false
MODEL_RUN_find-error-overtakes-latched = $(MODEL_MESSAGES) "delivered ahead of an earlier marked" \
                                         $(MODEL_WIDE) LEAD_IO=2 INJECT=true OTHER_IDLE=false
MODEL_RUN_find-error-two-bit           = $(MODEL_MESSAGES) deadlock INJECT=true
MODEL_RUN_find-held-lead               = $(MODEL_MESSAGES) deadlock $(MODEL_WIDE) LEAD_IO=2 INJECT=true HELD_LEAD=1
MODEL_RUN_find-narrow-window           = $(MODEL_MESSAGES) "delivered ahead" HEADER_DEPTH=3 CHUNK_DEPTH=3 IN_FLIGHT=4
MODEL_RUN_find-plan-lead-limit         = $(MODEL_MESSAGES) deadlock $(MODEL_WIDE) LEAD_IO=3 INJECT=true

MODEL_RUN_seed-credit-leak             = $(MODEL_MESSAGES) "credits conserved" \
                                         's|      free_entry(CHUNKS);||'
MODEL_RUN_seed-overwrite               = $(MODEL_MESSAGES) "held in exactly one place" \
                                         's|bank\[b\].header\[n\].tag    := t;|bank[b].header[0].tag    := t;|'
MODEL_RUN_seed-bank-smaller            = $(MODEL_MESSAGES) "header written to a full bank" \
                                         's|if n = HEADER_DEPTH then|if n = HEADER_DEPTH - 1 then|'
MODEL_RUN_seed-newest-first            = $(MODEL_MESSAGES) "out of link order" \
                                         's|^    h := bank\[b\].header\[0\];|    h := bank[b].header[bank[b].headers - 1];|'
MODEL_RUN_seed-chunk-wrong-bank        = $(MODEL_MESSAGES) "for no waiting write header" \
                                         's|b := pending\[0\].bank;|b := BANKS - 1 - pending[0].bank;|'
MODEL_RUN_seed-write-never-released    = $(MODEL_MESSAGES) "everything drains" \
                                         's|& bank_hold_met(b)$$|\& bank_hold_met(b) \& !bank[b].header[0].write|'

# A write that is never released also leaves the link stuck, which the
# deadlock check would report first.
MODEL_ENV_seed-write-never-released    = MODEL_DEADLOCK=off

# ================================================================ pipeline model
MODEL_LANES := DEPTH=1 IO_TRAFFIC=false
MODEL_DEEP  := LANES=1 IO_TRAFFIC=false
MODEL_IO    := HEADER_TRAFFIC=false

MODEL_RUN_pipeline-lanes               = $(MODEL_PIPELINE) pass $(MODEL_LANES)
MODEL_RUN_pipeline-deep                = $(MODEL_PIPELINE) pass $(MODEL_DEEP)
MODEL_RUN_pipeline-io                  = $(MODEL_PIPELINE) pass $(MODEL_IO) IO_FLITS=2

# Larger spaces, checked for safety only
MODEL_RUN_pipeline-both                = $(MODEL_PIPELINE) pass LANES=1 DEPTH=1 DRAIN_CHECK=false
MODEL_RUN_pipeline-short-reset         = $(MODEL_PIPELINE) pass $(MODEL_LANES) RESET_EDGES=1 DRAIN_CHECK=false

MODEL_RUN_find-discard-out-of-order    = $(MODEL_PIPELINE) "header written to a full lane" \
                                         $(MODEL_LANES) DISCARD_IN_ORDER=false
MODEL_RUN_find-regrant-core-reset      = $(MODEL_PIPELINE) "credit returned beyond the grant" \
                                         $(MODEL_IO) REGRANT=true
MODEL_RUN_find-latency-five            = $(MODEL_PIPELINE) "header credit later than the latency bound" \
                                         $(MODEL_LANES) LATENCY=5

MODEL_RUN_seed-quiet-early             = $(MODEL_PIPELINE) "bank delivered count" $(MODEL_LANES) QUIET_DELAY=0
MODEL_RUN_seed-quiet-sync-stage        = $(MODEL_PIPELINE) "bank delivered count" $(MODEL_LANES) \
                                         's|bank.quiet_sync.second := b.quiet_sync.first;|bank.quiet_sync.second := link.quiet;|'
MODEL_RUN_seed-discard-jump            = $(MODEL_PIPELINE) "read pointer changed in more than one bit" $(MODEL_DEEP) \
                                         's|bank.read_pointer\[l\] := next_pointer(b.read_pointer\[l\]);|bank.read_pointer[l] := b.write_sync[l].second;|'
MODEL_RUN_seed-credit-dropped          = $(MODEL_PIPELINE) "header credits conserved" $(MODEL_LANES) \
                                         's|free := free + pointer_gap(|free := pointer_gap(|'
MODEL_RUN_seed-io-credit-dropped       = $(MODEL_PIPELINE) "io credits conserved" $(MODEL_IO) \
                                         's|link.return_io  := flit_gap(io_freed(was.io_read_sync.second), was.io_seen);|link.return_io  := 0;|'
MODEL_RUN_seed-turn-not-reloaded       = $(MODEL_PIPELINE) "headers out of link order" $(MODEL_LANES) \
                                         's|^        bank.read_turn := (b.read_pointer\[0\] + b.read_pointer\[LANES - 1\]) % LANES;|        bank.read_turn := 0;|'
MODEL_RUN_seed-io-buffer-smaller       = $(MODEL_PIPELINE) "io word written to a full io buffer" $(MODEL_IO) \
                                         's|if io_gap(io_word, io.read_pointer) = 2 \* IO_FLITS then|if io_gap(io_word, io.read_pointer) = 2 * IO_FLITS - 1 then|'
MODEL_RUN_seed-ready-mid-flit          = $(MODEL_PIPELINE) "flit_ready fell inside a flit" $(MODEL_LANES) \
                                         's|& (was.control != STOP . mid_flit);|\& (was.control != STOP);|'
MODEL_RUN_seed-io-count-unmarked       = $(MODEL_PIPELINE) "io delivered count" $(MODEL_IO) \
                                         's|if was.stage\[2\].mark\[0\] then|if true then|'
MODEL_RUN_seed-io-no-discard           = $(MODEL_PIPELINE) "liveness property" $(MODEL_IO) \
                                         's|if f.core_up & !io_empty then|if false then|'

# ================================================================ runs
MODEL_RUNS := messages messages-inject messages-lead3 messages-inject-2bit \
              find-chunk-behind-credit find-error-overtakes-latched find-error-two-bit \
              find-held-lead find-narrow-window find-plan-lead-limit \
              seed-credit-leak seed-overwrite seed-bank-smaller seed-newest-first \
              seed-chunk-wrong-bank seed-write-never-released \
              pipeline-lanes pipeline-deep pipeline-io pipeline-both pipeline-short-reset \
              find-discard-out-of-order find-regrant-core-reset find-latency-five \
              seed-quiet-early seed-quiet-sync-stage seed-discard-jump seed-credit-dropped \
              seed-io-credit-dropped seed-io-buffer-smaller seed-turn-not-reloaded \
              seed-ready-mid-flit seed-io-count-unmarked seed-io-no-discard

# The longest runs start first, so that the short ones fill in behind them.
MODEL_LONG := messages-inject pipeline-both pipeline-short-reset pipeline-io \
              pipeline-lanes messages-inject-2bit find-plan-lead-limit find-held-lead \
              messages-lead3

MODEL_TARGETS := $(MODEL_RUNS:%=model-run-%)

.PHONY: model model-runs $(MODEL_TARGETS)

model:
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/summary.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f model/model.mk -k -j $(MODEL_JOBS) model-runs; \
	status=$$?; \
	for run in $(MODEL_RUNS); do \
	  grep "^$$run " $(MODEL_BUILD)/summary.txt \
	    || printf '%-34s outcome differs, see %s\n' $$run $(MODEL_BUILD)/$$run.log; \
	done > $(MODEL_BUILD)/summary.sorted; \
	printf 'total %s s on %s jobs of one thread\n' $$(( $$(date +%s) - start )) $(MODEL_JOBS) \
	  >> $(MODEL_BUILD)/summary.sorted; \
	mv $(MODEL_BUILD)/summary.sorted $(MODEL_BUILD)/summary.txt; \
	cat $(MODEL_BUILD)/summary.txt; \
	exit $$status

model-runs: $(MODEL_LONG:%=model-run-%) $(filter-out $(MODEL_LONG:%=model-run-%),$(MODEL_TARGETS))

$(MODEL_TARGETS): model-run-%:
	@MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=1 $(MODEL_ENV_$*) model/check.sh $* $(MODEL_RUN_$*) > /dev/null

.DEFAULT_GOAL := $(model_default_goal)
