=========================
R7 Routing congestion map
=========================

The global router of R7 reported no overflow against the layers' real
capacity. It counts against the capacity that the flow's layer adjustments
leave, so gcell edges above that reduced capacity are listed even where free
tracks remain::

  [INFO GRT-9010] 12075 gcell edges exceed the adjusted capacity by 21302 tracks; all have free tracks.

The congestion report of the first global route lists 8,212 such gcells, at
most 13 tracks over the adjusted capacity. Counted in 200 um squares, they
gather where the plan expects the crossings:

.. list-table::
   :header-rows: 1

   * - Square (x, y from the die origin, um)
     - Direction
     - Gcells over
     - Place
   * - 1200..1400, 1000..1200
     - vertical
     - 777
     - centre corridor beside the north head banks
   * - 600..800, 800..1000
     - horizontal
     - 454
     - chain street west of the centre corridor
   * - 1000..1200, 1000..1200
     - vertical
     - 451
     - centre corridor
   * - 0..200, 600..800
     - vertical
     - 451
     - west corridor at the south link table
   * - 1200..1400, 1200..1400
     - vertical
     - 407
     - centre corridor at the north history banks

Detailed routing ended with no violation. The placement is drawn in
r7_placement.png beside this file; a heat map was not drawn, because the
open tool's GUI would not write one offscreen.
