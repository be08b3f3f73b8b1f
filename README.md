# Murcia-LBS

Murcia-LBS is a four-port load-balanced fabric sequencer for one plane of a
switch chip, on ASAP7 at a 1.0625 GHz core clock. Each port partition
(`lbs_port`, placed four times) queues the 64-byte cells from its MAC by
destination and spreads them over four middle banks in the top
(`murcia_lbs`), which deliver to the destination partition, where every
source's cells are put back in order. The specification is
[doc/plan.rst](doc/plan.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and what the chip needs at
each level's boundary is in
[Murcia-LBS integration notes](doc/integration.rst).

<img src="runs/murcia_lbs_route.png" width="420" alt="routed murcia_lbs">

Routed `murcia_lbs`: the four partitions in a row along the north edge, the
bank strip with its eight macros along the south edge.

## Targets and results

The partition is run F5 of [runs/lbs_port_route.rst](runs/lbs_port_route.rst)
(commit b765f33: F4 of 1f9953b with one register moved onto a leaf of the
clock tree), signed off in run S8 (`SIGNOFF PASS`). The top was built on F5's
views (runs C6, TR5 and TF5 of
[runs/murcia_lbs_route.rst](runs/murcia_lbs_route.rst), b765f33), and its ECO
stage `8_3_eco` at 8a38d00 gave TF6, whose sign-off run is TS6 (8a38d00). The
project's own checks ran on F5 and TF6 (`make checks`, at 8a38d00). Timing is on extracted parasitics with 5% OCV.
The macro's figures rest on its typical view (scaled by 1.5 at SS), so they
are estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Egress rate at full admissible load | at least 126.7 Gb/s | 127.86 Gb/s (lowest port) | bench `test=workload`, S8, TS6 |
| Second review's traffic mix | at least 126.7 Gb/s | 127.97 Gb/s | bench `test=mix`, S8 |
| Setup at SS (extracted) | 0 or better | `lbs_port` +14.6 ps (`tx_data_q[121]`); `murcia_lbs` +10.5 ps at the output `scan_out[9]`, +57.2 ps among its registers | S8, TS6 |
| Hold at SS, TT and FF, functional mode | 0 or better | `lbs_port` +21.9 / +9.6 / +4.9 ps; `murcia_lbs` +12.2 / +11.1 / +5.0 ps | S8, TS6 |
| Hold at SS, TT and FF, shift mode | 0 or better | `lbs_port` +22.3 / +12.4 / +4.9 ps, with the registers behind clock gates timed; `murcia_lbs` +11.0 / +11.1 / +5.0 ps | S8, TS6 |
| Flat timing of the hierarchy (one joined SPEF) | 0 or better | functional setup +0.20 ps at SS; hold -2.08 ps at SS at `u_bank3.desc_rows[362]/SI` from the input `scan_in[69]`, and -0.52 / -0.98 ps at TT / FF in shift mode at `u_port2/tx_valid` D from `p2_tx_ready` | `make check-flat_timing` on F5 and TF6 |
| Hold buffers | under 8% of standard-cell area | 7.45% (`lbs_port`, 4,690 buffers, none on a macro input), 2.80% (`murcia_lbs`, 1,446 buffers, none on a boundary input) | `make check-hold_buffers` on F5 and TF6, `make hold-account` on F5 with S8 and TF6 with TS6 |
| core_clk skew in a partition | 80 ps | 49.2 ps at SS, 36.0 at TT, 28.7 at FF | `make check-clock_tree` on F5 |
| core_clk skew across the hierarchy | 100 ps | 66.2 ps at SS, 43.1 at TT, 41.5 at FF | `make check-clock_tree` on F5 and TF6 |
| Insertion delay in a partition | 350 ps | 310.2 ps at SS | `make check-clock_tree` on F5 |
| Insertion delay from the root | 595 ps | 538.3 ps at SS | `make check-clock_tree` on F5 and TF6 |
| Clock-pin slew at TT | 60 ps | 20.1 ps (`lbs_port`), 26.1 ps (`murcia_lbs`) | S8, TS6 |
| Slew at every pin | Liberty and SDC limits (320 ps) | at most 286 ps (`lbs_port`, FF) and 297 ps (`murcia_lbs`, SS) | S8, TS6 |
| SLVT share | at most 32% | 0.32% (`lbs_port`), 0.18% (`murcia_lbs`) | `make check-slvt_share` on F5 and TF6 |
| Starting utilization of the partition | 54% | 54.02% (core 93.20 x 89.10 um) | `make check-floorplan_targets` |
| Channels between partitions | at most 12 um | 6.012 um | `make check-floorplan_targets` |
| Routing | no overflow, no violation | 0 overflow, 0 router violations at both levels; the top routes M2 to M7 with a third of M7 reserved | F5, TF6, S8, TS6 |
| DRC and LVS | no class beyond a stock block's | clean at both levels | S8, TS6 |
| Static IR drop, own check at 1.5 mW a macro | 1% in a partition, 2% at the top | 0.72% and 0.81% in the partition, 1.59% and 1.74% at the top (vectorless) | `make check-ir_drop` on F5 and TF6 |
| Static IR drop, sign-off | 1% in a partition, 2% at the top | 0.66% and 0.69% in the partition (S8); 4.30% and 2.62% at the top, where each macro draws its view's power plus 1.5 mW (TS6) | S8, TS6 |
| Power at TT on the workload | | 39.71 mW a partition, 235.4 mW in all | S8, TS6 |
| Cells | about 20,000 per partition, 15,000 of the top's own | 17,576 and 14,249 logic cells; 84,553 over all levels | S8, TS6 |
| Coverage | 90% of lines and branches | 99.8% and 99.5% (`lbs_port`), 99.8% and 99.6% (`murcia_lbs`) | S8, TS6 |
| Mutants | 85% of 30, 70% of 20 in control | `lbs_port` 29 and 19; `murcia_lbs` 30 and 20 | S8, TS6 |

## Status

The partition is signed off: `signoff run` ends in `SIGNOFF PASS` on F5
(S8). The top is not signed off: its run TS6 ends in OPEN, with every check
passing except IR drop, whose pending row is marked as the command's (see
below). Every miss stands in [signoff/pending](signoff/pending) with its
figure.

