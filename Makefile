SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

.PHONY: scan-shift-gapfit scan-shift-mmtp clock-groups flat-timing flat-timing-test signoff congestion-pictures handoff \
        check-top-gds top-gds-test signoff-record
.PHONY: all FORCE gapfit gapfit-synth gapfit-floorplan gapfit-pdn gapfit-place gapfit-plan gapfit-abstract gapfit-images \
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
# is redone on a change of content and never on a change of date alone. The
# new content goes to a file named by the shell's process, so that two makes
# can check the same stamp at once.
define stamp
@mkdir -p $(dir $1)
@{ sha256sum $2; echo '$3'; } > $1.new.$$$$ && \
  if cmp -s $1.new.$$$$ $1; then rm $1.new.$$$$; else mv $1.new.$$$$ $1; fi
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

# PARTITION VIEWS
# The abstract comes from the power grid's database: outline, pins and straps
# are fixed there. The top's floorplan and placement read a timing view of the
# placed partition (plan/); its clock tree and every later stage read the views
# of the routed partition, each corner from a run of its own.
build/gapfit/5_lef.stamp: build/gapfit/3_pdn.odb FORCE
	$(call stamp,$@,$< flow/gapfit_abstract.tcl flow/views.tcl $(FLOW_COMMON))

build/gapfit/gapfit.lef: build/gapfit/5_lef.stamp
	LEVEL=gapfit VIEW=lef DATABASE=build/gapfit/3_pdn.odb OUTPUT=$@ \
	  $(OPENROAD) -log build/gapfit/5_lef.log flow/gapfit_abstract.tcl > /dev/null

build/gapfit/5_plan.stamp: build/gapfit/4_place.odb FORCE
	$(call stamp,$@,$< flow/gapfit_abstract.tcl flow/views.tcl constraints/gapfit_func.sdc $(FLOW_COMMON))

build/gapfit/plan/gapfit_ss_100C_1v60.lib: build/gapfit/5_plan.stamp
	mkdir -p $(dir $@)
	LEVEL=gapfit VIEW=lib STAGE=place CORNER=ss_100C_1v60 DATABASE=build/gapfit/4_place.odb OUTPUT=$@ \
	  $(OPENROAD) -log build/gapfit/5_plan.log flow/gapfit_abstract.tcl > /dev/null

build/gapfit/9_views.stamp: build/gapfit/8_final.odb FORCE
	$(call stamp,$@,$< flow/gapfit_abstract.tcl flow/views.tcl constraints/gapfit_func.sdc $(FLOW_COMMON))

GAPFIT_TIMING := $(CORNERS:%=build/gapfit/gapfit_%.lib) $(CORNERS:%=build/gapfit/gapfit_%.clock)
$(GAPFIT_TIMING) &: build/gapfit/9_views.stamp
	for corner in $(CORNERS); do \
	  LEVEL=gapfit VIEW=lib STAGE=final CORNER=$$corner DATABASE=build/gapfit/8_final.odb OUTPUT=build/gapfit/gapfit_$$corner.lib \
	    $(OPENROAD) -log build/gapfit/9_views_$$corner.log flow/gapfit_abstract.tcl > /dev/null; \
	done

GAPFIT_VIEWS := build/gapfit/gapfit.lef $(GAPFIT_TIMING)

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
gapfit-plan: build/gapfit/gapfit.lef build/gapfit/plan/gapfit_ss_100C_1v60.lib
gapfit-images: build/gapfit/2_floorplan.png build/gapfit/4_place.png
gapfit: gapfit-abstract gapfit-images

# SCAN, CLOCK TREE, ROUTING AND FINAL LAYOUT
# The same stages at both levels. Argument 2 lists what the top reads from the
# final partition from its clock tree on: its timing views. Argument 3 is the
# partition's GDS, for the top's final layout, and argument 4 the top's own
# stage that balances its clock groups after the tree.
define late_stages
build/$(1)/5_scan.stamp: build/$(1)/4_place.odb FORCE
	$$(call stamp,$$@,$$< flow/scan.tcl constraints/$(1)_func.sdc $$(FLOW_COMMON))

build/$(1)/5_scan.odb: build/$(1)/5_scan.stamp
	LEVEL=$(1) $$(OPENROAD) -log build/$(1)/5_scan.log flow/scan.tcl > /dev/null
	@grep -E '^stitched' build/$(1)/5_scan.log

