First synthesis and the column count
====================================

Synthesis of the whole RTL with six MAC columns, the least that the sizing parameter allows,
gave 34,850 cells: 34,776 standard cells, 67 pads and 7 SRAMs, with 4,902 flops and one
latch (``build/flow/synth/cell_usage.rpt``). The logic without buffers and ties is 33,119
cells by the sign-off count. The plan's estimate was about 31,000.

Seven columns would add a column and its realignment copy, so six is the value nearest the
estimate and stays. The datapath, at about 28,100 cells in a synthesis of its own, is most of
the chip: six columns (about 7,400), the 32 accumulators with their adders (about 6,500) and
the NCO and mixer (about 5,000). The 62,000-cell ceiling of the limits is far off.

========  =========  =========  ============
Columns   Cells      Flops      Note
========  =========  =========  ============
6         34,850     4,902      chosen
========  =========  =========  ============
