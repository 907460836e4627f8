Design review
=============

The plan was reviewed twice before design work, and its revision after the
first full pass (runs 8 to 12) once more, each time against ordinary
operation, limits and resets, and the area, timing, power and layer budgets.
Each finding below was worked as a concrete case. The table gives the case,
its severity, what we changed (or why nothing), and the test or run that
covers it. Test names are runs of the top-level testbench (``+test=NAME``). Runs of
the flow are recorded in ``runs/``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Back-to-back 4x4 blocks of one to three candidates. Passes start every
       16 cycles, so a block's record would be formed after the next-but-one
       block's pass has overwritten the bank's parameter entry.
     - serious
     - A four-entry parameter queue in the decision unit, filled at pass
       start. Each candidate result copies its block's lambda, type, type
       cost and contexts at the decision input.
     - ``mixed``, ``case`` with ``+case=mixed``
   * - 2
     - ``dec_ready`` low until stall rises. A frozen crossbar or lane
       register misses the data of a memory read already issued.
     - serious
     - Stall only holds back the start of a pass. A pass that has started
       always runs to its end, and the four-record queue has room for every
       block in flight (see the specification, Output queue and stall).
     - ``stall``
   * - 3
     - The kit's ``fakeram_256x128`` model ORs new data into a rewritten
       word, and drives X after a cycle with chip enable low.
     - minor
     - Our own models of all three macro types (for the banks now
       ``fakeram_256x64``) overwrite and keep the X.
     - ``workload`` (each bank rewritten many times); gate-level runs
   * - 4
     - A plain two-flop reset synchronizer asserts two or three cycles after
       the pin, so a transfer can complete while the pin is low.
     - minor
     - Superseded by case 3 of the second round. Every port accepts nothing
       while its domain's reset is asserted, and that reset asserts on a
       clock edge at most three cycles after the pin falls.
     - ``reset_alone``, ``cross_reset``
   * - 5
     - ``cfg_rst_n`` pulses while the host still holds ``cfg_req`` after a
       core write. The port either serves it again or waits for a low that
       never comes.
     - minor
     - The host holds ``cfg_req`` low while ``cfg_rst_n`` is low. The port
       serves a request only after seeing ``cfg_req`` low while in reset or
       later.
     - ``cross_reset``
   * - 6
     - A status read while the core is in reset hangs the host.
     - minor
     - ``PORT_STATUS`` on ``cfg_clk`` always answers, and core accesses are
       refused during a core reset (second round, case 4).
     - ``cross_reset``
   * - 7
     - Four lanes and the decision unit at 54% need a 56 um band beside the
       turned banks, more than a 77 um strip.
     - serious
     - Center spine with two lanes on each side. The banks now stand
       upright, which sets the core height (second round, case 1).
       Superseded by the third round, case 10: one lane west of the spine
       and two east of it.
     - Trial placement of both levels; ``scripts/check_floorplan.tcl``
   * - 8
     - About 345 nets cross the lanes. A lane abstract with M6 straps and
       layer bloat leaves them only M7.
     - serious
     - Lane signals on M2 to M5, supply pins on its M5 straps, abstract
       without layer bloat.
     - Top global route with no overflow; ``scripts/check_floorplan.tcl``
   * - 9
     - The plan had power straps on M5 to M7 while the requirements put
       power on M8 and M9.
     - minor
     - Mesh and supply pins on M8 and M9. Below them only followpins, sparse
       M5 and M6 straps and via stacks.
     - ``scripts/check_floorplan.tcl`` (routing layers)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Turning an SRAM by 90 degrees puts its devices and M4 across the
       process's fixed directions. The 84 um bank does not fit a 77 um core
       upright.
     - serious
     - Every macro is placed R0, MY, MX or R180, and the core height is set
       by the upright bank. At 4:1 the core then has more area than the
       54% start needs, so the utilization target is not met (listed as
       open). Building each bank from smaller macros would keep 54% but
       change the customer's macro count, which we have not done.
       Superseded by the revised plan: with three lanes, each bank is two
       upright ``fakeram_256x64`` of 42 um, the block has exactly ten
       macros, and the outline is set for 54% at 4:1.
     - ``scripts/check_floorplan.tcl`` (orientation, utilization)
   * - 2
     - The top's IR-drop run sees no current for the lanes and their SRAMs.
     - serious
     - Sign-off gives each hardened lane its own run's power, which includes
       the lane's logic and its 2 mW and 1.5 mW SRAMs.
     - Top ``ir`` check of the whole sign-off run
   * - 3
     - An asynchronously asserted reset reaches synchronous flops and port
       outputs. The bridge request flop and its address flops can see the
       reset in different cycles, and ``coef_ready`` can fall at any point
       of a cycle at a running neighbor.
     - serious
     - Each synchronizer's output passes two more flops on its clock, so
       assertion is synchronous too. That output resets the domain and gates
       the handshake outputs. Held address and data have no reset.
     - ``reset_alone``, ``cross_reset``, ``reset_min``
   * - 4
     - A core access during core reset blocks the status register that
       would explain it.
     - minor
     - While the core is in reset a core access ends with ``cfg_ack``, read
       data 0 and no effect, and sets ``PORT_STATUS.REFUSED``.
     - ``cross_reset``
   * - 5
     - A core reset after the core has written a table word but before the
       acknowledge crosses back. After the reset the core sees the still
       raised request as new and writes the data to word 0.
     - serious
     - The register port ends an outstanding core access as refused when it
       sees the core in reset and drops its request. The minimum core reset
       of 32 ns covers both crossings, so the core sees the request low
       before it leaves reset.
     - ``cross_reset``, ``reset_min``

