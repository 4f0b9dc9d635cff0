# Decap cells in the rows, ahead of the fill stage's own fill cells
#
# With plain fill cells the layout held 29.8% Activ against the kit's global
# minimum of 35% (rule AFil.g). A decap cell carries about half its area in
# Activ, a two-site fill cell under a third. So every gap in the rows is
# filled here, decap cells first and plain fill cells in what is left. Their
# supply pins join the power grid by its global connections.
#
# Placed on a routed layout, decap cells stand too near some of the router's
# Metal1 pin wires (the kit's Metal1 spacing, M1.b). Detailed routing is
# therefore run once more: it keeps the wires it has and mends the ones that
# the new cells conflict with.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_decap_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_decap.log \
  -or_seed $::env(OR_SEED) -verbose 1
