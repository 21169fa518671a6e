# Spare cells that the revision's plan leaves out. In the routing runs of
# earlier plans (run r26) the router could not reach a pin of these cells,
# or of the cell beside them, past the held wiring without a short or a
# spacing fault, and the plan was made again without them.

# Pins beside another spare's open output or under held Metal2
spare_correlator_1_mux2_0
spare_correlator_1_inv1_1
spare_correlator_arith_0_mux2_3
spare_correlator_arith_0_mux2_5
spare_correlator_arith_2_mux2_2
spare_correlator_arith_0_aoi21_1

# Free ties of the first plan's revision moves, beside a spare flop's pins
spare_revision_1_freehi_0
spare_revision_1_freelo_0

# Input taken by bit 1's old tie, whose route into it shorted a held net
spare_revision_1_oai21_0
