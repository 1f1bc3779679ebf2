# REVISION 3 TOOL COMMANDS
# flow/goby_olu_r3.mk names the ECO's stages and their inputs; these are the commands.

define R3_SYNTH_RECIPE
	$(SYNTH_TOOL) tools/synth.tcl top=goby_olu out=$(R3_BUILD)/synth \
	  libdir=$(TOP_LIB_DIR) threads=$(TOP_THREADS) \
	  files="$(R3_RTL)" sdc=$(TOP_SDC) sdc_dir="/opt/signoff constraints" \
	  blackbox=olu_bank macros="$(BANK_LIB)" reset="rst_n s_axi_aresetn" \
	  > $(R3_BUILD)/synth.log 2>&1 || { tail -20 $(R3_BUILD)/synth.log; exit 1; }
	cat $(R3_BUILD)/synth/goby_olu.cells.rpt
endef

# The equivalence checker compares the two synthesis netlists with registers paired.
# Its verdict must be a difference (exit 1), and every point it lists must be a
# register's data input. The checker refuses inputs in its working folder and paths
# through links, so the job runs in the real folder with its inputs one level below.
R3_DIFF_DIR = $(R3_BUILD)/diff

define R3_DIFF_RECIPE
	rm -rf $(R3_DIFF_DIR)
	mkdir -p $(R3_DIFF_DIR)/in
	cp $(TOP_BUILD)/synth/goby_olu.v $(R3_DIFF_DIR)/in/release.v
	cp $(R3_BUILD)/synth/goby_olu.v $(R3_DIFF_DIR)/in/revision3.v
	{ echo "input_paths: ['in/release.v', 'in/revision3.v']"; \
	  echo "verilog_design1_top: 'goby_olu'"; \
	  echo "verilog_design2_top: 'goby_olu'"; \
	  echo "liberty_files: [$$(for lib in $(TOP_LIB_DIR)/*.lib $(BANK_LIB); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'scan_clk0', 'scan_clk1', 'scan_clk2', 'scan_clk3']"; \
	  echo "control_rule: off"; \
	  echo "max_reported_differences: 100000"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(R3_THREADS)"; \
	  echo "budget_wall_s: 1800"; } > $(R3_DIFF_DIR)/job.yaml
	cd $$(realpath $(R3_DIFF_DIR)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -3 eqcheck.log; \
	  if [ $$status -ne 1 ]; then echo "revision 3 diff: the equivalence checker exited $$status, not 1"; exit 1; fi
	python3 -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); diagnosis = report["diagnosis"]; failing = diagnosis["failing"]; \
	  assert report["verdict"] == "NOT-EQUIVALENT", report["verdict"]; \
	  assert diagnosis["undecided"] == 0, "undecided points"; \
	  assert diagnosis["failing_found"] == len(failing), "the list of differences is cut short"; \
	  points = [item["candidate"] for item in failing]; \
	  others = [point for point in points if not point.endswith(":data")]; \
	  assert not others, f"differences that are not register data: {others[:5]}"; \
	  open(sys.argv[2], "w").write("".join(point[:-len(":data")] + "\n" for point in points)); \
	  print(f"revision 3 diff: {len(points)} registers differ")' \
	  $(R3_DIFF_DIR)/report.json $(R3_DIFF_DIR)/registers.txt
endef

define R3_TIMING_RECIPE
	for mode in $(R3_MODES); do for corner in $(R3_CORNERS); do \
	  ( R3_CORNER=$$corner R3_MODE=$$mode R3_NETLIST=$(TOP_BUILD)/final/goby_olu.v R3_SPEF=$(TOP_BUILD)/final/goby_olu.spef \
	    R3_BANK_LIB=$$( [ $$corner = slow ] && echo $(BANK_LIB) || echo $(BANK_FAST_LIB) ) \
	    R3_OUT=$(R3_PLAN_DIR)/timing.$$mode.$$corner.tsv \
	    R3_ENDPOINTS="$$(sed 's/.*/{&}/' $(R3_PLAN_DIR)/endpoints.txt | tr '\n' ' ')" \
	    R3_NETS="$$(tr '\n' ' ' < $(R3_PLAN_DIR)/nets.txt)" \
	    $(STA_TOOL) -no_init -exit flow/goby_olu_r3/eco_timing.tcl \
	    > $(R3_PLAN_DIR)/timing.$$mode.$$corner.log 2>&1 || echo "$$mode $$corner failed" ) & \
	done; done; wait
	@status=0; for mode in $(R3_MODES); do for corner in $(R3_CORNERS); do \
	  grep -q "^eco timing: $$mode $$corner written" $(R3_PLAN_DIR)/timing.$$mode.$$corner.log \
	    || { echo "revision 3 timing: $$mode at $$corner did not finish"; tail -5 $(R3_PLAN_DIR)/timing.$$mode.$$corner.log; status=1; }; \
	done; done; exit $$status
endef

# The rewiring reads the released database in the layout tool, which writes the patched
# DEF; the routing runs in a scratch session of its own from that DEF.
define R3_REWIRE_RECIPE
	R3_SOURCE_ODB=$(TOP_ECO_RESULTS)/6_final.odb R3_ECO_DIR=$(R3_ECO_WORK) R3_PLAN=$(R3_PLAN_DIR)/plan.tsv \
	  $(PNR_TOOL) -exit flow/goby_olu_r3/eco_rewire.tcl > $(R3_ECO_WORK)/rewire.log 2>&1 \
	  || { tail -20 $(R3_ECO_WORK)/rewire.log; exit 1; }
	grep -E '^r3 ' $(R3_ECO_WORK)/rewire.log
endef

define R3_ROUTE_RECIPE
	R3_LEFS="$(R3_LEFS)" R3_PATCHED_DEF=$(R3_ECO_WORK)/patched.def R3_CHANGED_NETS=$(R3_ECO_WORK)/changed_nets.txt \
	  R3_ECO_DIR=$(R3_ECO_WORK) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(PNR_TOOL) -threads 4 -exit flow/goby_olu_r3/eco_route.tcl > $(R3_ECO_WORK)/route.log 2>&1 \
	  || { tail -20 $(R3_ECO_WORK)/route.log; exit 1; }
	grep -E '^r3 |GRT-0014|DRT-0199|ANT-000[12]|^Total wire length =' $(R3_ECO_WORK)/route.log | tail -8
	test ! -s $(R3_ECO_WORK)/route_drc.rpt || { echo "revision 3: the router left violations"; exit 1; }
endef

define R3_FINAL_RECIPE
	R3_LEFS="$(R3_LEFS)" R3_SPLICED_DEF=$(R3_ECO_WORK)/spliced.def R3_DATABASE=$(abspath $(R3_RESULTS))/6_1_fill.odb \
	  $(PNR_TOOL) -exit flow/goby_olu_r3/eco_database.tcl > $(R3_BUILD)/6_database.log 2>&1 \
	  || { tail -20 $(R3_BUILD)/6_database.log; exit 1; }
	grep -E '^r3 ' $(R3_BUILD)/6_database.log
	$(R3_ORFS) do-6_final.sdc do-6_report > $(R3_BUILD)/6_final.log 2>&1 || { tail -30 $(R3_BUILD)/6_final.log; exit 1; }
	$(R3_ORFS) do-gds > $(R3_BUILD)/6_gds.log 2>&1 || { tail -30 $(R3_BUILD)/6_gds.log; exit 1; }
endef

define R3_REPORT_RECIPE
	for mode in $(R3_MODES); do for corner in $(R3_CORNERS); do \
	  ( R3_CORNER=$$corner R3_MODE=$$mode R3_NETLIST=$(R3_BUILD)/final/goby_olu.v R3_SPEF=$(R3_BUILD)/final/goby_olu.spef \
	    R3_BANK_LIB=$$( [ $$corner = slow ] && echo $(BANK_LIB) || echo $(BANK_FAST_LIB) ) \
	    R3_OUT=$(R3_REPORT_DIR)/timing.$$mode.$$corner.tsv \
	    R3_ENDPOINTS="$$(sed 's/.*/{&}/' $(R3_PLAN_DIR)/endpoints.txt | tr '\n' ' ')" \
	    R3_NETS="$$(tr '\n' ' ' < $(R3_REPORT_DIR)/nets.txt)" \
	    $(STA_TOOL) -no_init -exit flow/goby_olu_r3/eco_timing.tcl > $(R3_REPORT_DIR)/timing.$$mode.$$corner.log 2>&1 ) & \
	done; done; \
	for corner in $(R3_CORNERS); do \
	  ( R3_CORNER=$$corner R3_MODE=func R3_NETLIST=$(R3_BUILD)/final/goby_olu.v R3_SPEF=$(R3_BUILD)/final/goby_olu.spef \
	    R3_BANK_LIB=$$( [ $$corner = slow ] && echo $(BANK_LIB) || echo $(BANK_FAST_LIB) ) \
	    R3_REWIRED=$(R3_BUILD)/final/rewired.tsv R3_OUT=$(R3_REPORT_DIR)/connections.$$corner.tsv \
	    $(STA_TOOL) -no_init -exit flow/goby_olu_r3/eco_connections.tcl > $(R3_REPORT_DIR)/connections.$$corner.log 2>&1 ) & \
	done; wait
	@status=0; for mode in $(R3_MODES); do for corner in $(R3_CORNERS); do \
	  grep -q "^eco timing: $$mode $$corner written" $(R3_REPORT_DIR)/timing.$$mode.$$corner.log \
	    || { echo "revision 3 report: timing in $$mode at $$corner did not finish"; status=1; }; \
	done; done; \
	for corner in $(R3_CORNERS); do \
	  grep -q "^eco connections: func $$corner written" $(R3_REPORT_DIR)/connections.$$corner.log \
	    || { echo "revision 3 report: connections at $$corner did not finish"; status=1; }; \
	done; exit $$status
endef
