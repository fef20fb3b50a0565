# ECO settings of exc_canceller

# Clock branches: a twin for every branch over 0.4 ns at ss on its far buffers and gates.
# Routed, the tree's level-3 branch under clock_tree_l3_3 (1,114 registers over the north-east
# half) carried 0.328 pF against 0.17 to 0.21 pF on the other three, its slew of 0.503 ns at ss
# slowed its lower levels, and its registers arrived about 0.2 ns after the others: the port
# registers lay up to 0.376 ns from the mean arrival at ss, against the 0.3 ns that sign-off
# allows (run signoff-canceller-17). A twin of that buffer, routed and extracted in a scratch
# session, brought the latest register from 2.880 to 2.757 ns and its distance from the mean of
# all registers from 0.399 to 0.206 ns (arrival with derates at ss, run canceller-twin-trial-1).
# On the paths read, the next slowest branch loads were at 0.304 ns; the root's net, fed from
# the port, is left out.
set eco_branch_slew_limit 0.4
