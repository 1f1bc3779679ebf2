# REVISION 2 CROSS-RUNS: TOOL COMMANDS
# tb/r2_cross.mk names the runs and their sources; these build a bench and run its tests.
R2_CROSS_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --cc --main --exe --prefix Vbench --top-module goby_olu_tb \
  -o bench --x-initial unique --x-assign unique --output-groups 4

# Flops of a netlist start from random values, as after power-up.
R2_CROSS_RANDOM_START = +verilator+rand+reset+2

# r2_cross_build FOLDER, SOURCES, INCLUDE FOLDERS
# The C++ is compiled without optimization, which builds the netlist bench in a minute and a half.
define r2_cross_build
	rm -rf $(1) && mkdir -p $(1)
	$(R2_CROSS_VERILATOR) --Mdir $(1)/obj $(addprefix -I,$(3)) $(2) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(R2_CROSS_JOBS) OPT_FAST=-O0 OPT_GLOBAL=-O0 >> $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

# r2_cross_run FOLDER, DESIGN, EXTRA PLUSARGS
# Each test of the design's bench, with the sign-off's seed. The error limit keeps a failed check from stopping
# the run, so every check of the test is seen. The verdict is read from the logs, not the exit status.
define r2_cross_run
	mkdir -p $(1)/logs
	python3 scripts/r2_cross.py tests $(2) | while read -r name plusargs; do \
	  echo "timeout 900 $(1)/obj/bench +verilator+seed+1 +period_ns=1.111 +verilator+error+limit+100000 $(3) $$plusargs > $(1)/logs/$$name.log 2>&1"; \
	done | xargs -P $(R2_CROSS_JOBS) -I{} sh -c '{} || true'
endef
