# SIMULATOR
# $(call simulate,FILE_LISTS,TOP,LOG): a four-state netlist run from unknown values with the cells' timing left out.
# FILE_LISTS hold sources and plusargs. The command exits non-zero on $fatal, $error or a failed assertion.
SIM_THREADS ?= $(TOOL_THREADS)
SIM_FLAGS ?= -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS)

simulate = $(POPPY) sim $(addprefix -f ,$(1)) --top $(2) $(SIM_FLAGS) > $(3) 2>&1
