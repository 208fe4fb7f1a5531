# Functional ECO on spare cells

# Nets that an ECO touches are routed again on these layers alone; every
# other net keeps its wiring as it is.
set eco_bottom_layer Metal1
set eco_top_layer Metal4

# Stage name of the layout after the ECO
set eco_stage 11_eco_clear
