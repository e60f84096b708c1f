# ============================================================================
# own_checks.mk : the project's own checks on the ECO'd top
# ============================================================================

# The targets of checks/checks.mk and checks/hierarchy.mk run again with the
# top's inputs led to the patched RTL, the ECO's layout and its sign-off
# run, and write under build/eco/checks. The partition is release 1.0's and
# keeps its place in the hierarchy checks.
ECO_CHECKS = $(ECO_BUILD)/checks

# The patch raises the ID register from 4350_5201
ECO_CHECK_ID = 43505202

# The broken-chain run bypasses a flop of chain 32, the top chain that the
# ECO lengthens with the monitor's registers.
ECO_CHECK_SETTINGS = \
  CHECKS_BUILD=$(ECO_CHECKS) \
  CHECK_TOP_RTL="$(if $(wildcard $(ECO_BUILD)/design.json),$(call json_files,$(ECO_BUILD)/design.json))" \
  CHECK_TOP_BUILD=$(ECO_TOP) \
  CHECK_TOP_ID=$(ECO_CHECK_ID) \
  HIERARCHY_BUILD=$(ECO_CHECKS)/hierarchy \
  HIERARCHY_TOP_SIGNOFF=$(ECO) \
  SCAN_BREAK_LEVEL=$(TOP) \
  SCAN_BREAK=32

# Both sets run in full even where the first fails.
eco_checks = failed=0; \
	[ -f $(ECO_BUILD)/design.json ] || { echo "eco checks: $(ECO_BUILD)/design.json is missing (make eco-src)"; exit 1; }; \
	for target in $(1); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target $(ECO_CHECK_SETTINGS) || failed=1; \
	done; \
	exit $$failed

eco-own-checks:
	@$(call eco_checks,own-checks hierarchy-checks)

eco-own-checks-bad:
	@$(call eco_checks,own-checks-bad hierarchy-checks-bad)

.PHONY: eco-own-checks eco-own-checks-bad
