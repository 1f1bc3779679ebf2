# REVISION 3 CROSS-RUNS: SIMULATOR COMMANDS
# tb/r3_cross.mk names the runs and their sources, and these build a bench and run its tests.
R3_CROSS_OPTIONS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --cc --main --exe --prefix Vbench --top-module goby_olu_tb \
  -o bench --x-initial unique --x-assign unique --output-groups 4

R3_CROSS_SIM = $(SIM_TOOL) verilate $(R3_CROSS_OPTIONS) --build-jobs $(R3_CROSS_JOBS)
R3_CROSS_SIM_MAKE =

# The testbench raises clk in the first time step. From a random start a netlist clock net that draws 1 sees
# no edge there. Poppy's testbench counts that rise and Verilator's drops it, so Poppy fails the first reset's
# checks on most seeds, and Verilator passes with that reset checked one edge loosely. Verilator runs the
# netlist until the testbench's clock first rises after its low half period. Its C++ is compiled without
# optimization, which builds the bench in two minutes.
R3_CROSS_NETLIST_SIM = verilator $(R3_CROSS_OPTIONS)
R3_CROSS_NETLIST_SIM_MAKE = OPT_FAST=-O0 OPT_GLOBAL=-O0

# Flops of a netlist start from random values, as after power-up.
R3_CROSS_RANDOM_START = +verilator+rand+reset+2

# Lines of a run's log that report an error
R3_CROSS_ERROR_LINE = %(Error|Fatal)

# r3_cross_build FOLDER, SOURCES, INCLUDE FOLDERS, COMMAND, MAKE OPTIONS
define r3_cross_build
	rm -rf $(1) && mkdir -p $(1)
	$(4) --Mdir $(1)/obj $(addprefix -I,$(3)) $(2) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(R3_CROSS_JOBS) $(5) >> $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

# r3_cross_run FOLDER, DESIGN, EXTRA PLUSARGS
# Each test of the design's bench with the sign-off's seed, one thread each. The error limit keeps a failed check
# from stopping the run, so every check of the test is seen. The verdict is read from the logs, not the exit status.
define r3_cross_run
	mkdir -p $(1)/logs
	python3 scripts/r3_cross.py tests $(2) | while read -r name plusargs; do \
	  echo "timeout 900 $(1)/obj/bench +verilator+seed+1 +period_ns=1.111 +verilator+error+limit+100000 $(3) $$plusargs > $(1)/logs/$$name.log 2>&1"; \
	done | xargs -P $(R3_CROSS_JOBS) -I{} sh -c '{} || true'
endef
