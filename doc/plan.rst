Murcia-LBS design plan
======================

Murcia-LBS is a two-stage load-balanced switch for one fabric plane. It moves
64-byte cells between four 800G port slices. Each port partition queues the
cells that arrive from its MAC by destination and spreads them, one cell per
slot, over four middle banks in the top. Each bank queues by output and
delivers to the destination partition, which puts every source's cells back in
order before they leave to the MAC.

The core runs at 1.0625 GHz (941 ps in the SDC). A port moves one cell every
four core cycles, which is 136 Gb/s against the 128 Gb/s that its MAC offers.
The block is built from one hardened partition, ``lbs_port``, placed four
times as ``u_port0`` to ``u_port3``, and the top, ``murcia_lbs``. The
partition has no port-number strap, so the four copies are identical. The top
adds the source number to every cell.

This plan is the specification. Port and register behaviour that a
verification engineer needs is in the interface notes (Murcia-LBS interface,
all sections). The design review table is kept in Murcia-LBS design review.

Cells, beats and headers
------------------------

A cell is four 128-bit beats in consecutive cycles. The port streams carry a
12-bit sideband that is read on the first beat of each cell. At ingress it is
``{tag[9:0], dest[1:0]}`` and at egress ``{tag[9:0], src[1:0]}``. The tag is
carried through unchanged.

Inside the block a cell travels with a 16-bit header.

======== ======= ==================================================
Bits     Field   Meaning
======== ======= ==================================================
15:6     tag     copied from the ingress sideband
5:2      seq     sequence number of the flow (source, destination)
1:0      port    destination towards the banks, source after them
======== ======= ==================================================

A flow is the pair (source, destination). Cells of one flow are delivered in
the order in which they arrived at the source. Cells of different flows have
no order between them.

Slots and the fabric pipeline
-----------------------------

A slot is four core cycles, one beat a cycle. The top's slot counter
``cnt = {slot[1:0], beat[1:0]}`` counts up by one every cycle and starts at
zero on the first cycle after core reset. In slot t, input i meets middle bank
(i + t) mod 4 at the first crossbar, and output k meets bank (k + t) mod 4 at
the second. Both crossbars turn in the same sense, so the four cells of a
frame that find empty queues wait the same number of slots and leave in order.

The table gives the register that holds beat b of a cell of slot t in each
cycle. The value of ``cnt`` in that cycle is given too, because every select
and every control decision in the top is keyed to it.

===== ======================================= ========================== ==================
Cycle Register                                Place                      ``cnt``
===== ======================================= ========================== ==================
-3    assembler decision (beat 0 only)        partition i                {t-1, 0}
-2    VOQ macro read address                  partition i                {t-1, 1} + b
-1    VOQ macro read data                     partition i                {t-1, 2} + b
0     ``fab_tx`` output register              partition i, south edge    {t-1, 3} + b
1     ``xb1_in[i]``                           strip, below partition i   {t, b}
2     bank write register (after 4:1 select)  bank j, at the macro pins  {t, b} + 1
3     bank macro holds the beat               bank j                     {t, b} + 2
3     bank read address register              bank j                     {t, b} + 2
4     bank macro read data                    bank j                     {t, b} + 3
5     bank read-data register                 bank j, at the macro pins  {t, b} + 4
6     ``xb2_out[k]``                          strip, below partition k   {t, b} + 5
7     ``fab_rx`` input register               partition k, south edge    {t, b} + 6
8     resequencer pool macro holds the beat   partition k                {t, b} + 7
===== ======================================= ========================== ==================

The first crossbar selects during cycle 1, so bank j takes input
(j - slot) mod 4 with the slot of ``cnt``. The second crossbar selects during
cycle 5, four cycles later, when ``cnt`` already shows slot t + 1. It therefore
uses ``slot - 1``, and output k takes bank (k + slot - 1) mod 4 (finding R1). A
cell from port i to port i meets its output in the same slot, and each beat is
read from the bank macro one cycle after it is written.

A cell that meets its slot is in the resequencer pool 8 cycles after it is on
``fab_tx``. The resequencer is sized for 9, and the spare cycle is kept for
one repeater stage on the strip if placement needs it. A cell from input i to
output k otherwise waits (i - k) mod 4 slots in an empty bank queue, and
longer behind other cells.

Phase at the partition
~~~~~~~~~~~~~~~~~~~~~~

The partition has no slot counter. The top sends ``fab_beat[1:0]``, registered
on both sides of the boundary, so that in every cycle the partition's input
register holds the beat number that ``fab_tx`` must hold in that cycle. The top
drives its output register with ``cnt.beat + 3``. As a consequence:

- beat 0 of a departing cell is on ``fab_tx`` in the cycle where
  ``fab_beat`` is 0,
- the assembler decides for a slot in the cycle where ``fab_beat`` is 1, three
  cycles before beat 0 is on ``fab_tx``,
- beat 0 of an arriving cell is in the ``fab_rx`` register in the cycle where
  ``fab_beat`` is 3, and beats 1 to 3 follow in the next three cycles.

Room at the banks
~~~~~~~~~~~~~~~~~

