Runs from a clean checkout
==========================

Run CR6, release 1.0.1's layouts (not finished)
-----------------------------------------------

CR6 builds both levels again for release 1.0.1, whose only design change is
the top's ``lbs_regs`` (2826612). It is ``make final-lbs_port THREADS=8`` started
at 2826612 in a fresh build folder, followed by ``make final-murcia_lbs handoff
THREADS=8`` in the same folder. The commits that landed while it ran change no
stage input (Makefile targets, scripts of the own checks, testbench, model and
documents), and the stages check their inputs by content, so the layouts are
those that ``make signoff`` builds at the landed commit. Four simulation jobs
ran beside the partition's routing and first ECO round, which took longer than
in CR3 for that reason.

Partition
~~~~~~~~~

Every stage printed CR3's figures, so the partition's layout is 1.0's:

====================== ========= ========= ===============================================
Stage                  CR6       CR3       Result (both runs)
====================== ========= ========= ===============================================
synthesis              24 s      18 s      18,944 cells
floorplan, grid, scan  29 s      24 s      core 93.204 x 89.100 um, 54.02%
global placement       129 s     126 s
placement              37 s      34 s      WNS +1.2 ps (ideal clocks)
clock tree             420 s     350 s     setup +1.1 ps, 16 shift-mode hold cells
routing                57 min    34 min    overflow 0, 0 router violations, setup +5.4 ps
8_eco                  82 min    54 min    func 200 cells, shift 60 cells
8_2_eco                70 min    47 min    func 16 cells, shift 4 cells
finish                 252 s     172 s     setup +13.9 ps, hold +20.9 SS, +11.2 TT, +5.0 FF, 24,624
                                           cells, hold buffers 5.93%, 281 checker markers
====================== ========= ========= ===============================================

The scan shift simulation ran on the finished partition for the first time
(``SCAN_LEVELS=lbs_port tests/scan/run.sh`` on ``6_final.odb``, the check that
``make scan-shift`` now runs), in 203 s::

   trace: 7260 of 7260 scan flops on chains
   table: 16 chains of 7260 flops as in Murcia-LBS integration, Scan
   order: every traced chain in its stitched order
   FIGURE scan_longest_chain 674
   LEVEL lbs_port PASS in 203 s

