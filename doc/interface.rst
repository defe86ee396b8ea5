LDPC decoder cluster interface specification
============================================

The cluster takes codewords on a 192-bit AXI4-Stream slave at its south edge and
returns results on a 128-bit AXI4-Stream master at its north edge, with an 8-bit
register ring, clocks, resets and scan on its west edge. Each engine has the
same kinds of port at its own edges. This document specifies what can be seen at
these ports and in the registers, fully enough to verify each level from it.
The decoding itself is specified in the cluster specification.


Cluster ports
-------------

An input budget is the input delay outside the cluster after the clock edge, and
an output budget is the output delay that the outside needs before the next
edge. Minimum delays are 0. Budgets count from the mean clock arrival at the
port registers (see "Clock alignment" below). The scan budgets matter in shift
mode, and ``scan_en`` is held by case analysis (0 in func, 1 in shift).

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 10 8 13 38

   * - name
     - width
     - direction
     - clock
     - edge
     - budget
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - south
     -
     - core clock, 1.0 GHz in func and 100 MHz in shift
   * - ``rst_n``
     - 1
     - in
     - none
     - west
     - asynchronous
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - west
     -
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - 1
     - in
     - none
     - west
     - asynchronous
     - ring reset, active low
   * - ``cw_tdata``
     - 192
     - in
     - ``clk``
     - south
     - 650 ps in
     - one block column, 64 soft reads
   * - ``cw_tvalid``
     - 1
     - in
     - ``clk``
     - south
     - 650 ps in
     - beat valid
   * - ``cw_tready``
     - 1
     - out
     - ``clk``
     - south
     - 650 ps out
     - the cluster can take a beat
   * - ``cw_tlast``
     - 1
     - in
     - ``clk``
     - south
     - 650 ps in
     - last beat of a codeword
   * - ``cw_tid``
     - 8
     - in
     - ``clk``
     - south
     - 650 ps in
     - tag, read on the first beat of a codeword
   * - ``res_tdata``
     - 128
     - out
     - ``clk``
     - north
     - 450 ps out
     - two columns of decoded bits
   * - ``res_tvalid``
     - 1
     - out
     - ``clk``
     - north
     - 450 ps out
     - beat valid
   * - ``res_tready``
     - 1
     - in
     - ``clk``
     - north
     - 450 ps in
     - the outside can take a beat
   * - ``res_tlast``
     - 1
     - out
     - ``clk``
     - north
     - 450 ps out
     - last beat of a result
   * - ``res_tid``
     - 8
     - out
     - ``clk``
     - north
     - 450 ps out
     - tag of the codeword
   * - ``res_tuser``
     - 16
     - out
     - ``clk``
     - north
     - 450 ps out
     - status of the result
   * - ``ring_in``
     - 8
     - in
     - ``ring_clk``
     - west
     - 5 ns in
     - ring bytes from the ring master
   * - ``ring_out``
     - 8
     - out
     - ``ring_clk``
     - west
     - 5 ns out
     - ring bytes back to the ring master
   * - ``scan_en``
     - 1
     - in
     - none
     - west
     - static
     - scan shift enable
   * - ``scan_in``
     - 32
     - in
     - ``clk``
     - west
     - 500 ps in
     - scan chain inputs
   * - ``scan_out``
     - 32
     - out
     - ``clk``
     - west
     - 500 ps out
     - scan chain outputs

The resets have no input delay. The constraints bound the path from each reset
pin to its synchronizer by a maximum delay, without a hold check.


Engine ports
------------

