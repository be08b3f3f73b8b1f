Run CR1, both levels from a clean checkout
==========================================

CR1 is one ``make signoff THREADS=8`` at 8f35daa, in a fresh clone with a plain ``build/``
folder and no stage of an earlier run. It builds the partition from synthesis to GDS, writes its
views, builds the top on them, writes the hand-off and then runs the sign-off command at both
levels and the own checks. The tree, routing and ECO stages take twelve threads at both levels,
the stages before them eight (partition) and four (top).

Partition
---------

====================== ========= ============================================================
Stage                  Time      Result
====================== ========= ============================================================
synthesis              14 s      18,944 cells
floorplan, grid, scan  22 s      core 93.204 x 89.100 um, 54.02%, 16 chains (674 to 403)
global placement       101 s
placement              26 s      WNS +1.2 ps (ideal clocks), 19,445 cells
clock tree             268 s     setup +1.1 ps, hold +12.0 ps SS, +4.9 ps FF, 16 shift-mode hold
                                 cells, hold buffers 4.88%
routing                30 min    overflow 0, 0 router violations, setup +5.4 ps, hold +1.2 ps SS,
                                 -1.8 ps FF, hold buffers 5.51%
8_eco                  39 min    func 200 cells, shift 60 cells, 0 router violations
8_2_eco                37 min    func 16 cells, shift 4 cells, 0 router violations
finish                 122 s     setup +13.9 ps, hold +20.9 SS, +11.2 TT, +5.0 FF, 24,624 cells,
                                 4,512.2 um2, hold buffers 5.93%
====================== ========= ============================================================

The partition took 1 hour 55 minutes from synthesis to GDS. Each ECO round's detailed route
runs the router's passes over the whole block, about 9 minutes a pass at twelve threads, so the
four rounds took 76 of those minutes while they added 280 cells in all. Every round adds the hold
buffers for endpoints between 0 and the 5 ps of margin, which is why the second round still had
work.

The finish stage's clock figures, at the partition's ``core_clk`` pin with a BUFx4 driving it::

   final: core_clk at SS: 5239 registers, latency 262.4 to 308.6 ps (mean 278.0), skew 46.3 ps
   final: core_clk at TT: 5239 registers, latency 181.2 to 215.5 ps (mean 193.5), skew 34.3 ps
   final: core_clk at FF: 5239 registers, latency 136.4 to 163.9 ps (mean 146.9), skew 27.5 ps
   final: port_clk at SS: 2021 registers, latency 334.0 to 351.4 ps (mean 344.1), skew 17.4 ps

The abstract stage then wrote the views, their four sessions side by side::

   abstract: SS shift-mode port registers 334.4 to 351.9 ps from the core_clk pin (mean 344.5)
   abstract: 1292 check values of lbs_port_SS with the derates, the largest change 19.38 ps; outputs' early ratio 0.9353

Compared with F5, the partition's last incremental layout, CR1 has the shift-mode D checks cut
(F7's change) and the routing stage's repairs inside the incremental global route (F6's). The
shift round at the tree added 16 cells where F5's added 897, and the hold-buffer share at the
finish is 5.93% against F5's 7.45% (267.6 um2 against 341.9 um2), with 1,016 fewer cells. Setup at
the finish is +13.9 ps against F5's +15.0 ps, and hold at FF the same +5.0 ps that the ECO's margin
leaves. F5 was built in steps from databases of earlier commits, CR1 in one pass.
