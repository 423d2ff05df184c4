Global route congestion west of the coefficient SRAMs
=====================================================

The first global route showed 15 to 19 gcell edges over their reserved capacity, by 21 to 25
tracks, just west of the coefficient SRAM pair, where the pair's pin channel opens toward the
NCO and mixer. The placer had packed the mixer's cells into the mouth of the channel.

A density limit of 40% over 160 um west of the pair (``mouth_depth``, ``mouth_density`` in
the floorplan settings) leaves room for the channel's wires. The next global route had 1 to 2
edges over the reserve by 1 to 2 tracks, with real tracks still free on each, and detailed
routing ended with no violation.
