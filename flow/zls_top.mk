# ORFS configuration of the top, with the partition as a hardened macro

export DESIGN_NAME = zls_top
export DESIGN_NICKNAME = zls_top
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export VERILOG_FILES = $(ZLS_RTL)
export SDC_FILE = $(ZLS_SOURCE)/constraints/zls_top.func.sdc
export ZLS_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# partition abstract; synthesis keeps the partition as a black box
ZLS_PART_VIEWS = $(WORK_HOME)/results/$(PLATFORM)/zls_part/$(FLOW_VARIANT)
export SYNTH_BLACKBOXES = zls_part
# Hierarchical synthesis would need the partition's area, which only its abstract has.
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(ZLS_FLOW)/synth_blackbox.tcl
ZLS_SLOW_BLOCK_LIBS = $(ZLS_PART_VIEWS)/zls_part_slow.lib
ZLS_FAST_BLOCK_LIBS = $(ZLS_PART_VIEWS)/zls_part_fast.lib
ZLS_TYPICAL_BLOCK_LIBS = $(ZLS_PART_VIEWS)/zls_part_typical.lib

# payload register files
ZLS_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(ZLS_PART_VIEWS)/zls_part.lef
# The partition's RTL is parsed with the top's, so synthesis also knows the store macro's cell.
export ADDITIONAL_LIBS = $(ZLS_MACRO_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(ZLS_FLOW)/floorplan_top.tcl
export ZLS_UTILIZATION = 54
export ZLS_END_STRIP = 6.912
export ZLS_CHANNEL = 8.64
export ZLS_SPINE = 8.64
export IO_CONSTRAINTS = $(ZLS_FLOW)/pins_top.tcl
export MACRO_PLACEMENT_TCL = $(ZLS_FLOW)/macros_top.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(ZLS_FLOW)/pdn_top.tcl

# routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement: soft blockages keep the top's own logic out of the spine beside the partitions and the channels
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ZLS_FLOW)/place_blockages_top.tcl
export POST_GLOBAL_PLACE_TCL = $(ZLS_FLOW)/place_post_top.tcl
# repeaters that the resizer puts over the partitions are moved beside them before each legalization
export PRE_DETAIL_PLACE_TCL = $(ZLS_FLOW)/off_blocks_top.tcl
export PRE_GLOBAL_ROUTE_TCL = $(ZLS_FLOW)/grt_pre_top.tcl
# a second hold repair once the first repair's buffers are legal and their nets routed again
export POST_GLOBAL_ROUTE_TCL = $(ZLS_FLOW)/grt_post_top.tcl

# setup margin for repair: in run top_route_1 the routed top read 20 ps worse in setup than at global route
export SETUP_SLACK_MARGIN = 20

# clock tree: the center's trunk is planned, the builder builds its leaves, and the spine, the register files'
# feed and the matching follow; repair reads scan enable free
export ZLS_CTS_MACRO_PINS = fakeregfile_128x64/rclk fakeregfile_128x64/wclk
export ZLS_CTS_BLOCK_PINS = zls_part/clk
export PRE_CTS_TCL = $(ZLS_FLOW)/cts_pre_top.tcl
export ZLS_CTS_TRUNK_TCL = $(ZLS_FLOW)/cts_trunk_top.tcl
export POST_CTS_TCL = $(ZLS_FLOW)/cts_post_top.tcl
export ZLS_REPAIR_SDC_FILE = $(ZLS_FLOW)/zls_top.repair.sdc
export ZLS_PART_SLOW_LIB = $(ZLS_SLOW_BLOCK_LIBS)
# Every clock cell below the central driver is SLVT, like the spine, so that what is matched at SS stays
# matched at FF (an SLVT cell is about 1.7 times as fast at FF as at SS, an RVT one about 1.9 times).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
# Leaves of up to 12 registers within 16 um: a leaf of 16 over 14 by 31 um read 73.4 ps of clock slew at TT
# on its routed wire (run record_1_0_preview), and with 16 within 24 um the builder still made pclk leaves of
# 16 registers over 18 by 27 um, up to 79.8 ps at TT at global route (run top_tree_7).
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 16

# Detailed routing stopped improving at 24 markers, on chain pins at u_part0's east edge next to the top's
# supply straps, after six passes (run top_route_1); the straps now stop short of the partitions' edges
# (flow/pdn_top.tcl), and a run that has not converged by pass 20 is cut off.
export DETAILED_ROUTE_END_ITERATION = 20

# GDS: the partition's layout after its ECO; the register files have no layout of their own
export ADDITIONAL_GDS = $(WORK_HOME)/results/$(PLATFORM)/zls_part/eco/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# final report: resistance of the supply layers M8 and M9
export PRE_FINAL_REPORT_TCL = $(ZLS_FLOW)/final_pre_top.tcl

# scan chains through the partitions and the center's flops, stitched once the flops are placed; port buffers
# moved beside their pins
export PRE_RESIZE_TCL = $(ZLS_FLOW)/resize_pre_top.tcl

$(ZLS_RESULTS)/1_1_yosys_canonicalize.rtlil: $(ZLS_FLOW)/synth.tcl $(ZLS_FLOW)/synth_blackbox.tcl
$(ZLS_RESULTS)/2_1_floorplan.odb: $(ZLS_FLOW)/floorplan_top.tcl $(ZLS_FLOW)/scan_swap.tcl $(ZLS_FLOW)/pins_top.tcl $(ZLS_FLOW)/pin_util.tcl $(ZLS_FLOW)/top_layout.tcl
$(ZLS_RESULTS)/2_2_floorplan_macro.odb: $(ZLS_FLOW)/top_layout.tcl
$(ZLS_RESULTS)/2_4_floorplan_pdn.odb: $(ZLS_FLOW)/pdn_top.tcl
$(ZLS_RESULTS)/3_1_place_gp_skip_io.odb: $(ZLS_FLOW)/place_blockages_top.tcl
$(ZLS_RESULTS)/3_3_place_gp.odb: $(ZLS_FLOW)/place_checks.tcl $(ZLS_FLOW)/place_post_top.tcl
$(ZLS_RESULTS)/3_4_place_resized.odb: $(ZLS_FLOW)/resize_pre_top.tcl $(ZLS_FLOW)/scan_stitch_top.tcl $(ZLS_FLOW)/port_buffers_top.tcl \
	$(ZLS_FLOW)/scan_util.tcl
$(ZLS_RESULTS)/3_5_place_dp.odb: $(ZLS_FLOW)/off_blocks_top.tcl
$(ZLS_RESULTS)/4_1_cts.odb: $(ZLS_FLOW)/cts_post.tcl $(ZLS_FLOW)/cts_pre.tcl $(ZLS_FLOW)/cts_pre_top.tcl $(ZLS_FLOW)/off_blocks_top.tcl \
	$(ZLS_FLOW)/cts_trunk_top.tcl $(ZLS_FLOW)/cts_post_top.tcl $(ZLS_FLOW)/zls_top.repair.sdc $(ZLS_FLOW)/cts_branches_top.tcl \
	$(ZLS_FLOW)/clock_pin_drivers.tcl $(ZLS_FLOW)/clock_leaf_halves.tcl $(ZLS_FLOW)/cts_lone_sinks.tcl $(ZLS_FLOW)/top_layout.tcl \
	$(ZLS_FLOW)/cts_util.tcl
$(ZLS_RESULTS)/5_1_grt.odb: $(ZLS_FLOW)/grt_pre_top.tcl $(ZLS_FLOW)/grt_post_top.tcl $(ZLS_FLOW)/off_blocks_top.tcl