Every engine port except the clocks is registered at the engine's edge. The
outside has 600 ps on every ``clk`` port and 5 ns on every ``ring_clk`` port, in
both modes. Both resets are synchronous at the engine.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 10 8 13 38

   * - name
     - width
     - direction
     - clock
     - edge
     - budget
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - west
     -
     - core clock
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - west
     - 600 ps in
     - core reset, active low, registered copy from the cluster
   * - ``ring_clk``
     - 1
     - in
     -
     - west
     -
     - ring clock
   * - ``ring_rst_n``
     - 1
     - in
     - ``ring_clk``
     - west
     - 5 ns in
     - ring reset, active low, registered copy from the cluster
   * - ``cw_tdata``
     - 192
     - in
     - ``clk``
     - south
     - 600 ps in
     - one block column
   * - ``cw_tvalid``
     - 1
     - in
     - ``clk``
     - south
     - 600 ps in
     - beat valid
   * - ``cw_tready``
     - 1
     - out
     - ``clk``
     - south
     - 600 ps out
     - credit for one whole codeword
   * - ``cw_tlast``
     - 1
     - in
     - ``clk``
     - south
     - 600 ps in
     - last beat of a codeword
   * - ``cw_tid``
     - 8
     - in
     - ``clk``
     - south
     - 600 ps in
     - tag
   * - ``res_tdata``
     - 128
     - out
     - ``clk``
     - north
     - 600 ps out
     - two columns of decoded bits
   * - ``res_tvalid``
     - 1
     - out
     - ``clk``
     - north
     - 600 ps out
     - beat valid
   * - ``res_tready``
     - 1
     - in
     - ``clk``
     - north
     - 600 ps in
     - the cluster can take a beat
   * - ``res_tlast``
     - 1
     - out
     - ``clk``
     - north
     - 600 ps out
     - last beat of a result
   * - ``res_tid``
     - 8
     - out
     - ``clk``
     - north
     - 600 ps out
     - tag
   * - ``res_tuser``
     - 16
     - out
     - ``clk``
     - north
     - 600 ps out
     - status
   * - ``ring_in``
     - 8
     - in
     - ``ring_clk``
     - west
     - 5 ns in
     - ring bytes from the previous node
   * - ``ring_out``
     - 8
     - out
     - ``ring_clk``
     - west
     - 5 ns out
     - ring bytes to the next node
   * - ``scan_en``
     - 1
     - in
     - none
     - west
     - static
     - scan shift enable
   * - ``scan_in``
     - 8
     - in
     - ``clk``
     - west
     - 600 ps in
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - ``clk``
     - west
     - 600 ps out
     - scan chain outputs

The RTL declares the scan ports and ties ``scan_out`` to 0. The chains are
stitched in the layout. The west pins stand in the 6 um gap at mid-height of
the west edge.


Clock alignment
---------------

Port budgets count from the mean clock arrival at the port registers of each
interface, not from the clock pin. The chip's clock tree must therefore clock
the soft-read combiner so that its edge coincides with the mean arrival of
``clk`` at the cluster's ingress registers, and likewise the result sink with
the egress registers and the ring master with the ring node's ``ring_clk``
registers. Each arrival is at most 595 ps after the cluster's clock pin and
within 100 ps of every other register of that clock. The integration notes
publish the measured arrivals, and until then this bound is all that holds. The
engine's budgets count in the same way from the engine's own port registers.


Codeword ingress
----------------

Beats
~~~~~

A beat moves at a rising edge of ``clk`` at which ``cw_tvalid`` and
``cw_tready`` are both high. The cluster takes the beat present at that edge.
``cw_tready`` leaves a flip-flop through one AND gate with the registered reset
and depends only on the cluster's two-entry skid buffer, never on ``cw_tvalid``
in the same cycle. It may be high without a beat and may fall without one.

Beat b of a codeword carries column b, column 0 first. Lane i occupies
``cw_tdata[3i+2:3i]`` as {sign, mag[1:0]}, with the sign as the hard decision (1
for code bit one) and mag 3 as the most reliable. A full codeword is 128 beats
with ``cw_tlast`` on beat 127. The tag is ``cw_tid`` of the first beat, and
``cw_tid`` on the other beats is ignored.

Framing
~~~~~~~

Framing is by beat count. A codeword ends at beat 127 or at an earlier beat with
``cw_tlast`` high, whichever comes first, and the next beat starts a new
codeword. Nothing is dropped, and framing recovers by itself after a fault.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - beats seen
     - codeword
     - format error
   * - ``cw_tlast`` on beat 127
     - 128 columns
     - 0
   * - ``cw_tlast`` on beat b < 127
     - columns b+1 to 127 are erasures (3'b000)
     - 1
   * - no ``cw_tlast`` on beat 127
     - 128 columns, the next beat starts a new codeword
     - 1

Every accepted codeword gives exactly one result. A codeword is accepted when
its first beat has moved at the cluster pins.

Engine ingress
~~~~~~~~~~~~~~

At the engine, ``cw_tready`` is a credit for exactly one codeword. The engine
raises it when it can take a whole codeword. The first beat moves at an edge at
which ``cw_tvalid`` and ``cw_tready`` are both high. The engine drops
``cw_tready`` in the cycle after it has registered that beat, so the ready may
still be high at the edge that moves the second beat. It then takes
every beat with ``cw_tvalid`` high, whatever ``cw_tready`` shows, until the
codeword ends by the framing rules above. It takes at most one beat a cycle and
allows gaps. A beat with ``cw_tvalid`` high outside a codeword and without the
credit is ignored.

The engine raises ``cw_tready`` when a channel slot is free and pass 1 of the
codeword in the flip stage, if any, has read its hard decisions. While the
finite-alphabet stage decodes, the credit also waits until the stage has made
64 channel reads since the last channel write of ingress (a beat or an erasure
column). After a core reset the credit also waits for the first configuration
transfer, which lands within 16 ``ring_clk`` cycles of the release, or of the
ring reset's release where that comes later (see the cluster specification,
section "Resets").

