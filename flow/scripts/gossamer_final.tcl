# Final report preparation

# Give M8 and M9 the extraction rules' resistance. The platform leaves them at zero, which stops the flow's own
# drop analysis of the top's M8 and M9 mesh (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
