# FOUR-STATE RESET SIMULATION
# tools/reset_xcheck.py runs the RTL in poppy from all-X, with the kit's cell
# models and the behavioural SRAM models.
RESET_XCHECK_DIR ?= $(BUILD)/checks/reset
CHECK_DESIGN ?= design.json
CHECK_ID_VALUE ?= 4F4C_0003

.PHONY: checks-reset checks-reset-broken
checks-reset:
	@mkdir -p $(RESET_XCHECK_DIR)
	set -o pipefail; python3 tools/reset_xcheck.py --design $(CHECK_DESIGN) --id $(CHECK_ID_VALUE) --work $(RESET_XCHECK_DIR) | tee $(RESET_XCHECK_DIR)/summary.log

# RTL copies the check must fail on, each with its own miss: one whose AXI handshake outputs are not gated through
# a core reset, and one whose AXI port enable loads on every edge.
RESET_BROKEN_DIR := $(RESET_XCHECK_DIR)/broken

checks-reset-broken:
	rm -rf $(RESET_BROKEN_DIR) && mkdir -p $(RESET_BROKEN_DIR)/ungated $(RESET_BROKEN_DIR)/every_edge
	cp -r rtl $(RESET_BROKEN_DIR)/ungated/ && cp -r rtl $(RESET_BROKEN_DIR)/every_edge/
	sed -i 's/= axi_ports_enable && /= /' $(RESET_BROKEN_DIR)/ungated/rtl/olu_csr.sv
	! grep -q "axi_ports_enable &&" $(RESET_BROKEN_DIR)/ungated/rtl/olu_csr.sv
	sed -i 's/^    if (!core_rst_n && !axi_divide && !reset_stage\[2\]) begin$$/    if (axi_divide || !axi_divide) begin/' \
	  $(RESET_BROKEN_DIR)/every_edge/rtl/olu_clock_reset.sv
	grep -q "if (axi_divide || !axi_divide) begin" $(RESET_BROKEN_DIR)/every_edge/rtl/olu_clock_reset.sv
	python3 tools/reset_xcheck.py --rtl $(RESET_BROKEN_DIR)/ungated --work $(RESET_BROKEN_DIR)/ungated/work \
	  > $(RESET_BROKEN_DIR)/ungated.log || true
	grep -q "^MISS .*edges into the core reset.*AXI handshakes" $(RESET_BROKEN_DIR)/ungated.log
	grep -q "^FAIL" $(RESET_BROKEN_DIR)/ungated.log
	python3 tools/reset_xcheck.py --rtl $(RESET_BROKEN_DIR)/every_edge --work $(RESET_BROKEN_DIR)/every_edge/work \
	  > $(RESET_BROKEN_DIR)/every_edge.log || true
	grep -q "^MISS .*axi_ports_enable changed one core cycle before" $(RESET_BROKEN_DIR)/every_edge.log
	grep -q "^FAIL" $(RESET_BROKEN_DIR)/every_edge.log
