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

Partition sign-off
------------------

CR1's own sign-off run of the partition, ``signoff run signoff/lbs_port.toml -j 4`` inside
``make signoff``, failed on the record check alone, since S8's recorded figures no longer held::

   fail timed_endpoints: 23240, recorded as 30500 (within 610)
   fail wire_length_um: 1.4305e+05, recorded as 1.4658e+05 (within 2.93e+03)
   SIGNOFF FAIL lbs_port (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The cut D checks account for the endpoints (7,936 excepted against 676) and the 1,016 fewer cells
for the wire length. ``make signoff`` had no way to record them, so it now takes
``SIGNOFF_RECORD=1``. Run CS1 judged the same layout with ``--record`` at fb9bcc9, which differs
from 8f35daa in the bench (every test in the main bench, as the release counts only that one)
and in sign-off configuration, and in no stage input (21 minutes at four cores)::

   SIGNOFF PASS lbs_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

===== ====== ============ ============ ====================================================
Mode  Corner Setup (ps)   Hold (ps)    Worst hold path
===== ====== ============ ============ ====================================================
func  SS     +14.6        +15.4        ``crd_in[0]`` to ``u_assembler.voq[0].u_state.crd_in/D``
func  TT     +150.9       +9.1         ``crd_in[2]`` to ``u_assembler.voq[2].u_state.crd_in/D``
func  FF     +209.4       +5.0         ``u_ingress.entry[9].word[32]/QN`` to ``entry[3].word[34]/SI``
shift SS     +9,040.8     +21.6        ``rx_beat_data[102]/QN`` to ``u_ingress.entry[0].word[102]/SI``
shift TT     +9,335.4     +13.2        ``u_ingress.entry[6].word[125]/QN`` to ``entry[7].word[125]/SI``
shift FF     +9,461.9     +5.0         as in func at FF
===== ====== ============ ============ ====================================================

Shift-mode setup is now counted against the 10 ns scan period with the D checks cut. IR drop
0.66% (VDD) and 0.69% (VSS), 39.52 mW on the workload, core_clk port skew 24.8 ps at SS against
47.1 ps, clock-pin slew 19.7 ps, DRC and LVS clean, mutants 29 of 30 and 19 of 20 in control with
the main bench alone, lines 99.8% and branches 99.5%.

Run RL1, ``signoff run signoff/lbs_port.toml --release -j 3`` at 39a1067 with CS1's figures
committed, on the same layout (24 minutes)::

   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS lbs_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

====================== ========= ============================================================
Stage                  Time      Result
====================== ========= ============================================================
abstract               113 s     four sessions side by side, beside the partition's sign-off
synthesis to placement 349 s     bus route overflow 0, worst bank cut 35.5%; placement WNS
                                 -1.4 ps (ideal clocks), 18,945 cells
clock tree             402 s     setup +8.2 ps, hold +11.4 SS, +4.9 FF; core_clk 502.0 to
                                 562.6 ps at SS; shift round 802 cells
routing                28 min    overflow 0, 0 router violations, setup +9.8 ps, hold +4.1 SS,
                                 -7.0 FF, hold buffers 4.34%
8_eco                  48 min    func 206 cells, shift 267 cells, 0 router violations
8_2_eco                20 min    func 2 cells, 0 router violations
8_3_eco                stopped   1,063 hold buffers over the MAC inputs' budget (limit 80)
====================== ========= ============================================================

The budget stage takes out the hold buffers that put a MAC input past the 40 ps that the top may
spend before the partition's pin at SS. It found every MAC input of every port over it::

   budget: p3_rx_side[6] to u_port3/rx_side[6]: 88.2 ps at SS over 40 ps, hold buffers hold13545 hold12769
   budget: p0_tx_ready to u_port0/tx_ready: 115.9 ps at SS over 40 ps, hold buffers hold12907 hold12111 hold12112
   Error: eco_port_budget.tcl, 84 1063 hold buffers over budget(max_removed) = 80

The buffers came from the shift rounds. At the tree stage the shift round started at -19.7 ps at
FF (TNS -3,206 ps) on ``u_port2/tx_ready``, ``u_port0/rx_data[125]`` and the other MAC inputs.
Those view pins carry the partition's functional hold checks, and inside the partition every one
of them ends at a scan flop's D pin, which the scan mux deselects in shift mode and the
partition's own shift SDC cuts. The top's shift clock on the partitions' port registers is their
real one since TF7, about 85 ps after the top's registers at SS, so the functional check at the
pin asked for delay that no shift-mode path needs. TF7 added 3 cells for it, because its views
carried the check values without derates, about 16 ps lower at the MAC inputs.

The abstract stage now writes ``lbs_port_shift_cut.rpt``, the inputs whose functional hold
endpoints are all deselected D pins (306 of 327), and the top's shift SDC cuts the checks at
those view pins in every partition. On CR1's tree-stage database (``6_1_cts.odb``) the shift
round then read::

   eco: shift before: FF setup 569.8 ps (TNS 0.0), hold 4.4 ps (TNS 0.0)
   eco: shift: 3 cells added, 3 new or resized

against 802 cells without the cut. The views and the shift-clock report are unchanged by it. CR1's
top was not signed off and the own checks did not run, since ``make signoff`` stopped with the
flow.

Run TF8 builds the top again on CR1's partition with the cut (be68336). Its tree stage's shift
round added the same 3 cells, and the hold buffers that the MAC inputs drive before the
partitions' pins (``CHECK_DB=DATABASE openroad -exit flow/mac_hold.tcl``) read::

   CR1 8_2_eco.odb:  mac inputs 568, with hold buffers 568, hold buffers on them 836
   TF8 6_cts.odb:    mac inputs 568, with hold buffers 0, hold buffers on them 0
   TF8 7_1_grt.odb:  mac inputs 568, with hold buffers 0, hold buffers on them 0

TF8's routing stage then ended with no MAC input buffered, at a smaller hold share than CR1's::

   route: 0 router violations, 0 antenna violations
   route: 22481 cells, 3764.1 um2, hold buffers 107.6 um2 (2.86%), SLVT 0.14% of cells
   route: setup WNS 17.9 ps, TNS 0.0 ps at SS; hold 3.8 ps at SS, -7.1 ps at FF
   TF8 7_route.odb:  mac inputs 568, with hold buffers 0, hold buffers on them 0

against 23,280 cells and 4.34% in CR1. Its functional ECO round had added 211 cells when the
session ended, and TF8 stopped there. Whether the budget stage passes, and the top's sign-off,
are for the next run.

Time
----

CR1 took 3 hours 53 minutes from the clone to the stop at the budget stage: the partition 1 hour
55 minutes, the top 1 hour 58 minutes. The routed ECO stages took 2 hours 23 minutes of it for
755 cells, most of that in the detailed router's passes over the whole block, 9 to 25 minutes a
round however few nets changed.
