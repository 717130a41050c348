# Before the final report: M8 and M9 carry the top's supply straps, and the platform gives them no resistance,
# which stops the flow's drop analysis (PSM-0021). They get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
