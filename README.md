# Murcia-LBS

Murcia-LBS is a four-port load-balanced fabric sequencer for one plane of a
switch chip, on ASAP7 at a 1.0625 GHz core clock. Each port partition
(`lbs_port`, placed four times) queues the 64-byte cells from its MAC by
destination and spreads them over four middle banks in the top
(`murcia_lbs`), which deliver to the destination partition, where every
source's cells are put back in order. The specification is
[doc/plan.rst](doc/plan.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/murcia_lbs_route.png" width="420" alt="routed murcia_lbs">

Routed `murcia_lbs`: the four partitions in a row along the north edge, the
bank strip with its eight macros along the south edge.

## Targets and results

The partition was built again at a8c1358 (run F3 of
[runs/lbs_port_route.rst](runs/lbs_port_route.rst)) and signed off in runs S4
and S5 (commit 1ae4feb). The top's figures still come from the layout built
at ee734b7 to 4c6e16c on the previous partition F2 (runs C4, TR3 and TF3 of
[runs/murcia_lbs_route.rst](runs/murcia_lbs_route.rst)) and its sign-off
TS3 (commit 4c6e16c). The project's own checks ran on F2 and TF3 (`make
checks`, with hold_buffers and flat_timing as of c50f585) and have not been
run on F3. Timing is on extracted parasitics with 5% OCV. The macro's figures
rest on its typical view (scaled by 1.5 at SS), so they are estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Egress rate at full admissible load | at least 126.7 Gb/s | 127.86 Gb/s (lowest port) | bench `test=workload`, S5, TS3 |
| Second review's traffic mix | at least 126.7 Gb/s | 127.97 Gb/s | bench `test=mix`, S5 |
| Setup at SS (extracted) | 0 or better | `lbs_port` -2.6 ps (6 `tx_data_q` endpoints); `murcia_lbs` +20.2 ps | S5, TS3 |
| Hold at SS, TT and FF, functional mode | 0 or better | `lbs_port` +13.9 / +7.7 / +3.9 ps; `murcia_lbs` +8.4 / +6.6 / -0.7 ps (2 macro inputs at FF) | S5, TS3 |
| Hold at SS, TT and FF, shift mode | 0 or better | `lbs_port` +22.8 / +12.8 / +4.7 ps, with the registers behind clock gates timed; `murcia_lbs` +8.4 / +6.6 / -0.7 ps | S5, TS3 |
| Flat timing of the hierarchy | 0 or better | functional setup -10.25 ps at SS (each copy's tx port path), hold -0.71 ps at FF, on F2 and TF3 | `make check-flat_timing` |
| Hold buffers | under 8% of standard-cell area | 7.40% (`lbs_port`, F3 flow report), 5.06% (`murcia_lbs`) | F3, `make check-hold_buffers` |
| core_clk skew in a partition | 80 ps | 81.1 ps at SS in F3 (one register on a level-four tree buffer); 28.6 ps in F2 | F3 flow report, `make check-clock_tree` on F2 |
| core_clk skew across the hierarchy | 100 ps | 66.5 ps at SS, 48.3 at TT, 44.5 at FF (F2 and TF3) | `make check-clock_tree` |
| Insertion delay in a partition | 350 ps | 309.8 ps at SS (F3); 293.8 ps (F2) | F3 flow report, `make check-clock_tree` |
| Insertion delay from the root | 595 ps | 533.7 ps at SS (TF3) | `make check-clock_tree` |
| Clock-pin slew at TT | 60 ps | 20.4 ps (`lbs_port`), 30.0 ps (`murcia_lbs`) | S5, TS3 |
| Slew at every pin | Liberty and SDC limits (320 ps) | `lbs_port` 20 pins of one net at up to 332 ps at FF; `murcia_lbs` 3 pins at up to 332 ps at SS | S5, TS3 |
| SLVT share | at most 32% | 0.28% (`lbs_port`, F3), 0.25% (TF3) | F3 flow report, `make check-slvt_share` |
| Starting utilization of the partition | 54% | 54.02% (core 93.20 x 89.10 um) | `make check-floorplan_targets` |
| Channels between partitions | at most 12 um | 6.012 um | `make check-floorplan_targets` |
| Routing | no overflow, no violation | 0 overflow, 0 router violations at both levels; the top routes M2 to M7 with a third of M7 reserved | F3, TR3, S5, TS3 |
| DRC and LVS | no class beyond a stock block's | clean at both levels | S5, TS3 |
| Static IR drop, own check at 1.5 mW a macro | 1% in a partition, 2% at the top | 0.75% and 0.78% in the partition, 1.56% and 1.71% at the top (vectorless, F2 and TF3) | `make check-ir_drop` |
| Static IR drop, sign-off | 1% in a partition, 2% at the top | 0.69% in the partition (S5); 4.30% and 2.62% at the top, where each macro draws its view's power plus 1.5 mW (TS3, and again with signoff 1.6d on TF3) | S5, TS3 |
| Power at TT on the workload | | 39.71 mW a partition (S5), 235.4 mW in all (TS3) | S5, TS3 |
| Cells | about 20,000 per partition, 15,000 of the top's own | 17,576 and 14,249 logic cells; 84,553 over all levels | S5, TS3 |
| Coverage | 90% of lines and branches | 99.8% and 99.5% (`lbs_port`), 99.8% and 99.6% (`murcia_lbs`) | S5, TS3 |
| Mutants | 85% of 30, 70% of 20 in control | `lbs_port` 29 and 19; `murcia_lbs` 30 and 19 (mutant runs on 5b7abe8) | S5, `signoff --only mutants` |

## Status

The design is not signed off. `signoff run` ends in OPEN at the partition
(S5: setup at the tx port paths and slew on one net) and in FAIL at the top
(TS3, on the previous partition); every miss stands in
[signoff/pending](signoff/pending) with its figure. The top is being built
again on F3's views, and its sign-off on them has not been run.

RTL freeze: the RTL is frozen as it stands at 6631ab6. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit
message (the design plan, section RTL freeze).

Closed:

- Specification, interface notes and review table, Murphi models and the
  reference model (`make model`), full RTL of both levels at plan size
  (`FIFO_DEPTH` 12), the top-level bench (12 runs) and extra bench (10 runs),
  and the FIFO unit test.
- Constraints of both levels and modes, and the flow of both levels from
  synthesis to GDS: scan, clock trees (the top's balanced against the
  partition's insertion delay at TT), global route with no overflow, detailed
  route with no router violation, the routed ECO in both modes with a second
  functional round, fill, netlist, SPEF and GDS, and hand-off views
  (`make handoff`).
- Shift-mode hold at the partition: the ECO now holds the scan flops' own SE
  pins at 1 in place of `scan_en`, so the registers behind clock gates are
  timed and repaired (S3 read -71.0 ps there, S5 +22.8 ps).
- The top's shift constraints give the partitions' port trees a clock of
  their own, `scan_clk_port`, carrying the top registers' mean arrival as
  source latency. A sign-off SDC check of TF3 with them passes.
- Sign-off at the top: DRC, LVS, routing, parasitics, power, clocks,
  equivalence, crossings, bench, gate simulation, coverage and mutants pass.
- The project's own checks, each seen to fail on its bad case
  (`make checks-selftest`): hold-buffer area and worst hold, SLVT share, clock
  skew and insertion per level and across the hierarchy, floorplan targets,
  flat timing, SPEF annotation and IR drop, besides the four-state simulation
  (`make xcheck`) and the scan shift simulation (`make scan-shift`), which both
  pass on F2 and TF3.
- Coverage in CI at both levels.

Open:

- Setup at the partition, -2.6 ps at SS on six `tx_data_q` bits behind the
  `tx_ready` fan-out. The port paths are now closed against 440 ps, which
  leaves room for the top's port buffer (flat timing of F2 read -10.25 ps
  there). On the same path the shift round's hold buffers sit at the D pins,
  because the scan flop's D-pin hold check has no condition on SE and
  sign-off times it in shift mode. Neither functional ECO round found a move.
- Slew at FF on the 20 loads of one partition net (332 ps against 320 ps).
  The partition's ECO rounds do not repair slew yet.
- core_clk skew of 81.1 ps in F3 against 80 ps, from one register that the
  tree builder hung on a level-four buffer.
- The flow's routing stage repairs timing ahead of its incremental global
  route, so the nets it changes keep old guides. The ECO now works round the
  resizer's stop on them (RSZ-0074); the routing stage itself is unchanged,
  since the change would send both levels back through routing.
- The top's hold at two macro inputs (-0.7 ps at FF) and three pins over the
  slew limit (332 ps against 320 ps), after the ECO rounds of TF3. The top's
  ECO rounds now repair slew first; that has run only on a copy of TF3's
  route, where it inserted 3 buffers on 2 nets.
- Sign-off's IR drop at the top, 4.30% at a bank macro: the command adds the
  locked 1.5 mW to each macro's own view power, about 7.4 mW a macro in all,
  and has no way to take the specification's 1.5 mW a macro as the whole.
  Tried again with signoff 1.6d on TF3, with the same result. The pending row
  is marked as the command's, and the own check `ir_drop`, which takes 1.5 mW
  a macro, stands in and passes (1.56% and 1.71%).
- Flat functional setup -10.25 ps at each partition copy's tx port path (F2
  and TF3), to be measured again on F3 and the rebuilt top.
- Depth 6 of the FIFO holds 0.749 of line rate, as the plan predicts. It is
  not the chosen depth.
- Mutants that no run catches: at the top, the credit manager's lend order
  (survivor 90), which changes only how loans are shared among sources under
  overload, where neither the plan nor the interface notes set a bound; at the
  partition, two that are argued equivalent at the top's pins (the credit
  manager's reserve pick, since at most one source is ever below its reserve,
  and the resequencer's first-take write, since the top holds `fab_rx_hdr`
  over a cell's four beats).
- The `order_full` run catches mutant 99 only at some seeds (seed 1, which
  sign-off uses, and 6 of seeds 2 to 9), and the bound of `partial_turn` (at
  most 8 of 16 later cells may pass the lone cell) is a judgement.
- The locked planned sizes (40,000 and 30,000 cells) are twice the
  specification's, which makes the size bar looser than intended.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only
`SIGNOFF PASS` is signed off), Verilator 5, Yosys with read_slang, OpenROAD,
KLayout, rumur (Debian package, for `make model` only), Python 3 and GNU make.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

`.ci/run` installs what it uses and runs that command. It builds and checks
the RTL and the bench at both levels with mutants and coverage, runs the flow
of `lbs_port` through global and detailed placement, holds the placed
partition to its floorplan and scan targets, and runs `signoff run --early` on
the placed partition and on the synthesized top. `make signoff` builds both
levels to GDS and runs the sign-off command and every own check; it takes
hours and stays outside CI. [DEVELOPERS.md](DEVELOPERS.md) says how to set up
the build folder and run single stages.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the macro and of the kit cells that the wrappers instantiate |
| `tb/` | the top-level testbench and its test plan |
| `tests/` | unit tests, the FIFO unit test, flow checks and their bad inputs (`tests/cases/`) |
| `model/` | Murphi models and the transaction-level reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage, and their make rules |
| `checks/` | the project's own sign-off checks |
| `designs/`, `signoff/` | the sign-off configuration of each level and the locked limits |
| `runs/` | the table of runs, run records, layout pictures and recorded sign-off figures |
| `doc/` | specification, interface notes and review table |
