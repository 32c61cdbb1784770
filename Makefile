# hambergite-tcm build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4
OPENROAD  := openroad -no_init -exit -threads $(NUM_CORES)
PYTHON    := $(or $(PYTHON_EXE),python3)
export TMPDIR := /tmp

# A stage is redone when the content of its inputs changes, not their dates:
# each source file is stood in for by a hash file under build/hash, whose
# date changes only when the source's content does.
HASH_DIR := build/hash
hashed = $(addprefix $(HASH_DIR)/,$(addsuffix .sha1,$(1)))

$(HASH_DIR)/%.sha1: % FORCE
	@mkdir -p $(dir $@)
	@sha1sum $< | cmp -s - $@ 2>/dev/null || sha1sum $< > $@

.PHONY: FORCE
FORCE:

.PHONY: all
all: port-place

# ----------------------------------------------------------------------------
# tcm_port: synthesis

PORT_BUILD   ?= build/port
export PORT_BUILD
PORT_ORFS    := $(CURDIR)/$(PORT_BUILD)/orfs
PORT_RESULTS := $(PORT_ORFS)/results/asap7/tcm_port/base
PORT_RTL     := $(wildcard rtl/common/*.sv rtl/port/*.sv)
PORT_SDC     := $(wildcard constraints/tcm_port.*.sdc)

# DFFHQx4 has no scan twin, so flops are mapped to DFFHQN and swapped for
# SDFH after synthesis. The platform overwrites DONT_USE_CELLS unless it is
# given on make's command line.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_PORT = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/tcm_port/config.mk WORK_HOME=$(PORT_ORFS) \
	FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(PORT_DONT_USE)'

.PHONY: port-synth
port-synth: $(PORT_BUILD)/1_synth.v

$(PORT_BUILD)/1_synth.v: $(call hashed,$(PORT_RTL) $(PORT_SDC) flow/tcm_port/config.mk)
	mkdir -p $(PORT_BUILD)/logs
	rm -rf $(PORT_ORFS)
	$(ORFS_PORT) $(PORT_RESULTS)/1_2_yosys.v > $(PORT_BUILD)/logs/synth.log 2>&1 || \
		(tail -30 $(PORT_BUILD)/logs/synth.log; exit 1)
	$(ORFS_PORT) vars >> $(PORT_BUILD)/logs/synth.log 2>&1
	cp $(PORT_ORFS)/objects/asap7/tcm_port/base/vars.tcl $(PORT_BUILD)/orfs_vars.tcl
	cp $(PORT_ORFS)/reports/asap7/tcm_port/base/synth_stat.txt $(PORT_BUILD)/synth_stat.txt
	cp $(PORT_RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# tcm_port: floorplan to placement, one database per stage

# Stage, its input, its script
define port_stage
$(PORT_BUILD)/$(1).odb: $(2) $$(call hashed,flow/tcm_port/$(1).tcl flow/tcm_port/open.tcl $(PORT_SDC))
	$$(OPENROAD) flow/tcm_port/$(1).tcl > $(PORT_BUILD)/logs/$(1).log 2>&1 || \
		(tail -40 $(PORT_BUILD)/logs/$(1).log; exit 1)
	test -s $$@

.PHONY: port-$(1)
port-$(1): $(PORT_BUILD)/$(1).odb
endef

# Stages that source another file of the flow depend on it as well
$(PORT_BUILD)/scan.odb $(PORT_BUILD)/global.odb: $(call hashed,flow/tcm_port/chains.tcl)
$(PORT_BUILD)/global.odb $(PORT_BUILD)/place.odb: $(call hashed,flow/tcm_port/spare_room.tcl)
$(PORT_BUILD)/place.odb: $(call hashed,flow/tcm_port/checks.tcl)

$(eval $(call port_stage,floorplan,$(PORT_BUILD)/1_synth.v))
$(eval $(call port_stage,macros,$(PORT_BUILD)/floorplan.odb))
$(eval $(call port_stage,pins,$(PORT_BUILD)/macros.odb))
$(eval $(call port_stage,taps,$(PORT_BUILD)/pins.odb))
$(eval $(call port_stage,pdn,$(PORT_BUILD)/taps.odb))
$(eval $(call port_stage,scan,$(PORT_BUILD)/pdn.odb))
$(eval $(call port_stage,global,$(PORT_BUILD)/scan.odb))
$(eval $(call port_stage,place,$(PORT_BUILD)/global.odb))

# ----------------------------------------------------------------------------
# tcm_port: clock tree to the final database, outside CI

$(PORT_BUILD)/cts.odb $(PORT_BUILD)/groute.odb $(PORT_BUILD)/grepair.odb: $(call hashed,flow/tcm_port/spare_room.tcl)
$(PORT_BUILD)/cts.odb: $(call hashed,flow/tcm_port/clock_moves.tcl)

$(eval $(call port_stage,cts,$(PORT_BUILD)/place.odb))
$(eval $(call port_stage,groute,$(PORT_BUILD)/cts.odb))
$(eval $(call port_stage,grepair,$(PORT_BUILD)/groute.odb))

# Detailed routing and the ECO run on eight threads, as in the recorded runs
# (a run repeats exactly only at the same thread count)
ROUTE_CORES := 8

$(PORT_BUILD)/droute.odb: $(PORT_BUILD)/grepair.odb $(call hashed,flow/tcm_port/droute.tcl flow/tcm_port/open.tcl $(PORT_SDC))
	openroad -no_init -exit -threads $(ROUTE_CORES) flow/tcm_port/droute.tcl > $(PORT_BUILD)/logs/droute.log 2>&1 || \
		(tail -40 $(PORT_BUILD)/logs/droute.log; exit 1)
	test -s $@

.PHONY: port-droute
port-droute: $(PORT_BUILD)/droute.odb

# The ECO stage repairs the routed partition by threshold swaps in place
# and, only where those leave a miss, with new cells and the router
# (runs/port-route-7). PORT_ECO=0 passes the routed database on unchanged.
PORT_ECO ?= 1
export PORT_ECO

# Parasitics of the routed database, extracted in a session of their own
$(PORT_BUILD)/droute.spef: $(PORT_BUILD)/droute.odb $(call hashed,flow/tcm_port/extract.tcl flow/tcm_port/open.tcl $(PORT_SDC))
	$(OPENROAD) flow/tcm_port/extract.tcl > $(PORT_BUILD)/logs/extract.log 2>&1 || \
		(tail -40 $(PORT_BUILD)/logs/extract.log; exit 1)
	test -s $@

# Repair on extracted parasitics: threshold swaps in place, then new cells
# and the router only where a miss is left
$(PORT_BUILD)/eco.odb: $(PORT_BUILD)/droute.odb $(PORT_BUILD)/droute.spef $(call hashed,flow/tcm_port/eco.tcl flow/vt_swaps.tcl flow/tcm_port/wake_swap.tcl flow/tcm_port/open.tcl $(PORT_SDC))
	openroad -no_init -exit -threads $(ROUTE_CORES) flow/tcm_port/eco.tcl > $(PORT_BUILD)/logs/eco.log 2>&1 || \
		(tail -40 $(PORT_BUILD)/logs/eco.log; exit 1)
	test -s $@

.PHONY: port-eco
port-eco: $(PORT_BUILD)/eco.odb

# The final stage extracts the routed database, and a session of its own
# then makes threshold swaps in place on that extraction (eco_swaps.tcl),
# since an extraction drops the router's patches from a database written
# after it.
$(PORT_BUILD)/6_final.odb: $(PORT_BUILD)/eco.odb $(call hashed,flow/tcm_port/final.tcl flow/tcm_port/eco_swaps.tcl \
		flow/vt_swaps.tcl flow/tcm_port/open.tcl $(PORT_SDC))
	$(OPENROAD) flow/tcm_port/final.tcl > $(PORT_BUILD)/logs/final.log 2>&1 || \
		(tail -40 $(PORT_BUILD)/logs/final.log; exit 1)
	$(OPENROAD) flow/tcm_port/eco_swaps.tcl > $(PORT_BUILD)/logs/swaps.log 2>&1 || \
		(tail -40 $(PORT_BUILD)/logs/swaps.log; exit 1)
	test -s $@

.PHONY: port-final
port-final: $(PORT_BUILD)/6_final.odb

# The layout's own LEF paths in the run-time copy of the platform's .lyt
# count from the DEF's folder, so the DEF stays beside the database.
$(PORT_BUILD)/6_final.gds: $(PORT_BUILD)/6_final.odb $(call hashed,scripts/port_gds.py)
	$(PYTHON) scripts/port_gds.py $(PORT_BUILD) > $(PORT_BUILD)/logs/gds.log 2>&1 || \
		(tail -20 $(PORT_BUILD)/logs/gds.log; exit 1)
	test -s $@

.PHONY: port-gds
port-gds: $(PORT_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# tcm_port: hand-off views for the top
#
# The top starts as soon as the abstract and both Liberty views exist, so
# every file is written under a temporary name and renamed.

PORT_HANDOFF := $(PORT_BUILD)/handoff

.PHONY: port-handoff
port-handoff: $(PORT_HANDOFF)/tcm_port.lef $(PORT_HANDOFF)/tcm_port_WC.lib $(PORT_HANDOFF)/tcm_port_BC.lib \
	$(PORT_HANDOFF)/tcm_port_TC.lib $(PORT_HANDOFF)/tcm_port.gds

$(PORT_HANDOFF)/tcm_port.lef: $(PORT_BUILD)/6_final.odb $(call hashed,flow/tcm_port/handoff.tcl $(PORT_SDC))
	mkdir -p $(PORT_HANDOFF)
	$(OPENROAD) flow/tcm_port/handoff.tcl > $(PORT_BUILD)/logs/handoff.log 2>&1 || \
		(tail -20 $(PORT_BUILD)/logs/handoff.log; exit 1)
	test -s $@

$(PORT_HANDOFF)/tcm_port_%.lib: $(PORT_HANDOFF)/tcm_port.lef $(call hashed,flow/tcm_port/views.tcl)
	VIEW_CORNER=$* $(OPENROAD) flow/tcm_port/views.tcl > $(PORT_BUILD)/logs/views_$*.log 2>&1 || \
		(tail -20 $(PORT_BUILD)/logs/views_$*.log; exit 1)
	test -s $@

$(PORT_HANDOFF)/tcm_port.gds: $(PORT_BUILD)/6_final.gds
	mkdir -p $(PORT_HANDOFF)
	cp $< $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# tcm_port: whole sign-off, outside CI

.PHONY: port-signoff
port-signoff: $(PORT_BUILD)/6_final.odb $(PORT_BUILD)/6_final.gds
	signoff run signoff/tcm_port.toml -j $(NUM_CORES)

# ----------------------------------------------------------------------------
# tcm_port: checks

.PHONY: check-floorplan
check-floorplan: $(PORT_BUILD)/place.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(PORT_BUILD)/place.odb

.PHONY: port-early
port-early: $(PORT_BUILD)/place.odb
	signoff run signoff/tcm_port.toml --early $(PORT_BUILD)/place.odb --out $(PORT_BUILD)/early

# ----------------------------------------------------------------------------
# tcm_port: congestion map and layout picture, outside CI

.PHONY: port-congestion
port-congestion: $(PORT_BUILD)/place.odb
	$(OPENROAD) flow/tcm_port/congestion.tcl > $(PORT_BUILD)/logs/congestion.log 2>&1 || \
		(tail -40 $(PORT_BUILD)/logs/congestion.log; exit 1)
	grep -A12 "Final congestion report" $(PORT_BUILD)/logs/congestion.log

.PHONY: port-image
port-image: $(PORT_BUILD)/place.odb
	$(OPENROAD) -python scripts/layout_boxes.py $(PORT_BUILD)/place.odb $(PORT_BUILD)/reports/place_boxes.txt
	$(PYTHON) scripts/layout_image.py $(PORT_BUILD)/reports/place_boxes.txt $(PORT_BUILD)/reports/place.png \
		$(wildcard $(PORT_BUILD)/reports/congestion_tiles.txt)

# ----------------------------------------------------------------------------
# Cleaning

.PHONY: clean-port
clean-port:
	rm -rf $(PORT_BUILD)

# ----------------------------------------------------------------------------
# tcm_top flow, simulation tests, the landing checks and the hand-off sets

include flow/tcm_top/top.mk
include eco/eco.mk
include flow/tcm_port/eco.mk
include tests/tests.mk
include flow/checks.mk
include tests/scan/scan.mk
include flow/handoff.mk