build/$(1)/6_cts.stamp: build/$(1)/5_scan.odb $(2) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^) flow/cts.tcl $(4) $(if $(4),flow/clock_split.tcl) flow/cts_repair.tcl flow/corners.tcl constraints/$(1)_func.sdc $$(FLOW_COMMON))

build/$(1)/6_cts.odb: build/$(1)/6_cts.stamp
	LEVEL=$(1) $$(OPENROAD) -log build/$(1)/6_1_tree.log flow/cts.tcl > /dev/null
	$(if $(4),LEVEL=$(1) $$(OPENROAD) -log build/$(1)/6_2_balance.log $(4) > /dev/null)
	@$(if $(4),grep -E '^(top registers|clock target)' build/$(1)/6_2_balance.log)
	LEVEL=$(1) $$(OPENROAD) -log build/$(1)/6_cts.log flow/cts_repair.tcl > /dev/null
	@grep -E '^(wns|tns|worst slack)' build/$(1)/6_cts_timing.rpt

build/$(1)/7_route.stamp: build/$(1)/6_cts.odb $(2) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^) flow/route.tcl flow/route_layers.tcl flow/corners.tcl constraints/$(1)_func.sdc $$(FLOW_COMMON))

build/$(1)/7_route.odb: build/$(1)/7_route.stamp
	LEVEL=$(1) $$(OPENROAD) -log build/$(1)/7_route.log flow/route.tcl > /dev/null
	@grep -E 'DRT-0199' build/$(1)/7_route.log | tail -1

build/$(1)/7_eco.stamp: build/$(1)/7_route.odb $(2) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^) flow/eco.tcl flow/port_clock.tcl flow/slew_eco.tcl flow/antenna_eco.tcl flow/clock_split.tcl flow/extract.tcl flow/report.tcl flow/route_layers.tcl flow/corners.tcl constraints/$(1)_func.sdc $$(FLOW_COMMON),rounds $$(ECO_ROUNDS_$(1)))

build/$(1)/7_eco.odb: build/$(1)/7_eco.stamp
	database=build/$(1)/7_route.odb; \
	for round in $$(ECO_ROUNDS_$(1)); do \
	  jobs=; \
	  for corner in $$(CORNERS); do \
	    LEVEL=$(1) CORNER=$$$$corner DATABASE=$$$$database SPEF=build/$(1)/7_eco_$$$${round}_$$$${corner}.spef \
	      $$(OPENROAD) -log build/$(1)/7_extract_$$$${round}_$$$${corner}.log flow/extract.tcl > /dev/null & \
	    jobs="$$$$jobs $$$$!"; \
	  done; \
	  for job in $$$$jobs; do wait $$$$job; done; \
	  if LEVEL=$(1) ROUND=$$$$round INPUT=$$$$database SPEF=build/$(1)/7_eco_$$$$round OUTPUT=build/$(1)/7_eco_$$$$round.odb \
	    $$(OPENROAD) -log build/$(1)/7_eco_$$$$round.log flow/eco.tcl > /dev/null; then \
	    grep -E '^eco:' build/$(1)/7_eco_$$$$round.log; \
	    database=build/$(1)/7_eco_$$$$round.odb; \
	  else \
	    echo "eco: round $$$$round crashed, $$$$database stands"; \
	  fi; \
	done; \
	LEVEL=$(1) CORNER=$(firstword $(CORNERS)) DATABASE=$$$$database SPEF=build/$(1)/7_eco_slew_$(firstword $(CORNERS)).spef \
	  $$(OPENROAD) -log build/$(1)/7_extract_slew.log flow/extract.tcl > /dev/null; \
	if LEVEL=$(1) INPUT=$$$$database SPEF=build/$(1)/7_eco_slew_$(firstword $(CORNERS)).spef OUTPUT=build/$(1)/7_eco_slew.odb \
	  $$(OPENROAD) -log build/$(1)/7_eco_slew.log flow/slew_eco.tcl > /dev/null; then \
	  grep -E '^slew: [0-9]+ (data nets|buffers)' build/$(1)/7_eco_slew.log; \
	  database=build/$(1)/7_eco_slew.odb; \
	else \
	  echo "eco: slew stage crashed, $$$$database stands"; \
	fi; \
	LEVEL=$(1) INPUT=$$$$database OUTPUT=build/$(1)/7_eco_antenna.odb \
	  $$(OPENROAD) -log build/$(1)/7_eco_antenna.log flow/antenna_eco.tcl > /dev/null || \
	  { grep -E '^antenna: |ERROR' build/$(1)/7_eco_antenna.log; exit 1; }; \
	grep -E '^antenna: .*nets' build/$(1)/7_eco_antenna.log; \
	cp build/$(1)/7_eco_antenna.odb build/$(1)/7_eco.odb
	jobs=; \
	for corner in $$(CORNERS); do \
	  LEVEL=$(1) CORNER=$$$$corner DATABASE=build/$(1)/7_eco.odb SPEF=build/$(1)/7_eco_$$$$corner.spef \
	    $$(OPENROAD) -log build/$(1)/7_extract_$$$$corner.log flow/extract.tcl > /dev/null & \
	  jobs="$$$$jobs $$$$!"; \
	done; \
	for job in $$$$jobs; do wait $$$$job; done
	jobs=; \
	for corner in $$(CORNERS); do \
	  LEVEL=$(1) CORNER=$$$$corner SPEF=build/$(1)/7_eco REPORT=build/$(1)/7_eco_timing_$$$$corner.rpt \
	    $$(OPENROAD) -log build/$(1)/7_eco_report_$$$$corner.log flow/report.tcl > /dev/null & \
	  jobs="$$$$jobs $$$$!"; \
	done; \
	for job in $$$$jobs; do wait $$$$job; done
	@grep -H -E '^(wns|tns|worst slack)' build/$(1)/7_eco_timing_*.rpt

