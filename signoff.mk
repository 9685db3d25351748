# Sign-off of every level
#
# make signoff rebuilds the tile and the top to GDS where their inputs have
# changed, runs the sign-off command on each level in both modes and then the
# project's own checks. Each verdict is written to build/signoff/NAME.verdict;
# the target fails unless every level passes. SIGNOFF_FLAGS passes options to
# every sign-off run: the release is signed off with
#   make signoff SIGNOFF_FLAGS="--release --record"
# which applies the release bars (nothing may be open) and writes the figures
# that later runs are held to into runs/signoff.csv.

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

# Record the main figures of a passing level in runs/signoff.csv, which the
# record check compares every later run against
.PHONY: signoff-record-tile signoff-record-top
signoff-record-tile: $(BUILD)/ire_tile/stamp/finish $(BUILD)/ire_tile/stamp/abstract
	signoff run signoff/ire_tile.toml --record

signoff-record-top: $(BUILD)/ire_top/stamp/fix
	signoff run signoff/ire_top.toml --record

# Sign-off's netlist and parasitics of one level alone (a few minutes), so that
# the own checks, which read them, can run ahead of a full sign-off; the full
# run writes the same files again from the same database
.PHONY: signoff-parasitics-ire_tile signoff-parasitics-ire_top
signoff-parasitics-%:
	signoff run signoff/$*.toml --only parasitics --out $(SIGNOFF_OUT)/$*
