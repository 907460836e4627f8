Top placement: spine width
==========================

The first top placement gave the spine logic 64.8 um between the banks.
The top's own cells came to about 3,550 um2 after scan, three quarters of
it in the decision unit, and the spine filled at the placer's density.

.. code-block:: text

   worst slack max -265.7
   tns max -17520.0
   standard cells 20984, area 3545.6 um2

The layout picture showed about 2,600 cells spilled past lane 3 into the
east end, 100 um and more from the decision unit that they belong to. The
worst path ran from ``u_decision.lambda_rate_q`` through long placement
buffers into the R x lambda partial products.

We widened the spine to 86.4 um (about 45% used) and removed the rows from
the east end. A hard blockage there had left 1,010 taps stranded in detailed
placement (DPL-0033), so the rows are cut instead.

==============  ===========  ===========
Figure          64.8 um      86.4 um
==============  ===========  ===========
WNS             -265.7 ps    -118.0 ps
TNS             -17,520 ps   -2,544 ps
Cells           20,984       20,052
==============  ===========  ===========

The spine is therefore about 120 um with both banks, against 90 um in the
plan. Not checked here: routing congestion in the spine, which needs a
global route.