RTL freeze: the RTL is frozen as it stands at 6631ab6. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit
message (the design plan, section RTL freeze).

Closed:

- Specification, interface notes and review table, Murphi models and the
  reference model (`make model`), full RTL of both levels at plan size
  (`FIFO_DEPTH` 12), the top-level bench (12 runs) and extra bench (11 runs),
  and the FIFO unit test.
- Constraints of both levels and modes, and the flow of both levels from
  synthesis to GDS: scan, clock trees (the top's balanced against the
  partition's insertion delay at TT), global route with no overflow, detailed
  route with no router violation, the routed ECO in both modes with slew
  repair first and a second functional round, fill, netlist, SPEF and GDS,
  and hand-off views (`make handoff`), each timing view and each mode's SDC
  written in a session with one corner. `make handoff-check` reads every LEF
  and Liberty view back in OpenROAD and OpenSTA and passes on the hand-off of
  F5 and TF6, and it fails on its bad case.
- Sign-off of the partition (S7): setup at the `tx_data_q` port paths (-2.6 ps
  in S5, +14.3 ps now, since the slew repair's clone split the `tx_ready`
  fan-out) and slew at FF (332 ps on one net in S5, 287 ps now).
- Sign-off at the top: every check of TS6 but IR drop passes, the hold at the
  macro inputs and the slew misses of TS3 among them, and the shift
  constraints' `scan_clk_port` passes the SDC check.
- core_clk skew in the partition: the last ECO stage moves registers that the
  tree builder hung above the leaves onto a leaf net (one in F4), 49.2 ps at
  SS against 81.1 ps before.
- Flat timing reads one joined SPEF (`checks/merge_spef.py`, tested by
  `make spef-test` in CI). Read as two SPEFs, nets driven from inside a
  partition lost their top-level wire, and TS4's flat hold miss at
  `u_regs.rb_rdata_q[30]` came from that.
- The project's own checks, each seen to fail on its bad case
  (`make checks-selftest`): hold-buffer area and worst hold, SLVT share, clock
  skew and insertion per level and across the hierarchy, floorplan targets,
  flat timing, SPEF annotation and IR drop, besides the four-state simulation
  (`make xcheck`) and the scan shift simulation (`make scan-shift`), which both
  pass (the scan shift on the placed partition, which F5 keeps, and the top
  placed on F5's views, C6, at ae525cb: 34,312 scan flops on chains). The
  flat timing case was seen to fail again with the joined SPEF.
- Coverage in CI at both levels, and mutants: the run `lend_turn` of the
  extra bench now catches the credit manager's lend order (mutant 90).

Open:

- Sign-off's IR drop at the top, 4.29% at a bank macro: the command adds the
  locked 1.5 mW to each macro's own view power, about 7.4 mW a macro in all,
  and has no way to take the specification's 1.5 mW a macro as the whole.
  Tried again with signoff 1.6d on TF4, with the same result. The pending row
  is marked as the command's, and the own check `ir_drop`, which takes 1.5 mW
  a macro, stands in and passes (1.59% and 1.74%).
- Flat timing fails by small margins. Hold -2.08 ps at SS at
  `u_bank3.desc_rows[362]/SI` from the input `scan_in[69]`: flat, the top's
  port budgets count from the mean arrival of every register, the
  partitions' included, about 10 ps ahead of the top's own mean, and the top
  reads +12.2 ps there. Shift-mode hold -0.52 ps at TT and -0.98 ps at FF at
  `u_port2/tx_valid` D from `p2_tx_ready`: in shift mode the partitions' port
  registers are clocked 83 to 144 ps after the mean that the top's
  `scan_clk_port` carries, since the views can't show the port-clock mux. The
  top's ECO repairs against that lag, but the hold buffers it put on the MAC
  inputs broke the partition's 40 ps on the top's side of them (flat setup
  -27.65 ps at `tx_data_q` in TS5), and the stage `8_3_eco` took them out
  again. The cure is a shift-mode view or constraint that carries the port
  registers' real clock, with that hold met inside the partition.
- The top's ECO-only margins (a late derate of 1.06 on the partitions' arcs,
  `scan_clk_port` 82.8 ps later in shift mode) are figures from one flat run
  (TF4), not derived by the flow.
- The flow's routing stage repairs timing ahead of its incremental global
  route, so the nets it changes keep old guides. The ECO works round the
  resizer's stop on them (RSZ-0074); the routing stage itself is unchanged,
  since the change would send both levels back through routing.
- Depth 6 of the FIFO holds 0.749 of line rate, as the plan predicts. It is
  not the chosen depth.
- Mutants that no run catches at the partition: two that are argued
  equivalent at the top's pins (the credit manager's reserve pick, since at
  most one source is ever below its reserve, and the resequencer's first-take
  write, since the top holds `fab_rx_hdr` over a cell's four beats).
- The `order_full` run catches mutant 99 only at some seeds (seed 1, which
  sign-off uses, and 6 of seeds 2 to 9), and the bounds of `partial_turn` (at
  most 8 of 16 later cells may pass the lone cell) and `lend_turn` are partly
  judgements.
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
| `doc/` | specification, interface notes, review table and integration notes |
