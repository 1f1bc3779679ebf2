# TOP TOOL COMMANDS
# flow/goby_olu.mk names the stages and their inputs; these are the commands.

define TOP_SYNTH_RECIPE
	$(SYNTH_TOOL) tools/synth.tcl top=goby_olu out=$(TOP_BUILD)/synth \
	  libdir=$(TOP_LIB_DIR) threads=$(TOP_THREADS) \
	  files="$(TOP_RTL)" sdc=$(TOP_SDC) sdc_dir="/opt/signoff constraints" \
	  blackbox=olu_bank macros="$(BANK_LIB)" reset="rst_n s_axi_aresetn" \
	  > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	cat $(TOP_BUILD)/synth/goby_olu.cells.rpt
endef