build/$(1)/8_final.stamp: build/$(1)/7_eco.odb $(3) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^) flow/final.tcl flow/gds.py $$(FLOW_COMMON))

build/$(1)/8_final.odb build/$(1)/8_final.gds &: build/$(1)/8_final.stamp
	LEVEL=$(1) $$(OPENROAD) -log build/$(1)/8_final.log flow/final.tcl > /dev/null
	$$(PYTHON_EXE) flow/gds.py $(1) $(3)

$(1)-scan: build/$(1)/5_scan.odb
$(1)-cts: build/$(1)/6_cts.odb
$(1)-route: build/$(1)/7_route.odb
$(1)-eco: build/$(1)/7_eco.odb
$(1)-final: build/$(1)/8_final.gds
.PHONY: $(1)-scan $(1)-cts $(1)-route $(1)-eco $(1)-final
endef

PYTHON_EXE ?= python3

# Both levels take three ECO rounds. At the top the second mends the hold
# misses that the first round's clock changes put on chain inputs (run T10,
# -0.239 ns). At the partition it took setup from -0.276 to -0.052 ns on
# G12's first round. A third round with buffering crashed OpenROAD in the
# resizer (grt::GlobalRouter::getPinGridPositions), so the third sizes cells
# only; on G13's layout it took setup from -0.092 to -0.048 ns. Sizing has
# crashed too, in the global router's callback on a cell swap, so a round
# that crashes is logged and the database before it stands. The top takes a
# fourth round for the hold that its third round's tree repair leaves
# (flow/eco.tcl). After the rounds, flow/slew_eco.tcl buffers the data nets
# that stay slow on their extracted wires, and flow/antenna_eco.tcl buffers
# the gates whose antenna violations diodes cannot mend, and stops the flow
# on a net that it leaves over the rule.
ECO_ROUNDS_gapfit := 1 2 3
ECO_ROUNDS_mmtp := 1 2 3 4
$(eval $(call late_stages,gapfit,,))
$(eval $(call late_stages,mmtp,$(GAPFIT_TIMING),build/gapfit/8_final.gds,flow/top_clock.tcl))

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

