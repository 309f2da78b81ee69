# Implementation of ldpc_decoder with OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
# Every stage runs on one pinned thread count, so that a run repeats exactly.
NUM_CORES ?= 12
RESULTS   := $(WORK_HOME)/results/asap7/ldpc_decoder/base
LOGS      := $(WORK_HOME)/logs/asap7/ldpc_decoder/base
FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_V   := $(RESULTS)/6_final.v

# The platform overwrites DONT_USE_CELLS from its own config, so the list is
# given on the command line. DFFHQx4 has no scan twin. AO221x1, AO221x2 and
# AO222x2 put their five or six input pins 54 nm apart in one short row, and
# after two detailed-route iterations of run r07 they carried 0.88, 0.58 and
# 0.73 markers an instance (1,612 of 3,220 markers, 1,026 of them M2
# end-of-line keep-outs), against 0.05 or less for most cells.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* AO221x*_ASAP7* AO222x2_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place ci-flow cts route final gds eco eco-clock clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# The GDS carries no date, so that a rebuild gives the same bytes
gds:
	$(ORFS) gds
	python3 flow/gds_dates.py $(RESULTS)/6_final.gds

# One step again from the saved database of the step before, whatever is
# newer upstream: restart-cts, restart-5_1_grt, restart-5_2_route, ...
restart-%:
	$(ORFS) do-$*

# ECOs on the routed and filled database
#
# The flow's own 6_1_fill.odb and the extraction of its final report are
# kept as 6_1_fill_flow.odb and 6_final_flow.spef. The clock trim reads them
# and writes 6_1_fill_clock.odb without touching a wire. The hold ECO then
# runs in at most two rounds, each a stage with its own database, so that a
# stopped build resumes after the last finished round. A round repairs with
# both corners loaded and routes, and its written database is judged on a
# fresh extraction at each corner alone. Round 2 runs only where round 1
# left hold under ECO_HOLD_MARGIN, the block's internal hold margin in ps
# (Implementation flow, Hold ECO), and aims higher by what round 1's route
# took back. The last round's database becomes 6_1_fill.odb, the last change
# to the layout, and the final report, netlist and GDS are made again from
# it.
ECO_HOLD_MARGIN ?= 6
# Round 1 aims above the margin by the worst that release 1.0's ECO route
# took back on an internal endpoint at FF (3.75 ps, run r15)
ECO_HOLD_AIM    ?= 10
# Setup at SS must keep 10 ps in sign-off. The round's session reads setup
# at SS as sign-off does (ECO_AGREE), so the guard adds only what the route
# may take back, taken as the worst hold loss of release 1.0's ECO route
# (3.75 ps, run r15), rounded up. The 18 ps of r16's first rounds allowed
# for an 8.0 ps reading difference on dec_ready, which came from reading
# the SDC before the parasitics (run r16).
ECO_SETUP_MARGIN ?= 14
FLOW_FILL  := $(RESULTS)/6_1_fill_flow.odb
FLOW_SPEF  := $(RESULTS)/6_final_flow.spef
CLOCK_FILL := $(RESULTS)/6_1_fill_clock.odb
JUDGE_CORNERS := slow typical fast

# Kept once for each detailed route, right after the flow's final report
$(FLOW_FILL): $(RESULTS)/5_route.odb
	cp $(RESULTS)/6_1_fill.odb $(FLOW_FILL)
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_1_fill_flow.sdc
	cp $(RESULTS)/6_final.spef $(FLOW_SPEF)

eco-clock: $(CLOCK_FILL)

$(CLOCK_FILL): $(FLOW_FILL)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=6_0_eco_clock \
	  ECO_IN=$(FLOW_FILL) ECO_OUT=$(CLOCK_FILL) ECO_SPEF=$(FLOW_SPEF)

