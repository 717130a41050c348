# Flat timing across the hierarchy and the plan's clock tree targets, on the routed results

ZLS_TIMING := build/timing
ZLS_TIMING_STA := sta -no_init -exit -threads 2
ZLS_TIMING_OPENROAD := openroad -no_init -exit -threads 2

# inputs, to be pointed elsewhere on make's command line
# The partition's ECO database, rebuilt from its DEF, keeps the DEF's escaped names, which its own SPEF does
# not match here. Every ECO change is a threshold-voltage swap, so the routed database is read with the swaps
# applied: the flat netlist of the partition is the routed one with the ECO's swaps (scripts/apply_swaps.py),
# and the clock tree targets read 6_views.odb, the routed database with the swaps (flow/views_swaps.tcl).
# Without the swaps, flat timing read the routed partition's setup miss, -6.2 ps on stage2_reference[31] in
# every copy, which the ECO had closed (run part_eco_2), and the clock targets would miss the ECO's clock
# leaves (run part_eco_5).
ZLS_PART_ODB ?= $(ZLS_PART_RESULTS)/6_final.odb
ZLS_PART_SPEF ?= $(ZLS_PART_RESULTS)/6_final.spef
ZLS_PART_SKEW_ODB ?= $(ZLS_PART_RESULTS)/6_views.odb
# The top's signed-off layout is its ECO's.
ZLS_TOP_ODB ?= $(ZLS_WORK)/results/asap7/zls_top/eco/6_final.odb
ZLS_TOP_SPEF ?= $(ZLS_WORK)/results/asap7/zls_top/eco/6_final.spef

# The final stage writes 6_final.v beside the database. Without it, a netlist is written from the
# database into our own folder.
ZLS_NETLIST_OF = $(or $(wildcard $(basename $(1)).v),$(ZLS_TIMING)/netlists/$(2).$(notdir $(basename $(1))).v)
ZLS_PART_SWAPS ?= $(ZLS_ECO_RESULTS)/swaps.tsv
ZLS_PART_NETLIST ?= $(ZLS_TIMING)/netlists/zls_part.eco.v
ZLS_TOP_NETLIST ?= $(call ZLS_NETLIST_OF,$(ZLS_TOP_ODB),zls_top)

$(ZLS_TIMING)/netlists/zls_part.eco.v: $(call ZLS_NETLIST_OF,$(ZLS_PART_ODB),zls_part) $(ZLS_PART_SWAPS) scripts/apply_swaps.py
	@mkdir -p $(@D)
	python3 scripts/apply_swaps.py $< $(ZLS_PART_SWAPS) $@

$(ZLS_TIMING)/netlists/zls_part.%.v: $(ZLS_PART_ODB)
	@mkdir -p $(@D)
	ZLS_ODB=$< ZLS_NETLIST=$@ $(ZLS_TIMING_OPENROAD) scripts/write_netlist.tcl
$(ZLS_TIMING)/netlists/zls_top.%.v: $(ZLS_TOP_ODB)
	@mkdir -p $(@D)
	ZLS_ODB=$< ZLS_NETLIST=$@ $(ZLS_TIMING_OPENROAD) scripts/write_netlist.tcl