The top sends each partition ``fab_room[3:0]``, bit k set when the bank that
the partition meets in its next slot may take one more cell for output k. The
top computes the mask for input i in every cycle, for bank
(i + slot + 2) mod 4, and registers it. The partition's input register holds
the value computed when ``cnt.beat`` was 2, two cycles earlier, in its decision
cycle. At that time the bank already knows the cell of slot t - 2 (its header
was in the bank write register in the cycle before), but not the cell of slot
t - 1, which is still inside the partition of input i + 1 and whose
destination is unknown. Room for output k is granted only while

    ``count[j][k] + 1 <= 3``

where ``count[j][k]`` is the number of cells that bank j holds or has been
given for output k. The count goes up in the cycle after beat 0 of a cell for k
is in the bank write register and goes down when the bank decides to send the
head cell for k. With the unknown cell of slot t - 1 and the cell sent, a queue
never holds more than 4 of its 8 places (finding R2). Banks always drain, one
cell per output every four slots, so a wait for room is bounded.

The limit is set by the balance between the banks, not by their size. A flow
at line rate puts one cell a bank round into each bank's queue for its output,
and each of those queues sends one cell a round. A cell from another source
that joins one of these queues, for example a cell from port k to port k that
arrives in the slot that serves k, therefore stays as a backlog until the busy
flow skips that bank. Every fourth cell of the flow then waits one more round
of 16 cycles, and the resequencer holds the flow's later cells behind it. Once
the flow is short of credits, its idle slots follow the returning credits and
fall on another bank, so the backlog is never cleared. With a limit of 7 such
backlogs reached 4 to 6 cells in ``test=mix``, and outputs 0, 1 and 3 missed
their rate.

At 3 a source sends only into a queue that it sees holding at most two cells,
so a busy flow skips a bank with a deeper backlog and the backlog drains. A
source at offset (i - k) mod 4 = 3 still counts its own previous cell, which
leaves in the slot after the decision. A limit of 2 would make such a flow skip
for every cell of another source in its queues. When a quarter of the output's
cells come from another source, that costs more slots than the 8 in 136 that a
port has spare.

Bank read and cut-through
~~~~~~~~~~~~~~~~~~~~~~~~~

Bank j serves output (j - slot) mod 4 in each slot. It decides in the cycle
where ``cnt`` is ``{t, 1}``, and loads its read address register for beat 0 at
the end of that cycle. A cell for that output whose beat 0 is in the bank write
register in the same cycle is counted by a bypass, so an arriving cell for an
empty queue leaves in its own slot. The head cell's four beats are read in the
cycles ``{t, 2}``, ``{t, 3}``, ``{t+1, 0}`` and ``{t+1, 1}``.

Units of the partition
----------------------

========================== =========================== ==========================================
Instance                   Module                      Function
========================== =========================== ==========================================
``u_ingress``              ``lbs_async_fifo``          port_clk to core_clk, ``FIFO_DEPTH`` beats
``u_assembler``            ``lbs_frame_assembler``     VOQs, frames, credits, sequence numbers
``u_reseq``                ``lbs_resequencer``         pool, valid map, in-order release, credits
``u_egress``               ``lbs_async_fifo``          core_clk to port_clk, ``FIFO_DEPTH`` beats
``u_counters``             ``lbs_port_counters``       cells in, out and dropped, register bus
========================== =========================== ==========================================

Ingress FIFO
~~~~~~~~~~~~

``u_ingress`` holds ``FIFO_DEPTH`` beats of 141 bits (128 data, 12 sideband and
a first-beat flag) in flops. The write side is in the port domain and the read
side in the core domain. Each side keeps a binary pointer and a Gray copy of it
in a register, and takes the other side's Gray pointer through a two-flop
synchronizer. Pointers count modulo 2 x ``FIFO_DEPTH``. A depth that is not a
power of two uses the middle 2 x ``FIFO_DEPTH`` codes of an n-bit reflected
Gray code (n = ceil(log2(2 x DEPTH))), that is, pointer value p is sent as
``gray(p + (2^n - 2 x DEPTH) / 2)``. The first and last of these codes differ
in the top bit only, so every step, including the wrap, changes one bit.

The rx pins go straight into a register in the port domain, and the beat is
written into the FIFO from that register in the next cycle. ``rx_ready`` comes
from a register. It is set for the next cycle only if the FIFO has room for the
beat in the pin register, the beat that may be accepted in this cycle and one
more, so three free entries are needed.

The pointer round trip sets the depth that holds line rate. Stage by stage,
in the order in which a freed entry becomes a new accepted beat:

======================================================= ======================
Stage                                                   Time
======================================================= ======================
core reads an entry, read pointer register updates      1 core cycle
read pointer through two synchronizer flops             2 to 3 port cycles
write side computes room, ``rx_ready`` register          1 port cycle
MAC sees ``rx_ready`` and drives the beat, pin register  1 port cycle
beat written, write pointer register updates            1 port cycle
write pointer through two synchronizer flops            2 to 3 core cycles
core sees the beat and reads it                         1 core cycle
Total                                                   about 9 to 11 ns
======================================================= ======================

At line rate a beat arrives every port cycle, so the FIFO must hold every beat
of one round trip. Depths of 10 and more hold line rate with margin, 8 holds it
with the three-entry ready rule only while the core drains at once, and 6 does
not. The FIFO unit test measures it at each depth (finding m2), and
``FIFO_DEPTH`` is chosen from the cell count within 6 to 12 as the budget
section says.

