lbs_port clock tree and routing runs
====================================

The partition's flow continues from ``5_place.odb`` with ``6_cts`` (clock trees, timing repair
after the tree with the SDC read again, shift-mode hold ECO), ``7_route`` (global route, which
stops on any overflow, then detailed route), ``8_eco`` (the routed ECO, functional mode and then
shift mode) and ``6_final`` (fill, final checks, netlist, SPEF and GDS). ``make final-lbs_port``
runs them with eight threads. Up to run F1 the ECO stage was out of the chain (runs E1 and E2).

.. image:: lbs_port_route.png
   :width: 300

The picture is the routed partition of the clean run CR1 (``clean_run.rst``).

Run R1
------

R1 ran the stages on the placement of f214482 with the scripts of that time. It ended with
setup +20.4 ps at SS, hold -3.4 ps at SS and -3.6 ps at FF, 5.52% hold buffers and 266 router
markers, and its ECO was then still in the chain. The clock tree of R2 is the same tree.

Run R2
------

R2 is the clock tree and route of the placement of 62d1dcf, with the stage scripts of d3b002c.
Detailed route took 72 minutes at four threads. The tool's own summary lines::

   cts: setup WNS -0.5 ps, TNS -0.5 ps at SS; hold 7.1 ps at SS, 4.9 ps at FF
   cts: 23883 cells, 4456.4 um2, hold buffers 212.2 um2 (4.76%), SLVT 0.22% of cells
   eco: shift before: SS setup 500.3 ps (TNS 0.0), hold -103.2 ps (TNS -10344.4); FF setup 715.3 ps (TNS 0.0), hold -50.5 ps (TNS -5569.5)
   eco: shift after: SS setup 500.3 ps (TNS 0.0), hold 13.5 ps (TNS 0.0); FF setup 715.3 ps (TNS 0.0), hold 5.7 ps (TNS 0.0)
   grt: overflow 0
   grt: setup WNS 0.9 ps, TNS 0.0 ps at SS; hold 7.2 ps at SS, 2.0 ps at FF
   grt: 24889 cells, 4529.8 um2, hold buffers 285.4 um2 (6.30%), SLVT 0.26% of cells
   route: 0 router violations, 0 antenna violations
   route: setup WNS -1.4 ps, TNS -2.3 ps at SS; hold -4.7 ps at SS, -4.9 ps at FF

Detailed routing cost 2.3 ps of setup and 7 ps of hold at FF against global route, which the
ECO stage was meant to take back.

Run E1, routed ECO
------------------

The ECO on R2's database added 195 hold buffers in functional mode, locked every other cell,
took the wires off the 397 nets on new or moved cells and routed again. Detailed route stopped in
its third iteration, after 36 minutes at eight threads::

   [ERROR DRT-1231] Pin u_ingress.entry\[8\].word\[60\]/D does not have access point
   [ERROR DRT-1231] Pin u_assembler.tag\[5\].tag_value\[2\]/D does not have access point
   [ERROR DRT-1231] Pin u_ingress.entry\[7\].word\[83\]/SE does not have access point

None of these nets had been touched. The script's retry took the wires off them as well and routed
again, and the same error came back on three other untouched pins
(``u_assembler.u_voq_low.wr_data[14]/SI`` among them) with 982 markers in the first iteration
against 576 before. The run was stopped there. Each attempt costs about 35 minutes, so the finish
stage takes ``7_route.odb``.

Run E2, routed ECO on a copy
----------------------------

A routed database stores each wire split wherever a detailed-route worker's box crossed it, and
the boxes lie on gcell lines (570 nm here). Where a split falls on a pin, the wire keeps a
truncated end on the pin shape away from its access points. The next detailed route takes that end
as the net's connection to the pin, and a worker whose box ends on the same gcell line finds the
pin but none of its access points, and stops on DRT-1231. The net on
``u_ingress.entry[8].word[60]/D`` has its via at the access point (17109, 60057) and a cut M2
end at x = 17100, which is 30 times 570. Over the whole block 38 pins on 38 nets had such ends,
all on gcell lines, and all six pins that E1 reported were among them.

The ECO script now finds those nets (``nets_with_pin_stubs`` in ``flow/eco.tcl``, 7 s) and routes
them again with its own nets, and its setup margin is 8 ps, since sign-off read setup 5.5 ps worse
than the flow's timer. On a copy of R2's database, at four threads, the functional ECO completed
on its first attempt in 59 minutes (detailed route 52)::

   eco: func before: SS setup -1.4 ps (TNS -2.3), hold -4.7 ps (TNS -10.0); FF setup 237.1 ps (TNS 0.0), hold -4.9 ps (TNS -9.4)
   eco: func: 38 nets end on a pin away from its access points
   eco: func: 0 router violations, 0 antenna violations
   eco: func after: SS setup 12.0 ps (TNS 0.0), hold 12.8 ps (TNS 0.0); FF setup 265.6 ps (TNS 0.0), hold 3.6 ps (TNS 0.0)

