# TSURUGI-PSS build flow

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := tsurugi_pss
# Designs
# The block, and beside it the three-lane derivative: make VARIANT=3lane TARGET, or make TARGET-3lane. A
# derivative has its own name, design description, flow settings (flow/NAME.mk), sign-off configuration
# and build folder.
VARIANT ?=
NAME := $(DESIGN)$(if $(VARIANT),_$(VARIANT))
DESIGN_JSON := $(if $(VARIANT),designs/$(NAME).json,design.json)
ifneq ($(VARIANT),)
include flow/$(NAME).mk
endif
FLOW_BUILD ?= build/$(NAME)
SIGNOFF_BUILD ?= build/signoff
# --record renews runs/signoff.csv from a whole run
SIGNOFF_ARGS ?=
THREADS ?= 8

# Design files
read_design = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print($(1))'))
# The lane count is the RTL's default (2) unless the design description defines TSURUGI_PSS_LANES.
LANES ?= $(call read_design,dict(d.split("=", 1) for d in design.get("defines") or []).get("TSURUGI_PSS_LANES", 2))
# The width of CONFIG's occasion field is the RTL's default (4 bits) unless the design description defines
# TSURUGI_PSS_OCCASION_BITS (the revision tsurugi_pss_eco1: 5).
OCCASION_BITS ?= $(call read_design,dict(d.split("=", 1) for d in design.get("defines") or []).get("TSURUGI_PSS_OCCASION_BITS", 4))
# A derivative's own stage settings (flow/NAME.mk); the block leaves them empty.
FLOW_SETTINGS := FLOORPLAN_DIE FLOORPLAN_SHORT_ROW_UM CTS_PORT_BRANCHES ECO_HOLD_MARGIN_PS ECO_HOLD_SCAN ECO_HOLD_SETUP_MARGIN_PS \
  ECO_PORT_SLEW_FIRST ECO_ROUNDS ECO_WIRE_ESTIMATE ECO_PORT_CLOCKS ECO_BASE
$(foreach setting,$(FLOW_SETTINGS),$(eval $(setting) ?=))
SIGNOFF_LIMITS := signoff/$(NAME).limits.toml
export FLOW_BUILD THREADS LANES OCCASION_BITS DESIGN_JSON SIGNOFF_LIMITS $(FLOW_SETTINGS)
RTL_FILES := $(call read_design," ".join(design["files"]))
RTL_INCLUDES := $(call read_design," ".join(design["inc"] or []))
CLOCK_PERIOD_PS := $(call read_design,round(design["clocks"][0]["period_ns"] * 1000))
# The constraints that the layout stages read; the hand-off views' own SDC files restart no stage.
CONSTRAINTS := constraints/tsurugi_pss.common.tcl constraints/tsurugi_pss.func.sdc constraints/tsurugi_pss.shift.sdc
# The part of design.json that synthesis reads; bench settings do not restart the flow
SYNTH_FIELDS := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, hashlib; d = json.load(open("$(DESIGN_JSON)")); print(hashlib.sha256(json.dumps([d[k] for k in ("top", "files", "inc", "clocks")]).encode()).hexdigest())'))

# Stage stamps
# A stage's .sha file is rewritten only when the hash of its inputs changes, and the stage depends on
# that file alone, so a stage reruns for new content and never for a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage's scripts: its own and the flow scripts that it names
stage_scripts = flow/scripts/$(1).tcl $(sort $(shell grep -ho 'flow/scripts/[[:alnum:]_]*\.\(tcl\|py\)' flow/scripts/$(1).tcl 2>/dev/null))

.PHONY: all synth floorplan pdn place ci-place test ci ci-derivative ci-revision clean FORCE

all: place

