# Release of the final layout, included by the top-level Makefile

RELEASE_VERSION ?= 1.0
RELEASE_DIR ?= $(FLOW_BUILD)/release
HANDOFF ?= handoff

# make release RUN=NAME packs the views, the constraints and the run records into
# $(RELEASE_DIR)/tsurugi_pss-$(RELEASE_VERSION).tar.gz and refreshes the LEF, the Liberty files and
# MANIFEST.rst in handoff/, which are then committed. RUN names the run record runs/NAME.rst.
release: $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib
	@test -n "$(RUN)" || { echo "RUN=NAME of the run record in runs/ is required" >&2; exit 1; }
	python3 flow/scripts/release.py --run $(RUN) --version $(RELEASE_VERSION) --views $(VIEWS) \
	  --out $(RELEASE_DIR) --handoff $(HANDOFF)
