# Hand-off sets of both revisions at both levels, for chip integration

HANDOFF_DIR     ?= build/handoff
HANDOFF_CORNERS := WC TC BC
HANDOFF_MODES   := func shift

# The sign-off names the corners SS, TT and FF
SIGNOFF_CORNER_WC := SS
SIGNOFF_CORNER_TC := TT
SIGNOFF_CORNER_BC := FF

# Whole sign-off runs whose timing and IR reports go into each set
HANDOFF_SIGNOFF_base_tcm_port ?= $(PORT_SIGNOFF)
HANDOFF_SIGNOFF_base_tcm_top  ?= $(TOP_SIGNOFF)
HANDOFF_SIGNOFF_eco_tcm_port  ?= build/signoff/tcm_port.eco
HANDOFF_SIGNOFF_eco_tcm_top   ?= build/signoff/tcm_top.eco

# ----------------------------------------------------------------------------
# tcm_port, eco revision: views written as the base partition's are, from
# the database of both ECOs

ECO_PORT_FINAL   := $(ECO_PORT_BUILD)/eco
ECO_PORT_HANDOFF := $(ECO_PORT_FINAL)/handoff

$(ECO_PORT_HANDOFF)/tcm_port.lef: $(ECO_PORT_FINAL)/6_final.odb $(call hashed,flow/tcm_port/handoff.tcl $(PORT_SDC))
	mkdir -p $(ECO_PORT_HANDOFF)
	PORT_BUILD=$(ECO_PORT_FINAL) $(OPENROAD) flow/tcm_port/handoff.tcl > $(ECO_PORT_FINAL)/logs/handoff.log 2>&1 || \
		(tail -20 $(ECO_PORT_FINAL)/logs/handoff.log; exit 1)
	test -s $@

$(ECO_PORT_HANDOFF)/tcm_port_%.lib: $(ECO_PORT_HANDOFF)/tcm_port.lef $(call hashed,flow/tcm_port/views.tcl)
	VIEW_CORNER=$* PORT_BUILD=$(ECO_PORT_FINAL) $(OPENROAD) flow/tcm_port/views.tcl > $(ECO_PORT_FINAL)/logs/views_$*.log 2>&1 || \
		(tail -20 $(ECO_PORT_FINAL)/logs/views_$*.log; exit 1)
	test -s $@

# ----------------------------------------------------------------------------
# tcm_top, eco revision: the base top's layout with the eco partition in it.
# Abstract, netlist and parasitics are the base top's. The Liberty views are
# written again on the eco partition's, and the GDS is streamed with its GDS.

TOP_ECO_HANDOFF := $(TOP_BUILD)/handoff_eco

$(TOP_ECO_HANDOFF)/tcm_top_%.lib: $(TOP_BUILD)/6_final.odb $(ECO_PORT_HANDOFF)/tcm_port_%.lib \
		$(call hashed,flow/tcm_top/handoff.tcl $(TOP_SDC))
	VIEW_CORNER=$* TOP_BUILD=$(TOP_BUILD) TOP_HANDOFF=$(TOP_ECO_HANDOFF) PORT_VIEWS=$(ECO_PORT_HANDOFF) \
		$(OPENROAD) flow/tcm_top/handoff.tcl > $(TOP_BUILD)/logs/handoff_eco_$*.log 2>&1 || \
		(tail -20 $(TOP_BUILD)/logs/handoff_eco_$*.log; exit 1)
	test -s $@

# The technology file's LEF paths count from the folder of the top's DEF,
# wherever the file itself is written
$(TOP_ECO_HANDOFF)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(ECO_PORT_HANDOFF)/tcm_port.lef
	mkdir -p $(TOP_ECO_HANDOFF)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_CELL_LEFS) $(ECO_PORT_HANDOFF)/tcm_port.lef --reference-dir $(TOP_BUILD)

$(TOP_ECO_HANDOFF)/tcm_top.gds: $(TOP_BUILD)/6_final.odb $(TOP_ECO_HANDOFF)/klayout.lyt $(ECO_PORT_FINAL)/6_final.gds
	$(call stream_top,$(TOP_ECO_HANDOFF)/klayout.lyt,$(ECO_PORT_FINAL)/6_final.gds,$@,$(TOP_BUILD)/logs/gds_eco.log)
	test -s $@

