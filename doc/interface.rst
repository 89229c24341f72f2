Muscovite-MVR interface
=======================

``mvr_cluster`` takes meshlets and configuration packets on one input stream and sends each
view of a meshlet on its own view port, with a TAP for memory BIST and status and a scan port.
Its eight slices are copies of the hardened partition ``mvr_slice``.
All data signals are active high unless the name ends in ``_n``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_geo``
     - in
     - functional clock, 1,066 MHz (0.938 ns), 10 ns (100 MHz) in scan shift
   * - ``rst_n``
     - in
     - reset of the ``clk_geo`` domain, active low, asserted asynchronously, released
       synchronously inside the cluster
   * - ``tck``
     - in
     - IEEE 1149.1 test clock, 50 MHz at most, asynchronous to ``clk_geo``
   * - ``trst_n``
     - in
     - IEEE 1149.1 test reset, active low, asynchronous

``rst_n`` must stay low for at least one ``clk_geo`` cycle. Inside the cluster it is
synchronized and stretched, whatever the length of the pulse, and every root clock gate is held
open meanwhile, so every register, gated or not, is clocked with reset asserted (Muscovite-MVR
specification, section "Reset").

``rst_n`` alone resets the whole ``clk_geo`` domain: every slice with the meshlet that it
holds, the distributor, the crossbar with its buffers and order queues, the configuration
registers (back to their reset values) and the memory BIST controller, which abandons a run
and clears its result. Beats in flight are lost. The first input beat accepted after reset
is taken as the header of a new packet. The TAP is not reset by ``rst_n``.

While the synchronized reset is asserted, ``in_ready`` and every ``vp*_valid`` are low. The
asynchronously asserted reset forces them low itself, so no transfer completes at a ``clk_geo``
edge if ``rst_n`` falls at its pin at least 968 ps before that edge, as the port budgets count
it. At an edge that follows the fall more closely, a transfer may still complete, and its beat
is lost with the reset. ``in_ready`` rises within
40 ``clk_geo`` cycles after ``rst_n`` rises, and a beat offered in the first cycle in which
``in_ready`` is high is accepted.

``trst_n`` alone resets the TAP: the controller goes to Test-Logic-Reset, the instruction
register to IDCODE and the MBIST_CTRL register to 0. It works with ``tck`` stopped. Nothing
in the ``clk_geo`` domain is reset: a BIST run in progress completes, and meshlet traffic is
not disturbed. Entering Test-Logic-Reset by any path has the same effect on the TAP.

Input stream
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``in_valid``
     - in
     - a beat is offered
   * - ``in_ready``
     - out
     - the cluster takes the offered beat at this edge
   * - ``in_data[255:0]``
     - in
     - beat data
   * - ``in_last``
     - in
     - last beat of a packet

A beat is transferred at a rising edge of ``clk_geo`` at which ``in_valid`` and ``in_ready``
are both high. ``in_ready`` does not depend on ``in_valid`` in the same cycle, and it is low
while ``test_mode`` is 1. The source may lower ``in_valid``, or change the beat, before it is
transferred. Every packet begins with a header beat, whose bits [7:0] give its type.

.. list-table:: Packet types
   :header-rows: 1

   * - type
     - packet
   * - 8'h01
     - meshlet
   * - 8'h02
     - configuration
   * - any other
     - discarded up to and including its ``in_last`` beat, ERR.HEADER set

Meshlet packet
~~~~~~~~~~~~~~

.. list-table:: Meshlet header (beat 0)
   :header-rows: 1

   * - bits
     - field
     - legal values
   * - [7:0]
     - type
     - 8'h01
   * - [15:8]
     - vertex count V
     - 1 to 64
   * - [23:16]
     - triangle count T
     - 1 to 126
   * - [31:24]
     - view count N
     - 1 to 4
   * - [39:32]
     - attribute slot count A, besides the position
     - 0 to 7
   * - [47:40]
     - view-dependent mask M
     - bit 0 set, at most one other bit k set, with k at most A
   * - [255:48]
     - reserved
     - ignored

Slot 0 is the position, which is always view dependent. Slots 1 to A are attributes. If M
has a bit k set besides bit 0, slot k is view dependent (the VD slot) and D = 1, else D = 0.
A header with any field outside its legal values makes the packet discarded up to and
including its ``in_last`` beat, with ERR.HEADER set. Nothing of it reaches a view port.

