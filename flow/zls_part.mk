# ORFS configuration of the hardened partition

export DESIGN_NAME = zls_part
export DESIGN_NICKNAME = zls_part
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export VERILOG_FILES = $(ZLS_RTL)
export SDC_FILE = $(ZLS_SOURCE)/constraints/zls_part.func.sdc
export ZLS_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# store macros
ZLS_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(ZLS_MACRO_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(ZLS_FLOW)/floorplan_part.tcl
export ZLS_UTILIZATION = 54
export ZLS_ASPECT = 0.8
export IO_CONSTRAINTS = $(ZLS_FLOW)/pins_part.tcl
export MACRO_PLACEMENT_TCL = $(ZLS_FLOW)/macros_part.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(ZLS_FLOW)/pdn_part.tcl
export ZLS_M6_STRAP_PITCH = 4.32
export ZLS_M6_STRAP_OFFSET = 1.0

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62

# scan chains, stitched once the flops are placed
export PRE_RESIZE_TCL = $(ZLS_FLOW)/scan_stitch.tcl

# clock tree: the store macros are hung on the register tree, and repair reads scan enable free
export ZLS_CTS_MACRO_PINS = fakeram_256x64/clk
export ZLS_MEMORY_FEED = trunk
export ZLS_CTS_MEMORY_BUFFER = BUFx8_ASAP7_75t_SL
export PRE_CTS_TCL = $(ZLS_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(ZLS_FLOW)/cts_post_macros.tcl
export ZLS_REPAIR_SDC_FILE = $(ZLS_FLOW)/zls_part.repair.sdc

# Every clock cell is SLVT: a trunk of root, quarter and free buffers, the clock gates, the leaves and the
# matching pads. A leaf takes up to 16 registers. Leaves of 24 read 49 ps of slew at TT at their registers
# (run part_tree_5) but spread with the routing: in run release_1_0_try3 their worst pins read 42 ps on
# average and up to 71.4 ps, over sign-off's 60, where leaves of 16 or fewer read 17 ps on average and at
# most 39.5.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 40
export ZLS_CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export ZLS_CTS_GATE = ICGx5_ASAP7_75t_SL
export ZLS_CTS_STRONG_GATE = ICGx8DC_ASAP7_75t_SL
export ZLS_CTS_PAD = BUFx2_ASAP7_75t_SL
export ZLS_CTS_BRANCH_LEAVES = 6
export ZLS_CTS_TRUNK_GATES = 6
export ZLS_CTS_TRUNK_TCL = $(ZLS_FLOW)/cts_trunk_part.tcl
export ZLS_CTS_BRANCH_TCL = $(ZLS_FLOW)/cts_balance_part.tcl

# scan chains ordered again by leaf clock net once the tree is built
export ZLS_CTS_SCAN_TCL = $(ZLS_FLOW)/scan_order.tcl
export ZLS_SCAN_LOCKUP_SKEW = 15

$(ZLS_RESULTS)/1_1_yosys_canonicalize.rtlil: $(ZLS_FLOW)/synth.tcl
$(ZLS_RESULTS)/2_1_floorplan.odb: $(ZLS_FLOW)/floorplan_part.tcl $(ZLS_FLOW)/scan_swap.tcl $(ZLS_FLOW)/pins_part.tcl $(ZLS_FLOW)/pin_util.tcl
$(ZLS_RESULTS)/3_3_place_gp.odb: $(ZLS_FLOW)/place_checks.tcl
$(ZLS_RESULTS)/3_4_place_resized.odb: $(ZLS_FLOW)/scan_stitch.tcl $(ZLS_FLOW)/scan_util.tcl
$(ZLS_RESULTS)/4_1_cts.odb: $(ZLS_FLOW)/cts_post.tcl $(ZLS_FLOW)/cts_pre.tcl $(ZLS_FLOW)/cts_post_macros.tcl \
	$(ZLS_FLOW)/zls_part.repair.sdc $(ZLS_FLOW)/scan_order.tcl $(ZLS_FLOW)/cts_trunk_part.tcl $(ZLS_FLOW)/cts_balance_part.tcl \
	$(ZLS_FLOW)/cts_util.tcl $(ZLS_FLOW)/scan_util.tcl
