The project's checks on bad inputs
==================================

Each check that the project writes was run once on an input that it must reject, and failed
as it should. The bad inputs were made in scratch copies and are not kept in the tree.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - floorplan and chain check (``scripts/check_floorplan.tcl``)
     - placed DEF with the schedule SRAM flipped to face north
     - failures on the macro's site grid, its pin side and 432 cells inside its halo
   * - floorplan and chain check
     - frame buffers moved into the east output strip, and a pin channel of 78.5 um
     - failures on the output strip and on the 80 um channel
   * - floorplan and chain check
     - stitched DEF with one lockup latch taken out
     - "chain 2 passes from group 1 to group 2 without a lockup latch", exit 1
   * - placement constraint check (``flow/place.tcl``)
     - functional constraints without the ``spi_miso`` output delay
     - the unconstrained endpoint ``spi_miso``, and the stage stopped
   * - placement under the no-guess rule
     - a constraint that matches nothing
     - ``STA-0366``, and the stage stopped
   * - equivalence (``make equiv``)
     - stitched netlist with one gate swapped
     - no proof (exit 2), which the target takes as a failure
