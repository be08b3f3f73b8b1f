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

Routed `murcia_lbs` (TF7): the four partitions in a row along the north edge, the
bank strip with its eight macros along the south edge.

## Targets and results

The partition is run F5 of [runs/lbs_port_route.rst](runs/lbs_port_route.rst)
(commit b765f33), signed off in run S8 (`SIGNOFF PASS`). The top is run TF7 of
[runs/murcia_lbs_route.rst](runs/murcia_lbs_route.rst), built on F5's views at
4c78321 to b857238 with the earlier power grid, and signed off in run TS7 at
625bf83 and 77ada28 (the timing checks again after the shift SDC's fixes). The
project's own checks ran on F5 and TF7 at 77ada28. No clean `make signoff`
has been run on the current commit yet, so these are incremental runs. Timing
is on extracted parasitics with 5% OCV. The macro's figures rest on its
typical view (scaled by 1.5 at SS), so they are estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Egress rate at full admissible load | at least 126.7 Gb/s | 127.86 Gb/s (lowest port) | bench `test=workload`, S8, TS7 |
| Second review's traffic mix | at least 126.7 Gb/s | 127.97 Gb/s | bench `test=mix`, S8, TS7 |
| Setup at SS (extracted) | 0 or better | `lbs_port` +14.6 ps (`tx_data_q[121]`); `murcia_lbs` +7.7 ps | S8, TS7 |
| Hold at SS, TT and FF, functional mode | 0 or better | `lbs_port` +21.9 / +9.6 / +4.9 ps; `murcia_lbs` +12.5 / +10.9 / +5.0 ps | S8, TS7 |
| Hold at SS, TT and FF, shift mode | 0 or better | `lbs_port` +22.3 / +12.4 / +4.9 ps, with the registers behind clock gates timed; `murcia_lbs` +11.3 / +10.9 / +5.0 ps with the partitions' port registers at their real shift-mode clock | S8, TS7 |
| Flat timing of the hierarchy (one joined SPEF) | 0 or better | setup +3.93 ps at SS; hold +12.51 / +9.97 / +4.90 ps functional and +8.44 / +10.37 / +5.03 ps in shift mode at SS / TT / FF | `make check-flat_timing` on F5 and TF7 |
| Hold buffers | under 8% of standard-cell area | 7.45% (`lbs_port`, 4,690 buffers), 2.81% (`murcia_lbs`, 1,449 buffers) | `make check-hold_buffers` on F5 and TF7 |
| core_clk skew in a partition | 80 ps | 49.2 ps at SS, 36.0 at TT, 28.7 at FF | `make check-clock_tree` on F5 |
| core_clk skew across the hierarchy | 100 ps | 66.1 ps at SS, 41.8 at TT | `make check-clock_tree` on F5 and TF7 |
| Insertion delay in a partition | 350 ps | 310.2 ps at SS | `make check-clock_tree` on F5 |
| Insertion delay from the root | 595 ps | 538.6 ps at SS | `make check-clock_tree` on F5 and TF7 |
| SLVT share | at most 32% | 0.32% (`lbs_port`), 0.17% (`murcia_lbs`) | `make check-slvt_share` on F5 and TF7 |
| Starting utilization of the partition | 54% | 54.02% (core 93.20 x 89.10 um) | `make check-floorplan_targets` |
| Die area | at most 8,710 and 73,900 um2 | 8,702.9 and 73,872.8 um2 | S8, TS7 |
| Channels between partitions | at most 12 um | 6.012 um | `make check-floorplan_targets` |
| Routing | no overflow, no violation | 0 overflow, 0 router violations at both levels; the top routes M2 to M7 with a third of M7 reserved | F5, TF7, S8, TS7 |
| DRC and LVS | no class beyond a stock block's | clean at both levels | S8, TS7 |
| Static IR drop, own check at 1.5 mW a macro | 1% in a partition, 2% at the top | 0.72% and 0.81% in the partition, 1.59% and 1.74% at the top (vectorless) | `make check-ir_drop` on F5 and TF7 |
| Static IR drop, sign-off | 1% in a partition, 2% at the top | 0.66% and 0.69% in the partition (S8); 4.30% and 2.62% at the top on the earlier grid (TS7); the reworked grid reads 1.38% and 1.26% at the command's charge on the placed top | S8, TS7, [runs/murcia_lbs_ir.rst](runs/murcia_lbs_ir.rst) |
| Power at TT on the workload | | 39.71 mW a partition, 235.4 mW in all | S8, TS7 |
| Cells | about 20,000 per partition, 15,000 of the top's own | 17,576 and 14,249 logic cells | S8, TS6 |
| Coverage | 90% of lines and branches | 99.8% and 99.5% (`lbs_port`), 99.8% and 99.6% (`murcia_lbs`) | S8, TS7 |
| Mutants | 85% of 30, 70% of 20 in control | `lbs_port` 29 and 19; `murcia_lbs` 30 and 20 | S8, TS7 |

## Status

The partition is signed off: `signoff run` ends in `SIGNOFF PASS` on F5
(S8). The top is not signed off: TS7 on TF7 passes every check but IR drop,
which TF7 still reads on the earlier grid. The reworked grid meets the top's
2% at the command's charge on the placed top, and no top has been routed and
signed off on it yet. Every miss stands in [signoff/pending](signoff/pending)
with its figure.

RTL freeze: the RTL is frozen as it stands at 6631ab6. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit
message (the design plan, section RTL freeze).

Closed:

- Specification, interface notes, review table and integration notes
  ([doc/integration.rst](doc/integration.rst)), Murphi models and the
  reference model (`make model`), full RTL of both levels at plan size
  (`FIFO_DEPTH` 12), the top-level bench (23 tests in its 12 sign-off runs),
  and the FIFO unit test.
- Constraints of both levels and modes, and the flow of both levels from
  synthesis to GDS: scan, clock trees (the partition's registers above the
  leaves moved onto leaf nets in the tree stage, the top's tree balanced
  against the partition's insertion delay at TT), global route with no
  overflow and its repairs inside the incremental global route, detailed route
  with no router violation, the routed ECO in both modes, fill, netlist, SPEF
  and GDS. The hand-off (`make handoff`) writes each timing view and each
  mode's SDC at each corner in a session of its own; `make handoff-check`
  reads every LEF and Liberty view back in OpenROAD and OpenSTA and fails on
  its bad case; `make hold-account` gives the hold buffers by class.
- Shift mode at the top: `scan_clk_port` carries the partitions' port
  registers' real clock, the arrival at a partition's `core_clk` pin plus the
  shift-mode insertion that the partition's abstract stage writes beside its
  views, in the flow, at sign-off and in the hand-off SDC. Both levels' shift
  SDCs cut the D checks of the stitched scan flops, which the scan mux
  deselects (the design plan, section Clocks, modes and resets).
- Flat timing passes: the top's port budgets count from the top's own
  registers' mean, in the plan, the SDC and the flat check alike.
- The top's ECO-only margins are gone. The 82.8 ps shift lag is replaced by
  the real port clock; the 1.06 late derate by the views' check arcs measured
  again with the derates and the outputs' early-to-late ratio that the
  abstract stage writes beside each view.
- The project's own checks, each seen to fail on its bad case
  (`make checks-selftest`), besides the four-state simulation (`make xcheck`)
  and the scan shift simulation (`make scan-shift`), which passed on F5 and
  the top placed on F5's views (C6, ae525cb).

Open:

- A clean `make signoff` of both levels at one commit. The partition's run F7
  (the shift D checks cut: 16 hold cells from the tree stage's shift round
  where F5 took 897, and 5.51% of hold buffers after routing against 6.97%) was
  in its ECO stage at this commit. Each ECO round runs the
  detailed router's full passes over the block however few nets it changed
  (up to 31 minutes for two cells at the top), so a clean run of both levels
  takes about six hours on this machine.
- Sign-off's IR drop at the top until a top routed on the reworked grid is
  signed off.
- The partition's views see a sharp edge at every pin, which leaves paths out
  of a partition about 3.5 ps better at SS than flat timing reads them. The
  top's own hand-off views keep `write_timing_model`'s plain check values.
- Depth 6 of the FIFO holds 0.749 of line rate, as the plan predicts. It is
  not the chosen depth.
- Mutants that no run catches at the partition: two that are argued
  equivalent at the top's pins (the credit manager's reserve pick, since at
  most one source is ever below its reserve, and the resequencer's first-take
  write, since the top holds `fab_rx_hdr` over a cell's four beats).
- The `order_full` test catches mutant 99 only at some seeds (alone at seed 1,
  which sign-off uses, and 6 of seeds 2 to 9, and at seed 1 after `order` in
  sign-off's run `order,order_full`), and the bounds of `partial_turn` (at
  most 8 of 16 later cells may pass the lone cell) and `lend_turn` are partly
  judgements.
- Release 1.0 waits for the clean run.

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
