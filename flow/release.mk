# Release of the final layout, included by the top-level Makefile

RELEASE_VERSION ?= 1.6
RELEASE_DIR ?= $(FLOW_BUILD)/release
SIGNOFF_REPORT ?= $(SIGNOFF_BUILD)/$(NAME)/report.json
RELEASE_THREADS ?= 3
# view check sessions at once
RELEASE_JOBS ?= 2

# Hand-off folder
# The block's LEF and Liberty files sit in handoff/ itself and a derivative's in handoff/NAME/. Both
# designs share handoff/MANIFEST.rst, in which each release rewrites its own part.
HANDOFF ?= handoff
HANDOFF_VIEWS := $(HANDOFF)$(if $(VARIANT),/$(NAME))

.PHONY: resolved-constraints release-check release-check-bad release-run

# Views of the archive
RELEASE_VIEWS := $(addprefix $(VIEWS)/$(NAME),.lef _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib .v _supply.v _straps.txt _slow.spef .gds)
VIEW_SDC := $(wildcard constraints/$(DESIGN).views*.sdc)

# The functional SS session writes the corner-free views.
$(addprefix $(VIEWS)/$(NAME),.lef .v _supply.v _straps.txt _slow.spef .gds): $(VIEWS)/$(NAME)_ss.lib
	@test -f $@ || { echo "flow/scripts/views.tcl wrote no $@" >&2; exit 1; }

# Sequential cells for the release sessions
# In shift mode scan_en holds every clock gate's test enable at 1, and under the kit's arc condition
# OpenSTA then stops the clock at the gates. The release sessions read copies without that condition.
export RELEASE_SEQ_DIR := $(abspath $(RELEASE_DIR)/liberty)
RELEASE_SEQ := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(RELEASE_SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(RELEASE_SEQ_DIR)/%.lib: flow/scripts/clock_gate_liberty.py
	python3 flow/scripts/clock_gate_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# Resolved mode constraints
# The mode SDC files source the sign-off installation's port budget procedure, which an integrator lacks,
# so each mode and corner is written out as plain SDC from the final layout. The SS Liberty view's
# session writes the SPEF that these read.
RESOLVED_DIR := $(RELEASE_DIR)/constraints
RESOLVED := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(RESOLVED_DIR)/$(NAME).$(mode).$(corner).sdc))

$(RESOLVED_DIR)/$(NAME).%.sdc: $(VIEW_SOURCE) $(VIEWS)/$(NAME)_ss.lib $(CONSTRAINTS) flow/scripts/resolve_constraints.tcl \
  flow/scripts/sdc_order.py $(RELEASE_SEQ)
	@mkdir -p $(@D) $(FLOW_BUILD)/logs
	RESOLVE_MODE=$(basename $*) RESOLVE_CORNER=$$(echo $(subst .,,$(suffix $*)) | tr a-z A-Z) RESOLVE_DB=$(VIEW_SOURCE) \
	  RESOLVE_SPEF=$(VIEWS)/$(NAME)_slow.spef RESOLVE_NAME=$(NAME) RESOLVE_OUT=$@ \
	  openroad -exit -no_init -no_splash -threads $(RELEASE_THREADS) -log $(FLOW_BUILD)/logs/resolve_$*.log \
	  flow/scripts/resolve_constraints.tcl
	@test -f $@ || { echo "flow/scripts/resolve_constraints.tcl wrote no $@" >&2; exit 1; }

resolved-constraints: $(RESOLVED)

# View check
# Liberty, LEF, supply netlist and resolved constraints read as an integrator reads them, and the slacks
# of the archive's netlist and SPEF held against those of sign-off on the same layout.
RELEASE_CHECK := $(RELEASE_DIR)/check/views.json
release-check: $(RELEASE_VIEWS) $(RESOLVED) $(RELEASE_SEQ)
	@rm -f $(RELEASE_CHECK)
	python3 flow/scripts/release_check.py views --name $(NAME) --views $(VIEWS) --layout $(FLOW_BUILD)/7_eco.gds \
	  --constraints $(RESOLVED_DIR) --plain-sdc $(VIEW_SDC) --signoff $(SIGNOFF_REPORT) --logs $(RELEASE_DIR)/check \
	  --result $(RELEASE_CHECK) --threads $(RELEASE_THREADS) --jobs $(RELEASE_JOBS)

# Bad inputs that the view check must refuse
release-check-bad: $(RELEASE_VIEWS) $(RESOLVED) $(RELEASE_SEQ)
	python3 tests/cases/release/bad_inputs.py --name $(NAME) --views $(VIEWS) --layout $(FLOW_BUILD)/7_eco.gds \
	  --sdc $(RESOLVED_DIR)/$(NAME).func.ss.sdc --signoff $(SIGNOFF_REPORT) --out $(RELEASE_DIR)/bad \
	  --threads $(RELEASE_THREADS)

# make release RUN=NAME checks the views, then packs them, the resolved constraints and the run records
# into $(RELEASE_DIR)/$(NAME)-$(RELEASE_VERSION).tar.gz, copies the LEF and the Liberty files to
# $(HANDOFF_VIEWS)/ and rewrites this design's part of $(HANDOFF)/MANIFEST.rst, which are then committed.
# RUN names the run record, runs/RUN.rst.
release-run:
	@test -n "$(RUN)" || { echo "RUN=NAME of the run record in runs/ is required" >&2; exit 1; }

release: release-run release-check
	python3 flow/scripts/release.py --name $(NAME) --run $(RUN) --version $(RELEASE_VERSION) --views $(VIEWS) \
	  --constraints $(RESOLVED_DIR) --plain-sdc $(VIEW_SDC) --check $(RELEASE_CHECK) --out $(RELEASE_DIR) \
	  --handoff $(HANDOFF_VIEWS) --manifest $(HANDOFF)/MANIFEST.rst
