LDPC decoder cluster specification
==================================

The cluster decodes the rate-7/8 LDPC code of the SSD controller for eight
flash channels. It contains eight identical decoder engines and a top level
that hands each codeword to an idle engine and collects the results. An engine
first decodes by bit flipping on hard decisions. A codeword that the flip
stage cannot correct moves, with its reads as received, to a 3-bit
finite-alphabet decoder that works layer by layer, while the flip stage takes
the next codeword. The process is ASAP7 and the core clock is 1.0 GHz at SS, 0.63 V,
100 C.

Codewords arrive on a 192-bit AXI4-Stream at the south edge and results leave
on a 128-bit AXI4-Stream at the north edge. Configuration and status travel on
an 8-bit register ring clocked at 100 MHz. The ports, formats and registers are
specified in the interface specification. This document describes the function,
the structure and the physical plan.


Code
----

The code is quasi-cyclic with 64-bit circulants.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - parameter
     - value
   * - code length N
     - 8192 bits
   * - circulant size Z
     - 64
   * - block columns c
     - 128 (0 to 127)
   * - block rows, called layers, l
     - 16 (0 to 15)
   * - column weight
     - 4
   * - row weight
     - 32
   * - circulants
     - 512
   * - rate
     - 7/8

Circulant (l, c, s) with shift s (0 to 63) connects check l*64 + j with code
bit c*64 + ((j + s) mod 64) for j = 0 to 63. Code bit c*64 + i is lane i of
column c. Each column lies in exactly four distinct layers, and its edge index
k (0 to 3) is the rank of the layer among those four in increasing order. The
base matrix has no 4-cycles. For columns c1 and c2 that both lie in layers l1
and l2, s(l1,c1) - s(l1,c2) + s(l2,c2) - s(l2,c1) is never 0 mod 64.

The base matrix and its shifts are written by the code generator of the
reference model from a fixed seed. The generator also writes two constant
tables, which synthesis turns into logic.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - module
     - input
     - outputs
   * - ``ldpc_col_rom``
     - ``col[6:0]``
     - ``layer0`` to ``layer3`` (4 bits each) and ``shift0`` to ``shift3``
       (6 bits each) for edges k = 0 to 3
   * - ``ldpc_layer_rom``
     - ``index[8:0]`` = l*32 + p
     - ``column[6:0]``, ``edge[1:0]``, ``shift[5:0]``, ``shared_prev``
       (the column also lies in layer l-1 mod 16) and ``shared_next`` (also
       in layer l+1 mod 16)

Position p is the place of the column in the processing order of its layer.
Within a layer the generator puts the columns shared with the next layer first
and the columns shared with the previous layer last, as far as the code allows.
Every user instantiates its own copy of a table, so each copy has one read port,
and registers its outputs. The syndrome loader and the flip pass each have a
copy of the column table, and the finite-alphabet stage has the layer table.

The engine works on half circulants of 32 lanes (``LANES`` = 32). Half h (0 or
1) of circulant (l, c, s) covers check rows l*64 + 32h + j for j = 0 to 31 and
the 32 variable lanes i = (32h + j + s) mod 64, called the window W_h(s). The
two windows of a circulant are complementary. Because the 32 lanes of a window
are consecutive modulo 64, no two of them are equal modulo 32, so a window fits
a 32-lane word in folded order: lane q of the word holds variable q or q + 32,
whichever lies in the window.

A circulant shifter has a 64-lane input, a half select h and an amount, and a
32-lane output. Output lane j (0 to 31) takes input lane (j + 32h + amount)
mod 64. It is built as a fold followed by a 32-lane rotation. With b = (32h +
amount) mod 64 and r = b mod 32, fold lane q takes input lane q + 32 when
b[5] differs from (q < r) and input lane q otherwise, and output lane j takes
fold lane (j + r) mod 32. The shifter is used in two ways.

* Forward, 64 lanes in and one half out. A 64-lane word in one domain with
  amount a and half h gives the 32 lanes 32h to 32h + 31 of the word rotated by
  a. Moving from the variable domain to the check domain uses a = s.
* Reverse, 32 lanes in and placed into the other domain. A 32-lane word is
  given on both halves of the input, so the fold has no effect and h does not
  matter, and the output is the word rotated by the amount modulo 32. With
  amount (64 - s) mod 64 the 32 check lanes of half h come out in folded
  variable order, and lane q belongs at variable lane q or q + 32, whichever
  lies in W_h(s). The user places them there.


Decoding
--------

Data flow
~~~~~~~~~

A codeword enters an engine at one block column per beat, column 0 first. Each
beat is written to the codeword's channel slot in the channel SRAMs, and at the
same time the syndrome loader folds the column's hard decisions into the first
syndrome through four 64-bit single-bit rotators. When the last beat has
arrived the first syndrome is complete.

A codeword whose first syndrome is zero needs no pass. Its result is copied from
the sign bits of its channel slot to the output decision SRAM, and the slot stays
held until the copy ends. Any other codeword runs flip passes. Each pass visits
the 512 circulants in column order, one half circulant a cycle, and writes the
new decisions to the flip decision SRAM. When the syndrome becomes zero the
decisions are copied to the output decision SRAM. When the pass limit is
reached first, the slot is handed to the finite-alphabet stage as received. That
stage decodes layer by layer, each layer in two halves, with 3-bit messages
held in the edge SRAMs, and writes its decisions to its own decision SRAM, from
which they are copied to the output decision SRAM when it stops. The egress
reads the output decision SRAM two columns a beat.

The two stages share two circulant shifters (``u_shift_a`` and ``u_shift_b``, 64
lanes in and 32 out, see "Code") through an arbiter. Each shifter is granted,
each cycle, to the flip stage or the finite-alphabet stage. A lone requester is
granted. When both ask, a weighted round robin gives the flip stage ARB_FLIP
consecutive grants and then the finite-alphabet stage ARB_FA grants, and so on,
with both weights in the ARB_WEIGHTS register. The arbiter reads the register
in every cycle, so a new value applies from the next contested cycle. The grant
is combinational from the requests, which come from flip-flops. A requester issues only in a granted
cycle and always accepts its returns, which are valid exactly one cycle later. A
flip pass uses shifter A forward for syndrome rows (check to variable domain)
and shifter B in reverse for flips (variable to check domain). The
finite-alphabet stage uses A for its forward shift and B for its reverse shift.
The flip stage uses bit 0 of each 3-bit lane and drives the other two bits to
zero.

Soft reads and messages
~~~~~~~~~~~~~~~~~~~~~~~

A lane value has 3 bits {sign, mag[1:0]}. The sign is the hard decision (1 for
code bit one) and mag (0 to 3) is the reliability, 3 being the most reliable.
The channel weight is w = mag + 1, and the signed channel value is ch = -w when
the sign is 1 and ch = +w when it is 0, so ch lies in -4 to -1 or 1 to 4. A
column that is missing after an early ``cw_tlast`` is an erasure and is stored
as 3'b000 (ch = +1, hard decision 0).

A message has 3 bits {sign, mag[1:0]} and the value v = -mag when the sign is 1
and +mag when it is 0. A message of magnitude 0 always has sign 0. A message
that has not been written in the current codeword reads as zero.

Flip stage
~~~~~~~~~~

The flip stage works on one codeword at a time with 1-bit decisions d. The
syndrome S has 16 x 64 bits in flip-flops, indexed l*64 + j. The stage is
bit-exact to these steps.

1. The first syndrome is S = H * hard, where hard is the channel sign bits. The
   loader builds it while the codeword arrives.
2. If S is zero the codeword has converged with zero passes, and the result is
   the hard decisions.
3. Otherwise, for pass = 1 to FLIP_PASSES, with S frozen for the pass and d
   starting from hard in pass 1, every column c and lane i is visited once. The
   unsatisfied count u is the number of edges k for which
   S[l_k*64 + ((i - s_k) mod 64)] is 1. The bit flips when u >= FLIP_THRESHOLD,
   and d becomes d xor flip. After the pass S = H * d. If S is zero the
   codeword has converged with that pass count.
4. A codeword still unconverged after FLIP_PASSES passes is handed over with
   its channel slot exactly as received. The flip decisions are dropped, and
   the finite-alphabet stage decodes the raw reads.

FLIP_THRESHOLD and FLIP_PASSES are ring registers, whose ranges and reset
values are given in the interface specification, section "Engine registers". A
threshold of 1 flips every bit with any unsatisfied check, and a threshold of 4
flips only bits whose four checks all fail. The flip stage samples both when a
codeword starts pass 1 and uses those values for all passes of that codeword.

The rule of step 4 was chosen by the run record "Stage hand-over sweep". A
rewrite of the slot from the flip decisions, always or only after the flip
stage lowered the syndrome weight, lost codewords that the raw reads decode,
and starting the stage from the flip decisions changed no result. A codeword
that the flip stage fails is therefore decoded exactly as the finite-alphabet
stage decodes its raw reads, and no hand-over step touches an SRAM.

A pass takes each column in two variable halves v = 0 and 1 (lanes 32v to 32v +
31), and for each half the column's four edges k = 0 to 3 in turn, 8 shifter
operations on each shifter per column. For edge k, shifter A takes the 64-bit
frozen syndrome row of layer l_k forward with amount (64 - s_k) mod 64 and half
v, which gives the 32 check bits seen by lanes 32v to 32v + 31. 32 counters
sum the unsatisfied checks of each bit over the four edges, and the bits
whose count reaches the threshold flip. Shifter B then takes the 32 flips in
reverse with amount s_k, once per edge, and each returned lane q is added into
row l_k of the next syndrome at check lane q or q + 32, whichever lies in the
window {(32v + j - s_k) mod 64}. The new decisions of half 0 wait in the
result entry, and the column's decision word is written whole after half 1.
The syndrome therefore has three banks, one frozen for the current pass, one
collecting the next syndrome, and the loader's bank for the next codeword.
Pass 1 reads its decisions from the channel slot, later passes read the flip
decision SRAM, and every pass writes the flip decision SRAM.

