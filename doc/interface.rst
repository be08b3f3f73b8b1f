Murcia-LBS interface
====================

These notes give what is seen at the pins of ``murcia_lbs`` and ``lbs_port``
and at the register port. The function behind them is in Murcia-LBS design
plan.

Top-level pins
--------------

Port p is 0 to 3. Every port pin is sampled or driven on ``port_clkp``.

====================== ===== ======= ======================================================
Pin                    Dir   Width   Meaning
====================== ===== ======= ======================================================
``pP_rx_valid``        in    1       a beat is offered
``pP_rx_data``         in    128     beat data
``pP_rx_side``         in    12      ``{tag[9:0], dest[1:0]}``, read on the first beat
``pP_rx_ready``        out   1       the block takes the beat in this cycle
``pP_tx_valid``        out   1       a beat is offered to the MAC
``pP_tx_data``         out   128     beat data
``pP_tx_side``         out   12      ``{tag[9:0], src[1:0]}``, the same on all four beats
``pP_tx_ready``        in    1       the MAC takes the beat in this cycle
``port_clkP``          in    1       port clock, 1.0 GHz +/- 100 ppm
``port_rst_nP``        in    1       port reset, asynchronous, active low
``core_clk``           in    1       core clock, 1.0625 GHz
``core_rst_n``         in    1       core reset, asynchronous, active low
``reg_req``            in    1       register request, asynchronous
``reg_we``             in    1       write when 1, read when 0
``reg_addr``           in    12      word address
``reg_wdata``          in    32      write data
``reg_ack``            out   1       register acknowledge, from a core_clk register
``reg_rdata``          out   32      read data, stable while ``reg_ack`` is high
``scan_clk``           in    1       shift clock, 100 MHz, shift mode only
``test_mode``          in    1       1 in shift mode, selects scan_clk for every flop
``scan_en``            in    1       1 in shift mode, enables every clock gate
``scan_in``            in    76      chain inputs, 16 per partition (bits 16p to 16p+15)
                                     and 12 for the top (bits 64 to 75)
``scan_out``           out   76      chain outputs, same numbering
====================== ===== ======= ======================================================

In functional mode ``test_mode`` and ``scan_en`` must be 0.

Cell streams
~~~~~~~~~~~~

A beat is transferred in a cycle where valid and ready are both 1. A cell is
four beats. The first beat of a cell carries the sideband, and the block keeps
its own count of beats, so there is no start-of-cell pin. A source may pause
between beats of a cell and between cells. Data and sideband are don't-care on
cycles without a transfer.

- ``rx_ready`` may fall and rise in any cycle. It is low when the ingress FIFO
  has fewer than three free entries. It is low within 4 port cycles of
  ``port_rst_nP`` falling and within 8 of ``core_rst_n`` falling, stays low
  while the reset is active, and is high again within 4 port cycles of the
  port reset's release and within 11 of the core reset's.
- ``tx_valid`` stays high until the beat is taken, with data and sideband
  unchanged. It is low within 4 port cycles of ``port_rst_nP`` falling and
  stays low while that reset is active. A core reset does not lower it.
- Every cell taken at ingress is delivered once at the egress of its
  destination, unless a reset drops it as the table below says. Cells of one
  flow (source, destination) leave in the order in which they arrived. Cells
  of different sources at one output are released round-robin, and a source
  whose next cell is present waits for at most one release of each other
  source.
- The egress ``src`` field is the number of the port where the cell arrived.
  ``tag`` and the data are unchanged.
- Traffic is admissible when no output is offered more than n + 16 beats in
  any n consecutive cycles of its port clock, which is its line rate of
  128 Gb/s with bursts of up to four cells above it. At admissible load every
  output that is offered 128 Gb/s delivers at least 126.7 Gb/s, averaged over
  8 us. Longer bursts and random traffic lose no cell but get less. With
  every source at line rate, the lowest output delivered 124.6 to 126.2 Gb/s
  when each source sent rounds of one block of 8 cells to each output, in a
  random order of its own, 104 to 111 Gb/s with blocks of 16, 117 to
  125 Gb/s with a random destination for each cell and 103 to 118 Gb/s with
  runs of 1 to 4 cells to one destination. At higher load the excess waits at
  the sources, ``rx_ready`` falls, and no cell is lost.
