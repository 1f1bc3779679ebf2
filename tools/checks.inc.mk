# FOUR-STATE RESET SIMULATION
# tools/reset_xcheck.py runs the RTL in poppy from all-X, with the kit's cell
# models and the behavioural SRAM models.
RESET_XCHECK_DIR := $(BUILD)/checks/reset

.PHONY: checks-reset checks-reset-broken
checks-reset:
	@mkdir -p $(RESET_XCHECK_DIR)
	set -o pipefail; python3 tools/reset_xcheck.py --work $(RESET_XCHECK_DIR) | tee $(RESET_XCHECK_DIR)/summary.log

# A copy of the RTL whose AXI slave leaves bvalid out of its reset. The check must fail on it.
checks-reset-broken:
	rm -rf $(RESET_XCHECK_DIR)/broken && mkdir -p $(RESET_XCHECK_DIR)/broken
	cp -r rtl $(RESET_XCHECK_DIR)/broken/
	grep -q "^      s_axi_bvalid       <= 1'b0;" $(RESET_XCHECK_DIR)/broken/rtl/olu_csr.sv
	sed -i "/^      s_axi_bvalid       <= 1'b0;/d" $(RESET_XCHECK_DIR)/broken/rtl/olu_csr.sv
	! python3 tools/reset_xcheck.py --rtl $(RESET_XCHECK_DIR)/broken --work $(RESET_XCHECK_DIR)/broken/work