Finite-alphabet stage
~~~~~~~~~~~~~~~~~~~~~

The stage keeps messages M[c][k] (zero at the start) and the previous decision
P[c] of each column (the channel sign bit of the codeword's slot at the
start). It gives exactly the result of this sequential order.

For it = 1 to FA_ITERATIONS, changed is cleared and satisfied is set. For each
layer l = 0 to 15 the 64-bit parity is cleared, and for each position p = 0 to
31, with (c, k, s) taken from the layer table at (l, p), every lane computes
these values.

* The sum t = ch_c + (sum over j != k of v(M[c][j])), which lies in -13 to 13.
* The variable-to-check message v2c = VN(t) by the variable table below.
* The decision d, which is the sign of ch_c + (sum over all four
  v(M[c][j])), or the channel sign when that sum is zero. Then changed is set
  when d differs from P[c], P[c] takes d, d is written to ``u_dec_fa`` at
  column c, and the parity takes the xor of d rotated by s into the check
  domain.
* v2c is rotated by s into the check domain and enters check node j of each
  lane.

After the 32 positions of a layer, each check-domain lane j forms min1 (the
smallest v2c magnitude), idx (the first position p with that magnitude), min2
(the smallest magnitude over the positions other than idx) and sprod (the xor of
all 32 signs). Position p then gets m = min2 when p = idx and m = min1
otherwise. The check-to-variable message has magnitude CT[m] by the check table
below and sign sprod xor sign_p, with the sign forced to 0 when the magnitude is
0. It is rotated back by (64 - s) mod 64 and written as M[c][k]. The layer
clears satisfied unless its parity is zero.

After each iteration the codeword has converged when satisfied is still set and
changed is still clear, and the stage stops with count = it. After FA_ITERATIONS
iterations without that, the stage stops unconverged with count =
FA_ITERATIONS, another ring register. The stage samples FA_ITERATIONS at the
hand-over and keeps that value until it stops, and count is taken from its own
iteration counter. The result is the content of ``u_dec_fa``.

.. list-table:: Variable table VN(t)
   :header-rows: 1
   :widths: 20 20 60

   * - \|t\|
     - magnitude
     - sign
   * - 0
     - 0
     - 0 (canonical zero)
   * - 1, 2
     - 1
     - 1 when t < 0, 0 when t > 0
   * - 3, 4
     - 2
     - 1 when t < 0, 0 when t > 0
   * - 5 to 13
     - 3
     - 1 when t < 0, 0 when t > 0

.. list-table:: Check table CT[m]
   :header-rows: 1
   :widths: 30 30

   * - m
     - magnitude of the new message
   * - 0
     - 0
   * - 1
     - 1
   * - 2
     - 1
   * - 3
     - 2

Note that the channel sign matters only for the decision. The variable table
gives magnitude 0 at t = 0, and a zero message always has sign 0.

The stop rule needs an iteration with no decision change because the parity of
layer l is formed from the decisions as they stand when layer l runs. A bit that
a later layer flips would otherwise leave a zero parity sum over decisions that
no longer satisfy every check.

Half layers
~~~~~~~~~~~

The engine runs each layer as two half layers, h = 0 and then h = 1, each over
the layer's 32 positions in table order. Half h serves check rows l*64 + 32h to
l*64 + 32h + 31 and, at each position, the variable lanes of W_h(s). The result
equals the sequential order, because every variable meets a layer in exactly one
check, so each new message depends only on messages that the other half of the
layer neither reads nor changes.

At each position a half layer reads the column's four messages and its channel
value whole. The 32 variable nodes work in folded order: node q takes lane q or
q + 32 of every message and of the channel value, whichever lies in W_h(s), and
gives v2c for that variable. The forward shift takes the folded v2c word on both
input halves with amount s and gives the 32 check lanes of half h in order.
Half 0 also forms the decisions of all 64 lanes from the four messages and the
channel value, writes them to ``u_dec_fa`` as a whole word, runs the changed
test and adds them into the layer's 64-bit parity. Half 1 forms no decisions.

The changed test compares the new decisions with P[c], which half 0 reads from
``u_dec_fa`` in cycle 1. That SRAM is not cleared between codewords, so at a
codeword's start it holds the previous result, or unknown data after reset. A
column's first visit in a codeword is its edge k = 0 in iteration 1, because
the layer table numbers each column's edges in layer order. On that visit half
0 takes P[c] from the sign bits of the channel word it reads in the same cycle
and ignores the ``u_dec_fa`` data, so the test matches the sequential order
from the first iteration on.

The min checks hold 32 check nodes, one per check lane of the running half
layer. Each keeps a running min1, min2, idx and sprod (10 bits), a select copy
of them (10 bits) and the sign of every position (32 bits), 52 flip-flops per
check and 1,664 in all, where 64 checks held 3,328. The running state restarts
at position 0 of every half layer and moves to the select copy with position
31, so one half layer accumulates while the one before it selects. The signs
have one copy, so a message of position p enters the min checks only after the
select of the half layer before has read sign p, and position 31 only after
that half layer has written its last message.

After position 31 the select gives each position's c2v for the 32 check lanes,
one position every two cycles in half 0 and every three in half 1. The reverse
shift takes it with amount (64 - s) mod 64 and returns it in folded variable
order, and lane q is placed at the variable lane of W_h(s). A message word holds
M[c][k] for all 64 lanes, and the SRAMs have no write mask.

* Half 0 writes the word without a merge. The lanes of W_0(s) take the new
  messages, and every other lane i takes folded lane i mod 32 as well, which is
  no message.
* Half 1 first reads the word back (the merge read), keeps the lanes of W_0(s)
  and writes the word whole, with the new messages in the lanes of W_1(s).

Between the two writes only half 1 of the same layer reads the word. Its
circulant read excludes edge k from every v2c and forms no decision, so it uses
none of the word's lanes, and its merge read keeps only the lanes that half 0
wrote. Every reader in another layer waits for the write of half 1 (see
"Hazards"). A message not yet written in the codeword still counts as zero by
the rule above, because the first write of every word is made by half 0 before
any other layer reads it.

Stop rules and status
~~~~~~~~~~~~~~~~~~~~~

Every accepted codeword gives exactly one result, whose status is sent with it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - outcome
     - stage
     - converged
     - count
   * - first syndrome zero
     - flip
     - 1
     - 0
   * - syndrome zero after pass n
     - flip
     - 1
     - n (1 to FLIP_PASSES)
   * - finite-alphabet stop rule met in iteration n
     - finite-alphabet
     - 1
     - n (1 to FA_ITERATIONS)
   * - finite-alphabet limit reached
     - finite-alphabet
     - 0
     - FA_ITERATIONS

A codeword with a framing fault (see the interface specification, section
"Codeword ingress") is decoded like any other, with its missing columns as
erasures, and its result carries the format-error bit.


Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 25 40

   * - level
     - module
     - sign-off configuration
     - instances
   * - engine
     - ``ldpc_engine``
     - engine
     - ``u_engine0`` to ``u_engine7``, hardened once and placed eight times
   * - cluster
     - ``ldpc_cluster``
     - cluster
     - top

Module names start with ``ldpc_``, and every module has a file of its own
named after it. The engine contains these units.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - unit
     - function
   * - shifters and arbiter
     - two circulant shifters of 64 lanes in and 32 out by 3 bits
       (``ldpc_shifter``, a fold and five rotate levels into one output
       register) and ``ldpc_shift_arbiter``
   * - flip engine
     - hard-decision bit flipping with 32 flip lanes, the three syndrome
       banks and the syndrome loader
   * - variable nodes
     - 32 table-driven variable nodes of the finite-alphabet stage on the
       folded half, and the 64 decision sums of half 0
   * - min checks
     - 32 check nodes that keep min1, min2, idx, sprod and the sign of every
       message of the half layer
   * - sequencer
     - both stages' control, slot ownership, SRAM port scheduling, the result
       copy and the stage hand-over
   * - ingress, egress and ring node
     - AXI4-Stream sink and source, and the engine's register node with its
       clock-domain crossings

The finite-alphabet stage is the module ``ldpc_fa_stage``. SRAMs, clock gates
and synchronizers are used only through wrappers. ``ldpc_sram_256x128``,
``ldpc_sram_256x64`` and ``ldpc_sram_128x64`` instantiate the kit macros
``fakeram_256x128``, ``fakeram_256x64`` and ``fakeram7_128x64`` as ``u_macro``.
``ldpc_clock_gate`` wraps ICGx1_ASAP7_75t_R with its test enable on ``scan_en``,
and ``ldpc_sync`` is a two-flip-flop synchronizer. No other library cell is
instantiated in the RTL.

The SRAM wrappers are simulated with the project's own models, named exactly as
the macros. A write overwrites the word, read data appears one cycle after the
address and holds while the chip enable is low. The kit's models cannot serve,
because two of them OR a write into the old word and give X while the chip
enable is low, and the third is empty. Synthesis never reads these models.

