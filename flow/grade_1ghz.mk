# 1 GHZ GRADE
# Both levels are laid out again at a 1.000 ns core period from the same RTL. The 900 MHz stages run in a make of
# their own with the grade's build folders, configurations and constraints. Each grade configuration includes the
# 900 MHz one and sets only what differs.
GRADE_BANK_DIR := $(BUILD)/olu_bank_1ghz
GRADE_TOP_DIR  := $(BUILD)/goby_olu_1ghz
GRADE_BANK_VIEWS := $(GRADE_BANK_DIR)/views

GRADE_BUDGETS := constraints/grade_1ghz/budgets.sdc
GRADE_BANK_SDC_FILES := $(GRADE_BUDGETS) $(wildcard constraints/olu_bank_1ghz/*.sdc) \
  $(wildcard constraints/olu_bank/*.sdc constraints/common/*.sdc)
GRADE_TOP_SDC_FILES := $(GRADE_BUDGETS) $(wildcard constraints/goby_olu_1ghz/*.sdc) \
  $(wildcard constraints/goby_olu/*.sdc constraints/common/*.sdc)
GRADE_BANK_FILES = $(wildcard flow/olu_bank_1ghz/*) $(GRADE_BANK_SDC_FILES) flow/grade_1ghz.mk
GRADE_TOP_FILES = $(wildcard flow/goby_olu_1ghz/*) $(GRADE_TOP_SDC_FILES) flow/grade_1ghz.mk

# grade_paths LIST: a 900 MHz stage list with the grade's build folders
grade_paths = $(subst $(BUILD)/goby_olu/,$(GRADE_TOP_DIR)/,$(subst $(BUILD)/olu_bank/,$(GRADE_BANK_DIR)/,$(1)))

# grade_quote TEXT: text for a single-quoted shell word, its make references left for the inner make
grade_quote = $(subst ','\'',$(1))

# PARTITION
# The grade's files join the floorplan's inputs, and every later stage follows the floorplan's stamp.
GRADE_BANK_MAKE = $(MAKE) --no-print-directory \
  BANK_DIR=$(GRADE_BANK_DIR) \
  BANK_SDC=constraints/olu_bank_1ghz/flow.sdc \
  BANK_VIEW_SDC=constraints/olu_bank_1ghz/view.sdc \
  BANK_SDC_FILES="$(GRADE_BANK_SDC_FILES)" \
  BANK_FLOORPLAN_INPUTS="$(call grade_paths,$(BANK_FLOORPLAN_INPUTS)) $(GRADE_BANK_FILES)" \
  BANK_ORFS='$(call grade_quote,$(subst flow/olu_bank/config.mk,flow/olu_bank_1ghz/config.mk,$(value BANK_ORFS)))'

.PHONY: grade-bank-place grade-bank-final grade-bank-views grade-bank-equiv
grade-bank-place:
	+$(GRADE_BANK_MAKE) bank-place

grade-bank-final:
	+$(GRADE_BANK_MAKE) bank-final

grade-bank-views:
	+$(GRADE_BANK_MAKE) bank-final bank-views

grade-bank-equiv:
	+$(GRADE_BANK_MAKE) bank-equiv

# TOP
# The grade's top is built on the grade's partition views. Synthesis and floorplan also hash the grade's files,
# and the later stages follow the floorplan's stamp. The clock tree, routing and ECO stages read the grade's mode
# constraints.
GRADE_TOP_MAKE = $(MAKE) --no-print-directory \
  TOP_BUILD=$(GRADE_TOP_DIR) \
  TOP_SDC=constraints/goby_olu_1ghz/flow.sdc \
  TOP_VIEW_SDC=constraints/goby_olu_1ghz/view.sdc \
  TOP_PERIOD_PS=1000 \
  BANK_VIEWS=$(GRADE_BANK_VIEWS) \
  BANK_LEF=$(GRADE_BANK_VIEWS)/olu_bank.lef \
  BANK_LIB=$(GRADE_BANK_VIEWS)/olu_bank_slow.lib \
  BANK_FAST_LIB=$(GRADE_BANK_VIEWS)/olu_bank_fast.lib \
  BANK_GDS=$(GRADE_BANK_DIR)/final/olu_bank.gds \
  TOP_MODE_SDC="$(GRADE_TOP_SDC_FILES)" \
  TOP_SYNTH_INPUTS='$(call grade_quote,$(value TOP_SYNTH_INPUTS)) $(GRADE_TOP_FILES)' \
  TOP_FLOORPLAN_INPUTS='$(call grade_quote,$(value TOP_FLOORPLAN_INPUTS)) $(GRADE_TOP_FILES)' \
  TOP_VIEWS_INPUTS='$(call grade_quote,$(value TOP_VIEWS_INPUTS)) $(GRADE_TOP_FILES)' \
  TOP_ORFS='$(call grade_quote,$(subst $$(TOP_FLOW)/config.mk,flow/goby_olu_1ghz/config.mk,$(value TOP_ORFS)))'

GRADE_TOP_TARGETS := synth floorplan place cts grt route eco final views
.PHONY: $(addprefix grade-top-,$(GRADE_TOP_TARGETS))
$(addprefix grade-top-,$(GRADE_TOP_TARGETS)): grade-top-%: grade-bank-views
	+$(GRADE_TOP_MAKE) top-$*
	@git diff --quiet -- flow/goby_olu/bumps.tsv || { echo "grade top: the 900 MHz bump table changed"; exit 1; }

# DESIGN DESCRIPTIONS
# The design descriptions at the grade's clock, with the grade's flow configuration.
.PHONY: grade-design
grade-design:
	@mkdir -p $(GRADE_BANK_DIR) $(GRADE_TOP_DIR)
	python3 scripts/eco_design.py designs/olu_bank.json $(GRADE_BANK_DIR)/design.json --source . \
	  --clock clk=1.0 --flow flow/olu_bank_1ghz/config.mk constraints/olu_bank_1ghz/func.sdc
	python3 scripts/eco_design.py design.json $(GRADE_TOP_DIR)/design.json --source . \
	  --clock clk=1.0 --flow flow/goby_olu_1ghz/config.mk constraints/goby_olu_1ghz/func.sdc

# VIEWS AND ABSTRACTS
# The grade's top views are checked as the 900 MHz ones are. The checks and the abstract comparison name their
# files under the build folder by level, so they run in a folder of links that gives the grade's builds and
# sign-off runs the 900 MHz names. Both abstracts must equal the 900 MHz grade's.
GRADE_LINKS := $(BUILD)/grade_1ghz_links
# The 900 MHz stages would run with the 900 MHz settings into the grade's folders if a file that they make were
# missing there, so their commands fail in a make on the links.
GRADE_LINKS_GUARD := BANK_ORFS=false TOP_ORFS=false SYNTH_TOOL=false

.PHONY: grade-links grade-views-check grade-lef-compare
grade-links:
	mkdir -p $(GRADE_LINKS)/signoff
	ln -sfn $(abspath $(GRADE_BANK_DIR)) $(GRADE_LINKS)/olu_bank
	ln -sfn $(abspath $(GRADE_TOP_DIR)) $(GRADE_LINKS)/goby_olu
	ln -sfn $(abspath $(BUILD)/signoff/olu_bank_1ghz) $(GRADE_LINKS)/signoff/olu_bank
	ln -sfn $(abspath $(BUILD)/signoff/goby_olu_1ghz) $(GRADE_LINKS)/signoff/goby_olu

grade-views-check:
	+$(GRADE_TOP_MAKE) top-views-check

grade-lef-compare: grade-links
	$(MAKE) --no-print-directory bank-lef-compare top-lef-compare BUILD=$(GRADE_LINKS) $(GRADE_LINKS_GUARD) \
	  RELEASE_BANK_LEF=$(abspath $(BUILD)/olu_bank/views/olu_bank.lef) \
	  RELEASE_LEF=$(abspath $(BUILD)/goby_olu/views/goby_olu.lef)

# PICTURES
# The routed layout of each grade level, for the run records.
.PHONY: grade-pictures
grade-pictures:
	+$(GRADE_BANK_MAKE) bank-picture BANK_PICTURE=runs/olu_bank_1ghz/routed.png
	mkdir -p runs/goby_olu_1ghz
	$(TOP_IMAGE_ENV) BANK_LEF=$(abspath $(GRADE_BANK_VIEWS)/olu_bank.lef) TOP_IMAGE_VIEW=routed \
	  TOP_DEF=$(abspath $(GRADE_TOP_DIR)/final/goby_olu.def) TOP_IMAGE=$(abspath runs/goby_olu_1ghz/routed.png) \
	  $(VIEW_TOOL) -no_init -exit $(TOP_FLOW)/image.tcl > $(GRADE_TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(GRADE_TOP_DIR)/picture.log; exit 1; }