The ports do not show the stage's reads, so the rule is seen at the ports as a
later credit. While a codeword decodes in the finite-alphabet stage, the credit
for the next codeword comes at least 128 cycles after the last beat of the
codeword before (the stage reads at most every second cycle). Once the other
conditions hold, it comes no later than the stage's 64th read after that beat
or the stage's done. Release 1.0 had no such wait. ``cw_tready`` still falls
only in the cycle after the first beat of a codeword, never inside one, and no
beat of a codeword is refused. No register, counter, status bit or result
changes.

Dispatch
~~~~~~~~

The dispatcher grants whole codewords to engines with a rotating pointer that
checks one engine a cycle, as in the packet crossbar of the reference document
"Simple crossbar switch (xbar_pkt)". It keeps one available bit per engine. It
clears the bit at the grant and sets it again only after it has seen that
engine's ``cw_tready`` low and then high, so a ready that is still high through
the return registers is never counted twice. The dispatcher holds a grant from
the codeword's first beat to its last and chooses the next grant while the
current codeword streams, so codewords follow each other without a gap. It never
stalls inside a codeword.


Result egress
-------------

Format
~~~~~~

A result is 64 beats. Beat j carries column 2j in ``res_tdata[63:0]`` and column
2j+1 in ``res_tdata[127:64]``, with the decision of lane i of each column at bit
i of its half. ``res_tlast`` is high on beat 63. ``res_tid`` carries the
codeword's tag, and ``res_tid`` and ``res_tuser`` hold the same value on every
beat of the result.

.. list-table:: ``res_tuser``
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - 7:0
     - count
     - flip passes for a flip-stage result (0 to 15), iterations for a
       finite-alphabet result (1 to 63)
   * - 8
     - stage
     - 0 flip stage, 1 finite-alphabet stage
   * - 9
     - converged
     - 1 when the decoder's stop rule was met
   * - 10
     - format error
     - 1 when the codeword's framing was faulty
   * - 15:11
     -
     - always 0

Handshake
~~~~~~~~~

The result path is a full AXI4-Stream at the cluster pins, at the engine ports
and at every register stage between them. A beat moves at a rising edge at which
valid and ready are both high at that stage. Valid never depends on ready in the
same cycle. Once valid is high, it and the beat stay unchanged until the beat
has moved. Every stage with a registered ready is a two-entry skid buffer, so no
beat is lost or duplicated whatever the number of stages and however long ready
stays low. An engine reads two columns for each beat, so it sends on average at
most one beat every 2 cycles, and at most two beats in consecutive cycles, which
it does only after ``res_tready`` was low. The stream may have gaps.

The collector grants whole results with a rotating pointer over the engines.
The beats of one result are consecutive transfers at the pins, and results never
interleave. ``res_tvalid`` at the pins leaves a flip-flop through one AND gate
with the registered reset, and ``res_tready`` enters a skid buffer.

Result order
~~~~~~~~~~~~

Results leave in completion order, which differs from arrival order, and the
order is free. The tag identifies each result. The cluster neither checks nor
changes tags, so two codewords in flight with the same tag give two results with
that tag.


Ports during and after reset
----------------------------

From the edge at which the registered reset is taken, ``cw_tready`` and
``res_tvalid`` at the cluster pins are low, and no transfer completes until the
reset has been released. Everything in flight is dropped, including a beat that
moved at the edge at which the reset was taken, and gives no result.

After ``rst_n`` rises at the cluster pins, ``cw_tready`` is high within 8
``clk`` cycles. A beat held valid from the first cycle after the rise moves at
the first edge at which ``cw_tready`` is high and is not lost. Such beats wait in
the skid buffer until an engine raises its credit, which each engine does only
after its first configuration transfer. ``res_tvalid`` stays low until the first
result.

At an engine, let E be the edge at which its port register takes ``rst_n``
low. From the next edge on, the engine's ``cw_tready`` and ``res_tvalid`` are
low, it takes no beat whatever ``cw_tvalid`` shows, and no beat moves until the
reset has ended. After the release it takes no codeword before its credit.