# Steps run side by side, each once the steps it waits for have ended. Only
# one make at a time may build a level's stages, because two would race on
# the same stamps. The sign-off runs are held to a few cores to leave room
# beside the 8-thread placement. The top is checked on its netlist and at its
# power grid, and its placement, scan stitching and shift simulation are left
# to make signoff.
CI_STEPS := \
  "mmtp-sources: signoff run signoff/mmtp.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/mmtp" \
  "gapfit-sources: signoff run signoff/gapfit.toml --only lock,design,bench -j 2 --out build/ci/gapfit" \
  "reset-four-state: $(MAKE) reset-four-state" \
  "flat-timing-test: $(MAKE) flat-timing-test" \
  "mmtp-synth: $(MAKE) mmtp-synth" \
  "mmtp-early after mmtp-synth: signoff run signoff/mmtp.toml --early build/mmtp/1_synth.v -j 1 --out build/ci/mmtp-early" \
  "gapfit-checks: $(MAKE) ci-gapfit" \
  "gapfit-place after gapfit-checks: $(MAKE) gapfit-plan" \
  "gapfit-early after gapfit-place: signoff run signoff/gapfit.toml --early build/gapfit/4_place.odb -j 3 --out build/ci/gapfit-early" \
  "gapfit-scan after gapfit-place: $(MAKE) gapfit-scan" \
  "gapfit-floorplan after gapfit-scan: openroad -python scripts/check_floorplan.py build/gapfit/5_scan.odb --pending signoff/pending" \
  "gapfit-shift-test after gapfit-scan: scripts/scan_shift.sh --self-test gapfit build/gapfit/5_scan.v" \
  "mmtp-pdn after mmtp-synth gapfit-scan: $(MAKE) mmtp-pdn" \
  "mmtp-floorplan after mmtp-pdn: openroad -python scripts/check_floorplan.py build/mmtp/3_pdn.odb --not-placed --chains-not-stitched --pending signoff/pending"

ci:
	@scripts/ci.sh $(CI_STEPS)

reset-four-state:
	scripts/reset_four_state.sh

# SCAN SHIFT
# A shift through every chain of a level's final netlist; the top's chains run
# through the partition's netlist.
scan-shift-gapfit scan-shift-mmtp: scan-shift-%: build/%/8_final.odb build/gapfit/8_final.odb
	SCAN_SHIFT_DIR=build/scan_shift/$* scripts/scan_shift.sh $* build/$*/8_final.v $(if $(filter mmtp,$*),build/gapfit/8_final.v)

# RECORD
# runs/signoff.csv from the last sign-off run of each level
signoff-record:
	python3 scripts/signoff_record.py

# CLOCK GROUPS
# Insertion, skew and slew of the top's clock groups on the final layout, with
# the ECO stage's extraction at each corner.
clock-groups: build/mmtp/8_final.odb
	for corner in $(CORNERS); do \
	  LEVEL=mmtp CORNER=$$corner DATABASE=build/mmtp/8_final.odb SPEF=build/mmtp/7_eco_$$corner.spef \
	    $(OPENROAD) -log build/mmtp/clock_groups_$$corner.log scripts/clock_groups.tcl > /dev/null; \
	  echo "== $$corner"; \
	  sed -n '/^group/,$$p' build/mmtp/clock_groups_$$corner.log; \
	done

# FLAT TIMING
# The top with its four partition instances from their netlists, each level
# with the parasitics of its own sign-off run. One session per mode and corner,
# the four side by side, with their verdicts printed in order once all ended.
FLAT_DIR ?= build/flat_timing
TOP_SIGNOFF ?= build/signoff/mmtp
PARTITION_SIGNOFF ?= build/signoff/gapfit
FLAT_RUNS := func:ss_100C_1v60 func:ff_n40C_1v95 shift:ss_100C_1v60 shift:ff_n40C_1v95

flat-timing:
	@mkdir -p $(FLAT_DIR); \
	for run in $(FLAT_RUNS); do \
	  IFS=: read mode corner <<< "$$run"; \
	  MODE=$$mode CORNER=$$corner FLAT_DIR=$(FLAT_DIR) \
	  TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v PARTITION_NETLIST=$(PARTITION_SIGNOFF)/layout/final.v \
	  TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef PARTITION_SPEF=$(PARTITION_SIGNOFF)/parasitics/$$corner.spef \
	    scripts/flat_timing.sh > $(FLAT_DIR)/$${mode}_$$corner.verdict 2>&1 & \
	done; \
	failed=0; \
	for job in $$(jobs -p); do \
	  wait $$job || failed=$$((failed + 1)); \
	done; \
	for run in $(FLAT_RUNS); do \
	  IFS=: read mode corner <<< "$$run"; \
	  echo "== flat timing $$mode $$corner"; \
	  cat $(FLAT_DIR)/$${mode}_$$corner.verdict; \
	done; \
	echo "flat-timing: $$((4 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# The late case misses three budgets with positive slack and has one scan
