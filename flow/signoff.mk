# sign-off from a clean checkout: both levels to gds, the sign-off command on each level,
# and the project's own scripts on the final layouts. Only a SIGNOFF PASS of both levels passes.

SIGNOFF_THREADS := 8
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_CHECKS := build/checks_final

SIGNOFF_STEPS := signoff-pair signoff-top signoff-measure signoff-measure-bad signoff-checks

.PHONY: signoff $(SIGNOFF_STEPS)

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "signoff: step $$step failed"; \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# $(call signoff_level,name): the run's report stays in build/signoff/NAME, where the measurements read it
define signoff_level
	@mkdir -p $(SIGNOFF_LOGS)
	@signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	  tail -n 1 $(SIGNOFF_LOGS)/$(1).log; \
	  grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/$(1).log
endef

signoff-pair: pair-final-views pair-gds-clean
	$(call signoff_level,cse_pair)

signoff-top: top-final
	$(call signoff_level,cse_top)

signoff-measure:
	@$(MAKE) --no-print-directory -k measure MEASURE_STAGE=final

signoff-measure-bad:
	@$(MAKE) --no-print-directory -k measure-bad MEASURE_STAGE=final

# scan and four-state simulations on the final netlists
signoff-checks: pair-final top-final
	@$(MAKE) --no-print-directory -k checks CHECK_DIR=$(SIGNOFF_CHECKS) \
	  CHECK_PAIR_DB=build/cse_pair/final/6_final.odb CHECK_TOP_DB=build/cse_top/final/6_final.odb
