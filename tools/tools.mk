# programs of each step; the rest of the build names only these variables

# synthesis: $(call SYNTHESIZE,netlist,report folder,sdc,files)
SYNTHESIZE = env PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES="$(4)" SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3)

# place and route: $(call LAYOUT,script)
LAYOUT = env LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -exit $(1)

# equivalence of a netlist with the rtl, guided by the stages of synthesis: $(call EQUIVALENCE,folder,netlist,stages)
EQUIVALENCE = env THREADS=$(THREADS) tools/equivalence.sh $(1) $(2) $(PLATFORM_DIR) "$(RTL_FILES)" $(3)

# four-state simulation of the testbench: $(call BENCH_SIM4,file list,top)
BENCH_SIM4 = poppy sim --threads 4 --build-threads 4 -f $(1) --top $(2)

# unit benches in the four-state simulator: $(call UNIT_SIM4,file list,top,plusargs)
UNIT_SIM4 = poppy sim --threads 4 -f $(1) --top $(2) $(3)