Each vertex has a record of R = N + A + D * (N - 1) vec4 values (128 bits each), in this
order: the position for views 0 to N-1, then slots 1 to A, where the VD slot is given once
for each view 0 to N-1 in view order. The records of vertices 0 to V-1 follow each other with
no padding, two vec4 to a beat. Vec4 number q of the meshlet (counting from 0 over all
records) lies in beat 1 + q / 2, bits [127:0] for even q and [255:128] for odd q. The unused
upper half of the last vertex beat is ignored.

Triangles start on the beat after the last vertex beat, eight to a beat. Triangle t lies in
beat 1 + ceil(V * R / 2) + t / 8, bits [32 * (t % 8) + 31 : 32 * (t % 8)]. Unused triangle
fields of the last beat are ignored.

.. list-table:: Triangle word
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - index 0
   * - [15:8]
     - index 1
   * - [23:16]
     - index 2
   * - [27:24]
     - cull mask, bit v set means culled in view v
   * - [31:28]
     - reserved, ignored

The packet length is L = 1 + ceil(V * R / 2) + ceil(T / 8) beats. The largest meshlet
(V = 64, T = 126, N = 4, A = 7, D = 1) has R = 14 and L = 1 + 448 + 16 = 465.

A triangle with an index of V or more is dropped from every view, and ERR.INDEX is set.

Length errors. If ``in_last`` comes on beat k with k < L - 1, the packet ends there and the
missing beats are taken as all zeros, so that the meshlet is still processed in full, and
ERR.LENGTH is set. A zero triangle word is triangle (0, 0, 0), unculled in every view. If
beat L - 1 comes without ``in_last``, the meshlet ends there, the following beats up to and
including the next ``in_last`` beat are discarded, and ERR.LENGTH is set.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is one beat: bits [7:0] are 8'h02, bits [15:8] the register address
and bits [63:32] the write data. The rest is ignored. If the header beat has no ``in_last``,
the register is still written, the following beats up to and including the next ``in_last``
are discarded, and ERR.LENGTH is set. A write takes effect for every meshlet that follows the
packet in the stream, and for none before it.

.. list-table:: Configuration registers
   :header-rows: 1

   * - address
     - register
     - reset
     - description
   * - 8'h00
     - SLICE_EN
     - all slices
     - bit s enables slice s for new meshlets. Bits at or above ``NUM_SLICES`` are ignored.
       A write whose remaining bits are all 0 is refused: the old value stays and ERR.MASK is
       set. Clearing a bit only stops new assignments to that slice, so a meshlet it holds
       completes.
   * - 8'h01
     - ERR_CLEAR
     - n/a
     - each data bit [3:0] that is 1 clears that bit of the error status
   * - other
     - none
     - n/a
     - the write is ignored and ERR.HEADER is set

.. list-table:: Error status (sticky, cleared by ``rst_n``, read through the TAP)
   :header-rows: 1

   * - bit
     - name
     - set by
   * - 0
     - HEADER
     - an unknown packet type, an illegal meshlet header field, an unknown register address
   * - 1
     - LENGTH
     - a packet whose ``in_last`` is early or missing
   * - 2
     - INDEX
     - a triangle with an index of V or more
   * - 3
     - MASK
     - a refused SLICE_EN write

Where a set and a clear of the same bit meet in one cycle, the set wins. An ERR_CLEAR clears
every error of the packets before it, except that an INDEX error in the last triangle beat of the
meshlet directly before it may stay set.

View ports
----------

There are four view ports, v = 0 to 3. View port v carries view v of every meshlet that has
more than v views, in input order. Each has a vertex channel and a triangle channel.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``vp<v>_vtx_valid``
     - out
     - a vertex beat is offered
   * - ``vp<v>_vtx_ready``
     - in
     - the beat is taken at this edge
   * - ``vp<v>_vtx_data[127:0]``
     - out
     - one vec4 of one vertex
   * - ``vp<v>_vtx_slot[2:0]``
     - out
     - its slot number, 0 for the position
   * - ``vp<v>_vtx_last``
     - out
     - last vertex beat of the meshlet in this view
   * - ``vp<v>_tri_valid``
     - out
     - a triangle is offered
   * - ``vp<v>_tri_ready``
     - in
     - the triangle is taken at this edge
   * - ``vp<v>_tri_data[31:0]``
     - out
     - the renumbered triangle
   * - ``vp<v>_tri_last``
     - out
     - last triangle of the meshlet in this view

A beat is transferred at a rising edge at which valid and ready are both high. Once valid is
high, it stays high with data, slot and last unchanged until the beat is transferred (reset
aside). Ready may change at any time.

