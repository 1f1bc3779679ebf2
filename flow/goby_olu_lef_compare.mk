# TOP ABSTRACT AGAINST A RELEASE
# A new layout of the top must keep the outline, ports, pin shapes and pin order of the
# release whose abstract is given as RELEASE_LEF. Obstruction changes are reported and
# fail only with LEF_COMPARE_OPTIONS=--strict-obs.
LEF_COMPARE_NEW ?= $(TOP_VIEW_DIR)/goby_olu.lef
LEF_COMPARE_LOG  = $(BUILD)/goby_olu/lef_compare.log

# The abstract is not rebuilt here, so the target compares whatever top-views last wrote.
.PHONY: top-lef-compare
top-lef-compare:
	@test -n "$(RELEASE_LEF)" || { echo "top-lef-compare: give the release's abstract as RELEASE_LEF=<file>"; exit 1; }
	@test -s "$(RELEASE_LEF)" || { echo "top-lef-compare: no release abstract $(RELEASE_LEF)"; exit 1; }
	@test -s "$(LEF_COMPARE_NEW)" || \
	  { echo "top-lef-compare: no abstract $(LEF_COMPARE_NEW), run make top-views"; exit 1; }
	@mkdir -p $(dir $(LEF_COMPARE_LOG))
	set -o pipefail; python3 scripts/lef_compare.py $(RELEASE_LEF) $(LEF_COMPARE_NEW) $(LEF_COMPARE_OPTIONS) \
	  | tee $(LEF_COMPARE_LOG)

# PARTITION ABSTRACT AGAINST A RELEASE
BANK_LEF_COMPARE_NEW ?= $(BUILD)/olu_bank/views/olu_bank.lef
BANK_LEF_COMPARE_LOG  = $(BUILD)/olu_bank/lef_compare.log

.PHONY: bank-lef-compare
bank-lef-compare:
	@test -n "$(RELEASE_BANK_LEF)" || { echo "bank-lef-compare: give the release's abstract as RELEASE_BANK_LEF=<file>"; exit 1; }
	@test -s "$(RELEASE_BANK_LEF)" || { echo "bank-lef-compare: no release abstract $(RELEASE_BANK_LEF)"; exit 1; }
	@test -s "$(BANK_LEF_COMPARE_NEW)" || \
	  { echo "bank-lef-compare: no abstract $(BANK_LEF_COMPARE_NEW), run make bank-views"; exit 1; }
	@mkdir -p $(dir $(BANK_LEF_COMPARE_LOG))
	set -o pipefail; python3 scripts/lef_compare.py --macro olu_bank $(RELEASE_BANK_LEF) $(BANK_LEF_COMPARE_NEW) \
	  $(LEF_COMPARE_OPTIONS) | tee $(BANK_LEF_COMPARE_LOG)