- When a cell's beats are offered back to back and ``tx_ready`` stays high, a
  lone cell takes at most 50 ns from its first beat at rx to its last beat at
  tx, and a cell at admissible load at most 300 ns.
- An output whose ``tx_ready`` is held low stops its flows, and once its VOQs
  at the sources are full, ``rx_ready`` of those sources falls for all of their
  traffic until it drains.

Resets at the pins
~~~~~~~~~~~~~~~~~~

Both resets are asynchronous at the pins and are synchronized inside. The
minimum low time of either is 8 cycles of ``port_clk``. ``port_rst_nP`` must be
low whenever ``port_clkP`` starts or stops.

=================================== ============================================================
Event                               Outcome
=================================== ============================================================
core reset                          ``rx_ready`` of every port low. Cells in the VOQs, the banks
                                    and the pools are lost. A cell whose first beat has left the
                                    egress cell buffer is delivered whole. A cell whose beats are
                                    being loaded into the cell buffer is dropped. ``reg_ack``
                                    does not rise later than 5 core cycles after
                                    ``core_rst_n`` falls, and one already high stays high until
                                    ``reg_req`` falls
core reset in the middle of an rx   the cell is delivered whole if its first beat has not left
cell                                the ingress FIFO when the reset reaches the assembler, and
                                    is lost with the VOQs if its last beat has. Otherwise its
                                    later beats are dropped up to the next first beat and it
                                    counts once in ``DROP_p`` after the reset
port reset P                        ``rx_ready`` and ``tx_valid`` of port P low. Beats in P's
                                    FIFOs and egress cell buffer are lost. A cell cut at ingress
                                    is dropped and counted. Cells for P that arrive at P's
                                    resequencer during the reset are discarded and counted.
                                    Cells from P already in the VOQs are still delivered. The
                                    other ports carry on at their full rate
all resets together                 every cell and beat in the block is lost, a cell half taken
                                    at rx included, and no drop is counted, so every counter
                                    reads 0 after the reset. The next beat taken at rx starts a
                                    cell
first cycle after a reset           every pin behaves as after a long idle time, but for a
                                    ``reg_ack`` kept high through a core reset, which falls after
                                    ``reg_req``. A beat offered with ``rx_valid`` in the first
                                    cycle where ``rx_ready`` is high is taken
=================================== ============================================================

Counters of cells dropped do not count beats lost in a FIFO or cell buffer at
a port reset.

Register port
-------------

The register port is a four-phase handshake, asynchronous to every clock of
the block.

1. The master sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raises
   ``reg_req``. It holds all four until it sees ``reg_ack`` high.
2. The block synchronizes ``reg_req`` into core_clk with two flops, captures
   the other inputs, performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid before ``reg_ack`` rises and stays stable while
   ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master starts the next access only after
   it sees ``reg_ack`` low.

An access takes at most 16 core cycles from the synchronized request to
``reg_ack``, plus the synchronizer. ``reg_ack`` rises only while ``reg_req`` is
high, and falls at most 4 core cycles after ``reg_req`` falls at the pin.

A core reset leaves ``reg_ack`` and ``reg_rdata`` as they are while the
synchronized ``reg_req`` is high. An access whose ``reg_ack`` has risen is
therefore not served again, and its ``reg_ack`` stays high until the master
lowers ``reg_req``. A request that a core reset meets before its ``reg_ack``
rises is served after the reset, and its ``reg_ack`` rises at most 15 core
cycles after ``core_rst_n`` rises at the pin. A register master need do
nothing about a core reset.

A COR read that a core reset meets before its ``reg_ack`` rises returns what
the counter has gathered since the reset. The sum rule below holds between any
two core resets, with each COR read counted in the interval in which its
``reg_ack`` rises.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Every address not listed reads 0 and ignores
writes. Release 1.1 (register map revision 2) adds the COR aliases of the
counters and the ID value 32'h4C42_5302; releases 1.0 and 1.0.1 (revision 1)
have neither and read 0 at 0x020 to 0x02F.

=========================== ========== ====== ========================================================
Address                     Name       Access Content
=========================== ========== ====== ========================================================
0x000                       ID         RO     32'h4C42_5302 (32'h4C42_5301 in releases 1.0 and 1.0.1)
0x001                       SCRATCH    RW     any value, 0 after core reset
0x002                       SLOT       RO     ``{28'b0, slot[1:0], beat[1:0]}`` of ``cnt``, two
                                              cycles before ``reg_ack`` rises
0x010 + 4p                  IN_p       RC     cells of port p written whole into a VOQ
0x011 + 4p                  OUT_p      RC     cells of port p released to its egress buffer
0x012 + 4p                  DROP_p     RC     cells of port p cut at ingress or discarded at egress
0x013 + 4p                             RO     0
0x020 + 4p                  IN_COR_p   COR    the value of IN_p, which the read clears
0x021 + 4p                  OUT_COR_p  COR    the value of OUT_p, which the read clears
0x022 + 4p                  DROP_COR_p COR    the value of DROP_p, which the read clears
0x023 + 4p                             RO     0, writes ignored
=========================== ========== ====== ========================================================

``cnt`` is the top's slot counter. It is 0 in the cycle that starts at the
fourth rising edge of core_clk after ``core_rst_n`` rises at the pin (the fifth
if the release falls within the synchronizer's setup time of an edge), and
counts up by one every cycle.

RC registers are 32-bit counters that read their value and clear on a write
(the data written is ignored). They wrap at 2^32 and are 0 after core reset.
A port reset does not clear them. A clear in the same cycle as an increment
leaves the counter at the increment, which is 1 or, for DROP_p when a cut and
a discard meet, 2. An RC read returns the value at a cycle between the
synchronized request and ``reg_ack``, and increments in that window may or may
not be included. An RC read never clears.

A COR read returns the counter's value up to the cycle of its clear and leaves
the counter at that cycle's increment (0, 1 or 2), so no increment is lost or
counted twice. Between two core resets, the values of any sequence of COR
reads of a counter plus one final read add up exactly to the events counted
over that time. A write to a COR address clears the counter as a write to its
RC address does and returns nothing. The aliases share the counters with the
RC addresses, so RC writes and COR reads may be mixed, and each clears.

Register bus latency
~~~~~~~~~~~~~~~~~~~~

The top's register unit reaches each partition's counter unit over ``rb_*``.
The latency is fixed by four registers: the top's ``rb_*`` output register,
the partition's pin register, the counter unit's read register and the top's
``rb_rdata`` input register. From the edge at which ``rb_valid`` leaves the
top (E0), the access reaches the counter unit at E1, the counter unit loads
its read register and, for a write, clears the counter at E2, and the top's
input register holds the value before the clear after E3. One cycle later
the partition's read register already holds the cleared value. A COR read is
therefore issued to the partition as a write, and ``reg_rdata`` is loaded
from the input register at exactly E4. An RC read waits two more cycles and
loads ``reg_rdata`` at E6.

Partition pins
--------------

``lbs_port`` has its port pins on the north edge and its fabric pins on the
south edge. Every fabric, flow-control and register-bus pin is registered
inside the partition, and the top registers its side too.

====================== ===== ======= =========================================================
Pin                    Dir   Width   Meaning
====================== ===== ======= =========================================================
``port_clk``           in    1       port clock
``port_rst_n``         in    1       port reset, asynchronous
``rx_*``               both          as ``pP_rx_*`` at the top
``tx_*``               both          as ``pP_tx_*`` at the top
``core_clk``           in    1       core clock (scan_clk in shift mode)
``core_rst_n``         in    1       core reset, synchronous to core_clk, from the top's tree
``fab_tx_valid``       out   1       a beat towards the first crossbar
``fab_tx_data``        out   128     beat data
``fab_tx_hdr``         out   16      ``{tag, seq, dest}``, held on all four beats
``fab_rx_valid``       in    1       a beat from the second crossbar
``fab_rx_data``        in    128     beat data
``fab_rx_hdr``         in    16      ``{tag, seq, src}``, valid on beat 0
``fab_beat``           in    2       beat number that ``fab_tx`` must hold in this cycle
``fab_room``           in    4       room per output at the bank met in the next slot
``crd_in``             in    4       bit d: one credit granted by destination d
``crd_out_valid``      out   1       this destination grants one credit
``crd_out_src``        out   2       the source that receives it
``want_out``           out   4       bit d: more cells wait for d than credits are held
``want_in``            in    4       bit s: source s wants credits from this destination
``rb_valid``           in    1       register bus access
``rb_we``              in    1       write (clear) when 1
``rb_addr``            in    2       0 cells in, 1 cells out, 2 cells dropped, 3 zero
``rb_rdata``           out   32      the counter named by the last access, every cycle
``test_mode``          in    1       shift mode clock select
``scan_en``            in    1       scan enable, clock gate enable
``scan_in``            in    16      chain inputs
``scan_out``           out   16      chain outputs
====================== ===== ======= =========================================================

The fabric phase rules are in Murcia-LBS design plan, Phase at the partition.
In short, beat 0 leaves on ``fab_tx`` in a cycle where ``fab_beat`` is 0, beat 0
arrives on ``fab_rx`` in a cycle where ``fab_beat`` is 3, and ``fab_room`` is
read in the cycle where ``fab_beat`` is 1.

Cycles in the table are core cycles at the partition's pins, and cycle n is
the cycle in which the input is at its pin.

========================================= ===============================================================
From                                      To
========================================= ===============================================================
beat 3 of a cell taken at rx              the cell counts in its VOQ and in ``IN_p`` within 6 cycles of
                                          the port_clk edge that takes the beat, when no earlier beat
                                          waits in the ingress FIFO
a pulse on ``crd_in[d]`` in cycle n       the credit is first used by the decision whose ``fab_room``
                                          is read in the first cycle after n with ``fab_beat`` 1,
                                          which is cycle n + 1 to n + 4
``want_in[s]`` high in cycle n            a loan to s on ``crd_out`` in cycle n + 2, when the credit
                                          manager may lend to s (Murcia-LBS design plan, Resequencer)
a change of VOQ d's cells or credits      ``want_out[d]`` one cycle later, which is cycle n + 3 for a
                                          pulse on ``crd_in[d]`` in cycle n
========================================= ===============================================================

While ``core_rst_n`` is low at the partition's pin, and in the first cycle after
it rises, the partition ignores ``fab_rx_valid``, ``crd_in``, ``want_in`` and
``rb_valid``, together with the beats, headers and addresses that they
qualify. ``fab_beat`` and ``fab_room`` are sampled in every cycle.

Requests that meet
------------------

================================================ ============================================
Meeting                                          Outcome
================================================ ============================================
two sources' cells for one output in one bank    both are queued, in slot order
two ready sources at one resequencer             round-robin, each waits for at most one
                                                 release of the other
cut-through cell and a queued cell for one       the queued cell leaves first
output
a grant from each of four destinations to one    all four are counted in that cycle
source
a release and a grant for one source             both are counted, the sum is unchanged
counter clear and increment in one cycle         the counter holds the increment
COR read and increment in one cycle              the read returns the count before the clear,
                                                 the counter holds the increment
register access and core reset                   an acknowledged access is not served again,
                                                 one not yet acknowledged is served after the
                                                 reset (Register port)
register access and port reset                   served, counters are not cleared
port reset and a cell in flight at ingress       the cell is dropped and counted
port reset and a cell in flight at egress        cells in the FIFO and buffer are lost,
                                                 cells arriving at the pool are discarded
core reset and a cell in flight at ingress       as for a core reset in the middle of an rx
                                                 cell (Resets at the pins)
core reset and a cell in flight at egress        a cell in the buffer that is complete is
                                                 delivered whole, a loading one is dropped
================================================ ============================================