# One corner's Liberty: the cell files as the flow's configuration lists them (WC slow, BC fast),
# then the memories' only view. The cells come first because the first file sets the units.
ZLS_CELL_LIBERTY = $(shell $(ZLS_PART_FLOW) print-$(1)_NLDM_LIB_FILES 2>/dev/null | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')
ZLS_MEMORY_LIBERTY = $(ZLS_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(ZLS_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
ZLS_LIBERTY_slow = $(call ZLS_CELL_LIBERTY,WC) $(ZLS_MEMORY_LIBERTY)
ZLS_LIBERTY_fast = $(call ZLS_CELL_LIBERTY,BC) $(ZLS_MEMORY_LIBERTY)
ZLS_LIBERTY_typical = $(call ZLS_CELL_LIBERTY,TC) $(ZLS_MEMORY_LIBERTY)

# The flat sessions read the partition's SPEF with its port nodes' coupling grounded. OpenSTA drops a
# coupling capacitor on a port node when it reads a partition's SPEF into the flat design, which lost
# 3.93 of 9.96 fF on the hop of dispatch_out_data[124] in run release_1_0_try4 (run port_timing_trace_2).
ZLS_PART_FLAT_SPEF := $(ZLS_TIMING)/netlists/zls_part.flat.spef
$(ZLS_PART_FLAT_SPEF): $(ZLS_PART_SPEF) scripts/ground_port_coupling.py
	@mkdir -p $(@D)
	python3 scripts/ground_port_coupling.py $< $@

ZLS_FLAT_INPUTS = ZLS_TOP_NETLIST=$(ZLS_TOP_NETLIST) ZLS_PART_NETLIST=$(ZLS_PART_NETLIST) \
	ZLS_TOP_SPEF=$(ZLS_TOP_SPEF) ZLS_PART_SPEF=$(ZLS_PART_FLAT_SPEF)

# A run's log is printed once it ends, and its status is the script's.
ZLS_LOGGED = > $(1) 2>&1; status=$$?; cat $(1); exit $$status

# flat timing: one session per mode and corner
ZLS_FLAT_RUNS := func-slow func-fast shift-slow shift-fast
.PHONY: flat-timing $(addprefix flat-timing-,$(ZLS_FLAT_RUNS))
flat-timing:
	@rm -f $(addprefix $(ZLS_TIMING)/flat/,$(addsuffix .log,$(ZLS_FLAT_RUNS)))
	@status=0; for run in $(ZLS_FLAT_RUNS); do \
		$(MAKE) --no-print-directory flat-timing-$$run || status=1; done; \
	echo; for run in $(ZLS_FLAT_RUNS); do \
		grep -h '^[A-Z]* flat ' $(ZLS_TIMING)/flat/$$run.log || echo "FAIL flat $$run: no summary"; done; \
	exit $$status

# The registers that the top's port budgets count from, picked as sign-off picks them: the top's database
# timed with the partitions as their views, one session a corner (scripts/reference_registers.tcl)
ZLS_REFERENCES = $(ZLS_TIMING)/references/$(1).tsv
ZLS_VIEW_LIBERTY = $(ZLS_PART_RESULTS)/views/zls_part_$(1).lib
$(ZLS_TIMING)/references/%.tsv: $(ZLS_TOP_ODB) $(ZLS_TOP_SPEF) $(call ZLS_VIEW_LIBERTY,slow) \
		$(call ZLS_VIEW_LIBERTY,fast) constraints/zls_top.func.sdc constraints/zls_top.shift.sdc scripts/reference_registers.tcl
	@mkdir -p $(@D)
	@ZLS_SDC=constraints/zls_top.$(firstword $(subst -, ,$*)).sdc ZLS_REFERENCES=$@ \
	ZLS_LIBERTY='$(ZLS_LIBERTY_$(lastword $(subst -, ,$*))) $(call ZLS_VIEW_LIBERTY,$(lastword $(subst -, ,$*)))' \
	ZLS_TOP_ODB=$(ZLS_TOP_ODB) ZLS_TOP_SPEF=$(ZLS_TOP_SPEF) \
	$(ZLS_TIMING_OPENROAD) scripts/reference_registers.tcl $(call ZLS_LOGGED,$(@:.tsv=.log))

# Both modes take the functional mode's registers: a session of the shift mode holds the clock gates
# open by case analysis only after its constraints are read, so at_mean_arrival would see the gated
# registers unclocked. Sign-off picked the same registers in both modes on run release_1_0_try2 (the
# reference pins of its effective constraints).
# Both sessions of the views' comparison read them too.
$(foreach corner,slow fast,$(eval flat-timing-func-$(corner) flat-timing-shift-$(corner) port-timing-flat-$(corner) \
	port-timing-views-$(corner): $(ZLS_TIMING)/references/func-$(corner).tsv))
$(addprefix flat-timing-,$(ZLS_FLAT_RUNS)): flat-timing-%: $(ZLS_TOP_NETLIST) $(ZLS_PART_NETLIST) $(ZLS_PART_FLAT_SPEF)
	@mkdir -p $(ZLS_TIMING)/flat
	@ZLS_MODE=$(firstword $(subst -, ,$*)) ZLS_CORNER=$(lastword $(subst -, ,$*)) \
	ZLS_REFERENCES=$(call ZLS_REFERENCES,func-$(lastword $(subst -, ,$*))) \
	ZLS_SDC=constraints/zls_top.$(firstword $(subst -, ,$*)).sdc ZLS_REPORTS=$(ZLS_TIMING)/flat/$* \
	ZLS_LIBERTY='$(ZLS_LIBERTY_$(lastword $(subst -, ,$*)))' $(ZLS_FLAT_INPUTS) \
	$(ZLS_TIMING_STA) scripts/flat_timing.tcl $(call ZLS_LOGGED,$(ZLS_TIMING)/flat/$*.log)

# clock tree: the partition on its routed database, the top flat; clock-pin slew is judged at typical
ZLS_SKEW_RUNS := part-slow part-fast part-typical top-slow top-fast top-typical

# A trial is judged on its own database, named on make's command line with the parasitics that go with its
# stage: placement after the tree (4_cts.odb), global_route after global route (5_1_grt.odb), or a SPEF.
# Without ZLS_SKEW_PARASITICS each level reads its routed SPEF. Each stage reads the tree apart from the
# routed one by the gaps of run tree_measure, and ZLS_SKEW gives a trial's logs a folder of their own.
# A top trial (ZLS_TOP_SKEW_ODB) times the top's database with the partitions as their views, and places
# each partition's registers at its pin's arrival plus their arrivals in the table that
# clock-skew-part-CORNER writes in ZLS_SKEW_PART, the routed measure's folder unless told otherwise.
ZLS_SKEW_PARASITICS ?=
ZLS_TOP_SKEW_ODB ?=
ZLS_SKEW = $(ZLS_TIMING)/skew
ZLS_SKEW_PART ?= $(ZLS_TIMING)/skew
ZLS_SKEW_PART_ARRIVALS = $(ZLS_SKEW_PART)/part-$(1)/registers.tsv
ZLS_SKEW_INPUTS = ZLS_PARASITICS=$(or $(ZLS_SKEW_PARASITICS),$(1)) ZLS_SET_RC=$(ZLS_PLATFORM)/setRC.tcl
.PHONY: clock-skew $(addprefix clock-skew-,$(ZLS_SKEW_RUNS))
clock-skew:
	@rm -f $(addprefix $(ZLS_SKEW)/,$(addsuffix .log,$(ZLS_SKEW_RUNS)))
	@status=0; for run in $(ZLS_SKEW_RUNS); do \
		$(MAKE) --no-print-directory clock-skew-$$run || status=1; done; \
	echo; for run in $(ZLS_SKEW_RUNS); do \
		grep -h '^[A-Z]* clock skew ' $(ZLS_SKEW)/$$run.log || echo "FAIL clock skew $$run: no summary"; done; \
	exit $$status

$(addprefix clock-skew-,$(filter part-%,$(ZLS_SKEW_RUNS))): clock-skew-part-%:
	@mkdir -p $(ZLS_SKEW)
	@ZLS_LEVEL=zls_part ZLS_CORNER=$* ZLS_SDC=constraints/zls_part.func.sdc ZLS_REPORTS=$(ZLS_SKEW)/part-$* \
	ZLS_LIBERTY='$(ZLS_LIBERTY_$*)' ZLS_ODB=$(ZLS_PART_SKEW_ODB) $(call ZLS_SKEW_INPUTS,$(ZLS_PART_SPEF)) \
	$(ZLS_TIMING_OPENROAD) scripts/clock_skew.tcl $(call ZLS_LOGGED,$(ZLS_SKEW)/part-$*.log)

ifeq ($(strip $(ZLS_TOP_SKEW_ODB)),)
$(addprefix clock-skew-,$(filter top-%,$(ZLS_SKEW_RUNS))): clock-skew-top-%: $(ZLS_TOP_NETLIST) $(ZLS_PART_NETLIST) $(ZLS_PART_FLAT_SPEF)
	@mkdir -p $(ZLS_SKEW)
	@ZLS_LEVEL=zls_top ZLS_CORNER=$* ZLS_SDC=constraints/zls_top.func.sdc ZLS_REPORTS=$(ZLS_SKEW)/top-$* \
	ZLS_LIBERTY='$(ZLS_LIBERTY_$*)' $(ZLS_FLAT_INPUTS) \
	$(ZLS_TIMING_STA) scripts/clock_skew.tcl $(call ZLS_LOGGED,$(ZLS_SKEW)/top-$*.log)
else
$(addprefix clock-skew-,$(filter top-%,$(ZLS_SKEW_RUNS))): clock-skew-top-%:
	@mkdir -p $(ZLS_SKEW)
	@ZLS_LEVEL=zls_top ZLS_CORNER=$* ZLS_SDC=constraints/zls_top.func.sdc ZLS_REPORTS=$(ZLS_SKEW)/top-$* \
	ZLS_LIBERTY='$(ZLS_LIBERTY_$*) $(call ZLS_VIEW_LIBERTY,$*)' ZLS_ODB=$(ZLS_TOP_SKEW_ODB) \
	$(call ZLS_SKEW_INPUTS,$(ZLS_TOP_SPEF)) ZLS_PART_ARRIVALS=$(call ZLS_SKEW_PART_ARRIVALS,$*) \
	$(ZLS_TIMING_OPENROAD) scripts/clock_skew.tcl $(call ZLS_LOGGED,$(ZLS_SKEW)/top-$*.log)
endif

# Each script must reject its bad inputs, each for the reason expected: a missing SPEF, a partition
# netlist that leaves the copies unlinked, a SPEF cut off after its first net, a missing database,
# limits set far below any tree, and a top SPEF whose read clock wire to u_payload1 has 100 times its
# resistance. The clock-tree trials must reject a database from before the tree, global-route parasitics
# asked of the clock-tree database, a misspelt kind of parasitics, a partition table that is missing, of
# another corner or with a line it cannot parse, and limits below the trees of both levels at global route.
ZLS_TIMING_TEST := $(ZLS_TIMING)/test
ZLS_EXPECT_FAIL = { $(2) > $(ZLS_TIMING_TEST)/$(1).log 2>&1; } && { echo "FAIL $(1): the script passed"; exit 1; }; \
	grep -q '$(3)' $(ZLS_TIMING_TEST)/$(1).log || { tail -5 $(ZLS_TIMING_TEST)/$(1).log; \
		echo "FAIL $(1): no line '$(3)'"; exit 1; }; echo "ok   $(1): $$(grep -m1 '$(3)' $(ZLS_TIMING_TEST)/$(1).log)"
ZLS_FLAT_TEST = ZLS_MODE=func ZLS_CORNER=slow ZLS_SDC=constraints/zls_top.func.sdc ZLS_LIBERTY='$(ZLS_LIBERTY_slow)' \
	ZLS_REFERENCES=$(call ZLS_REFERENCES,func-slow) \
	ZLS_REPORTS=$(ZLS_TIMING_TEST)/$(1) $(ZLS_FLAT_INPUTS)
ZLS_SKEW_TOP_TEST = ZLS_LEVEL=zls_top ZLS_CORNER=slow ZLS_SDC=constraints/zls_top.func.sdc ZLS_LIBERTY='$(ZLS_LIBERTY_slow)' \
	ZLS_REPORTS=$(ZLS_TIMING_TEST)/$(1) $(ZLS_FLAT_INPUTS)
ZLS_SKEW_TEST = ZLS_LEVEL=zls_part ZLS_CORNER=slow ZLS_SDC=constraints/zls_part.func.sdc ZLS_LIBERTY='$(ZLS_LIBERTY_slow)' \
	ZLS_REPORTS=$(ZLS_TIMING_TEST)/$(1) ZLS_ODB=$(ZLS_PART_ODB) ZLS_PARASITICS=$(ZLS_PART_SPEF)

# trial sessions at slow on the global-route databases, the top's with the table of the partition's session
ZLS_SKEW_TRIAL_TEST = ZLS_CORNER=slow ZLS_REPORTS=$(ZLS_TIMING_TEST)/$(1) ZLS_SET_RC=$(ZLS_PLATFORM)/setRC.tcl ZLS_PARASITICS=global_route
ZLS_SKEW_PART_TRIAL_TEST = ZLS_LEVEL=zls_part ZLS_SDC=constraints/zls_part.func.sdc ZLS_LIBERTY='$(ZLS_LIBERTY_slow)' \
	ZLS_ODB=$(ZLS_PART_RESULTS)/5_1_grt.odb $(call ZLS_SKEW_TRIAL_TEST,$(1))
ZLS_SKEW_TOP_TRIAL_TEST = ZLS_LEVEL=zls_top ZLS_SDC=constraints/zls_top.func.sdc \
	ZLS_LIBERTY='$(ZLS_LIBERTY_slow) $(call ZLS_VIEW_LIBERTY,slow)' ZLS_ODB=$(ZLS_TOP_RESULTS)/5_1_grt.odb \
	ZLS_PART_ARRIVALS=$(ZLS_TIMING_TEST)/skew_part_tight_spread/registers.tsv $(call ZLS_SKEW_TRIAL_TEST,$(1))
ZLS_SKEW_TRIAL_DATABASES = $(addprefix $(ZLS_PART_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb) $(ZLS_TOP_RESULTS)/5_1_grt.odb

.PHONY: timing-scripts-test
timing-scripts-test: $(ZLS_TOP_NETLIST) $(ZLS_PART_NETLIST) $(ZLS_PART_ODB) $(ZLS_PART_SPEF) $(ZLS_PART_FLAT_SPEF) \
		$(ZLS_TIMING)/references/func-slow.tsv $(ZLS_SKEW_TRIAL_DATABASES) $(call ZLS_VIEW_LIBERTY,slow)
	@rm -rf $(ZLS_TIMING_TEST) && mkdir -p $(ZLS_TIMING_TEST)
	@printf 'module zls_part_spare (clk);\n  input clk;\nendmodule\n' > $(ZLS_TIMING_TEST)/unlinked_partition.v
	@awk '/^\*D_NET/ { nets++ } nets < 2' $(ZLS_PART_SPEF) > $(ZLS_TIMING_TEST)/truncated.spef
	@awk '/^\*NAME_MAP/ { names = 1 } /^\*PORTS|^\*D_NET/ { names = 0 } \
		names && $$2 == "u_rob\\.u_payload\\.u_payload1" { macro = $$1 } \
		/^\*D_NET/ { slowed = 0 } /^\*(CONN|CAP|RES|END)/ { section = $$1 } \
		section == "*CONN" && $$2 == macro ":rclk" { slowed = 1 } \
		section == "*RES" && slowed && NF == 4 { $$4 = $$4 * 100 } { print }' \
		$(ZLS_TOP_SPEF) > $(ZLS_TIMING_TEST)/slow_macro_clock.spef
	@! cmp -s $(ZLS_TOP_SPEF) $(ZLS_TIMING_TEST)/slow_macro_clock.spef || { echo "FAIL no read clock net found to slow"; exit 1; }
	@$(call ZLS_EXPECT_FAIL,flat_missing_spef,$(ZLS_FLAT_TEST) ZLS_TOP_SPEF=$(ZLS_TIMING_TEST)/missing.spef \
		$(ZLS_TIMING_STA) scripts/flat_timing.tcl,FAIL ZLS_TOP_SPEF: no file)
	@$(call ZLS_EXPECT_FAIL,flat_unlinked_partition,$(ZLS_FLAT_TEST) ZLS_PART_NETLIST=$(ZLS_TIMING_TEST)/unlinked_partition.v \
		$(ZLS_TIMING_STA) scripts/flat_timing.tcl,FAIL link left 4 black boxes)
	@$(call ZLS_EXPECT_FAIL,flat_truncated_spef,$(ZLS_FLAT_TEST) ZLS_PART_SPEF=$(ZLS_TIMING_TEST)/truncated.spef \
		$(ZLS_TIMING_STA) scripts/flat_timing.tcl,FAIL the SPEF of u_part0 leaves)
	@$(call ZLS_EXPECT_FAIL,references_missing_database,ZLS_SDC=constraints/zls_top.func.sdc ZLS_REFERENCES=$(ZLS_TIMING_TEST)/references.tsv \
		ZLS_LIBERTY='$(ZLS_LIBERTY_slow) $(call ZLS_VIEW_LIBERTY,slow)' ZLS_TOP_ODB=$(ZLS_TIMING_TEST)/missing.odb ZLS_TOP_SPEF=$(ZLS_TOP_SPEF) \
		$(ZLS_TIMING_OPENROAD) scripts/reference_registers.tcl,FAIL ZLS_TOP_ODB: no file)
	@$(call ZLS_EXPECT_FAIL,skew_missing_database,$(ZLS_SKEW_TEST) ZLS_ODB=$(ZLS_TIMING_TEST)/missing.odb \
		$(ZLS_TIMING_OPENROAD) scripts/clock_skew.tcl,FAIL ZLS_ODB: no file)
	@$(call ZLS_EXPECT_FAIL,skew_tight_spread,$(ZLS_SKEW_TOP_TEST) ZLS_PORT_SPREAD_PS=0.01 \
		$(ZLS_TIMING_STA) scripts/clock_skew.tcl,FAIL port registers of top: .* limit 0 ps)
	@$(call ZLS_EXPECT_FAIL,skew_tight_insertion,$(ZLS_SKEW_TEST) ZLS_INSERTION_PS=1 \
		$(ZLS_TIMING_OPENROAD) scripts/clock_skew.tcl,FAIL insertion delay of zls_part: .* at most 1 ps)
	@$(call ZLS_EXPECT_FAIL,skew_slow_macro_clock,$(ZLS_SKEW_TOP_TEST) ZLS_CORNER=typical ZLS_LIBERTY='$(ZLS_LIBERTY_typical)' \
		ZLS_TOP_SPEF=$(ZLS_TIMING_TEST)/slow_macro_clock.spef $(ZLS_TIMING_STA) scripts/clock_skew.tcl,FAIL macro clock pins: .* slowest u_rob.u_payload.u_payload1/rclk)
	@$(call ZLS_EXPECT_FAIL,skew_before_tree,$(call ZLS_SKEW_PART_TRIAL_TEST,skew_before_tree) \
		ZLS_ODB=$(ZLS_PART_RESULTS)/3_place.odb ZLS_PARASITICS=placement \
		$(ZLS_TIMING_OPENROAD) scripts/clock_skew.tcl,FAIL the clk port drives .* register clock pins itself)
	@$(call ZLS_EXPECT_FAIL,skew_no_global_routes,$(call ZLS_SKEW_PART_TRIAL_TEST,skew_no_global_routes) \
		ZLS_ODB=$(ZLS_PART_RESULTS)/4_cts.odb $(ZLS_TIMING_OPENROAD) scripts/clock_skew.tcl,FAIL 4_cts.odb holds no global routes)
	@$(call ZLS_EXPECT_FAIL,skew_unknown_parasitics,$(call ZLS_SKEW_PART_TRIAL_TEST,skew_unknown_parasitics) \
		ZLS_PARASITICS=global_routes $(ZLS_TIMING_OPENROAD) scripts/clock_skew.tcl,FAIL ZLS_PARASITICS: no file global_routes)
	@$(call ZLS_EXPECT_FAIL,skew_part_tight_spread,$(call ZLS_SKEW_PART_TRIAL_TEST,skew_part_tight_spread) ZLS_PORT_SPREAD_PS=0.01 \
		$(ZLS_TIMING_OPENROAD) scripts/clock_skew.tcl,FAIL port registers of zls_part: .* limit 0 ps)
	@awk 'NR == 2 { print "register\tno_arrival" } { print }' $(ZLS_TIMING_TEST)/skew_part_tight_spread/registers.tsv \
		> $(ZLS_TIMING_TEST)/unparsed_registers.tsv
	@$(call ZLS_EXPECT_FAIL,skew_missing_table,$(call ZLS_SKEW_TOP_TRIAL_TEST,skew_missing_table) \
		ZLS_PART_ARRIVALS=$(ZLS_TIMING_TEST)/missing.tsv $(ZLS_TIMING_OPENROAD) scripts/clock_skew.tcl,FAIL ZLS_PART_ARRIVALS: no file)
	@$(call ZLS_EXPECT_FAIL,skew_table_of_another_corner,$(call ZLS_SKEW_TOP_TRIAL_TEST,skew_table_of_another_corner) \
		ZLS_CORNER=fast ZLS_LIBERTY='$(ZLS_LIBERTY_fast) $(call ZLS_VIEW_LIBERTY,fast)' \
		$(ZLS_TIMING_OPENROAD) scripts/clock_skew.tcl,FAIL registers.tsv was measured at slow. this session is at fast)
	@$(call ZLS_EXPECT_FAIL,skew_unparsed_table,$(call ZLS_SKEW_TOP_TRIAL_TEST,skew_unparsed_table) \
		ZLS_PART_ARRIVALS=$(ZLS_TIMING_TEST)/unparsed_registers.tsv \
		$(ZLS_TIMING_OPENROAD) scripts/clock_skew.tcl,FAIL unparsed_registers.tsv: unparsed line .register.no_arrival.)
	@$(call ZLS_EXPECT_FAIL,skew_top_trial_tight_insertion,$(call ZLS_SKEW_TOP_TRIAL_TEST,skew_top_trial_tight_insertion) ZLS_INSERTION_PS=1 \
		$(ZLS_TIMING_OPENROAD) scripts/clock_skew.tcl,FAIL insertion delay of zls_top: .* at most 1 ps)
	@$(call ZLS_EXPECT_FAIL,skew_top_trial_tight_spread,$(call ZLS_SKEW_TOP_TRIAL_TEST,skew_top_trial_tight_spread) ZLS_PORT_SPREAD_PS=0.01 \
		$(ZLS_TIMING_OPENROAD) scripts/clock_skew.tcl,FAIL port registers of u_part0: .* limit 0 ps)
	@echo "PASS each timing script rejected its bad inputs"

# partition views against flat timing: the worst slack at every partition pin, one session per
# level and corner, then a comparison pin by pin in setup and hold at both corners
ZLS_PORT_RUNS := views-slow views-fast flat-slow flat-fast
ZLS_PORT_TIMING := $(ZLS_TIMING)/ports
ZLS_PORT_PAIR = $(ZLS_PORT_TIMING)/views-$(1).tsv $(ZLS_PORT_TIMING)/flat-$(1).tsv
.PHONY: port-timing $(addprefix port-timing-,$(ZLS_PORT_RUNS))
port-timing: $(addprefix port-timing-,$(ZLS_PORT_RUNS))
	python3 scripts/compare_ports.py $(call ZLS_PORT_PAIR,slow) setup $(call ZLS_PORT_PAIR,fast) hold \
		$(call ZLS_PORT_PAIR,slow) hold $(call ZLS_PORT_PAIR,fast) setup

$(addprefix port-timing-,$(ZLS_PORT_RUNS)): port-timing-%: $(ZLS_TOP_NETLIST) $(ZLS_PART_NETLIST) $(ZLS_PART_FLAT_SPEF)
	@mkdir -p $(ZLS_PORT_TIMING)
	@ZLS_LEVEL=$(firstword $(subst -, ,$*)) ZLS_CORNER=$(lastword $(subst -, ,$*)) \
	ZLS_SDC=constraints/zls_top.func.sdc ZLS_TABLE=$(ZLS_PORT_TIMING)/$*.tsv \
	ZLS_REFERENCES=$(call ZLS_REFERENCES,func-$(lastword $(subst -, ,$*))) \
	ZLS_LIBERTY='$(ZLS_LIBERTY_$(lastword $(subst -, ,$*))) $(if $(filter views-%,$*),$(call ZLS_VIEW_LIBERTY,$(lastword $(subst -, ,$*))))' \
	$(ZLS_FLAT_INPUTS) $(ZLS_TIMING_STA) scripts/port_timing.tcl $(call ZLS_LOGGED,$(ZLS_PORT_TIMING)/$*.log)

# Sessions of the comparison with their inputs, for the tests below
ZLS_PORT_TEST = ZLS_LEVEL=flat ZLS_CORNER=fast ZLS_SDC=constraints/zls_top.func.sdc ZLS_TABLE=$(ZLS_TIMING_TEST)/ports/flat.tsv \
	ZLS_LIBERTY='$(ZLS_LIBERTY_fast)' $(ZLS_FLAT_INPUTS)
ZLS_PORT_VIEWS_TEST = ZLS_LEVEL=views ZLS_CORNER=fast ZLS_SDC=constraints/zls_top.func.sdc ZLS_TABLE=$(ZLS_TIMING_TEST)/ports/views.tsv \
	ZLS_LIBERTY='$(ZLS_LIBERTY_fast) $(call ZLS_VIEW_LIBERTY,fast)' $(ZLS_FLAT_INPUTS)

# The comparison must reject views that read one pin 1 ps better than flat timing, a pin that the
# views leave open, and a missing table. Its flat session must stop without the reference registers,
# on an unparsed line of them, and on a register that the design lacks, and its views session without
# them and on a register that the top lacks.
.PHONY: port-timing-test
port-timing-test: $(ZLS_PORT_TIMING)/flat-fast.tsv
	@rm -rf $(ZLS_TIMING_TEST)/ports && mkdir -p $(ZLS_TIMING_TEST)/ports
	@awk -F'\t' -v OFS='\t' 'NR > 1 && $$3 != "-" && !done { $$3 += 1; done = 1 } { print }' $< > $(ZLS_TIMING_TEST)/ports/better.tsv
	@awk -F'\t' -v OFS='\t' 'NR > 1 && $$3 != "-" && !done { $$3 = "-"; done = 1 } { print }' $< > $(ZLS_TIMING_TEST)/ports/open.tsv
	@python3 scripts/compare_ports.py $< $< hold > $(ZLS_TIMING_TEST)/ports/same.log || { cat $(ZLS_TIMING_TEST)/ports/same.log; \
		echo "FAIL ports_same: equal tables rejected"; exit 1; }
	@$(call ZLS_EXPECT_FAIL,ports/better_views,python3 scripts/compare_ports.py $(ZLS_TIMING_TEST)/ports/better.tsv $< hold,FAIL views hold: .* 1 more optimistic)
	@$(call ZLS_EXPECT_FAIL,ports/open_views,python3 scripts/compare_ports.py $(ZLS_TIMING_TEST)/ports/open.tsv $< hold,no path on the views)
	@$(call ZLS_EXPECT_FAIL,ports/missing_table,python3 scripts/compare_ports.py $(ZLS_TIMING_TEST)/ports/missing.tsv $< hold,FAIL .*No such file)
	@printf 'clk\tno_such_register/CLK\n' > $(ZLS_TIMING_TEST)/ports/absent.references
	@printf 'clk no tab\n' > $(ZLS_TIMING_TEST)/ports/unparsed.references
	@$(call ZLS_EXPECT_FAIL,ports/missing_references,$(ZLS_PORT_TEST) ZLS_REFERENCES=$(ZLS_TIMING_TEST)/ports/missing.references \
		$(ZLS_TIMING_STA) scripts/port_timing.tcl,FAIL ZLS_REFERENCES: no file)
	@$(call ZLS_EXPECT_FAIL,ports/unparsed_references,$(ZLS_PORT_TEST) ZLS_REFERENCES=$(ZLS_TIMING_TEST)/ports/unparsed.references \
		$(ZLS_TIMING_STA) scripts/port_timing.tcl,FAIL unparsed.references: unparsed line)
	@$(call ZLS_EXPECT_FAIL,ports/absent_register,$(ZLS_PORT_TEST) ZLS_REFERENCES=$(ZLS_TIMING_TEST)/ports/absent.references \
		$(ZLS_TIMING_STA) scripts/port_timing.tcl,FAIL absent.references: no pin no_such_register/CLK)
	@$(call ZLS_EXPECT_FAIL,ports/views_missing_references,$(ZLS_PORT_VIEWS_TEST) ZLS_REFERENCES=$(ZLS_TIMING_TEST)/ports/missing.references \
		$(ZLS_TIMING_STA) scripts/port_timing.tcl,FAIL ZLS_REFERENCES: no file)
	@$(call ZLS_EXPECT_FAIL,ports/views_absent_register,$(ZLS_PORT_VIEWS_TEST) ZLS_REFERENCES=$(ZLS_TIMING_TEST)/ports/absent.references \
		$(ZLS_TIMING_STA) scripts/port_timing.tcl,FAIL absent.references: no pin no_such_register/CLK)
	@echo "PASS the port comparison rejected its bad inputs"