# enable that is not held, so exactly those four lines must fail.
flat-timing-test:
	@cases=tests/cases/flat_timing; \
	run() { MODE=func CORNER=ss_100C_1v60 SDC=$$cases/mmtp_func.sdc FLAT_DIR=$(FLAT_DIR)/test_$$1 \
	  TOP_NETLIST=$$cases/$$1.v TOP_SPEF=$$cases/$$1.spef \
	  PARTITION_NETLIST=$$cases/gapfit.v PARTITION_SPEF=$$cases/gapfit.spef scripts/flat_timing.sh; }; \
	run mmtp; \
	if run mmtp_late_ports; then echo "flat-timing-test: FAIL, late ports passed"; exit 1; fi; \
	grep '^FAIL: ' $(FLAT_DIR)/test_mmtp_late_ports/func_ss_100C_1v60.txt | diff - <(printf '%s\n' \
	  'FAIL: scan enable not held at 0' 'FAIL: budget of u_gapfit1 output fit_*' \
	  'FAIL: budget of u_gapfit2 input cal_*' 'FAIL: budget of u_gapfit3 input cfg_*'); \
	echo "flat-timing-test: PASS"

# HAND-OFF VIEWS
# The top's own abstract and timing views, then every view that chip
# integration reads, gathered in one folder with their checksums.
build/mmtp/9_views.stamp: build/mmtp/8_final.odb $(GAPFIT_VIEWS) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) flow/top_views.tcl flow/views.tcl constraints/mmtp_func.sdc $(FLOW_COMMON))

MMTP_VIEWS := build/mmtp/mmtp.lef $(CORNERS:%=build/mmtp/mmtp_%.lib)
$(MMTP_VIEWS) &: build/mmtp/9_views.stamp
	LEVEL=mmtp VIEW=lef OUTPUT=build/mmtp/mmtp.lef $(OPENROAD) -log build/mmtp/9_lef.log flow/top_views.tcl > /dev/null
	for corner in $(CORNERS); do \
	  LEVEL=mmtp VIEW=lib CORNER=$$corner OUTPUT=build/mmtp/mmtp_$$corner.lib \
	    $(OPENROAD) -log build/mmtp/9_views_$$corner.log flow/top_views.tcl > /dev/null; \
	done

# TOP GDS
# The partitions and SRAMs of the top's GDS against the final DEF's placements,
# with their layouts in full. The test breaks copies of a good GDS, and each
# copy must fail with the lines its .expect file lists.
TOP_DEF := build/mmtp/8_final.def
TOP_GDS ?= build/mmtp/8_final.gds
TOP_GDS_CASES ?= build/top_gds_test

check-top-gds: build/mmtp/8_final.gds
	$(PYTHON_EXE) scripts/check_top_gds.py build/mmtp/8_final.gds $(TOP_DEF)

