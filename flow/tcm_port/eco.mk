# tcm_port ECOs on the routed partition, outside CI

ECO_PORT_BUILD ?= build/eco_phys
ECO_SRC        ?= build/eco/src
ECO_START      ?= $(PORT_BUILD)/6_final.odb
ECO_START_SYNTH ?= $(PORT_BUILD)/1_synth.v
ECO_OPENROAD    = nice openroad -no_init -no_splash -exit -threads $(NUM_CORES)
ECO_PYTHON      = nice openroad -no_init -no_splash -exit -threads $(NUM_CORES) -python

# The routers of an ECO run on eight threads, pinned, at about 14 GB for the
# detailed router of ECO 1
ECO_ROUTE_PYTHON = nice openroad -no_init -no_splash -exit -threads 8 -python

# Each ECO synthesizes its patched tree as the base is synthesized, in an
# ORFS work folder of its own. The recipe lists the tree's files when it
# runs, after the tree is made.
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tcm_port/config.mk \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(PORT_DONT_USE)'

eco_sources = $(sort $(wildcard $(CURDIR)/$(ECO_SRC)/$(1)/rtl/common/*.sv)) \
	$(sort $(wildcard $(CURDIR)/$(ECO_SRC)/$(1)/rtl/port/*.sv))

# Revision folder, its patched tree, cell prefix, start database, start netlist
define eco_stage
$(ECO_PORT_BUILD)/$(1)/1_synth.v: $(ECO_SRC)/rtl-$(2).sum $$(call hashed,flow/tcm_port/config.mk $(PORT_SDC))
	mkdir -p $(ECO_PORT_BUILD)/$(1)/logs
	rm -rf $(ECO_PORT_BUILD)/$(1)/orfs
	nice $(ECO_ORFS) WORK_HOME=$(CURDIR)/$(ECO_PORT_BUILD)/$(1)/orfs FLOW_VARIANT=$(1) \
		VERILOG_FILES="$$(call eco_sources,$(2))" \
		$(CURDIR)/$(ECO_PORT_BUILD)/$(1)/orfs/results/asap7/tcm_port/$(1)/1_2_yosys.v \
		> $(ECO_PORT_BUILD)/$(1)/logs/synth.log 2>&1 || (tail -30 $(ECO_PORT_BUILD)/$(1)/logs/synth.log; exit 1)
	$(ECO_ORFS) WORK_HOME=$(CURDIR)/$(ECO_PORT_BUILD)/$(1)/orfs FLOW_VARIANT=$(1) \
		VERILOG_FILES="$$(call eco_sources,$(2))" vars >> $(ECO_PORT_BUILD)/$(1)/logs/synth.log 2>&1
	cp $(ECO_PORT_BUILD)/$(1)/orfs/objects/asap7/tcm_port/$(1)/vars.tcl $(ECO_PORT_BUILD)/$(1)/orfs_vars.tcl
	cp $(ECO_PORT_BUILD)/$(1)/orfs/results/asap7/tcm_port/$(1)/1_2_yosys.v $$@

$(ECO_PORT_BUILD)/$(1)/start.odb: $(4)
	mkdir -p $(ECO_PORT_BUILD)/$(1)
	ln -sfn $(abspath $(4)) $$@

# Both netlists as the database reads them, and the patch between them
$(ECO_PORT_BUILD)/$(1)/start.json: $(5) $(ECO_PORT_BUILD)/$(1)/1_synth.v $$(call hashed,flow/tcm_port/eco_cones.py)
	$(ECO_PYTHON) flow/tcm_port/eco_cones.py netlist $(ECO_PORT_BUILD)/$(1)/orfs_vars.tcl $(5) $$@ \
		> $(ECO_PORT_BUILD)/$(1)/logs/start_netlist.log 2>&1 || (tail -20 $(ECO_PORT_BUILD)/$(1)/logs/start_netlist.log; exit 1)

$(ECO_PORT_BUILD)/$(1)/new.json: $(ECO_PORT_BUILD)/$(1)/1_synth.v $$(call hashed,flow/tcm_port/eco_cones.py)
	$(ECO_PYTHON) flow/tcm_port/eco_cones.py netlist $(ECO_PORT_BUILD)/$(1)/orfs_vars.tcl $$< $$@ \
		> $(ECO_PORT_BUILD)/$(1)/logs/new_netlist.log 2>&1 || (tail -20 $(ECO_PORT_BUILD)/$(1)/logs/new_netlist.log; exit 1)

$(ECO_PORT_BUILD)/$(1)/patch.tcl: $(ECO_PORT_BUILD)/$(1)/start.odb $(ECO_PORT_BUILD)/$(1)/start.json \
		$(ECO_PORT_BUILD)/$(1)/new.json $$(call hashed,flow/tcm_port/eco_cones.py)
	rm -f $$@
	$(ECO_PYTHON) flow/tcm_port/eco_cones.py patch $(ECO_PORT_BUILD)/$(1)/orfs_vars.tcl $(ECO_PORT_BUILD)/$(1)/start.odb \
		$(ECO_PORT_BUILD)/$(1)/start.json $(ECO_PORT_BUILD)/$(1)/new.json $(3) $(ECO_PORT_BUILD)/$(1) \
		> $(ECO_PORT_BUILD)/$(1)/logs/patch.log 2>&1 || (tail -30 $(ECO_PORT_BUILD)/$(1)/logs/patch.log; exit 1)
	test -s $$@

# Design description of the revision for its sign-off, with the bench runs
# that its patches add
$(ECO_PORT_BUILD)/$(1)/design.json: designs/tcm_port.json $(ECO_SRC)/$(2)/.applied $$(call hashed,flow/tcm_port/eco_design.py)
	mkdir -p $(ECO_PORT_BUILD)/$(1)
	$(PYTHON) flow/tcm_port/eco_design.py $(ECO_SRC)/$(2) $$@ $(ECO_RUNS_$(1))

# The patched database placed, its changed nets routed, and the final
# database with its extraction
$(ECO_PORT_BUILD)/$(1)/placed.odb: $(ECO_PORT_BUILD)/$(1)/patch.tcl \
		$$(call hashed,flow/tcm_port/eco_change.tcl flow/tcm_port/clock_moves.tcl flow/tcm_port/open.tcl $(PORT_SDC))
	ECO_NAME=$(3) PORT_BUILD=$(ECO_PORT_BUILD)/$(1) ECO_CLOCK_MOVES=$(if $(ECO_CLOCK_MOVES_$(1)),1,0) \
		$(ECO_OPENROAD) flow/tcm_port/eco_change.tcl > $(ECO_PORT_BUILD)/$(1)/logs/change.log 2>&1 || \
		(tail -40 $(ECO_PORT_BUILD)/$(1)/logs/change.log; exit 1)
	test -s $$@

$(ECO_PORT_BUILD)/$(1)/routed.odb: $(ECO_PORT_BUILD)/$(1)/placed.odb $$(call hashed,flow/tcm_port/eco_route.py flow/tcm_port/eco_wires.py flow/tcm_port/eco_route.tcl)
	mkdir -p $(ECO_PORT_BUILD)/$(1)/reports
	rm -f $(ECO_PORT_BUILD)/$(1)/reports/route_*
	$(ECO_ROUTE_PYTHON) flow/tcm_port/eco_route.py $(ECO_PORT_BUILD)/$(1)/orfs_vars.tcl $$< \
		$(ECO_PORT_BUILD)/$(1)/route_nets.txt $(ECO_PORT_BUILD)/$(1)/eco_cells.txt $$@ $(ECO_PORT_BUILD)/$(1)/reports \
		> $(ECO_PORT_BUILD)/$(1)/logs/route.log 2>&1 || (tail -40 $(ECO_PORT_BUILD)/$(1)/logs/route.log; exit 1)
	test -s $$@

# The router's checks against the held nets beside the changed wiring,
# which the route stage's router skips. An ECO without the held-net route
# starts here from its placed database, and this stage routes its changed
# nets among every other net.
$(ECO_PORT_BUILD)/$(1)/clean.odb: $(ECO_PORT_BUILD)/$(1)/start.odb $(ECO_PORT_BUILD)/$(1)/$(ECO_CLEAN_FROM_$(1)).odb \
		$$(call hashed,flow/tcm_port/eco_clean.py flow/tcm_port/eco_wires.py flow/tcm_port/eco_route.tcl)
	mkdir -p $(ECO_PORT_BUILD)/$(1)/reports
	rm -f $(ECO_PORT_BUILD)/$(1)/reports/clean_*
	$(ECO_ROUTE_PYTHON) flow/tcm_port/eco_clean.py $(ECO_PORT_BUILD)/$(1)/orfs_vars.tcl $(ECO_PORT_BUILD)/$(1)/start.odb \
		$(ECO_PORT_BUILD)/$(1)/$(ECO_CLEAN_FROM_$(1)).odb $$@ $(ECO_PORT_BUILD)/$(1)/reports \
		> $(ECO_PORT_BUILD)/$(1)/logs/clean.log 2>&1 || (tail -40 $(ECO_PORT_BUILD)/$(1)/logs/clean.log; exit 1)
	test -s $$@

$(ECO_PORT_BUILD)/$(1)/6_final.odb: $(ECO_PORT_BUILD)/$(1)/clean.odb \
		$$(call hashed,flow/tcm_port/eco_finish.tcl flow/tcm_port/open.tcl $(PORT_SDC) \
			$(if $(ECO_SWAPS_$(1)),flow/tcm_port/eco_swaps.tcl flow/vt_swaps.tcl))
	PORT_BUILD=$(ECO_PORT_BUILD)/$(1) $(ECO_OPENROAD) flow/tcm_port/eco_finish.tcl \
		> $(ECO_PORT_BUILD)/$(1)/logs/finish.log 2>&1 || (tail -40 $(ECO_PORT_BUILD)/$(1)/logs/finish.log; exit 1)
	$(if $(ECO_SWAPS_$(1)),PORT_BUILD=$(ECO_PORT_BUILD)/$(1) $(ECO_OPENROAD) flow/tcm_port/eco_swaps.tcl \
		> $(ECO_PORT_BUILD)/$(1)/logs/swaps.log 2>&1 || (tail -40 $(ECO_PORT_BUILD)/$(1)/logs/swaps.log; exit 1))
	test -s $$@

$(ECO_PORT_BUILD)/$(1)/6_final.gds: $(ECO_PORT_BUILD)/$(1)/6_final.odb $$(call hashed,scripts/port_gds.py)
	$(PYTHON) scripts/port_gds.py $(ECO_PORT_BUILD)/$(1) > $(ECO_PORT_BUILD)/$(1)/logs/gds.log 2>&1 || \
		(tail -20 $(ECO_PORT_BUILD)/$(1)/logs/gds.log; exit 1)
	test -s $$@

$(ECO_PORT_BUILD)/$(1)/count.txt: $(ECO_PORT_BUILD)/$(1)/start.odb $(ECO_PORT_BUILD)/$(1)/6_final.odb \
		$$(call hashed,scripts/eco_count.py)
	$(ECO_PYTHON) scripts/eco_count.py $(ECO_PORT_BUILD)/$(1)/start.odb $(ECO_PORT_BUILD)/$(1)/6_final.odb > $$@.tmp 2>&1 || \
		(grep -v '^  ' $$@.tmp | tail -12; exit 1)
	mv $$@.tmp $$@
	grep -v '^  ' $$@ | tail -8
endef

# ECO 2's cases (the sticky bit set at a loss, held, cleared, a clear that
# meets a loss, each reset) run in traces_tandem, which its patch extends
ECO_RUNS_eco1 := +test=incoming_ais
ECO_RUNS_eco  := +test=incoming_ais

# ECO 2's held-net route did not converge: its first round ended at 87
# markers after twelve passes, and the second, with 241 held nets freed
# around them, went from 3,773 to 264 in nine. ECO 2's new cells lie among
# held wires that cannot give way, so it is routed by the clean-up stage
# alone, where every net can. On runs/port-route-9's partition ECO 1's
# held-net route went the same way (10, 15, 98 and 110 markers on routed
# nets after rounds 1 to 4, with 76, 100, 147 and 242 held nets freed), so
# ECO 1 is routed so too.
ECO_CLEAN_FROM_eco1 := placed
ECO_CLEAN_FROM_eco  := placed

# ECO 2's copied cone misses setup by 55.3 ps at SS as routed (runs/port-eco-2):
# threshold swaps in place after the final stage, as in the base partition's
# ECO. ECO 1 met timing without them.
ECO_SWAPS_eco1 :=
ECO_SWAPS_eco  := 1

# The base partition's own ECO: the present sources patched into a routed
# partition laid out from earlier sources (PORT_ECO_START, a folder with its
# 6_final.odb and 1_synth.v, kept apart from PORT_BUILD so that the changed
# sources do not lay it out again), with its far clock buffers moved among
# their sinks. Its cells take the prefix eco0, which the patch's register
# names allow for. ECO 1 and ECO 2 then start from its result (ECO_START and
# ECO_START_SYNTH, set as in the README).
PORT_ECO_START ?= build/port_start
ECO_CLEAN_FROM_base := placed
ECO_SWAPS_base := 1
ECO_CLOCK_MOVES_base := 1

$(eval $(call eco_stage,base,base,eco0,$(PORT_ECO_START)/6_final.odb,$(PORT_ECO_START)/1_synth.v))

# Then the base flow's own repair on extracted parasitics (eco.tcl) and its
# final stage, in a folder of their own: moving the clock buffers clocks
# their registers earlier, and scan links from them into other branches
# missed hold by 5.9 ps at FF, where the ECO stage's swaps in place have no
# cell to slow (runs/port-route-11)
ECO_BASE_HOLD := $(ECO_PORT_BUILD)/base/hold

$(ECO_BASE_HOLD)/droute.odb: $(ECO_PORT_BUILD)/base/6_final.odb
	mkdir -p $(ECO_BASE_HOLD)/logs
	cp $(ECO_PORT_BUILD)/base/6_final.spef $(ECO_BASE_HOLD)/droute.spef
	cp $(ECO_PORT_BUILD)/base/orfs_vars.tcl $(ECO_PORT_BUILD)/base/1_synth.v $(ECO_BASE_HOLD)/
	cp $< $@

$(ECO_BASE_HOLD)/eco.odb: $(ECO_BASE_HOLD)/droute.odb \
		$$(call hashed,flow/tcm_port/eco.tcl flow/vt_swaps.tcl flow/tcm_port/wake_swap.tcl flow/tcm_port/open.tcl $(PORT_SDC))
	PORT_BUILD=$(ECO_BASE_HOLD) nice openroad -no_init -exit -threads 8 flow/tcm_port/eco.tcl \
		> $(ECO_BASE_HOLD)/logs/eco.log 2>&1 || (tail -40 $(ECO_BASE_HOLD)/logs/eco.log; exit 1)
	test -s $@

$(ECO_BASE_HOLD)/6_final.odb: $(ECO_BASE_HOLD)/eco.odb $$(call hashed,flow/tcm_port/final.tcl flow/tcm_port/open.tcl $(PORT_SDC))
	PORT_BUILD=$(ECO_BASE_HOLD) nice openroad -no_init -exit -threads 8 flow/tcm_port/final.tcl \
		> $(ECO_BASE_HOLD)/logs/final.log 2>&1 || (tail -40 $(ECO_BASE_HOLD)/logs/final.log; exit 1)
	test -s $@

$(ECO_BASE_HOLD)/6_final.gds: $(ECO_BASE_HOLD)/6_final.odb $$(call hashed,scripts/port_gds.py)
	$(PYTHON) scripts/port_gds.py $(ECO_BASE_HOLD) > $(ECO_BASE_HOLD)/logs/gds.log 2>&1 || \
		(tail -20 $(ECO_BASE_HOLD)/logs/gds.log; exit 1)
	test -s $@

.PHONY: port-base-eco
port-base-eco: $(addprefix $(ECO_BASE_HOLD)/,6_final.odb 6_final.gds)

$(eval $(call eco_stage,eco1,eco1,eco1,$(ECO_START),$(ECO_START_SYNTH)))
$(eval $(call eco_stage,eco,eco,eco2,$(ECO_PORT_BUILD)/eco1/6_final.odb,$(ECO_PORT_BUILD)/eco1/1_synth.v))

.PHONY: port-eco1 port-eco
port-eco1: $(addprefix $(ECO_PORT_BUILD)/eco1/,6_final.odb 6_final.gds count.txt design.json)
port-eco: port-eco1 $(addprefix $(ECO_PORT_BUILD)/eco/,6_final.odb 6_final.gds count.txt design.json)

# Layout picture of each revision with its ECO's new cells in red
define eco_image
.PHONY: port-eco-image-$(1)
port-eco-image-$(1):
	mkdir -p $(ECO_PORT_BUILD)/$(1)/reports
	$(ECO_PYTHON) scripts/layout_boxes.py $(ECO_PORT_BUILD)/$(1)/6_final.odb $(ECO_PORT_BUILD)/$(1)/reports/final_boxes.txt \
		$(ECO_PORT_BUILD)/$(1)/eco_cells.txt
	$(PYTHON) scripts/layout_image.py $(ECO_PORT_BUILD)/$(1)/reports/final_boxes.txt $(ECO_PORT_BUILD)/$(1)/reports/final.png
endef
$(foreach revision,base eco1 eco,$(eval $(call eco_image,$(revision))))

# Whole sign-off of each revision, and of the base partition after its own ECO
.PHONY: port-base-eco-signoff port-eco1-signoff port-eco-signoff
port-base-eco-signoff: port-base-eco
	signoff run signoff/tcm_port.toml -j $(NUM_CORES) -D port_build=$(ECO_BASE_HOLD)

port-eco1-signoff: port-eco1
	signoff run signoff/tcm_port.eco1.toml -j $(NUM_CORES) -D eco_build=$(ECO_PORT_BUILD) -D tree=$(ECO_SRC)/eco1 \
		-D start=$(ECO_START)

port-eco-signoff: port-eco
	signoff run signoff/tcm_port.eco.toml -j $(NUM_CORES) -D eco_build=$(ECO_PORT_BUILD) -D tree=$(ECO_SRC)/eco

# The count must fail on a database with one cell more moved or added than
# an ECO may, and pass on the start database itself
ECO_CASES := $(ECO_PORT_BUILD)/count_cases

.PHONY: eco-count-selftest
eco-count-selftest: $(ECO_START) $(call hashed,scripts/eco_count.py flow/tcm_port/eco_count_case.tcl)
	mkdir -p $(ECO_CASES)
	CASE_INPUT=$(ECO_START) CASE_OUTPUT=$(ECO_CASES)/moved.odb CASE_MOVES=401 CASE_ADDITIONS=0 \
		$(ECO_OPENROAD) flow/tcm_port/eco_count_case.tcl > $(ECO_CASES)/moved_case.log 2>&1
	CASE_INPUT=$(ECO_START) CASE_OUTPUT=$(ECO_CASES)/added.odb CASE_MOVES=0 CASE_ADDITIONS=201 \
		$(ECO_OPENROAD) flow/tcm_port/eco_count_case.tcl > $(ECO_CASES)/added_case.log 2>&1
	$(ECO_PYTHON) scripts/eco_count.py $(ECO_START) $(ECO_START) > $(ECO_CASES)/same.txt 2>&1
	! $(ECO_PYTHON) scripts/eco_count.py $(ECO_START) $(ECO_CASES)/moved.odb > $(ECO_CASES)/moved.txt 2>&1
	grep -q 'ECO COUNT FAIL: 401 cells moved, limit 400$$' $(ECO_CASES)/moved.txt
	! $(ECO_PYTHON) scripts/eco_count.py $(ECO_START) $(ECO_CASES)/added.odb > $(ECO_CASES)/added.txt 2>&1
	grep -q 'ECO COUNT FAIL: 201 cells added, limit 200$$' $(ECO_CASES)/added.txt
	@echo "eco_count fails both bad databases and passes the start database"
