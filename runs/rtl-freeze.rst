RTL freeze
==========

The RTL of both levels is frozen at commit ecfc21f (``res_tlast is low while
res_tvalid is low, at the engine and the cluster``). Every layout and sign-off
run from engine-signoff-3 and cluster-cts-1 on is built from it.

The runs after the trial placement called for no further RTL change. The
cluster's ingress paths, which missed setup at sign-off in runs cluster-cts-4
and cluster-cts-7, were closed in the clock tree and the flow's constraints
(design review, row F3), and the scan hops that functional mode timed at 1 ns
were removed from that mode's setup, with the scan enable check as proof.
The mutants that survive, the hand-over weakness (row M1) and the chain
lengths stay open with their reasons in signoff/pending; none of them is an
RTL fault that a report, a review or a failing test has shown.

A later RTL change needs a reason from a report, a review or a failing test,
and its run record names it.
