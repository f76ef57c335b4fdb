# Checks of every landing, in the order that fails soonest. The README's test command is `make ci`.

SIGNOFF_JOBS ?= 8
CI_OUT ?= build/ci

.PHONY: ci ci-model ci-function ci-layout

ci: ci-model ci-function ci-layout
	@echo "ci: 3 passed, 0 failed"

# Reference model against its hand-worked cases and the closed form
ci-model:
	$(PYTHON) -m pytest -q -c model/pytest.ini model

# Lock, design, bench and mutants by the sign-off command
ci-function:
	signoff run signoff/sdb.toml --only lock,design,bench,mutants --out $(CI_OUT)/signoff-function -j $(SIGNOFF_JOBS)

# Flow at full size as far as it goes, the early sign-off on the placed layout, and the floorplan targets
ci-layout:
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-fails
	$(MAKE) early SIGNOFF_EARLY=$(CI_OUT)/signoff-early