The engine is built with ``LANES`` = 32. The first synthesis at 64 lanes gave
44,895 cells per engine against the estimate of 26,000 (run record "Engine size
at first synthesis"), and the requirements accept 32 to 64 lanes after trial
synthesis with throughput in proportion, so the throughput limits are 1,700 x 64
/ 32 = 3,400 cycles per codeword for an engine and 425 for the cluster. Every
lane-wide part is halved: both shifters, the flip lanes, the variable nodes, the
min checks and the pipeline registers between them. The code, the SRAMs with
their sizes and names, the ports, clocks and modes and both latency bounds are
those of the 64-lane engine.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - clock
     - func
     - shift
     - relation
   * - ``clk``
     - 1.000 ns
     - 10 ns
     - core clock
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk`` in func

The modes are func and shift. Uncertainty is 30 ps for setup and 8 ps for hold
in both modes, with 5% OCV on cells and nets. Setup is signed off at SS, 0.63 V,
100 C and hold at SS and FF. In shift mode both clocks run at 100 MHz from one
source, in phase, and a scan chain moves between them only at a lockup latch.

Each reset enters its own domain through a synchronizer. Between ``clk`` and
``ring_clk`` only the register nodes cross, each moving its configuration and
status through one four-phase request and acknowledge handshake. The ring side
holds the configuration stable and raises the request. The core side captures
the configuration, copies its counters and status into holding registers and
raises the acknowledge. The ring side captures the holding registers and drops
the request, and the core side drops the acknowledge. Request and acknowledge
each pass an ``ldpc_sync``. The handshake runs continuously, so the
configuration and status are each at most a few ring cycles old (the bound is in
the interface specification, section "Register ring").


Resets
------

Structure
~~~~~~~~~

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the cluster ports. Each passes a two-flip-flop
synchronizer on its own clock (asynchronous assertion, synchronous release) and
then one more plain register on that clock, so that assertion is synchronous at
everything behind it. That register drives the gates at the cluster ports, the
cluster's control registers and the registered copies sent to every engine on
the engine ports of the same names. At the engine both resets are synchronous.

The register after the synchronizer samples an assertion that arrives at any
point of the cycle, so it can go metastable on that edge. It has the rest of the
cycle to settle before it reaches the port gates and the control registers.

Only control state is reset, including every valid bit. Datapath registers and
the SRAMs have no reset, and their contents are used only where a valid bit says
so. Each reset needs its own clock running for its whole minimum length.

No port accepts a transfer while the logic behind it is in reset. At the cluster
pins ``cw_tready`` and ``res_tvalid`` each leave a flip-flop through one AND gate
with the registered reset. A transfer on the edge at which that register takes
the reset is the last one, and its beat is discarded with the rest of the state.
No transfer completes on a later edge until the reset has been released.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the other running. Both reset together behave as
the two rows below combined.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - reset
     - core domain
     - ring domain
     - handshake crossing
   * - core alone
     - Every codeword and result in flight is dropped without a result.
       Counters clear and the core copy of the configuration returns to the
       reset values. Each engine keeps ``cw_tready`` low after the release until
       its first configuration transfer has landed.
     - Keeps running. Writes land in the ring registers. Reads return the
       values of the last transfer completed before the reset.
     - The handshake goes on. An engine's core side captures nothing from
       the reset until 48 ``clk`` cycles after its release, the cluster
       node's until its release. The first transfer captured carries the
       ring registers' configuration to the core and the cleared counters to
       the ring.
   * - ring alone
     - Keeps decoding. Each stage keeps the configuration it sampled for its
       codeword, and the reset values apply from the next sampling point.
       Counters keep counting.
     - Ring registers return to their reset values and every node drives idle
       bytes, so frames in the ring are lost. Status reads follow the rule in
       the interface specification, section "Engine registers".
     - The core drops its acknowledge when it sees the request fall. The first
       transfer after the release carries the reset values to the core.

Note that a core reset with the ring held in reset leaves every engine waiting
for a configuration transfer, so the cluster takes no codeword until the ring
reset is released.

The 48 cycles cover both resets asserted close together. A ring reset that is
asserted at the cluster pins before the core reset's release reaches an
engine's ring side within 3 ``ring_clk`` edges (30 ns), through the
synchronizer and the engine's registered copy, while the engine's core leaves
reset 6 cycles after the release at the pins. A word that the ring side
launched before the ring reset reached it can therefore arrive at the core
side up to about 28 cycles after the engine's release, and the holdoff leaves
it uncaptured. The first configuration that an engine takes after both resets
is then the ring registers' reset values, in either order and at the minimum
lengths. The holdoff delays the first transfer after a core reset alone by at
most one handshake, and the bound in the interface specification, section
"Engine ingress", holds.

Inside the core domain the cluster reaches the engines through registers, so the
cluster's own logic takes and leaves the reset up to two cycles before the
engines do. While the cluster is out of reset and the engines are not, the
dispatcher has no engine marked available and grants nothing. While the cluster
is in reset and an engine is not yet, a codeword that was streaming to it stops
between beats, which the engine allows, and its results wait on a low ready.
Neither case moves a beat.

Minimum lengths
~~~~~~~~~~~~~~~

Each minimum counts from the fall at the port until the last register that the
reset must clear has taken it and held it as long as its own logic needs. The
release passes the same stages and takes at least as long as the assertion, so
the figures do not depend on where in a cycle either edge falls. The
testbenches apply exactly these lengths.

The engine's ``ring_rst_n`` must be low for at least 4 ``ring_clk`` cycles, so
that the node leaves reset with a true low acknowledge and its first transfer is
complete.

.. list-table:: Engine ``ring_rst_n``
   :header-rows: 1
   :widths: 80 20

   * - stage
     - ``ring_clk`` cycles
   * - the node's control registers, its output byte and its request take the
       reset
     - 1
   * - the core side sees the request fall through its synchronizer and drops
       the acknowledge within three ``clk`` cycles
     - 1
   * - the ring side's synchronizer on the acknowledge carries the low level
     - 2
   * - minimum
     - 4

The engine's ``rst_n`` must be low for at least 8 ``clk`` cycles. Four stages
bring the reset to every control register of the engine, including the output
registers of ``cw_tready`` and ``res_tvalid``. A shifter return or SRAM read
issued before the reset lands one cycle later on a register whose valid bit is
already clear. The minimum is twice the depth, so that the RTL can add
distribution stages where the reset's fan-out needs them without changing it.

.. list-table:: Engine ``rst_n``
   :header-rows: 1
   :widths: 80 20

   * - stage
     - ``clk`` cycles
   * - port register
     - 1
   * - distribution register
     - 1
   * - clock-gate enables, which the reset forces on
     - 1
   * - registers behind a clock gate take the reset
     - 1
   * - depth
     - 4
   * - minimum, twice the depth
     - 8

The cluster's ``ring_rst_n`` must be low for at least 8 ``ring_clk`` cycles.
The cluster node takes the reset from the register after the synchronizer, and
every engine one register later, and each then needs its own 4 cycles. The
remaining cycle is margin.

.. list-table:: Cluster ``ring_rst_n``
   :header-rows: 1
   :widths: 80 20

   * - stage
     - ``ring_clk`` cycles
   * - assertion to the register after the synchronizer, at the next edge or
       the one after when the fall lands in its setup window
     - 2
   * - copies to the engine ports
     - 1
   * - the node's crossing, as in the engine
     - 4
   * - subtotal
     - 7
   * - margin
     - 1
   * - minimum
     - 8

The cluster's ``rst_n`` must be low for at least 16 ``clk`` cycles. The copies
reach the engine ports through at most two register stages and then need the
engine's own 8 cycles. In parallel, each engine's ``cw_tready`` and
``res_tvalid`` return to the dispatcher and the collector through at most three
register stages, which must show the reset values before these units leave
reset. Otherwise a stale low and high of ``cw_tready`` would mark an engine in
reset as available. That return is complete after 2 + 2 + 4 + 3 = 11 cycles,
inside the subtotal of 12 in the table.

.. list-table:: Cluster ``rst_n``
   :header-rows: 1
   :widths: 80 20

   * - stage
     - ``clk`` cycles
   * - assertion to the register after the synchronizer
     - 2
   * - copies to the engine ports
     - 2
   * - the engine's own minimum
     - 8
   * - subtotal
     - 12
   * - margin
     - 4
   * - minimum
     - 16

After the pins rise the release reaches the register after each synchronizer 3
or 4 edges later (two flip-flops, one more edge when the first one settles
late, and the register). The integration notes give the resulting rules for the
first transfers.


Memories
--------

Every engine has nine single-port SRAMs. A read returns data one cycle after the
address, and the pipeline registers it. The kit's view gives 218 ps of access
time and 50 ps of setup and hold at every corner (estimate, see "Estimates"
below).

.. list-table::
   :header-rows: 1
   :widths: 22 16 36 26

   * - instance
     - macro
     - contents
     - address
   * - ``u_chan_hi``, ``u_chan_lo``
     - 256x128, 256x64
     - channel values, two codeword slots
     - slot*128 + c
   * - ``u_edge0_hi``, ``u_edge0_lo``
     - 256x128, 256x64
     - edge bank 0, messages of edges k = 0 and 2
     - 2c + k/2
   * - ``u_edge1_hi``, ``u_edge1_lo``
     - 256x128, 256x64
     - edge bank 1, messages of edges k = 1 and 3
     - 2c + (k-1)/2
   * - ``u_dec_flip``
     - 128x64
     - flip-stage decisions
     - c
   * - ``u_dec_fa``
     - 128x64
     - finite-alphabet decisions
     - c
   * - ``u_dec_out``
     - 128x64
     - result awaiting egress
     - c

A 3-bit lane value is split across a pair. The hi word holds {sign, mag[1]} of
lane i at bits [2i+1:2i], and the lo word holds mag[0] of lane i at bit [i]. The
split is the same for channel values and messages. A decision word holds the
decision of lane i at bit [i].

Edge messages are stored aligned to the variables of their column (the variable
domain), so the four messages of a column line up lane by lane. They are read
whole in two cycles, addresses 2c and 2c + 1 of both banks at once, in each half
layer. A bank's 192-bit
port carries lane i at bits [3i+2:3i], and the engine splits it into its hi and
lo SRAMs.

A codeword holds its channel slot from its first beat until it no longer needs
it. After convergence in the flip stage that is the convergence, since the
result is then in ``u_dec_flip``, and for a zero-pass codeword the end of the
copy of its sign bits. After a hand-over it is the end of the finite-alphabet
stage. A slot with no holder is free.

Port schedules
~~~~~~~~~~~~~~

Each SRAM has one port, so its users are ranked, and in each cycle the highest
user that asks takes the port. A user that loses has issued nothing and asks
again in the next cycle. Cycle numbers in the edge-bank table are those of the
8-cycle bound (see "Latency and throughput"), counted for the position that
the access serves. A pair of macros (hi and lo) shares one address and one
schedule.

.. list-table:: Channel SRAMs ``u_chan_hi`` and ``u_chan_lo``
   :header-rows: 1
   :widths: 6 30 40 24

   * - rank
     - user
     - accesses
     - conflicts
   * - 1
     - ingress write
     - one a beat, up to 128 consecutive cycles
     - always wins, so no beat inside a codeword is refused
   * - 2
     - finite-alphabet channel read that was refused in the cycle before
       (fa_first)
     - at most one a position, and only after a refusal
     - waits only for ingress
   * - 3
     - flip pass 1, decision read
     - one a column, every 8 cycles
     - never meets ingress, because the credit for the next codeword follows
       pass 1's last read
   * - 4
     - zero-pass result copy, read
     - one a cycle for 128 cycles
     - waits while a user above holds the port, at most 274 cycles for the
       copy (see below)
   * - 5
     - finite-alphabet channel read
     - one a position and half layer, at most every 2 cycles
     - waits one cycle behind pass 1 or the copy, and then has rank 2

The scheduler keeps two registers for the stage. ``fa_waited`` is set in every
cycle in which the stage asked for the port and was refused, and a request in
the next cycle then has rank 2. ``fa_grants`` (7 bits) counts the stage's
grants, is cleared by every ingress write and stops at 64. While the stage is
busy, the engine raises its credit for the next codeword only when
``fa_grants`` has reached 64, so every codeword that arrives while the stage
decodes is preceded by 64 of its channel reads (see "Progress of the
finite-alphabet stage"). Release 1.0 had neither register and ranked the port
ingress, pass 1, copy, stage.

.. list-table:: Edge banks (each a hi and lo pair)
   :header-rows: 1
   :widths: 6 26 44 24

   * - rank
     - user
     - accesses
     - conflicts
   * - 1
     - message write, both halves, bank k mod 2, address 2c + k div 2
     - cycle 8 for position 0, then one per selected position
     - always wins
   * - 1
     - merge read of half 1, the address of the coming write
     - cycle 5 for position 0, and for a later position the cycle after the
       write of the position before
     - never in a cycle with a write (see below), wins over circulant reads
   * - 2
     - circulant read, both banks at once, address 2c in cycle 1 and 2c + 1 in
       cycle 2
     - two cycles a position and half layer
     - waits while either bank has a write or a merge read in that cycle,
       which is known a cycle ahead

Both slots share the one port of each channel SRAM, so a user working on one
slot still waits for ingress into the other. The longest zero-pass copy starts
with the ingress of the next codeword into the other slot. Its 128 beats take
the port for 128 cycles, and the next codeword's pass 1 then takes one cycle in
8 from the copy's remaining 128 reads, which end after another 146 cycles, 274
in all. The finite-alphabet stage cannot take part in that case, because it
would need one of the two slots. While the stage holds a slot the copy holds
the other, so no ingress or pass 1 can meet the copy, and the stage is its only
competitor. A stage read goes ahead of the copy only in the cycle after a
refusal, and the stage's next request comes two cycles after that grant at the
earliest, so the stage takes at most one cycle in three and the copy ends
within 128 + 64 = 192 cycles. The bound of 274 cycles therefore stands.

The merge read of position 0 of a half 1 is made in the cycle in which position
31 enters the min checks. Position 31 enters only after the half layer before
has written its last message, so no write of that half layer is left. A later
merge read comes in the cycle after the write of the position before, and the
select of its position fires no earlier than that cycle, so its own write comes
at least two cycles later. The returning word is folded to the lanes of W_0(s)
and held in one 96-bit merge register until the write. The merge read bypasses
the scoreboard, because its word has no writer left but half 1 itself.

.. list-table:: Decision SRAMs
   :header-rows: 1
   :widths: 16 6 36 42

   * - SRAM
     - rank
     - user and accesses
     - conflicts
   * - ``u_dec_flip``
     - 1
     - pass 2 and later, decision read, one a column every 8 cycles
     -
   * - ``u_dec_flip``
     - 2
     - pass decision write, one a column every 8 cycles
     - waits until the result copy's read pointer has passed its column
   * - ``u_dec_flip``
     - 3
     - result copy read, one a cycle for 128 cycles
     - slowed only by pass-1 writes of the next codeword, one in 8 cycles
   * - ``u_dec_fa``
     - 1
     - half-0 read of the previous decisions, cycle 1 of each position (the
       data is ignored at a column's first visit)
     - owned by the stage from its start to its done
   * - ``u_dec_fa``
     - 2
     - half-0 decision write, cycle 4 of each position
     - waits a cycle behind a read, which comes at most every 2 cycles
   * - ``u_dec_fa``
     - 3
     - result copy read, while the stage is idle
     - the next start waits until the copy has ended
   * - ``u_dec_out``
     - 1
     - result copy write, one a cycle
     - starts only after the egress has read the previous result
   * - ``u_dec_out``
     - 2
     - egress read, two columns a beat
     - never meets the copy


Hazards
-------

Consecutive layers share 4 to 9 of their 32 columns in the code table. A column
read in layer l+1 must see the message that layer l wrote, and with split
layers that message is complete only after the merged write of layer l's half 1.
The layer table orders each layer so that columns shared with the next layer
come first, and are written first, and columns shared with the previous layer
come last, and are read last. No column is shared with both neighbours.

The scoreboard in the finite-alphabet stage keeps one bit per column for half
1. The bit is set when a half 1 reads the column and cleared by that half's
merged write of it. A half-0 read of a column waits while its bit is set. Half
0 writes need no bit, because their only reader before half 1's write is half 1
of the same layer, which uses none of the lanes that half 0 left stale. Half-1
reads need no check, because half 0 of their layer has already waited for the
same column. The merge read stays outside the scoreboard. The sequential order
of the finite-alphabet stage is therefore kept exactly.

Without contention the scoreboard never stalls. Half 1 of layer l writes its
shared columns at positions 0 to 8, by cycle 8 + 3 x 8 = 32 of its bound. Half
0 of layer l+1 reads its shared columns at positions 23 to 31. Its reads start
in cycle 3, but until half 1's last write (cycle 8 + 3 x 31 = 101) the writes
and merge reads take two of every three port cycles, so the read of position 23
comes in cycle 113 at the earliest, 81 cycles after the last shared write.

The SRAM port schedules are given under "Memories". The channel SRAMs give
ingress writes priority, so the engine never refuses a beat inside a codeword.
The edge banks give writes and merge reads priority. At the decision SRAMs the
users that work on different results are ordered, so none of them overwrites
data still to be read. The next codeword's pass writes to ``u_dec_flip`` wait
behind the read pointer of the result copy, the next hand-over waits until the
copy out of ``u_dec_fa`` has ended, and a copy into ``u_dec_out`` starts only
after the egress has read the previous result. Users can still meet in one
cycle, and then the ranks of the decision SRAM table decide: the copy out of
``u_dec_flip`` gives one cycle in 8 to a pass-1 write, and a half-0 decision
write to ``u_dec_fa`` waits a cycle behind a read. A long stall on
``res_tready`` therefore holds the next codeword's pass 1 at its first decision
write and then stops ingress to that engine.

A codeword that fails the flip stage while the finite-alphabet stage is busy
waits in the flip stage, and the engine takes no new codeword meanwhile.

Results are copied into ``u_dec_out`` oldest first, in the order in which they
became ready. A flip-stage result and a finite-alphabet result that become
ready in the same cycle are taken flip-stage result first. A finished
finite-alphabet result waits in ``u_dec_fa`` meanwhile, and no codeword that
arrives after it can overtake it, so a stream of zero-pass codewords cannot
hold it back.

The outcome, or the freedom of order, wherever two requests meet on one address
or resource is specified in the interface specification, section "Shared
resources".


Latency and throughput
----------------------

Two latencies are upper bounds without contention. For every half layer, from
the SRAM read of its last circulant (edge-bank address presented) to the write
of its first new message takes at most 8 cycles.

.. list-table:: Message latency of a half layer
   :header-rows: 1
   :widths: 8 92

   * - cycle
     - work
   * - 1
     - circulant read at address 2c of both banks, and in half 0 the read of
       the previous decisions from ``u_dec_fa``
   * - 2
     - read at address 2c + 1. The first words return and are folded, and the
       early sums (channel and edges 0 and 1, for the 32 folded lanes and in
       half 0 for the 64 decision lanes) are registered
   * - 3
     - the second words return through the fold into the variable table, and
       v2c (32 lanes) and in half 0 the 64 decisions are registered
   * - 4
     - forward shift, arbiter select, fold and rotation into the shifter's
       output register. In half 0 the decisions are written to ``u_dec_fa``
   * - 5
     - position 31 updates the min checks and the result moves to the select
       copy. Half 1 makes the merge read of position 0
   * - 6
     - select of position 0 through the check table into the reverse register.
       Half 1 folds the returning merge word into the merge register
   * - 7
     - reverse shift into the shifter's output register
   * - 8
     - placement into the window, in half 1 with the merge register, and the
       message write

The register stage of cycle 3 carries 218 ps of access, about 50 ps of fold
multiplexer and about 270 ps of variable table, about 670 ps at SS with the
register itself (estimate). From the ingress pins to the channel SRAM write
takes at most 6 cycles, 4 in the cluster and 2 in the engine, where a beat in
the engine's input register is written at the next edge. The syndrome loader
still takes 64 bits a beat, so ingress keeps one column a cycle.

A flip pass makes 8 operations on each shifter per column, one a cycle, so it
issues for 128 x 8 = 1,024 cycles. With the column fetch ahead of the first
operation and the last syndrome update and zero test behind the last one, it
takes about 1,034 cycles, and with three passes a codeword occupies the flip
stage for about 3 x 1,034 = 3,102 cycles. The other work overlaps it.

* The engine gives its credit for the next codeword only once pass 1 of the
  current one has read its hard decisions (see the interface specification,
  section "Engine ingress"). The next 128-beat codeword therefore arrives
  during passes 2 and 3 (about 2,068 cycles) and never meets pass 1 at the
  channel SRAM port. Its first syndrome is ready when the current codeword
  converges.
* The result copy from ``u_dec_flip`` to ``u_dec_out`` reads one column a
  cycle for 128 cycles. The next codeword's pass 1 writes one column every 8
  cycles behind it, so it never waits.
* The egress sends a result beat every 2 cycles from the 64-bit ``u_dec_out``,
  128 cycles for a result.

An engine thus takes one three-pass codeword about every 3,102 cycles against
the limit of 3,400, a margin of about 298 cycles (8.8%). Eight engines take one
every 3,102 / 8 = 387.75 cycles against the limit of 425. Each codeword holds
the ingress port for 128 cycles and each result holds the egress port for 128
cycles, so both ports are 128 / 387.75 = 33% busy. The workload case set of
the engine unit testbench measures 3,110 cycles per codeword.

The egress never holds an engine back in this steady state. The collector
serves whole results by a rotating pointer, and a result holds it for at most
128 cycles (64 beats at the engine's rate of one every 2 cycles). From its
position the pointer passes every other engine at most once before it reaches
a waiting result, so that result waits for the rest of the result under way and
then for at most one result of each of the other seven engines. The engine
under way can be among those seven again with its next result, so this wait W
is at most 8 x 128 = 1,024 cycles. A result has therefore left 1,152 cycles
after it was ready at the latest, and the next copy into ``u_dec_out`` comes
about 3,102 cycles after the last.

A finite-alphabet iteration reads 16 x 2 x 32 positions at two read cycles
each, 2,048 cycles. Every half-0 message write takes one cycle from the
circulant reads and every half-1 message two (merge read and write), 3 x 32 =
96 cycles a layer, so an iteration takes about 2,048 + 16 x 96 = 3,584 cycles
without contention. The figure does not depend on the bank of each edge,
because a circulant read takes both banks in the same cycle. A read schedule in
which each bank ran ahead on its own would be limited by the busier bank of
each layer, 2,048 + 3 x 334 = 3,050 cycles, where 334 is the sum over the
layers of the larger of the even-edge and odd-edge column counts of the code
table, but it would have to hold the leading bank's read data, and the engine
does not do this.

Under retry traffic the finite-alphabet stage owns one slot, so the flip stage
works on one codeword at a time with no overlapping ingress. When both stages
ask for the shifters the arbiter alternates them by ARB_WEIGHTS, which after
reset gives each stage every other grant, so a flip pass takes about twice as
long. Retry throughput is measured, not derived.

A finite-alphabet result that has finished waits in ``u_dec_fa`` only for the
results that became ready before it. The finite-alphabet stage holds one slot
up to its done, so at that point at most three other results are ahead of it:
the one in ``u_dec_out`` awaiting egress, one flip-stage result in
``u_dec_flip`` (a second one cannot form, because the next codeword's pass
writes wait behind that result's copy), and one zero-pass result in the other
slot. With the engine's ``res_tready`` held high, its own copy starts at most
820 cycles after the stage's done.

.. list-table:: Wait of a finished finite-alphabet result at the engine
   :header-rows: 1
   :widths: 70 15 15

   * - step
     - cycles
     - count
   * - load into the egress, 128 reads and the release of ``u_dec_out``
     - 132
     - 3
   * - copy of the flip-stage result from ``u_dec_flip``, slowed by the next
       codeword's pass-1 writes
     - 146
     - 1
   * - copy of the zero-pass result from the channel slot, slowed by an
       ingress of 128 beats and the next codeword's pass-1 reads
     - 274
     - 1
   * - start of the finite-alphabet copy
     - 4
     - 1
   * - bound
     - 820
     -

The figure holds at the engine's ``res_tready``. In the cluster each of the
three egress steps can also wait W for the collector, so there the bound is
820 + 3 x 1,024 = 3,892 cycles.

The result's own copy then ends 130 cycles after its start (128 reads, one
cycle ahead of them and two behind), and its first beat is in the engine's
output register 6 cycles later (the load into the egress, two reads and the
beat register). The egress starts at once, because the previous result had
left ``u_dec_out`` before the copy began. With ``res_tready`` held high from
the stage's done, the first beat is therefore at the engine's port at most
820 + 136 = 956 cycles after the done. In the cluster the beat also passes the
slices on its way to the collector and out of it, and waits W once more.

.. list-table:: Wait of a finished finite-alphabet result up to the cluster's result port
   :header-rows: 1
   :widths: 80 20

   * - step
     - cycles
   * - from the stage's done to the start of its copy, in the cluster
     - 3,892
   * - copy, load into the egress and the first beat at the engine's port
     - 136
   * - channel slice of row 0 and the collector's input slice
     - 2
   * - wait for the collector, W
     - 1,024
   * - output slice to ``res_tvalid``
     - 1
   * - bound
     - 5,055

The workload run of each level's testbench prints ``FIGURE cycles_per_codeword
N``. N is the mean number of cycles between the first beats of consecutive
accepted codewords at that level's ingress, in steady state, with every
codeword needing exactly three flip passes and ``res_tready`` held high.

Progress of the finite-alphabet stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A user expects the stage to take at most twice its uncontended time under any
traffic, which is 7,168 cycles an iteration. The arbiter gives it that share of
the shifters at its reset weights, where the stage has at least every other
contested cycle, and the channel SRAM schedule (see "Port schedules") gives it
a share of the channel port. A channel read of the stage waits at most one
cycle behind pass 1 or the zero-pass copy, since a refused read has rank 2 in
the next cycle, and otherwise only for ingress writes. The credit rule bounds
the ingress, because each codeword that starts while the stage is busy needs
64 channel reads of the stage after the last ingress write before it.

An iteration makes R = 16 x 2 x 32 = 1,024 channel reads. Without contention
it takes 3,584 cycles of edge-bank work (see "Latency and throughput"). A
position's circulant read is issued in the cycle after its channel grant, and
writes and merge reads, which need no channel word, go on while a channel read
waits. A refused cycle therefore costs the stage at most one cycle, and none
when a write or merge read holds the edge banks in it. Ingress writes are at
most 128 per codeword. Consecutive codewords are separated by at least 64
grants of the stage, so at most R / 64 + 1 = 17 codewords can write during one
iteration, the first of them credited or arriving before the iteration began.

.. list-table:: Bound on one iteration, channel port
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - edge-bank work, 2,048 circulant reads and 16 x 96 writes and merge
       reads
     - 3,584
   * - one cycle behind pass 1 or the copy, for each of 1,024 channel reads
     - 1,024
   * - ingress of 17 codewords of 128 beats
     - 2,176
   * - bound
     - 6,784

Once in each decode the stage also writes its last half layer after its last
read and drains its pipeline, which takes about 90 cycles. A decode of n
iterations thus takes at most n x 6,784 + 90 cycles, under n x 7,168. The sum
is not reached, because the 17 codewords and the 1,024 refusals cannot all
occur in one iteration. Zero-pass codewords back to back give the fastest
turnover of the other slot, and with them the stage loses about 1,600 cycles
an iteration.

The bound covers the channel port only. While a flip pass runs it asks for
both shifters in every cycle, and at the reset weights each forward and
reverse shift of the stage can then wait one cycle, 2,048 shifts an
iteration. Under the retry workload, where each codeword in the other slot
holds it for at least 128 beats and one pass of 1,034 cycles, at most 7
codewords start in 7,168 cycles, and the sum 3,584 + 7 x (128 + 128) + 2,048 =
7,424 is above the bound. This case therefore rests on the port schedule model (reference
model description, section "Port schedule") and on the testbench, which show
that almost every wait falls in a cycle in which the edge banks are busy with
writes. A larger ARB_FLIP than ARB_FA lengthens the stage's shifts in
proportion and is outside the bound.

.. list-table:: Iteration of the finite-alphabet stage, 3-iteration decodes
   :header-rows: 1
   :widths: 40 15 15 30

   * - traffic at the engine while the stage decodes
     - model
     - testbench
     - run
   * - none
     - 3,613
     - 3,614 to 3,623
     - fa-progress-1, without the zero-pass codewords
   * - zero-pass codewords back to back
     - 5,241
     - 5,205
     - fa-progress-2 (``make fa-progress``)
   * - codewords of one flip pass at the full ingress rate
     - 3,825
     - not run
     -
   * - retry workload, three-pass codewords back to back
     - 3,683
     - 3,706
     - fa-progress-3 (``+stream=workload``), also 3,706 on release 1.0

With FA_ITERATIONS at 1 and zero-pass codewords back to back, the model's
decode takes 5,195 cycles. A decode timed at the ports from STATUS is read as
at most 310 cycles longer than it is (verification checks, section
"Finite-alphabet iteration time at the ports"), so in this case every
one-iteration decode must be read as at most 5,700 cycles. A port schedule
without the credit rule or without the priority of a refused read gives 6,100
cycles or more there, while still under 7,168.

Release 1.0 ranked the stage's channel read below ingress, pass 1 and the copy
and had no credit rule. Zero-pass codewords back to back then left the stage
only 9 cycles of the port in each 265, and an iteration took 53,732 cycles
(run fa-progress-1, 54,315 in the model).

The change costs the other users little. The three-pass workload and the
retry throughput do not change, because a codeword with flip passes holds the
other slot far longer than 64 reads of the stage, and when the stage is idle
the credit rule does not apply. Zero-pass codewords at an engine whose stage
is busy now follow each other every 332 cycles on average. After the 128
beats of one, the next credit waits for the end of its copy (at most 192
cycles, see "Port schedules") and for 64 reads of the stage, which at the
stage's own pace of one read in 3.5 cycles come about 200 cycles after the
last beat, and the next beat follows 3 cycles later. The stage makes about 65
channel reads for each codeword. After its done the stage makes no channel
read, so the waits of a finished finite-alphabet result (820 and 3,892 cycles
to its copy, 956 and 5,055 to the result port) and the zero-pass copy bound of
274 cycles are those of release 1.0.

.. list-table:: Figures that the change touches
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - release 1.0
     - release 1.1
     - source
   * - zero-pass codewords at an engine while the stage is busy
     - one every 265 cycles
     - one every 332 cycles
     - fa-progress-2 (332.5), model (331.7)
   * - zero-pass copy while the stage is busy
     - 128 cycles
     - at most 192 cycles
     - derived, model 183
   * - zero-pass copy, any traffic
     - at most 274 cycles
     - at most 274 cycles
     - derived
   * - three-pass workload, engine
     - 3,110 cycles per codeword
     - 3,110 cycles per codeword
     - engine sign-off testbench
   * - retry, engine
     - 9,523.4 cycles per codeword
     - 9,523.4 cycles per codeword
     - engine sign-off testbench

At the cluster the dispatcher spreads codewords over every engine that can
take one, so a single engine receives codewords back to back only while no
other engine is available.


Floorplan
---------

Engine
~~~~~~

The engine is a rectangle of 140 x 170 um (width by height), set at 53%
utilization. Utilization counts standard cells, taps and macros over the core.
All eight engines are placed in orientation R0, so one hardened view serves
them all. Signals and supplies use M1 to M5, and the supply pins are on M5.

.. list-table:: Engine macro area
   :header-rows: 1
   :widths: 30 25 15 30

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 3
     - 4,213.4
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 3
     - 2,106.7
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 3
     - 1,083.5
   * - total
     -
     - 9
     - 7,403.6

The units hold about 7,900 flip-flops by the first plan, 3,072 of them in the
three syndrome banks (the 32-lane engine is estimated at about 8,700 from the
64-lane synthesis, and its synthesis sets the outline again). As SDFHx1 scan
flip-flops (1.35 x 0.27 um) they take 2,880 um2. With the other cells of the
26,000-cell estimate, about 1,420 um2, the standard cells come to about 4,300
um2 before the clock tree, hold buffers and repair. At 53% the core must be
(7,404 + A_cells) / 0.53. The outline of 23,800 um2 leaves 12,614 - 7,404 =
5,210 um2 for standard cells and taps, which is the estimate plus 21% for the
tree and repair. Taps at a 25 um spacing take about 110 um2 of that. The outline
is set again from the first synthesis by the same formula.

The width comes from the macros and two logic strips. The macros are laid out
in a west column, an interior back-to-back pair and an east column, 16.72 +
33.44 + 16.72 = 66.9 um of macro width. The strip between the west column and
the pair is 43.3 um and the strip between the pair and the east column is
29.8 um, 140 um in all. The height must hold the east column of two
256x128 macros (168 um), so it cannot fall much below 170 um whatever the cell
count, and a smaller design shrinks the strips instead.

The synthesis of the frozen 32-lane RTL gave 6,246 um2 of standard cells with
the flip-flops counted as their scan twins, so the core is 153.36 x 170.10 um
(die 155.09 x 172.26 um) with taps at 165 um2. The pair stays 60 um from the
core's west edge, which leaves 43.3 um for the ingress and the flip engine
between the west column and the pair and 43.2 um for the variable nodes and
min checks between the pair and the east column. The placed engine's
utilization is 53.6% (run engine-signoff-5).

Release 1.3 lays the engine out again inside this outline, with the density,
scan order, SRAM clocks and hold repair of the section "Revised engine".

The SRAM pins are all on one edge of each macro, M4 and below are blocked over a
macro, and M5 runs north-south. Every macro therefore faces its pins toward the
logic that uses it, and no macro column cuts the core in two. In the kit's view
the pins are on the west edge, so a macro that faces east is mirrored (MY). The
positions below are nominal lower-left corners, which the placement script
snaps to the placement grid.

.. list-table:: Engine macro placement
   :header-rows: 1
   :widths: 18 12 12 14 14 30

   * - instance
     - x (um)
     - y (um)
     - orientation
     - pins face
     - use
   * - ``u_chan_hi``
     - 0
     - 0
     - MY
     - east
     - next to the ingress pins
   * - ``u_chan_lo``
     - 0
     - 90.0
     - MY
     - east
     - above the 6 um pin gap
   * - ``u_dec_out``
     - 0
     - 148.4
     - MY
     - east
     - next to the egress pins
   * - ``u_dec_flip``
     - 60.0
     - 0
     - R0
     - west
     - flip engine
   * - ``u_dec_fa``
     - 60.0
     - 21.6
     - R0
     - west
     - finite-alphabet decisions
   * - ``u_edge0_lo``
     - 76.72
     - 0
     - MY
     - east
     - finite-alphabet datapath
   * - ``u_edge1_lo``
     - 76.72
     - 42.0
     - MY
     - east
     - finite-alphabet datapath
   * - ``u_edge0_hi``
     - 123.28
     - 0
     - R0
     - west
     - finite-alphabet datapath
   * - ``u_edge1_hi``
     - 123.28
     - 84.0
     - R0
     - west
     - finite-alphabet datapath

Ingress and the flip engine sit in the west strip, between the channel column
and the pair. The variable nodes and min checks sit in the east strip, between
the pair and the east column. Above the pair the core is open for 170 - 84 =
86 um across 106.6 um, and the shifters, the sequencer and the egress sit there,
where the two stages meet.

The ingress pins (203) are on the south edge in the west strip, and at a pitch
of 0.144 um (three M5 tracks) they need 29.2 of its 43.3 um. The egress pins
(155) are on the north edge next to ``u_dec_out`` and need 22.3 um. The clock,
reset, ring and scan pins (37) are on the west edge in the 6 um gap between
``u_chan_hi`` and ``u_chan_lo``, where the clock tree's leaves arrive, and at
three M4 tracks each they need 5.3 um.

Cluster
~~~~~~~

The engines stand in two rows of four. Row 0 (``u_engine0`` to ``u_engine3``,
west to east) is in the south and row 1 (``u_engine4`` to ``u_engine7``) in the
north. The channels between engines are 12 um wide and hold only the clock
tree, repeaters and pipeline registers. The top logic sits in bands 20 um wide
along the south edge (ingress and dispatcher), the north edge (collector) and
the west edge (ring node, reset synchronizers and scan).

.. list-table:: Cluster outline
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - width (um)
     - height (um)
   * - west band
     - 20
     -
   * - four engines
     - 560
     -
   * - three vertical channels
     - 36
     -
   * - south and north bands
     -
     - 40
   * - two engine rows
     -
     - 340
   * - central channel
     -
     - 12
   * - sum
     - 616
     - 392
   * - outline, with the rest as edge margin
     - 625
     - 395

The flow draws the outline from the engine's hardened view with channels of
10.8 um. With the 32-lane engine (155.09 x
172.26 um) the core is 675.22 x 395.55 um and the die 676.94 x 397.71 um
(run cluster-signoff-9).

The engines' west edges lie at x = 20 + 152n um (n = 0 to 3), and the rows
start at y = 20 um and y = 202 um. Signals route up to M7 and cross the engines
on M6 and M7. The broadcast bus to row 1 crosses row 0 this way to a register
stage in the central channel, and row 0 has its matching stage in the south
band, so every engine sees the same number of stages. Row 0's result buses are
registered in the central channel and cross row 1 to the collector. M8 and M9
carry the power grid.


Clock plan
----------

``clk`` enters at the middle of the south edge and runs up the middle vertical
channel to the root of an H-tree in the central channel. The engine clock pins
lie in the 6 um gap at mid-height of each engine's west edge, about 90 um either
side of the central channel, at x = 20, 172, 324 and 476 um. The root therefore
stands at their centroid, x = 248 um. The first branches run 152 um along the
central channel to x = 96 and 400 um, the second 76 um to the four pin columns,
and the leaves about 90 um north and south in the vertical channels (for
``u_engine0`` and ``u_engine4``, along the west band). Each leaf is about 320 um
from the root, and with about 260 um of trunk the top's clock path to an engine
pin is about 580 um. That share needs LVT buffers and wires on M6 and M7.

Insertion is at most 595 ps and skew at most 100 ps from the cluster's ``clk``
port to every register and SRAM, measured flat. The engine's share is 300 ps
from its pin, and the top's is 295 ps to the engine pins. The top's own
registers hang on the same tree, balanced to the engines' registers. The SRAMs
hang on the register tree, not on a separate macro tree. ``ring_clk`` has a tree
of its own from the west edge with the same limits, though its paths have 10 ns.

Port budgets count from the mean clock arrival at the port registers. The
integration notes publish that arrival as the alignment requirement for the
chip's clock tree.

In release 1.3 the SRAMs inside the engine are clocked ahead of the engine's
registers by the offsets of the section "Revised engine", and the engine's
port registers keep release 1.1's arrival.


Revised top
-----------

Release 1.2 places and routes the top again, inside release 1.0's outline and
with its ports, pin shapes and pin order, around release 1.1's eight engines.
The top's RTL, its synthesized netlist and the engines' placement are those of
release 1.0. The revision aims at the top's cells, at most 27,000 placed cells
without taps, fill and decaps (1.8 times the estimate of 15,000), without
giving up the release's margins: setup at SS and hold at FF no lower than
+9.4 ps and +3.5 ps at sign-off.

Register placement
~~~~~~~~~~~~~~~~~~

The bus stages and result slices are placed by the timing-driven placer, with
no region. Bands found from the engines' outlines (the row-0 stage and the
broadcast stage in the south band, the row-1 stage and the result slices in
the central channel, the collector in the north band) shortened the
distribution bus and lengthened the result buses by more, since the slices and
skid buffers then leave their engines' pins or spread along an edge. Left
free, the placer puts each slice next to its engine's result pins and the
collector's skid buffers together beside its output slice. The row-1 stage
then stands in the south band beside the broadcast stage, not in the central
channel as in release 1.0's plan, so its bits climb to row 1 after the stage.
Every engine still sees two register stages from the broadcast stage.

Bus layers
~~~~~~~~~~

The nets that a bus register or an engine's data output drives, and the
chains of repeaters that continue them, are routed on M6 and M7, over the
engines, whose own routing ends at M5. The last net to an engine's pins, and
the first from them, keep every layer, so that they come down to the pins'
layers away from the engine's edge. Per micron, M6 has 13.1 ohm and 0.154 fF
against 27.1 ohm and 0.165 fF on M4 and 37.7 ohm and 0.190 fF on M2, and M7
18.6 ohm and 0.149 fF (the project's layer table). The distance between
repeaters that keeps a wire's delay least goes as the inverse square root of
its resistance times its capacitance, so a repeater can stand 1.5 times as far
on M6 as on M4 and 1.9 times as far as on M2, and 1.3 and 1.6 times on M7. At
SS the repeaters of the buses come from the slew limit of 320 ps, not from
timing, and the repair after placement buffers the buses afresh from where
their ends stand, not from the heaped cells of the early placement.

Clock tree
~~~~~~~~~~

The tree is release 1.0's: the H-tree to the engine pins, and the top's
registers in groups by column and band behind two hubs on the trunk, the
south hub for the ingress and the centre hub for the rest, each with a delay
line. The lines are set so that each group's mean arrival meets the engines'
registers, at both corners as closely as the cells allow. The engine view's
own insertion is 233.4 to 265.5 ps at SS behind its pin (mean 246.8 ps) and
139.6 to 169.3 ps at FF (mean 149.4 ps).

.. list-table:: Insertion and skew shares at SS, release 1.2 run
   :header-rows: 1

   * - item
     - budget (ps)
     - revised top (ps)
   * - port to engine pin
     - 295
     - 268.6 (flat check)
   * - engine pin to its registers
     - 300
     - 270.8 (flat check; 233.4 to 265.5 in the view's figures)
   * - port to the top's registers
     - 595
     - aim 500 at SS and 355 at FF
   * - ``clk`` flat insertion
     - 595
     - 545.2 (380.9 at FF)
   * - ``clk`` flat skew
     - 100
     - 56.2 (75.6 at FF)
   * - ``ring_clk`` flat insertion
     - 595
     - 399.8 (261.4 at FF, ``make flat-clock`` on this layout)
   * - ``ring_clk`` flat skew
     - 100
     - 25.8 (16.3 at FF, the same run)

The top's way to its registers is mostly cells and the engines' way mostly
wire, and cells slow down 1.7 times from FF to SS against 1.3 times for wire.
With one delay line for both corners the top's groups come out about 30 ps
later than the engines' registers at SS and about 30 ps earlier at FF. Groups
on the net that feeds each column's engine pins match the engines at both
corners but part from the other groups at the root, and then the paths among
the top's registers and the scan chains need the hold cells instead (runs
rev2-cts-K to rev2-cts-U).

The scan lockup latch at the end of the last chain's ``clk`` part stands beside
the flip-flop that launches into it. Its data then arrives about 680 ps after
the rising edge at SS, against the falling edge at 965 ps that opens the
latch, so no time is borrowed; release 1.0 placed it beside the first
``ring_clk`` flip-flop, 606 um away.

Hold
~~~~

Wires are estimated by the kit's extraction rules at every stage. The project's
layer table alone put the H-tree's arrival at the engine pins 70 to 85 ps late
at global route and the top's registers 29 to 33 ps late (run hold-drift-1),
so that paths out of the engines looked safe there and the router padded them
after extraction. With the rules the engine pins' arrivals at global route
lay 6 to 9 ps and the top's registers 2 to 13 ps from extraction (run
rev2-route-V).

Hold is repaired at global route and again on the extracted route, each time
only at the endpoints that miss the margin. Of the endpoints within 30 ps of
hold at global route, those at the ingress pins lost up to 20.2 ps to
extraction at FF and all the others at most 5.0 ps (run hold-drift-rev2-AB).
Global route aims at 9 ps, the sign-off's +3.5 ps and those 5.0 ps, and so
does the routed repair. The sign-off's own extraction puts the clock at the
engine pins about 10 ps later at FF than the flow's, so that a path from the
row-0 stage into ``u_engine2`` read +11.9 ps in the flow and -0.5 ps at
sign-off (run rev2-signoff-GM). The revised top's flow constraints therefore
give the engines' clock pins 20 ps of hold uncertainty in place of 8. The
ingress pins go the other way: the sign-off takes its own reference register
for the ports and reads them with more hold and less setup than the flow, and
a routed aim of 16 ps for all ends took their setup at sign-off to +2.8 ps
(run rev2-signoff-3).

The router's own cures against crosstalk, which buffer nets that run over
hardened blocks, are turned off from the clock tree on. No sign-off limit asks
for them, and at global route they buffered 3,036 of the buses' nets.

Ingress window
~~~~~~~~~~~~~~

The ingress pins' delays count from the register nearest the mean clock
arrival of all the top's registers, at each corner, and timing gives that
reference and the capturing register no common-path credit. At SS the path
from pin to flip-flop has 1,000 - 650 - 30 = 320 ps less the setup time, less
the capturing register's clock being earlier than the reference's, less the
derates on both clocks: 5% of about 540 ps each way, about 54 ps. At FF the
path must be longer than the capturing clock's lead over the reference plus
the same derates of about 33 ps, the hold time and 8 ps of uncertainty, which
the hold repair buys with cells on the path that setup then pays for. The
south hub keeps the ingress registers' clock a little later at SS and earlier
at FF than the rest, which widens the window at both ends.

Revised engine
--------------

Release 1.3 places and routes the engine again from release 1.1's sources
(release 1.0's RTL with the patches of its ECO), inside release 1.0's die,
core, rows and tracks and with its ports, pin shapes and pin order, so that
the engine's abstract is unchanged and release 1.2's top hosts it as it
stands. The macros stand where release 1.0's placement script puts them. The
revision aims at the engine's cells, at most 42,500 placed cells without taps,
end caps, fill and decaps, against the 44,977 of release 1.1, without giving
up margin: setup at SS and hold at FF no lower than +83.5 ps and +5.6 ps at
sign-off. The cells that the revision recovers are the hold buffers of the
scan paths, of the SRAM inputs and of the ingress pins, and the repair buffers
that the early placement left on the wide buses. The run record "Second
layout revision of the engine" gives each step with its figures.

Placement density
~~~~~~~~~~~~~~~~~

After the scan swap the cells take 53.6% of the core with the macros and taps.
Global placement runs at a target density of 0.62, as in the release. The
repair buffers of the global placement, which it placed while the cells were
still heaped, are taken out once the chains are stitched, and the nets are
repaired again from where their ends stand: 2,341 buffers out, 1,687 timing
and 511 design repair buffers at detailed placement against release 1.1's
2,795 and 56. Spread placements at 0.56 and 0.54 added 231 and 285 cells at
the end of the flow and moved the port registers' clock by up to 28 ps and
18 ps from release 1.1's, so the density stays at 0.62.

Scan order
~~~~~~~~~~

The chains are stitched by location after global placement, as in the
release, and again after the clock tree in the tree's own order. A walk from
the clock port visits each net's flip-flops and subtrees nearest first, so
that the flip-flops of one leaf follow each other, and the order is cut into
release 1.1's eight chains at release 1.1's lengths (five of 1,099 and one
each of 1,100, 1,106 and 1,094 with the ring flip-flops). Each chain keeps its
tail, the flip-flop nearest its scan output, and its lockup latches, and the
first lockup latch is clocked and placed beside its new launching flip-flop.
Each chain's head, the register behind its scan input, is the flip-flop whose
clock lies nearest release 1.1's head, counted from the mean register arrival.

Of the 8,785 neighbour pairs, 8,371 share a leaf net. Two flip-flops on one
leaf see each other's clock within a few ps, against the 32 ps that separated
neighbours in release 1.1's chains, so a scan path from QN to SI through no
logic needs no hold cell. The other 414 pairs cross between nearby leaves of
one branch. Scan paths carry 25 hold buffers against release 1.1's 2,172 (run
engine-rev2-16).

SRAM clocks
~~~~~~~~~~~

The SRAMs' Liberty views give 50 ps of hold and 50 ps of setup at every
input, the views are typical only and get 10% on their own delays either way,
and hold has 8 ps of clock uncertainty. A path from a flip-flop launched at
arrival L into an SRAM clocked at S meets hold at FF when
L + d >= S + 8 + 50, where d is the clock-to-output and logic delay, about 40
to 55 ps for a register driving an SRAM input through one or two gates. In
release 1.1 each SRAM's clock buffer hung on the tree net one level above the
leaves, so the SRAMs were clocked 20 to 40 ps after the mean register arrival
at SS (281 to 301 ps against 260.4 ps) and about 15 to 30 ps after at FF, and
1,113 hold buffers stood ahead of the SRAM inputs.

The revision clocks each SRAM earlier, by an offset from the mean register
arrival at SS that its own paths and the cluster's skew can afford. Moving an
SRAM's clock earlier by t takes t from the setup of its write and address
paths and gives t to its read paths, so each offset splits the two where the
read paths are tight (the edge banks). The cluster's skew of at most 100 ps,
measured flat to every register and SRAM, bounds the offsets from below. The
top's tree reaches the engines' pins between about 232 and 268 ps at SS and
its latest registers at about 546 ps, so an SRAM of the earliest engine must
be clocked no earlier than about 43 ps before the engine's mean register
arrival, and one of the latest engine no later than about 11 ps after it.
Offsets of -60 ps took the flat skew to 144.6 ps (run engine-rev2-7).

Each SRAM hangs on its tree net through a chain of buffers: one beside the
net's driver, so that the net carries one buffer input, repeaters at most
50 um apart, and one beside the macro's pin. A lone buffer beside the macro
put the long wire on the trunk and moved the port registers' clock by up to
20 ps (run engine-rev2-8), and a lone buffer beside the driver left up to
248 ps of slew at the macro's pin (run engine-rev2-11); the chains keep it at
25 to 30 ps. The net is the one whose arrival, with about 30 ps for the chain
and 0.35 ps a micron, lies nearest the aim. The clock then reaches the macro
up to 45 ps off that estimate, so each SRAM that misses its aim by more than
8 ps is moved to the net that its miss predicts, for up to three rounds, and
keeps the nearest.

.. list-table:: SRAM clocks at SS, the flow's extraction, release 1.3's engine (run engine-rev2-16)
   :header-rows: 1

   * - SRAM
     - offset (ps)
     - release 1.1 clock after the mean (ps)
     - revised clock after the mean (ps)
     - worst input setup (ps)
     - worst read setup (ps)
   * - ``u_chan_hi``
     - -30
     - +21.0
     - -27.0
     - 248.5
     - 354.5
   * - ``u_chan_lo``
     - -30
     - +21.9
     - -33.7
     - 252.9
     - 615.6
   * - ``u_dec_out``
     - -30
     - +19.4
     - -41.6
     - 369.7
     - 624.0
   * - ``u_dec_fa``
     - -30
     - +40.1
     - -30.7
     - 236.7
     - 387.4
   * - ``u_dec_flip``
     - -25
     - +38.7
     - -35.9
     - 136.7
     - 405.0
   * - ``u_edge0_hi``
     - -25
     - +24.9
     - -36.5
     - 187.5
     - 146.4
   * - ``u_edge0_lo``
     - -5
     - +40.2
     - -5.0
     - 145.3
     - 118.0
   * - ``u_edge1_hi``
     - -10
     - +35.3
     - -15.3
     - 138.1
     - 130.7
   * - ``u_edge1_lo``
     - -5
     - +32.8
     - -1.9
     - 227.3
     - 149.2

The clocks are the late arrivals at the macros' pins, against the mean of the
registers' midpoint arrivals (260.4 ps in release 1.1, 264.4 ps in the
revision), read by ``make sram-clocks-engine-rev2``. The SRAM inputs carry 2
hold buffers against 1,113. The flat check of release 1.3's cluster reads
93.1 ps of skew at SS and 73.4 ps at FF.

Port registers
~~~~~~~~~~~~~~

Release 1.2's top tree is matched to the engine's clock arrival, so the
registers behind the engine's ports keep release 1.1's arrival: the mean of
each port group within 10 ps at SS and at FF. The revised tree comes out about
15 ps faster at SS than release 1.1's, and two BUFx6f ahead of its root, a
delay element outside the tree's own buffer list, bring the mean register
arrival to 264.4 ps against 260.4 ps at SS and 158.7 ps against 156.0 ps at
FF (run engine-rev2-16). The own check of the port registers gives the table of each group at both
corners.

The ``cw_*`` budget times hold from a minimum input delay of 0 ps at the mean
register arrival, counted from the reference register's early clock, while
the capturing register's clock is read late and neither gets credit for the
common path. A ``cw_*`` register clocked at the mean + a therefore meets hold
at FF when the port buffer and wire (about 16 ps) exceed a + 8 ps of
uncertainty + the register's hold time (about 3 ps) + the derates of both
clocks, 5% of about 150 ps each way, about 15 ps. Release 1.1's ingress
registers lie 1 to 11 ps after the mean at FF, so most of them need a few ps
of delay and no more, which the tree's estimate at the clock-tree stage put
at about 30 ps (the ingress registers read up to 34 ps after the mean there,
and 5 ps at extraction). The revision keeps the registers' clock and buys
that delay only at global route and on the extracted route, where the
estimates lie close to extraction.

The engine's own budget is not all that the top needs. Release 1.2's top
closed hold into the engines' inputs against release 1.1's views, whose
ingress paths held more delay than that budget asks for, and a revised engine
repaired only to its budget raised the views' hold requirement at the
``cw_tdata`` pins by 10.7 ps on average and by up to 29.6 ps, which left the
top 9.3 ps short at FF. Each input on ``clk`` may therefore need no more hold
than in release 1.1's view, plus the excess over 11.5 ps of the least hold
slack into it in release 1.2's top with release 1.1's views, timed by the
flow under the revised top's constraints. The 11.5 ps are release 1.2's
+6.5 ps at sign-off and 5 ps for the flow reading the tightest pin 2.6 ps
above the sign-off. At global route each such input gets the minimum input
delay, counted from the budget's reference register at FF, that makes the
hold repair keep the view's requirement there, less 8 ps by which routed
views came out above it, wherever that is tighter than the budget. The
requirement is read as the largest entry of each pin's hold table. The
ingress carries 371 hold buffers against release 1.1's 532 (run
engine-rev2-16). With 5 ps the
sign-off read the top's hold at +6.3 ps at ``u_engine2/cw_tdata[60]``
(run engine-rev2-13), and read at the pins' 20 ps slew in place of the
tables' largest entries the rule took the ingress's setup to +53.1 ps
(run engine-rev2-12).

Output drivers
~~~~~~~~~~~~~~

Each output leaves the engine through a port buffer, and the engine's views
count the wire between that buffer and the pin into the pin's capacitance.
Release 1.2's top hangs 25.4 fF of wire and a buffer's input on
``u_engine3/cw_tready``, and its sign-off reads the slew at every engine pin
against 320 ps at SS. The global
placement pulls a port buffer towards the logic that drives it: in the
release 1.3 candidate it left ``cw_tready``'s BUFx3 120 um from its pin, a
wire of 21.4 fF inside the engine (8.5 fF in release 1.1), and the top's net
from ``u_engine3/cw_tready`` then carried 47.3 fF and reached 362.9 ps at SS
(run cluster-rev3-signoff-1). The revision puts every output's port buffer at
its pin once the tree is built, ahead of global route, so that the tree and
the port registers' clocks stay as they were, and the repairs at global route
drive the wire that then leads to the buffer. The 171 output buffers stand at
most 2.3 um from their pins, the outputs' pin capacitance in the views is at
most 0.33 fF, and ``u_engine3/cw_tready`` reads 154.4 ps at SS in the top
(run engine-rev2-16).

Hold
~~~~

Wires are estimated by the kit's extraction rules at every stage from the
clock tree on. The clock tree stage repairs setup only. Hold is repaired at
global route with a margin of 9 ps and on the extracted route with 10 ps,
both times only at the endpoints that miss the margin and without taking
setup below 85 ps. Without that bound the repair at global route put a hold buffer
on the ``res_tready`` enable net, which takes the egress's worst setup path,
and cost it 35 ps (run engine-rev2-2). Between global route and extraction the
release engine's endpoints gained 1.7 ps of hold at FF on average and lost
22.2 ps at most, and those within 30 ps of hold lost at most 12.4 ps, on an
input path (run hold-drift-engine-rev2-4; 10.0 ps on run engine-rev2-14's
layout, at an ingress register behind a 111 um input wire);
the global route's aim of 9 ps therefore does not hold alone, and the routed
repair mends what extraction takes. With an aim of 8 ps on extracted wires the flow
ended at +8.1 ps and the sign-off at +5.7 ps (run engine-rev2-signoff-1), so
the routed aim is 10 ps to keep the sign-off above +5.6 ps.

Setup is repaired at global route and on the extracted route with a margin of
90 ps, since the sign-off's +83.5 ps must hold. The egress's paths from
``res_tready`` (400 ps inside the engine, through the enable of 134 result
registers) set the worst setup at every stage.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The engine's share of the cluster's insertion is 300 ps of the 595 ps from
its clock pin to its registers and SRAMs, and the skew is at most 100 ps
measured flat through the hierarchy, to which the engine brings its own
spread of registers and SRAMs. The revised engine's registers are clocked
264.4 ps after its pin on average at SS (158.7 ps at FF). In release 1.3's
cluster the engine's share reads 279.0 ps at SS and the top's 267.6 ps, with
546.6 ps of insertion and 93.1 ps of skew, and 170.6 ps, 208.1 ps, 378.7 ps
and 73.4 ps at FF (make flat-rev3, run engine-rev2-16). The SRAMs set both
ends of the span, so their offsets stand where the section "SRAM clocks" puts them.
``ring_clk`` reads 406.2 ps of insertion and 26.3 ps of skew at SS, 90.3 ps of
it inside the engine, and 266.0 ps, 20.9 ps and 58.8 ps at FF (make flat-clock
on the same layout).


Power plan
----------

Static IR drop is at most 3% per rail in total. The engine's share is 1%, from
its M5 supply pins to its cells and macros. The top's share is 2%, from the
cluster's M9 supply pins to the engine pins. The top's grid is a mesh on M8 and
M9 that reaches the engines' M5 pins through via stacks, which take some of the
M6 and M7 tracks over the engines. Inside the engine the grid has M5 straps
over the macros, which the macros' M4 supply pins need.

The IR analysis takes the macro power from the specification, not from the kit.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 20

   * - macro
     - power (mW)
     - per engine
     - engine total (mW)
   * - 256x128
     - 3.0
     - 3
     - 9.0
   * - 256x64
     - 2.0
     - 3
     - 6.0
   * - 128x64
     - 1.2
     - 3
     - 3.6
   * - all
     -
     - 9
     - 18.6

The cluster's 72 macros draw 148.8 mW. The standard cells' power comes from the
activity of the workload run, and the strap pitch at each level is set from that
figure.


Test
----

Scan shift runs at 100 MHz. The engine has 8 chains of at most 1,300
flip-flops (about 1,090 each from the estimate of 8,700). The cluster has 32
chains, each passing one chain of each of two engines and a share of the top's
flip-flops, which uses all 64 engine chains. The library's scan flip-flop SDFH
has only an inverted output, so every chain inverts at each stage.

A chain moves between ``clk`` and ``ring_clk`` only at a lockup latch (DLLx1).
The reset synchronizers use the library's flip-flop with asynchronous reset,
which has no scan version, so they stay off the chains. No chain ends on the
first stage of a synchronizer. Clock gates take their test enable from
``scan_en``, which has a buffer tree. In shift mode the resets are held high.

The chains are checked by a shift simulation through every chain, which the
project runs alongside sign-off.


Estimates
---------

The kit's SRAM views are a single typical view (0.7 V, 25 C) used unchanged at
every corner with an added derate of 10% on their delays. Their 50 ps setup
and hold checks are used as the views give them, with no derate. Every timing figure that contains an
SRAM access, setup or hold is therefore an estimate, including the 670 ps of the
stage after the edge-bank read. The macro power for the IR analysis is given,
not modelled, so the IR figures are estimates too. Cell counts, utilization,
slack, clock insertion and skew are measured by the runs, which record each
figure with the run that made it.