# Murcia-LBS

Murcia-LBS is a four-port load-balanced fabric sequencer for one plane of a
switch chip, on ASAP7 at a 1.0625 GHz core clock. Each port partition
(`lbs_port`, placed four times) queues the 64-byte cells from its MAC by
destination and spreads them over four middle banks in the top
(`murcia_lbs`), which deliver to the destination partition, where every
source's cells are put back in order. The specification is
[Murcia-LBS design plan](doc/plan.rst), the pins and registers are in
[Murcia-LBS interface](doc/interface.rst), the review table is
[Murcia-LBS design review](doc/design_review.rst), and what the chip needs at
each level's boundary is in
[Murcia-LBS integration notes](doc/integration.rst).

<img src="runs/murcia_lbs_route.png" width="420" alt="routed murcia_lbs">

Routed `murcia_lbs` of CR6, release 1.0.1's layouts: the four partitions in a
row along the north edge, the bank strip with its eight macros along the south
edge.

## Release 1.0.1

Release 1.0.1 is the design at 56ef12d, signed off at both levels on the
layouts of CR6 (built from 2826612, whose stage inputs 56ef12d leaves
unchanged; 56ef12d changes only how `make signoff` orders its two sign-off
runs). It mends the register port's handshake across a core reset. In release 1.0 a
core reset cleared `reg_ack`, so an access that the master had already seen
acknowledged, with `reg_req` still high at the end of the reset, was served
again, and its acknowledge answered the master's next access (a write lost,
or a read returning 0). Now `reg_ack` and `reg_rdata` keep their values
through a core reset while the synchronized `reg_req` is high, `reg_ack`
rises only while the request is up, and an acknowledged access is not served
again; a request that a reset meets before its acknowledge is still served
after it (Murcia-LBS interface, Register port). Only the top's `lbs_regs`
changes, so CR6's partition printed CR3's figures at every stage, and the top
was built again from synthesis; register map revision 1 and the ID stay as
they are. The bench's register run gained a sweep of core resets after the
acknowledge and a check that `reg_ack` rises only while `reg_req` is high;
both fail on release 1.0's `lbs_regs`.

The release sign-off runs (`signoff run --release`, which hold the release
bars and compare every main figure with the committed `runs/signoff.csv`) on
CR6's finished layouts, the partition's at 8929c19 and the top's at 56ef12d
(the commits between change no input that the command reads):

    SIGNOFF PASS lbs_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS murcia_lbs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The commits after 56ef12d add CR6's records, pictures and documents and
change nothing that `make signoff` reads.

