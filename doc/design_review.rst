Murcia-LBS design review
========================

The design plan was reviewed against the requirements before design work
started, and the plan as it then stood was reviewed against them again later.
The bench added findings of its own. Each finding below has a failing case that
was worked through the plan, the fix that the plan now carries, and the test or
run that covers it. Bench runs are named as in Murcia-LBS design plan,
Verification.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A cell from port 2 to port 2 meets its slot. The crossbars select four
       cycles apart, but the second lagged the slot by three, so ``xb2_out``
       took the previous cell's last beat and beats 0 to 2.
     - serious
     - The second crossbar uses the slot of four cycles earlier.
     - ``test=identity`` (data, lone-cell latency bound), ``test=perm``
   * - R2
     - Bank 1, output 3, 7 cells queued. Inputs 1 and 0 send to output 3 in
       consecutive slots. Input 0's room was formed before input 1's cell
       reached the top, both saw 7, and the queue reached 9.
     - serious
     - Room for output k only while the known cells plus one are at most 7.
     - room pipeline model, bank overflow assertion, ``test=hot``
   * - R3
     - Source 0 holds a1 to a6 for port 2 with 3 credits. The full frame could
       not start, a partial frame {a5, a6} left first, and port 2 received a5,
       a6, a1.
     - serious
     - Partial frames only from a VOQ with no full frame. A VOQ always sends
       its head cell.
     - message model (order), ``test=order``, ``test=light``
   * - R4
     - All credits for port 2 in use and ``tx_ready`` low. Head advance
       returned a credit while beats 2 and 3 stayed in the pool, and the cell
       sent on it found no free entry.
     - serious
     - Head advance only into a free cell-buffer slot, credit at head advance.
     - message model (ownership), ``test=backpressure``, ``test=hot``
   * - R5
     - Port 2 has passed beats 0 and 1 of a cell to the MAC when
       ``core_rst_n`` falls, beats 2 and 3 are lost, and the MAC misframes
       every later cell. Ingress had the same hazard.
     - serious
     - The egress FIFO and the full slots of the cell buffer are outside the
       core reset. The ingress beat count is reset by the port reset alone and
       the assembler drops beats up to the next first beat.
     - ``test=resets``
   * - R6
     - ``reg_req`` rises and a core reset comes before ``reg_ack``. The master
       holds ``reg_req``, the block waited for it low, and both sides waited
       forever.
     - serious
     - A request that a core reset meets before ``reg_ack`` rises is served
       after the reset. ``reg_ack`` and ``reg_rdata`` keep their values
       through the reset while the synchronized ``reg_req`` is high, so an
       acknowledged access is not served again, and ``reg_ack`` rises only
       while ``reg_req`` is high. The master need do nothing about a core
       reset.
     - ``test=regs`` (a reset in each phase of the handshake, a sweep of
       resets after the acknowledge, ``reg_ack`` rising only while
       ``reg_req`` is high)
   * - R7
     - Port 3 held in reset. Its resequencer stopped, credits for port 3 ran
       out, VOQ 3 filled at every source and each ingress stopped behind a cell
       for port 3.
     - serious
     - While a port's egress is in reset its resequencer discards, counts and
       returns credits.
     - message model (port in reset), ``test=hold``
   * - R8
     - Permutation i to i+1 at full load. Frames took four credits at once, so
       the flow ran at one cell in 5 cycles (108.8 Gb/s). Offset 2 gave
       120.9 Gb/s.
     - serious
     - Credits are taken one cell at a time and a frame that can't send is
       passed over for the slot.
     - ``test=perm``
   * - R9
     - The cut through bank 1 at a 70 um strip left 758 M4 and about 960 M6
       tracks for about 1,250 wires, near 97%.
     - serious
     - Strip of 80 um, set from the bank cut, so the top is about 175 um tall.
     - bus-only global route of the top's floorplan, placed top's global route
   * - m1
     - A held-off egress reaches every destination of a source through the
       ingress FIFO head once that source's VOQ for it is full.
     - minor
     - Stated in the plan and the interface notes.
     - ``test=backpressure`` expects it
   * - m2
     - Depth 6 holds line rate with 0.18 ns to spare on the pointer round
       trip.
     - minor
     - The loop is listed stage by stage in the plan.
     - FIFO unit test at depths 6, 8, 10 and 12
   * - m3
     - Scan and test pins and the north port signals can't be registered at
       the boundary, and ``scan_en`` through scan flops would break every
       chain.
     - minor
     - The boundary rule covers fabric, flow-control and register-bus pins.
     - floorplan and scan check
   * - m4
     - A one-time FIFO clear lets the core side pick up the old write pointer
       again and read stale beats.
     - minor
     - Each side holds its pointers and its copy of the other's at zero while
       it sees the request.
     - FIFO unit test (clear in each cycle offset), ``test=reset_all``
   * - m5
     - A port clock stopped during reset never sees the clear.
     - minor
     - ``port_rst_nP`` must be low while ``port_clkP`` stops or starts, and
       reset lengths are given in cycles of the slowest clock.
     - interface notes, ``test=reset_all`` at minimum length
   * - m6
     - A clear on write and an increment in the same cycle had no outcome.
     - minor
     - The counter holds the increment.
     - ``test=regs``
   * - m7
     - The credit loop was 31 cycles, 32 with the spare strip stage, against
       34 for the egress rate.
     - minor
     - Recorded in the loop table, now superseded by credit lending (S2).
     - ``test=perm``, ``test=mix``
   * - m8
     - 104 by 88 um gave about 39% at the first estimate of cell area.
     - minor
     - The partition is sized from the first synthesis for 54%.
     - placed partition, floorplan check
   * - m9
     - The macros' typical view at 10% understates their read at SS by about
       80 ps against the kit cells' own ratio of 1.45 to 1.48.
     - minor
     - Scaled by 1.5 at SS, figures marked as estimates.
     - SDC derates, sign-off timing
   * - m10
     - An early macro clock tap sized at SS shrinks to about 26 ps at FF,
       against the macros' 50 ps hold.
     - minor
     - Sized at FF, a hold buffer budgeted per macro input where short, skew
       counted on registers.
     - clock tree run, hold at FF
   * - m11
     - The tx outputs through the FIFO read mux leave little room for the
       port_clk tree.
     - minor
     - ``rx_*`` and ``tx_*`` are registered at the north pins.
     - port budgets in sign-off timing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Moving a cell from the pool into a one-cell hold register takes four
       cycles. A core reset after beat 0 has moved clears the resequencer, so
       beats 1 to 3 never follow while the egress FIFO still sends beat 0, and
       the MAC misframes. Waiting for all four beats would need 8 cycles a cell
       (68 Gb/s) and forwarding at once 5 (109 Gb/s), against 4.25 for the
       port.
     - serious
     - A three-cell egress buffer that sends only complete cells to the egress
       FIFO. A core reset abandons the loading cell and keeps complete ones.
     - ``test=resets`` (core reset in each cycle of a buffer load),
       ``test=workload``
   * - S2
     - Port 3 sends 15/16 of its cells to port 0 and port 0 sends 1/16 to
       itself. Port 0's cell enters a bank queue just ahead of port 3's, which
       is then 16 cycles late, and eight fixed credits over a 44-cycle loop
       cost port 3 three slots in seventeen. Output 0 delivers 120 Gb/s.
     - serious
     - Four reserved credits per source and destination, and 16 lent by the
       destination to sources with waiting cells, at most 16 held per flow.
     - message model (lending), ``test=mix``