Output of one view. For view v of a meshlet with N > v, a triangle survives if its cull bit
v is 0 and its indices are below V. The referenced vertices are those that appear as an
index of a surviving triangle. Taken in ascending order of their index, the j-th of them
(from 0) gets the new index j. For each referenced vertex, in that order, the vertex channel
carries 1 + A beats: the position of view v (slot 0), then slots 1 to A in order, where the
VD slot carries view v's copy. ``vtx_last`` is set on the last beat of the last vertex.
The triangle channel then carries the surviving triangles in their original order, each as
{8'h00, new index 2, new index 1, new index 0}, with ``tri_last`` on the last one.

A view with no surviving triangle sends nothing on either channel of its port. A meshlet
with N views sends nothing on ports N to 3.

Order. Each channel carries meshlets in input order. On a port, no triangle of meshlet m is
offered before the last vertex beat of m on that port has been transferred. Apart from
that, the two channels of a port are independent, and the four ports are independent of
each other: a port whose ready is low holds up only its own channel, and the others go on
until the slices and buffers behind them fill.

Throughput. With every ready held high, a stream of the largest meshlets gives one meshlet
every 512 cycles on each port, with no gap between the vertex beats of consecutive
meshlets.

Test access port
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - IEEE 1149.1
   * - ``tdo``
     - out
     - changes on the falling edge of ``tck``, 0 outside Shift-IR and Shift-DR and 0 as soon as
       ``trst_n`` is low

The controller follows IEEE 1149.1. TMS and TDI are sampled on the rising edge of ``tck``.
The instruction register has 4 bits, and Capture-IR loads 4'b0101. Data registers shift
towards TDO, bit 0 first.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 4'h1
     - IDCODE (selected in Test-Logic-Reset)
     - 32 bits, 32'h14D56001 (version 1, part 16'h4D56, manufacturer field 0, bit 0 set)
   * - 4'h8
     - MBIST_CTRL
     - 1 bit, start. Capture-DR loads its value, Update-DR writes it
   * - 4'h9
     - MBIST_STATUS
     - 42 bits, read only (below)
   * - 4'hA
     - ERROR_STATUS
     - 4 bits, read only, the error status bits
   * - 4'hF and every other code
     - BYPASS
     - 1 bit, Capture-DR loads 0

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - busy, a run is in progress
   * - [1]
     - done, the last run has finished, cleared when a run starts and by ``rst_n``
   * - [41:2]
     - fail, bit 2 + 5 * s + k for macro k of slice s, 0 for slices at or above ``NUM_SLICES``

Macro k of a slice: 0 and 1 are the shared-attribute banks 0 and 1, 2 and 3 the per-view
banks 0 and 1, and 4 the triangle store.

Memory BIST
-----------

A run starts when the MBIST_CTRL start bit changes from 0 to 1, as seen in the ``clk_geo``
domain, while ``test_mode`` is 1 and no run is busy. Otherwise the change is ignored. After
``rst_n`` a run needs a new change from 0 to 1, made at least 40 ``clk_geo`` cycles after
``rst_n`` rises. An earlier change may be ignored. A run tests all 40 macros at once with March
C-, on a solid background, at ``clk_geo``:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), over addresses 0 to 255
(0 to 127 for the triangle store). A fail bit is set when any read of its macro returns a
value other than the one expected. done rises no earlier than the last compare of the run.
The run takes about 2,600 ``clk_geo`` cycles. ``test_mode`` must stay at 1 until done. A run in
which it falls still ends with done, and its fail bits mean nothing.

The BIST overwrites the macros. Meshlets held in the slices while it runs complete with
undefined vertex data and triangle indices, and their order and counts stay correct, so
``test_mode`` should be raised only with the cluster idle.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - 1 shifts every scan chain
   * - ``test_mode``
     - in
     - 0 in functional mode, 1 in scan and BIST, when it holds the root clock gates open
   * - ``scan_in[SCAN_CHAINS-1:0]``
     - in
     - chain inputs
   * - ``scan_out[SCAN_CHAINS-1:0]``
     - out
     - chain outputs

``SCAN_CHAINS`` is 4 * ``NUM_SLICES`` + 6. Chains 4s to 4s + 3 run through slice s, and
chains 4 * ``NUM_SLICES`` to 4 * ``NUM_SLICES`` + 5 through the top. The TAP, the reset and
clock-crossing synchronizers stay out of the chains.

Slice interface
---------------

