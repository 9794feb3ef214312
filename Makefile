# Quinault-SQP build and checks

SIGNOFF_CONFIG := signoff/quinault_sqp.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/pins/pins.mk
include flow/handoff.mk
include eco/eco.mk
include model/murphi/model.mk
include flow/checks.mk

.PHONY: ci function early cases signoff

# Landing checks (the README's test command)
# The function checks need no layout, so they run beside the flow, and the early run beside the
# flow's own checks. Two jobs at these thread counts fit 15 cores, and -k lets every check report
# when one fails.
CI_FLOW_THREADS ?= 8
CI_CHECK_THREADS ?= 7

ci:
	$(MAKE) --no-print-directory -j2 -k --output-sync=target function ci-flow early \
		FLOW_THREADS=$(CI_FLOW_THREADS) SIGNOFF_THREADS=$(CI_CHECK_THREADS)

# Lock, design, bench, mutants and coverage on the RTL
SIGNOFF_THREADS ?= 7

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed and stitched database
early: $(flow_build)/scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_BUILD)/scan_stitch.odb --out $(SIGNOFF_OUT)/early

# Directed cases from the reference model
cases:
	python3 tests/cases/gen_cases.py

# Whole sign-off: the level from a clean checkout to GDS, every check of the command in both modes,
# and beside it the project's own scripts on their own threads. Both verdicts are printed.
CHECK_THREADS ?= 4
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed
SIGNOFF_FLAGS ?=

signoff: gds
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory -k own-checks FLOW_THREADS=$(CHECK_THREADS) > $(SIGNOFF_OUT)/own_checks.log 2>&1 & checks_pid=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full; status=$$?; \
	wait $$checks_pid; checks=$$?; \
	tail -q -n 1 $(checks_dir)/*.rpt; echo "own checks exit $$checks"; \
	test $$status -eq 0 -a $$checks -eq 0
