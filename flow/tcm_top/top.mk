# tcm_top: synthesis, floorplan to route, GDS, hand-off views and checks

TOP_BUILD   := build/top
TOP_ORFS    := $(CURDIR)/$(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/tcm_top/base
TOP_RTL     := $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv)
TOP_SDC     := $(wildcard constraints/tcm_top.*.sdc)

ORFS_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/tcm_top/config.mk WORK_HOME=$(TOP_ORFS) \
	FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(PORT_DONT_USE)'

# ----------------------------------------------------------------------------
# Partition views: the routed partition's hand-off views (port-handoff)

PORT_VIEW_FILES := $(addprefix $(PORT_HANDOFF)/,tcm_port.lef tcm_port_WC.lib tcm_port_BC.lib tcm_port.gds)

# ----------------------------------------------------------------------------
# Synthesis of the top's own logic, with the partition as a black box

.PHONY: top-synth
top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.v: $(call hashed,$(TOP_RTL) $(TOP_SDC) flow/tcm_top/config.mk flow/tcm_top/synth_canonicalize.tcl)
	mkdir -p $(TOP_BUILD)/logs
	rm -rf $(TOP_ORFS)
	$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/logs/synth.log 2>&1 || \
		(tail -30 $(TOP_BUILD)/logs/synth.log; exit 1)
	$(ORFS_TOP) vars >> $(TOP_BUILD)/logs/synth.log 2>&1
	cp $(TOP_ORFS)/objects/asap7/tcm_top/base/vars.tcl $(TOP_BUILD)/orfs_vars.tcl
	cp $(TOP_ORFS)/reports/asap7/tcm_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Floorplan to placement, one database per stage


# Stage, its input, its script
define top_stage
$(TOP_BUILD)/$(1).odb: $(2) $$(call hashed,flow/tcm_top/$(1).tcl flow/tcm_top/open.tcl $(TOP_SDC))
	$$(OPENROAD) flow/tcm_top/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 || \
		(tail -40 $(TOP_BUILD)/logs/$(1).log; exit 1)
	test -s $$@

.PHONY: top-$(1)
top-$(1): $(TOP_BUILD)/$(1).odb
endef

# The floorplan reads the partition's abstract and every stage its Liberty
# views, so a new set of views restarts the layout
$(TOP_BUILD)/floorplan.odb: $(call hashed,$(filter-out %.gds,$(PORT_VIEW_FILES)))
$(TOP_BUILD)/scan.odb $(TOP_BUILD)/global.odb: $(call hashed,flow/tcm_top/chains.tcl)

$(eval $(call top_stage,floorplan,$(TOP_BUILD)/1_synth.v))
$(eval $(call top_stage,pins,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stage,taps,$(TOP_BUILD)/pins.odb))
$(eval $(call top_stage,pdn,$(TOP_BUILD)/taps.odb))
$(eval $(call top_stage,scan,$(TOP_BUILD)/pdn.odb))
$(eval $(call top_stage,global,$(TOP_BUILD)/scan.odb))
$(eval $(call top_stage,place,$(TOP_BUILD)/global.odb))
$(eval $(call top_stage,cts,$(TOP_BUILD)/place.odb))
$(eval $(call top_stage,grt,$(TOP_BUILD)/cts.odb))
$(eval $(call top_stage,route,$(TOP_BUILD)/grt.odb))
$(eval $(call top_stage,repeaters,$(TOP_BUILD)/route.spef))
$(eval $(call top_stage,eco,$(TOP_BUILD)/repeaters.odb))
# The final stage writes the database, DEF, netlist and parasitics under the
# names that the GDS, the hand-off and sign-off read
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/eco.odb $(call hashed,flow/tcm_top/final.tcl flow/tcm_top/open.tcl $(TOP_SDC))
	$(OPENROAD) flow/tcm_top/final.tcl > $(TOP_BUILD)/logs/final.log 2>&1 || \
		(tail -40 $(TOP_BUILD)/logs/final.log; exit 1)
	test -s $@ && test -s $(TOP_BUILD)/6_final.spef