The top's figures moved with its new netlist, so its row in
`runs/signoff.csv` was written by a sign-off run with `--record` on the same
layout (`SIGNOFF PASS murcia_lbs: 29 passed`), and the release run compared
against it. Every own check passed on CR6's layouts: `make checks`,
`make checks-selftest`, `make xcheck`, the scan shift simulation of both
finished databases (all 16 chains of the partition and 76 of the top, each
as the integration notes' table gives it and in its stitched order),
`make handoff-check`, `make mac-hold` and `make hold-account` (hold buffers
5.93% and 3.51% of standard-cell area, against 8%).

CR6 is not one `make signoff SIGNOFF_RELEASE=1` from a clean checkout, as
CR3 was for 1.0: its stages ran as `make final-lbs_port`, then
`make final-murcia_lbs handoff` resumed in a later session from its last
finished stage, and its sign-off runs and own checks were started one by one
on the finished databases (see [Runs from a clean checkout](runs/clean_run.rst)).
What each level hands to chip integration, and how it was read back, is in
the integration notes.

## Release 1.0

Release 1.0 is the design at e463429, signed off at both levels by CR3: one
`make signoff SIGNOFF_RELEASE=1 THREADS=8` from a clean checkout of e463429
with a fresh build folder (not a link), whose two sign-off runs are release
runs:

    SIGNOFF PASS lbs_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS murcia_lbs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the same run every own check passed (`make checks`, `make checks-selftest`,
`make xcheck`, and the scan shift simulation, then on the placed databases),
and the hold buffers take 5.93% of the partition's standard-cell area and
3.25% of the top's, against 8%. Release 1.0 carries the register port's
defect that 1.0.1 mends; release 1.0.1 replaces it.

## ECO atomic_read (deferred)

The clear-on-read aliases of the counters (register map revision 2, ID
32'h4C42_5302), planned as release 1.1, were an ECO on release 1.0's routed
top: `eco/atomic_read.patch` on 1.0's `lbs_regs`, `flow/eco_atomic_read.tcl`,
`designs/murcia_lbs_atomic_read.json` and
`signoff/murcia_lbs_atomic_read.toml`. Release 1.0.1's layout no longer
needs them, so they stay in the tree outside the build and CI; they run at
ef09596, where the Makefile still includes their rules. That ECO top was never
finished: the scratch route's last trial (ET2) left four end-of-line markers
of one changed net against its own shapes (see
[ECO atomic_read](runs/eco_atomic_read.rst)).

## Targets and results

The figures are release 1.0.1's, from CR6 ([Runs from a clean checkout](runs/clean_run.rst)):
its flow's finish stages, its sign-off runs, its own checks, and `make hold-account` on its
databases. CR6's partition printed CR3's figures at every stage and in its sign-off run, so a
partition figure named CR3 is CR6's too. Release 1.0's top figures (CR3) are in the same
record. Timing is on extracted parasitics with 5% OCV. The macro's figures rest on its typical
view (scaled by 1.5 at SS), so they are estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Egress rate at full admissible load | at least 126.7 Gb/s | 127.86 Gb/s (lowest port) | bench `test=workload`, both sign-off runs of CR6 |
| Second review's traffic mix | at least 126.7 Gb/s | 127.97 Gb/s | bench `test=mix`, both sign-off runs of CR6 |
| Setup at SS (extracted) | 0 or better | `lbs_port` +14.6 ps (`tx_side_q[7]` from `tx_ready`); `murcia_lbs` +8.1 ps (`scan_out[12]` from `u_port0/scan_out[12]`) | CR6's sign-off runs |
| Hold at SS, TT and FF, functional mode | 0 or better | `lbs_port` +15.4 / +9.1 / +5.0 ps; `murcia_lbs` +12.8 / +10.0 / +5.0 ps | CR6's sign-off runs, `make hold-account` |
| Hold at SS, TT and FF, shift mode | 0 or better | `lbs_port` +21.6 / +13.2 / +5.0 ps; `murcia_lbs` +12.8 / +10.0 / +5.0 ps | CR6's sign-off runs, `make hold-account` |
| Flat timing of the hierarchy (one joined SPEF) | 0 or better | setup +4.20 ps at SS; hold +12.80 / +9.98 / +5.00 ps functional and +12.80 / +9.98 / +5.01 ps in shift mode at SS / TT / FF | `make checks` on CR6 |
| Hold buffers | under 8% of standard-cell area | 5.93% (`lbs_port`, 3,671 buffers, 267.6 of 4,512.2 um2); 3.51% (`murcia_lbs`, 1,831 buffers, 133.5 of 3,804.9 um2) | `make hold-account` on CR6 |
| core_clk skew in a partition | 80 ps | 46.2 ps at SS, 34.3 at TT, 27.5 at FF | `make check-clock_tree` on CR6 |
| core_clk skew across the hierarchy | 100 ps | 70.3 ps at SS, 61.9 at TT, 59.0 at FF | `make check-clock_tree` on CR6 |
| Insertion delay in a partition | 350 ps | 308.6 ps at SS | `make check-clock_tree` on CR6 |
| Insertion delay from the root | 595 ps | 550.2 ps at SS | `make check-clock_tree` on CR6 |
| SLVT share | at most 32% | 0.28% (`lbs_port`), 0.28% (`murcia_lbs`) | `make check-slvt_share` on CR6 |
| Starting utilization of the partition | 54% | 54.02% (core 93.20 x 89.10 um) | CR6's floorplan stage |
| Die area | at most 8,710 and 73,900 um2 | 8,702.9 and 73,872.8 um2 | CR6's sign-off runs |
| Channels between partitions | at most 12 um | 6.012 um | `make check-floorplan_targets` on CR6 |
| Routing | no overflow, no violation | 0 overflow, 0 router violations at both levels; the top routes M2 to M7 with a third of M7 reserved | CR6 |
| DRC and LVS | no class beyond a stock block's | clean at both levels in the deck's sampled windows (36 of 100 and 156 of 779); LVS clean | CR6's sign-off runs |
| Static IR drop, own check at 1.5 mW a macro | 1% in a partition, 2% at the top | 0.72% and 0.81% in the partition, 0.88% and 0.80% at the top, 1.60% and 1.62% stacked (vectorless) | `make check-ir_drop` on CR6 |
| Static IR drop, sign-off | 1% in a partition, 2% at the top | 0.66% and 0.69% in the partition; 1.39% and 1.27% at the top | CR6's sign-off runs |
| Power at TT on the workload | | 39.52 mW a partition, 234.7 mW in all | CR6's sign-off runs |
| Cells | about 20,000 per partition, 15,000 of the top's own | 17,576 and 14,252 logic cells | CR6's sign-off runs (buffers and ties aside) |
| Coverage | 90% of lines and branches | 99.8% and 99.5% (`lbs_port`), 99.8% and 99.6% (`murcia_lbs`) | CR6's sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control | `lbs_port` 29 of 30 and 19 of 20; `murcia_lbs` 30 and 20, with the main bench alone | CR6's sign-off runs |

## Status

Release 1.0.1 is signed off at both levels on CR6's layouts: the partition's
release run ended in `SIGNOFF PASS lbs_port: 29 passed` and the top's in
`SIGNOFF PASS murcia_lbs: 30 passed`.
Every own check passed on CR6's layouts, the scan shift simulation of both
finished databases among them, and the hold buffers are 5.93% (`lbs_port`) and 3.51%
(`murcia_lbs`) of standard-cell area against 8%. The one row of
[signoff/pending](signoff/pending) is the FIFO unit test's depth 6, a true
miss at a depth that is not used. Release 1.0 (CR3) was signed off the same
way and carries the register port's defect that 1.0.1 mends.

RTL freeze: the RTL is frozen as it stands at 6631ab6. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit
message (the design plan, section RTL freeze). The one such change since is
`lbs_regs` for release 1.0.1, whose reason is the register run's failure on
1.0's `lbs_regs` (merge 76a128d).

Closed:

- Specification, interface notes, review table and integration notes
  ([Murcia-LBS integration notes](doc/integration.rst)), Murphi models and the
  reference model (`make model`), full RTL of both levels at plan size
  (`FIFO_DEPTH` 12), the top-level bench (25 tests in its 12 sign-off runs,
  which the release counts alone), and the FIFO unit test.
- Constraints of both levels and modes, and the flow of both levels from
  synthesis to GDS: scan, clock trees (the partition's registers above the
  leaves moved onto leaf nets in the tree stage, the top's tree balanced
  against the partition's insertion delay at TT), global route with no
  overflow and its repairs inside the incremental global route, detailed route
  with no router violation, the routed ECO in both modes, the budget stage on
  the MAC inputs, fill, netlist, SPEF and GDS. The hand-off (`make handoff`)
  writes each timing view and each mode's SDC at each corner in a session of
  its own; `make handoff-check` reads every LEF and Liberty view back in
  OpenROAD and OpenSTA and fails on its bad case; `make hold-account` gives
  the hold buffers by class.
- Release 1.0: both levels from a clean checkout in one
  `make signoff SIGNOFF_RELEASE=1` (CR3, 4 hours 55 minutes at e463429), both
  sign-off runs release runs that passed, with every own check, the
  four-state check and the scan shift simulation passing in the same run
  (the scan shift then ran on the placed databases).
- Release 1.0.1: CR6's layouts of both levels with the mended `lbs_regs`,
  release sign-off runs of both that passed, the top's figures recorded in
  `runs/signoff.csv` by a sign-off run with `--record` on the same layout,
  and every own check passing on them, the scan shift simulation of both
  finished databases (`6_final.odb`) included.
- Shift mode: `scan_clk_port` carries the partitions' port registers' real
  clock at the top. Both levels' shift SDCs cut the D checks of the stitched
  scan flops, which the scan mux deselects, and the top also cuts the checks
  at the partition pins that lead only to such D pins, with the MAC's inputs
  timed against the clock that captures them there (the design plan, section
  Clocks, modes and resets).
- The top's port budgets count from the top's own registers' mean, in the
  plan, the SDC and the flat check alike.
- The top's ECO-only margins are gone (the real port clock, and the views'
  check arcs measured again with the derates).
- The project's own checks, each seen to fail on its bad case
  (`make checks-selftest`, passed in CR3 and on CR6), besides the four-state
  simulation (`make xcheck`) and the scan shift simulation (`make scan-shift`),
  both of which passed in CR3 and on CR6 at both levels.
- The register port across a core reset (release 1.0.1's RTL): `lbs_regs`
  keeps an acknowledge and its read data through a core reset while the
  request is up, and never serves an acknowledged access again. The
  interface notes, the plan, the integration notes, the review table (R6, E1)
  and the reference model (`make -C model ref`, 40 cases) state the rule. The
  register run `regs,reg_reset,testclock` sweeps the release of `reg_req`
  over the first 20 ns after a core reset that follows an acknowledge, and
  checks in every test that `reg_ack` rises only while `reg_req` is high. On
  1.0's `lbs_regs` it fails with five errors (SCRATCH lost the second write
  at 16 of 40 delays); on the mended RTL the twelve runs pass, and the top's
  function group (bench, coverage, mutants) passed on this commit's sources,
  and both levels' release sign-off runs passed on CR6's layouts.
- The interface notes give the admissible traffic in numbers (at most
  n + 16 beats in any n port cycles to one output), what longer bursts and
  random traffic get, the latency at the pins, the reset timing of
  `rx_ready`, `tx_valid` and `reg_ack`, the SLOT read's cycle, the partition
  pins' latencies and their behaviour in reset, and the fate of a cell that a
  core reset or all resets meet at rx. Each bound was measured on the RTL in
  simulation with probe benches that are not part of the project.
- IR drop at the top: the reworked grid carries the sign-off command's
  charge (1.50% and 1.27% in CR3's sign-off run, 1.39% and 1.27% in CR6's), and the grid stage removes the
  V7 cuts that stood outside their M8 strap (no V7.AUX.1 in CR3).
- CI's early run of the top judges the partition's paths: it passes its own
  views' folder to the configuration's `views` variable.
- The `frame_end` test catches mutant 99 of `lbs_port` at every seed from 1 to
  9 (and from 10 to 33), beside `order_full` in the run
  `order,order_full,frame_end`.
- The finish stage prints the bare router checker's markers by type and
  layer. The partition's 281 on the 1.0 layout are 191 end-of-line keep-out,
  44 metal spacing, 25 corner spacing, 19 end-of-line spacing and 2 minimum
  width markers (CR4, a rebuild of 1.0 whose partition printed CR3's
  figures). Sign-off's routing check passed on that layout in CR3, so it left
  every one of them out as a false marker; 246 of them lie within 0.03 um of
  the checker's tile edges, which fall every 3.99 um.

Open:

- Sign-off's DRC runs the deck on a sample of the windows: 36 of the
  partition's 100 and 156 of the top's 779, drawn by the command's seed (at
  the top the same 156 in CR2, V7X, CR3 and CR6); the other windows were not
  checked by the deck in any run.
- Each routed ECO round runs the detailed router's passes over the whole block
  however few nets it changed (44 to 54 minutes for the first round and 22
  to 47 for the second in CR3), so a clean run of both levels with its sign-off and own checks takes 4 hours 55 minutes on this
  machine (CR3).
- The partition's views see a sharp edge at every pin, which leaves paths out
  of a partition about 3.5 ps better at SS than flat timing reads them. The
  top's own hand-off views keep `write_timing_model`'s plain check values.
- Depth 6 of the FIFO holds 0.749 of line rate, as the plan predicts. It is
  not the chosen depth.
- Mutants that no run catches at the partition: two that are argued
  equivalent at the top's pins (the credit manager's reserve pick, since at
  most one source is ever below its reserve, and the resequencer's first-take
  write, since the top holds `fab_rx_hdr` over a cell's four beats).
- Mutant 4 of `lbs_port` (`rtl/lbs_cell_buffer.v:83`, `state ==
  STATE_LOADING` stuck at 1 in the `fill_last` term of `state_kept`) is
  proved equivalent and replaced in our runs, but its two proof steps take 4
  to 7 s of the command's 12 s limit, so on a slower or busier host the proof
  is undecided and the mutant counts as a survivor (28 of 30 there). A CI run
  at ac47d44 on this machine, beside two builds, and CR4's partition sign-off
  counted it a survivor too (28 of 30, above the bar of 26). No
  sequence at the pins reaches it: a slot becomes loading in the cycle its
  read starts, leaves that state only by its own last beat or a reset, and
  both resets clear the read and the data valid on the same edge, so every
  last beat meets a loading slot.
- The bounds of `partial_turn` (at most 8 of 16 later cells may pass the lone
  cell) and `lend_turn` are partly judgements.
- Release 1.0.1 was not built in one `make signoff SIGNOFF_RELEASE=1` from a
  clean checkout, as 1.0 was: CR6's stages, its sign-off runs and its own
  checks were started one by one in one build folder, over two sessions,
  and each stage resumed from its inputs' content. No run has built 1.0.1
  from a clean checkout end to end.
- The route and finish stages of the top read setup about 21 ps worse than
  the ECO rounds and the sign-off run on the same layout (-16.0 ps at SS
  in CR6's finish report, +8.1 ps in its sign-off run), on the partitions'
  scan outputs. Those stages read the constraints before any parasitics, so
  `at_mean_arrival` picks the outputs' reference register without wires and
  keeps it once the SPEF is read. The stage reports are therefore pessimistic
  there; the stage scripts are unchanged. The finish report's hold figures
  for the top (+0.8 ps at SS, +2.7 ps at FF) lie below the sign-off run's
  (+12.8 and +5.0 ps) too; those paths were not read.
- The scan shift simulation shifts each level's finished database
  (`6_final.odb`) and holds the traced chains to the integration notes' chain
  table and to the stitched order; `tests/scan/run.sh bad` fails on its three
  bad cases as they list. It passed on CR6's finished databases. Release
  1.0's finished databases were never shifted (CR3 shifted the placed ones).
- The latency bound at admissible load (300 ns) rests on about 1,000
  simulated admissible runs whose worst cell took 262.7 ns; what makes that
  tail was not traced, so a harder admissible pattern could go further.
- The bench's register master did not reproduce one outcome of the defect
  mended in 1.0.1, a read that takes a stray acknowledge and returns 0; its
  read-back check covers that case but was never seen to fire on it.
- ECO `atomic_read` is deferred (see above). Its `cor` test fails on the
  mended `lbs_regs`, since it expects the loss that 1.0.1 removed.
- The reference model's random register runs hold no core or port reset (the
  reset cases are written by hand), and it does not model the counters'
  wrap at 2^32.
- CR4, a `make signoff` of 1.0 at 7aedd4b from a fresh build folder, printed
  CR3's figures at every stage it reached and passed the partition's sign-off
  (`SIGNOFF PASS lbs_port: 29 passed`); it was stopped in the top's first ECO
  round, after routing, to free the machine for the ECO trials.
- The register-file macro has only a typical timing view, so every figure
  that rests on a macro path is an estimate (the integration notes, Limits of
  the views).

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only
`SIGNOFF PASS` is signed off), Verilator 5, Yosys with read_slang, OpenROAD,
KLayout, rumur (Debian package, for `make model` only), Python 3 and GNU make.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, and from
`/opt/orfs/flow/platforms/asap7` when `FLOW_HOME` is not set.

## Test command

    make ci

`.ci/run` installs what it uses and runs that command. It builds and checks
the RTL and the bench at both levels with mutants and coverage, runs the flow
of `lbs_port` through global and detailed placement, holds the placed
partition to its floorplan and scan targets, and runs `signoff run --early` on
the placed partition and on the synthesized top. `make signoff` builds both
levels to GDS and runs the sign-off command and every own check; it takes
hours and stays outside CI. [Working on Murcia-LBS](DEVELOPERS.md) says how to set up
the build folder and run single stages.

From a fresh checkout with only `PATH` set and an empty `HOME`, `make ci` took
13 minutes on this machine and passed (run NU1 in
[Runs from a clean checkout](runs/clean_run.rst)). Its output holds one line
`FIFO DEPTH 6 FAIL line rate not held`: depth 6 is the listed miss of the FIFO
unit test, which expects it (`NOTE depth 6 misses line rate, as the plan
expects`) and passes on depths 8 to 12. Its four sign-off runs (bench,
coverage and mutants at each level, and the early runs on the placed partition
and the synthesized top) end in `SIGNOFF PARTIAL`, the command's verdict for a
run that leaves checks out; each of their checks passed.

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