The shift-mode ECO on that result added 2 buffers and was still in detailed route when the
session's runs were stopped, so it is not verified. The flow's timer sees only 6 shift-mode hold
endpoints (-19.1 ps at SS) where sign-off sees 19 to 45: it reports the path from ``scan_in[1]``
to ``u_ingress.entry[7].word[121]/SI`` as unconstrained, so the ECO can't repair it until the
shift constraints time it. The ECO stays out of the chain until both modes have run through.

Run F1, finish
--------------

F1 is the finish stage on R2's routed database, at commit f036508 (223 s)::

   final: 350 router check markers, 0 antenna violations
   final: setup WNS -1.4 ps, TNS -2.3 ps at SS; hold -4.7 ps at SS, -4.9 ps at FF, -2.5 ps at TT
   final: 24889 cells, 4529.8 um2, hold buffers 285.4 um2 (6.30%), SLVT 0.26% of cells
   final: core_clk at SS: 5239 registers, latency 262.6 to 304.3 ps (mean 280.2), skew 41.7 ps
   final: core_clk at FF: 5239 registers, latency 136.5 to 166.7 ps (mean 148.7), skew 30.2 ps
   final: macro clock pins at FF lead the registers' mean by 31.8 to 34.2 ps
   final: port_clk at SS: 2021 registers, latency 339.3 to 363.9 ps (mean 348.5), skew 24.5 ps
   final: worst clock-pin slew 41.9 ps at TT (u_reseq.u_pool_high.u_macro/rclk)

The bare router checker's 350 markers include its tile-edge markers. Sign-off's routing check
leaves those out and found none.

Run S1, sign-off
----------------

``signoff run signoff/lbs_port.toml --record`` on F1, at commit 6631ab6 (the RTL there differs
from F1's only in the top's bank assertion, which the partition netlist does not contain). It
took 23 minutes at three cores and ended::

   SIGNOFF FAIL lbs_port (not signed off): 23 passed; failed: power, ir, parasitics, slack

======================== ====================================================================
Check                    Result
======================== ====================================================================
routing, drc, lvs        pass: no router marker, no DRC marker outside the stock classes
                         (36 of 100 windows drawn), every pin on its net
equiv, rtl, structure    pass
crossings                pass, 7 of 7, with the five entries of ``signoff/lbs_port.toml``
bench, gatesim           pass, 16 runs; 24 gate runs from random starts and all ones
coverage, mutants        pass: lines 99.8%, branches 99.5%; 26 of 30 and 17 of 20
clocks, electrical, sdc  pass
slack                    fail: setup -6.9 ps (func SS, tx_ready to tx_data[116]/D, 6
                         endpoints); hold -7.5 / -4.8 / -6.5 ps (func SS/TT/FF, scan_in[12]
                         to an SI pin); hold -70.2 / -43.6 / -29.3 ps (shift SS/TT/FF,
                         scan_in[1] to u_ingress.entry[7].word[121]/SI, 19 to 45 endpoints)
parasitics, power, ir    fail and error: the command's own SPEF reads as partial on 318
                         output-port nets (``pin rb_rdata[26]:10 not found``), see below
======================== ====================================================================

Worst slack by mode and corner (ps), with the worst path of each:

===== ====== ============================================ =========== =====================================
Mode  Corner Setup                                        Hold
===== ====== ============================================ =========== =====================================
func  SS     -6.9 (tx_ready to tx_data[116]/D)            -7.5        scan_in[12] to u_egress.entry[4].word[65]/SI
func  TT     +149.6                                       -4.8        same path
func  FF     +233.9                                       -6.5        same path
shift SS     +517.2 (port_rst_n to its synchronizer)      -70.2       scan_in[1] to u_ingress.entry[7].word[121]/SI
shift TT     +645.9                                       -43.6       same path
shift FF     +721.2                                       -29.3       same path
===== ====== ============================================ =========== =====================================

Other figures of S1: 17,626 logic cells, 25,145 placed cells with fill and taps, 68.5% of the
core with fill, 146,630 um of wire, core_clk arrival 280.2 ps at SS and 148.7 ps at FF, port
register skew 22.3 ps (limit 47.1 ps) at SS, worst clock-pin slew 20.5 ps at TT, and 14,573 DRC
markers in the classes that stock blocks break too.

The first sign-off run on F1 also failed crossings (no entries yet) and gatesim: from all ones the
top's bank assertion fired before reset had acted (``lbs_middle_bank.v:104: Assertion failed``).
The assertion now starts after the first reset, and S1 passes gatesim.