.PHONY: top-final
top-final: $(TOP_BUILD)/6_final.odb

$(TOP_BUILD)/grt.odb $(TOP_BUILD)/eco.odb: $(call hashed,flow/tcm_top/crossings.tcl flow/tcm_top/far_branches.tcl flow/vt_swaps.tcl)
$(TOP_BUILD)/cts.odb: $(call hashed,flow/tcm_top/clock.tcl)
$(TOP_BUILD)/taps.odb $(TOP_BUILD)/route.odb: $(call hashed,flow/tcm_top/gap_taps.tcl)
$(TOP_BUILD)/route.odb: $(call hashed,flow/tcm_top/guide_stacks.tcl)

# The ECO stage reads the routed database's parasitics from a session of
# their own, and keeps its threshold swaps alone unless TOP_ECO=repair
# (runs/top-route-7)
TOP_ECO ?= swaps
export TOP_ECO
$(TOP_BUILD)/route.spef $(TOP_BUILD)/repeaters.spef: $(TOP_BUILD)/%.spef: $(TOP_BUILD)/%.odb $(call hashed,flow/tcm_top/extract.tcl flow/tcm_top/open.tcl $(TOP_SDC))
	EXTRACT_STAGE=$* $(OPENROAD) flow/tcm_top/extract.tcl > $(TOP_BUILD)/logs/extract_$*.log 2>&1 || \
		(tail -40 $(TOP_BUILD)/logs/extract_$*.log; exit 1)
	test -s $@
$(TOP_BUILD)/repeaters.odb: $(call hashed,flow/tcm_top/crossings.tcl flow/tcm_top/wire_paths.tcl flow/tcm_top/reference.tcl flow/tcm_top/guide_stacks.tcl)
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/repeaters.spef $(call hashed,flow/vt_swaps.tcl flow/tcm_top/reference.tcl)

.PHONY: top-place
top-place: $(TOP_BUILD)/place.odb

# Detailed routing takes more threads when the machine has them to spare
$(TOP_BUILD)/route.odb $(TOP_BUILD)/repeaters.odb $(TOP_BUILD)/eco.odb: OPENROAD = openroad -no_init -exit -threads $(or $(TOP_ROUTE_CORES),$(NUM_CORES))

# ----------------------------------------------------------------------------
# GDS: the routed top streamed with the cells', macros' and partition's GDS.
# The technology file is a run-time copy beside the DEF, because its LEF
# paths count from the DEF's folder and a DEF streamed from elsewhere loses
# its vias. The trace macros have no GDS in the kit and stay empty cells.

TOP_CELL_LEFS = $(TECH_LEF_FILE) $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
TOP_LEFS = $(TOP_CELL_LEFS) $(PORT_HANDOFF)/tcm_port.lef
TOP_CELL_GDS = $(filter-out %_SRAM_220121a.gds,$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds))
TECH_LEF_FILE = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Technology file, partition GDS, output, log
stream_top = GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tcm_top \
	-rd in_def=$(TOP_BUILD)/6_final.def \
	-rd in_files="$(TOP_CELL_GDS) $(2)" \
	-rd seal_file="" -rd layer_map="" \
	-rd out_file=$(3) \
	-rd tech_file=$(1) \
	-r $(FLOW_HOME)/util/def2stream.py > $(4) 2>&1 || \
	(tail -20 $(4); rm -f $(3); exit 1)

.PHONY: top-gds
top-gds: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(TOP_BUILD)/6_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $< --output $@ --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/klayout.lyt $(PORT_HANDOFF)/tcm_port.gds
	$(call stream_top,$(TOP_BUILD)/klayout.lyt,$(PORT_HANDOFF)/tcm_port.gds,$@,$(TOP_BUILD)/logs/gds.log)
	test -s $@

# ----------------------------------------------------------------------------
# Hand-off views: abstract, Liberty of each corner from a session of its own,
# netlist, parasitics and constraints