# judge_round,DATABASE[,FLOW]: fresh extraction, then each corner alone
define judge_round
	rm -f $(1:.odb=.judge) $(1:.odb=.judge.tmp)
	$(or $(2),$(ORFS)) run RUN_SCRIPT=$(CURDIR)/flow/eco_judge.tcl RUN_LOG_NAME_STEM=$(notdir $(1:.odb=))_extract \
	  ECO_JUDGE_STEP=extract ECO_IN=$(1) ECO_JUDGE_SPEF=$(1:.odb=.spef)
	for corner in $(JUDGE_CORNERS); do \
	  $(or $(2),$(ORFS)) run RUN_SCRIPT=$(CURDIR)/flow/eco_judge.tcl RUN_LOG_NAME_STEM=$(notdir $(1:.odb=))_judge_$$corner \
	    CORNERS=$$corner ECO_JUDGE_STEP=corner ECO_IN=$(1) ECO_JUDGE_SPEF=$(1:.odb=.spef) \
	    ECO_JUDGE_OUT=$(1:.odb=.judge.tmp) || exit 1; \
	done
	test "$$(wc -l < $(1:.odb=.judge.tmp))" -eq 3
	mv $(1:.odb=.judge.tmp) $(1:.odb=.judge)
endef

# Worst hold of a judgement over its corners, in ps
judged_hold = $$(awk 'NR == 1 || $$3 < worst { worst = $$3 } END { print worst }' $(1))

ECO1 := $(RESULTS)/6_1_fill_eco1.odb
ECO2 := $(RESULTS)/6_1_fill_eco2.odb

# The clock trim's output judged at SS and FF alone on the flow's
# extraction, which round 1 reads: round 1's session must read the same
# slacks before it repairs (ECO_AGREE in flow/eco.tcl)
CLOCK_JUDGE := $(CLOCK_FILL:.odb=.judge)
$(CLOCK_JUDGE): $(CLOCK_FILL)
	rm -f $@ $@.tmp
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_judge.tcl RUN_LOG_NAME_STEM=$(notdir $(CLOCK_FILL:.odb=))_judge_$$corner \
	    CORNERS=$$corner ECO_JUDGE_STEP=corner ECO_IN=$(CLOCK_FILL) ECO_JUDGE_SPEF=$(FLOW_SPEF) \
	    ECO_JUDGE_OUT=$@.tmp || exit 1; \
	done
	test "$$(wc -l < $@.tmp)" -eq 2
	mv $@.tmp $@

$(ECO1): $(CLOCK_FILL) $(CLOCK_JUDGE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco1 \
	  ECO_IN=$(CLOCK_FILL) ECO_OUT=$(ECO1) ECO_SPEF=$(FLOW_SPEF) ECO_AGREE=$(CLOCK_JUDGE) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_AIM) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

$(ECO1:.odb=.judge): $(ECO1)
	$(call judge_round,$(ECO1))

$(ECO2): $(ECO1:.odb=.judge)
	@hold=$(call judged_hold,$<); \
	if awk -v hold=$$hold -v margin=$(ECO_HOLD_MARGIN) 'BEGIN { exit !(hold >= margin) }'; then \
	  echo "eco: round 1 judged $$hold ps, at or above $(ECO_HOLD_MARGIN) ps; no round 2"; \
	  cp $(ECO1) $(ECO2); cp $(ECO1:.odb=.sdc) $(ECO2:.odb=.sdc); cp $< $(ECO2:.odb=.judge); \
	else \
	  aim=$$(awk -v hold=$$hold -v aim=$(ECO_HOLD_AIM) -v margin=$(ECO_HOLD_MARGIN) \
	    'BEGIN { printf "%.1f", margin + (aim - hold) }'); \
	  echo "eco: round 1 judged $$hold ps, under $(ECO_HOLD_MARGIN) ps; round 2 aims at $$aim ps"; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco2 \
	    ECO_IN=$(ECO1) ECO_OUT=$(ECO2) ECO_SPEF=$(ECO1:.odb=.spef) ECO_AGREE=$< \
	    ECO_HOLD_MARGIN=$$aim ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) || exit 1; \
	  $(MAKE) --no-print-directory eco-judge2; \
	fi

.PHONY: eco-judge2
eco-judge2:
	$(call judge_round,$(ECO2))

