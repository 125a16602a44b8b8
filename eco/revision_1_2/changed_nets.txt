# Every net that release 1.2 may change: the two revision bit nets, then the coupling
# wires of coupling_nets.txt and exposed_nets.txt.
eco_net_226
eco_net_184
_000545_
_000557_
_023335_
eco_net_142
eco_net_157
eco_net_171
eco_net_194
eco_net_193
eco_net_195
