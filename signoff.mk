# Sign-off of every level
#
# make signoff rebuilds the tile and the top to GDS where their inputs have
# changed, runs the sign-off command on each level in both modes, and then
# the project's own checks. Each verdict is written to
# build/signoff/NAME.verdict; the target fails unless every level passes. SIGNOFF_FLAGS passes options to
# every sign-off run; make release records each level's figures and then
# signs both off with the release bars (nothing may be open).

SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_LEVELS = ire_tile ire_top
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-tile signoff-top signoff-verdicts

signoff: signoff-tile signoff-top
	-$(MAKE) --no-print-directory -k checks
	@$(MAKE) --no-print-directory signoff-verdicts

# Run one level's sign-off and keep its last line
define signoff_level
	@mkdir -p $(SIGNOFF_OUT)
	@echo "[signoff] $(1) started $$(date -u '+%H:%M:%S')"
	-signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/$(1).log 2>&1
	@tail -n 1 $(SIGNOFF_OUT)/$(1).log | tee $(SIGNOFF_OUT)/$(1).verdict
endef

signoff-tile: $(BUILD)/ire_tile/stamp/finish $(BUILD)/ire_tile/stamp/abstract
	$(call signoff_level,ire_tile)

signoff-top: $(BUILD)/ire_top/stamp/fix | signoff-tile
	$(call signoff_level,ire_top)

signoff-verdicts:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$(cat $(SIGNOFF_OUT)/$$level.verdict 2>/dev/null || echo "no verdict"); \
	  echo "[signoff] $$level: $$verdict"; \
	  case "$$verdict" in *"SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# Record the main figures of a level in runs/signoff.csv, which the record
# check compares every later run against. Sign-off takes --record only in a
# run of its own, so this runs just the checks that give the recorded figures
# (4 to 5 minutes for the tile), leaving out DRC and LVS.
RECORD_CHECKS = bench,size,structure,placement,routing,power,slack,constrained,exceptions
.PHONY: signoff-record-tile signoff-record-top release
signoff-record-tile: $(BUILD)/ire_tile/stamp/finish $(BUILD)/ire_tile/stamp/abstract
	signoff run signoff/ire_tile.toml --record --only $(RECORD_CHECKS) --out $(SIGNOFF_OUT)/record/ire_tile

signoff-record-top: $(BUILD)/ire_top/stamp/fix
	signoff run signoff/ire_top.toml --record --only $(RECORD_CHECKS) --out $(SIGNOFF_OUT)/record/ire_top

# A release: both layouts built, their figures recorded, then both levels
# signed off with the release bars and the own checks run
release: $(BUILD)/ire_tile/stamp/finish $(BUILD)/ire_tile/stamp/abstract $(BUILD)/ire_top/stamp/fix
	$(MAKE) --no-print-directory signoff-record-tile signoff-record-top
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# Sign-off's netlist and parasitics of one level alone (a few minutes), so that
# the own checks, which read them, can run ahead of a full sign-off; the full
# run writes the same files again from the same database
# (make applies no pattern rule to a phony target, so each level has its own)
.PHONY: signoff-parasitics-ire_tile signoff-parasitics-ire_top
signoff-parasitics-ire_tile:
	signoff run signoff/ire_tile.toml --only parasitics --out $(SIGNOFF_OUT)/ire_tile

signoff-parasitics-ire_top:
	signoff run signoff/ire_top.toml --only parasitics --out $(SIGNOFF_OUT)/ire_top