eco: $(ECO2)
	cp $(ECO2) $(RESULTS)/6_1_fill.odb
	cp $(ECO2:.odb=.sdc) $(RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_report
	$(ORFS) do-gds
	python3 flow/gds_dates.py $(RESULTS)/6_final.gds

# Scan-out port drive ECO on the base's final database
#
# Its own flow variant, so that the base's results stay as they are. The
# ECO writes 6_1_fill_scan.odb of the variant, judged on a fresh extraction
# at each corner alone, and the variant's final report, netlist and GDS are
# made from it. ECO_SCAN_SPACING bounds the distance between neighbours on
# a scan_out net, derived in the flow's documentation (Implementation flow,
# Scan-out port drive ECO): 70 um keeps the Elmore estimate of a BUFx2
# segment at SS under 130 ps with the worst wire of the trials, where
# 95.6 um between two repeaters read 154.5 ps against the 150 ps bound.
ECO_SCAN_SPACING ?= 70
ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco1
ECO_RESULTS := $(WORK_HOME)/results/asap7/ldpc_decoder/eco1
ECO_LOGS    := $(WORK_HOME)/logs/asap7/ldpc_decoder/eco1
SCAN_ECO    := $(ECO_RESULTS)/6_1_fill_scan.odb
ECO_FINAL_ODB := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_V   := $(ECO_RESULTS)/6_final.v

.PHONY: eco-scan

$(SCAN_ECO): $(FINAL_ODB) flow/eco_scan_out.tcl
	mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_scan_out.tcl RUN_LOG_NAME_STEM=6_0_eco_scan_out \
	  ECO_IN=$(FINAL_ODB) ECO_OUT=$@ ECO_SCAN_SPACING=$(ECO_SCAN_SPACING)
	cp $(RESULTS)/6_1_fill.sdc $(@:.odb=.sdc)

$(SCAN_ECO:.odb=.judge): $(SCAN_ECO)
	$(call judge_round,$(SCAN_ECO),$(ECO_ORFS))
	cat $@

$(ECO_FINAL_ODB): $(SCAN_ECO:.odb=.judge)
	cp $(SCAN_ECO) $(ECO_RESULTS)/6_1_fill.odb
	cp $(SCAN_ECO:.odb=.sdc) $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	python3 flow/gds_dates.py $(ECO_RESULTS)/6_final.gds

eco-scan: $(ECO_FINAL_ODB)

# Through global placement, then the checks that must stop a landing
ci-flow:
	$(ORFS) 3_3_place_gp
	rm -f $(RESULTS)/ci_check.status
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check
	@test "$$(cat $(RESULTS)/ci_check.status 2>/dev/null)" = pass || \
	  { echo "ci-flow: checks failed, see $(LOGS)/ci_check.log"; exit 1; }
	@echo "ci-flow: checks passed"

clean-flow:
	rm -rf $(WORK_HOME)

# Tests and the landing checks
#
# ci runs every step even when one fails, then prints one summary line.
SIGNOFF_CONFIG := signoff/ldpc_decoder.toml
PLACED_GP      := $(RESULTS)/3_3_place_gp.odb

.PHONY: test test-model test-rtl test-unit test-fourstate test-views ci ci-checks signoff vectors

test: test-model test-rtl test-unit test-fourstate test-views

test-model:
	python3 tests/test_model.py

test-rtl:
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/ci/rtl
	signoff run $(ECO_CONFIG) --only lock --out build/ci/eco1_lock

test-unit:
	tests/unit/run.sh

test-fourstate:
	tests/fourstate/run.sh

# The kept hand-off SDCs are in the fixed order, which does not depend on write_sdc's,
# the two-copy trial's port wires are written on the trial top's nets, and
# the LEF comparison of the ECO level finds a moved pin or obstruction
test-views:
	python3 tests/views/test_sdc_order.py
	python3 tests/views/test_trial_spef.py
	python3 tests/views/test_compare_lef.py

ci-checks:
	python3 signoff/scripts/floorplan_check.py $(PLACED_GP)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_GP) --out build/ci/early
	signoff run $(ECO_CONFIG) --early $(PLACED_GP) --out build/ci/eco1_early

vectors:
	python3 model/gen_vectors.py

CI_STEPS := test-model test-rtl test-unit test-fourstate test-views ci-flow ci-checks

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off from a clean build: every stage to GDS, the command, then our own target scripts
#
# The base level is signed off as release 1.1 was, then the scan-out ECO
# runs on its final database and the ECO level is signed off. The layout
# scripts run on both final layouts, and the port drive script on the ECO's
# (it fails on the base's, whose scan_out buffers stand by the last flops).
ECO_CONFIG := signoff/ldpc_decoder_eco1.toml
layout_scripts = \
	"python3 signoff/scripts/stage_slack.py $(1)" \
	"python3 signoff/scripts/fanout.py $(RESULTS)/3_place.odb $(1)" \
	"python3 signoff/scripts/slvt_share.py $(2)" \
	"python3 signoff/scripts/scan_shift.py $(2)" \
	"python3 signoff/scripts/clock_spacing.py $(1) $(RESULTS)/4_cts.odb" \
	"python3 tests/fourstate/netlist.py $(2)"
