# ----------------------------------------------------------------------------
# Makefile : synthesis and layout of rx_bank and rx_steer
# ----------------------------------------------------------------------------

include tools/tools.mk

SHELL        := /bin/bash
BUILD        := build/flow
BANK         := $(BUILD)/rx_bank
TOP          := $(BUILD)/rx_steer

# ================================================================ platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
SDC_HELPER_DIR := /opt/signoff

# Slow corner (SS, 0.63 V, 100 C), three thresholds; RVT comes first.
THRESHOLDS   := RVT LVT SLVT
LIB_FILES    := $(foreach vt,$(THRESHOLDS), \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS   := $(LIB_DIR)/fakeregfile_128x64.lib

LEF_FILES    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Cells left out, with the reason:
#   DFFHQx4, DFFLQx4  Q-output flops without a scan twin
#   SDF*              scan flops, put in by the scan step only
#   HB*               delay cells, for hold repair after the clock tree
#   *xp33*            third-strength gates, weak and crowded with pins
DONT_USE_COMMON := DFFHQx4_* DFFLQx4_* HB* *xp33_*
SYNTH_DONT_USE  := $(DONT_USE_COMMON) SDF*
LAYOUT_DONT_USE := $(DONT_USE_COMMON)

# Each level's RTL, in order, from its design description.
rtl_files     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# ================================================================ levels
RTL_FILES_rx_bank        := $(call rtl_files,rx_bank)
RTL_FILES_rx_steer       := $(call rtl_files,rx_steer)
LEF_FILES_rx_bank        := $(LEF_FILES)
LEF_FILES_rx_steer       := $(LEF_FILES) $(BANK)/rx_bank.lef
MACRO_LIB_FILES_rx_bank  := $(MACRO_LIBS)
MACRO_LIB_FILES_rx_steer := $(MACRO_LIBS)
BLACKBOXES_rx_bank       :=
BLACKBOXES_rx_steer      := rx_bank

# ================================================================ stages
# Each stage writes NAME.odb and NAME.def. Its key is the content of what it
# reads: the key of the stage before (the netlist for the first), its
# scripts, settings and constraints. A stage reruns when its key changes,
# not when a file is merely touched or rebuilt the same.
STAGES       := 2_1_floorplan 2_2_pdn 2_3_scan_swap 3_1_scan_stitch 3_2_place_global 3_3_place_detail

script_2_1_floorplan     = floorplan_$(1).tcl
script_2_2_pdn           = pdn_$(1).tcl
script_2_3_scan_swap     = scan_swap.tcl
script_3_1_scan_stitch   = scan_stitch.tcl
script_3_2_place_global  = place_global.tcl
script_3_3_place_detail  = place_detail.tcl

before_2_1_floorplan     = synth
before_2_2_pdn           = 2_1_floorplan
before_2_3_scan_swap     = 2_2_pdn
before_3_1_scan_stitch   = 2_3_scan_swap
before_3_2_place_global  = 3_1_scan_stitch
before_3_3_place_detail  = 3_2_place_global

# $(call stage_level,LEVEL/STAGE) and $(call stage_name,LEVEL/STAGE)
stage_level   = $(patsubst %/,%,$(dir $(1)))
stage_name    = $(notdir $(1))
# What a stage reads from the stages before it: the first one the netlist
# itself (and at the top the bank's abstract), the others the key before.
before        = $(if $(filter synth,$(before_$(call stage_name,$(1)))), \
                  $(BUILD)/$(call stage_level,$(1))/synth/netlist.v \
                  $(if $(filter rx_steer/%,$(1)),$(BANK)/rx_bank.lef), \
                  $(BUILD)/$(call stage_level,$(1))/$(before_$(call stage_name,$(1))).key)
before_output = $(if $(filter synth,$(before_$(call stage_name,$(1)))),, \
                  $(BUILD)/$(call stage_level,$(1))/$(before_$(call stage_name,$(1))).odb)
stage_inputs  = flow/common.tcl flow/$(call stage_level,$(1)).tcl constraints/$(call stage_level,$(1)).sdc \
                flow/$(call script_$(call stage_name,$(1)),$(call stage_level,$(1))) \
                "DONT_USE=$(LAYOUT_DONT_USE)" "LIBS=$(LIB_FILES) $(MACRO_LIBS)"

# Environment of a layout run
define pnr_env
LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
LEF_FILES="$(LEF_FILES_$(1))" LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES_$(1))" \
SDC_FILE=constraints/$(1).sdc DONT_USE="$(LAYOUT_DONT_USE)"
endef

# $(call timed,LOG,COMMAND): run into a log, print the tail on failure
define timed
@mkdir -p $(dir $(1))
@echo "== $(1)"
@start=$$(date +%s); \
( $(2) ) > $(1) 2>&1 || { tail -40 $(1); echo "FAILED: see $(1)"; exit 1; }; \
echo "   done in $$(( $$(date +%s) - start )) s" | tee -a $(1)
endef