A port reset clears the FIFO by a handshake. The clear request is the port
reset, seen in each domain through its own synchronizer. Each side stops its
transfers at once and holds its pointers and its synchronized copy of the other
side's pointer at zero for as long as it sees the request (finding m4).

Frame assembler
~~~~~~~~~~~~~~~

``u_assembler`` keeps one virtual output queue (VOQ) of 8 cells for each
destination in a fixed quarter of a 32-cell buffer. The buffer is two
``lbs_regfile_128x64`` macros, the low and high halves of a beat at address
``{dest[1:0], cell[2:0], beat[1:0]}``. Tags are held in flops beside it.

Ingress. The assembler reads beats from ``u_ingress`` into an input register
and writes them into the VOQ of the destination that the first beat names. A
cell counts in its VOQ once beat 3 is written. A first beat for a full VOQ
waits at the head of the FIFO, which holds up every later cell of that port.
Beats that arrive without a cell in progress and without the first-beat flag
are dropped up to the next first beat, and the cut cell is counted once as
dropped. A first beat in the middle of a cell, and a port reset in the middle
of a cell, drop the partial cell and count it.

Frames. Each VOQ cuts its cells into frames of four from its head. A frame ends
after its fourth cell leaves, or when the VOQ empties. A frame is full when all
of its remaining cells are in the VOQ. Full frames enter a first-come order
list (eight places) in the order in which they became full, and leave it when
their last cell leaves. A VOQ always sends its head cell, so cells of a flow
leave in order whatever the frame rules pick.

Decision. In the cycle where ``fab_beat`` is 1 the assembler picks at most one
cell for the coming slot. A VOQ d is eligible when it holds a cell, holds a
credit for d, and ``fab_room[d]`` is set. The pick is

1. the oldest entry of the full-frame list whose VOQ is eligible, else
2. round-robin among eligible VOQs that hold no full frame (partial frames,
   finding R3).

A frame whose next cell can't send is passed over for that slot, so a
destination short of credits or room holds up only its own VOQ (finding R8).
At the pick the assembler takes one credit for d, stamps the cell with the
destination's next sequence number (a 4-bit counter per destination), and
starts the macro read. Beat 0 is on ``fab_tx`` three cycles later.

Demand. ``want_out[d]`` is set, registered, while VOQ d holds more cells than
the assembler holds credits for d and it holds fewer than two credits for d.
A busy flow thus keeps its borrowed credits in flight rather than in hand, and
the credits that it holds when its traffic stops are few.

Resequencer
~~~~~~~~~~~

``u_reseq`` holds a shared pool of 32 cells in two macros, at address
``{entry[4:0], beat[1:0]}``. A valid map in flops keeps
``{valid, src[1:0], seq[3:0], tag[9:0]}`` for each entry, and one expected
sequence number is kept for each source.

Arrival. Beat 0 of an arriving cell takes a free entry, and the four beats are
written to it in four cycles. The entry becomes valid when beat 3 is written.
The credit rule below guarantees a free entry for every arriving cell, so the
resequencer never refuses a cell and the second crossbar has no back-pressure.

Head advance. In one cycle the resequencer looks up, for every source s, the
valid entry with ``src == s`` and ``seq == expected[s]``, picks one ready source
round-robin, frees its entry, increments ``expected[s]``, and returns the
cell's credit to the credit manager. In normal operation it does this only
when the egress cell buffer has a free slot, and the four beats are read from
the pool into that slot in the next four cycles. While the port's egress is
in reset (the port reset as seen in the core domain) it discards the head cell
instead, counts it as dropped, and returns its credit (finding R7). Discards
need no buffer slot.

Egress cell buffer. Released cells wait in a buffer of three cells in flops
(``lbs_cell_buffer``) that only sends complete cells to ``u_egress``. A slot
is free, loading or full. The oldest full slot drains beat by beat into the
egress FIFO whenever it has room. The buffer is cleared by the port reset
alone. A core reset abandons a loading slot, whose cell the core reset has cut,
and leaves full and draining slots to finish, so a cell that has started to
leave towards the MAC always leaves whole (finding R5 and the second review's
first case). Three slots keep one cell draining, one full and one loading. A
single slot would take at least eight cycles a cell (68 Gb/s), because its
next load could start only after the drain.

Credit manager. The destination holds the credit state of its 32 pool
entries (``lbs_credit_manager``). Each source is given four credits for each
destination at reset, and the other 16 are lent on demand.

- ``granted[s]`` counts the credits given to source s and not yet returned by a
  head advance or a discard. It is 4 for every source after core reset, and
  ``free`` is 16.
- In each cycle the manager may grant one credit, as ``crd_out_valid`` with
  ``crd_out_src``. It grants to a source below its four reserved credits first,
  round-robin. Otherwise it lends to a source with ``want_in[s]`` set and
  ``granted[s] < 16``, round-robin. Every grant needs ``free > 0``.
- A source is lent at most one credit in any four cycles, which is as fast as
  it can send. ``want_in`` is eight to ten cycles old when it is seen, so
  without this pace a source whose demand has just ended would still be lent
  a credit in every one of those cycles.
