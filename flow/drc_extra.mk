# the kit's extra DRC rules on the final GDS, which the whole sign-off run leaves out at this size
#
#   make drc-extra        the sign-off DRC alone, with the extra rules, into build/signoff/drc_extra
#   make drc-extra-eco1   the same on revision B's GDS, into build/signoff/drc_extra_eco1 (flow/eco.mk)
#
# The run uses a copy of the configuration that differs only in decks.extra_rules. It takes over an hour
# on one core for the largest deck and about 10 GB. The variables below let one revision's target run it
# on another configuration and its GDS.

DRC_EXTRA_NAME ?= $(TOP)
DRC_EXTRA_SOURCE ?= signoff/$(TOP).toml
DRC_EXTRA_GDS ?= $(BUILD)/gds/$(TOP).gds
DRC_EXTRA_DIR ?= build/signoff/drc_extra
DRC_EXTRA_CONFIG ?= build/signoff/$(DRC_EXTRA_NAME)_extra.toml
DRC_EXTRA_THREADS ?= 2

.PHONY: drc-extra
drc-extra: $(DRC_EXTRA_GDS)
	mkdir -p build/signoff
	{ echo 'name = "$(DRC_EXTRA_NAME)"'; sed 's/^extra_rules = false\b.*/extra_rules = true/' $(DRC_EXTRA_SOURCE); } > $(DRC_EXTRA_CONFIG)
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_CONFIG) || { echo "drc-extra: the configuration has no extra_rules line to turn on"; exit 1; }
	signoff run $(DRC_EXTRA_CONFIG) --only drc -j $(DRC_EXTRA_THREADS) --out $(DRC_EXTRA_DIR) > $(DRC_EXTRA_DIR).log 2>&1; \
		status=$$?; cat $(DRC_EXTRA_DIR).log; \
		grep -q '^PASS  drc ' $(DRC_EXTRA_DIR).log && [ $$status -eq 0 ] || { echo "drc-extra: exit $$status, drc did not pass"; exit 1; }
