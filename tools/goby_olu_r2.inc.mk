# REVISION 2 TOOL COMMANDS
# flow/goby_olu_r2.mk names the ECO's stages and their inputs; these are the commands.

define R2_SYNTH_RECIPE
	$(SYNTH_TOOL) tools/synth.tcl top=goby_olu out=$(R2_BUILD)/synth \
	  libdir=$(TOP_LIB_DIR) threads=$(TOP_THREADS) \
	  files="$(R2_RTL)" sdc=$(TOP_SDC) sdc_dir="/opt/signoff constraints" \
	  blackbox=olu_bank macros="$(BANK_LIB)" reset="rst_n s_axi_aresetn" \
	  > $(R2_BUILD)/synth.log 2>&1 || { tail -20 $(R2_BUILD)/synth.log; exit 1; }
	cat $(R2_BUILD)/synth/goby_olu.cells.rpt
endef

# The equivalence checker compares the two synthesis netlists with registers paired.
# Its verdict must be a difference (exit 1), and every point it lists must be a
# register's data input. The checker refuses inputs in its working folder and paths
# through links, so the job runs in the real folder with its inputs one level below.
R2_DIFF_DIR = $(R2_BUILD)/diff

define R2_DIFF_RECIPE
	rm -rf $(R2_DIFF_DIR)
	mkdir -p $(R2_DIFF_DIR)/in
	cp $(TOP_BUILD)/synth/goby_olu.v $(R2_DIFF_DIR)/in/release.v
	cp $(R2_BUILD)/synth/goby_olu.v $(R2_DIFF_DIR)/in/revision2.v
	{ echo "input_paths: ['in/release.v', 'in/revision2.v']"; \
	  echo "verilog_design1_top: 'goby_olu'"; \
	  echo "verilog_design2_top: 'goby_olu'"; \
	  echo "liberty_files: [$$(for lib in $(TOP_LIB_DIR)/*.lib $(BANK_LIB); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'scan_clk0', 'scan_clk1', 'scan_clk2', 'scan_clk3']"; \
	  echo "control_rule: off"; \
	  echo "max_reported_differences: 100000"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(R2_THREADS)"; \
	  echo "budget_wall_s: 1800"; } > $(R2_DIFF_DIR)/job.yaml
	cd $$(realpath $(R2_DIFF_DIR)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -3 eqcheck.log; \
	  if [ $$status -ne 1 ]; then echo "revision 2 diff: the equivalence checker exited $$status, not 1"; exit 1; fi
	python3 -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); diagnosis = report["diagnosis"]; failing = diagnosis["failing"]; \
	  assert report["verdict"] == "NOT-EQUIVALENT", report["verdict"]; \
	  assert diagnosis["undecided"] == 0, "undecided points"; \
	  assert diagnosis["failing_found"] == len(failing), "the list of differences is cut short"; \
	  points = [item["candidate"] for item in failing]; \
	  others = [point for point in points if not point.endswith(":data")]; \
	  assert not others, f"differences that are not register data: {others[:5]}"; \
	  open(sys.argv[2], "w").write("".join(point[:-len(":data")] + "\n" for point in points)); \
	  print(f"revision 2 diff: {len(points)} registers differ")' \
	  $(R2_DIFF_DIR)/report.json $(R2_DIFF_DIR)/registers.txt
endef

# The functional patch, its routing and the repair run on the release's final
# database, as a run of the flow of its own.
define R2_ECO_RECIPE
	$(R2_ORFS) run RUN_SCRIPT=$(abspath flow/goby_olu_r2/eco_function.tcl) RUN_LOG_NAME_STEM=5_4_r2_eco \
	  R2_ECO_SOURCE=$(abspath $(TOP_ECO_RESULTS)/6_final.odb) R2_ECO_PATCH=$(abspath $(R2_BUILD)/cones/patch.tcl) \
	  R2_HOLD_MARGIN_PS=$(R2_HOLD_MARGIN_PS) \
	  > $(R2_BUILD)/5_4_eco.log 2>&1 || { tail -30 $(R2_BUILD)/5_4_eco.log; exit 1; }
	grep -E '^r2 |FLW-029|DRT-0199|Number of violations|^worst slack' $(R2_BUILD)/5_4_eco.log | tail -40
endef

define R2_FINAL_RECIPE
	$(R2_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(R2_BUILD)/6_final.log 2>&1 || { tail -30 $(R2_BUILD)/6_final.log; exit 1; }
	$(R2_ORFS) do-gds > $(R2_BUILD)/6_gds.log 2>&1 || { tail -30 $(R2_BUILD)/6_gds.log; exit 1; }
endef
