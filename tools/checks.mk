# Simulator and timer commands of the project's own checks

POPPY ?= poppy
CHECK_THREADS ?= 4

# $(call simulate,FILE_LIST,TOP,INCLUDE_DIR) compiles and runs in four
# states, and exits 1 on $error or a failed assertion.
simulate = $(POPPY) sim -f $(1) --top $(2) +incdir+$(3) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# Netlists run without the cells' specify blocks, which hold only zero delays.
simulate_netlist = $(call simulate,$(1),$(2),$(3)) -nospecify

# Timing sessions take OpenROAD's Tcl.
CHECK_TIMING = $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS)