The parasitics failure comes from our own names. Each of the 318 partial nets is an output port
net whose bus-bit name (``rb_rdata[26]``) is also the name of the flop that drives it through the
port buffer (``rb_rdata\[26\]``, since synthesis names each register after the bit it drives).
OpenSTA's SPEF reader drops the escapes and looks a node up as an instance first, so
``*10787:10`` becomes pin 10 of that flop and is lost (``STA-1652 ... pin rb_rdata[26]:10 not
found``). Reading the SPEF twice changes nothing, and renaming the 318 flops in a copy of the
database and the SPEF's name map cleared every warning. The flow's own SPEF has the same fault.
Power and IR drop stop on the same file. The fix is a distinct name for the flops at output ports
in synthesis, which needs both levels built again. Meanwhile the own checks ``spef_annotation`` and
``ir_drop`` stand in (see the top's run records).

The shift-mode hold misses are the port-clock chains' first flops: in shift mode the port tree
hangs behind the test-mode mux, 54 ps later at FF than the tap asked for after the tree, and no
hold repair in shift mode follows routing while the ECO stage is out.

Runs R3, E3 and F2, the rebuilt partition
-----------------------------------------

The partition was built again from synthesis at commit 5a861fd, with two changes: synthesis
gives the flops at output ports a ``_q`` suffix (``rb_rdata_q[26]``), and the finish takes the
ECO stage's database. The clock tree, route and ECO ran at eight threads (route 25 minutes, ECO
about 45)::

   synth: 318 flops at output ports renamed
   place: WNS -0.1 ps (target -47), TNS -0.1 ps, 19440 cells (RVT 18652, LVT 773, SLVT 15 = 0.1%)
   cts: setup WNS 0.3 ps, TNS 0.0 ps at SS; hold 6.5 ps at SS, 4.8 ps at FF
   eco: shift after: SS setup 512.6 ps (TNS 0.0), hold 18.4 ps (TNS 0.0); FF setup 723.2 ps (TNS 0.0), hold 5.3 ps (TNS 0.0)
   grt: overflow 0 after repair
   route: 0 router violations, 0 antenna violations
   route: setup WNS -8.3 ps, TNS -22.0 ps at SS; hold -11.2 ps at SS, -8.8 ps at FF
   eco: func: 232 cells added, 233 new or resized
   eco: func: 37 nets end on a pin away from its access points
   eco: func: 0 router violations, 0 antenna violations
   eco: func after: SS setup 14.2 ps (TNS 0.0), hold 8.9 ps (TNS 0.0); FF setup 243.1 ps (TNS 0.0), hold 3.8 ps (TNS 0.0)
   eco: shift: 0 cells added, 0 new or resized
   final: setup WNS 14.2 ps, TNS 0.0 ps at SS; hold 8.9 ps at SS, 3.8 ps at FF, 9.0 ps at TT
   final: 25050 cells, 4542.0 um2, hold buffers 299.9 um2 (6.60%), SLVT 0.25% of cells
   final: core_clk at SS: 5239 registers, latency 265.2 to 293.8 ps (mean 280.2), skew 28.6 ps

The ECO completed in functional mode on its first attempt. The shift-mode pass found nothing to
repair, so it left the routing as it was.

Run S2, sign-off of F2
----------------------

``signoff run signoff/lbs_port.toml --record`` on F2, from the working tree of 5a861fd while the extra
bench was being extended (4 cores, 16 minutes), ended::

   SIGNOFF FAIL lbs_port (not signed off): 22 passed; failed: crossings, power, ir, parasitics, slack

