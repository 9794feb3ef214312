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
# The function checks need no layout, so they run beside the flow. Once the flow has stitched, its own
# checks and the early runs of both revisions run together. That asks for more threads than the 15
# cores, but keeps the second early run from queueing behind the first. -k lets every check report
# when one fails.
CI_FLOW_THREADS ?= 8
CI_CHECK_THREADS ?= 7

ci:
	$(MAKE) --no-print-directory -j3 -k --output-sync=target function ci-flow early eco-early useful-skew-cases parasitics-state-cases def-routing-cases bench-tags24 bench-region-faults \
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

# Whole sign-off of both revisions
# Once the base's GDS exists, the ECO revision's script and GDS (make eco) run first on FLOW_THREADS:
# its detailed route holds the whole die's router data (about 45 GB in run r21's base route), which
# does not fit beside a sign-off run on this machine. One make then runs the base's `signoff run` in
# both modes, its own scripts on CHECK_THREADS, and the revision's run and own scripts on ECO_THREADS.
# Two makes at once would race on the content stamps, so the three share one. -k lets each finish and
# print its verdict.
CHECK_THREADS ?= 4
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed
SIGNOFF_FLAGS ?=

.PHONY: signoff-base

signoff_outs = $(SIGNOFF_OUT)/full $(eco_signoff_out)

signoff: gds
	@mkdir -p $(SIGNOFF_OUT) $(checks_dir)
	rm -f $(checks_dir)/*.rpt $(checks_dir)/*.exit $(addsuffix /report.json,$(signoff_outs))
	$(MAKE) --no-print-directory eco ECO_THREADS=$(FLOW_THREADS); echo $$? > $(checks_dir)/eco.exit
	$(MAKE) --no-print-directory -j3 -k --output-sync=target signoff-base own-checks \
		$$(test $$(cat $(checks_dir)/eco.exit) -eq 0 && echo eco-signoff) \
		FLOW_THREADS=$(CHECK_THREADS); echo $$? > $(checks_dir)/signoff.exit
	-tail -q -n 1 $(checks_dir)/*.rpt
	for out in $(signoff_outs); do echo "$$out $$(grep -m1 -o '"verdict": *"[A-Z]*"' $$out/report.json || echo no report)"; done
	test $$(cat $(checks_dir)/signoff.exit) -eq 0 -a $$(cat $(checks_dir)/eco.exit) -eq 0

signoff-base: $(flow_build)/final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full