- A source never holds more than 16 credits for one destination, which keeps
  the sequence numbers of a flow in flight within the 4-bit range.

The sum of ``granted`` never exceeds 32, so the pool can't overflow (finding
R4). Because a returned credit is granted again by the manager, the reserved
credits of an idle source refill within a cycle of each return.

Lent credits that a source holds when its traffic to a destination stops stay
with it until it sends there again, since there is no path to give them back.
The message model reaches this state. The pace and the age of ``want_in``
bound them. At most three loans can follow one sample of ``want_in`` (8 to 10
cycles old against a pace of 4), so a source whose VOQ is empty holds at most
three lent credits beside its four reserved ones, which the message model
proves at its own sizes. A flow that starts later still finds at least seven
credits to borrow besides its own four, enough for the 35-cycle loop of an
empty fabric. The rule on credits in hand keeps a busy flow's loans in flight,
and the model can't show more of it with its two-cell VOQs.

Egress FIFO
~~~~~~~~~~~

``u_egress`` is the same module at 140 bits (data and ``{tag, src}``), written
in the core domain from the cell buffer and read in the port domain into the
tx registers at the north pins. ``tx_valid`` and ``tx_data`` come straight from
those registers. Both sides of ``u_egress`` are cleared by the port reset
alone, through the same handshake as ``u_ingress``.

Counters and register bus
~~~~~~~~~~~~~~~~~~~~~~~~~

``u_counters`` holds three 32-bit counters for the register port. Cells in
count cells that are written whole into a VOQ. Cells out count head advances in
normal operation. Cells dropped count ingress cells that were cut and egress
cells that were discarded, so it can rise by two in one cycle. A write to a
counter clears it. A clear in the same cycle as an increment leaves the counter
at the increment (finding m6). The counters are read over ``rb_*`` as the
interface notes say.

