Design review
=============

The plan was reviewed twice before design work, against ordinary operation,
limits and resets, and the area, timing, power and layer budgets. Each
finding below was worked as a concrete case. The table gives the case, its
severity, what we changed (or why nothing), and the test or run that covers
it. Test names are runs of the top-level testbench (``+test=NAME``). Runs of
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
     - Our own models of all three macros overwrite and keep the X.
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
     - Trial synthesis: 62,504 cells with four lanes, 51,900 with three. The
       upright bank fixes the die at 91.26 x 365.04 um either way, so three
       lanes save no area and take 768 cycles a block against 520.
     - ``workload`` (516 cycles); ``runs/index.rst``
   * - Spine logic 86.4 um wide in place of about 56 um.
     - At 64.8 um the top's 3,550 um2 of cells filled the spine and 2,600
       cells spilled past lane 3. WNS went from -265.7 ps to -118.0 ps when
       the spine was widened.
     - ``runs/top_spine.rst``
