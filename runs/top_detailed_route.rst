Top: detailed routing to convergence (runs 19 to 21)
====================================================

Runs 19 to 21 take the three-lane top of runs 16 to 18 (RTL of commit
``f14807c``, placement and clock tree of run 18) through detailed routing.
Run 18's detailed routing had been stopped, unfinished, after
five passes with 383 markers. Global route ran on eight threads and
detailed routing on seven in all three runs.

Run 19: run 18's global routes again
------------------------------------

Run 19 started the detailed router again from run 18's saved global
routes, on seven threads in place of twelve. Its markers after each pass
were run 18's to the marker (14,155, 3,528, 2,987, 751), and each pass took
as long (21, 33, 33, 34 minutes), so the router's pace is not set by the
thread count: its first pass kept about seven threads busy, and the later
passes wait on a few slow regions. Run 19 was stopped after its fourth pass
once run 20 had passed it.

Run 20: more global-route adjustment on M2 and M3
-------------------------------------------------

Run 20 routed globally again from run 18's tree with the layer adjustment
raised to 0.5 on M2 and 0.4 on M3 (``TXS_GRT_ADJUST`` in
``flow/linnet_txs/config.mk``, read by ``flow/linnet_txs/global_route.tcl``),
the platform's 0.25 staying on M4 to M7. Global route had no overflow;
demand moved from M2 to M4 and M5:

======================================  ==================  ==================
Figure at global route                  run 18              run 20
======================================  ==================  ==================
M2 demand (of its derated tracks)       89,426 (32.8%)      73,469 (40.7%)
M3 demand                               108,570 (28.5%)     106,073 (36.5%)
M4 demand                               97,012 (32.2%)      111,755 (37.1%)
M5 demand                               38,085 (12.3%)      53,576 (17.2%)
Overflow                                0                   0
Setup after repair (flow)               +10.2 ps            +0.5 ps
Hold after repair (flow)                +9.1 ps             +8.0 ps
======================================  ==================  ==================

The detailed router's first pass met a quarter fewer markers, and the
later passes fell much faster:

.. code-block:: text

   pass              0       1      2      3      4      5      6      7
   run 18 / 19       14155   3528   2987   751    383    -      -      -
   run 20            10977   2332   1988   257    101    22     17     17
   run 20 minutes    20      32     29     22     15     15     8      8

Run 20's first-pass markers by type and layer (the router's own table),
against run 19's:

.. code-block:: text

   run 20          M1     M2     V2     M3     V3     M4     V4     M5
   EOL              0    452      0     98      0    118      0     16
   Metal Spacing   44    220      0    570      0    367      0    184
   Recheck         11   1804      0   1288      0    418      0     62
   Short            0    650     26    170      6    275      7    105
   eolKeepOut       0   2592      0    344      0    567      0     85
   run 19
   EOL              0    637      0    195      0    138      0     14
   Metal Spacing   50    384      0    934      0    444      0    142
   Recheck         10   1878      0   1318      0    401      0     53
   Short            0   1267     66    410      8    270     11     67
   eolKeepOut       0   3408      0    663      0    711      0     83

Its 22 markers after the sixth pass (the router's report after pass 5) had
two causes that later passes could not remove, since each involves a fixed
shape:

- Six north and south pins on M5 lay under or beside the end of an M5
  supply stripe: ``dec_data[96]`` at x 175.680 to 175.704 um, y 0 to 0.192,
  under the VSS stripe at x 175.656 to 175.776 that starts at y 0.248;
  ``dec_data[21]``, ``[40]``, ``[115]`` likewise on the south edge, and
  ``coef_data[19]`` and ``[20]`` beside the VSS and VDD stripes at x 154.056
  and 154.248 on the north edge. Pin placement does not see the power grid.
  Markers: metal spacing, end-of-line and shorts between the pin's net and
  VSS or VDD on M5.
- The lane's abstract obstructs M4 only to 0.26 um from the lane's north and
  south edges. The top routed M4 along lane 0's north strip and dropped onto
  it from M5 through the lane's M5 obstruction (nets ``net3413`` and
  ``_14711_``, x 44.7 and 50.1 um, y 36.5 to 36.7 um), shorting on the
  lane's M5 VDD pins, which end at y 36.459.

The rest were single spacing markers on M2 and M3 near x 57 to 63 um,
y 59 to 62 um. After the seventh and eighth passes 17 markers stayed, each
pass eight minutes on about one busy thread; with the stock limit of 64
passes the run would have gone on for most of a day. It was left running
beside run 21 as a fallback.

Run 21: pins clear of the stripes, lane edge strips closed
----------------------------------------------------------

Run 21 keeps run 20's layer adjustment and changes the global-route step
(``flow/linnet_txs/global_route.tcl``, commit ``03e48aa``) for both causes:

- M2, M3 and M4 routing obstructions over each lane, all but the 1 um strip
  along its pin edge, so that the top no longer routes inside a lane's edge
  strips;
- every M5 pin on the north and south edges that comes within 0.15 um of an
  M5 stripe moves along its edge, a track at a time, to the nearest free
  track clear of every stripe. Twelve pins moved, by 0.05 to 0.34 um:

.. code-block:: text

   lane edge strips closed on M2 to M4: 3 lanes
   pin coef_data[19] moved from x 154.032 to 153.792 um
   pin dec_data[96] moved from x 175.68 to 175.44 um
   ...
   pins moved clear of the M5 stripes: 12

and detailed routing stops after ten passes (``DETAILED_ROUTE_END_ITERATION``),
so that markers that stay are left to the sign-off's DRC rather than to 54
more passes. Global route had no overflow (28.1% of the resources); after
repair the flow read setup +1.3 ps and hold +10.0 ps, with 744 hold
buffers.

Its detailed routing, against run 20's:

.. code-block:: text

   pass              0       1      2      3      4      5
   run 20            10977   2332   1988   257    101    22
   run 21            11225   2158   1988   320    53     39
   run 21 minutes    19      30     22     21     17     29

After run 21's fifth pass (the router's report after pass 5) no marker was
on M5 at a pin or inside a lane: 37 of the 39 lay in one spot of about
2 x 1.5 um at x 50.7 to 52.5 um, y 63.9 to 65.3 um, in the open rows north
of lane 0 (M2 to M6 spacing, end-of-line and cut-spacing markers), and two
at x 164.3 um, y 3.5 um in the spine. The spot holds 24 cells, 18 of
them ``BUFx12f`` clock buffers that the tree builder put side by side, each
the first buffer of one cost-table entry's gated branch
(``clkbuf_1_1__f_u_decision.u_costs.gen_skip_size[..].gen_ctx[..].gen_value[..].clock``),
with the tree's wider-spaced clock wires leaving all of them. Spreading
those buffers (placement padding on clock buffers, or a smaller buffer for
branches of one entry) is the fix; it changes the tree and was not run.
The sixth to tenth passes left 19, 2, 2 and 0 markers: the route converged
after ten passes in 2 h 42 min, with no marker left.

.. code-block:: text

   pass              6      7      8      9
   run 21            19     2      2      0

After routing
-------------

The timing ECO (first form, below) read setup +6.2 ps and hold -1.7 ps on
the extracted wires and swapped three cells to slower flavours, for hold
+3.4 ps:

.. code-block:: text

   before: setup 6.2 ps, hold -1.7 ps (margins 2 and 2 ps)
   hold: _30400_ OR2x2_ASAP7_75t_SL -> OR2x2_ASAP7_75t_L
   hold: u_ingress.port_bank_q$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   hold: u_ingress.port_data_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   after: setup 6.2 ps, hold 3.4 ps; 3 swaps kept, 0 undone

The final report then stopped on the supply grid:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance hold6408/VSS at location (161.325um, 75.330um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

51 cells of the top row between the north bank pairs (x 150.6 to 162.4 um)
sat on a VSS rail with no via stack: the M5 VSS stripe at x 154.056 runs
over it, but the grid generator's stacks on that stripe stop at the rail
below (y 74.79 um), already in the floorplan's database. The ECO stage now
adds a stack where a stripe of a rail's net crosses a rail that has none
(``flow/common/supply_vias.tcl``); it added one, at x 154.116, y 75.33 um.

The first sign-off of that database failed routing with 7,028 M2
minimum-area and 3,561 corner-spacing markers and LVS with two shapes
missing from the GDS. The tool's note named the cause: extraction drops the
detailed router's patch wires, and the ECO stage had written the database
after extracting. The stage is now two steps: ``eco_timing.tcl`` chooses the
swaps on the extracted wires and writes them to a file, and
``eco_apply.tcl`` applies them, and the supply stacks, to the routed
database as read. Routing and LVS then passed.

Sign-off of run 21
------------------

Whole ``signoff run signoff/linnet_txs.toml`` on run 21 after the ECO (flow
of commit ``9762d25``), with run 13's lane:

.. code-block:: text

   PASS  routing, lvs, drc, grid, equiv, crossings, corners, power, gatesim,
         mutants, levels, goals and 14 more (26 passed)
   FAIL  electrical   slew/func/SS: 3 pins over; worst _20705_/Y 0.3307 ns (at most 0.32)
                      slew/func/FF: 9 pins over; worst _25681_/A3 0.3243 ns (at most 0.32)
   FAIL  slack        hold/func/FF: -0.000425 ns (at least 0), scan_in[1] to
                      u_decision.u_costs.gen_skip_size[0].gen_ctx[2].gen_value[0].value_q[7]$_DFF_P_/SI
   FAIL  ir           drop/VDD: 2.1189 % (at most 2), 14.8 mV at u_bank_0.u_high (141.146, 54.384)
                      drop/VSS: 2.0714 % (at most 2), 14.5 mV at u_bank_0.u_high (141.146, 54)
   figures: setup_slack_ns=0.00621 hold_slack_ns=-0.000425 power_mw=71.412
            cell_area_um2=4156.7 wire_length_um=2.4525e+05 timed_endpoints=22972
   SIGNOFF FAIL linnet_txs (not signed off): 26 passed; failed: ir, slack, electrical

The three failures went into ``signoff/pending`` with their figures.

Second ECO pass
---------------

The ECO then gained a slew step (the driver of each pin over 310 ps takes a
faster flavour while hold keeps its floor) and a hold margin of 6 ps in
place of 2, since the sign-off had read the scan-in hold path 3.8 ps below
the ECO's worst figure. Run again from the same routed database (flow of
commit ``1038975``), it kept 42 swaps on 36 cells (22 for hold, 20 for
slew), for setup +6.2 ps and hold +6.4 ps on its own extraction:

.. code-block:: text

   slew: _20692_ INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_L (gen_lane[0].u_lane/rd_data[52] at 347.31 ps)
   slew: place3456 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL (_25681_/A3 at 324.27 ps)
   after: setup 6.2 ps, hold 6.4 ps; 42 swaps kept, 0 undone

The whole sign-off of that database, with the pending rows:

.. code-block:: text

   OPEN  electrical   slew/func/FF: 7 pins over; worst _25681_/A3 0.3227 ns (at most 0.32)
   OPEN  slack        hold/func/FF: -0.000425 ns (at least 0), scan_in[1] to
                      u_decision.u_costs.gen_skip_size[0].gen_ctx[2].gen_value[0].value_q[7]$_DFF_P_/SI
   OPEN  ir           drop/VDD: 2.1189 % (at most 2), drop/VSS: 2.0714 %
   SIGNOFF OPEN linnet_txs (not signed off): 26 passed; open: ir, slack, electrical

Slew at SS is met (330.7 ps before), and at FF 7 pins stay over, up to
322.7 ps (9 up to 324.3 ps before). The hold path is unchanged: the ECO
reads every hold path at +6.4 ps or more, so it never sees this one, and
the 6.8 ps between its figure and the sign-off's was not explained then
(it is in ``runs/top_last_misses.rst``: the ECO read its SDC before the
extracted wires). IR
drop is untouched by flavour swaps. Scan shift, flat timing and the
routed floorplan check pass again on this database, and the netlist
four-state check fails as before (668 errors, ``scan_out[6:0]``). The
drc check ran its deck on 50 of the die's 248 windows (the tool's own
sample). The project's checks on the same database:

==================================  =========================================
Check                               Run 21
==================================  =========================================
``scripts/check_scan_shift.sh``     PASS, 8 chains of 647 flops
``scripts/check_flat_timing.sh``    PASS at both corners in both modes
``make check-floorplan`` (routed)   all passed, no top wire over a lane
``scripts/check_xprop.sh --netlist`` FAIL, 668 errors (scan_out[6:0], listed)
==================================  =========================================

Before and after, on the top:

======================================  ==================  ==================
Figure                                  run 18              run 21
======================================  ==================  ==================
Detailed-route markers                  383 (stopped)       0 after 10 passes
Detailed-route time                     over 2 h 34 min     2 h 42 min
Sign-off setup (SS)                     not reached         +6.2 ps
Sign-off hold (FF)                      not reached         -0.4 ps, 1 endpoint
Sign-off slew over 320 ps               not reached         none at SS, 7 pins at FF
IR drop VDD / VSS                       not reached         2.12% / 2.07%
DRC, LVS                                not reached         pass, pass
======================================  ==================  ==================


Timing ECO stage
----------------

``make top-eco`` (``flow/common/eco_timing.tcl``) runs between ``top-route``
and ``top-final`` and is part of ``make signoff``. It extracts the routed
wires, reads them at both corners, and mends setup and hold that miss by
more than 2 ps by swapping cells on the failing paths between the R, L and
SL flavours of the same cell. The flavours share their layout and pins, so
no wire changes; a swap that takes the other check below its margin is
undone. With nothing to mend it writes the database out unchanged.

Two trials on run 13's routed lane decided its form:

- Routing the nets of new buffers again (the form the stage had before):
  with margins that asked for hold buffers, repair added 239 cells and
  removed the wires of 475 nets; the detailed router then met 132,795
  markers within a third of its first pass and crashed (signal 11), both
  with the global routes kept in the database and with ``route.guide``
  read back. That form was dropped.
- Flavour swaps, with margins of 20 ps for setup and 10 ps for hold to make
  it work: setup went from +13.3 to +20.3 ps and hold from +6.8 to +8.6 ps,
  with 22 swaps kept and 12 undone, in 29 seconds. The extracted figures
  before the swaps equal the sign-off's for that lane (+13.76 ps and
  +6.83 ps).

Floorplan check on routed databases
-----------------------------------

``scripts/check_floorplan.tcl`` had never run on a routed database: its
routed-layer and over-lane rules called a wire method that the database
does not have, and the over-lane rule's loop overwrote the level's name,
which skipped the rule. It now decodes each wire once (the database's wire
decoder), counts fillers as empty rows, and prints the placed utilization
band without applying it on a routed database. On run 12's routed
four-lane top the over-lane rule fails with 851 top nets over lanes (the
M6 and M7 obstructions over the lanes came after it), and with 852 once
``tests/cases/floorplan_wire_over_lane.tcl`` adds an M6 wire across lane 0.
On run 13's routed lane every rule passes, with the band printed (75.2%
routed, against 55 to 75% placed).
