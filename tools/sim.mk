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

SIM_VERSION   = $(SIM) --version