Releases 1.0 and 1.0.1 have register map revision 1 (ID 32'h4C42_5301), with
the RC addresses alone. Revision 2 (ID 32'h4C42_5302) adds a clear-on-read
(COR) alias of every counter at 0x020 + 4p to 0x022 + 4p. It was planned as
release 1.1, ECO ``atomic_read`` on the routed 1.0 top, which is deferred
(section ECO atomic_read). Only the top's ``lbs_regs`` changes.
The partition already returns the value before the clear on ``rb_rdata`` after
a write access, since its read register and the counter load at the same edge.
A COR read is issued to the partition as a write, and ``lbs_regs`` loads
``reg_rdata`` from its input register three cycles after ``rb_valid`` leaves
(the interface notes, Register bus latency), against five for an RC read. The
COR decode comes from the captured address and the capture reuses the wait
counter with a lower start value, so no register is added and the scan chains
stay as they are.

Units of the top
----------------

========================== =========================== ==========================================
Instance                   Module                      Function
========================== =========================== ==========================================
``u_slot``                 ``lbs_slot_counter``        ``{slot, beat}``, phase and room indices
``u_xbar_in``              ``lbs_crossbar``            ``xb1_in`` registers, 4:1 select per bank
``u_bank0`` .. 3           ``lbs_middle_bank``         two macros, 8-cell queue per output, room
``u_xbar_out``             ``lbs_crossbar``            4:1 select per output into ``xb2_out``
``u_regs``                 ``lbs_regs``                register port, synchronizers, map
``u_rst``                  ``lbs_reset_tree``          core reset synchronizer and distribution
``u_clk_mux``              ``lbs_clock_mux``           scan_clk onto the core_clk tree in shift
``u_port0`` .. 3           ``lbs_port``                the partitions
========================== =========================== ==========================================

Each bank keeps one 8-cell queue for each output in a fixed quarter of its two
macros, at address ``{output[1:0], cell[2:0], beat[1:0]}``, and holds
``{src, seq, tag}`` for each place in flops. The source number written into
the descriptor is the input that the first crossbar selected.

The top routes flow control between the partitions. A grant from destination
k to source s (``crd_out`` of partition k) becomes ``crd_in[k]`` of partition
s. Bit d of ``want_out`` of partition s becomes bit s of ``want_in`` of
partition d. Each of these, ``fab_room``, ``fab_beat`` and the register bus are
registered once on each side of the boundary.

Every macro is ``fakeregfile_128x64`` behind ``lbs_regfile_128x64``. It has a
write port and a registered read port (218 ps after the read clock), 50 ps of
setup and hold, and only a typical timing view. Both of its clock pins take
core_clk, its write mask is tied high, and the two macros of a pair take the
low and high 64 bits of a beat at one address.

Flow control and order
----------------------

Three rules carry the protocol.

- End-to-end credits. A cell leaves the assembler only with a credit from its
  destination. The destination's credit manager holds four credits for each
  source and lends the other 16 to sources with waiting cells, so the pool of
  32 entries is never oversubscribed. A cell's entry is freed at its head
  advance, and its credit is granted again from there.
- Bank room. A cell for output k is sent to a bank only while
  ``count + 1 <= 3`` for k at that bank, so no bank queue overflows and the
  queues of one output stay level across the banks.
- Frames. Full frames are served first-come, partial frames only from VOQs
  with no full frame, and a frame that can't send in a slot is passed over.

No cycle of waits exists. The resequencer never blocks the banks, banks always
drain, and an assembler that can't send to one destination sends to another.
An egress that is held off stops the release, so credits for that port stop
returning. Its VOQ at each source then fills, and the next cell for that port
at the head of ``u_ingress`` holds that source's ingress, so ``rx_ready`` falls
for all of its traffic until the port drains (finding m1). While a port's
egress is in reset, its resequencer discards and returns credits, so a port in
reset holds up nobody.

Credit loop
~~~~~~~~~~~

================================================ ===========
Step                                             Core cycles
================================================ ===========
assembler decision to beat 0 on ``fab_tx``       3
``fab_tx`` to pool write                         8
wait in an empty bank queue for the output       0 to 12
pool write of beat 3 to valid                    3
head advance                                     1
grant by the credit manager                      1
grant through the top to the assembler           4
slot alignment at the assembler                  0 to 3
Total without queueing                           20 to 35
================================================ ===========

One flow alone needs a cell every 4 cycles, so it needs one credit for each 4
cycles of its loop, nine at 35 cycles. With four reserved credits a lone flow
borrows the rest. The first review kept eight fixed credits, which cover 32
cycles. The second review found that a second source which puts a cell into a
bank queue ahead of a busy flow delays that flow by a whole bank round of 16
cycles, and eight credits then cost it three slots in seventeen (120 Gb/s).
With lending the busy flow holds up to 16 credits, which cover 64 cycles.

Each cell of backlog in one bank queue adds a round of 16 cycles to the loop
of the busy flow. The room limit keeps the backlog that a source sees to two
cells, one of which is the flow's own at offset 3, so the loop stays within
23 + 4 x offset + 32 cycles (63 at offset 2) and 23 + 12 + 16 = 51 cycles at
offset 3. The 16 credits therefore cover the worst standing backlog.

Clocks, modes and resets
------------------------

=============== ==================================== ============ =======
Clock           Source and pin                       SDC period   Modes
=============== ==================================== ============ =======
``core_clk``    chip clock generator, south edge     941 ps       func
``port_clk0-3`` MAC of port p, north edge            999.9 ps     func
``scan_clk``    chip test controller, south edge     10 ns        shift
=============== ==================================== ============ =======

In shift mode ``test_mode`` and ``scan_en`` are 1. The top's root mux puts
scan_clk on the core_clk tree and so on each partition's ``core_clk`` pin.
Inside the partition a second mux puts that pin on the port_clk tree, so every
flop shifts on scan_clk. The partition's shift SDC creates ``scan_clk`` on its
``core_clk`` port. At the top, where the partitions' views show the port tree's
root at their ``port_clk`` pins, the shift SDC creates a second clock with
scan_clk's edges, ``scan_clk_port``, on those four pins. Its source latency at
each pin is the clock's arrival at the same partition's ``core_clk`` pin plus
the port registers' mean insertion from that pin through the port-clock mux,
which the partition's abstract stage measures at each corner and writes beside
the views. The sign-off and hand-off SDCs carry the same latency.

The port tree is longer than the core tree, so in shift mode the port
registers trail the core registers. In the partition F5 the port registers'
mean lay 44, 65 and 104 ps after the core registers' mean at FF, TT and SS.
No shift-mode path from a port pin reaches a port register's D input, because
every scan flop is stitched with its SE on ``scan_en``, and in shift mode the
flop's scan mux passes SI. The cells' timing models check D whatever SE is, so
both levels' shift SDCs cut the checks at D of every scan flop whose SE
simulates to 1 under the mode's case analysis. That selection is the
structural proof of the exception, and the scan shift simulation, which shifts
a pattern through every chain with ``scan_en`` at 1 and fails on a flop that
takes D, is its assertion. Without the cut, the shift-mode repair buffered the
port inputs for those D checks: 897 hold cells at the partition's tree stage
in F5 against 16 with it (F7), and in F6 three hold buffers on ``tx_ready``
ahead of its fan-out cost 35.7 ps of setup at SS.

The partition's timing views keep the functional checks at its input pins, so
the top would still repair shift-mode hold for them. The abstract stage
therefore lists every partition input whose functional hold paths all end at
D pins that the cut above deselects (306 of the 327 inputs of CR1's partition:
the MAC inputs, ``tx_ready``, the fabric, flow-control and register-bus inputs
and ``core_rst_n``), and the top's shift SDC cuts the checks at those view
pins. The list follows from the same case analysis, so the proof and the
assertion are the same as for the cut inside the partition. Without it, CR1's
top added 802 hold cells in the tree stage's shift round and 267 in the routed
one, mostly on the MAC inputs, which then ran past the top's 40 ps of input
budget at SS.

The MAC inputs among those pins are captured at the view on ``scan_clk_port``.
In shift mode the top times the MAC's inputs against ``scan_clk_port``, as it
times them against the port clock in functional mode, so every path that the
cut removes lies inside one clock, and the proof and assertion above cover it.
CR2's top timed them against ``scan_clk``: the cut then left 568 crossings
from ``scan_clk`` to ``scan_clk_port`` with no bound, and the sign-off
command's check of constrained crossings failed on them. A bound does not
serve there: the limits allow ``set_max_delay`` up to one core period, and
those pins' input delays, counted from the top registers' mean arrival of
``scan_clk`` (about 500 ps at SS), put the paths 505 ps past it.

Port and core clocks are asynchronous.
Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one core
period at most, with ``set_false_path -hold``, and no clock groups are used.

OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with
``scan_en`` held by case analysis the flops behind the clock gates would go
untimed in shift mode. The flow's shift-mode hold repair therefore holds the
scan flops' own SE pins at 1 and leaves ``scan_en`` free at the gates.

Resets are active low, enter through synchronizers, and are synchronous after
that, because ASAP7 scan flops have no reset pin.

- ``core_rst_n`` is synchronized once in the top by two flops. It then passes
  two more register stages to every core_clk flop, in the top (two stages in
  ``u_rst``) and in the partitions (one stage in the top, one at the partition
  pin), so every core unit leaves reset on the same edge.
- ``port_rst_nP`` is synchronized in partition P's port domain, and separately
  into its core domain.

What each reset does alone:

================== =========================================================================
Reset              Effect
================== =========================================================================
core reset         Clears the slot counter, banks, crossbars, register block, assemblers,
                   resequencers, credit state and counters. Cells in the top and in the
                   VOQs and pools are lost. ``rx_ready`` is held low. ``reg_ack`` does not
                   rise, and ``reg_ack`` and ``reg_rdata`` keep their values while the
                   synchronized ``reg_req`` is high. The FIFOs, the egress cell buffer's
                   full slots and the tx side are left alone, so a cell that has started
                   towards the MAC leaves whole.
port reset P       Clears both FIFOs of port P by the handshake, the egress cell buffer and
                   the rx and tx registers. ``rx_ready`` and ``tx_valid`` are low. The
                   assembler drops a cell cut at ingress. The resequencer discards the
                   cells released for P and returns their credits. Other ports carry on.
================== =========================================================================

After a core reset the port side's beat count is still running, so the
assembler drops the later beats of a cell whose first beat it took before the
reset up to the next first-beat flag and counts the cell once. A register
request that a core reset meets before its ``reg_ack`` rises is served after
the reset, and an acknowledged one is not served again (finding R6).

Minimum lengths
~~~~~~~~~~~~~~~

A reset must be seen for at least one cycle by every flop it clears, after the
worst synchronizer delay, and both sides of each FIFO must see a port reset at
the same time for the handshake to clear it.

============= ================= =============================================================
Reset         Minimum low time  Reason
============= ================= =============================================================
core_rst_n    8 port_clk cycles sync (3 core) and two stages, then 2 port cycles for the
                                ``rx_ready`` hold and one cycle of overlap
port_rst_nP   8 port_clk cycles sync into both domains (3 cycles each) with 2 cycles of
                                overlap of the two clear requests
============= ================= =============================================================

``port_rst_nP`` must be low whenever ``port_clkP`` stops or starts (finding m5).
core_clk runs whenever any reset is released.

Floorplan
---------

The partition is sized from the first synthesis for 54% utilization (cells,
taps and macros over the core), which gave a core of 93.26 by 89.10 um and a
block of 95.42 by 91.26 um. Ingress flows down its
west half and egress up its east half.

::

   north:  rx pins ......... port_clk ......... tx pins
          | ingress FIFO                egress FIFO |
          |[FA]  assembler          resequencer [RS]|
          |[FA]  logic              logic       [RS]|
          | fab_tx regs     core_clk     fab_rx regs|
   south:  fab_tx pins ..... flow control, rb .. fab_rx pins

The assembler's macros stand one above the other, flush with the west edge and
mirrored (MY) so that their pins face east. The resequencer's pair stands on
the east edge in R0 with pins facing west. Both pairs start at the south edge.
Signal routing is M1 to M6. The grid has M1 and M2 rails, M5 and M6 straps and
M6 pins, and M5 straps over the macros' M4 supply pins.

The top is 407.97 by 181.17 um, set by the partition's block size, the
channels and the strip. A band of rows along the north edge holds the
port buffers, and the four partitions sit in a row below it with plain 6 um
channels. A strip about 80 um tall along the south edge holds the banks and the
crossbars. Bank j sits under partition j, its two macros back to back and flush
with the south edge (R0 on the west, MY on the east), so that the low and high
halves face outward. Each ``xb1_in`` group sits under its partition's
``fab_tx`` pins and each ``xb2_out`` group under its ``fab_rx`` pins. The clock
root, the register block and the reset synchronizer sit at the middle of the
south edge.

Bank cut. Every cut across the strip carries eight 144-bit buses, about 1,160
wires, and the partitions' register buses, on M4 and M6. The cut through a
bank is the narrowest, because the macros block M1 to M4 over 33.6 um. An 80 um
strip leaves about 2,070 tracks there, so the buses take about 60% (finding
R9). A global route of the floorplan with the buses alone confirms it before
placement.

The top routes M1 to M7 with one M7 track in three blocked over the whole die
for the other planes' striping buses. M8 and M9 carry power and reach the
partitions' M6 pins through M7. The IR-drop analysis feeds the top at points on
its M9 straps about 50 um apart, as the chip's bumps would.

The partitions draw about four fifths of the top's power, so the path from the
feed points down to their M6 pins sets the top's drop. The grid is built for
it:

============================== ============================================ ==================================
Layer                          Straps                                       Reason
============================== ============================================ ==================================
M9                             1.92 um, a pair every 50 um                  the kit's widest M9 is 2 um
M8                             1.44 um, VSS and VDD 1.0 um apart, a pair    a pair straddles each feed row, so
                               every 4.943 um (a ninth of the feed rows'    every feed point has M8 of both
                               spacing)                                     nets under it
M7 over partitions and macros  one free track (0.032 um) each, a pair in    shortens the current's run along
                               every group of free tracks (0.192 um), in    the partitions' M6 pins and
                               grids of the top's own over each partition   carries each bank macro's 7.4 mW
                               and bank macro
M7 elsewhere                   one free track each, a pair every 1.344 um,  joins M8 to the strip's M6
                               to the die's edge
M5, M6 over the bank macros    M5 0.216 um every 1.08 um, M6 0.288 um       carry each bank macro's 7.4 mW
                               every 2.7 um
M5, M6 elsewhere               M5 0.12 um every 5.4 um, M6 0.288 um every   feed the strip's rows
                               10.8 um
============================== ============================================ ==================================

With 1.6 um straps on M9 and M8, M8 at 21.6 um and M7 at 5.4 um, the drop was
4.4% at TT on the vectorless power. Each of the three layers took part of it,
and the partitions' grid halo had cut the strip's last row off its M5 straps.

Clock plan
~~~~~~~~~~

Macro clock pins are tapped early on the register tree, sized at the FF corner
(about 30 ps) against the macros' 50 ps hold, and a hold buffer is budgeted on
every macro input that this leaves short (findings m9, m10). Skew figures count
registers, and the macros' offset is stated beside them. The top's own
registers are balanced against the partitions' internal insertion delay, so
that partition registers and the top registers that face them see the same
clock.

Every register hangs on a leaf buffer. The tree builder can leave a register
on a net one level above the leaves, beside the leaf buffers that net drives,
where it is clocked a leaf buffer's delay ahead of the others. The partition's
tree stage moves each such register onto the nearest leaf buffer's net on the
same net before the tree's timing repair, so that it keeps its clock and gating
(one register in the layout F4, which alone took the skew at SS from 49 to
81 ps).

The top's tree is built in this order:

- The tree builder makes the tree of the top's own registers, with the macro
  and partition clock pins taken off the net, and the root mux then stands at
  the ``core_clk`` pin with a root buffer beside it.
- An H-tree of SLVT buffers about 60 um apart (a stem into the strip, a bar to
  the middle of each pair of partitions, a branch to each clock pin) reaches the
  four partition pins with the same wire and the same number of stages. Its
  delay adds to the partitions' own insertion delay, so it is kept short.
- A chain of buffers at the root of the register tree delays the top's
  registers until their mean arrival at TT meets the partitions' pins plus the
  partition's own mean latency, read from the partition's timing views. The
  trunk is then hung on the chain where that match is closest. The SLVT trunk
  slows less than the RVT register trees from FF to SS, so a tree balanced at
  TT leaves the partitions a little early at SS and a little late at FF, about
  half the drift of one balanced at either end.
- Each macro is hung, through a buffer of its own, on the tap within 50 um that
  comes nearest 30 ps ahead of the registers' mean at FF.

The partition's timing views keep ``core_clk`` propagated, so the top sees its
insertion delay, and ``port_clk`` ideal. ``write_timing_model`` sets the
derates aside, and the top's cell derates reach no check arc, so the abstract
stage measures every setup and hold value of the partition's inputs again with
the 5% derates in place and writes those into the view (on F5 the plain values
read hold into the partition 8.6 ps too kindly at FF and setup 17 ps at SS). The
view keeps one arc per output, from the late paths, so the top's early derate
on the partition's arcs is 0.95 times the smallest early-to-late ratio over the
outputs, which the abstract stage writes beside each view (0.92 to 0.93 on F5,
about 10 ps of hold at FF out of the partition). These two replace the late
derate of 1.06 that the top's ECO rounds alone once applied. The views still
see a sharp edge at every pin, where the top's clock driver and the 53 um net
to the partition's root buffer give a real one, which leaves paths out of the
partition about 3.5 ps better at SS than flat timing reads them. The port budget counts from the mean
arrival at the port registers, which the top can't see inside the view, so the
view gives the port pins' arcs as if every port register were clocked at that
mean, within half the port tree's skew.

A budget at a top pin counts from the mean arrival at the top's own registers.
That is the insertion delay that the chip's tree balances against at the
``core_clk`` pin, and it is what the top's sign-off measures, since it sees the
partitions only through their views. The partitions' registers are balanced
to the same mean within the clock-tree budget; in the layout TF7 their means
lay 12 to 16 ps earlier at SS (489.6 to 493.2 ps against the top's 505.2 ps). Flat timing of the hierarchy counts the top's port
budgets from the same mean, the top's registers alone.

Budgets
-------

============== ======================================================================
Item           Plan
============== ======================================================================
Cells          about 20,000 per partition and 15,000 in the top, counted at the first
               synthesis, with ``FIFO_DEPTH`` then set within 6 to 12. The first
               synthesis gave 16,895 at depth 8 and 18,976 at depth 12, so
               ``FIFO_DEPTH`` is 12, and 15,469 in the top
Macros         24 (4 per partition, 8 in the top)
Timing         setup at SS (0.63 V, 100 C), hold at SS, TT and FF, both modes, 5% OCV,
               uncertainty 30 ps setup and 8 ps hold. Macro delays at SS are the
               typical view scaled by 1.5, and their figures are estimates
Port interface 400 ps input and output delay of port_clk, BUFx4 driver, 4 fF load, at the
               top's pins. The partition closes its port paths against 440 ps, since
               the top's port buffer (BUFx2, 30 ps at SS) and wire lie between
Clock tree     core_clk skew 80 ps in a partition and 100 ps across the hierarchy,
               insertion 350 ps in a partition and 595 ps from the root
Hold buffers   under 8% of standard-cell area at each level
Vt             RVT base, LVT and SLVT for the resizer, SLVT at most 32% of cells
IR drop        3% per rail over both levels, 1% in the partition and 2% at the top,
               with 1.5 mW per macro
Scan           chains of at most 700 flops, inside one level and one clock domain
============== ======================================================================

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. A later RTL
change needs a reason from a report, a review or a failing test, named in its
commit message. The last change before the freeze came from sign-off's gate
simulation from all ones, where the bank's overflow assertion fired before the
first reset had acted. The check now starts after the first reset, and
synthesis removes assertions before it starts.

ECO atomic_read
---------------

Release 1.1 changes only ``lbs_regs`` and is made as an ECO on the routed 1.0
top, whose RTL, constraints and flow stay as they are. It is deferred: its
patch is written against release 1.0's ``lbs_regs``, which release 1.0.1
replaced, so the ECO's rules run only at ef09596 and the derivation below is
1.0's. The patch
``eco/atomic_read.patch`` is applied to a copy of the sources, and the partition's
1.0 database, GDS and views serve 1.1 unchanged.

The registers whose next state changes are found by an equivalence proof of
the two versions of ``lbs_regs``, cut only at registers: ``reg_rdata``
(32 bits), ``rb_valid`` (4), ``rb_we`` (4), ``rb_addr`` (8) and ``wait_count``
bits 1 and 2. Synthesis merges the equal bits of ``rb_we`` and ``rb_addr``, so
41 flops of the top take a new next-state function. Their fan-in cones in the
synthesized patched RTL hold 324 cells and read 218 nets (register outputs and
ports) of the routed top.

==================== ========== =============================================================
Figure               Estimate   Derivation
==================== ========== =============================================================
cells added          324        the cones' cells, copied whole
nets rerouted        560        one output net for each new cell, the 218 nets that gain a pin,
                                and the nets of the old cones that keep some pins
==================== ========== =============================================================

The ECO's sign-off configuration holds each figure to twice its estimate (648
cells and 1,120 nets). The estimate is an upper bound: a net of a new cone
whose truth table over its leaves (at most 16) equals that of a net of the
routed top with the same leaves is taken from that net, so fewer cells are
copied and most nets of the registers by the partitions keep their wires.
The old cones' gates that drive nothing once the registers take their new
cones are removed, with the fill cells where the new cells stand. The new
cells are legalized with every other cell locked. Only the changed nets, and
the signal nets whose M1 or M2 wiring covers a new cell's pins, are routed, on
the design's signal layers, in a session where every other net is special
wiring that the router can't move, and their wires are then put into the
database. Timing is read in both modes at every corner at the end.

Verification
------------

The reference model, the two Murphi models and this plan come before the RTL.
The self-checking top-level testbench is written from this plan and the
interface notes alone, never from the RTL. Its runs are listed in the test
plan below, and every serious review finding has a run.

========================= ==================================================================
Run                       What it shows
========================= ==================================================================
``test=workload``         full offered load of admissible traffic, ``FIGURE egress_gbps``
``test=perm``             a permutation at each offset (i - k) mod 4 at full load, rate (R8)
``test=identity``         port i to port i at full load, the 8-cycle path (R1)
``test=hot``              one hot output with a bank-overflow assertion (R2, R4)
``test=order``            two sources at line rate to one port, order (R3)
``test=backpressure``     egress held off, all sources to one port (R4, m1)
``test=light``            light load with partial frames
``test=mix``              port 3 sends 15/16 to port 0, port 0 1/16 to itself (second review)
``test=resets``           each reset alone mid-traffic, core reset in each beat of rx and tx
                          cells and each cycle of a buffer load (R5)
``test=hold``             one port held in reset while the others run at full load (R7)
``test=reset_all``        all resets together at their minimum length from a random state,
                          and a reset in each cycle of a crossing transfer
``test=regs``             register accesses, one in the first cycle after each reset, a reset
                          in each phase of the handshake and a sweep of resets after the
                          acknowledge, with ``reg_ack`` rising only while ``reg_req`` is high
                          (R6, E1, m6)
``test=cor`` (1.1)        COR reads of every counter of every port under traffic, whose sums
                          and a final read equal the scoreboard's counts, with increments met
                          by a clear; a COR write; RC reads that stay non-destructive; the
                          handshake reset sweep at a COR address; the ID of revision 2
========================= ==================================================================

The FIFO unit test runs ``lbs_async_fifo`` at depths 6, 8, 10 and 12 at line
rate with 100 ppm offsets, outside the sign-off bench.
