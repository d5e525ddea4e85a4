=================
Partition outline
=================

The partition keeps its outline. Its utilization, counted as the standard
cells' area with taps and buffers over the core less the macros, went from
49.0% in release 1.0 to 47.7% now (3,561 um2 of cells in 7,468 um2), within one
point of the 48% that sets its height. The die, the channels, the feed points
of the IR drop runs and the top's floorplan therefore stay as they are, and the
IR drop of both levels is measured again by sign-off on the new layouts.