# Synthesis
$(FLOW_BUILD)/1_synth.sha: FORCE
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing" >&2; exit 1; }
	$(call stamp,flow/scripts/synth.tcl $(RTL_FILES) $(wildcard $(addsuffix /*,$(RTL_INCLUDES))),LANES=$(LANES) $(if $(filter-out 4,$(OCCASION_BITS)),OCCASION_BITS=$(OCCASION_BITS) )$(SYNTH_FIELDS))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.sha
	@mkdir -p $(FLOW_BUILD)/logs
	TMPDIR=/tmp RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  yosys -q -l $(FLOW_BUILD)/logs/1_synth.log -c flow/scripts/synth.tcl

synth: $(FLOW_BUILD)/1_synth.v

# OpenROAD stages: name, checkpoint, previous checkpoint
# A stage's settings, such as a derivative's outline, count with its inputs.
floorplan_SETTINGS := $(FLOORPLAN_DIE) $(FLOORPLAN_SHORT_ROW_UM)
cts_SETTINGS := $(CTS_PORT_BRANCHES)
eco_SETTINGS := $(ECO_HOLD_MARGIN_PS) $(ECO_HOLD_SCAN) $(ECO_HOLD_SETUP_MARGIN_PS) $(ECO_PORT_SLEW_FIRST) $(ECO_ROUNDS) \
  $(ECO_WIRE_ESTIMATE) $(ECO_PORT_CLOCKS)

# A second ECO round starts from the first one's database and extraction.
eco_AFTER = $(if $(filter 2,$(ECO_ROUNDS)),ECO_ROUND=2 flock $(ROUTE_LOCK) openroad -exit -no_init -no_splash -threads $(THREADS) \
  -log $(FLOW_BUILD)/logs/eco_round2.log flow/scripts/eco.tcl)

# Detailed routing
# The block's routing peaks at about 24 GB and the derivative's at about 32 GB, so two of them at once
# overrun the machine's 48 GB. Every stage that routes takes one lock file beside the designs' build
# folders, and a second design's routing waits for the first.
ROUTE_LOCK := $(dir $(FLOW_BUILD))detailed_route.lock
ROUTE_STAGES := route eco
with_route_lock = $(if $(filter $(1),$(ROUTE_STAGES)),flock $(ROUTE_LOCK))

define openroad_stage
$(FLOW_BUILD)/$(basename $(2)).sha: $(FLOW_BUILD)/$(3) FORCE
	$$(call stamp,$(call stage_scripts,$(1)) $(CONSTRAINTS) $(FLOW_BUILD)/$(3),$$($(1)_SETTINGS))

$(FLOW_BUILD)/$(2): $(FLOW_BUILD)/$(basename $(2)).sha
	@mkdir -p $(FLOW_BUILD)/logs
	@rm -f $$@
	$(call with_route_lock,$(1)) openroad -exit -no_init -no_splash -threads $(THREADS) -log $(FLOW_BUILD)/logs/$(1).log flow/scripts/$(1).tcl
	$$($(1)_AFTER)
	@test -f $$@ || { echo "flow/scripts/$(1).tcl wrote no $$@" >&2; exit 1; }

$(1): $(FLOW_BUILD)/$(2)
endef

$(eval $(call openroad_stage,floorplan,2_floorplan.odb,1_synth.v))
$(eval $(call openroad_stage,pdn,3_pdn.odb,2_floorplan.odb))
$(eval $(call openroad_stage,place,4_place.odb,3_pdn.odb))
$(eval $(call openroad_stage,scan_stitch,4_1_scan.odb,4_place.odb))
$(eval $(call openroad_stage,cts,4_2_cts.odb,4_1_scan.odb))
$(eval $(call openroad_stage,route,5_route.odb,4_2_cts.odb))
$(eval $(call openroad_stage,finish,6_final.odb,5_route.odb))
ifeq ($(ECO_BASE),)
$(eval $(call openroad_stage,eco,7_eco.odb,6_final.odb))
else
# Functional ECO
# A revision (ECO_BASE set) is not laid out. Its final database is the base design's final database
# with the patch that flow/scripts/eco_patch.py derives from the two designs' synthesized netlists and
# the base's final netlist. The base is rebuilt first by its own make, which leaves it as it is when
# nothing of it changed.
BASE_BUILD := $(dir $(FLOW_BUILD))$(ECO_BASE)
BASE_FINAL := $(addprefix $(BASE_BUILD)/,1_synth.v 7_eco.odb 7_eco.v 7_eco.spef)

.PHONY: eco-base patch
eco-base:
	$(WITHOUT_DESIGN_SETTINGS) $(MAKE) --no-print-directory VARIANT= FLOW_BUILD=$(BASE_BUILD) synth eco

$(FLOW_BUILD)/eco_patch.sha: $(FLOW_BUILD)/1_synth.v eco-base FORCE
	$(call stamp,flow/scripts/eco_patch.py signoff/checks/netlist.py signoff/checks/liberty.py $(FLOW_BUILD)/1_synth.v $(BASE_FINAL),)

$(FLOW_BUILD)/eco_patch.json: $(FLOW_BUILD)/eco_patch.sha
	@mkdir -p $(FLOW_BUILD)/reports
	python3 flow/scripts/eco_patch.py --base $(BASE_BUILD)/1_synth.v --revision $(FLOW_BUILD)/1_synth.v \
	  --final $(BASE_BUILD)/7_eco.v --out $@ --summary $(FLOW_BUILD)/reports/eco_patch.txt

patch: $(FLOW_BUILD)/eco_patch.json

$(FLOW_BUILD)/7_eco.sha: $(FLOW_BUILD)/eco_patch.json FORCE
	$(call stamp,$(call stage_scripts,eco_functional) $(CONSTRAINTS) $(FLOW_BUILD)/eco_patch.json $(BASE_FINAL),)

$(FLOW_BUILD)/7_eco.odb: $(FLOW_BUILD)/7_eco.sha
	@mkdir -p $(FLOW_BUILD)/logs
	@rm -f $@
	ECO_START=$(BASE_BUILD) flock $(ROUTE_LOCK) openroad -exit -no_init -no_splash -threads $(THREADS) \
	  -log $(FLOW_BUILD)/logs/eco_functional.log flow/scripts/eco_functional.tcl
	if ! grep -qx none $(FLOW_BUILD)/reports/eco_functional_round1.txt; then \
	  ECO_START=$(BASE_BUILD) ECO_ROUND=2 flock $(ROUTE_LOCK) openroad -exit -no_init -no_splash -threads $(THREADS) \
	    -log $(FLOW_BUILD)/logs/eco_functional_round2.log flow/scripts/eco_functional.tcl; \
	fi
	@test -f $@ || { echo "flow/scripts/eco_functional.tcl wrote no $@" >&2; exit 1; }

eco: $(FLOW_BUILD)/7_eco.odb
endif

.PHONY: scan scan_stitch cts route finish eco views signoff own-checks check-standin check-clock check-floorplan check-final-floorplan picture release hold-report hold-gap path-report

scan: scan_stitch

# A final stage streams its GDS along with the database
$(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/7_eco.gds: $(FLOW_BUILD)/%.gds: $(FLOW_BUILD)/%.odb
	@test -f $@ || { echo "$< was written without $@" >&2; exit 1; }

$(FLOW_BUILD)/7_eco.v: $(FLOW_BUILD)/7_eco.odb
	@test -f $@ || { echo "$< was written without $@" >&2; exit 1; }

# Hand-off views
# Each Liberty view is written in an OpenROAD session that loads its own corner alone. The shift view of
# a corner reads the parasitics that the functional session of that corner extracted.
VIEWS := $(FLOW_BUILD)/views
VIEW_SOURCE := $(FLOW_BUILD)/7_eco.odb
VIEW_SCRIPTS := flow/scripts/views.tcl flow/scripts/views_physical.tcl flow/scripts/extract.tcl \
  flow/scripts/netlist.tcl flow/scripts/liberty_supply.py flow/scripts/lef_supply_access.py \
  flow/scripts/check_supply_netlist.py flow/scripts/view_cell.py constraints/tsurugi_pss.views.sdc \
  constraints/tsurugi_pss.views_shift.sdc

$(VIEWS)/views.sha: $(VIEW_SOURCE) $(FLOW_BUILD)/7_eco.gds FORCE
	$(call stamp,$(VIEW_SCRIPTS) $(VIEW_SOURCE),$(NAME) $(HANDOFF_VIEWS))

# view file, mode, corner
define view_session
$(1): $(VIEWS)/views.sha $(4)
	@mkdir -p $(FLOW_BUILD)/logs
	VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_SOURCE=$(VIEW_SOURCE) VIEW_NAME=$(NAME) VIEW_HANDOFF=$$(HANDOFF_VIEWS) \
	  TMPDIR=/tmp openroad -exit -no_init -no_splash -threads $(THREADS) -log $(FLOW_BUILD)/logs/views_$(2)_$(3).log \
	  flow/scripts/views.tcl
	@test -f $$@ || { echo "flow/scripts/views.tcl wrote no $$@" >&2; exit 1; }
endef
$(eval $(call view_session,$(VIEWS)/$(NAME)_ss.lib,func,slow,))
$(eval $(call view_session,$(VIEWS)/$(NAME)_ff.lib,func,fast,))
$(eval $(call view_session,$(VIEWS)/$(NAME)_shift_ss.lib,shift,slow,$(VIEWS)/$(NAME)_ss.lib))
$(eval $(call view_session,$(VIEWS)/$(NAME)_shift_ff.lib,shift,fast,$(VIEWS)/$(NAME)_ff.lib))

views: $(VIEWS)/$(NAME)_ss.lib $(VIEWS)/$(NAME)_ff.lib $(VIEWS)/$(NAME)_shift_ss.lib $(VIEWS)/$(NAME)_shift_ff.lib

# Sign-off of the final layout
# signoff judges every group in both modes at both corners; then the checks of our own run, each to the
# end, and the target fails if signoff failed or any own check missed.
OWN_REPORTS := $(FLOW_BUILD)/reports/own
signoff: $(FLOW_BUILD)/7_eco.gds views
	@mkdir -p $(OWN_REPORTS) && rm -f $(OWN_REPORTS)/failed
	signoff run signoff/$(NAME).toml $(SIGNOFF_ARGS) --out $(SIGNOFF_BUILD)/$(NAME) || echo signoff >> $(OWN_REPORTS)/failed
	$(MAKE) --no-print-directory -k own-checks || echo own-checks >> $(OWN_REPORTS)/failed
	@if [ -f $(OWN_REPORTS)/failed ]; then echo "Failed: $$(cat $(OWN_REPORTS)/failed)" >&2; exit 1; fi

# A revision also runs its stand-in bench on the final netlist: the locked testbench can't run the cases
# of its new function (signoff/pending).
own-checks: check-scan check-xprop check-power check-vt check-clock check-final-floorplan $(if $(ECO_BASE),check-standin)

check-standin: $(FLOW_BUILD)/7_eco.v
	tests/eco1/run.sh --build $(OWN_REPORTS)/standin --netlist $(FLOW_BUILD)/7_eco.v

# Layout pictures for a run record: make picture PICTURE=runs/NAME writes runs/NAME-placement.png and
# runs/NAME-routing.png, and with PICTURE_MARK=FILE of cell names runs/NAME-eco.png with those cells
# marked. The viewer draws them off screen, as the machine has no display.
PICTURE_DB ?= 7_eco.odb
PICTURE_MARK ?=
picture: $(FLOW_BUILD)/$(PICTURE_DB)
	@test -n "$(PICTURE)" || { echo "PICTURE=runs/NAME is required" >&2; exit 1; }
	@if [[ "$(PICTURE)" == *.png ]]; then echo "PICTURE=runs/NAME takes no .png, the pictures add their own" >&2; exit 1; fi
	@rm -f $(PICTURE)-placement.png $(PICTURE)-routing.png
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(PICTURE_DB) PICTURE=$(PICTURE) PICTURE_MARK=$(PICTURE_MARK) \
	  openroad -gui -exit -no_init -no_splash -threads 2 flow/scripts/layout_picture.tcl
	@test -f $(PICTURE)-placement.png -a -f $(PICTURE)-routing.png || { echo "flow/scripts/layout_picture.tcl wrote no $(PICTURE)-*.png" >&2; exit 1; }

# Insertion delay, skew and the wake-up path on the final layout
check-clock: $(FLOW_BUILD)/7_eco.odb
	@mkdir -p $(OWN_REPORTS)
	CLOCK_REPORT_DB=7_eco.odb openroad -exit -no_init -no_splash -threads $(THREADS) \
	  -log $(OWN_REPORTS)/clock_report.log flow/scripts/clock_report.tcl

# Outline, macros, pins, grid and slots on the floorplan and placement databases, with the flow settings
check-floorplan: $(FLOW_BUILD)/4_place.odb
	python3 flow/scripts/check_floorplan.py $(FLOW_BUILD)

# Macros, pins, grid, scan chains and the sliced registers' slots on the final layout
check-final-floorplan: $(FLOW_BUILD)/7_eco.odb
	python3 flow/scripts/check_floorplan.py --final $(FLOW_BUILD)/7_eco.odb

# Hold buffers by endpoint class, at the tree stage and on the final layout
hold-report: $(FLOW_BUILD)/4_2_cts.odb $(FLOW_BUILD)/7_eco.odb
	@mkdir -p $(OWN_REPORTS)
	HOLD_REPORT_DB=$(FLOW_BUILD)/4_2_cts.odb HOLD_REPORT_OUT=$(OWN_REPORTS)/hold_buffers_cts.txt \
	  openroad -exit -no_init -no_splash -threads 4 -log $(OWN_REPORTS)/hold_buffers_cts.log flow/scripts/hold_report.tcl
	HOLD_REPORT_DB=$(FLOW_BUILD)/7_eco.odb HOLD_REPORT_OUT=$(OWN_REPORTS)/hold_buffers_final.txt \
	  openroad -exit -no_init -no_splash -threads 4 -log $(OWN_REPORTS)/hold_buffers_final.log flow/scripts/hold_report.tcl

# Hold at FF of each ECO round's own timing and of the flow's extraction of the final layout, each
# against sign-off's figures on its worst endpoints in both modes; run after make signoff.
HOLD_GAP_SIGNOFF := $(foreach mode,func shift,$(SIGNOFF_BUILD)/$(NAME)/timing/$(mode)/FF/sta.tsv)
# With the ECO's wire estimates (ECO_WIRE_ESTIMATE), its last round must agree with sign-off within
# HOLD_GAP_LIMIT_PS on sign-off's 100 worst endpoints and on the port registers' data pins.
HOLD_GAP_LIMIT_PS ?= 3
HOLD_GAP_LAST := $(if $(filter 2,$(ECO_ROUNDS)),2,1)
hold-gap: $(FLOW_BUILD)/7_eco.odb
	@mkdir -p $(OWN_REPORTS) && rm -f $(OWN_REPORTS)/hold_gap_missed
	for round in 1 $(if $(filter 2,$(ECO_ROUNDS)),2); do \
	  python3 flow/scripts/hold_gap.py $(FLOW_BUILD)/reports/eco_round$${round}_hold_fast.tsv $(HOLD_GAP_SIGNOFF) \
	    $(if $(ECO_WIRE_ESTIMATE),$$(test $$round = $(HOLD_GAP_LAST) && echo --limit $(HOLD_GAP_LIMIT_PS))) \
	    > $(OWN_REPORTS)/hold_gap_eco_round$$round.txt || echo eco_round$$round >> $(OWN_REPORTS)/hold_gap_missed; \
	done
	$(if $(ECO_WIRE_ESTIMATE),python3 flow/scripts/hold_gap.py --all --limit $(HOLD_GAP_LIMIT_PS) \
	  $(FLOW_BUILD)/reports/eco_round$(HOLD_GAP_LAST)_port_hold_fast.tsv $(HOLD_GAP_SIGNOFF) \
	  > $(OWN_REPORTS)/hold_gap_eco_ports.txt || echo eco_ports >> $(OWN_REPORTS)/hold_gap_missed)
	HOLD_GAP_DB=$(FLOW_BUILD)/7_eco.odb HOLD_GAP_OUT=$(OWN_REPORTS)/hold_layout_fast.tsv openroad -exit -no_init -no_splash \
	  -threads 4 -log $(OWN_REPORTS)/hold_gap.log flow/scripts/hold_gap.tcl
	python3 flow/scripts/hold_gap.py $(OWN_REPORTS)/hold_layout_fast.tsv $(HOLD_GAP_SIGNOFF) > $(OWN_REPORTS)/hold_gap_layout.txt
	@tail -n 1 $(OWN_REPORTS)/hold_gap_eco_*.txt $(OWN_REPORTS)/hold_gap_layout.txt
	@if [ -f $(OWN_REPORTS)/hold_gap_missed ]; then echo "Hold gap over $(HOLD_GAP_LIMIT_PS) ps: $$(cat $(OWN_REPORTS)/hold_gap_missed)" >&2; exit 1; fi

# Worst setup paths at SS on the final layout, with their cell and wire delay and length
path-report: $(FLOW_BUILD)/7_eco.odb
	@mkdir -p $(OWN_REPORTS)
	PATH_REPORT_DB=$(FLOW_BUILD)/7_eco.odb PATH_REPORT_OUT=$(OWN_REPORTS)/setup_paths_ss.tsv openroad -exit -no_init \
	  -no_splash -threads 4 -log $(OWN_REPORTS)/path_report.log flow/scripts/path_report.tcl

include signoff/checks/checks.mk
include flow/release.mk

# Continuous integration
ci-place: place

test:
	python3 model/make_cases.py --check
	python3 -m pytest -q -p no:cacheprovider model
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_BUILD)/ci

# The derivative's part of CI: its lock, design description and bench, and its constraints on its
# synthesized netlist. Its placement and layout stages run outside CI (README).
ci-derivative: synth
	signoff run signoff/$(NAME).toml --only lock,design,bench -j 4 --out $(SIGNOFF_BUILD)/ci_$(NAME)
	signoff run signoff/$(NAME).toml --early $(FLOW_BUILD)/1_synth.v --out $(SIGNOFF_BUILD)/early_$(NAME)

# The revision's part of CI: its synthesis, lock, design description and bench, its constraints on its
# synthesized netlist, and the patch derivation on its own cases. The patch on the block's final netlist
# and the layout stage run outside CI (README).
ci-revision: synth
	signoff run signoff/$(NAME).toml --only lock,design,bench -j 4 --out $(SIGNOFF_BUILD)/ci_$(NAME)
	signoff run signoff/$(NAME).toml --early $(FLOW_BUILD)/1_synth.v --out $(SIGNOFF_BUILD)/early_$(NAME)
	python3 tests/cases/eco_patch/run_cases.py
	tests/eco1/run.sh --build $(FLOW_BUILD)/standin

# A nested make for another design starts from none of this one's settings.
WITHOUT_DESIGN_SETTINGS := env $(addprefix -u ,FLOW_BUILD LANES OCCASION_BITS DESIGN_JSON SIGNOFF_LIMITS $(FLOW_SETTINGS))

ci: test ci-place
	signoff run signoff/$(DESIGN).toml --early $(FLOW_BUILD)/4_place.odb --out $(SIGNOFF_BUILD)/early
	python3 flow/scripts/check_floorplan.py
	python3 flow/scripts/check_floorplan.py --self-test
	python3 tests/cases/views/run_cases.py
	python3 tests/cases/hold_gap/run_cases.py
	$(WITHOUT_DESIGN_SETTINGS) $(MAKE) --no-print-directory VARIANT=3lane ci-derivative
	$(WITHOUT_DESIGN_SETTINGS) $(MAKE) --no-print-directory VARIANT=eco1 ci-revision

# make TARGET-3lane: TARGET for the three-lane derivative, in its own build folder
%-3lane: FORCE
	$(WITHOUT_DESIGN_SETTINGS) $(MAKE) --no-print-directory VARIANT=3lane $*

# make TARGET-eco1: TARGET for the revision tsurugi_pss_eco1, in its own build folder
%-eco1: FORCE
	$(WITHOUT_DESIGN_SETTINGS) $(MAKE) --no-print-directory VARIANT=eco1 $*

clean:
	rm -rf $(FLOW_BUILD)