With the renamed flops the sign-off reads its own SPEF whole, and parasitics, power and IR drop
now have figures. Each of them failed only because its row in ``signoff/pending`` had nothing left
to fail. The figures: power 39.69 mW on the workload at TT (29.57 mW of it the specification's
1.5 mW a macro plus the macros' own view), IR drop 0.65% on VDD and 0.67% on VSS against 1%, every
one of 94,230 pins annotated.

============= ======= ======= ======= ==============================================
Mode          SS      TT      FF      Worst hold path
============= ======= ======= ======= ==============================================
func setup    +15.8   +173.0  +243.5
func hold     +2.5    +6.0    +1.8
shift setup   +535.9  +658.5  +725.0
shift hold    -71.0   -36.7   -20.8   scan_in[1] to u_ingress.entry[0].word[106]/SI
============= ======= ======= ======= ==============================================

Crossings failed on 1680 unlisted crossings (``u_egress.entry[9].word[137]`` to
``tx_side_q[9]``): the qualified egress entry still named the old flops ``tx_data`` and
``tx_side``. With the new names it passes 7 of 7 (commit 8a54093).

The shift-mode hold misses are 12 to 37 port-clock flops at the head of chains 0 to 2, all
behind clock gates. The flow's shift sessions hold ``scan_en`` at 1 by case analysis on the port,
which reaches every clock gate's SE, and OpenSTA then passes no edge through the gate, so the flow
times none of the registers behind a gate in shift mode. Sign-off times them. In a session on F2
with the case analysis moved onto the 7,260 scan flops' own SE pins, the flow's timer reads
-75.1 ps on the same pin. The ECO script with that change, run on a copy of F2 at four threads,
started from -76.1 ps at SS and -27.8 ps at FF and added 152 hold buffers. The change is not in
the flow yet, since ``flow/eco.tcl`` is an input of the clock tree stage too, and both levels
would have to be built again.

Run S3, sign-off of F2 at d538583
---------------------------------

The same layout with the committed extra bench (runs ``discard`` and ``frames``), the renamed
crossing entry and the pending rows that S2 asked to drop (4 cores, 16 minutes)::

   SIGNOFF OPEN lbs_port (not signed off): 26 passed; open: slack

Only the shift-mode hold of S2 is left, under its pending row. Mutants 29 of 30 (96.7%) and 17
of 20 in control (85.0%), lines 99.8% and branches 99.5%, bench egress 127.86 Gb/s, port register
skew 12.0 ps (core_clk) and 10.9 ps (port_clk) at SS against 47.1 and 50.0 ps, worst clock-pin
slew 22.9 ps at TT, 17,576 logic cells and 25,306 placed cells.

Run F3, the partition with timed clock gates in shift mode
----------------------------------------------------------

F3 is the partition built again from global placement at a8c1358 (commits acb856d to a8c1358),
for two findings. S3 left the port-clock chain heads behind clock gates at -71.0 ps of shift
hold, which no flow stage saw. And the flat timing of TF3 read -10.25 ps at
``u_port1/tx_data_q[66]/D``, because the top's port buffer (``input8317``, BUFx2, 29.8 ps at SS)
sits between the top's pin, where the 400 ps budget holds, and the partition's pin.

- The partition's port paths take 440 ps as their input and output delay.
- ``flow/eco.tcl`` reads the SDC after the parasitics and, in shift mode, holds the scan flops'
  SE pins at 1 in place of ``scan_en``, so the gated registers are timed.
- A second functional ECO round (``8_2_eco``) follows the first, as at the top.

Eight threads throughout. The tree stage's shift round saw the gated registers for the first
time::

   place: WNS 1.2 ps (target -47), TNS 0.0 ps, 19445 cells (RVT 18658, LVT 774, SLVT 13 = 0.1%)
   cts: setup WNS 1.1 ps, TNS 0.0 ps at SS; hold 12.0 ps at SS, 4.9 ps at FF
   eco: shift before: SS setup 509.4 ps (TNS 0.0), hold -95.1 ps (TNS -9765.4); FF setup 719.7 ps (TNS 0.0), hold -48.5 ps (TNS -5689.6)
   eco: shift: 897 cells added, 897 new or resized
   grt: setup WNS -71.7 ps, TNS -4626.5 ps at SS; hold 10.2 ps at SS, -14.2 ps at FF
   grt: 25307 cells, 4561.8 um2, hold buffers 317.8 um2 (6.97%), SLVT 0.28% of cells
   route: setup WNS -28.6 ps, TNS -285.1 ps at SS; hold 6.7 ps at SS, 0.8 ps at FF

The first functional ECO stopped twice in the resizer on the same net::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place987/Y' and net 'net986' at grid (49305, 87495): found route to 1 pins, expected 78

``net986`` is the 78-pin fan-out of ``tx_ready``, which the routing stage's repair had changed
ahead of its incremental global route. A full ``global_route`` in the ECO session routed no net
(every net has wires), and with the wires of ``net986`` removed, buffer removal's estimate on
it overflowed the stack. Setup repair in the ECO now leaves buffer removal out, and on RSZ-0074
it removes the named net's wires and repeats. The repair then resized one buffer and met the
path on estimated wires, but it came out short once routed and extracted, and the second round
found no move for it::

   eco: func after: SS setup -3.8 ps (TNS -15.6), hold 18.5 ps (TNS 0.0); FF setup 187.2 ps (TNS 0.0), hold 2.3 ps (TNS 0.0)
   eco: shift: 64 cells added, 64 new or resized
   eco: func before: SS setup -4.6 ps (TNS -21.1), hold 18.6 ps (TNS 0.0); FF setup 186.5 ps (TNS 0.0), hold 3.2 ps (TNS 0.0)
   eco: func after: SS setup -3.6 ps (TNS -14.8), hold 18.5 ps (TNS 0.0); FF setup 188.0 ps (TNS 0.0), hold 4.7 ps (TNS 0.0)
   final: setup WNS -2.2 ps, TNS -6.4 ps at SS; hold 21.3 ps at SS, 4.7 ps at FF, 12.8 ps at TT
   final: 25602 cells, 4583.4 um2, hold buffers 339.3 um2 (7.40%), SLVT 0.28% of cells
   final: core_clk at SS: 5239 registers, latency 228.7 to 309.8 ps (mean 278.5), skew 81.1 ps

============================ ============== ==============
Figure                       F2             F3
============================ ============== ==============
Setup at SS (flow)           +14.2          -2.2
Shift hold at SS (flow)      +29.3, gates   +12.5, gates
                             untimed        timed
Hold buffers                 6.60%          7.40%
core_clk skew at SS          28.6 ps        81.1 ps
Cells                        25,050         25,602
============================ ============== ==============

The seven failing endpoints are ``tx_data_q`` bits behind ``tx_ready``. Their path carries two
hold buffers on the input and one at the flop's D pin (``hold6033``, 35 ps), which the shift
round added: the ASAP7 scan flop's D-pin hold check has no condition on SE, so shift-mode hold
is repaired on D paths that the flop does not capture while SE is 1. Those buffers now cost the
functional port paths their margin.

The skew comes from one register. ``u_reseq.u_cell_buffer.slot_state[4]`` hangs on the
level-four buffer ``clkbuf_4_6__f_core_clk_regs`` instead of a leaf, about 40 ps ahead of the
other registers. Without it the registers spread over about 50 ps at SS.

Run S4, sign-off of F3
----------------------

``signoff run signoff/lbs_port.toml --record`` on F3 at a8c1358 (4 cores, 14 minutes)::

   FAIL  electrical   11 of 13 items passed, 158 s
           fail slew/func/FF: 20 pins over; worst _27308_/A 0.3324 ns (at most 0.32), _27314_/A 0.3323 ns (at most 0.32)
   FAIL  slack        35 of 37 items passed, 158 s
           fail setup/func/SS: -0.002581 ns (at least 0), tx_ready to tx_data_q[127]/D; 6 of 14908 endpoints miss, by 0.008457 ns in all
           fail pending/hold/shift/*: nothing fails under the pending row lbs_port:slack:hold/shift/*: remove the row
   SIGNOFF FAIL lbs_port (not signed off): 25 passed; failed: slack, electrical

============= ======= ======= ======= ==============================================
Mode          SS      TT      FF      Worst path
============= ======= ======= ======= ==============================================
func setup    -2.6    +124.8  +188.5  tx_ready to tx_data_q[127]/D
func hold     +13.9   +7.7    +3.9
shift setup   +528.5          +727.6
shift hold    +22.8   +12.8   +4.7
============= ======= ======= ======= ==============================================

The shift-mode hold of S3 is met with the gated registers timed. Two new misses replace it. The
setup miss is the port path described under F3. The slew misses are all 20 loads of
``net1304`` (``place1305``, BUFx10 LVT, 94 pins), at FF only and 0 at SS, and the partition's
ECO rounds do not repair slew. Power is 39.71 mW on the workload, IR drop 0.69%, mutants 29 of 30
and 19 of 20 in control (the new runs ``order_full`` and ``partial_turn`` catch 99 and 104),
lines 99.8% and branches 99.5%, bench egress 127.86 Gb/s.

Run S5, sign-off of F3 with its pending rows
--------------------------------------------

The same layout, with the S3 row for the shift-mode hold dropped and rows for the two misses of S4
added to ``signoff/pending`` (4 cores, 15 minutes)::

   SIGNOFF OPEN lbs_port (not signed off): 25 passed; open: slack, electrical

Run F4, the partition with slew repair in its ECO rounds
--------------------------------------------------------

F4 is the partition built again from synthesis at 1f9953b, for the two misses of S4: setup at
the ``tx_data_q`` port paths and slew at FF on ``net1304``. The partition's ECO rounds now repair
slew and capacitance first, with a margin of 10%, as the top's rounds do
(``eco(slew_margin)`` in ``flow/lbs_port.cfg.tcl``). Nothing ahead of the ECO stage changed, and
F4 matches F3 line for line up to routing. Eight threads throughout; synthesis to the finished
GDS took 2 hours, of which routing 37 minutes and the three ECO rounds 72. A first attempt of the
same commit was cut off during the shift round of ``8_eco`` when its machine stopped; the figures
below are from the complete run on a clean build folder, and its first ECO round printed the same
lines as the first attempt's.

The stages' own lines::

   place: WNS 1.2 ps (target -47), TNS 0.0 ps, 19445 cells (RVT 18658, LVT 774, SLVT 13 = 0.1%)
   cts: setup WNS 1.1 ps, TNS 0.0 ps at SS; hold 12.0 ps at SS, 4.9 ps at FF
   cts: core_clk at SS: 5239 registers, latency 258.0 to 342.4 ps (mean 309.2), skew 84.4 ps
   grt: overflow 0
   route: 0 router violations, 0 antenna violations
   route: setup WNS -28.6 ps, TNS -285.1 ps at SS; hold 6.7 ps at SS, 0.8 ps at FF
   eco: func before: SS setup -30.0 ps (TNS -306.4), hold 4.1 ps (TNS 0.0); FF setup 165.5 ps (TNS 0.0), hold -0.4 ps (TNS -0.4)
   eco: func: 215 cells added, 224 new or resized
   eco: func after: SS setup 15.1 ps (TNS 0.0), hold 18.5 ps (TNS 0.0); FF setup 208.3 ps (TNS 0.0), hold 2.3 ps (TNS 0.0)
   eco: shift before: SS setup 552.4 ps (TNS 0.0), hold -13.8 ps (TNS -14.4); FF setup 737.3 ps (TNS 0.0), hold 0.3 ps (TNS 0.0)
   eco: shift: 68 cells added, 68 new or resized
   eco: shift after: SS setup 552.5 ps (TNS 0.0), hold 7.9 ps (TNS 0.0); FF setup 737.4 ps (TNS 0.0), hold 3.3 ps (TNS 0.0)
   eco: func before: SS setup -14.3 ps (TNS -70.1), hold 18.6 ps (TNS 0.0); FF setup 194.9 ps (TNS 0.0), hold 3.3 ps (TNS 0.0)
   eco: func: 17 cells added, 18 new or resized
   eco: func after: SS setup 13.5 ps (TNS 0.0), hold 18.5 ps (TNS 0.0); FF setup 207.5 ps (TNS 0.0), hold 4.7 ps (TNS 0.0)
   final: setup WNS 15.0 ps, TNS 0.0 ps at SS; hold 21.3 ps at SS, 4.7 ps at FF, 12.8 ps at TT
   final: 25607 cells, 4584.2 um2, hold buffers 339.5 um2 (7.41%), SLVT 0.32% of cells
   final: core_clk at SS: 5239 registers, latency 228.7 to 309.8 ps (mean 278.5), skew 81.1 ps

The slew repair inserted one buffer on one net and cloned two instances, and setup repair after
it resized ten cells; the cloned driver split the ``tx_ready`` fan-out, which took the port paths
from -30.0 to +15.1 ps where F3's round had reached -3.8 ps. The shift round's 68 hold buffers
cost those paths 29 ps again (-14.3 ps), for the reason given under F3, and the second
functional round recovered them (+13.5 ps, +15.0 ps in the final report).

============================ ============== ==============
Figure                       F3             F4
============================ ============== ==============
Setup at SS (flow, final)    -2.2           +15.0
Hold at SS / FF / TT (flow)  21.3/4.7/12.8  21.3/4.7/12.8
Hold buffers                 7.40%          7.41%
core_clk skew at SS          81.1 ps        81.1 ps
Cells                        25,602         25,607
============================ ============== ==============

The skew is F3's: ``u_reseq.u_cell_buffer.slot_state[4]`` stays on the level-four buffer
``clkbuf_4_6__f_core_clk_regs``. Read with SS alone on F4's tree database, that register's clock
arrives at 249.5 ps and the next at 288.6 ps, and the latest (``u_assembler.tag[5].tag_value``,
behind a clock gate) at 347.7 ps; without the one register the spread is 59 ps there. Moving it to
a leaf buffer is a change to the tree stage, which sends the partition and the top back through
routing, and it is not made here.

Run S6, sign-off of F4
----------------------

``signoff run signoff/lbs_port.toml --record -j 4`` on F4 at 1f9953b, with S5's pending rows
(15 minutes)::

   FAIL  electrical   13 of 14 items passed, 117 s
           fail pending/slew/*/FF: nothing fails under the pending row lbs_port:electrical:slew/*/FF: remove the row
   FAIL  slack        36 of 37 items passed, 118 s
           fail pending/setup/func/SS: nothing fails under the pending row lbs_port:slack:setup/func/SS: remove the row
   SIGNOFF FAIL lbs_port (not signed off): 25 passed; failed: slack, electrical

===== ====== ============ ============ ====================================================
Mode  Corner Setup (ps)   Hold (ps)    Worst hold path
===== ====== ============ ============ ====================================================
func  SS     +14.3        +16.6        crd_in[0] to u_assembler.voq[0].u_state.crd_in/D
func  TT     +141.0       +7.7         as at SS
func  FF     +209.1       +3.9         scan_in[9] to u_reseq.u_cell_buffer.g_row[4].row_data[103]/SI
shift SS     +528.5       +22.0        u_egress.entry[2].word[74]/QN to tx_data_q[74]/D
shift TT     +657.7       +12.8        u_egress.entry[3].word[34]/QN to u_egress.rd_gray_sync[3]/SI
shift FF     +727.6       +4.7         u_ingress.entry[0].word[133]/QN to u_ingress.entry[9].word[134]/SI
===== ====== ============ ============ ====================================================

Both misses of S4 are gone: the worst setup is +14.3 ps at ``tx_data_q[121]``, and the worst slew
is 287 ps at FF and 279 ps at SS against 320 ps. The run fails only on the two pending rows that no
longer name a miss. Everything else is as in S5: DRC and LVS clean, IR drop 0.66% (VDD) and 0.69%
(VSS), 39.71 mW on the workload, clock-pin slew 20.4 ps at TT, port skew 23.7 ps at SS against
47.1 ps, mutants 29 of 30 and 19 of 20 in control, lines 99.8% and branches 99.5%, bench egress
127.86 Gb/s.

Run S7, sign-off of F4 without the stale rows
---------------------------------------------

The same layout at the commit that drops the two rows from ``signoff/pending``.

``signoff run signoff/lbs_port.toml --record -j 4`` on F4 at cec7eb7 (15 minutes), with the same
figures as S6::

   SIGNOFF PASS lbs_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off by the command. The project's own clock-tree check still reads the
skew in the partition over its 80 ps (see Open).

Run F5, the register above the leaves moved onto a leaf
--------------------------------------------------------

At b765f33, on F4's routed and repaired database (``8_2_eco.odb``), 8 threads, 74 minutes for the
new stage and 2 minutes for the finish. The stage ``8_3_eco`` runs ``flow/eco_leaves.tcl``: every
register whose clock pin sits on a net that also drives leaf buffers (``clkbuf_leaf_*``) moves to
the net of the nearest of those leaf buffers, so that it keeps its clock and its gating, and both
nets lose their wires and are routed again (23 minutes, most of it the detailed router's passes over
the whole block). A functional and a shift-mode ECO round follow, as after routing::

   leaves: u_reseq.u_cell_buffer.slot_state\[4\]/CLK moved from clknet_4_6__leaf_core_clk_regs to clknet_leaf_58_core_clk_regs (leaf buffer clkbuf_leaf_58_core_clk_regs, 4.5 um away)
   leaves: 1 registers moved, 2 nets routed again
   leaves: 0 router violations, 0 antenna violations
   eco: func before: SS setup 14.6 ps (TNS 0.0), hold 13.6 ps (TNS 0.0); FF setup 209.5 ps (TNS 0.0), hold 3.9 ps (TNS 0.0)
   eco: func: 28 cells added, 28 new or resized
   eco: func after: SS setup 14.7 ps (TNS 0.0), hold 21.4 ps (TNS 0.0); FF setup 209.6 ps (TNS 0.0), hold 4.7 ps (TNS 0.0)
   eco: shift: 5 cells added, 5 new or resized
   eco: shift after: SS setup 552.3 ps (TNS 0.0), hold 8.1 ps (TNS 0.0); FF setup 737.3 ps (TNS 0.0), hold 4.9 ps (TNS 0.0)
   final: setup WNS 15.0 ps, TNS 0.0 ps at SS; hold 22.6 ps at SS, 4.9 ps at FF, 12.4 ps at TT
   final: 25640 cells, 4586.6 um2, hold buffers 341.9 um2 (7.45%), SLVT 0.32% of cells
   final: core_clk at SS: 5239 registers, latency 261.0 to 310.2 ps (mean 278.6), skew 49.1 ps

One register was moved, the one that F4 left on the level-four buffer. Its clock now comes a leaf
buffer later, so the paths into it lost hold at FF (3.9 ps before the round) and the two rounds
added 33 cells.

============================ ============== ==============
Figure                       F4             F5
============================ ============== ==============
Setup at SS (flow, final)    +15.0          +15.0
Hold at SS / FF / TT (flow)  21.3/4.7/12.8  22.6/4.9/12.4
Hold buffers                 7.41%          7.45%
core_clk skew at SS / TT / FF 81.1/58.0/45.3 49.1/36.1/28.7
Cells                        25,607         25,640
============================ ============== ==============

The project's check ``clock_tree`` on F5 alone (``CHECK_LEVELS=lbs_port``) reads 49.2 ps at SS,
36.0 ps at TT and 28.7 ps at FF against 80 ps.

Run S8, sign-off of F5
----------------------

``signoff run signoff/lbs_port.toml --record -j 4`` on F5 at b765f33 (14 minutes)::

   SIGNOFF PASS lbs_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===== ====== ============ ============ ====================================================
Mode  Corner Setup (ps)   Hold (ps)    Worst hold path
===== ====== ============ ============ ====================================================
func  SS     +14.6        +21.9        scan_in[7] to u_assembler.tag[10].tag_value[2]/SI
func  TT     +141.3       +9.6         fab_rx_data[2] to fab_rx_data_reg[2]/D
func  FF     +209.4       +4.9         u_ingress.entry[6].word[66]/QN to u_ingress.entry[8].word[62]/SI
shift SS     +528.3       +22.3        u_egress.entry[2].word[74]/QN to tx_data_q[74]/D
shift TT     +658.3       +12.4        u_reseq.u_cell_buffer.g_row[2].row_data[7]/QN to g_row[8].row_data[7]/SI
shift FF     +727.7       +4.9         as in func at FF
===== ====== ============ ============ ====================================================

The worst setup is at ``tx_data_q[121]`` from ``tx_ready`` again. Slew at most 286 ps (FF) against
320 ps, clock-pin slew 20.1 ps at TT, core_clk port skew 23.8 ps at SS against 47.1 ps, IR drop
0.66% (VDD) and 0.69% (VSS), 39.71 mW on the workload, DRC and LVS clean, mutants 29 of 30 and 19
of 20 in control, lines 99.8% and branches 99.5%, bench egress 127.86 Gb/s.

Run F6, shift-mode port clock closed in the partition (stopped)
---------------------------------------------------------------

At 4c78321 to cbae344: the registers above the leaves move in the tree stage (one register, 4.5 um
to ``clkbuf_leaf_58_core_clk_regs``; core_clk skew at the tree 46.7 ps at SS against 84.4 ps
before the move), the routing stage starts its incremental global route ahead of each repair,
and the ECO is 8_eco (both modes) and 8_2_eco (both modes) with the stage 8_3_eco gone. Three
ways of closing the shift-mode hold into the port registers were tried in turn on this run:

============================================== ======================== ========================
Constraint                                     Shift ECO at the tree     Outcome
============================================== ======================== ========================
none (F5)                                      897 cells                 flat shift hold -8.97 ps
functional window, inputs held 70 ps (FF)      360 cells, tree-stage     stopped: hold buffers at
before the port registers' mean                hold share 6.20%          the tree 6.20% against
                                                                         4.89%, every port input
shift SDC, inputs held 20 ps before the mean   1,139 cells               stopped in 8_2_eco:
                                                                         setup -35.7 ps at SS
============================================== ======================== ========================

The last one routed (grt WNS +0.1 ps, route -2.2 ps, both better than F5's -28.6 ps at route with
the repair ahead of the incremental global route) and then failed in the ECO::

   eco: func after: SS setup -11.1 ps (TNS -67.3), hold 20.6 ps (TNS 0.0)
   eco: shift: 58 cells added, 58 new or resized
   eco: func before: SS setup -36.2 ps (TNS -471.8), hold 20.3 ps (TNS 0.0)
   eco: func after: SS setup -35.8 ps (TNS -460.0), hold 20.6 ps (TNS 0.0)

   tx_ready (in)                              827.92
   hold7296/Y (BUFx2_ASAP7_75t_R)      25.48  853.39
   hold6390/Y (BUFx2_ASAP7_75t_R)      24.51  877.91
   hold5453/Y (BUFx2_ASAP7_75t_R)      24.68  902.59
   input1921/Y (BUFx2_ASAP7_75t_SL)    32.51  935.09
   ...
   tx_data_q[127]/D                          1288.45   slack -35.68

The shift rounds put three hold buffers on ``tx_ready`` ahead of its fan-out to the 128
``tx_data_q`` registers, the partition's setup-critical port path. They were there for the D
inputs of those registers, which every one of them failed with the lead. The timer checks a scan
flop's D in shift mode whatever its SE, and every one of the 7,260 scan flops, ``tx_valid``
included, is stitched with its SE on ``scan_en``. So the D checks in shift mode are of paths that
the scan mux deselects, and the flat miss at ``tx_valid`` is one of them. The partition and top
shift SDCs now cut the D checks of every scan flop whose SE simulates to 1 under the mode's case
analysis, and the lead is gone. On F5 that leaves the worst shift hold at FF at an SI input
(+6.82 ps at ``u_reseq.entry_tag[127]/SI``). Run F7 starts from it.

Stage times of F6 with the top's run TF7 beside it on the machine: global placement 208 s, tree
316 s, routing 54 minutes, 8_eco 63 minutes. Each ECO round runs the detailed router's full
passes over the block however few nets it changed (two passes of about 12 minutes in 8_eco).

Open
----
