# tcm_top: partition views, synthesis, floorplan to placement, checks

TOP_BUILD   := build/top
TOP_ORFS    := $(CURDIR)/$(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/tcm_top/base
TOP_RTL     := $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv)
TOP_SDC     := $(wildcard constraints/tcm_top.*.sdc)
TOP_VIEWS   := $(TOP_BUILD)/views

ORFS_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/tcm_top/config.mk WORK_HOME=$(TOP_ORFS) \
	FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(PORT_DONT_USE)'

# ----------------------------------------------------------------------------
# Partition views: abstract and one Liberty view a corner, from its placement

.PHONY: top-views
top-views: $(TOP_VIEWS)/tcm_port.lef $(TOP_VIEWS)/tcm_port_WC.lib $(TOP_VIEWS)/tcm_port_BC.lib

$(TOP_VIEWS)/tcm_port.lef: $(PORT_BUILD)/place.odb $(call hashed,flow/tcm_top/abstract.tcl)
	mkdir -p $(TOP_BUILD)/logs
	$(OPENROAD) flow/tcm_top/abstract.tcl > $(TOP_BUILD)/logs/abstract.log 2>&1 || \
		(tail -20 $(TOP_BUILD)/logs/abstract.log; exit 1)
	test -s $@

$(TOP_VIEWS)/tcm_port_%.lib: $(PORT_BUILD)/place.odb $(call hashed,flow/tcm_top/timing_model.tcl $(PORT_SDC))
	mkdir -p $(TOP_BUILD)/logs
	VIEW_CORNER=$* $(OPENROAD) flow/tcm_top/timing_model.tcl > $(TOP_BUILD)/logs/model_$*.log 2>&1 || \
		(tail -20 $(TOP_BUILD)/logs/model_$*.log; exit 1)
	test -s $@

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

$(TOP_BUILD)/floorplan.odb: $(TOP_VIEWS)/tcm_port.lef $(TOP_VIEWS)/tcm_port_WC.lib $(TOP_VIEWS)/tcm_port_BC.lib
$(TOP_BUILD)/scan.odb $(TOP_BUILD)/global.odb: $(call hashed,flow/tcm_top/chains.tcl)

$(eval $(call top_stage,floorplan,$(TOP_BUILD)/1_synth.v))
$(eval $(call top_stage,pins,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stage,taps,$(TOP_BUILD)/pins.odb))
$(eval $(call top_stage,pdn,$(TOP_BUILD)/taps.odb))
$(eval $(call top_stage,scan,$(TOP_BUILD)/pdn.odb))
$(eval $(call top_stage,global,$(TOP_BUILD)/scan.odb))
$(eval $(call top_stage,place,$(TOP_BUILD)/global.odb))

.PHONY: top-place
top-place: $(TOP_BUILD)/place.odb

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

.PHONY: top-early
top-early: $(TOP_BUILD)/1_synth.v
	signoff run signoff/tcm_top.toml -D partition=block --early $(TOP_BUILD)/1_synth.v --out $(TOP_BUILD)/early

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_BUILD)
