======================================================
Run 015: the top's tags in the middle of the macro row
======================================================

The top's global route of run 012 overflowed by 10,647 units after 10 iterations, 98% of it in the band
between x = 120 and 240 um, 56% between x = 160 and 200 um around the tags, and 76% on horizontal edges.
The tags stood above the data row in the middle of the band (x 192 to 240 um, y 52 to 78 um). A macro
blocks M1 to M4 over its area, so at the band's middle cuts the east-west wires lost M2 and M4 over the
tag stack as well as over the data macros below it.

Fix
===

The floorplan now sets the tags in the middle of the data macro row: two columns of two, facing one
channel of 18.3 um for their hold cells and logic, each tag across an M6 strap, the stack's top below
the data macros' top. The row's middle is 56.30 um wide and the four pair channels 24.31 um (33.79 um
before). The band above the row (y 51 to 94 um) holds no macro. The outline, the slice row and the data
macros' order are unchanged.

The top was rebuilt from its floorplan to placement in a separate build folder on the slice views of
run 012 (``make place LEVEL=trs_top``, 4 threads), and both placements were judged with the same global
route trial, five congestion iterations with overflow allowed (``make route-trial LEVEL=trs_top
TRIAL_ITERATIONS=5``):

.. code-block:: text

   run 012 placement                          run 015 placement
   M2   956378  495226  51.78%  6 / 0 / 7497   M2   955537  476418  49.86%  5 / 0 / 1033
   M4   987907  495407  50.15%  6 / 0 / 8522   M4   987699  484099  49.01%  3 / 0 / 1454
   M6   865306  431479  49.86%  7 / 0 / 9781   M6   866332  408817  47.19%  5 / 0 / 2752
   Total                         28208         Total                         5766

==========================================  ===========  ===========
Top, placed                                 Run 012      Run 015
==========================================  ===========  ===========
Setup WNS, ideal clocks                     -33.1 ps     -25.5 ps
Busiest band cut (share of free tracks)     72.8%        65.2%
Trial overflow, five iterations             28,208       5,766
Trial setup WNS on estimated wires          -259.3 ps    -126.5 ps
Trial wire length                           1,600.9 mm   1,506.0 mm
Band middle region utilization              41.8%        48.8%
==========================================  ===========  ===========

The trial on the run 012 placement is the same placement that run 013 routed; its route stage, with
other layer reserves and ten iterations, left 10,647 units. Neither the tree nor the route stage was run
on this floorplan, and the overflow is not yet zero, so the next top build (on the slice of run 014)
starts from here.

.. image:: img/trs_top_place_run015.png
   :width: 100%