SIGNOFF_SCRIPTS := \
	$(call layout_scripts,$(FINAL_ODB),$(FINAL_V)) \
	$(call layout_scripts,$(ECO_FINAL_ODB),$(ECO_FINAL_V)) \
	"python3 signoff/scripts/port_drive.py $(ECO_FINAL_ODB)" \
	"python3 signoff/scripts/latency_param.py" \
	"python3 signoff/scripts/floorplan_check.py $(RESULTS)/3_place.odb" \
	"tests/unit/run.sh" \
	"tests/fourstate/run.sh"

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run. The hand-off
# views are written before the sign-off runs, which compare them with the
# committed ones ([[rebuilt]]); make views adds their checks.
SIGNOFF_ARGS ?=

signoff: gds eco views-timing eco-scan views-eco1-timing
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || true
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_ARGS) || true
	@failed=0; \
	for command in $(SIGNOFF_SCRIPTS); do \
	    echo "== $$command"; \
	    sh -c "$$command" || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
	@grep -q '"verdict": "PASS"' build/signoff/ldpc_decoder/report.json
	@grep -q '"verdict": "PASS"' build/signoff/ldpc_decoder_eco1/report.json

# Hand-off views of the final database, and their checks
#
# Each Liberty view and each hand-off SDC is written in a session with one
# corner loaded. The base level's views go to build/views and the ECO
# level's to build/views_eco1, each from its own database; views/ and
# views/eco1/ keep the small ones, and each level's sign-off compares the
# two ([[rebuilt]]).
VIEWS_DIR           := build/views
VIEWS_CHECK_DIR     := build/views_check
ECO_VIEWS_DIR       := build/views_eco1
ECO_VIEWS_CHECK_DIR := build/views_eco1_check
VIEWS_THREADS   ?= 4
orfs_value = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
views_env = SLOW_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" FAST_LIB_FILES="$(call orfs_value,FAST_LIB_FILES)" \
	RCX_RULES="$(call orfs_value,RCX_RULES)" VIEWS_ODB=$(1) VIEWS_OUT=$(CURDIR)/$(2)
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# views_write,DATABASE,FOLDER
define views_write
	rm -rf $(2)
	$(call views_env,$(1),$(2)) $(VIEWS_OPENROAD) flow/views/abstract.tcl
	$(call views_env,$(1),$(2)) $(VIEWS_OPENROAD) flow/views/netlist.tcl
	$(call views_env,$(1),$(2)) $(VIEWS_OPENROAD) flow/views/spef.tcl
	set -e; export $(call views_env,$(1),$(2)); for corner in SS FF; do \
	  tag=$$(echo $$corner | tr A-Z a-z); \
	  for mode in func shift; do \
	    VIEWS_SPEF=$(2)/ldpc_decoder_$$tag.spef VIEWS_SDC=constraints/$$mode.sdc VIEWS_CORNER=$$corner \
	      $(VIEWS_OPENROAD) flow/views/handoff_sdc.tcl; \
	  done; \
	  VIEWS_SPEF=$(2)/ldpc_decoder_$$tag.spef VIEWS_HANDOFF=$(2)/ldpc_decoder_func_$$tag.sdc \
	    VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) flow/views/timing_model.tcl; \
	done
	touch $(2)/.written
endef

# views_check,DATABASE,FOLDER,CHECK FOLDER,PIN TABLE
define views_check
	rm -rf $(3)
	python3 signoff/scripts/check_abstract.py $(2)/ldpc_decoder.lef $(1)
	TECH_LEF="$(call orfs_value,TECH_LEF)" MAKE_TRACKS="$(call orfs_value,MAKE_TRACKS)" \
	  VIEWS_LEF=$(2)/ldpc_decoder.lef VIEWS_OUT=$(3)/trial_top \
	  $(VIEWS_OPENROAD) flow/views/trial_top.tcl
	mkdir -p $(dir $(4))
	python3 flow/views/pin_table.py $(2)/ldpc_decoder.lef $(4)
	set -e; export $(call views_env,$(1),$(2)); for corner in SS FF; do \
	  tag=$$(echo $$corner | tr A-Z a-z); \
	  for mode in func shift; do \
	    VIEWS_NETLIST=$(2)/ldpc_decoder.v VIEWS_SPEF=$(2)/ldpc_decoder_$$tag.spef \
	      VIEWS_HANDOFF=$(2)/ldpc_decoder_$${mode}_$$tag.sdc VIEWS_CORNER=$$corner \
	      VIEWS_OUT=$(3)/trial_$${mode}_$$tag \
	      sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views/trial_sdc.tcl; \
	  done; \
	  python3 flow/views/compare_ports.py --corner $$corner --odb $(1) \
	    --spef $(2)/ldpc_decoder_$$tag.spef --sdc constraints/func.sdc --netlist $(2)/ldpc_decoder.v \
	    --handoff $(2)/ldpc_decoder_func_$$tag.sdc --liberty $(2)/ldpc_decoder_$$tag.lib \
	    --out $(3)/ports_$$tag --threads $(VIEWS_THREADS); \
	done