Findings of the bench
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The second review's traffic, with lending in. A cell from port 0 to
       port 0 joins a bank queue in the slot that serves output 0 and stays
       there as a backlog ahead of port 3's line-rate flow. Every fourth cell
       of the flow is a round late, the flow runs out of its 16 credits, and
       its idle slots lock onto another bank, so the backlog never drains.
       Output 0 delivered 112.3 Gb/s with a room limit of 7.
     - serious
     - Room for output k only while the known cells plus one are at most 3,
       so a busy flow skips a bank with a deeper backlog and the backlog
       drains. Queues use at most 4 of their 8 places. This replaces R2's
       limit of 7, and R2's overflow case holds with the lower limit.
     - ``test=mix``, bank assertion at 4 cells, room pipeline model

Findings of the layout
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Shift mode at the top. The views show each partition's port tree from
       its ``port_clk`` pin, but in shift mode the port registers are clocked
       from the ``core_clk`` pin through the port-clock mux, 44 to 104 ps
       (FF to SS) after the core registers. The top's shift SDC clocked them
       at the top registers' mean, so sign-off read hold into them up to
       about 100 ps too kindly, and flat timing failed at ``u_port2/tx_valid``
       from ``p2_tx_ready`` (-0.98 ps at FF on TF6).
     - serious
     - ``scan_clk_port`` takes, at each partition, the arrival at its
       ``core_clk`` pin plus the port registers' shift-mode insertion that the
       abstract stage writes for each corner, in the flow, at sign-off and in
       the hand-off SDC. The flat miss itself was a D check of a stitched
       scan flop, which the scan mux deselects in shift mode: both levels'
       shift SDCs cut the D checks of every scan flop whose SE is held at 1.
     - top sign-off shift mode (TS7), ``make check-flat_timing``,
       ``make scan-shift``
   * - L2
     - Flat timing counted the top's port budgets from the mean of every
       register, the partitions' included, about 10 ps later than the top's
       own mean that the top's sign-off uses. It read -2.08 ps of hold at SS at
       ``u_bank3.desc_rows[362]/SI`` from ``scan_in[69]``, where the top
       reads +13.1 ps.
     - minor
     - A top port's budget counts from the mean at the top's own registers,
       in the plan, the top's SDC and the flat check alike.
     - ``make check-flat_timing``
   * - L3
     - The top's ECO rounds timed the partitions' arcs with a late derate of
       1.06 and shifted ``scan_clk_port`` by 82.8 ps, two constants taken from
       one flat run (TF4) that sign-off never sees.
     - minor
     - The shift is replaced by the real port clock of L1. The derate is
       replaced by the causes it stood for: the views' check arcs are measured
       again with the derates, and the early side of the output arcs takes the
       early-to-late ratio that the abstract stage measures. A sharp edge at
       the partition's pins is left, about 3.5 ps at SS on paths out of it.
     - ``make check-flat_timing``, top sign-off
   * - L4
     - The top's grid under the sign-off command's charge (each macro's
       Liberty power plus 1.5 mW) dropped 4.30% on VDD at
       ``u_bank2.u_ram_low.u_macro`` against the top's 2% (TS6), and 2.62% on
       VSS at ``u_port0``.
     - serious
     - Each partition and bank macro has a grid of its own with an M7 strap
       pair in every group of free tracks (one track in three stays
       reserved), the bank macros have M5 straps of 0.216 um every 1.08 um
       and M6 straps every 2.7 um, and M8 has 1.44 um straps 1.0 um apart,
       a pair straddling each feed row (the third attempt of the grid runs).
     - top sign-off ``ir`` in CR2 (1.50% and 1.25%) and CR3 (1.50% and
       1.27%); the own check ``ir_drop``
   * - L5
     - The routing stage repaired timing ahead of its incremental global
       route, so the nets it changed kept their old guides, and later ECO
       rounds stopped on RSZ-0074 at such nets.
     - minor
     - The incremental global route starts before each repair and ends after
       the legalization that follows it.
     - routing stage of CR2 and CR3 at both levels; CR3's ECO rounds logged
       no RSZ-0074
   * - L6
     - In shift mode the partitions' views kept the functional hold checks at
       their input pins, which inside the partition end at scan flops' D pins
       that the scan mux deselects. CR1's top added 802 hold cells in the tree
       stage's shift round and 267 in the routed one, and 1,063 hold buffers
       then put MAC inputs past the top's 40 ps at SS, so the budget stage
       stopped.
     - serious
     - The abstract stage lists the inputs whose functional endpoints are all
       deselected D pins (306 of 327), and the top's shift SDC cuts the checks
       at those view pins. On CR1's tree-stage database the shift round then
       found +4.4 ps at FF and added 3 cells. In shift mode the MAC's inputs
       are timed against ``scan_clk_port``, the clock that captures them at
       the view, so the cut lies inside one clock: CR2 timed them against
       ``scan_clk``, and the cut left 568 crossings unbounded.
     - CR2 (no hold buffer on a MAC input, the budget stage passed);
       the top's sign-off classes on CR2's layout with the change; scan
       shift simulation
   * - L7
     - The top's grid: where the bank macros' grids end their M7 straps
       17 nm inside the VSS M8 strap above the strip, pdngen put a one-cut
       V7 via into that sliver, 15 nm out of the M8 strap. CR2's sign-off
       found 91 in its sample of the deck's windows (V7.AUX.1); the database
       holds 302.
     - serious
     - The grid stage removes every V7 via that lies outside the M8 straps
       of its net, and prints how many it removed.
     - CR3 (302 VSS cuts removed in the grid stage; sign-off ``drc`` with
       no V7.AUX.1 in the same windows, ``ir`` 1.50% and 1.27%)
   * - L8
     - The flat timing check reads the top's SDC in an interpreter that only
       records SDC commands. The shift-mode cut at the view pins asks
       ``get_cells -quiet`` and ``get_property is_hierarchical``, for which
       the reader had no rule, so the check's shift-mode sessions stopped in
       CR2.
     - minor
     - The reader answers that every partition copy is hierarchical in the
       flat netlist, so the cut at view pins is left out of flat timing, and
       still stops on any other query it has no rule for.
     - ``make check-flat_timing`` on CR2's layouts, ``make checks`` in CR3
   * - L9
     - A partition's timing views written in one session with several
       corners loaded would each take the slow corner's delays, so the fast
       view would hide hold misses at the top.
     - serious
     - Each view is written in a session of its own that loads only its
       corner's libraries, at both levels.
     - CR3's partition views: the fastest clock-to-output arc reads 134.0,
       87.7 and 61.9 ps at SS, TT and FF