top-gds-test: $(TOP_GDS)
	$(PYTHON_EXE) scripts/check_top_gds.py $(TOP_GDS) $(TOP_DEF)
	rm -rf $(TOP_GDS_CASES)
	$(PYTHON_EXE) tests/cases/top_gds/make_cases.py $(TOP_GDS) $(TOP_GDS_CASES) > /dev/null
	@for expect in $(TOP_GDS_CASES)/*.expect; do \
	  stem=$${expect%.expect}; name=$$(basename $$stem); \
	  if $(PYTHON_EXE) scripts/check_top_gds.py $$stem.gds $(TOP_DEF) > $$stem.txt; then \
	    echo "top-gds-test: FAIL, $$name passed"; exit 1; \
	  fi; \
	  while read -r pattern; do \
	    grep -qE -e "$$pattern" $$stem.txt || { echo "top-gds-test: FAIL, $$name has no line $$pattern"; exit 1; }; \
	  done < $$expect; \
	  grep '^FAIL' $$stem.txt | sed "s/^/$$name: /"; \
	done
	@echo "top-gds-test: PASS"

HANDOFF_DIR := build/handoff
LEVELS := gapfit mmtp

handoff: build/mmtp/8_final.gds check-top-gds $(MMTP_VIEWS) $(GAPFIT_VIEWS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for level in $(LEVELS); do \
	  cp build/$$level/8_final.gds $(HANDOFF_DIR)/$$level.gds; \
	  cp build/$$level/8_final.v $(HANDOFF_DIR)/$$level.v; \
	  cp build/$$level/$$level.lef $(HANDOFF_DIR)/$$level.lef; \
	  for corner in $(CORNERS); do \
	    cp build/$$level/$${level}_$$corner.lib $(HANDOFF_DIR)/$${level}_$$corner.lib; \
	    cp build/$$level/7_eco_$$corner.spef $(HANDOFF_DIR)/$${level}_$$corner.spef; \
	  done; \
	  for mode in func shift; do \
	    cp constraints/$${level}_$$mode.sdc $(HANDOFF_DIR)/$${level}_$$mode.sdc; \
	  done; \
	done
	cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS
	@ls $(HANDOFF_DIR)

# SIGN-OFF
# Every level from the committed files to GDS, the command at each level, then
# the project's own checks. Steps run side by side once the steps they wait for
# have ended, also when one of those failed. The top is placed while the
# partition is routed, since its placement reads only the placed partition.
# No two make calls build the same level's stages at once. The release bars
# run beside each level's own sign-off, in folders of their own.
SIGNOFF_STEPS := \
  "reset-four-state: $(MAKE) reset-four-state" \
  "gapfit-plan: $(MAKE) gapfit-plan" \
  "gapfit after gapfit-plan: $(MAKE) gapfit-final gapfit-abstract" \
  "mmtp-scan after gapfit-plan: $(MAKE) mmtp-scan" \
  "gapfit-signoff after gapfit: signoff run signoff/gapfit.toml -j 4 --out build/signoff/gapfit" \
  "gapfit-release after gapfit-signoff: signoff run signoff/gapfit.toml --release -j 4 --out build/signoff/gapfit-release" \
  "gapfit-floorplan after gapfit: openroad -python scripts/check_floorplan.py build/gapfit/8_final.odb --pending signoff/pending" \
  "mmtp after gapfit mmtp-scan: $(MAKE) mmtp-final" \
  "mmtp-signoff after mmtp: signoff run signoff/mmtp.toml -j 8 --out build/signoff/mmtp" \
  "mmtp-release after mmtp: nice -n 10 signoff run signoff/mmtp.toml --release -j 6 --out build/signoff/mmtp-release" \
  "mmtp-floorplan after mmtp: openroad -python scripts/check_floorplan.py build/mmtp/8_final.odb --pending signoff/pending" \
  "scan-shift-gapfit after mmtp: $(MAKE) scan-shift-gapfit" \
  "scan-shift-mmtp after scan-shift-gapfit: $(MAKE) scan-shift-mmtp" \
  "clock-groups after scan-shift-mmtp: $(MAKE) clock-groups" \
  "handoff after clock-groups: $(MAKE) handoff" \
  "flat-timing after gapfit-signoff mmtp-signoff: $(MAKE) flat-timing"

signoff:
	@STEPS_LOG_DIR=build/signoff/logs STEPS_LABEL=signoff scripts/ci.sh $(SIGNOFF_STEPS)

# Pictures for runs/, taken from the latest databases. Cells show only from
# about 2000 pixels across the top.
RUN_PICTURES := gapfit:2_floorplan:floorplan:700 gapfit:4_place:place:700 gapfit:8_final:final:700 \
  mmtp:2_floorplan:floorplan:900 mmtp:4_place:place:2000 mmtp:8_final:final:900

run-pictures:
	for entry in $(RUN_PICTURES); do \
	  IFS=: read level stage name width <<< "$$entry"; \
	  DATABASE=build/$$level/$$stage.odb WIDTH=$$width PICTURE=runs/pictures/$${level}_$$name.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -log build/$$level/picture_$$name.log flow/picture.tcl > /dev/null; \
	  test -s runs/pictures/$${level}_$$name.png; \
	done

# Congestion maps of the global routes, from the router's own data.
CONGESTION_PICTURES := gapfit:7_1_global:900:100 mmtp:7_1_global:2000:100

congestion-pictures:
	for entry in $(CONGESTION_PICTURES); do \
	  IFS=: read level stage width iterations <<< "$$entry"; \
	  LEVEL=$$level DATABASE=build/$$level/$$stage.odb WIDTH=$$width ITERATIONS=$$iterations \
	    PICTURE=runs/pictures/$${level}_congestion.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui -log build/$$level/congestion_picture.log flow/congestion.tcl > /dev/null; \
	  test -s runs/pictures/$${level}_congestion.png; \
	done

clean-gapfit:
	rm -rf build/gapfit/[0-9]_* build/gapfit/gapfit* build/gapfit/ci

FORCE:
