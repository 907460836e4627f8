Lane on the three-lane outline
==============================

Run 13. The lane was hardened again for the three-lane floorplan: an
outline of 84.024 x 36.72 um (two lanes stack in the top's 75.06 um core),
its 279 pins on M4 along the east edge, both cost memories upright, and the
table write and readback buses narrowed to 32 bits. RTL of commit
``f14807c``, flow of commit ``596fc9e``, every stage on eight threads.

.. code-block:: text

   make lane-place lane-cts lane-grt lane-route lane-final lane-views NUM_CORES=8
   signoff run signoff/txs_lane.toml -j 4 --record

Memory placement
----------------

The first two floorplans failed at global route, both on the memories'
pins. The range memory (``fakeregfile_64x64``) has 210 pins on a 28 um
edge and the base memory 140 on 21.6 um, and the lane is too low to stack
them as the 90.72 um lane of run 8 did.

.. code-block:: text

   pin edges facing across a 13 um channel     M2 317, M4 109     total 453
   range memory 40 um in, both facing east     M2 1038, M4 465    total 1611
   both at the west end, staggered             0                  total 0

With the pins facing each other, both memories' wires filled the channel.
With the range memory 40 um in, the east-west wires of the lane had only
the 8 um above it to pass, and the overflow sat around it. The floorplan
that routed puts both memories against the west edge, mirrored so that
their pins face east, with the narrow range memory at the north end and
the base memory at the south end 7.9 um further east. No lane wire has to
pass a memory.

Detailed routing then kept one or three markers at the base memory's pins
through 20 passes, a short between a signal wire and the memory's own M4
supply bar next to ``wd_in[50]``:

.. code-block:: text

   violation type: Short
     srcs: inst:u_base_costs.u_macro net:net1471
     bbox = (34.4050, 15.8400) - (34.4080, 15.8640) on Layer M4

Run 8's memories routed clean at other positions. Both memories now sit
0.54 um above a multiple of 2.16 um, the common step of the rows and the
M4 tracks, and 0.216 um east of a multiple of 0.432 um, that of the sites
and the M3 and M5 tracks, as in run 8, so their pins meet the tracks the
same way. The route then ended clean after four passes (3,448, 233, 5 and
0 markers, 6 min 50 s).

Results
-------

====================================  ===================  ===================
Figure                                run 8 (four lanes)   run 13
====================================  ===================  ===================
Outline                               34.56 x 90.72 um     84.024 x 36.72 um
Pins                                  342                  279
Placed worst setup slack (flow)       -11.8 ps (run 6)     +11.7 ps
Hold buffers at the tree              493                  391
Global route overflow                 0                    0
Detailed route                        clean                clean, 4 passes
Setup, sign-off at SS                 +8.2 ps              +13.8 ps
Hold, sign-off at FF                  +4.0 ps              +6.8 ps
Static IR drop                        0.78%                0.78% (estimate)
Utilization (cells and memories)      not recorded         70.6%
Whole sign-off                        SIGNOFF PASS         SIGNOFF PASS, 27 checks
====================================  ===================  ===================

The sign-off figures are in ``runs/signoff.csv``. The lane's clock latency
written with its views is 108.7 ps at the slow corner. The memories' timing
and power rest on typical-only views, so their paths and the IR drop are
estimates.

Not checked here: the lane's timing inside the top (flat timing runs on
the routed top).

Bench in this sign-off
----------------------

The bench on the three-lane RTL passes in run 13's sign-off and measures
768 cycles a block in its sustained run (``workload``).