Every input of ``mvr_slice`` is registered inside the slice at its boundary, and every output
comes from a register. ``bc_data`` and ``bc_last``
are shared by the slices of one half of the cluster (0 to 3 or 4 to 7), and every other signal
belongs to one slice. A slice must use ``bc_data`` and ``bc_last`` only in a cycle in which its
own ``bc_valid`` is high, because at other times they may hold another slice's beat or an older
one.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_geo``
     - in
     - clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, from the top's reset tree
   * - ``bc_valid``
     - in
     - a broadcast beat is for this slice
   * - ``bc_data[255:0]``, ``bc_last``
     - in
     - the beat, as on the input stream
   * - ``bc_wake``
     - in
     - a meshlet is coming, at least two cycles before its first beat
   * - ``bc_credit``
     - out
     - one pulse for each beat taken out of the slice's input FIFO
   * - ``rv_valid``
     - out
     - a vertex return beat
   * - ``rv_data[127:0]``, ``rv_slot[2:0]``, ``rv_last``
     - out
     - as on a view port
   * - ``rv_view[1:0]``
     - out
     - the view, so the port
   * - ``rv_empty``
     - out
     - marker of a view with no surviving triangle
   * - ``rv_ready``
     - in
     - permits one beat two cycles later
   * - ``rt_valid``, ``rt_data[31:0]``, ``rt_view[1:0]``, ``rt_last``, ``rt_empty``
     - out
     - triangle return, alike
   * - ``rt_ready``
     - in
     - alike
   * - ``st_done``
     - out
     - one pulse when the meshlet has left the slice
   * - ``mbist_en``, ``mbist_ce``, ``mbist_we``, ``mbist_addr[7:0]``, ``mbist_data``,
       ``mbist_cmp``, ``mbist_clear``
     - in
     - memory BIST operation
   * - ``mbist_fail[4:0]``
     - out
     - sticky fail flag of each macro
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - in
     - scan
   * - ``scan_out[3:0]``
     - out
     - scan

The triangle return word has the view port's beat format, so ``rt_data`` bits 6, 7, 14, 15 and 22
to 31 are always 0. Each of these outputs is driven by a tie cell of its own inside the slice. The
top's netlist leaves them unconnected, so they take pins but no wires in the spine, and the word
keeps one format from the slice to the view port.

Slice choice. The distributor assigns each meshlet to a free enabled slice, round robin:
the first meshlet after reset goes to the lowest enabled slice, and each later one to the next
free enabled slice after the last one assigned. It also waits until the order queue of
every port that the meshlet uses has room. The choice is seen at the ports only through
timing, since every port returns meshlets in input order.

Broadcast. The distributor keeps eight credits for each slice, the depth of the slice's
input FIFO. A cycle with ``bc_valid`` high sends one beat and uses one credit, and each
``bc_credit`` pulse returns one. The distributor marks a slice busy when it assigns it a
meshlet. The mark clears once the slice has pulsed ``st_done`` and neither of its return
buffers at the crossbar holds a beat, so a slice holds one meshlet at a time and the crossbar
holds beats of at most one meshlet of each slice. The distributor pulses
``bc_wake`` at least two cycles before the meshlet's first beat, and then sends the L beats
of the meshlet, header included, with ``bc_last`` on the last. The header it sends is always
legal, and the beat count always matches it.

Returns. In each cycle in which ``rv_ready`` is high, the crossbar permits one beat, which
the slice may present in the cycle two later. Every cycle with ``rv_valid`` high transfers
one beat, and the crossbar must take it. The slice sends views in ascending order, all of
view v (or its marker) before any of view v + 1, and only views below N. A view with no
surviving triangle gets one beat with ``rv_empty`` and ``rv_last`` set on the vertex return
and one with ``rt_empty`` and ``rt_last`` set on the triangle return, and the crossbar
consumes both. The triangle return works alike.

``st_done`` pulses once the last return beat or marker of the meshlet has been presented on
both returns and every input beat has been taken from the FIFO. No beat of the meshlet is
presented after the cycle of the pulse.

Memory BIST bus. The BIST controller drives one operation a cycle to all slices at once,
through registers. ``mbist_en`` gives the macros to the BIST (with ``test_mode`` at 1). An
operation with ``mbist_ce`` set reads or writes (``mbist_we``) word ``mbist_addr`` of every
macro of the slice, with every bit of the write data equal to ``mbist_data``. With
``mbist_cmp`` set, the read data are compared with every bit equal to ``mbist_data``, and a
mismatch sets that macro's fail flag. The triangle store skips operations whose
``mbist_addr[7]`` is 1. ``mbist_clear`` clears the flags. The flags reach ``mbist_fail``
within six cycles of the operation at the slice's port.
