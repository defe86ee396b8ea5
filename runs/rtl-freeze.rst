RTL freeze
==========

The RTL of both levels is frozen at commit e881ffc (the merge of the review
fixes on the 32-lane engine). Every layout and sign-off run from
engine-signoff-5 and cluster-signoff-9 on is built from it.

The RTL was reopened after the first full pass for two reasons. The 64-lane
engine synthesized to 44,895 cells against the estimate of 26,000 (design
review, row P1), and the stage hand-over left the cascade worse than its
second stage above about 35 errors (row M1). The engine was rebuilt at 32
lanes with half circulants and half layers, and a failed codeword is now handed
over with its raw channel slot (run handover-sweep-1). The changed
specification was reviewed before the RTL landed, and its six findings (rows
V1 to V6) were closed: results are copied into ``u_dec_out`` oldest-ready
first, and the other five needed only text, because the RTL already latched
its configuration and took its starting decisions from the channel signs.

The earlier freeze at ecfc21f covered the 64-lane engine and every run up to
engine-signoff-4 and cluster-signoff-8.

A later RTL change needs a reason from a report, a review or a failing test,
and its run record names it.
