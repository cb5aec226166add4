# ----------------------------------------------------------------------------
# handoff.mk : integration views, their checks and the clock report
# ----------------------------------------------------------------------------

VIEWS            := build/views
VIEW_THREADS     := 4
VIEW_LEVELS      := rx_bank rx_steer
VIEW_CORNERS     := ss ff tt
VIEW_MODES       := func shift

# Pins that the floorplan puts inside the outline: the bank's clock area
# pins near its centre, which the top reaches from M7
AREA_PINS_rx_bank  := clk_link clk_core
AREA_PINS_rx_steer :=

# Supply pin layers of each abstract
POWER_PIN_LAYERS_rx_bank  := M6
POWER_PIN_LAYERS_rx_steer := M8 M9

.PHONY: views views-check views-check-bad pin-order clock-report clock-report-bad

views views-check views-check-bad pin-order clock-report clock-report-bad $(VIEWS)/%: \
    override THREADS = $(VIEW_THREADS)

# ================================================================ views
# Every view is written from the level's final database. The flow's final
# stage writes that database as a side file of final.def, so it has no rule
# here: naming final.def would key every stage of the flow again.
$(BUILD)/%/final.odb:
	@echo "missing $@: run the level's layout to its GDS first"; exit 1

# $(call view_rules,LEVEL)
define view_rules
$(VIEWS)/$(1)/$(1).gds: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(dir $$@)
	@test $(BUILD)/$(1)/final.gds -nt $(BUILD)/$(1)/final.odb \
	    || { echo "$(BUILD)/$(1)/final.gds is missing or older than final.odb"; exit 1; }
	cp $(BUILD)/$(1)/final.gds $$@

$(VIEWS)/$(1)/$(1).lef: $(BUILD)/$(1)/final.odb flow/handoff_views.tcl flow/common.tcl
	$$(call timed,$(VIEWS)/$(1)/logs/lef.log, \
	    $$(call pnr_env,$(1)) DB_FILE=$(BUILD)/$(1)/final.odb VIEW_DIR=$(VIEWS)/$(1) VIEW=lef \
	    POWER_PIN_LAYERS="$(POWER_PIN_LAYERS_$(1))" $$(PNR_RUN) flow/handoff_views.tcl)

$(VIEWS)/$(1)/$(1).v: $(BUILD)/$(1)/final.odb flow/handoff_views.tcl flow/common.tcl
	$$(call timed,$(VIEWS)/$(1)/logs/netlist.log, \
	    $$(call pnr_env,$(1)) DB_FILE=$(BUILD)/$(1)/final.odb VIEW_DIR=$(VIEWS)/$(1) VIEW=netlist \
	    $$(PNR_RUN) flow/handoff_views.tcl)

# Liberty and parasitics of one corner, one session each
$(VIEWS)/$(1)/$(1)_%.lib $(VIEWS)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/final.odb constraints/$(1).sdc \
        flow/handoff_views.tcl flow/common.tcl
	$$(call timed,$(VIEWS)/$(1)/logs/timing_$$*.log, \
	    $$(call pnr_env,$(1)) DB_FILE=$(BUILD)/$(1)/final.odb VIEW_DIR=$(VIEWS)/$(1) VIEW=$$* \
	    NO_PORT_DRIVERS=1 $$(PNR_RUN) flow/handoff_views.tcl)

# Constraints of one mode as the timer reads them, drivers included
$(VIEWS)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/final.odb constraints/$(1).sdc flow/handoff_views.tcl flow/common.tcl
	$$(call timed,$(VIEWS)/$(1)/logs/sdc_$$*.log, \
	    $$(call pnr_env,$(1)) DB_FILE=$(BUILD)/$(1)/final.odb VIEW_DIR=$(VIEWS)/$(1) VIEW=$$* \
	    $$(PNR_RUN) flow/handoff_views.tcl)
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(level))))