.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: FORCE

# ================================================================ synthesis
$(BUILD)/%/synth.key: FORCE
	@flow/signature.sh $@ $(RTL_FILES_$*) tools/synth.tcl tools/tools.mk constraints/$*.sdc \
	    "DONT_USE=$(SYNTH_DONT_USE)" "LIBS=$(LIB_FILES) $(MACRO_LIB_FILES_$*)" \
	    "BLACKBOXES=$(BLACKBOXES_$*)" "EFFORT=$(SYNTH_EFFORT)"

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth.key
	@mkdir -p $(BUILD)/$*/synth $(BUILD)/$*/reports/synth
	$(call timed,$(BUILD)/$*/logs/synth.log, \
	    DESIGN=$* RESULTS_DIR=$(BUILD)/$*/synth REPORTS_DIR=$(BUILD)/$*/reports/synth \
	    THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    RTL_FILES="$(RTL_FILES_$*)" LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES_$*)" \
	    LEF_FILES="$(LEF_FILES)" BLACKBOXES="$(BLACKBOXES_$*)" DONT_USE="$(SYNTH_DONT_USE)" \
	    SDC_FILE=constraints/$*.sdc SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	    $(SYNTH_RUN))
	@cat $(BUILD)/$*/reports/synth/threshold.txt

# ================================================================ layout stages
# One explicit pair of rules for each level and stage, since make will not
# chain a pattern rule onto itself.
define stage_rules
$(BUILD)/$(1)/$(2).key: $(call before,$(1)/$(2)) FORCE
	@flow/signature.sh $$@ $$(filter-out FORCE,$$^) $(call stage_inputs,$(1)/$(2))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key | $(call before_output,$(1)/$(2))
	$$(call timed,$(BUILD)/$(1)/logs/$(2).log, $(call pnr_env,$(1)) $(PNR_RUN) flow/$(call script_$(2),$(1)))
endef

$(foreach level,rx_bank rx_steer,$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# ================================================================ bank views
$(BANK)/abstract.key: $(BANK)/3_3_place_detail.key FORCE
	@flow/signature.sh $@ $(BANK)/3_3_place_detail.key flow/abstract.tcl

$(BANK)/rx_bank.lef: $(BANK)/abstract.key | $(BANK)/3_3_place_detail.odb
	$(call timed,$(BANK)/logs/abstract.log, \
	    $(call pnr_env,rx_bank) $(PNR_RUN) flow/abstract.tcl)

# ================================================================ pictures and checks
$(BUILD)/%/layout.png: $(BUILD)/%/3_3_place_detail.odb flow/picture.tcl
	$(call timed,$(BUILD)/$*/logs/picture.log, \
	    LEVEL=$* BUILD_DIR=$(BUILD)/$* LEF_FILES="$(LEF_FILES_$*)" $(VIEWER_RUN) flow/picture.tcl)

$(TOP)/congestion.png: $(TOP)/3_3_place_detail.odb flow/congestion.tcl
	$(call timed,$(TOP)/logs/congestion.log, \
	    LEVEL=rx_steer BUILD_DIR=$(TOP) LEF_FILES="$(LEF_FILES_rx_steer)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(VIEWER_RUN) flow/congestion.tcl)

check-%: FORCE
	$(call timed,$(BUILD)/$*/logs/check.log, \
	    LEVEL=$* BUILD_DIR=$(BUILD)/$* LEF_FILES="$(LEF_FILES_$*)" DEF_FILE=$(or $(DEF),$(BUILD)/$*/3_3_place_detail.def) \
	    $(VIEWER_RUN) flow/check_floorplan.tcl)

# ================================================================ targets
.PHONY: bank-synth bank-floorplan bank-pdn bank-scan bank-place bank-abstract bank-picture bank-check
.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-picture top-congestion top-check
.PHONY: versions clean-bank clean-top

bank-synth:     $(BANK)/synth/netlist.v
bank-floorplan: $(BANK)/2_1_floorplan.odb
bank-pdn:       $(BANK)/2_2_pdn.odb
bank-scan:      $(BANK)/3_1_scan_stitch.odb
bank-place:     $(BANK)/3_3_place_detail.odb
bank-abstract:  $(BANK)/rx_bank.lef
bank-picture:   $(BANK)/layout.png
bank-check:     check-rx_bank

top-synth:      $(TOP)/synth/netlist.v
top-floorplan:  $(TOP)/2_1_floorplan.odb
top-pdn:        $(TOP)/2_2_pdn.odb
top-scan:       $(TOP)/3_1_scan_stitch.odb
top-place:      $(TOP)/3_3_place_detail.odb
top-picture:    $(TOP)/layout.png
top-congestion: $(TOP)/congestion.png
top-check:      check-rx_steer

versions:
	@$(TOOL_VERSIONS)

clean-bank:
	rm -rf $(BANK)

clean-top:
	rm -rf $(TOP)
