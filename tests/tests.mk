# Simulation tests and the sign-off checks that CI runs

SIGNOFF_OUT := build/signoff_ci

.PHONY: test-wrappers test-model test-units bench bench-cases test-review fourstate
test-wrappers:
	bash tests/run_wrappers.sh

test-model:
	bash tests/unit/model/run_model_test.sh build/unit/model

test-units: test-wrappers test-model
	BUILD_DIR=build/unit/lane bash tests/unit/lane/run.sh
	BUILD_DIR=build/unit/engine bash tests/unit/engine/run.sh
	bash tests/unit/port/run.sh
	BUILD_DIR=build/unit/top bash tests/unit/top/run.sh

bench:
	bash tb/run.sh

# Each faulty RTL change in tests/cases/verif must fail its named run
bench-cases:
	BUILD_DIR=build/verif/cases bash tests/unit/bench/run_cases.sh

# Review cases of the later plan changes, about 10 minutes
test-review:
	BUILD_DIR=build/review bash tests/cases/review/run.sh

fourstate:
	FOURSTATE_OUT=build/unit/fourstate bash tests/fourstate/run.sh

# Sign-off groups that need only the sources
.PHONY: signoff-lock signoff-function-port signoff-function-top
signoff-lock:
	signoff lock

signoff-function-port:
	signoff run signoff/tcm_port.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/port

signoff-function-top:
	signoff run signoff/tcm_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/top

# Everything a landing must pass
# The short tests run first. The two levels' sign-off groups, the partition
# flow and the top's synthesis are independent, so they then run side by
# side, on six threads each for the mutant draws and four for the flow.
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-parallel
ci: signoff-lock test-wrappers test-model fourstate
	$(MAKE) --no-print-directory -j 4 --output-sync=target SIGNOFF_JOBS=6 ci-parallel

ci-parallel: signoff-function-port signoff-function-top port-place check-floorplan port-early top-early
