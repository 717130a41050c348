# Yosys synthesis: the stock ORFS script with SLVT kept out of mapping

# Synthesis maps to RVT alone, so SLVT only enters where repair finds a path that needs it.
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"

source $::env(SCRIPTS_DIR)/synth.tcl