# Outline, ports, supply shapes and clocks, read off the database for the
# checks and the pin order tables
$(VIEWS)/%/pins.txt: $(BUILD)/%/final.odb tests/views/pin_list.tcl
	$(call timed,$(VIEWS)/$*/logs/pins.log, \
	    $(call pnr_env,$*) DB_FILE=$(BUILD)/$*/final.odb RESULT_FILE=$@ \
	    POWER_PIN_LAYERS="$(POWER_PIN_LAYERS_$*)" $(PNR_RUN) tests/views/pin_list.tcl)

view_files = $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib $(VIEWS)/$(1)/$(1)_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc)

views: $(foreach level,$(VIEW_LEVELS),$(call view_files,$(level)))

# ================================================================ checks
# Each level's views against its final database: the GDS's top cell and
# blocks, the abstract's size, pins and obstructions, each corner's Liberty
# arcs, and the netlist with each corner's parasitics read back by the timer
# against the database's own extracted timing, in every mode.
VIEW_CHECKS          := $(VIEWS)/check
VIEW_PARTS           := gds lef liberty netlist
VIEW_SLACK_LIMIT     := 2
VIEW_BARE_PCT        := 0.1
VIEW_WRITTEN_CORNER  := ss

# Inputs timed by a bound alone (resets, straps, static test controls), and
# the ports of paths that cross the block without a register
ASYNCHRONOUS_rx_bank  := rst_*_n cfg_inj_* bank_id* scan_en test_mode
ASYNCHRONOUS_rx_steer := rst_*_n scan_en test_mode
PASS_THROUGH_rx_bank  := msg_in_* msg_out_* ret_in_* ret_out_*
PASS_THROUGH_rx_steer :=

# $(call check_views,LEVEL,VIEW_DIR,CHECK_DIR,PARTS,MORE_ENV)
check_views = $(call pnr_env,$(1)) VIEW_DIR=$(2) CHECK_DIR=$(3) PARTS="$(4)" DB_FILE=$(BUILD)/$(1)/final.odb \
              CORNERS="$(VIEW_CORNERS)" MODES="$(VIEW_MODES)" WRITTEN_CORNER=$(VIEW_WRITTEN_CORNER) \
              POWER_PIN_LAYERS="$(POWER_PIN_LAYERS_$(1))" ASYNCHRONOUS="$(ASYNCHRONOUS_$(1))" \
              PASS_THROUGH="$(PASS_THROUGH_$(1))" AREA_PINS="$(AREA_PINS_$(1))" SLACK_LIMIT=$(VIEW_SLACK_LIMIT) BARE_PCT=$(VIEW_BARE_PCT) \
              GDS_ALLOW_EMPTY='fakeregfile_.*' PNR="$(PNR_RUN)" GDS_RUN="$(GDS_RUN)" $(5) tests/views/check_views.sh

views-check: views
	@status=0; began=$$(date +%s); \
	for level in $(VIEW_LEVELS); do \
	    echo "== $(VIEW_CHECKS)/$$level"; \
	    rm -rf $(VIEW_CHECKS)/$$level; \
	    $(MAKE) --no-print-directory views-check-$$level || status=1; \
	done; \
	echo "   views-check: $$(( $$(date +%s) - began )) s"; \
	exit $$status

$(VIEW_LEVELS:%=views-check-%): views-check-%: $(VIEWS)/%/pins.txt FORCE
	@$(call check_views,$*,$(VIEWS)/$*,$(VIEW_CHECKS)/$*,$(VIEW_PARTS),PIN_LIST=$(VIEWS)/$*/pins.txt)

# Faulty copies of the views, from the last views-check: each must fail its
# own part with its finding. The bank takes most cases; the top, whose
# outline has a notch, takes an abstract obstructed over the whole die box.
VIEW_BAD             := $(VIEW_CHECKS)/bad
VIEW_BAD_rx_bank     := lef-drop lef-move lef-garble lef-area lib-arcs lib-garble lib-missing \
                        spef-scale spef-cut netlist-missing gds-rename
VIEW_BAD_rx_steer    := lef-fill