Review of ECO atomic_read
-------------------------

The plan of ECO ``atomic_read`` (clear-on-read aliases of the counters,
release 1.1) was reviewed against the requirements, the design plan, the
landed RTL and documents before the patch was written. The mechanism held: a
COR read issued to the partition as a write clears the counter at E2, the
top's input register holds the value before the clear after E3, and
``reg_rdata`` must load at E4, three cycles of wait against the RC read's five
(Murcia-LBS interface, Register bus latency).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The master takes ``reg_ack`` of a DROP_COR_2 read, and a core reset
       comes before it lowers ``reg_req``. The request is served again after
       the reset, the cut of the interrupted rx cell (counted after the reset)
       is cleared into a ``reg_rdata`` that nobody reads, and the next COR
       read returns 0, so the sum rule fails.
     - serious
     - R6's rule: an access whose ``reg_ack`` has risen keeps it through the
       reset until ``reg_req`` falls and is not served again, so the cut
       counted after the reset is left for the next COR read. A COR read
       counts in the interval between core resets in which its ``reg_ack``
       rises, and the sum rule holds in each.
     - ``test=regs`` (the sweep of resets after the acknowledge, ``reg_ack``
       rising only while ``reg_req`` is high)
   * - E2
     - ``make signoff`` ran only the sign-off command on the ECO top. Flat
       timing, skew and insertion across the hierarchy, hold buffers, SLVT
       share, stacked IR and the four-state run are own checks, so 1.1
       would ship without them.
     - serious
     - Every own check runs on the ECO top and the patched RTL inside
       ``make signoff``.
     - ``make signoff`` of release 1.1
   * - E3
     - The new gates sit beside ``u_regs`` near the clock root. A plain
       incremental detailed route moves neighbouring nets and the clock
       trunks, so the rerouted nets overrun twice the estimate while the
       clock tree check (cells, places, sinks) still passes. The plan had no
       timing step after the edit, on a top whose FF hold closed at its 5 ps
       repair margin.
     - serious
     - Only the changed nets are routed, in a session where every other net
       is held as special wiring, and their wires are spliced back. The
       layers that no changed net touches are kept under ``[frozen]``, and
       timing is read in both modes at every corner at the end of the ECO.
     - the ECO's sign-off run (``frozen``: nets rerouted, layers, clock
       tree; ``slack``), the ECO's timing step
   * - E4
     - ``runs/signoff.csv`` had rows for ``lbs_port`` and ``murcia_lbs``
       only, so the record check of ``murcia_lbs_atomic_read`` fails and a
       release run has nothing to compare with.
     - serious
     - One recording run of the ECO configuration, committed before the
       release run.
     - the release run of 1.1 (``record``)

Minor findings: the bench sees no ``rb_*`` latency directly, so the COR tests
make increments meet the clear and compare sums with the scoreboard, which
catches a late capture every time and an early one whenever an increment
falls in the skipped cycle (e1). The COR tests join the register run, since
the bench has the command's twelve runs (e2). The ECO has its own design file
with the patched sources, so its sign-off runs the patched RTL and bench (e3).
The ``[frozen]`` table has one reason for all of its exceptions (e4). ``make
signoff`` grows by the ECO and a third sign-off run, and what can run side by
side does (e5).