# ----------------------------------------------------------------------------
# Packing a set

# Level, folder of abstract, netlist and parasitics, folder of the Liberty
# views, GDS, sign-off folder. Each file is given as SOURCE:NAME.
handoff_files = $(4):$(1).gds $(2)/$(1).lef:$(1).lef $(2)/$(1).v:$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib:$(1)_$(corner).lib) \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).spef:$(1)_$(corner).spef) \
	$(foreach sdc,$(HANDOFF_MODES) ports,constraints/$(1).$(sdc).sdc:$(1).$(sdc).sdc) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach check,setup hold, \
		$(5)/timing/$(mode)/$(SIGNOFF_CORNER_$(corner))/$(check).rpt:timing/$(mode)_$(corner)_$(check).rpt))) \
	$(foreach rail,VDD VSS,$(5)/ir/$(rail).log:ir/$(rail).log $(5)/ir/$(rail).voltage.csv:ir/$(rail).voltage.csv)

# Revision, level, then as handoff_files
handoff_package = sh scripts/handoff_package.sh $(HANDOFF_DIR)/$(1)/$(2) \
	$(call handoff_files,$(2),$(3),$(4),$(5),$(HANDOFF_SIGNOFF_$(1)_$(2)))

# Folder, level
handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib)

.PHONY: handoff handoff-base-tcm_port handoff-base-tcm_top handoff-eco-tcm_port handoff-eco-tcm_top
handoff: handoff-base-tcm_port handoff-base-tcm_top handoff-eco-tcm_port handoff-eco-tcm_top

handoff-base-tcm_port: $(PORT_HANDOFF)/tcm_port.lef $(call handoff_libs,$(PORT_HANDOFF),tcm_port) $(PORT_HANDOFF)/tcm_port.gds
	$(call handoff_package,base,tcm_port,$(PORT_HANDOFF),$(PORT_HANDOFF),$(PORT_HANDOFF)/tcm_port.gds)

handoff-base-tcm_top: $(TOP_HANDOFF)/tcm_top.lef $(call handoff_libs,$(TOP_HANDOFF),tcm_top) $(TOP_BUILD)/6_final.gds
	$(call handoff_package,base,tcm_top,$(TOP_HANDOFF),$(TOP_HANDOFF),$(TOP_BUILD)/6_final.gds)

handoff-eco-tcm_port: $(ECO_PORT_HANDOFF)/tcm_port.lef $(call handoff_libs,$(ECO_PORT_HANDOFF),tcm_port) \
		$(ECO_PORT_FINAL)/6_final.gds
	$(call handoff_package,eco,tcm_port,$(ECO_PORT_HANDOFF),$(ECO_PORT_HANDOFF),$(ECO_PORT_FINAL)/6_final.gds)

# The top was laid out on the base partition's abstract, so the eco set is
# refused unless the eco partition's abstract is the same file
handoff-eco-tcm_top: $(TOP_HANDOFF)/tcm_top.lef $(PORT_HANDOFF)/tcm_port.lef $(ECO_PORT_HANDOFF)/tcm_port.lef \
		$(call handoff_libs,$(TOP_ECO_HANDOFF),tcm_top) $(TOP_ECO_HANDOFF)/tcm_top.gds
	@cmp -s $(PORT_HANDOFF)/tcm_port.lef $(ECO_PORT_HANDOFF)/tcm_port.lef || \
		(echo "HANDOFF FAIL: $(ECO_PORT_HANDOFF)/tcm_port.lef differs from $(PORT_HANDOFF)/tcm_port.lef"; \
		rm -rf $(HANDOFF_DIR)/eco/tcm_top; exit 1)
	$(call handoff_package,eco,tcm_top,$(TOP_HANDOFF),$(TOP_ECO_HANDOFF),$(TOP_ECO_HANDOFF)/tcm_top.gds)

# ----------------------------------------------------------------------------
# Packing must refuse a sign-off folder without its reports, or with one of
# them empty, and leave no earlier set behind. The views here are one-line
# files, since only the reports are judged.

