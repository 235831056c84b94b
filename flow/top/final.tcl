# Top final report

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# at zero, so the flow's drop analysis can run over the bump straps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