TOP_HANDOFF := $(TOP_BUILD)/handoff

.PHONY: top-handoff
top-handoff: $(TOP_HANDOFF)/tcm_top.lef $(TOP_HANDOFF)/tcm_top_WC.lib $(TOP_HANDOFF)/tcm_top_TC.lib \
	$(TOP_HANDOFF)/tcm_top_BC.lib $(TOP_BUILD)/6_final.gds
	cp $(TOP_BUILD)/6_final.gds $(TOP_HANDOFF)/tcm_top.gds

$(TOP_HANDOFF)/tcm_top.lef: $(TOP_BUILD)/6_final.odb $(call hashed,flow/tcm_top/handoff.tcl $(TOP_SDC))
	TOP_BUILD=$(TOP_BUILD) TOP_HANDOFF=$(TOP_HANDOFF) $(OPENROAD) flow/tcm_top/handoff.tcl > $(TOP_BUILD)/logs/handoff.log 2>&1 || \
		(tail -20 $(TOP_BUILD)/logs/handoff.log; exit 1)
	test -s $@

$(TOP_HANDOFF)/tcm_top_%.lib: $(TOP_BUILD)/6_final.odb $(PORT_HANDOFF)/tcm_port_%.lib $(call hashed,flow/tcm_top/handoff.tcl $(TOP_SDC))
	VIEW_CORNER=$* TOP_BUILD=$(TOP_BUILD) TOP_HANDOFF=$(TOP_HANDOFF) PORT_VIEWS=$(PORT_HANDOFF) \
		$(OPENROAD) flow/tcm_top/handoff.tcl > $(TOP_BUILD)/logs/handoff_$*.log 2>&1 || \
		(tail -20 $(TOP_BUILD)/logs/handoff_$*.log; exit 1)
	test -s $@

# Bump feed points for the sign-off's power sources, from the M9 straps
.PHONY: top-bumps
top-bumps: flow/tcm_top/bumps.toml

flow/tcm_top/bumps.toml: $(TOP_BUILD)/pdn.odb $(call hashed,scripts/top_bumps.py)
	$(OPENROAD) -python scripts/top_bumps.py $(TOP_BUILD)/pdn.odb $@

# Global route of the placed top: overflow over the trace macros, timing on
# routed wire estimates, and a picture with the overflowed tiles
.PHONY: top-congestion
top-congestion: $(TOP_BUILD)/place.odb flow/tcm_top/congestion.tcl
	$(OPENROAD) flow/tcm_top/congestion.tcl > $(TOP_BUILD)/logs/congestion.log 2>&1 || \
		(tail -40 $(TOP_BUILD)/logs/congestion.log; exit 1)
	grep -E -A12 "Final congestion report" $(TOP_BUILD)/logs/congestion.log
	grep -E "^Congestion|^tns|^wns" $(TOP_BUILD)/logs/congestion.log
	$(OPENROAD) -python scripts/layout_boxes.py $(TOP_BUILD)/place.odb $(TOP_BUILD)/reports/place_boxes.txt
	$(PYTHON) scripts/layout_image.py $(TOP_BUILD)/reports/place_boxes.txt $(TOP_BUILD)/reports/place.png \
		$(TOP_BUILD)/reports/congestion_markers.txt

# ----------------------------------------------------------------------------
# tcm_top: checks

.PHONY: check-top-floorplan
check-top-floorplan: $(TOP_BUILD)/place.odb flow/tcm_top/bumps.toml
	$(OPENROAD) -python scripts/check_top_floorplan.py $(TOP_BUILD)/place.odb

.PHONY: top-signoff
top-signoff: $(TOP_BUILD)/6_final.gds
	signoff run signoff/tcm_top.toml -D partition=block

.PHONY: top-early
top-early: $(TOP_BUILD)/1_synth.v
	signoff run signoff/tcm_top.toml -D partition=early --early $(TOP_BUILD)/1_synth.v --out $(TOP_BUILD)/early

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_BUILD)
