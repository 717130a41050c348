# Yosys synthesis: the stock ORFS script with SLVT kept out of mapping

# Synthesis maps to RVT alone, so SLVT only enters where repair finds a path that needs it.
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"

source $::env(SCRIPTS_DIR)/synth.tcl

# netlist without source locations
# The src attributes name the build folder, so the netlist is written again without them. They are removed only
# once the netlist is mapped, because removing them before mapping (SYNTH_REPEATABLE_BUILD) changed the mapping.
setattr -unset src
setattr -mod -unset src
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