HANDOFF_SELFTEST := build/handoff_selftest
HANDOFF_CASE      = $(call handoff_files,tcm_port,$(HANDOFF_SELFTEST)/views,$(HANDOFF_SELFTEST)/views, \
	$(HANDOFF_SELFTEST)/views/tcm_port.gds,$(HANDOFF_SELFTEST)/$(1))
handoff_sources = $(foreach pair,$(1),$(firstword $(subst :, ,$(pair))))

.PHONY: handoff-selftest
handoff-selftest: SELFTEST := $(HANDOFF_SELFTEST)
handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	for file in $(filter-out constraints/%,$(call handoff_sources,$(call HANDOFF_CASE,signoff))); do \
		mkdir -p $$(dirname $$file) && echo case > $$file || exit 1; \
	done
	sh scripts/handoff_package.sh $(HANDOFF_SELFTEST)/set $(call HANDOFF_CASE,signoff) > $(HANDOFF_SELFTEST)/whole.log
	test $$(find $(HANDOFF_SELFTEST)/set -type f | wc -l) -eq $(words $(call HANDOFF_CASE,signoff))
	mkdir -p $(HANDOFF_SELFTEST)/no_reports
	$(call expect_fail,handoff_no_reports,HANDOFF FAIL: .*/no_reports/timing/func/SS/setup.rpt is missing, \
		sh scripts/handoff_package.sh $(HANDOFF_SELFTEST)/set $(call HANDOFF_CASE,no_reports))
	test ! -e $(HANDOFF_SELFTEST)/set
	cp -r $(HANDOFF_SELFTEST)/signoff $(HANDOFF_SELFTEST)/empty_report
	: > $(HANDOFF_SELFTEST)/empty_report/timing/shift/FF/hold.rpt
	$(call expect_fail,handoff_empty_report,HANDOFF FAIL: .*/empty_report/timing/shift/FF/hold.rpt is empty, \
		sh scripts/handoff_package.sh $(HANDOFF_SELFTEST)/set $(call HANDOFF_CASE,empty_report))
	@if [ -f $(HANDOFF_SELFTEST)/failed ]; then echo "handoff-selftest: FAIL"; exit 1; fi
	@echo "handoff-selftest: PASS"

# ----------------------------------------------------------------------------
# Whole sign-off of the eco top: the base top's layout with the eco
# partition's views and GDS, and the patched sources for the bench and the
# checks that read RTL

TOP_ECO_DESIGN := $(ECO_PORT_BUILD)/top_eco/design.json

$(TOP_ECO_DESIGN): designs/tcm_top.json $(ECO_SRC)/eco/.applied $(call hashed,flow/tcm_port/eco_design.py)
	mkdir -p $(dir $@)
	$(PYTHON) flow/tcm_port/eco_design.py --base designs/tcm_top.json $(ECO_SRC)/eco $@ $(ECO_RUNS_eco)

$(ECO_PORT_HANDOFF)/tcm_port.gds: $(ECO_PORT_FINAL)/6_final.gds
	mkdir -p $(ECO_PORT_HANDOFF)
	cp $< $@.tmp
	mv $@.tmp $@

.PHONY: eco-views top-eco-signoff
eco-views: $(call handoff_libs,$(ECO_PORT_HANDOFF),tcm_port) $(ECO_PORT_HANDOFF)/tcm_port.lef \
	$(ECO_PORT_HANDOFF)/tcm_port.gds $(call handoff_libs,$(TOP_ECO_HANDOFF),tcm_top) $(TOP_ECO_HANDOFF)/tcm_top.gds

top-eco-signoff: $(TOP_ECO_DESIGN) eco-views
	signoff run signoff/tcm_top.toml -j $(NUM_CORES) -D partition=block -D port_views=$(ECO_PORT_HANDOFF) \
		-D top_gds=$(TOP_ECO_HANDOFF)/tcm_top.gds -D top_design=$(TOP_ECO_DESIGN) -D revision=.eco --out $(HANDOFF_SIGNOFF_eco_tcm_top)
