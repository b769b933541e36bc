# Full sign-off of every level

SIGNOFF_JOBS ?= 8
# More arguments for each level's signoff run, for example --record, which
# writes runs/signoff.csv from this run (signoff help project)
SIGNOFF_ARGS ?=
SIGNOFF_OUT := $(BUILD)/signoff
OWN_SCRIPTS = scan-shift flat-timing clock-report gray-bus-report lane-layout-check top-layout-check

# Build both levels to GDS, then run signoff and the project's own scripts
# Every step runs even when an earlier one fails. A level counts as passed
# only on SIGNOFF PASS, since an open item also exits with 0.
signoff: lane-abstract top-signed
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; \
	for level in sgr_lane sgr_top; do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$$level | tee $(SIGNOFF_OUT)/$$level.log; \
		tail -n 1 $(SIGNOFF_OUT)/$$level.log | grep -q "SIGNOFF PASS" || failed="$$failed $$level"; \
	done; \
	for script in $(OWN_SCRIPTS); do \
		$(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and every own script passed"

.PHONY: signoff