Third round
-----------

After the first full pass the plan was revised: three lanes, banks of two
``fakeram_256x64``, an outline for 54% at 4:1, no lane behind another lane,
a register after the bridge's read decode, and gated clock branches
balanced against the free registers. The revision was reviewed once more.
Its findings are numbered on from the first round's. The last column gives
what has been run on the revised design (runs 13 to 21). Run 21 is the
top routed to GDS with its whole sign-off run (run record Top: detailed
routing to convergence).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 10
     - Lanes 0 and 1 stacked west of the spine with their pins east. About
       305 register-port nets (74 table write, 192 readback, 36 of the
       cost-register bus, 3 of control), the clock trunk, the resets and
       the scan nets must reach the spine through the 2.43 um channel
       between those two lanes, about 50 M4 and 38 M6 tracks, or cross the
       lanes. Nets crossing lanes are what left M5 shorts inside the lanes
       in run 12 (``net4019`` and ``net5082`` among them).
     - serious
     - One lane west of the spine with open rows beside it, which hold the
       core half of the bridge, the register file, the table loader and
       the readback select. Lanes 1 and 2 are stacked east of the spine
       against the empty east edge. A path in rows from the west column to
       the spine is a floorplan rule, and no net of the top runs over a
       lane.
     - Run 18: global route with no overflow, with M6 and M7 closed to
       the top's signals over each lane. ``scripts/check_floorplan.tcl``
       passes on the placed top of run 16, no top wire over a lane
       included. On run 21's routed top the same check passes on the
       routed wires (it fails on run 12's four-lane top, with 851 top nets
       over lanes), and detailed routing ends with no marker after M2 to
       M4 are closed over each lane but its pin strip.
   * - 11
     - Decision unit's cost tables placed in the south-east quadrant. The
       end-of-block and base-EOB lookup reads the lanes' results in the
       decision input cycle, and it would sit 125 to 190 um from lane 0's
       pins, twice the distance, on a path that kept only +15.2 ps in
       run 3.
     - serious
     - The decision input stage and both tables stay in the spine's south
       band, within about 75 um of every lane's pins. Only the
       register-to-register stages after them may move toward the south
       edge. Built otherwise: the tables are in the open rows north of
       lane 0. Held in the south band by a region (run 15), they pushed
       about 1,000 flops of descriptor copies and parameter entries to the
       open rows, whose buses crossed the west bank pair, and global route
       congested 4,939 cells. The lookup's slack is set by its depth (17
       cells, one net of fanout 50), not by distance.
     - Placed slack of the lookup at SS with ideal clocks, in the run
       record Top on the three-lane floorplan (Cost tables): +19.4 ps with
       the tables free in run 16 and -5.3 ps with the region in run 15,
       both with the lanes clocked by the routed lane's views of run 13.
       Routed, run 21's sign-off reads +6.2 ps of setup at SS over the
       whole top; the lookup is not its worst path.
   * - 12
     - The revised power plan (followpins, sparse M5 and M6 straps, via
       stacks to M8) is run 11's grid. That grid drew 1.6 um M7 landings
       over M7's 0.64 um width limit (68 M7.W.2 markers) and fed each lane
       through up to 17 um of M6, for 4.12% of drop on VDD against the
       top's 2%.
     - serious
     - Narrow M7 straps (0.288 um every 2.7 um, the grid of run 12, which
       read 1.46% on VDD) over the lanes as well, and an M6 supply pair on
       each lane row's own centre line.
     - Grid of runs 14 to 18 as built: M7 straps of 0.288 um every 2.7 um
       over the lanes too, and M6 pairs every 12.78 um, a pitch that
       crosses both lane rows' centre lines (18.63 and 56.97 um).
       ``scripts/check_floorplan.tcl`` passes on the placed top of run 16,
       supply layers included. Run 21's sign-off: ``drc`` passes, and
       ``ir`` reads 2.12% on VDD and 2.07% on VSS against the top's 2%,
       worst at a bank half, not at a lane. With three M5 pairs of the
       banks' own over each half, run 23's sign-off reads 1.26% on VDD and
       1.36% on VSS (passes); run 24's reads 2.82% on VDD (fails), worst in
       the channel between the bank pairs, which one block M5 pair feeds.
       With the block's M5 pairs every 5.4 um, run 30's reads 0.88% on
       VDD and 0.99% on VSS (passes, ``runs/top_last_misses.rst``). Those
       pairs slowed detailed routing; the grid now has pairs every 10.8 um
       and one in the channel, and run 40's sign-off reads 0.90% on VDD
       and 0.88% on VSS on it (passes).
   * - 13
     - A lane of about 84 x 36.7 um with its 342 pins on one short edge.
       M5 runs vertically, so the pins go on M4 and fill about 47% of that
       edge's M4 tracks, two and a half times the density on the 90.72 um
       edge of the lane signed off in run 8.
     - minor
     - The lane's table write and readback buses narrow to 32 bits, as
       wide as the register port, and the lane assembles its 64-bit table
       word (``tbl_half`` names the half). The lane keeps 279 pins.
     - Run 13: lane global route with no overflow, detailed route clean
       after four passes with no pin-access marker, and SIGNOFF PASS. The
       bench's ``tables`` run reads back through lanes 0 to 2 and expects
       0 from lane 3, and it passes in run 13's sign-off.

