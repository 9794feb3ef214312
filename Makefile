# Quinault-SQP build and checks

SIGNOFF_CONFIG := signoff/quinault_sqp.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include model/murphi/model.mk
include flow/checks.mk

.PHONY: ci function early cases signoff

# Landing checks (the README's test command)
ci: function ci-flow early

# Lock, design, bench, mutants and coverage on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed and stitched database
early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/scan_stitch.odb --out $(SIGNOFF_OUT)/early

# Directed cases from the reference model
cases:
	python3 tests/cases/gen_cases.py

# Whole sign-off: the level from a clean checkout to GDS, every check of the command in both modes,
# then the project's own scripts. The command's verdict is printed whatever the scripts give.
signoff: gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full; status=$$?; \
	$(MAKE) --no-print-directory -k own-checks; checks=$$?; \
	test $$status -eq 0 -a $$checks -eq 0