endef

.PHONY: views views-timing views-check views-eco1-timing views-eco1-check views-commit

views: views-timing views-check views-eco1-timing views-eco1-check

# Written again only when the final database is newer than the last write
VIEWS_INPUTS := $(wildcard flow/views/*.tcl) constraints/func.sdc constraints/shift.sdc
views-timing: $(VIEWS_DIR)/.written

$(VIEWS_DIR)/.written: $(FINAL_ODB) $(VIEWS_INPUTS)
	$(call views_write,$(FINAL_ODB),$(VIEWS_DIR))

views-check:
	$(call views_check,$(FINAL_ODB),$(VIEWS_DIR),$(VIEWS_CHECK_DIR),doc/integration_pins.rst)

# The ECO level keeps 1.1's pins, outline, M7 obstructions and M8, and its
# pin table must equal the one in the integration note.
views-eco1-timing: $(ECO_VIEWS_DIR)/.written

$(ECO_VIEWS_DIR)/.written: $(ECO_FINAL_ODB) $(VIEWS_INPUTS)
	$(call views_write,$(ECO_FINAL_ODB),$(ECO_VIEWS_DIR))

views-eco1-check:
	$(call views_check,$(ECO_FINAL_ODB),$(ECO_VIEWS_DIR),$(ECO_VIEWS_CHECK_DIR),$(ECO_VIEWS_CHECK_DIR)/integration_pins.rst)
	cmp $(ECO_VIEWS_CHECK_DIR)/integration_pins.rst doc/integration_pins.rst
	python3 flow/views/compare_lef.py views/ldpc_decoder.lef $(ECO_VIEWS_DIR)/ldpc_decoder.lef

# The views that are kept in the repository
VIEWS_KEPT := ldpc_decoder.lef ldpc_decoder.v ldpc_decoder.pg.v ldpc_decoder_ss.lib ldpc_decoder_ff.lib \
	ldpc_decoder_func_ss.sdc ldpc_decoder_func_ff.sdc ldpc_decoder_shift_ss.sdc ldpc_decoder_shift_ff.sdc

# Release: the whole rebuild, whose sign-off run carries the release bars
# (nothing may be open), then the views' checks and the sums for the record.
# Start it from a fresh clone with an empty build folder.
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_ARGS=--release
	$(MAKE) views
	$(MAKE) release-sums

# Size and SHA-256 of the GDS, the SPEF files and the kept views, for the release record
.PHONY: release-sums
release-sums:
	@for f in $(RESULTS)/6_final.gds $(VIEWS_DIR)/ldpc_decoder_ss.spef $(VIEWS_DIR)/ldpc_decoder_ff.spef \
	    $(addprefix views/,$(VIEWS_KEPT)) \
	    $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS_DIR)/ldpc_decoder_ss.spef $(ECO_VIEWS_DIR)/ldpc_decoder_ff.spef \
	    $(addprefix views/eco1/,$(VIEWS_KEPT)); do \
	  test -f $$f || { echo "release-sums: missing $$f" >&2; exit 1; }; \
	  printf '%s %12s  %s\n' "$$(sha256sum < $$f | cut -d' ' -f1)" "$$(stat -c %s $$f)" "$${f#$(CURDIR)/}"; \
	done

views-commit:
	mkdir -p views views/eco1
	for view in $(VIEWS_KEPT); do cp $(VIEWS_DIR)/$$view views/$$view; done
	for view in $(VIEWS_KEPT); do cp $(ECO_VIEWS_DIR)/$$view views/eco1/$$view; done