views-check-bad:
	@status=0; began=$$(date +%s); \
	for level in $(VIEW_LEVELS); do \
	    $(MAKE) --no-print-directory views-check-bad-$$level || status=1; \
	done; \
	echo "   views-check-bad: $$(( $$(date +%s) - began )) s"; \
	exit $$status

$(VIEW_LEVELS:%=views-check-bad-%): views-check-bad-%: FORCE
	@echo "== $(VIEW_BAD)/$*"
	@$(subst tests/views/check_views.sh,tests/views/check_bad.sh,$(call check_views,$*,$(VIEWS)/$*,$(VIEW_CHECKS)/$*,,\
	    PIN_LIST=$(VIEWS)/$*/pins.txt BAD_DIR=$(VIEW_BAD)/$* CASES="$(VIEW_BAD_$*)"))

# ================================================================ pin order
# Committed tables under doc/, one for each level. FLOW_RUN names the run
# that made the final databases; the final key identifies it exactly.
FLOW_RUN            ?= flow of $(shell git rev-parse --short HEAD)

pin-order: $(VIEW_LEVELS:%=doc/pin_order_%.rst)

doc/pin_order_%.rst: $(VIEWS)/%/pins.txt tests/views/pin_order.py tests/views/pins.py
	python3 tests/views/pin_order.py --pins $< --level $* --out $@ --area-pins "$(AREA_PINS_$*)" \
	    --source "$(FLOW_RUN), final database key $$(cut -c1-12 $(BUILD)/$*/final.key)"

# ================================================================ clocks
# Insertion delay and skew of every clock at each level's port registers,
# and at the top at the partitions' clock pins, at SS and FF in func mode,
# one session a corner.
CLOCK_REPORT        := $(VIEWS)/clock
CLOCK_CORNERS       := ss ff
CLOCK_MODE          := func

define newline


endef

# $(call clock_session,LEVEL,CORNER,DIR,EXTRA_SDC)
clock_session = $(call timed,$(3)/logs/$(1)_$(2).log, \
                $(call pnr_env,$(1)) DB_FILE=$(BUILD)/$(1)/final.odb CORNER=$(2) MODE=$(CLOCK_MODE) \
                ASYNCHRONOUS="$(ASYNCHRONOUS_$(1))" PARTITIONS="$(BLACKBOXES_$(1))" EXTRA_SDC="$(4)" \
                RESULT_FILE=$(3)/$(1)_$(2).txt $(PNR_RUN) tests/views/clock_report.tcl)

clock-report: $(VIEW_LEVELS:%=$(BUILD)/%/final.odb)
	@rm -rf $(CLOCK_REPORT)
	$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(CLOCK_CORNERS),\
	    $(call clock_session,$(level),$(corner),$(CLOCK_REPORT),)$(newline)))
	@python3 tests/views/clock_table.py --dir $(CLOCK_REPORT) --levels "$(VIEW_LEVELS)" --corners "$(CLOCK_CORNERS)" \
	    --source "$(FLOW_RUN), extracted, mode $(CLOCK_MODE)" --out $(CLOCK_REPORT)/summary.txt

# A clock on a port that reaches no register must fail the report.
CLOCK_BAD           := $(CLOCK_REPORT)_bad
CLOCK_BAD_LEVEL     := rx_bank

clock-report-bad: $(BUILD)/$(CLOCK_BAD_LEVEL)/final.odb
	@rm -rf $(CLOCK_BAD)
	$(call clock_session,$(CLOCK_BAD_LEVEL),ss,$(CLOCK_BAD),tests/cases/views_idle_clock.sdc)
	@if python3 tests/views/clock_table.py --dir $(CLOCK_BAD) --levels $(CLOCK_BAD_LEVEL) --corners ss \
	    --source "faulty constraints" --out $(CLOCK_BAD)/summary.txt > $(CLOCK_BAD)/run.log 2>&1; then \
	    echo "FAIL: the report passed"; exit 1; fi
	@grep -E '^FAIL .*reaches no port register' $(CLOCK_BAD)/run.log || { cat $(CLOCK_BAD)/run.log; exit 1; }
	@echo "   failed as it should"