The round also recomputed the revision's other figures and found no fault
in them: the outline (12,457 um2 in a 303.5 x 75.87 um core is 54.1%, and
the die of about 304 x 76.4 um stays under 23,300 um2), the region widths,
the lane at about 67%, the ten macros, the 768-cycle read schedule with the
bank swap in the idle fourth slot, both latency chains (12 and 20 cycles),
the SRAM power for IR, and the pin counts of the north, south and west
edges (66, 130 and 100). The outline as built is smaller, 302.4 x 75.6 um
at 54.5%, because the placed contents came to 12,364 um2 (specification,
Floorplan).

Review of release 1.3
---------------------

Release 1.3 (run 43) was reviewed for hand-off. Its findings are numbered
from 1 again.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The lane's SDC loads every output with 5 fF, while the top hangs up
       to about 29 fF of wire on them, and the lanes' view reads the
       lane-to-decision paths about 7 ps better than the flat timing of
       both levels.
     - minor
     - The lane's SDCs load each pin group with the top's extracted load
       (specification, Lane boundary; ``scripts/lane_pin_loads.tcl``), and
       its sign-off holds them to it. The loads leave the lane's layout as
       it was, because its output paths keep ample slack. A slew limit on
       the outputs was not mended by the repair, stronger output buffers
       alone cost the top's worst path 4.2 ps, and a tighter output
       budget left the lane short and the top no better, so the gap
       stays open (up to 4.2 ps in run 54), guarded by the flat timing
       check.
     - runs 52, 53 and 55 to 58 (``runs/lane_boundary.rst``); ten worst
       paths before (run 43, ``runs/top_worst_path.rst``) and after (run
       54)
   * - 2
     - The top's worst setup path, from lane 1 to
       ``u_decision.base_eob_in_q`` through the base-EOB lookup, reads
       +2.7 ps flat.
     - minor
     - None to the design. Read stage by stage, the top's wire costs
       216 ps of the path's 860 ps, a region for the tables could gain at
       most 29 ps, and a register stage after the lane select about
       320 ps at the cost of the last spare cycle of decision latency. No
       RTL change without a measured miss.
     - run 43 read by ``scripts/lane_path_gap.sh``
       (``runs/top_worst_path.rst``); flat timing check of run 54
   * - 3
     - The hand-off SDCs source a file of the sign-off tool's
       installation for the clock arrivals, which chip integration does
       not have.
     - serious
     - One stand-alone SDC for each level, mode and corner, written from
       the routed database with the budgets as numbers
       (``flow/common/handoff_sdc.tcl``), and checked in plain OpenSTA
       with the delivered netlist, Liberty and SPEF by ``make handoff``
       (``scripts/check_handoff_sdc.sh``).
     - run 43's databases (``runs/handoff_constraints.rst``); ``make
       handoff`` in run 54
   * - 4
     - The README is 18.7 kB with four release sections and the trials'
       narratives, its picture shows the strip in a quarter of a square,
       and the integration notes tell the IR history of runs 13 to 40.
     - minor
     - The README keeps the design, one picture cropped to the die, the
       status, the table, the open list, the current release and the
       build commands. Earlier releases are in ``runs/releases.rst``, the
       narratives in their run records, and the integration notes give
       the released design's figures.
     - commit ``97a6181``