The partition's sign-off run on CR6's layout (``signoff run signoff/lbs_port.toml -j 4``
at 049273f, a plain run that compares its figures with ``runs/signoff.csv``, 38 minutes beside
the top's routing) passed every class, the record among them, with the new register run in
its bench::

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed, 2020 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS lbs_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are CR3's: setup +14.6 ps at SS, hold 5.0 ps, 39.52 mW, mutants 29 of 30 and 19
of 20 in control, DRC on the same 36 of 100 windows. It is not a release run (``--release``).

The bad cases (``tests/scan/run.sh bad`` on the partition's ``8_eco.odb``) ended in
``SCAN BAD CASES FAIL AS LISTED``: a broken chain, a flop off every chain, two
flops swapped in chain 12 (seen only by the order check), a table with one
length wrong and a chain too many, and a small top with two partition chains
crossed.

Top
~~~

The top is built on the mended ``lbs_regs``, so its netlist and placement
differ from CR3's from synthesis on:

====================== ========= ============================================================
Stage                  CR6       Result (CR3's in parentheses)
====================== ========= ============================================================
abstract               137 s     as CR3
synthesis to placement 519 s     15,485 cells from synthesis; bus route overflow 0, worst bank
                                 cut 35.5% (35.5%); placement WNS -22.1 ps (-1.4) with ideal
                                 clocks, 19,086 cells (18,945)
clock tree             533 s     setup +2.5 ps (+8.2), hold +7.1 SS, +4.2 FF (+11.4, +4.9);
                                 shift round 3 cells (3)
====================== ========= ============================================================

====================== ========= ============================================================
Stage                  CR6       Result (CR3's in parentheses)
====================== ========= ============================================================
routing                55 min    overflow 0, 0 router violations, 22,756 cells (22,481), hold
                                 buffers 3.07% (2.86%), setup -16.1 ps at SS (+17.9), hold
                                 +0.8 SS, -6.3 FF (+3.8, -7.1)
8_eco                  45 min    func 248 cells (211), shift 0 cells (5), 0 router violations;
                                 after it setup +5.5 ps SS, hold +12.8 SS, +5.0 FF
8_2_eco                117 s     func 0 cells (1)
8_3_eco                37 s      ``budget: every port input within its budget``
finish                 363 s     setup -16.0 ps at SS (+17.9), hold +0.8 SS, +3.9 TT, +2.7 FF
                                 (+8.6, +10.2, +5.0), 23,004 cells (22,698), 3,804.9 um2
                                 (3,780.2), hold buffers 3.51% (3.25%), 213 checker markers
====================== ========= ============================================================

The first ECO round's reading of the routed top before its repairs was::

   eco: func before: SS setup 4.7 ps (TNS 0.0), hold 3.8 ps (TNS 0.0); FF setup 218.0 ps (TNS 0.0), hold -6.3 ps (TNS -76.6)
   eco: func: 248 cells added, 248 new or resized
   eco: func: 511 nets routed again

The route and finish stages read the same layouts about 21 ps worse than the ECO rounds, on the
partitions' scan outputs (``scan_out[12]`` from ``u_port0/scan_out[12]``). Those outputs are
timed against a reference pin that ``at_mean_arrival core_clk`` chooses: the register whose
clock arrival lies nearest the mean over the corners loaded. The route and finish stages read the
constraints when they load the database, before any parasitics, and keep the register chosen
then once the SPEF is read: ``u_bank3.desc_rows[113]/CLK``, 529.6 ps at SS against a mean of
510.8 ps. The ECO rounds read the SPEF first and the constraints after it, and choose a register near the
extracted mean. The stages' -16.0 ps is
therefore a reading of the stage reports, not of the layout; it is listed in the README, and the
stage scripts are unchanged.

Run CR3, the release run
------------------------

CR3 is one ``make signoff SIGNOFF_RELEASE=1 THREADS=8`` at e463429, in a fresh clone with a
plain ``build/`` folder and no stage of an earlier run, started with only ``PATH`` set and an
empty ``HOME``. Both sign-off runs inside it are release runs (``--release``): they hold the
release bars and compare their figures with the committed ``runs/signoff.csv``, CR2's. e463429
differs from CR2's a3232f3 in the fixes of CR2's top (c7d9b4c and fe6f273: the shift-mode
timing of the MAC's inputs, the flat check's SDC reader, the grid stage's V7 removal, the
finish report's labels) and in documents. The thread counts are CR2's.

Partition
~~~~~~~~~

Every stage of the partition printed CR2's figures, which are CR1's: the same cells, slack, hold,
hold buffers, clock latencies and router violations. Only the times differ:

====================== ========= ========= ===============================================
Stage                  CR3       CR2       Result (both runs)
====================== ========= ========= ===============================================
synthesis              18 s      13 s      18,944 cells
floorplan, grid, scan  24 s      22 s      core 93.204 x 89.100 um, 54.02%
global placement       126 s     105 s
placement              34 s      29 s      WNS +1.2 ps (ideal clocks)
clock tree             350 s     259 s     setup +1.1 ps, 16 shift-mode hold cells
routing                34 min    28 min    overflow 0, 0 router violations, setup +5.4 ps
8_eco                  54 min    44 min    func 200 cells, shift 60 cells
8_2_eco                47 min    42 min    func 16 cells, shift 4 cells
finish                 172 s     138 s     setup +13.9 ps, hold +20.9 SS, +11.2 TT, +5.0 FF, 24,624
                                           cells, hold buffers 5.93%
====================== ========= ========= ===============================================

The partition took 2 hours 27 minutes from synthesis to GDS against CR2's 2 hours 3 minutes.
Nothing else ran on the machine through the partition's first ECO round; a CI run of 17
minutes at the lowest priority ran beside its second. Every stage printed the same figures, so
the longer times are not the design's; the stages before the ECO, with nothing beside them,
took up to 38% longer than CR2's too.

Its release sign-off run inside ``make signoff`` (``--release``, four cores, 21 minutes, beside
the top's flow) passed every class, the lock and the record among them::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 848 s
   PASS  drc          3 of 3 items passed, 1144 s
   PASS  mutants      2 of 2 items passed, 1264 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS lbs_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal CR2's recorded ones (setup +14.6 ps at SS, hold 5.0 ps, IR 0.66% and 0.69%,
39.52 mW, lines 99.8% and branches 99.5%, mutants 29 of 30 and 19 of 20 in control, DRC clean
on 36 of the 100 windows), as RL1's did on CR1's layout.

Top
~~~

The grid stage removed the 302 V7 cuts that CR2's top kept outside their M8 strap::

   pdn: VDD: 44854 V7 vias, 0 outside the M8 straps removed
   pdn: VSS: 44847 V7 vias, 302 outside the M8 straps removed
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Every other stage printed CR2's figures. The removed cuts join M7 to M8, where the top's signal
wires are 149 um on M7 in all and none on M8 (the sign-off run's wire lengths). Only the times
differ:

====================== ========= ========= ============================================================
Stage                  CR3       CR2       Result (both runs)
====================== ========= ========= ============================================================
abstract               146 s     89 s      306 of 327 inputs reach only deselected D pins in shift mode
synthesis to placement 391 s     261 s     bus route overflow 0, worst bank cut 35.5%; placement WNS
                                           -1.4 ps (ideal clocks), 18,945 cells
clock tree             355 s     325 s     setup +8.2 ps, hold +11.4 SS, +4.9 FF; shift round 3 cells
routing                27 min    28 min    overflow 0, 0 router violations, setup +17.9 ps, hold +3.8
                                           SS, -7.1 FF, 22,481 cells, hold buffers 2.86%
8_eco                  44 min    57 min    func 211 cells, shift 5 cells, 0 router violations
8_2_eco                22 min    23 min    func 1 cell, 0 router violations
8_3_eco                30 s      23 s      ``budget: every port input within its budget``
finish                 234 s     264 s     setup +17.9 ps, hold +8.6 SS, +10.2 TT, +5.0 FF, 22,698
                                           cells, 3,780.2 um2, hold buffers 3.25%
====================== ========= ========= ============================================================

The finish stage's clock lines at the top's ``core_clk`` pin now carry only the clock that the
level has, and the macro line counts only the RAM macros (the label fix after CR2)::

   final: core_clk at SS: 5272 registers, latency 481.2 to 548.4 ps (mean 510.4), skew 67.1 ps
   final: macro clock pins at SS lead the registers' mean by -4.3 to 51.4 ps
   final: core_clk at TT: 5272 registers, latency 346.0 to 388.6 ps (mean 365.6), skew 42.7 ps
   final: core_clk at FF: 5272 registers, latency 268.6 to 299.1 ps (mean 283.5), skew 30.6 ps

No MAC input carries a hold buffer before its partition's pin in the finished top
(``CHECK_DB=build/murcia_lbs/6_final.odb openroad -exit flow/mac_hold.tcl``, after the run)::

   mac inputs 568, with hold buffers 0, hold buffers on them 0

Top sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's release sign-off run inside ``make signoff`` (``--release``, eight cores, 26 minutes,
beside the own checks and the scan shift) passed every class, the three that CR2's top failed
among them::

   PASS  constrained  19 of 19 items passed, 661 s
   PASS  ir           2 of 2 items passed, 777 s
   PASS  drc          3 of 3 items passed, 1559 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS murcia_lbs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

===== ====== ============ ============ ====================================================
Mode  Corner Setup (ps)   Hold (ps)    Worst hold path
===== ====== ============ ============ ====================================================
func  SS     +16.7        +8.6         ``bank_wr_hdr[24]/QN`` to ``u_bank1.desc_rows[454]/D``
func  TT     +151.4       +10.2        ``bank_wr_hdr[24]/QN`` to ``u_bank1.desc_rows[198]/D``
func  FF     +228.1       +5.0         ``u_bank0.desc_rows[17]/QN`` to ``u_bank0.desc_rows[81]/SI``
shift SS     +267.0       +10.4        ``scan_in[71]`` to ``u_bank2.desc_rows[29]/SI``
shift TT     +459.3       +11.9        ``u_bank3.desc_group[15]/QN`` to ``u_bank3.desc_rows[0]/SI``
shift FF     +575.6       +5.0         as in func at FF
===== ====== ============ ============ ====================================================

The worst setup path at SS is the output ``scan_out[7]`` from ``u_port0/scan_out[7]``; the
worst between registers is +68.0 ps (``bank_wr_hdr[37]/QN`` to a bank's clock gate). IR drop 1.50% on VDD (10.5 mV at a core_clk tree buffer over the
strip) and 1.27% on VSS (8.9 mV at ``u_port0``) against 2%, on the grid with the V7 cuts
removed; CR2 read 1.50% and 1.25% on the grid that still had them, and V7X 1.49% and 1.25%.
The deck found no violation outside the stock classes in the 156 of 779 windows that its seed
draws, the windows where CR2 found its 91 V7.AUX.1 markers. Power 234.6 mW on the workload,
lines 99.8% and branches 99.6%, mutants 30 of 30 and 20 of 20 in control, LVS with 0 shorts
and 0 opens of 25,377 nets. Every figure of the record lay within 2% of CR2's recorded ones,
so ``runs/signoff.csv`` stays as it was.

The own checks, on CR3's layouts, in the same ``make signoff``:

============================ ======== ===========================================================
Check                        Result   Figures
============================ ======== ===========================================================
``xcheck``                   passed   0 unknown control bits
``scan-shift``               passed   every chain of both levels (76 at the top)
``hold_buffers``             passed   5.93% and 3.25%
``slvt_share``               passed   0.28% and 0.15%
``floorplan_targets``        passed   54.02%, channels 6.012 um
``flat_timing``              passed   setup +13.01 ps at SS; hold +8.58 / +10.22 / +5.00 ps
                                      functional and +2.53 / +9.91 / +5.04 ps in shift mode at
                                      SS / TT / FF
``clock_tree``               passed   across the hierarchy 70.6 ps of skew and 548.4 ps of
                                      insertion at SS
``spef_annotation``          passed
``ir_drop``                  passed   partition 0.72% and 0.81%, top 0.88% and 0.80%, stacked
                                      1.60% and 1.62%
``checks-selftest``          passed   every check fails on its bad case
============================ ======== ===========================================================

The flat check's shift-mode sessions, which stopped in CR2, ran in CR3 and gave the figures that
``make check-flat_timing`` gave on CR2's layouts at c7d9b4c. Shift-mode hold into the
partitions' registers reads +35.17, +17.86 and +6.69 ps at SS, TT and FF.

Hold-buffer account of CR3 (``make hold-account`` with the two sign-off runs), equal to CR2's::

   hold-account: lbs_port: 3671 hold buffers (prefix hold), 267.6 of 4512.2 um2 of 24624 standard cells, 5.93% (limit under 8.0%)
   hold-account: lbs_port: scan inputs (SI pins)                   2732 buffers,  199.2 um2 (74.4% of hold buffers)
   hold-account: lbs_port: boundary inputs (from an input port)     939 buffers,   68.5 um2 (25.6% of hold buffers)
   hold-account: murcia_lbs: 1687 hold buffers (prefix hold), 123.0 of 3780.2 um2 of 22698 standard cells, 3.25% (limit under 8.0%)
   hold-account: murcia_lbs: macro inputs                             109 buffers,    7.9 um2 (6.5% of hold buffers)
   hold-account: murcia_lbs: scan inputs (SI pins)                   1192 buffers,   86.9 um2 (70.7% of hold buffers)
   hold-account: murcia_lbs: boundary inputs (from an input port)       0 buffers,    0.0 um2 (0.0% of hold buffers)
   hold-account: murcia_lbs: other                                    386 buffers,   28.1 um2 (22.9% of hold buffers)

The partition has no macro-input and no other hold buffers.

``make handoff-check`` passed on CR3's hand-off: 671 pins in each view of ``lbs_port`` and 1,382
in each of ``murcia_lbs``, in OpenROAD and OpenSTA, and the bad case failed as it must. The
partition's views were written one corner a session, and each has its own corner's delays: the
fastest clock-to-output arc reads 134.0 ps at SS, 87.7 ps at TT and 61.9 ps
at FF, the slowest 833.6, 549.6 and 397.4 ps (every ``cell_rise`` value of the rising-edge arcs
of ``lbs_port_SS.lib``, ``_TT`` and ``_FF``).

Time and differences
~~~~~~~~~~~~~~~~~~~~

CR3 took 4 hours 55 minutes from the clone to the end of ``make signoff``: the partition 2 hours 27
minutes, the top 1 hour 59 minutes from the abstract to the hand-off, and the sign-off runs and
own checks after it 29 minutes. Every figure that CR3's flow printed is CR2's, and so are the
sign-off figures at both levels, but for the top's IR drop on VSS (1.27% against 1.25%) and
its DRC (none against 91 markers), both from the grid stage's V7 removal. The partition's
stages took up to 38% longer than CR2's, with nothing else running through its first ECO
round, and the top's ECO rounds took less (44 and 22 minutes against 57 and 23). A CI run of
17 minutes ran at the lowest priority beside the partition's second ECO round.


Run NU1, the README followed from a fresh checkout
--------------------------------------------------

NU1 follows the README as a new reader would: a fresh clone of 57b8d4e, no build link (so a
plain ``build/`` folder), and ``make ci`` as the README's test command gives it, started with only
``PATH`` set and an empty ``HOME``, without ``FLOW_HOME`` or ``PDK_ROOT``. It ran at the lowest
scheduling priority beside the partition of an earlier attempt at the release run, which the
machine's shutdown ended during the top's routing (CR3 above started again from a fresh
clone). NU1 passed in 13 minutes 15 seconds (43 minutes of CPU). Every check in it passed; the four sign-off runs inside it, which leave checks out, ended
in ``SIGNOFF PARTIAL`` as such runs do, and the tree stayed clean (``git status`` empty).

What a new reader would have missed, and what changed:

- The README said that the platform is read from ``$FLOW_HOME/platforms/asap7`` but not what
  happens without ``FLOW_HOME``; the flow then reads ``/opt/orfs/flow/platforms/asap7``, and the
  README now says so.
- The output holds ``FIFO DEPTH 6 FAIL line rate not held (ingress ratio 0.7487, ...)``, followed
  by ``NOTE depth 6 misses line rate, as the plan expects`` and ``FIFO TEST PASS``. The README
  now says that this line is the listed miss of depth 6 and that the test passes on depths 8 to
  12, and that ``SIGNOFF PARTIAL`` is the expected verdict of CI's sign-off runs.
- The README gave no time for ``make ci``; it now names NU1's 13 minutes.

Run CR2, the closure run
------------------------

CR2 is one ``make signoff SIGNOFF_RECORD=1 THREADS=8`` at a3232f3, in a fresh clone with a plain
``build/`` folder and no stage of an earlier run, started with only ``PATH`` set and an empty
``HOME``. The tree, routing and ECO stages take twelve threads at both levels, the stages before
them eight (partition) and four (top); the thread counts are fixed in the flow's make rules.

Partition
~~~~~~~~~

Every stage of the partition printed the figures of CR1's record below (cells, slack, hold,
hold buffers, clock latencies and router violations alike), and CR2's recording run wrote the
same sign-off figures: ``runs/signoff.csv`` was unchanged by it. Only the times differ:

====================== ========= ===============================================
Stage                  Time      Result
====================== ========= ===============================================
synthesis              13 s      18,944 cells
floorplan, grid, scan  22 s      core 93.204 x 89.100 um, 54.02%
global placement       105 s
placement              29 s      WNS +1.2 ps (ideal clocks)
clock tree             259 s     setup +1.1 ps, 16 shift-mode hold cells
routing                28 min    overflow 0, 0 router violations, setup +5.4 ps
8_eco                  44 min    func 200 cells, shift 60 cells
8_2_eco                42 min    func 16 cells, shift 4 cells
finish                 138 s     setup +13.9 ps, hold +20.9 SS, +11.2 TT, +5.0 FF, 24,624 cells,
                                 hold buffers 5.93%
====================== ========= ===============================================

The partition took 2 hours 3 minutes from synthesis to GDS. Its sign-off run inside
``make signoff`` (``--record``, four cores, 18 minutes, beside the top's flow)::

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS lbs_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It is CS1's list with the lock check passing, since CR2's clone has the locked limits beside it.

Top
~~~

The top is built on CR2's partition with the shift-mode cut at the view pins (be68336). Every
stage through routing printed TF8's figures.

====================== ========= ============================================================
Stage                  Time      Result
====================== ========= ============================================================
abstract               89 s      four sessions side by side, beside the partition's sign-off;
                                 306 of 327 inputs reach only deselected D pins in shift mode
synthesis to placement 261 s     bus route overflow 0, worst bank cut 35.5%; placement WNS
                                 -1.4 ps (ideal clocks), 18,945 cells
clock tree             325 s     setup +8.2 ps, hold +11.4 SS, +4.9 FF; core_clk 502.0 to
                                 562.6 ps at SS; shift round 3 cells
routing                28 min    overflow 0, 0 router violations, setup +17.9 ps, hold +3.8 SS,
                                 -7.1 FF, 22,481 cells, hold buffers 2.86%
8_eco                  57 min    func 211 cells, shift 5 cells, 0 router violations
8_2_eco                23 min    func 1 cell, 0 router violations
8_3_eco                23 s      ``budget: every port input within its budget``
finish                 264 s     setup +17.9 ps, hold +8.6 SS, +10.2 TT, +5.0 FF, 22,698 cells,
                                 3,780.2 um2, hold buffers 3.25%
hand-off               about 2   both levels' views, SDCs and outline reports
                       min
====================== ========= ============================================================

The top took 2 hours 9 minutes from the abstract to the hand-off. No MAC input carries a hold
buffer before its partition's pin in the finished top (``CHECK_DB=build/murcia_lbs/6_final.odb
openroad -exit flow/mac_hold.tcl``)::

   mac inputs 568, with hold buffers 0, hold buffers on them 0

against 836 such buffers in CR1's top, so the budget stage had nothing to take out. The finish
stage's clock figures at the top's ``core_clk`` pin, with a BUFx4 driving it::

   final: core_clk at SS: 5272 registers, latency 481.2 to 548.4 ps (mean 510.4), skew 67.1 ps
   final: core_clk at TT: 5272 registers, latency 346.0 to 388.6 ps (mean 365.6), skew 42.7 ps
   final: core_clk at FF: 5272 registers, latency 268.6 to 299.1 ps (mean 283.5), skew 30.6 ps

The same stage's report has two flaws at the top, in its labels and not in the layout: it prints
``port_clk`` lines with the core_clk figures again (the top has no clock of that name, and
``all_registers -clock port_clk`` then returns the core_clk registers), and its line on the macro
clock pins (``lead the registers' mean by -4.3 to 503.4 ps`` at SS) counts the partitions' clock
pins among the bank macros', the port clock pins with their ideal arrival included. The bank
macros' own clock arrivals are in ``final_clock.rpt``. The finish script now leaves out a clock
that the level does not have and counts only the RAM macros in that line; its clock part, run on
CR2's finished databases in a scratch session, prints at the top::

   final: core_clk at SS: 5272 registers, latency 481.2 to 548.4 ps (mean 510.4), skew 67.1 ps
   final: macro clock pins at SS lead the registers' mean by -4.3 to 51.4 ps

and at the partition the lines of the finish stage above, unchanged.

Top sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off run inside ``make signoff`` (``--record``, eight cores, 27 minutes, beside the
own checks)::

   FAIL  constrained  18 of 19 items passed, 603 s
           fail crossings/shift: scan_clk to scan_clk_port: no bound on the paths to u_port0/rx_data[0], u_port0/rx_data[100] and 566 more
   FAIL  ir           2 of 3 items passed, 864 s
           fail pending/*: nothing fails under the pending row murcia_lbs:ir: remove the row
   FAIL  drc          3 of 4 items passed, 1620 s
           fail rule/V7.AUX.1: 91 of 'V7 must be inside M7 and M8' at (249.87, 81.77) in murcia_lbs, (251.22, 81.77) in murcia_lbs, (252.56, 81.77) in murcia_lbs and 88 more; stock blocks have none
   SIGNOFF FAIL murcia_lbs (not signed off): 26 passed; failed: ir, drc, constrained; not applicable: frozen, antenna, rebuilt, faults, record

Every other class passed, timing among them:

===== ====== ============ ============ ====================================================
Mode  Corner Setup (ps)   Hold (ps)    Worst hold path
===== ====== ============ ============ ====================================================
func  SS     +16.7        +8.6         ``bank_wr_hdr[24]/QN`` to ``u_bank1.desc_rows[454]/D``
func  TT                  +10.2        ``bank_wr_hdr[24]/QN`` to ``u_bank1.desc_rows[198]/D``
func  FF                  +5.0         ``u_bank0.desc_rows[17]/QN`` to ``u_bank0.desc_rows[81]/SI``
shift SS                  +10.4        ``scan_in[71]`` to ``u_bank2.desc_rows[29]/SI``
shift TT                  +11.9        ``u_bank3.desc_group[15]/QN`` to ``u_bank3.desc_rows[0]/SI``
shift FF                  +5.0         as in func at FF
===== ====== ============ ============ ====================================================

Setup is the run's recorded worst (0.016664 ns); the hold figures are ``make hold-account``'s
reading of the run's reports. IR drop passed its limits: 1.50% on VDD (10.5 mV) and 1.25% on
VSS (8.8 mV) at the command's charge, on the reworked grid, against 4.30% and 2.62% on the earlier
grid of TF6. Power 234.6 mW on the workload; bench, coverage, mutants, gate-level simulation,
equivalence, LVS and the clock classes passed.

The three failures and their causes:

- ``constrained``: the top's shift SDC cut both checks at the partition pins that lead only to
  deselected D pins (be68336). At the MAC inputs those pins are captured on ``scan_clk_port``
  from paths that start at the top's pins on ``scan_clk``, so the cut left 568 crossings with no
  bound. Two bounds were tried on CR2's layout and set aside. c7d9b4c cut only the hold check
  there and bounded the crossing to one core period: ``--only constrained`` passed, but the full
  run TS8 found the bound unmet (``fail setup/shift/SS: -0.50503 ns (at least 0), p1_tx_ready to
  u_port1/tx_ready; 568 of 6676 endpoints miss``), since those pins' input delays count from the
  top registers' mean arrival of ``scan_clk``, about 500 ps at SS. 0802dcc bounded it to one
  shift period, which met slack but broke the limit on bounds (``fail limits/shift:
  set_max_delay: 10 (at most 0.941)``). The MAC's inputs are now timed against
  ``scan_clk_port`` in shift mode, the clock that captures them at the view, as they are timed
  against the port clock in functional mode, and the full cut stays: every cut path then lies
  inside one clock, under the plan's proof for the D-pin cut.
- ``ir``: the row ``murcia_lbs:ir`` in ``signoff/pending`` had nothing left to cover, since the
  reworked grid passes. The row is removed (c7d9b4c).
- ``drc``: where the bank macros' grids end their M7 straps 17 nm inside the VSS M8 strap above
  the strip, pdngen put a one-cut V7 via into that sliver, 15 nm out of the M8 strap. The
  database holds 302 such vias (all VSS, at y = 81.762 um), of which the deck's sample of 156 of
  779 windows found 91. The grid stage now removes every V7 via outside the M8 straps of its net
  (c7d9b4c); on CR2's grid database that removed the 302, and ``check_power_grid`` still found
  both nets connected. No run has routed the top on the changed grid yet.

The own checks, on CR2's layouts:

============================ ======== ===========================================================
Check                        Result   Figures
============================ ======== ===========================================================
``xcheck``                   passed   0 unknown control bits
``scan-shift``               passed   every chain of both levels
``hold_buffers``             passed   5.93% and 3.25%
``slvt_share``               passed   0.28% and 0.15%
``floorplan_targets``        passed   54.02%, channels 6.012 um
``flat_timing``              failed   functional mode: setup +13.01 ps at SS, hold +8.58 / +10.22 /
                                      +5.00 ps at SS / TT / FF; shift-mode sessions stopped
``clock_tree``               passed   across the hierarchy 70.6 ps of skew and 548.4 ps of
                                      insertion at SS
``spef_annotation``          passed
``ir_drop``                  passed   top 0.88% and 0.79%, stacked 1.60% and 1.61%
``checks-selftest``          passed   every check fails on its bad case
============================ ======== ===========================================================

The flat check's shift-mode sessions read the top's shift SDC in an interpreter that only records
SDC commands, and that interpreter had no rule for ``get_cells -quiet`` and ``get_property``,
which the view-pin cut of be68336 uses to find out whether a partition is a view::

   Error: flat.tcl, 42 constraints/murcia_lbs_shift.sdc: no rule for get_cells -quiet u_port0

The reader now answers that every partition copy is hierarchical in the flat netlist, so the cut
is left out there, as it must be (c7d9b4c). On CR2's layouts at c7d9b4c,
``make check-flat_timing`` then passed in 6 minutes::

   flat_timing: shift SS: hold WNS 2.53 ps, TNS 0.00 ps, worst at u_bank2.desc_rows[29]/SI
   flat_timing: shift TT: hold WNS 9.91 ps, TNS 0.00 ps, worst at u_bank2.desc_rows[29]/SI
   flat_timing: shift FF: hold WNS 5.04 ps, TNS 0.00 ps, worst at u_bank0.desc_rows[81]/SI
   PASS flat_timing

with the functional figures of the table above. Shift-mode hold into the partitions' registers
reads +35.17, +17.86 and +6.69 ps at SS, TT and FF. The check gave the same figures again at
fe6f273, whose change does not reach the flat netlist.

Hold-buffer account of CR2 (``make hold-account`` with the two sign-off runs)::

   hold-account: lbs_port: 3671 hold buffers (prefix hold), 267.6 of 4512.2 um2 of 24624 standard cells, 5.93% (limit under 8.0%)
   hold-account: murcia_lbs: 1687 hold buffers (prefix hold), 123.0 of 3780.2 um2 of 22698 standard cells, 3.25% (limit under 8.0%)
   hold-account: murcia_lbs: macro inputs                             109 buffers,    7.9 um2 (6.5% of hold buffers)
   hold-account: murcia_lbs: scan inputs (SI pins)                   1192 buffers,   86.9 um2 (70.7% of hold buffers)
   hold-account: murcia_lbs: boundary inputs (from an input port)       0 buffers,    0.0 um2 (0.0% of hold buffers)
   hold-account: murcia_lbs: other                                    386 buffers,   28.1 um2 (22.9% of hold buffers)

``make handoff-check`` passed on CR2's hand-off: 671 pins in each view of ``lbs_port`` and 1,382
in each of ``murcia_lbs``, in OpenROAD and OpenSTA, and the bad case failed as it must.

Sign-off runs on CR2's layout after the fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs judge CR2's finished top with the constraints as they were changed; none of them
is a clean run, and none signs the top off.

- TS8, ``signoff run signoff/murcia_lbs.toml --record`` at 0802dcc (one shift period as the
  bound), stopped after its timing classes: ``PASS  slack  36 of 36``, ``PASS  ir  2 of 2``
  with the pending row gone, ``FAIL  sdc  26 of 27`` on the limit of bounds. Its figures were
  not kept.
- TS9, ``--only constrained,sdc,slack,exceptions,clocks,corners`` at fe6f273 (the MAC's inputs
  timed against ``scan_clk_port``), 8 minutes::

     PASS  slack        36 of 36 items passed, 211 s
     PASS  corners      11 of 11 items passed, 212 s
     PASS  clocks       10 of 10 items passed, 449 s
     PASS  constrained  19 of 19 items passed, 449 s
     PASS  exceptions   3 of 3 items passed, 449 s
     PASS  sdc          27 of 27 items passed, 450 s
     figures: period_ns=0.941 setup_slack_ns=0.016664 hold_slack_ns=0.005038 timed_endpoints=20066 exceptions=16 excepted_endpoints=6832 max_delays_ns=0.941

  Its figures equal CR2's recorded ones, so CR2's recording run's ``runs/signoff.csv`` is
  committed as the record of both levels.
- V7X, a scratch check of the grid fix: the grid stage's V7 removal run on a copy of CR2's last
  ECO database (302 VSS vias removed, both nets connected), the finish stage run again on it,
  and ``signoff run --only ir,drc`` on the result. IR read 1.49% on VDD and 1.25% on VSS.
  DRC passed on the same sample of 156 of the 779 windows that found CR2's 91 markers
  (``PASS  drc  3 of 3 items passed``, 33 minutes). This layout exists only in that scratch folder; the next clean run builds the grid
  with the fix from the start.


CR2 took 4 hours 42 minutes from the clone to the end of ``make signoff``: the partition 2 hours
3 minutes, the top 2 hours 9 minutes, and the sign-off runs and own checks after it 30 minutes.
The figures differ from the incremental runs as follows. The partition is CR1's to the figure.
The top differs from TF8, which stopped in its ECO, only after routing, and from TF7 (the last
top signed off before, on F5's partition and the earlier grid) in its partition (CR1's, with
1,016 fewer cells than F5), its grid (the reworked one), the shift-mode cut at the view pins
(3 cells in the tree stage's shift round against TF7's 3 and CR1's 802) and the real shift clock
of the port registers: setup at SS +16.7 ps against TS7's +7.7 ps, hold buffers 3.25% against
TF7's 2.81%, and IR 1.50% against 4.30%.


Run CR1, both levels from a clean checkout
------------------------------------------

CR1 is one ``make signoff THREADS=8`` at 8f35daa, in a fresh clone with a plain ``build/``
folder and no stage of an earlier run. It builds the partition from synthesis to GDS, writes its
views, builds the top on them, writes the hand-off and then runs the sign-off command at both
levels and the own checks. The tree, routing and ECO stages take twelve threads at both levels,
the stages before them eight (partition) and four (top).

Partition
~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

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
~~~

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
~~~~

CR1 took 3 hours 53 minutes from the clone to the stop at the budget stage: the partition 1 hour
55 minutes, the top 1 hour 58 minutes. The routed ECO stages took 2 hours 23 minutes of it for
755 cells, most of that in the detailed router's passes over the whole block, 9 to 25 minutes a
round however few nets changed.
