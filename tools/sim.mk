# ----------------------------------------------------------------------------
# sim.mk : simulator commands and options
# ----------------------------------------------------------------------------

SIM          := poppy
SIM_THREADS  ?= 4

# ---------------------------------------------------------------- four-state runs
# $(call sim_rtl,FILE_LIST,TOP,INCLUDE_DIR,PLUSARGS): compile and run at once.
# The run exits 1 on $error or a failed assertion.
sim_rtl       = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
                $(if $(3),-I $(3)) -f $(1) --top $(2) $(4)

# A netlist with the kit's cell models. Their specify blocks hold only zero
# delays and checks, so they are left out.
sim_netlist   = $(call sim_rtl,$(1),$(2),$(3),$(4)) -nospecify

# $(call sim_netlist_kept,FILE_LIST,TOP,KEEP_DIR,PLUSARGS): as sim_netlist,
# with the compiled design kept in KEEP_DIR for the next run of the same files
sim_netlist_kept = $(call sim_netlist,$(1),$(2),,$(4)) --cache $(3)

# $(call sim_define,NAME): a macro defined for the compile, among the plusargs
sim_define    = +define+$(1)

SIM_VERSION   = $(SIM) --version
