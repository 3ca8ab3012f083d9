First detailed route and sign-off run
=====================================

This record covers the detailed routes of this floorplan on a new build machine and the first
sign-off run of a routed database.

Detailed route of ``clock_macros``
----------------------------------

The tree of ``runs/clock_macros.rst`` (commit ``df34c66``) was routed in detail with twelve
threads and a limit of ten router passes. The violation count per pass went 71,451, 54,738,
52,834, 6,728, 3,166, 2,480, 2,285, 1,947, 1,622 and 1,464. Passes 0 to 2 took 9 to 12 minutes,
later ones 10 to 20 minutes; the last took 19.6 minutes at an average of two busy threads, on a
few crowded boxes. Of the 1,464 left, 1,042 were shorts (761 on Metal2) and 421 spacing
violations (362 on Metal2). check_antennas then found 399 nets over the antenna ratio. The
first antenna repair round started the router again from its first pass over the whole block
(29,789 and 9,108 violations in its first two passes), and up to three such rounds were
allowed, so the run was stopped before it saved a database. The routing stage now stops after
five passes with no antenna round (about an hour), and leaves what is left to the post-route
repair stage.

Detailed route of ``cts_v4``
----------------------------

The tree with channel buffers (``runs/clock_macros.rst``) was then routed with fourteen threads
and five passes.
