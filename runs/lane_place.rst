Lane placement
==============

The lane was placed on its 34.56 x 90.72 um outline with both cost memories
on the west edge and every pin on the east edge. It misses by 46.4 ps in the
quantizer's first stage.

.. code-block:: text

   worst slack max -46.4
   tns max -505.5
   standard cells 11067, area 1465 um2  (R 61.0%, L 25.8%, SL 13.2%)
   half_word[63] -> u_quant.product_low_s4[23]: 28 stages, 993 ps

In one cycle the stage selects the coefficient from the input shift
register, folds the absolute value into the rounding add and forms the two
17x8 partial products of the quant multiply. The other violating endpoints
are the other quant product, the dequantizer's first stage
(``u_dist.product_low_s6``), the square's first stage, the rate term and the
base-cost memory's address.

The miss is inside the 5% that a placed trial may have, but it leaves no
room for the clock tree. We split the quant multiply's first stage into
four 17x4 partial products in place of two 17x8, which takes one level of
adders out of the stage and puts it into stage 4, where the shift and clamp
had room. The latency is unchanged.

==========  ===========  ===========
Figure      17x8 halves  17x4 slices
==========  ===========  ===========
WNS         -46.4 ps     -11.8 ps
TNS         -505.5 ps    -46.7 ps
Cells       11,067       10,948
==========  ===========  ===========

The remaining endpoints are the same stage. Forming ``|c| + round`` for the
next coefficient while it waits in the input shift register would take the
add out of the stage as well.
