# ABSTRACTS AGAINST A RELEASE
# A new layout of either level must keep the outline, ports, pin shapes and pin order of
# the release whose abstract is given. Obstruction changes are reported and fail only
# with LEF_COMPARE_OPTIONS=--strict-obs. The abstracts are not rebuilt here, so each
# target compares whatever top-views or bank-views last wrote.
LEF_COMPARE_NEW ?= $(TOP_VIEW_DIR)/goby_olu.lef
BANK_LEF_COMPARE_NEW ?= $(BUILD)/olu_bank/views/olu_bank.lef

# lef-compare target, macro, release abstract variable, new abstract, log
define lef-compare-recipe
	@test -n "$($(3))" || { echo "$(1): give the release's abstract as $(3)=<file>"; exit 1; }
	@test -s "$($(3))" || { echo "$(1): no release abstract $($(3))"; exit 1; }
	@test -s "$(4)" || { echo "$(1): no abstract $(4), run the level's views first"; exit 1; }
	@mkdir -p $(dir $(5))
	set -o pipefail; python3 scripts/lef_compare.py --macro $(2) $($(3)) $(4) $(LEF_COMPARE_OPTIONS) | tee $(5)
endef

.PHONY: top-lef-compare bank-lef-compare
top-lef-compare:
	$(call lef-compare-recipe,top-lef-compare,goby_olu,RELEASE_LEF,$(LEF_COMPARE_NEW),$(BUILD)/goby_olu/lef_compare.log)

bank-lef-compare:
	$(call lef-compare-recipe,bank-lef-compare,olu_bank,RELEASE_BANK_LEF,$(BANK_LEF_COMPARE_NEW),$(BUILD)/olu_bank/lef_compare.log)
