# ECO revisions of tcm_port: patched source trees and their simulations

FLOW_HOME ?= /opt/orfs/flow
ECO_BUILD ?= build/eco
ECO_SRC   := $(ECO_BUILD)/src
ECO_PARTS := rtl model tb tests

# Prefix of every simulation, so that a shared machine can run them gently
ECO_NICE ?= nice

# Each tree is the base sources with its patches applied in order
ECO_PATCHES_eco1 := eco/eco1.patch
ECO_PATCHES_eco  := eco/eco1.patch eco/eco2.patch
# The base sources unpatched, for the base partition's own ECO
ECO_PATCHES_base :=

# A tree is rebuilt when the content of a base source or of one of its
# patches changes. The stamp holds the sha1 of all of them and is rewritten
# only when that sum differs, so its date moves with the content alone.
ECO_BASE_FILES = $(sort $(shell find $(ECO_PARTS) -type f ! -name '*.pyc' ! -path '*/__pycache__/*'))

$(ECO_SRC)/%.sha1: FORCE
	@mkdir -p $(dir $@)
	@sha1sum $(ECO_BASE_FILES) $(ECO_PATCHES_$*) > $@.new
	@cmp -s $@.new $@ 2>/dev/null && rm -f $@.new || mv $@.new $@

.PRECIOUS: $(ECO_SRC)/%.sha1 $(ECO_SRC)/%/.applied

.PHONY: FORCE
FORCE:

# The patches must apply exactly, with no fuzz, or the tree is not made.
$(ECO_SRC)/%/.applied: $(ECO_SRC)/%.sha1
	rm -rf $(ECO_SRC)/$*
	mkdir -p $(ECO_SRC)/$*
	cp -r $(ECO_PARTS) $(ECO_SRC)/$*/
	for patch in $(ECO_PATCHES_$*); do \
		patch -d $(ECO_SRC)/$* -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# The sum of a tree's RTL alone, which its synthesis follows: a patch that
# changes only the bench, the model or the tests does not synthesize the
# tree again. Rewritten only when the sum differs, as above.
$(ECO_SRC)/rtl-%.sum: $(ECO_SRC)/%/.applied
	@(cd $(ECO_SRC)/$* && find rtl -type f | LC_ALL=C sort | xargs sha1sum) > $@.new
	@cmp -s $@.new $@ 2>/dev/null && rm -f $@.new || mv $@.new $@

.PRECIOUS: $(ECO_SRC)/rtl-%.sum

.PHONY: eco-src
eco-src: $(ECO_SRC)/eco1/.applied $(ECO_SRC)/eco/.applied

# Testbench of each revision, every run of its own tb/run.sh
.PHONY: eco-bench eco-bench-base eco-bench-eco1 eco-bench-eco
eco-bench: eco-bench-base eco-bench-eco1 eco-bench-eco

eco-bench-base:
	BENCH_OUT=$(ECO_BUILD)/bench/base FLOW_HOME=$(FLOW_HOME) $(ECO_NICE) bash tb/run.sh

eco-bench-eco1: $(ECO_SRC)/eco1/.applied
	BENCH_OUT=$(ECO_BUILD)/bench/eco1 FLOW_HOME=$(FLOW_HOME) $(ECO_NICE) bash $(ECO_SRC)/eco1/tb/run.sh

eco-bench-eco: $(ECO_SRC)/eco/.applied
	BENCH_OUT=$(ECO_BUILD)/bench/eco FLOW_HOME=$(FLOW_HOME) $(ECO_NICE) bash $(ECO_SRC)/eco/tb/run.sh

# Unit tests that cover the patched units, each run to its end, the
# four-state reset run of the whole top, an elaboration of tcm_port, and the
# faulty changes kept in the tree's tests/cases/verif (the ECO ones among
# them), each of which must fail its named run. The port unit tests write
# into the tree's own build/.
ECO_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_128x64.lib fakeram_256x128.lib \
	fakeram_256x64.lib fakeram7_256x32.lib asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)

define eco_checks
.PHONY: eco-units-$(1) eco-fourstate-$(1) eco-elab-$(1) eco-bench-cases-$(1)
eco-units-$(1): $(ECO_SRC)/$(1)/.applied
	status=0; \
	$(ECO_NICE) bash $(ECO_SRC)/$(1)/tests/unit/model/run_model_test.sh $(abspath $(ECO_BUILD)/unit/$(1)/model) || status=1; \
	BUILD_DIR=$(abspath $(ECO_BUILD)/unit/$(1)/lane) $(ECO_NICE) bash $(ECO_SRC)/$(1)/tests/unit/lane/run.sh || status=1; \
	BUILD_DIR=$(abspath $(ECO_BUILD)/unit/$(1)/engine) $(ECO_NICE) bash $(ECO_SRC)/$(1)/tests/unit/engine/run.sh || status=1; \
	FLOW_HOME=$(FLOW_HOME) $(ECO_NICE) bash $(ECO_SRC)/$(1)/tests/unit/port/run.sh || status=1; \
	exit $$$$status

eco-fourstate-$(1): $(ECO_SRC)/$(1)/.applied
	FOURSTATE_OUT=$(abspath $(ECO_BUILD)/fourstate/$(1)) FLOW_HOME=$(FLOW_HOME) $(ECO_NICE) \
		bash $(ECO_SRC)/$(1)/tests/fourstate/run.sh

eco-elab-$(1): $(ECO_SRC)/$(1)/.applied
	mkdir -p $(ECO_BUILD)/elab
	TMPDIR=/tmp yosys -p "read_liberty -lib $(ECO_LIBS); \
		read_slang $$(sort $$(wildcard $(ECO_SRC)/$(1)/rtl/common/*.sv $(ECO_SRC)/$(1)/rtl/port/*.sv)) --top tcm_port; \
		hierarchy -check -top tcm_port" > $(ECO_BUILD)/elab/$(1).log 2>&1 || (tail -20 $(ECO_BUILD)/elab/$(1).log; exit 1)

eco-bench-cases-$(1): $(ECO_SRC)/$(1)/.applied
	BUILD_DIR=$(abspath $(ECO_BUILD)/cases/$(1)) FLOW_HOME=$(FLOW_HOME) $(ECO_NICE) \
		bash $(ECO_SRC)/$(1)/tests/unit/bench/run_cases.sh
endef

$(foreach tree,eco1 eco,$(eval $(call eco_checks,$(tree))))

.PHONY: eco-units eco-fourstate eco-elab eco-bench-cases
eco-units: eco-units-eco1 eco-units-eco
eco-fourstate: eco-fourstate-eco1 eco-fourstate-eco
eco-elab: eco-elab-eco1 eco-elab-eco
eco-bench-cases: eco-bench-cases-eco1 eco-bench-cases-eco
