Power grid
==========

The first whole sign-off run of ``context_slice`` failed on static IR drop alone.

.. code-block:: text

   drop/VDD  3.5716 % (at most 1), 25 mV at u_heap.u_level6.u_regfile (49.742, 39.264)
   drop/VSS  3.4574 % (at most 1), 24.2 mV at u_heap.u_level6.u_regfile (49.742, 38.496)

The 32x46 register file draws about 8.9 mW (its Liberty power and the specification's 4 mW) through twelve M4 supply bars.
The standard-cell M5 straps, 5.4 um apart, crossed each bar once, so the whole current passed a dozen V4 cuts of 11.8 ohm.
The memory grid now carries its own M5 straps, 0.216 um wide on a 1.2 um pitch, over every memory and no further, since with a halo the granule manager's rails above its memory row were left without straps.

The top had read 5.3 to 5.6% in a trial with bump sources, against 2.0%.
The drop lay in the mesh, because M8 and M9 have 0.4 ohm a square in the sign-off's rules and no strap may be wider than 2 um.
Solves of the top's grid with each partition's power, fed at 16 um pads on a 50 um pitch for each rail, compared these variants.

.. list-table::
   :header-rows: 1

   * - M9
     - M8
     - M7 over partitions
     - Drop (VDD, VSS)
   * - 1.6 um on 50 um
     - 1.6 um on 25 um
     - 0.544 um on 10.8 um
     - 5.26%, 5.65% (sign-off trial)
   * - 2 um on 50 um
     - 2 um on 12.5 um
     - 0.544 um on 10.8 um
     - 3.39%, not solved
   * - 2 um on 6.25 um
     - 2 um on 6.25 um
     - 0.544 um on 5.4 um
     - not solved, 1.73%
   * - 2 um on 6.25 um
     - 2 um on 6.25 um
     - 0.544 um on 3.6 um
     - not solved, 1.27%

The straps of 2 um stand 1.125 um apart, since the deck asks 1 um between edges of 1 um or more.
With M7 at 3.6 um over the whole die, the router left 24 shorts and ran 11 minutes, all at the granule manager's west pins, where a stripe lay over the pin column in the 11.6 um channel.
M7 now keeps 10.8 um in the channels and the spine, and takes 3.6 um only in a grid over each partition, starting 3 um inside its edge.
Routing then took 20 seconds and left only the 148 markers between the notch pins and the die edge.

The solver takes a partition's current at one node near its centre, so the reading depends on where the nearest M7 stripes of each rail fall.
With the stripes 1.2, 2.1, 3.0 and 0.3 um inside each partition's edge the granule manager read 2.07%, 1.82%, 1.51% and 2.03% on VDD, and 1.20%, 1.56%, 1.62% and 1.33% on VSS, so 3.0 um was kept.
The bump columns were placed so that both rails have three columns over the granule manager.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After (solve on the final layout)
   * - ``context_slice``
     - 3.57% (sign-off)
     - 0.52%
   * - ``sabarmati_ree``, 25.4 mW a slice, 50 mW in the granule manager
     - 5.26%, 5.65% (trial)
     - 1.50%, 1.62%

The solves used OpenROAD's grid analysis on the routed layouts with the sign-off's layer resistances, not the sign-off run itself, and the top's own cells carried no power in them.
The sign-off runs that judge these grids are recorded in the run table.
