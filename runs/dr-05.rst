dr-05: the ECO check's markers on kept nets
===========================================

The timing ECO checks its spliced design with the router's checker (``drt::check_drc``), row by row, and routes again the nets of every marker that names a net it routed. In rt-06 and in both release runs its first check reported 119 markers, 95 of which named only nets that the ECO kept, and no round routes those. Sign-off's routing check finds no marker on the finished design. dr-05 asks whether the ECO makes them.

``scripts/drc_window.py`` runs the same checker on one window of a database, on the router's gcell grid or on the coarser grid that the ECO's check uses. It was run on the detailed-routed database of the release run of d34b2b7 (``6_2_route.odb``, flow key 1142311a5f38, which the router ended with no marker), before the ECO touched it, on the row y = 60 to 80 µm across the die, on 22 December at 4 threads:

.. code-block:: text

   drc_window: 120 markers in x 0 to 236.52, y 60 to 80 um, eco grid, report .../w_eco.rpt
   (router grid: 140 markers)

Of the ECO's first-check markers, 96 lie in that row, and 84 of them are the same marker (class, box and layer) as one of the 120 found before the ECO. The ECO does not make them. They are end-of-line keep-outs and end-of-line spacing markers (93) and metal and corner spacing markers (27) between signal wires, 104 of them on M2, and 84 of the 120 lie on two lines, y = 67.83 µm and y = 75.81 µm. Those are 119 and 133 router gcells of 0.57 µm from the die's edge, both multiples of seven, and rt-04's markers of this kind lay on y = 31.92 µm, 56 gcells. They follow the edges of the router's work tiles.

Either the router leaves errors along its tile edges that its own count misses, or the checker, run alone, misjudges wires that cross them. Sign-off's routing check reads no marker, and its DRC deck judged none in the 77 windows it ran on. Whether those windows cover the two lines was not checked, so which of the two it is stays open. ``scripts/drc_window.py`` stops with an error on a database it cannot read (exit status 1, seen with a missing file).
