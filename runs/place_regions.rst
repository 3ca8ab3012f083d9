Region densities at placement
=============================

The floorplan sizes each carrier pipeline's region (the space between its two track memories
plus the east strip beside it) for a placement density of at most 0.65. ``scripts/region_density.py``
measures the standard-cell density of each region on a placed database, with macros and the
keep-out taken out of the free area, and the share of each pipeline's cell area placed there.
On ``place_rtl2``:

=======================  =========  ==========  =======  =========  =========
Region                   Free, um2  Cells, um2  Density  Pipe 0, %  Pipe 1, %
=======================  =========  ==========  =======  =========  =========
pipeline 0 sandwich      221,145    122,142     0.552    41.9       0.0
pipeline 0 east strip    366,347    130,405     0.356    0.0        0.0
middle band              1,086,768  417,328     0.384    45.1       33.2
pipeline 1 sandwich      221,145    113,596     0.514    0.0        35.7
pipeline 1 east strip    346,396    64,271      0.186    0.0        23.6
=======================  =========  ==========  =======  =========  =========

Both sandwiches stay under 0.65. The placer did not use the east strips for the pipelines as
the plan drew them. It pulled almost half of each pipeline into the middle band, next to the
notch store and the selection unit that the pipelines feed, and filled the south-east strip with
the register bank and the output logic. The middle band is the fullest part of the die, so it
is where routing congestion will show first. The script fails when a pipeline region exceeds
the limit (``--max-pipeline 0.5`` on the same database gives ``REGIONS FAIL``).