While ``ring_rst_n`` is low every node sends idle bytes. The ring master sends
only idle bytes until the fifth ``ring_clk`` edge after ``ring_rst_n`` rises at
the cluster pins, and a header presented at that edge or later is handled. At
an engine's own ports, a header presented at the second edge after the first
edge at which ``ring_rst_n`` is sampled high, or later, is handled. The minimum
reset lengths are in the cluster specification, section "Resets".


Register ring
-------------

Frames
~~~~~~

A frame is 4 bytes on consecutive ``ring_clk`` cycles. The master sends 0x00
when idle.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - position
     - byte
     - content
   * - 0
     - header
     - {1, write, 2'b00, node[3:0]}
   * - 1
     - address
     - register address
   * - 2
     - data
     - the value to write, or any value for a read
   * - 3
     - status
     - sent as 0x00, with bit 0 set by the node addressed

A byte with bit 7 low at position 0 is idle and is passed on unchanged. After a
header the next three bytes are positions 1 to 3 whatever their values.

Nodes
~~~~~

The ring order is ``ring_in``, the cluster node (node 0), ``u_engine0`` (node 1)
to ``u_engine7`` (node 8), and ``ring_out``. Every node delays every byte by one
``ring_clk`` cycle, so a byte leaves ``ring_out`` 9 cycles after it enters
``ring_in``. Every node passes the header with the node field decremented by one
modulo 16, and all its other bits unchanged. A node that receives node field 0
is addressed. For a write it stores the data byte in the register at the address
and passes the data on. For a read it replaces the data byte with the register's
value. In both cases it sets bit 0 of the status byte. A frame with node field 9
to 15 addresses no node and returns with status bit 0 clear.

An unknown address reads 0 and ignores writes, and so does a write to a
read-only register, but both are acknowledged. Two frames to one register take
effect in the order in which they were sent, so a read after a write to a
configuration register returns the value stored by the write.

.. list-table:: Examples, with node 4 (``u_engine3``) addressed
   :header-rows: 1
   :widths: 40 30 30

   * - access
     - sent at ``ring_in``
     - seen at ``ring_out``
   * - write 3 to FLIP_PASSES
     - C4 01 03 00
     - CB 01 03 01
   * - read COUNT_ACCEPTED, value v
     - 84 08 00 00
     - 8B 08 v 01

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

The ring registers live in the ring domain. Each node moves them to its core by
the continuous handshake described in the cluster specification, section
"Clocks". The core always receives the configuration as it stood in the ring
registers at one instant, and each status read returns values that the core
sampled at one instant. A written value is in use in the core at most 16
``ring_clk`` cycles after the frame's data byte has passed the node. A value
read was sampled in the core at most 16 ``ring_clk`` cycles before the frame's
data byte passes the node. After a core reset an engine's core side captures
no configuration for its first 48 ``clk`` cycles, so that a word launched
before a ring reset that is still on its way to the node is never used
(cluster specification, section "Reset of one domain alone").

Engine registers
~~~~~~~~~~~~~~~~

Registers are 8 bits. Configuration registers reset with ``ring_rst_n``, and the
counters and status are sampled from the core, where they reset with ``rst_n``.
A read of a counter or STATUS returns 0 after a ring reset until the first
transfer has completed. Unused bits read 0. A write stores only the bits of its
field, and the clamps apply to those bits, so 0x10 written to FLIP_PASSES is
stored as 1.

.. list-table::
   :header-rows: 1
   :widths: 9 18 9 16 48

   * - address
     - name
     - reset
     - access
     - meaning
   * - 0x00
     - ID
     - 0xE1
     - read
     - engine identification
   * - 0x01
     - FLIP_PASSES
     - 5
     - read/write, bits 3:0
     - flip pass limit, 1 to 15. A written 0 is stored as 1.
   * - 0x02
     - FLIP_THRESHOLD
     - 3
     - read/write, bits 2:0
     - a bit flips when its unsatisfied count reaches this value, 1 to 4. A
       written 0 is stored as 1 and a value above 4 as 4.
   * - 0x03
     - FA_ITERATIONS
     - 10
     - read/write, bits 5:0
     - finite-alphabet iteration limit, 1 to 63. A written 0 is stored as 1.
   * - 0x04
     - ARB_WEIGHTS
     - 0x11
     - read/write
     - bits 3:0 consecutive flip-stage grants, bits 7:4 consecutive
       finite-alphabet grants. A written 0 in either field is stored as 1.
   * - 0x08
     - COUNT_ACCEPTED
     - 0
     - read
     - codewords accepted, modulo 256
   * - 0x09
     - COUNT_FLIP
     - 0
     - read
     - results converged in the flip stage, zero-pass results included,
       modulo 256
   * - 0x0A
     - COUNT_FA
     - 0
     - read
     - results converged in the finite-alphabet stage, modulo 256
   * - 0x0B
     - COUNT_FAILED
     - 0
     - read
     - results not converged, modulo 256
   * - 0x0C
     - STATUS
     - 0
     - read
     - bit 0 a codeword in flip passes or waiting for the finite-alphabet
       stage, bit 1 the finite-alphabet stage from its start to its done, bit
       2 slot 0 held, bit 3 slot 1 held (cluster specification, section
       "Memories")

A codeword is counted as accepted when its first beat moves at the engine port.
A result is counted once, by its status, no later than when its last beat leaves
the engine.

Cluster node registers
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 18 9 16 48

   * - address
     - name
     - reset
     - access
     - meaning
   * - 0x00
     - ID
     - 0xC1
     - read
     - cluster identification
   * - 0x08
     - COUNT_ACCEPTED
     - 0
     - read
     - codewords granted to an engine, modulo 256
   * - 0x09
     - COUNT_RESULTS
     - 0
     - read
     - results sent at the pins, modulo 256
   * - 0x0A
     - AVAILABLE
     - 0
     - read
     - bit i is set while the dispatcher holds ``u_engine<i>`` available

A codeword is counted when the dispatcher grants it to an engine, so one waiting
at the pins is not yet counted. A result is counted when its last beat moves at
the pins.


Shared resources
----------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, every order gives the same data and only the
timing differs.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - resource
     - requests that meet
     - outcome
   * - engine credit
     - the dispatcher's next grant and a ready still high from the previous
       grant
     - An engine receives one codeword per rise of its ``cw_tready`` after a
       low, never two. Which available engine gets a codeword is free.
   * - channel slots
     - a new codeword and two free slots
     - It takes either slot, and which is free. A held slot is never written.
   * - channel SRAMs
     - an ingress write against a pass-1 read, the zero-pass copy or a
       finite-alphabet read
     - The ingress write wins and the others stall, although they work on the
       other slot, because both slots share one port. Each stalled user
       resumes with the access it was refused, so no result depends on the
       stall.
   * - channel SRAMs
     - a pass-1 read, the zero-pass copy and a finite-alphabet read
     - A finite-alphabet read refused in the cycle before goes first, then
       pass 1, then the copy, then the finite-alphabet read. Only the timing
       depends on the order.
   * - edge SRAMs (four)
     - a finite-alphabet read and a message write in one cycle
     - The write wins and the read stalls.
   * - edge SRAMs (four)
     - a read in layer l+1 of a message that layer l has still to write
     - The scoreboard stalls the read until the write. Every read sees every
       earlier write of the sequential order, and a message not yet written in
       the codeword reads as zero.
   * - ``u_dec_flip``
     - the next codeword's pass writes and the copy of the previous result
     - The writes wait behind the copy's read pointer. A result holds only its
       own decisions.
   * - ``u_dec_fa``
     - the next hand-over and the copy of the previous finite-alphabet result
     - The hand-over waits until the copy has ended.
   * - ``u_dec_out``
     - the next result copy and the egress of the previous result
     - The copy starts only after the egress has read the whole previous
       result.
   * - shifters A and B
     - the flip stage and the finite-alphabet stage in one cycle
     - Weighted round robin by ARB_WEIGHTS, each shifter on its own. The phase
       of the rotation after reset is free.
   * - engine result port
     - results of both stages waiting for ``u_dec_out``
     - Results are copied oldest first. A flip-stage result and a
       finite-alphabet result that become ready in the same cycle go
       flip-stage result first, and the other waits in ``u_dec_fa``.
   * - cluster result port
     - results ready in several engines
     - Whole results by rotating pointer. Results never interleave, and their
       order is free.
   * - tag order
     - results of codewords in flight
     - Completion order, which is free. The tag identifies each result.
   * - configuration
     - a write and a codeword in decoding
     - Each stage samples its configuration once per codeword: FLIP_PASSES
       and FLIP_THRESHOLD when the codeword starts flip pass 1, FA_ITERATIONS
       when it is handed over. A new value, a ring reset's included, applies
       from the next such point and never to a codeword in decoding. The
       status describes the decoding the codeword received. ARB_WEIGHTS
       applies from the next contested shifter cycle.
