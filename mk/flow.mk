# Implementation flow: OpenROAD-flow-scripts with the project's hooks, partition first, then the top

FLOW_HOME ?= /opt/orfs/flow
ZLS_WORK := $(CURDIR)/build/flow
ZLS_SOURCE := $(CURDIR)/build/src
ZLS_PLATFORM := build/platform/asap7
ZLS_CORES := 8

# A throw-away stub with the real ports stands in while STUB=1.
ifeq ($(STUB),1)
  ZLS_VARIANT := stub
  ZLS_RTL := $(addprefix $(ZLS_SOURCE)/,rtl/zls_pkg.sv rtl/zls_clock_gate.sv rtl/zls_reset_sync.sv rtl/zls_sync.sv stub/zls_part.sv stub/zls_top.sv)
else
  ZLS_VARIANT := base
  ZLS_DESIGN_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
  ZLS_TOP_FILES := $(or $(call ZLS_DESIGN_FILES,designs/zls_top.json),rtl/zls_pkg.sv $(filter-out rtl/zls_pkg.sv,$(wildcard rtl/*.sv)))
  ZLS_RTL := $(foreach file,$(ZLS_TOP_FILES),$(if $(filter rtl/%,$(file)),$(ZLS_SOURCE)/$(file),$(CURDIR)/$(file)))
endif

ZLS_PART_RESULTS := $(ZLS_WORK)/results/asap7/zls_part/$(ZLS_VARIANT)
ZLS_TOP_RESULTS := $(ZLS_WORK)/results/asap7/zls_top/$(ZLS_VARIANT)

# The platform bars SDF* and ICG* and would overwrite a DONT_USE_CELLS of the configuration.
ZLS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ZLS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(ZLS_WORK) \
	FLOW_VARIANT=$(ZLS_VARIANT) NUM_CORES=$(ZLS_CORES) DONT_USE_CELLS='$(ZLS_DONT_USE)' \
	ZLS_SOURCE=$(ZLS_SOURCE) ZLS_RTL='$(ZLS_RTL)'
ZLS_PART_FLOW = $(ZLS_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/zls_part.mk
ZLS_TOP_FLOW = $(ZLS_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/zls_top.mk

# every result of this step: both levels placed, with the project's checks
.PHONY: flow
all: flow
flow: top-place
	$(MAKE) --no-print-directory check-withdrawn check-floorplan count-cells check-tests

# restricted memory set
$(ZLS_PLATFORM)/.released: $(ZLS_SOURCE)/scripts/release_memories.tcl
	tclsh scripts/release_memories.tcl $(FLOW_HOME)/platforms/asap7 $(ZLS_PLATFORM) fakeram_256x128
	touch $@

# Sources are mirrored by content when make starts, so a stage reruns when what it reads changes, not
# when its date does.
ZLS_MIRROR := $(shell mkdir -p $(ZLS_SOURCE) && rsync -rc --delete rtl constraints flow scripts $(ZLS_SOURCE)/ && \
	if [ "$(STUB)" = 1 ]; then rsync -rc --delete build/stub $(ZLS_SOURCE)/; fi; echo done)
ifneq ($(ZLS_MIRROR),done)
  $(error Could not mirror the sources into $(ZLS_SOURCE))
endif

ZLS_FLOW_INPUTS := $(ZLS_PLATFORM)/.released

# partition
.PHONY: part-synth part-floorplan part-gp part-place part-abstract
part-synth: $(ZLS_FLOW_INPUTS)
	$(ZLS_PART_FLOW) synth
part-floorplan: $(ZLS_FLOW_INPUTS)
	$(ZLS_PART_FLOW) floorplan
part-gp: $(ZLS_FLOW_INPUTS)
	$(ZLS_PART_FLOW) 3_3_place_gp
part-place: $(ZLS_FLOW_INPUTS)
	$(ZLS_PART_FLOW) place

# Each timing view is written in a session with its corner alone, so the fast view keeps its own
# clock-to-output. Each library then gets its corner's name, since a second library named zls_part
# would not be read for the fast corner.
part-abstract: part-place
	@$(MAKE) --no-print-directory $(ZLS_PART_RESULTS)/zls_part.lef

$(ZLS_PART_RESULTS)/zls_part.lef: $(ZLS_PART_RESULTS)/3_place.odb
	$(ZLS_PART_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	sed -i '1,3s/^library (zls_part)/library (zls_part_slow)/' $(ZLS_PART_RESULTS)/zls_part_slow.lib
	$(ZLS_PART_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	sed -i '1,3s/^library (zls_part)/library (zls_part_fast)/' $(ZLS_PART_RESULTS)/zls_part_fast.lib
	$(ZLS_PART_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=typical
	sed -i '1,3s/^library (zls_part)/library (zls_part_typical)/' $(ZLS_PART_RESULTS)/zls_part_typical.lib

# Partition back end: clock tree, routing judged at global route first, fill, GDS and the views
.PHONY: part-cts part-grt part-route part-final part-views
part-cts: $(ZLS_FLOW_INPUTS)
	$(ZLS_PART_FLOW) cts
part-grt: $(ZLS_FLOW_INPUTS)
	$(ZLS_PART_FLOW) grt
part-route: $(ZLS_FLOW_INPUTS)
	$(ZLS_PART_FLOW) route
part-final: $(ZLS_FLOW_INPUTS)
	$(ZLS_PART_FLOW) finish

# The routed views come from an SDC whose clock port has no driving cell, because write_timing_model
# would count that cell into every arc. The stage 6_views stands for the routed database with the setup
# ECO's swaps (flow/views_swaps.tcl; the layout that the top's GDS holds), its extracted parasitics, which
# a swap does not change, and that SDC. The swaps can include output port buffers, whose arcs the views
# carry. The views replace the placed abstract in the results, where the top's back end reads them.
ZLS_VIEWS_SDC := $(ZLS_PART_RESULTS)/6_views.sdc
ZLS_ECO_RESULTS := $(ZLS_WORK)/results/asap7/zls_part/eco
part-views: $(ZLS_PART_RESULTS)/views/zls_part.lef

# The top's back end needs a routed partition but does not redo it: make part-final does that. The
# restricted platform comes first, since a clean build reaches the flow through this rule.
$(ZLS_PART_RESULTS)/6_final.odb: | $(ZLS_FLOW_INPUTS)
	$(ZLS_PART_FLOW) finish

$(ZLS_VIEWS_SDC): constraints/zls_part.func.sdc $(ZLS_ECO_RESULTS)/6_final.gds flow/views_swaps.tcl
	{ echo 'set ::clock_tree_built 1'; \
	  sed '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' constraints/zls_part.func.sdc; } > $@
	grep -q 'all_inputs -no_clocks' $@
	rm -f $(ZLS_PART_RESULTS)/6_views.odb
	ZLS_IN=$(ZLS_PART_RESULTS)/6_final.odb ZLS_SWAPS=$(ZLS_ECO_RESULTS)/swaps.tsv ZLS_OUT=$(ZLS_PART_RESULTS)/6_views.odb \
		$(ZLS_OPENROAD) flow/views_swaps.tcl > $(ZLS_PART_RESULTS)/views_swaps.log 2>&1 || { tail -5 $(ZLS_PART_RESULTS)/views_swaps.log; exit 1; }
	ln -sf 6_final.spef $(ZLS_PART_RESULTS)/6_views.spef

# write_timing_model leaves out the derates, the early clock-to-output delays and the slews at the
# ports, which flow/views_derate.tcl then adds to each corner's view in a session of its own. The
# late clock-to-output arcs hold for a clock pin driven within the slews below (ps, a few ps above
# run top_route_5's 26.2 at SS and 13.6 at FF) and an output pin loaded with at most ZLS_VIEW_LOAD
# (fF, against 24.3 on scan_out[3] there).
ZLS_VIEW_CLOCK_SLEW_slow := 30
ZLS_VIEW_CLOCK_SLEW_fast := 15
ZLS_VIEW_CLOCK_SLEW_typical := 20
ZLS_VIEW_LOAD := 30
# The abstract is written again with each view. Where its content is unchanged it keeps its date, so
# that the top, which reads it, is not built again from its floorplan.
$(ZLS_PART_RESULTS)/views/zls_part.lef: $(ZLS_VIEWS_SDC) flow/views_derate.tcl
	mkdir -p $(ZLS_PART_RESULTS)/views
	if [ -f $(ZLS_PART_RESULTS)/zls_part.lef ]; then cp -p $(ZLS_PART_RESULTS)/zls_part.lef $(ZLS_PART_RESULTS)/zls_part.lef.before; fi
	for corner in slow fast typical; do \
		$(ZLS_PART_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$$corner || exit 1; \
		sed -i '1,3s/^library (zls_part)/library (zls_part_'$$corner')/' $(ZLS_PART_RESULTS)/zls_part_$$corner.lib; \
		case $$corner in \
			slow) liberty='$(ZLS_LIBERTY_slow)'; slew=$(ZLS_VIEW_CLOCK_SLEW_slow);; \
			fast) liberty='$(ZLS_LIBERTY_fast)'; slew=$(ZLS_VIEW_CLOCK_SLEW_fast);; \
			*) liberty='$(ZLS_LIBERTY_typical)'; slew=$(ZLS_VIEW_CLOCK_SLEW_typical);; esac; \
		ZLS_LIBERTY="$$liberty" ZLS_CLOCK_SLEW=$$slew ZLS_LOAD=$(ZLS_VIEW_LOAD) \
		ZLS_DB=$(ZLS_PART_RESULTS)/6_views.odb ZLS_SDC=$(ZLS_VIEWS_SDC) \
		ZLS_SPEF=$(ZLS_PART_RESULTS)/6_views.spef ZLS_VIEW=$(ZLS_PART_RESULTS)/zls_part_$$corner.lib \
			$(ZLS_OPENROAD) flow/views_derate.tcl > $(ZLS_PART_RESULTS)/views_derate_$$corner.log 2>&1 \
			|| { tail -5 $(ZLS_PART_RESULTS)/views_derate_$$corner.log; exit 1; }; \
		grep '^views_derate' $(ZLS_PART_RESULTS)/views_derate_$$corner.log; \
		cp $(ZLS_PART_RESULTS)/zls_part_$$corner.lib $(ZLS_PART_RESULTS)/views/; \
	done
	if cmp -s $(ZLS_PART_RESULTS)/zls_part.lef $(ZLS_PART_RESULTS)/zls_part.lef.before; then \
		mv $(ZLS_PART_RESULTS)/zls_part.lef.before $(ZLS_PART_RESULTS)/zls_part.lef; fi
	rm -f $(ZLS_PART_RESULTS)/zls_part.lef.before
	cp $(ZLS_PART_RESULTS)/zls_part.lef $@

# top
.PHONY: top-netlist top-synth top-floorplan top-place
top-netlist: $(ZLS_FLOW_INPUTS)
	$(ZLS_TOP_FLOW) $(ZLS_TOP_RESULTS)/1_2_yosys.v
top-synth: part-abstract
	$(ZLS_TOP_FLOW) synth
top-floorplan: part-abstract
	$(ZLS_TOP_FLOW) floorplan
top-place: part-abstract
	$(ZLS_TOP_FLOW) place

# Setup ECO on the routed partition, a stage of its own after the flow's final one. Its results keep the final
# stage's names in the folder of the variant eco (ZLS_ECO_RESULTS, defined with the partition's views). When the
# routed partition meets setup, swaps.tsv holds its count line alone, and the DEF, the database and the views pass
# through as routed.
.PHONY: part-eco
part-eco: $(ZLS_ECO_RESULTS)/6_final.gds

$(ZLS_ECO_RESULTS)/6_final.gds: $(ZLS_PART_RESULTS)/6_final.odb flow/eco_part.tcl flow/eco_apply.tcl scripts/apply_swaps.py
	rm -rf $(ZLS_ECO_RESULTS) && mkdir -p $(ZLS_ECO_RESULTS)
	ZLS_ECO_IN=$(ZLS_PART_RESULTS)/6_final.odb ZLS_ECO_SPEF=$(ZLS_PART_RESULTS)/6_final.spef ZLS_ECO_OUT=$(ZLS_ECO_RESULTS) \
	ZLS_LIBERTY='$(call ZLS_CELL_LIBERTY,WC) $(ZLS_PLATFORM)/lib/NLDM/fakeram_256x64.lib' \
	ZLS_LIBERTY_FAST='$(call ZLS_CELL_LIBERTY,BC) $(ZLS_PLATFORM)/lib/NLDM/fakeram_256x64.lib' \
	ZLS_LIBERTY_TYPICAL='$(call ZLS_CELL_LIBERTY,TC) $(ZLS_PLATFORM)/lib/NLDM/fakeram_256x64.lib' \
	ZLS_SDC=constraints/zls_part.func.sdc ZLS_SET_RC=$(ZLS_PLATFORM)/setRC.tcl \
	openroad -exit -no_init -threads $(ZLS_CORES) flow/eco_part.tcl > $(ZLS_ECO_RESULTS)/eco.log 2>&1 || { tail -20 $(ZLS_ECO_RESULTS)/eco.log; exit 1; }
	python3 scripts/apply_swaps.py $(ZLS_PART_RESULTS)/6_final.def $(ZLS_ECO_RESULTS)/swaps.tsv $(ZLS_ECO_RESULTS)/6_final.def
	test $$(diff $(ZLS_PART_RESULTS)/6_final.def $(ZLS_ECO_RESULTS)/6_final.def | grep -c '^>') -eq $$(sed 1d $(ZLS_ECO_RESULTS)/swaps.tsv | wc -l)
	ZLS_ECO_IN=$(ZLS_PART_RESULTS)/6_final.odb ZLS_ECO_OUT=$(ZLS_ECO_RESULTS) \
	ZLS_LIBERTY='$(call ZLS_CELL_LIBERTY,WC) $(ZLS_PLATFORM)/lib/NLDM/fakeram_256x64.lib' \
	ZLS_LEFS='$(addprefix $(CURDIR)/$(ZLS_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)' \
	ZLS_SDC=constraints/zls_part.func.sdc ZLS_RCX_RULES=$(ZLS_PLATFORM)/rcx_patterns.rules ZLS_SET_RC=$(ZLS_PLATFORM)/setRC.tcl \
	openroad -exit -no_init -threads $(ZLS_CORES) flow/eco_apply.tcl > $(ZLS_ECO_RESULTS)/apply.log 2>&1 || { tail -20 $(ZLS_ECO_RESULTS)/apply.log; exit 1; }
	cd $(ZLS_ECO_RESULTS) && GDS_ALLOW_EMPTY='fakeram.*' KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=zls_part -rd in_def=6_final.def \
		-rd in_files="$(CURDIR)/$(ZLS_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(CURDIR)/$(ZLS_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds" \
		-rd seal_file="" -rd out_file=6_final.gds -rd tech_file=$(ZLS_WORK)/objects/asap7/zls_part/base/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > merge.log 2>&1 || { tail -20 merge.log; exit 1; }

# Top back end. The clock tree and everything after it read the routed partition's views, so the
# partitions' clock latency is the one that they will have.
.PHONY: top-cts top-grt top-route top-final
top-cts: part-views
	$(ZLS_TOP_FLOW) cts
top-grt: part-views
	$(ZLS_TOP_FLOW) grt
top-route: part-views
	$(ZLS_TOP_FLOW) route
top-final: part-views
	$(ZLS_TOP_FLOW) finish

# The top's ECO needs a routed top but does not redo it: make top-final does that. In a clean build the
# top is built here, after the partition's routed views, which its clock tree and later stages read.
$(ZLS_TOP_RESULTS)/6_final.odb: | $(ZLS_FLOW_INPUTS) part-views
	$(ZLS_TOP_FLOW) finish

# Hold ECO on the routed top (flow/eco_top.tcl), then the flow's final report and GDS in the folder of the
# variant eco. The partition's views stay those of the base variant.
ZLS_TOP_ECO_RESULTS := $(ZLS_WORK)/results/asap7/zls_top/eco
.PHONY: top-eco
top-eco: $(ZLS_TOP_ECO_RESULTS)/6_final.gds

$(ZLS_TOP_ECO_RESULTS)/6_final.gds: $(ZLS_TOP_RESULTS)/6_final.odb flow/eco_top.tcl flow/off_blocks_top.tcl flow/zls_top.repair.sdc
	rm -rf $(ZLS_TOP_ECO_RESULTS) $(ZLS_WORK)/logs/asap7/zls_top/eco $(ZLS_WORK)/objects/asap7/zls_top/eco $(ZLS_WORK)/reports/asap7/zls_top/eco
	mkdir -p $(ZLS_TOP_ECO_RESULTS)
	ZLS_ECO_IN=$(ZLS_TOP_RESULTS)/6_final.odb ZLS_ECO_SPEF=$(ZLS_TOP_RESULTS)/6_final.spef ZLS_ECO_OUT=$(ZLS_TOP_ECO_RESULTS) \
	ZLS_LIBERTY_SLOW='$(ZLS_LIBERTY_slow) $(ZLS_PART_RESULTS)/views/zls_part_slow.lib' \
	ZLS_LIBERTY_FAST='$(ZLS_LIBERTY_fast) $(ZLS_PART_RESULTS)/views/zls_part_fast.lib' \
	ZLS_SDC=flow/zls_top.repair.sdc ZLS_SET_RC=$(ZLS_PLATFORM)/setRC.tcl ZLS_DONT_USE='$(ZLS_DONT_USE)' \
	ZLS_FILL_CELLS="$$($(ZLS_TOP_FLOW) print-FILL_CELLS 2>/dev/null | sed -n 's/^FILL_CELLS: //p')" \
	openroad -exit -no_init -threads $(ZLS_CORES) flow/eco_top.tcl > $(ZLS_TOP_ECO_RESULTS)/eco.log 2>&1 || { tail -20 $(ZLS_TOP_ECO_RESULTS)/eco.log; exit 1; }
	cp $(ZLS_TOP_RESULTS)/6_1_fill.sdc $(ZLS_TOP_ECO_RESULTS)/
	$(ZLS_TOP_FLOW) FLOW_VARIANT=eco ZLS_PART_VIEWS=$(ZLS_PART_RESULTS) do-6_report do-gds

# The top's views for chip integration, written like the partition's from the ECO's database, which is the
# top's signed-off layout
ZLS_TOP_VIEWS_SDC := $(ZLS_TOP_RESULTS)/6_views.sdc
.PHONY: top-views
top-views: top-final top-eco
	@$(MAKE) --no-print-directory $(ZLS_TOP_RESULTS)/views/zls_top.lef

$(ZLS_TOP_VIEWS_SDC): constraints/zls_top.func.sdc $(ZLS_TOP_ECO_RESULTS)/6_final.gds
	{ echo 'set ::clock_tree_built 1'; \
	  sed '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' constraints/zls_top.func.sdc; } > $@
	grep -q 'all_inputs -no_clocks' $@
	ln -sf ../eco/6_final.odb $(ZLS_TOP_RESULTS)/6_views.odb
	ln -sf ../eco/6_final.spef $(ZLS_TOP_RESULTS)/6_views.spef

$(ZLS_TOP_RESULTS)/views/zls_top.lef: $(ZLS_TOP_VIEWS_SDC)
	mkdir -p $(ZLS_TOP_RESULTS)/views
	for corner in slow fast typical; do \
		$(ZLS_TOP_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$$corner || exit 1; \
		sed -i '1,3s/^library (zls_top)/library (zls_top_'$$corner')/' $(ZLS_TOP_RESULTS)/zls_top_$$corner.lib; \
		cp $(ZLS_TOP_RESULTS)/zls_top_$$corner.lib $(ZLS_TOP_RESULTS)/views/; \
	done
	cp $(ZLS_TOP_RESULTS)/zls_top.lef $@

# Hand-off views of both levels. The layout, netlist and parasitics of each level are its ECO's. The kit
# has one extraction corner, so the slow, typical and fast parasitics are one file under three names.
ZLS_HANDOFF := build/handoff
.PHONY: handoff
# The top is built once, after the partition's routed views. Its synthesis and floorplan read the partition's
# abstract, which the routed views rewrite, so a top placed before them on the placed abstract was built again
# from synthesis (run release_1_0). The top's views are named as a file, because make top-views runs the flow's
# finish again, and with it the GDS merge.
handoff: part-views part-eco top-eco $(ZLS_TOP_RESULTS)/views/zls_top.lef
	rm -rf $(ZLS_HANDOFF) && mkdir -p $(ZLS_HANDOFF)/zls_part $(ZLS_HANDOFF)/zls_top
	for level in zls_part zls_top; do \
		results=$(ZLS_WORK)/results/asap7/$$level/$(ZLS_VARIANT); \
		if [ $$level = zls_part ]; then results=$(ZLS_ECO_RESULTS); else results=$(ZLS_TOP_ECO_RESULTS); fi; \
		views=$(ZLS_WORK)/results/asap7/$$level/$(ZLS_VARIANT)/views; \
		cp $$results/6_final.gds $(ZLS_HANDOFF)/$$level/$$level.gds || exit 1; \
		cp $$results/6_final.v $(ZLS_HANDOFF)/$$level/$$level.v || exit 1; \
		cp $$views/$$level.lef $$views/$${level}_slow.lib $$views/$${level}_typical.lib $$views/$${level}_fast.lib \
			$(ZLS_HANDOFF)/$$level/ || exit 1; \
		cp $$results/6_final.spef $(ZLS_HANDOFF)/$$level/$${level}_slow.spef || exit 1; \
		ln -f $(ZLS_HANDOFF)/$$level/$${level}_slow.spef $(ZLS_HANDOFF)/$$level/$${level}_typical.spef; \
		ln -f $(ZLS_HANDOFF)/$$level/$${level}_slow.spef $(ZLS_HANDOFF)/$$level/$${level}_fast.spef; \
	done

# constraints by mode, written back by the timer on the routed databases at the slow corner
	for mode in func shift; do \
		ZLS_LIBERTY='$(ZLS_LIBERTY_slow)' ZLS_ODB=$(ZLS_PART_RESULTS)/6_views.odb ZLS_SPEF=$(ZLS_PART_RESULTS)/6_views.spef \
		ZLS_SDC=constraints/zls_part.$$mode.sdc ZLS_OUT=$(ZLS_HANDOFF)/zls_part/zls_part.$$mode.sdc \
			$(ZLS_OPENROAD) scripts/write_constraints.tcl > $(ZLS_HANDOFF)/zls_part.$$mode.log 2>&1 || \
			{ tail -5 $(ZLS_HANDOFF)/zls_part.$$mode.log; exit 1; }; \
		ZLS_LIBERTY='$(ZLS_LIBERTY_slow) $(ZLS_PART_RESULTS)/views/zls_part_slow.lib' ZLS_ODB=$(ZLS_TOP_ECO_RESULTS)/6_final.odb \
		ZLS_SPEF=$(ZLS_TOP_ECO_RESULTS)/6_final.spef ZLS_SDC=constraints/zls_top.$$mode.sdc ZLS_OUT=$(ZLS_HANDOFF)/zls_top/zls_top.$$mode.sdc \
			$(ZLS_OPENROAD) scripts/write_constraints.tcl > $(ZLS_HANDOFF)/zls_top.$$mode.log 2>&1 || \
			{ tail -5 $(ZLS_HANDOFF)/zls_top.$$mode.log; exit 1; }; \
	done
	grep -h '^constraints ' $(ZLS_HANDOFF)/*.log

# scan chains
	cp $(ZLS_PART_RESULTS)/scan_chains.tsv $(ZLS_HANDOFF)/zls_part/
	cp $(ZLS_TOP_RESULTS)/scan_chains.tsv $(ZLS_TOP_RESULTS)/scan_segments.tsv $(ZLS_HANDOFF)/zls_top/

# contents: no withdrawn memory in either netlist, and the partitions and macros in the top's layout
	tclsh scripts/check_withdrawn.tcl fakeram_256x128 $(ZLS_HANDOFF)/zls_part/zls_part.v $(ZLS_HANDOFF)/zls_top/zls_top.v
	$(or $(PYTHON_EXE),python3) scripts/gds_cells.py $(ZLS_HANDOFF)/zls_top/zls_top.gds zls_part=4 fakeram_256x64=8 fakeregfile_128x64=3
	$(or $(PYTHON_EXE),python3) scripts/gds_cells.py $(ZLS_HANDOFF)/zls_part/zls_part.gds fakeram_256x64=2
	@ls -l $(ZLS_HANDOFF)/*

# Sign-off from a clean checkout: both levels to GDS and their views, then the signoff command at each
# level and the project's own scripts
.PHONY: signoff
signoff: handoff
	scripts/signoff.sh

# bump feed points for sign-off's IR analysis of the top, written from its power grid
.PHONY: bumps
bumps:
	ZLS_ODB=$(ZLS_TOP_RESULTS)/2_floorplan.odb ZLS_OUT=signoff/zls_top.power.toml \
		openroad -exit -no_init -threads 1 scripts/bump_sources.tcl

# checks of the project's own
ZLS_OPENROAD := openroad -exit -no_init -threads 1
ZLS_PART_PLACED ?= $(ZLS_PART_RESULTS)/3_place.odb
ZLS_TOP_PLACED ?= $(ZLS_TOP_RESULTS)/3_place.odb

.PHONY: check-withdrawn check-floorplan count-cells check-tests
check-withdrawn: part-synth top-netlist
	tclsh scripts/check_withdrawn.tcl fakeram_256x128 $(ZLS_PART_RESULTS)/1_2_yosys.v $(ZLS_TOP_RESULTS)/1_2_yosys.v
	@if grep -l "$(FLOW_HOME)/platforms/asap7" $(ZLS_WORK)/logs/asap7/*/$(ZLS_VARIANT)/*.log; then \
		echo "FAIL a stage read the full platform"; exit 1; fi
	@echo "PASS every stage read the restricted platform copy"

# check-floorplan and count-cells read each level named in ZLS_CHECK_LEVELS, and a level's database that does
# not exist fails its check. A level left out of the list is named in a printed line.
ZLS_CHECK_LEVELS ?= zls_part zls_top
ZLS_zls_part_PLACED = $(ZLS_PART_PLACED)
ZLS_zls_top_PLACED = $(ZLS_TOP_PLACED)
define ZLS_LEVEL_CHECKS
	@if [ -z "$(strip $(ZLS_CHECK_LEVELS))" ] || [ -n "$(filter-out zls_part zls_top,$(ZLS_CHECK_LEVELS))" ]; then \
		echo "FAIL $@: ZLS_CHECK_LEVELS is '$(ZLS_CHECK_LEVELS)', not one or both of zls_part and zls_top"; exit 1; fi
	$(foreach level,$(filter-out $(ZLS_CHECK_LEVELS),zls_part zls_top),@echo "$@: $(level) left out (ZLS_CHECK_LEVELS=$(ZLS_CHECK_LEVELS))"
	)$(foreach level,$(filter zls_part zls_top,$(ZLS_CHECK_LEVELS)),ZLS_LEVEL=$(level) ZLS_ODB=$(ZLS_$(level)_PLACED) $(ZLS_OPENROAD) $(1)
	)
endef

check-floorplan:
	$(call ZLS_LEVEL_CHECKS,scripts/check_floorplan.tcl)

count-cells:
	$(call ZLS_LEVEL_CHECKS,scripts/count_cells.tcl)

# Each check must reject its bad input.
check-tests:
	@if tclsh scripts/check_withdrawn.tcl fakeram_256x128 tests/cases/withdrawn_netlist.v; then \
		echo "FAIL check_withdrawn passed a netlist with the withdrawn shape"; exit 1; fi
	@if tclsh scripts/check_withdrawn.tcl fakeram_256x128 build/no_such_netlist.v; then \
		echo "FAIL check_withdrawn passed a missing netlist"; exit 1; fi
	@mkdir -p build/checks
	ZLS_ODB=$(ZLS_PART_PLACED) ZLS_BAD_ODB=build/checks/bad_floorplan.odb \
		$(ZLS_OPENROAD) tests/cases/bad_floorplan.tcl
	@ZLS_LEVEL=zls_part ZLS_ODB=build/checks/bad_floorplan.odb $(ZLS_OPENROAD) scripts/check_floorplan.tcl \
		> build/checks/bad_floorplan.log 2>&1; status=$$?; cat build/checks/bad_floorplan.log; \
	if [ $$status -eq 0 ]; then echo "FAIL check_floorplan passed a damaged floorplan"; exit 1; fi; \
	for fault in "is R0, planned MY" "dispatch_in_valid" "pin clk is on the north edge" "from the core's east end" \
		"dispatch_in_valid at 0.5[0-9]* um lies outside the band" "return_out_credit\[0\] is on M5"; do \
		grep -q "$$fault" build/checks/bad_floorplan.log || { echo "FAIL check_floorplan missed: $$fault"; exit 1; }; done
	@for target in check-floorplan count-cells; do \
		for case in "zls_part:ZLS_PART_PLACED:zls_top" "zls_top:ZLS_TOP_PLACED:zls_part"; do \
			level=$${case%%:*}; rest=$${case#*:}; variable=$${rest%%:*}; other=$${rest#*:}; \
			if $(MAKE) --no-print-directory $$target ZLS_CHECK_LEVELS=$$level $$variable=build/checks/no_such.odb \
				> build/checks/missing_$$target.log 2>&1; then \
				echo "FAIL $$target passed the missing database of $$level"; exit 1; fi; \
			grep -q "^FAIL .*no database build/checks/no_such.odb" build/checks/missing_$$target.log || \
				{ cat build/checks/missing_$$target.log; echo "FAIL $$target did not name the missing database of $$level"; exit 1; }; \
			grep -q "^$$target: $$other left out" build/checks/missing_$$target.log || \
				{ echo "FAIL $$target did not name the level $$other that it left out"; exit 1; }; \
		done; \
		if $(MAKE) --no-print-directory $$target ZLS_CHECK_LEVELS=zls_tpo > build/checks/missing_$$target.log 2>&1; then \
			echo "FAIL $$target passed an unknown level"; exit 1; fi; \
		grep -q "^FAIL $$target: ZLS_CHECK_LEVELS is 'zls_tpo'" build/checks/missing_$$target.log || \
			{ cat build/checks/missing_$$target.log; echo "FAIL $$target rejected an unknown level, but not for its name"; exit 1; }; \
	done
	@if python3 scripts/ir_split.py tests/cases/ir_split_part_over.json tests/cases/ir_split_top.json; then \
		echo "FAIL ir_split passed a partition over its share"; exit 1; fi
	@if python3 scripts/ir_split.py tests/cases/ir_split_no_figure.json tests/cases/ir_split_top.json; then \
		echo "FAIL ir_split passed a report without a drop"; exit 1; fi
	@if ZLS_ODB=$(ZLS_PART_PLACED) ZLS_OUT=build/checks/part_bumps.toml $(ZLS_OPENROAD) scripts/bump_sources.tcl \
		> build/checks/part_bumps.log 2>&1 || ! grep -q '^FAIL bump_sources' build/checks/part_bumps.log; then \
		echo "FAIL bump_sources accepted a grid without M9 straps"; exit 1; fi

# ECO swaps: every reader of swaps.tsv must reject each bad file for its own reason and pass a file with no swap.
# The old format without a count line is tests/cases/swaps_unknown.tsv as it stands.
	@rm -rf build/checks/swaps && mkdir -p build/checks/swaps
	@cd build/checks/swaps && printf '' > empty.tsv && \
		printf '# swaps 2\nu_store\tfakeram_256x128\tfakeram_256x64\n' > truncated.tsv && \
		printf '# swaps 1\nu_store fakeram_256x128 fakeram_256x64\n' > unparsed.tsv && \
		printf '# swaps 1\nu_store\tfakeram_256x64\tfakeram_256x128\n' > master.tsv && \
		printf '# swaps 1\nu_pipeline/u_store/u_row0\tfakeram_256x128\tfakeram_256x64\n' > placed_master.tsv && \
		printf '# swaps 0\n' > none.tsv && \
		printf '# swaps 1\nu_store\tfakeram_256x128\tfakeram_256x64\n' > one.tsv && \
		printf 'COMPONENTS 1 ;\n    - u_store fakeram_256x128 + FIXED ( 1080 43296 ) N ;\nEND COMPONENTS\n' > store.def
	@cp tests/cases/swaps_unknown.tsv build/checks/swaps/bare.tsv
	@{ echo '# swaps 1'; cat tests/cases/swaps_unknown.tsv; } > build/checks/swaps/unknown.tsv
	@for design in tests/cases/withdrawn_netlist.v build/checks/swaps/store.def; do \
		for case in "missing:No such file" "empty:does not begin with its count line" "bare:does not begin with its count line" \
			"truncated:counts 2 swaps and holds 1 lines" "unparsed:unparsed line" "unknown:u_missing of fakeram_256x128 matches 0" \
			"master:u_store of fakeram_256x64 matches 0"; do \
			name=$${case%%:*}; reason=$${case#*:}; \
			if python3 scripts/apply_swaps.py $$design build/checks/swaps/$$name.tsv build/checks/swaps/out \
				> build/checks/swaps/apply.log; then echo "FAIL apply_swaps passed $$name.tsv on $$design"; exit 1; fi; \
			grep -q "$$reason" build/checks/swaps/apply.log || { cat build/checks/swaps/apply.log; \
				echo "FAIL apply_swaps rejected $$name.tsv on $$design, but not for: $$reason"; exit 1; }; \
		done; \
	done
	@for case in "missing:no file" "empty:does not begin with its count line" "bare:does not begin with its count line" \
		"truncated:counts 2 swaps and holds 1 lines" "unparsed:unparsed line" "unknown:no instance u_missing" \
		"placed_master:is fakeram_256x64, not fakeram_256x128"; do \
		name=$${case%%:*}; reason=$${case#*:}; \
		if ZLS_IN=$(ZLS_PART_PLACED) ZLS_SWAPS=build/checks/swaps/$$name.tsv ZLS_OUT=build/checks/swaps/views.odb \
			$(ZLS_OPENROAD) flow/views_swaps.tcl > build/checks/swaps/views.log 2>&1; then \
			echo "FAIL views_swaps passed $$name.tsv"; exit 1; fi; \
		grep -q "^FAIL views_swaps: .*$$reason" build/checks/swaps/views.log || { tail -3 build/checks/swaps/views.log; \
			echo "FAIL views_swaps rejected $$name.tsv, but not for: $$reason"; exit 1; }; \
	done
	@python3 scripts/apply_swaps.py tests/cases/withdrawn_netlist.v build/checks/swaps/none.tsv build/checks/swaps/none.v
	@tail -n +2 build/checks/swaps/none.v | cmp -s - tests/cases/withdrawn_netlist.v || \
		{ echo "FAIL apply_swaps changed a netlist with no swap"; exit 1; }
	@python3 scripts/apply_swaps.py build/checks/swaps/store.def build/checks/swaps/none.tsv build/checks/swaps/none.def
	@cmp -s build/checks/swaps/store.def build/checks/swaps/none.def || { echo "FAIL apply_swaps changed a DEF with no swap"; exit 1; }
	@python3 scripts/apply_swaps.py build/checks/swaps/store.def build/checks/swaps/one.tsv build/checks/swaps/one.def
	@test "$$(diff build/checks/swaps/store.def build/checks/swaps/one.def | grep '^>')" = \
		'>     - u_store fakeram_256x64 + FIXED ( 1080 43296 ) N ;' || { echo "FAIL apply_swaps made another DEF swap"; exit 1; }
	@ZLS_IN=$(ZLS_PART_PLACED) ZLS_SWAPS=build/checks/swaps/none.tsv ZLS_OUT=build/checks/swaps/views.odb \
		$(ZLS_OPENROAD) flow/views_swaps.tcl > build/checks/swaps/views.log 2>&1 || \
		{ tail -3 build/checks/swaps/views.log; echo "FAIL views_swaps rejected a file with no swap"; exit 1; }
	@grep '^views_swaps' build/checks/swaps/views.log
	@echo "PASS each check rejected its bad input"

# signoff's early run: the partition on its placed database, the top on its synthesized netlist
.PHONY: part-early top-early
part-early:
	signoff run signoff/zls_part.toml --early $(ZLS_PART_PLACED)
top-early: top-netlist
	signoff run signoff/zls_top.toml --early $(ZLS_TOP_RESULTS)/1_2_yosys.v

# Pin order: the same ports, declared in opposite orders, must get the same pins (scripts/pin_order_test.tcl).
# ZLS_PIN_UTIL names another pin procedure to test, e.g. an earlier one that sorted port handles.
ZLS_PIN_UTIL ?= flow/pin_util.tcl
.PHONY: pin-order-test
pin-order-test: $(ZLS_FLOW_INPUTS)
	@mkdir -p build/pin_order
	@for netlist in a b; do \
		ZLS_TECH_LEF=$(ZLS_PLATFORM)/lef/asap7_tech_1x_201209.lef ZLS_CELL_LEF=$(ZLS_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		ZLS_NETLIST=tb/pins/pin_order_$$netlist.v ZLS_PIN_UTIL=$(ZLS_PIN_UTIL) ZLS_OUT=build/pin_order/pins_$$netlist.txt \
			$(ZLS_OPENROAD) scripts/pin_order_test.tcl > build/pin_order/pins_$$netlist.log 2>&1 \
			|| { tail -5 build/pin_order/pins_$$netlist.log; echo "FAIL pin-order-test: netlist $$netlist"; exit 1; }; \
		grep '^pin-order:' build/pin_order/pins_$$netlist.log; \
	done
	@test $$(wc -l < build/pin_order/pins_a.txt) -eq 48 || { echo "FAIL pin-order-test: not 48 pins"; exit 1; }
	@if diff build/pin_order/pins_a.txt build/pin_order/pins_b.txt > build/pin_order/diff.txt; then \
		echo "PASS pin-order-test: 48 ports declared in opposite orders get the same pins ($(ZLS_PIN_UTIL))"; \
	else \
		echo "FAIL pin-order-test: $$(grep -c '^<' build/pin_order/diff.txt) of 48 pins differ with the port order ($(ZLS_PIN_UTIL))"; \
		head -6 build/pin_order/diff.txt; exit 1; fi

# CI: the partition through global placement, with the checks above; CI builds no top layout, so the top's
# floorplan and cell count are left out by name
.PHONY: ci-flow
ci-flow: ZLS_PART_PLACED = $(ZLS_PART_RESULTS)/3_3_place_gp.odb
ci-flow: part-gp top-netlist
	$(MAKE) --no-print-directory check-withdrawn check-floorplan count-cells check-tests part-early top-early \
		ZLS_PART_PLACED=$(ZLS_PART_PLACED) ZLS_CHECK_LEVELS=zls_part

# A change of a level's settings (flow/*.mk) restarts nothing by itself: clear the stage, e.g. make top-clean-floorplan.
part-clean-%:
	$(ZLS_PART_FLOW) clean_$*
top-clean-%:
	$(ZLS_TOP_FLOW) clean_$*

# pin table of the integration notes, from the routed top, naming the run that built it (RUN=...)
.PHONY: pin-table
pin-table:
	@if [ -z "$(RUN)" ]; then echo "FAIL pin-table: name the run, e.g. make pin-table RUN=top_route_5"; exit 1; fi
	python3 scripts/pin_table.py $(ZLS_TOP_RESULTS)/6_final.def $(RUN) doc/zls_top_pins.rst

# README pictures: the routed top after its ECO (unless ZLS_TOP_PICTURE names another database), and the routed
# partition with its clock drivers, port registers and scan pins marked, drawn by KLayout from the databases
ZLS_TOP_PICTURE ?= $(ZLS_TOP_ECO_RESULTS)/6_final.odb
ZLS_PICTURE_LEFS = $(addprefix $(CURDIR)/$(ZLS_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x64.lef)
.PHONY: picture
picture:
	@mkdir -p build/picture
	printf 'read_db $$::env(ODB)\nwrite_def $$::env(DEF)\n' > build/picture/def.tcl
	ODB=$(ZLS_TOP_PICTURE) DEF=build/picture/zls_top.def $(ZLS_OPENROAD) build/picture/def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/zls_top.def doc/images/zls_top_routed.png 1000 \
		$(ZLS_PICTURE_LEFS) $(ZLS_PART_RESULTS)/zls_part.lef
	ZLS_ODB=$(ZLS_ECO_RESULTS)/6_final.odb ZLS_DEF=build/picture/zls_part.def ZLS_MARKS=build/picture/zls_part.marks \
		ZLS_LIBERTY='$(ZLS_LIBERTY_slow)' $(ZLS_OPENROAD) scripts/picture_marks.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/zls_part.def doc/images/zls_part_routed.png 800 \
		--marks=build/picture/zls_part.marks $(ZLS_PICTURE_LEFS)
