# ECO wires that couple to result_data[12]'s output net once eco_net_194 has moved off the
# track between them. Both are on M2 to M5 and were found in the flow's extraction of a
# first reroute of the generated list alone.
eco_net_193
eco_net_195
