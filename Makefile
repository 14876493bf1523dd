SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all FORCE gapfit gapfit-synth gapfit-floorplan gapfit-pdn gapfit-place gapfit-abstract gapfit-images \
        mmtp-synth ci ci-gapfit run-pictures clean-gapfit reset-four-state

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
FLOW_COMMON := flow/settings.tcl

all: gapfit-abstract mmtp-synth

# HASH STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a stage
# is redone on a change of content and never on a change of date alone.
define stamp
@mkdir -p $(dir $1)
@{ sha256sum $2; echo '$3'; } > $1.new
@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# GAPFIT
GAPFIT_FILES := $(call design_files,gapfit)

build/gapfit/1_synth.stamp: FORCE
	$(call stamp,$@,$(GAPFIT_FILES) designs/gapfit.json flow/synth.tcl $(FLOW_COMMON),$(GAPFIT_FILES))

build/gapfit/1_synth.v: build/gapfit/1_synth.stamp
	LEVEL=gapfit SYNTH_BLOCKS= SYNTH_FILES="$(GAPFIT_FILES)" \
	  yosys -q -l build/gapfit/1_synth.log -c flow/synth.tcl
	@cat build/gapfit/1_synth_cells.txt

build/gapfit/2_floorplan.stamp: build/gapfit/1_synth.v FORCE
	$(call stamp,$@,$< flow/gapfit_floorplan.tcl $(FLOW_COMMON))

build/gapfit/2_floorplan.odb: build/gapfit/2_floorplan.stamp
	LEVEL=gapfit $(OPENROAD) -log build/gapfit/2_floorplan.log flow/gapfit_floorplan.tcl > /dev/null

build/gapfit/3_pdn.stamp: build/gapfit/2_floorplan.odb FORCE
	$(call stamp,$@,$< flow/gapfit_pdn.tcl $(FLOW_COMMON))

build/gapfit/3_pdn.odb: build/gapfit/3_pdn.stamp
	LEVEL=gapfit $(OPENROAD) -log build/gapfit/3_pdn.log flow/gapfit_pdn.tcl > /dev/null

build/gapfit/4_place.stamp: build/gapfit/3_pdn.odb FORCE
	$(call stamp,$@,$< flow/place.tcl constraints/gapfit_func.sdc $(FLOW_COMMON))

build/gapfit/4_place.odb: build/gapfit/4_place.stamp
	LEVEL=gapfit $(OPENROAD) -log build/gapfit/4_place.log flow/place.tcl > /dev/null
	@sed -n '/^Design area/,/^tns/p' build/gapfit/4_place_timing.rpt

build/gapfit/5_abstract.stamp: build/gapfit/4_place.odb FORCE
	$(call stamp,$@,$< flow/gapfit_abstract.tcl constraints/gapfit_func.sdc $(FLOW_COMMON))

# Each corner's view comes from an OpenROAD run of its own.
GAPFIT_VIEWS := build/gapfit/gapfit.lef $(CORNERS:%=build/gapfit/gapfit_%.lib)
$(GAPFIT_VIEWS) &: build/gapfit/5_abstract.stamp
	for corner in $(CORNERS); do \
	  LEVEL=gapfit CORNER=$$corner $(OPENROAD) -log build/gapfit/5_abstract_$$corner.log flow/gapfit_abstract.tcl > /dev/null; \
	done

# The GUI always exits with 0, so the rule checks for its pictures.
build/gapfit/%.png: build/gapfit/%.odb flow/images.tcl
	rm -f $@
	LEVEL=gapfit STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -gui -log build/gapfit/$*_image.log flow/images.tcl > /dev/null
	test -s $@

gapfit-synth: build/gapfit/1_synth.v
gapfit-floorplan: build/gapfit/2_floorplan.odb
gapfit-pdn: build/gapfit/3_pdn.odb
gapfit-place: build/gapfit/4_place.odb
gapfit-abstract: $(GAPFIT_VIEWS)
gapfit-images: build/gapfit/2_floorplan.png build/gapfit/4_place.png
gapfit: gapfit-abstract gapfit-images

# MMTP SYNTHESIS
# The partition is a hard macro at the top, so its own files stay out of the top's read.
MMTP_FILES := $(filter-out $(filter rtl/gapfit%,$(GAPFIT_FILES)),$(call design_files,mmtp))

build/mmtp/1_synth.stamp: FORCE
	$(call stamp,$@,$(MMTP_FILES) $(GAPFIT_FILES) designs/mmtp.json designs/gapfit.json flow/synth.tcl $(FLOW_COMMON),$(MMTP_FILES))

build/mmtp/1_synth.v: build/mmtp/1_synth.stamp
	LEVEL=mmtp SYNTH_BLOCKS=gapfit SYNTH_FILES="$(MMTP_FILES)" SYNTH_FILES_gapfit="$(GAPFIT_FILES)" \
	  yosys -q -l build/mmtp/1_synth.log -c flow/synth.tcl
	@cat build/mmtp/1_synth_cells.txt

mmtp-synth: build/mmtp/1_synth.v

include flow/mmtp.mk

# CI
# Constraints of every mode, then global placement with its macro and supply checks.
ci-gapfit: build/gapfit/3_pdn.odb
	mkdir -p build/gapfit/ci
	for mode in func shift; do \
	  LEVEL=gapfit MODE=$$mode $(OPENROAD) -log build/gapfit/ci/$$mode.log flow/ci_check.tcl > /dev/null; \
	done
	@echo "ci-gapfit: PASS"

# Each step runs even when an earlier one failed, so that one CI log shows
# every failure. The partition is placed in full, because the top's floorplan
# needs its abstract, and the top is taken through its power grid.
CI_STEPS := \
  "signoff run signoff/mmtp.toml --only lock,design,bench,coverage,mutants --out build/ci/mmtp" \
  "signoff run signoff/gapfit.toml --only lock,design,bench --out build/ci/gapfit" \
  "$(MAKE) reset-four-state" \
  "$(MAKE) ci-gapfit" \
  "$(MAKE) gapfit-abstract" \
  "signoff run signoff/gapfit.toml --early build/gapfit/4_place.odb --out build/ci/gapfit-early" \
  "openroad -python scripts/check_floorplan.py build/gapfit/4_place.odb --chains-not-stitched --pending signoff/pending" \
  "$(MAKE) mmtp-synth" \
  "signoff run signoff/mmtp.toml --early build/mmtp/1_synth.v --out build/ci/mmtp-early" \
  "$(MAKE) mmtp-pdn" \
  "openroad -python scripts/check_floorplan.py build/mmtp/3_pdn.odb --not-placed --chains-not-stitched --pending signoff/pending"

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if bash -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

reset-four-state:
	scripts/reset_four_state.sh

# Pictures for runs/, taken from the latest databases. Cells show only from
# about 2000 pixels across the top.
RUN_PICTURES := gapfit:2_floorplan:floorplan:700 gapfit:4_place:place:700 \
  mmtp:2_floorplan:floorplan:900 mmtp:4_place:place:2000

run-pictures:
	for entry in $(RUN_PICTURES); do \
	  IFS=: read level stage name width <<< "$$entry"; \
	  DATABASE=build/$$level/$$stage.odb WIDTH=$$width PICTURE=runs/pictures/$${level}_$$name.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -log build/$$level/picture_$$name.log flow/picture.tcl > /dev/null; \
	  test -s runs/pictures/$${level}_$$name.png; \
	done

clean-gapfit:
	rm -rf build/gapfit/[0-9]_* build/gapfit/gapfit* build/gapfit/ci

FORCE:
