Murcia-LBS integration notes
============================

Murcia-LBS reaches the chip as one hard block, ``murcia_lbs``. Inside it the
hardened partition ``lbs_port`` is placed four times in a row along the north
edge (``u_port0`` to ``u_port3``, all R0), and the bank strip with its eight
macros runs along the south edge. The MACs connect on the north edge, straight
above their partitions, and the chip's clock, register master and test
controller on the south edge. Function, pins and registers are in
Murcia-LBS interface and Murcia-LBS design plan.

The figures in these notes are from CR3, the release run of 1.0, which built
both levels in one ``make signoff SIGNOFF_RELEASE=1`` from a fresh checkout
of e463429, from its two sign-off runs (both release runs) and own checks,
and from ``make hold-account`` and ``make handoff-check`` on its databases.
CR3's partition is the earlier clean runs CR1's and CR2's to the figure, so
figures named CR1 or CR2 at the partition hold for CR3 too, and CS1 is the
sign-off run that first recorded them. CR3's top differs from CR2's in the
fixes that followed CR2's top sign-off (the shift-mode timing of the MAC's
inputs and the grid stage's removal of 302 V7 cuts outside their M8 strap).
Figures that CR3 did not measure again keep the run that made them (TF6, the
top on the partition's earlier layout F5, and its sign-off run TS6). The
figures hold for these layouts only.

Release 1.0.1 is CR6: both levels built again at 2826612, whose only design
change is the top's ``lbs_regs``. CR6's partition printed CR3's figures at
every stage and in its sign-off run, so every partition figure here stands
for 1.0.1 too. CR6's top was built from synthesis on, on the same floorplan,
grid and pins. Where a top figure below names CR6, it is release 1.0.1's; a
top figure that names CR3 or an earlier run is release 1.0's, and CR6 did not
measure it again.

Outlines
--------

============ ======================= =========== ============================= =====
Level        Die (um)                Area (um2)  Core (um)                     Run
============ ======================= =========== ============================= =====
lbs_port     95.364 x 91.26          8,702.9     93.204 x 89.10                CR1
murcia_lbs   407.754 x 181.17        73,872.8    405.594 x 177.93              CR3
============ ======================= =========== ============================= =====

In TF6 the partitions stand at x = 4.128, 105.504, 206.88 and 308.256 um with
their south edges at y = 82.35 um, 101.376 um apart with channels of 6.012 um.
The LEF of each level is an abstract of class BLOCK whose occupied layers are
blocked whole. Signal pins are M5 shapes of 0.024 by 0.240 um at the die's
edge. Pin positions below are the centres of the pins along the edge, from
the die's west edge, and a bus runs from bit 0 in the west to its last bit in
the east.

Pins of lbs_port
~~~~~~~~~~~~~~~~

The MAC side is the north edge. The port pins lie in the partition's port
order, the rx group in the west half and the tx group in the east half, with
``port_clk`` and ``port_rst_n`` between them (CR1, the abstract
``lbs_port.lef`` of the views, unchanged from F5's hand-off).

====================== ====== ===== ================= ======
North edge             Dir    Pins  x (um)            Pitch
====================== ====== ===== ================= ======
``rx_valid``           in     1     1.980
``rx_data[0:127]``     in     128   2.316 to 41.916   0.312
``rx_side[0:11]``      in     12    42.204 to 45.660  0.314
``rx_ready``           out    1     45.948
``port_clk``           in     1     47.532
``port_rst_n``         in     1     47.820
``tx_valid``           out    1     49.404
``tx_data[0:127]``     out    128   49.692 to 89.292  0.312
``tx_side[0:11]``      out    12    89.628 to 93.036  0.310
``tx_ready``           in     1     93.372
====================== ====== ===== ================= ======

The south edge faces the strip. ``fab_tx`` leaves in the west and ``fab_rx``
arrives in the east, under the assembler and the resequencer.

====================== ====== ===== ================= ======
South edge             Dir    Pins  x (um)            Pitch
====================== ====== ===== ================= ======
``fab_tx_valid``       out    1     1.980
``fab_tx_data[0:127]`` out    128   2.220 to 31.980   0.234
``fab_tx_hdr[0:15]``   out    16    32.220 to 35.724  0.234
``rb_valid``           in     1     36.924
``rb_we``              in     1     37.164
``rb_addr[0:1]``       in     2     37.356 to 37.596  0.240
``rb_rdata[0:31]``     out    32    37.836 to 45.084  0.234
``fab_beat[0:1]``      in     2     45.324 to 45.564  0.240
``fab_room[0:3]``      in     4     45.804 to 46.524  0.240
``crd_in[0:3]``        in     4     46.764 to 47.436  0.224
``crd_out_valid``      out    1     47.676
``crd_out_src[0:1]``   out    2     47.916 to 48.156  0.240
``core_clk``           in     1     48.396
``core_rst_n``         in     1     48.636
``want_out[0:3]``      out    4     48.876 to 49.548  0.224
``want_in[0:3]``       in     4     49.788 to 50.508  0.240
``test_mode``          in     1     50.748
``scan_en``            in     1     50.940
``scan_in[0:15]``      in     16    51.180 to 54.732  0.237
``scan_out[0:15]``     out    16    54.924 to 58.476  0.237
``fab_rx_valid``       in     1     59.628
``fab_rx_data[0:127]`` in     128   59.868 to 89.628  0.234
``fab_rx_hdr[0:15]``   in     16    89.868 to 93.372  0.234
====================== ====== ===== ================= ======

No pin lies on the east or west edge. The supply pins are the partition's M6
straps, 17 for each net, 0.288 um wide and 93.204 um long, every 5.4 um from
y = 1.977 um (VDD) and y = 1.593 um (VSS). The top reaches them with its M7
straps.

Pins of murcia_lbs
~~~~~~~~~~~~~~~~~~

The four port interfaces lie on the north edge in port order, each straight
above its partition's pins, 4.128 um east of the partition's own positions.
Port 0 is listed, and port p lies 101.376 um x p further east (TF6).

====================== ====== ===== ================= ======
North edge, port 0     Dir    Pins  x (um)            Pitch
====================== ====== ===== ================= ======
``p0_rx_valid``        in     1     6.108
``p0_rx_data[0:127]``  in     128   6.444 to 46.044   0.312
``p0_rx_side[0:11]``   in     12    46.332 to 49.788  0.314
``p0_rx_ready``        out    1     50.076
``port_clk0``          in     1     51.660
``port_rst_n0``        in     1     51.948
``p0_tx_valid``        out    1     53.532
``p0_tx_data[0:127]``  out    128   53.820 to 93.420  0.312
``p0_tx_side[0:11]``   out    12    93.756 to 97.164  0.310
``p0_tx_ready``        in     1     97.500
====================== ====== ===== ================= ======

Port 1 starts at 107.484 um, port 2 at 208.860 um and port 3 at 310.236 um,
and ``p3_tx_ready`` is the last pin, at 401.628 um. The south edge carries the
core clock, the register port and the test pins in one group at the middle of
the die, all at a pitch of 0.288 um.

====================== ====== ===== ==================
South edge             Dir    Pins  x (um)
====================== ====== ===== ==================
``core_clk``           in     1     170.028
``core_rst_n``         in     1     170.316
``reg_req``            in     1     170.604
``reg_we``             in     1     170.892
``reg_addr[0:11]``     in     12    171.180 to 174.348
``reg_wdata[0:31]``    in     32    174.636 to 183.564
``reg_ack``            out    1     183.852
``reg_rdata[0:31]``    out    32    184.140 to 193.068
``scan_clk``           in     1     193.356
``test_mode``          in     1     193.644
``scan_en``            in     1     193.932
``scan_in[0:75]``      in     76    194.220 to 215.820
``scan_out[0:75]``     out    76    216.108 to 237.708
====================== ====== ===== ==================

The chip feeds the top on its M9 straps, eight for each net, 1.92 um wide and
177.948 um long, every 50 um from x = 14.600 um (VDD) and x = 11.080 um (VSS).
The M7 straps end in pin squares of 0.032 um at the north and south edges,
302 for each net on the north edge and 246 (VSS) and 245 (VDD) on the south
edge (CR3's outline report). The IR-drop figures assume no feed at them.

Clocks at the pins
------------------

=============== ============== ============ ======================================================
Clock           Pin            SDC period   Driven by
=============== ============== ============ ======================================================
``core_clk``    south edge     941 ps       the chip's clock tree, in functional mode
``port_clk0-3`` north edge     999.9 ps     the MAC of each port, 1.0 GHz +/- 100 ppm
``scan_clk``    south edge     10 ns        the chip's test controller, in shift mode only
=============== ============== ============ ======================================================

Port and core clocks are asynchronous, and no clock of the block needs a phase
relation to another.

core_clk
~~~~~~~~

The chip's tree balances against the insertion delay from the top's
``core_clk`` pin to the registers behind it. Across the hierarchy, the
partitions' registers included, it is as follows, with a BUFx4 driving the pin
as the SDC assumes (``make check-clock_tree`` in CR6).

====== ================== ================= ================= ===============
Corner All 26,228 flops   Mean              Top's own 5,272   Mean
====== ================== ================= ================= ===============
SS     479.9 to 550.2 ps  514.1 ps          479.9 to 540.4 ps 510.8 ps
TT     341.4 to 403.3 ps  374.8 ps          341.4 to 386.1 ps 365.7 ps
FF     263.1 to 322.1 ps  297.6 ps          263.1 to 303.9 ps 283.6 ps
====== ================== ================= ================= ===============

The skew across the hierarchy is 70.3 ps at SS, 61.9 ps at TT and 59.0 ps at
FF against 100 ps (CR3, release 1.0: 70.6, 42.6 and 40.2 ps). The top's timing views keep ``core_clk`` propagated, so a
chip-level timer sees this delay through them. Measured in each view's own
session, with a sharp edge at the pin, the top's registers have a mean of
505.5 ps at SS, 362.5 ps at TT and 281.6 ps at FF (``murcia_lbs_*_clock.rpt``
of the hand-off, CR6).

Inside the top, each partition's ``core_clk`` pin is reached at 243.4 to
248.2 ps at SS, 183.4 to 187.5 ps at TT and 151.1 to 155.0 ps at FF (TF6's
finish report). The partition's own registers follow its pin by 262.4 to
308.6 ps at SS (mean 278.0), 181.2 to 215.5 ps at TT (mean 193.5) and 136.4 to
163.9 ps at FF (mean 146.9), with a BUFx4 at the pin (CR1's finish report). Its
views give the means as 242.1, 173.0 and 134.2 ps with a sharp edge, and the
top's tree is balanced against those (``lbs_port_clock.rpt``, CR1).

port_clk0 to port_clk3
~~~~~~~~~~~~~~~~~~~~~~

Each MAC supplies its port's clock at 1.0 GHz +/- 100 ppm and its reset. The
port budget of the plan holds at the top's pins: 400 ps of input and output
delay at most and 0 ps at least, counted from the port clock's edge at the
mean port register (the SDC's reference pin), with a BUFx4 driving every
input and 4 fF on every output. The MAC's side of each path thus has 400 ps of
the 999.9 ps period for its clock-to-output and wire at our inputs, and must
capture our outputs within 400 ps before the next edge. It can't change an
input before that edge at our registers, and must not need hold time after it
at its own.

The edge that these budgets count from reaches the port registers through the
top's wire (7.1 ps at SS, 4.5 ps at TT and 3.4 ps at FF, TF6's finish report)
and the partition's port tree (334.0 to 351.4 ps at SS, mean 344.1; 226.0 to
240.2 ps at TT, mean 232.8; 164.8 to 179.6 ps at FF, mean 171.6, CR1's finish
report). A MAC that launches on its own copy of the clock must balance that
copy against about 351 ps at SS, 237 ps at TT and 175 ps at FF from our pin
(TF6's wire with CR1's port tree), or count the difference inside its 400 ps.

The partition closes its port paths against 440 ps, the other 40 ps being the
top's port buffer and wire. The top's ECO stage ``8_3_eco`` takes out hold
buffers that put a MAC input past those 40 ps at SS. In CR1 it found 1,063 of
them on all 568 MAC inputs, put there by the top's shift-mode hold repair of
functional checks at the partitions' input pins, which shift mode never uses,
and stopped. The top's shift constraints now cut those hold checks (see
scan_clk and shift mode), and in CR2, CR3 and CR6 no MAC input carries a hold buffer
before its partition's pin (``flow/mac_hold.tcl`` on the finished top) and the stage
printed ``budget: every port input within its budget``. Functional flat
timing of CR6 meets setup at SS with +4.20 ps to spare, at ``scan_out[12]``
(CR3: +13.01 ps). The
MAC holds its port clock low in shift mode and holds ``port_rst_nP`` low while
the clock starts or stops.

scan_clk and shift mode
~~~~~~~~~~~~~~~~~~~~~~~

In shift mode the root mux ``u_clk_mux`` puts ``scan_clk`` on the core_clk
tree. The top's registers then see it at 486.6 to 549.0 ps at SS (mean 515.3),
349.2 to 390.3 ps at TT (mean 368.7) and 271.0 to 306.9 ps at FF (mean 285.5),
10.7, 6.7 and 4.5 ps later than core_clk (TS6). The partitions' ``core_clk`` pins
carry it in, and inside each partition the port-clock mux
``u_port_clk_mux.u_mux`` drives the port tree from that pin, so every flop
shifts on ``scan_clk``. In the partition's sign-off run the port registers are
then clocked 366.3 to 383.8 ps after its ``core_clk`` pin at SS (mean 376.4),
98.4 ps after the mean of its core registers, 62.1 ps after it at TT and
42.3 ps after it at FF (CS1).

Both muxes are plain AO22 cells with a static select, so ``test_mode`` changes
only while ``core_clk``, ``scan_clk`` and the four port clocks are low. The
test controller holds ``scan_clk`` low outside shift mode, and the chip holds
``core_clk`` low while the chains shift.

In shift mode the top's constraints clock each partition's ``port_clk`` pin,
where the view shows the port tree's root, at the arrival of ``scan_clk`` at the
same partition's ``core_clk`` pin plus the port registers' mean insertion from
that pin through the port-clock mux. The abstract stage measures that insertion
at each corner and writes it beside the views
(``lbs_port_shift_clock.rpt``). On CR1 it is 344.5, 237.4 and 177.7 ps at SS,
TT and FF, 102.4, 64.4 and 43.5 ps after the core registers' mean. The
hand-off SDCs of the top carry the resulting latency as numbers. Both levels'
shift SDCs cut the checks at the D input of every scan flop whose SE is held
at 1, since the scan mux then passes SI, and every scan flop is stitched. The
views keep the functional checks at the partition's pins, so the abstract
stage also lists the inputs whose functional hold paths all end at such D pins
(``lbs_port_shift_cut.rpt``, 306 of the 327 inputs on CR1), and the top's shift
SDC cuts the checks at those pins of every partition. The MAC's inputs are
timed against ``scan_clk_port`` in shift mode, the clock that captures them at
the views, with the functional budgets, so the cut lies inside one clock (CR2
timed them against ``scan_clk``, and the cut left those crossings unbounded).
A chip-level timer that reads the views in shift mode needs the same
exceptions.

Routing and power
-----------------

The partition routes its signals on M2 to M6 and the top on M2 to M7. M8 and
M9 carry power only. One M7 track in three is kept free over the whole top for
the other planes' striping buses: the top holds a routing obstruction 0.030 um
wide on every third M7 track, on the track grid's first track at x = 0.016 um
and every 0.192 um after it, over the full height of the die (2,124 tracks,
CR3). The chip may route on those tracks across the block.

The top's grid, the reworked one, as the outline report reads it from CR3's
hand-off:

====== =============== ============ ================================ ===============================
Layer  Direction       Width (um)   Straps for each net              Pitch
====== =============== ============ ================================ ===============================
M9     vertical        1.92         8, VDD from x = 14.600 um,       50 um
                                    VSS from x = 11.080 um
M8     horizontal      1.44         36, VSS from y = 3.409 um,       4.943 um, a ninth of the feed
                                    VDD from y = 5.849 um            rows' spacing
M7     vertical        0.032        2,003 shapes; a pair every       1.344 um over the whole die, and
                                    1.344 um, VSS from x = 1.232 um, a pair in every group of free
                                    VDD from x = 1.296 um            tracks (0.192 um) over the
                                                                     partitions and bank macros
M6     horizontal      0.288        22                               10.8 um in the core, 2.7 um over
                                                                     the bank macros
M5     vertical        0.12 and     75 of 0.12 um; 52 (VDD) and 56   5.4 um in the core, 1.08 um over
                       0.216        (VSS) of 0.216 um                the bank macros
====== =============== ============ ================================ ===============================

Each M7 strap is one free M7 track wide, VSS on the first free track of a group
of three and VDD on the second, and one track in three stays reserved
everywhere. The M7 straps cross the partitions' M6 pins and carry their
current down from M8 (runs/murcia_lbs_ir.rst gives the three attempts that led
to this grid).

The IR-drop figures assume the chip's bumps feed the top at 32 points on each
net, four along each M9 strap at y = 24.395, 68.882, 113.368 and 157.856 um,
each a square as wide as the strap (``signoff/murcia_lbs_sources.toml``). The
analysis ties each point to the grid through 1 ohm, which holds about 6 mV of
the top's drop. A sparser feed raises the top's figure. The partition is fed
at its 17 M6 pin shapes on each net.

The plan allows 3% of the supply per rail over both levels, 1% in the
partition and 2% at the top, with each macro drawing 1.5 mW. The own check
``ir_drop`` holds to that at TT (0.70 V), with a vectorless power for the
standard cells. The top's figure is measured down to the partitions' M6 pins,
and the stacked figure adds the partition's own drop to it.

==================================== ====== ================= ================= ======================
Part                                 Limit  VDD               VSS               Run
==================================== ====== ================= ================= ======================
``lbs_port``, own check              1%     0.72% (5.05 mV)   0.81% (5.69 mV)   ``ir_drop`` in CR3
``murcia_lbs`` to the partitions     2%     0.88% (6.14 mV)   0.80% (5.63 mV)   ``ir_drop`` in CR3, CR6
both levels stacked                  3%     1.60% (11.19 mV)  1.62% (11.33 mV)  ``ir_drop`` in CR3, CR6
``lbs_port``, sign-off               1%     0.66% (4.6 mV)    0.69% (4.8 mV)    CR3 (as CS1, CR2)
``murcia_lbs``, sign-off             2%     1.50% (10.5 mV)   1.27% (8.9 mV)    CR3's top sign-off run
``murcia_lbs``, sign-off             2%     1.39% (9.7 mV)    1.27% (8.9 mV)    CR6's top sign-off run
==================================== ====== ================= ================= ======================

The own check draws 28.14 mW in a partition and 142.07 mW in the whole top at
TT (vectorless, CR3; 142.38 mW in CR6). The sign-off command adds the locked 1.5 mW to each
macro's own view power instead of taking 1.5 mW as the whole, about 7.4 mW a
macro, on a workload power of 234.6 mW; the reworked grid carries that charge
within the top's 2% (CR3), where the earlier grid read 4.30% (TS6). CR3's grid
stage removed the 302 V7 cuts that CR2's grid still held, which joined the
bank grids' M7 strap ends to an M8 strap through a 17 nm overlap; the top's
sign-off drop on VSS moved from 1.25% (CR2) to 1.27%.

Resets
------

Both resets are asynchronous and active low at the pins and are synchronized
inside, after which they are synchronous, since the ASAP7 scan flops have no
reset pin. Their inputs are bounded to one core period inside the block and
have no hold check (the SDC's ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``).

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 44

   * - Reset
     - Synchronized
     - Minimum low
     - Alone it
   * - ``core_rst_n``
     - by two flops in the top (``u_rst``), then two more stages to every
       core_clk flop
     - 8 cycles of port_clk
     - clears the slot counter, banks, crossbars, register block, assemblers,
       resequencers, credits and counters, holds ``rx_ready`` low, keeps a
       ``reg_ack`` that is high until ``reg_req`` falls, and leaves the FIFOs,
       the egress buffer's full slots and the tx side alone
   * - ``port_rst_nP``
     - in partition P's port domain and, separately, in its core domain
     - 8 cycles of port_clk
     - clears both FIFOs of port P, its egress buffer and its rx and tx
       registers, holds ``rx_ready`` and ``tx_valid`` low, and lets the other
       ports run on

The rules for the chip:

- Hold each reset low for at least 8 cycles of ``port_clk`` while the clocks
  run. The lengths cover the synchronizers and, for a port reset, the overlap
  that both sides of each FIFO need to clear it.
- Keep ``port_rst_nP`` low whenever ``port_clkP`` starts or stops, and keep
  ``core_clk`` running whenever any reset is released.
- Use either reset alone or all of them together. The bench covers each reset
  alone mid-traffic and all of them together at their minimum length
  (``test=resets``, ``test=hold`` and ``test=reset_all``).
- After shift mode the registers hold the shifted pattern, so functional
  operation starts again with both resets.

Register port
-------------

The register port is the four-phase handshake of Murcia-LBS interface,
Register port, on the south edge and asynchronous to every clock of the block.
The master sets ``reg_we``, ``reg_addr`` and ``reg_wdata``, then raises
``reg_req`` and holds all four until it sees ``reg_ack`` high. The block takes
``reg_req`` through two core_clk flops, captures the other inputs only after
that, and raises ``reg_ack`` from a core_clk register at most 16 core cycles
after the synchronized request. ``reg_rdata`` is valid before ``reg_ack``
rises and stays stable while it is high. The master then lowers ``reg_req``,
the block lowers ``reg_ack``, and the next access starts only after the master
sees ``reg_ack`` low.

For the chip this means that the inputs need no timing relation to any clock
of the block, only the order above, since every input is bounded to one core
period (941 ps) from the pin inside the block. The master must synchronize
``reg_ack`` before it reads ``reg_rdata``, whose paths to the pins are bounded
in the same way. An access that a core reset meets before its ``reg_ack``
is served after the reset, and one already acknowledged is not served again,
so the master need do nothing about a core reset (Murcia-LBS interface,
Register port).

Releases 1.0 and 1.0.1 have register map revision 1 (ID 32'h4C42_5301), and
only 1.0.1 keeps an acknowledge through a core reset as above. Revision 2 (ID
32'h4C42_5302), with the clear-on-read aliases of the counters at 0x020 + 4p to
0x022 + 4p, is not in any release yet, so chip software reads the ID first and
uses the aliases only on revision 2. The top's pins are the same in every
revision.

Scan
----

============ ========= ============================================ ============== ===================
Level        Chains    Lengths                                      Flops on       Clock in function
                                                                    chains
============ ========= ============================================ ============== ===================
lbs_port     16        0 and 1: 674, 2: 673, 3 to 15: 403           7,260          0 to 2 ``port_clk``,
                                                                                   3 to 15 ``core_clk``
murcia_lbs   76        16p to 16p + 15: partition p's chains,       34,312         ``core_clk``, and
                       64 to 74: 440, 75: 432                                      the partitions' own
============ ========= ============================================ ============== ===================

The lengths are those of CR1's scan stage at both levels. Every chain has at
most 700 flops and lies in one level and one clock domain. Each SDFHx1 stage
inverts, so a chain of even length comes out uninverted. The top's chains
come out on ``scan_in`` and ``scan_out`` 0 to 75 of the south edge, bits 16p to
16p + 15 for partition p and 64 to 75 for the top's own flops.

``make scan-shift`` shifts every chain of each level's finished database,
with the partition's finished netlist in each partition at the top, and holds
each traced chain to this table and to the flop order of the stitched
database. On CR6's finished databases every chain of both levels shifted and
matched the table and the stitched order (CR3's run shifted the placed
databases only).

Shift mode is ``test_mode`` 1 and ``scan_en`` 1 with ``scan_clk`` at 100 MHz.
Only that state and the functional state (both 0) are timed, so the test
controller raises ``test_mode`` first, with every clock low, and ``scan_en``
after it, and on the way out lowers ``scan_en`` first and ``test_mode`` last.
A capture cycle with ``test_mode`` 1 and ``scan_en`` 0 is in neither SDC and is
not timed. In shift mode every scan pin is timed against ``scan_clk`` with
400 ps of input and output delay at the top's pins, counted from the top
registers' mean.

Hold buffers
------------

Hold buffers are the instances that carry the flow's hold prefix ``hold``
(``route(hold_prefix)``). ``make hold-account`` counts them in each level's
finished database, follows each one through the buffers after it to the pins
that are not buffers, and sorts it by those loads: macro inputs first, then
scan inputs (SI pins), then boundary inputs when the chain starts at an input
port, and other paths. It then reads the worst hold of each mode and corner
from the sign-off run of that database, whose report must name the database's
checksum among its inputs. The account of CR3's two levels with CR3's release
sign-off runs (CR2's account gave the same figures), and of CR6's top with
its sign-off run, all of which passed:

============ ======= ======= ========================== ======= =========== ============ ==========
Level        Run     Buffers Area                       Macro   Scan inputs Boundary     Other
                                                        inputs              inputs
============ ======= ======= ========================== ======= =========== ============ ==========
lbs_port     CR3     3,671   267.6 of 4,512.2 um2,      0       2,732       939          0
                             5.93% (limit under 8%)             (199.2 um2) (68.5 um2)   (0.0 um2)
murcia_lbs   CR3     1,687   123.0 of 3,780.2 um2,      109     1,192       0            386
                             3.25% (limit under 8%)     (7.9    (86.9 um2)               (28.1 um2)
                                                        um2)
murcia_lbs   CR6     1,831   133.5 of 3,804.9 um2,      109     1,300       0            422
                             3.51% (limit under 8%)     (7.9    (94.8 um2)               (30.8 um2)
                                                        um2)
============ ======= ======= ========================== ======= =========== ============ ==========

Of the partition's 939 boundary buffers in CR3, 557 are on the MAC inputs
(``rx_data`` 510, ``rx_side`` 46, ``rx_valid`` 1), inside the 440 ps that the
partition closes against, and 382 on the fabric, flow-control and register-bus
inputs. The partition puts no hold buffer on a macro input, and the rest of
its hold buffers all feed scan inputs. At the top of CR3 and CR6 none is on a
boundary input, the 109 on macro inputs are on the bank macros' inputs, and
the 386 (CR6: 422) others are on the remaining paths, the ones that end at
D pins or partition pins; the account does not split them further.

Worst hold slack by mode and corner, from the runs' timing reports:

.. list-table::
   :header-rows: 1
   :widths: 8 8 42 42

   * - Mode
     - Corner
     - ``lbs_port`` (CR3, CR6)
     - ``murcia_lbs`` (CR6)
   * - func
     - SS
     - +15.4 ps at ``u_assembler.voq[0].u_state.crd_in/D``
     - +12.8 ps at ``u_bank1.desc_rows[184]/SI``
   * - func
     - TT
     - +9.1 ps at ``u_assembler.voq[2].u_state.crd_in/D``
     - +10.0 ps at ``u_bank1.desc_rows[184]/SI``
   * - func
     - FF
     - +5.0 ps at ``u_ingress.entry[3].word[34]/SI``
     - +5.0 ps at ``u_bank0.u_ram_low.u_macro/wdata_in[45]``
   * - shift
     - SS
     - +21.6 ps at ``u_ingress.entry[0].word[102]/SI``
     - +12.8 ps at ``u_bank1.desc_rows[184]/SI``
   * - shift
     - TT
     - +13.2 ps at ``u_ingress.entry[7].word[125]/SI``
     - +10.0 ps at ``u_bank1.desc_rows[184]/SI``
   * - shift
     - FF
     - +5.0 ps at ``u_ingress.entry[3].word[34]/SI``
     - +5.0 ps at ``u_bank0.u_ram_low.u_macro/wdata_in[45]``

Release 1.0's top (CR3) read +8.6, +10.2 and +5.0 ps in functional mode and
+10.4, +11.9 and +5.0 ps in shift mode at SS, TT and FF.

Hand-off files
--------------

``make handoff`` writes these into ``build/handoff/LEVEL``. In CR3 it
took about 2 minutes at four threads. The table names CR3's files, release
1.0's; release 1.0.1's are CR6's, of the same kinds from the same rule.

=============================== ============================================= ============ ===========================================
File                            What it is                                    Corner, mode Read in this project by
=============================== ============================================= ============ ===========================================
``lbs_port.gds``                layout of CR3, macros as empty cells          all          the top's finish stage (KLayout merge),
                                                                                           CR3
``lbs_port.lef``                abstract of CR3, occupied layers blocked      all          every OpenROAD stage of the top, CR3,
                                                                                           ``make handoff-check``
``lbs_port_SS.lib`` and         timing model of CR3 on its SPEF, core_clk     SS, TT, FF   Yosys (SS, the top's synthesis), every
``_TT``, ``_FF``                propagated, port_clk ideal                    both modes   OpenROAD stage of the top, CR3 (OpenSTA),
                                                                                           the own checks, ``make handoff-check``
``lbs_port.v``                  netlist of CR3                                all          the own checks' flat sessions (OpenSTA)
``lbs_port.spef``               parasitics of CR3 from the finish stage       one          the views' sessions, the own checks
                                                                                           (flat, timing, annotation, IR drop)
``lbs_port_func_SS.sdc`` and    constraints as read on CR3 with its SPEF,     each corner, nothing: the flow and sign-off read
the other five                  clocks propagated, budgets resolved           each mode    ``constraints/``
``lbs_port_outline.rpt``        die, pins by edge, supply pins and straps     all          nothing (source of the tables above)
``murcia_lbs.gds``              layout of CR3 with the partitions merged      all          CR3
``murcia_lbs.lef``              abstract of CR3                               all          ``make handoff-check``
``murcia_lbs_SS.lib`` and       timing model of CR3 on its SPEF, core_clk     SS, TT, FF   ``make handoff-check``
``_TT``, ``_FF``                propagated, port clocks ideal                 both modes
``murcia_lbs_*_clock.rpt``      the top's register latency in each view's     SS, TT, FF   nothing
                                session
``murcia_lbs.v``                netlist of CR3                                all          the own checks' flat sessions
``murcia_lbs.spef``             parasitics of CR3 from the finish stage       one          the views' sessions, the own checks
``murcia_lbs_func_SS.sdc`` and  constraints as read on CR3 with its SPEF      each corner, nothing
the other five                                                                each mode
``murcia_lbs_outline.rpt``      as for the partition                          all          nothing
=============================== ============================================= ============ ===========================================

The folder ``sdc`` beside the top's views holds the constraints that the views
were made from (the functional SDC without ``set_driving_cell``) and each
view's constraints as read. It is not part of the hand-off.

Each SDC is written for one corner because the constraints resolve figures
against the session that reads them: the macro's late derate is 1.5 at SS and
1.1 at TT and FF, the port budgets count from the register nearest the mean
arrival at that corner, and the top's shift mode gives ``scan_clk_port`` at
each partition a source latency from that corner's arrival at the partition's
``core_clk`` pin. Written once in the flow's single-corner session without
parasitics, one latency stood for every corner (367.0 ps on TF6, against
510.5, 367.2 and 285.8 ps per corner), and each reference pin was picked
without wires. Sign-off extracts its own parasitics at each corner, so its
figures differ by a few ps (515.3 ps at SS in TS6 against 510.5 ps).

``make handoff-check`` reads each LEF in OpenROAD and each Liberty view in
OpenROAD and in OpenSTA, fails on any warning or error of the readers, and
compares every view's pins with the LEF's pins and directions and with the
other corners'. On the hand-offs of CR3 and CR6 it passes in both tools: 671 pins
in each view of ``lbs_port`` and 1,382 in each view of ``murcia_lbs``, supply
pins included, with no message from the readers. It then fails, as it must, on
the bad case ``tests/cases/handoff_bad_lbs_port_SS.lib`` (a view cut down to two
pins, one with an unknown direction), for the reasons the case lists.

Each timing view of either level is written in a session of its own that
loads only its corner's libraries (``flow/abstract.tcl``, one corner a
session), since with several corners loaded every view would take the slow
corner's delays and a chip-level timer would read hold at the fast corner too
kindly. In CR3's partition views the fastest clock-to-output arc reads
134.0 ps at SS, 87.7 ps at TT and 61.9 ps at FF and the slowest 833.6, 549.6
and 397.4 ps (every ``cell_rise`` value of the rising-edge arcs), so each view
carries its own corner's delays.

Limits of the views
-------------------

- The register-file macro has only a typical timing view. At SS its delays are
  the typical ones scaled by 1.5, and at TT and FF widened by 10% either way,
  so every figure that rests on a macro path (setup at SS, the macro inputs'
  hold, the macro power) is an estimate.
- The port clocks are ideal in both levels' views. The arcs of the port pins
  count from the mean arrival at the port registers, within half the port
  tree's skew, and the port tree's own insertion is not in the views.
- In shift mode the views can't show the port-clock mux. The top's shift
  constraints put the port registers at their mean shift-mode arrival, as
  described under scan_clk and shift mode, so a port register away from that
  mean is timed within half the port tree's skew.
- The Liberty area is the cells' area (5,623.1 um2 for ``lbs_port`` and
  28,494.9 um2 for ``murcia_lbs`` in CR3's views, 28,519.5 um2 in CR6's), not the outline. The
  LEF gives the outline.
- The views are written with a sharp edge at every input, without the BUFx4
  of the SDCs, and the register latencies beside them are measured that way.
  Where the top's clock driver and the 53 um net to the partition's root
  buffer give a real edge, paths out of the partition read about 3.5 ps worse
  at SS in flat timing than through the view (F5 in TF6).
- ``write_timing_model`` sets the derates aside, so the abstract stage
  measures every setup and hold value of the partition's inputs again with the
  derates and writes those into the view. Each output has one arc, from the
  late paths, so the top's early derate on the partition is 0.95 times the
  smallest early-to-late ratio over the outputs, which is written beside each
  view (``lbs_port_CORNER_early.rpt``) and read by the top's constraints.
- The hand-off SPEF is the finish stage's one extraction, while sign-off
  extracts its own at each corner.

Building the hand-off
---------------------

``make handoff`` takes the finished databases in ``build/``, and it must run
there. Each stage's ``.sum`` records its inputs by their paths under the build
folder, so with ``BUILD`` pointed at another folder every sum differs and make
sends the partition from its floorplan and the top from synthesis round again.
To build from a copy, we make ``build`` a link to the copy in a second
checkout of the same commit. ``make handoff-check`` then reads the result, and
``make hold-account`` takes the sign-off runs as ``HOLD_PORT_RUN`` and
``HOLD_TOP_RUN`` (by default ``build/signoff/lbs_port`` and
``build/signoff/murcia_lbs``, where ``make signoff`` writes them).