Changes to the plan
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 20

   * - Change
     - Case worked
     - Test or run
   * - Stall holds back pass starts only, with a four-record queue.
     - ``dec_ready`` low for 2,000 cycles with 4x4 blocks of one candidate
       arriving every 8 cycles. Three blocks are in flight and one record is
       queued, then no pass starts and the ingress fills the free bank and
       stops. When ``dec_ready`` returns, records leave in order and no
       block is lost or repeated.
     - ``stall``
   * - Line buffers of the last five lines in place of a 16x16 level map.
     - 16x16, zig-zag. Position (3,4) on diagonal 7 reads (3,5), (4,4) on
       diagonal 8 and (4,5), (3,6), (5,4) on diagonal 9, which are the two
       previous lines. Every neighbor of every class lies in the current or
       one of the four previous lines.
     - ``mixed``, ``case``
   * - ``LANES`` stays 4 although three lanes land nearer 50,000 cells.
       Reversed by the revised plan: ``LANES`` is 3.
     - Trial synthesis: 62,504 cells with four lanes, 51,900 with three. The
       upright bank fixed the die at 91.26 x 365.04 um either way, so three
       lanes saved no area. With banks of two ``fakeram_256x64`` the die
       shrinks with the lane count, and the requirements accept 768 cycles
       a block for three lanes.
     - ``workload`` (limit 768 cycles with three lanes)
   * - Spine logic 86.4 um wide in place of about 56 um. Superseded by the
       revised floorplan, whose spine of about 114 um also holds the banks.
     - At 64.8 um the top's 3,550 um2 of cells filled the spine and 2,600
       cells spilled past lane 3. WNS went from -265.7 ps to -118.0 ps when
       the spine was widened.
     - ``runs/top_spine.rst``
