Hand-off views
==============

The first hand-off collected each level's GDS, netlist, one SPEF and the SDC files, and the partitions' LEF and Liberty views.
The top had no LEF, Liberty or per-corner SPEF of its own, and its merged GDS held most cells more than once.

Cells defined more than once
----------------------------

The top's stream read its DEF, then the cell library's GDS, then each partition's GDS into one layout.
Each partition's GDS carries its own copy of every library cell and via cell that it uses, and KLayout adds the shapes of a cell that it reads to a cell of the same name that is already there.
Every such cell of the merged top therefore held two or three copies of its layout, each shape exactly on the others.
``INVx1_ASAP7_75t_R`` held 153 shapes against the library's 51.
No check saw it: the copies overlap, and sign-off's GDS check found 0 cells differing from the database.

The project's own check, ``checks/gds_cells.py``, fails on a structure name defined twice, on a copy renamed by a merge (``NAME$1``), and on a cell in which every shape stands at least twice.
It also fails on a cell that is placed but not defined, unless it is one of the four memories, which have no layout.
On the top's GDS of ``make sabarmati_ree-final`` at 8f28612 it failed:

.. code-block:: text

   sabarmati_ree.gds cells defined once: 246 cells, 4 placed without a layout (fakeram7_256x32 fakeram_256x64
   fakeregfile_32x46 fakeregfile_64x64), 210 faults: VIA_via4_5_216_96_2_1_250_58 holds every shape 2 times or
   more, OR5x1_ASAP7_75t_SL holds every shape 2 times or more, INVx3_ASAP7_75t_SL holds every shape 2 times or
   more, OA332x1_ASAP7_75t_SL holds every shape 2 times or more, OR2x6_ASAP7_75t_SL holds every shape 2 times or
   more FAIL

The top is now streamed by the project's own merge (``flow/merge_gds.py``).
It reads the cell library once, and reads each partition's GDS with its copies of cells already present skipped, after it has compared each of them shape for shape with the library's cell.
The partition's own cell is marked as a placeholder, which the read fills.
The stream carries no date, so the same layout gives the same file.

.. list-table::
   :header-rows: 1

   * - Top GDS
     - 8f28612
     - ce118af
   * - size
     - 59.8 MB
     - 57.4 MB
   * - shapes of ``INVx1_ASAP7_75t_R``
     - 153
     - 51
   * - duplicate-cell check
     - FAIL, 210 cells
     - PASS, 247 cells
   * - partition cells taken from the library
     - 
     - 201 of ``context_slice``, 140 of ``granule_manager``, all equal to the library's

``make handoff-check-fault`` reads the cell library into a copy of the top's GDS a second time and requires the check to fail on it, which it does with 89 cells.

Views
-----

``make handoff`` at 2d1a94d wrote for each level its GDS, final netlist, LEF abstract, Liberty and SPEF at SS, TT and FF, its clock figures and the SDC of both modes, with the notch pin order file at the top, a list of sources and a manifest of digests.
The top's Liberty and SPEF are written like the partitions', one corner a session, with the partitions' views of that corner and the SDC less its driving cell.
Its LEF abstract first closed the whole bounding box on every layer, the notch too.
Its obstructions are now cut to the L, and on M4 and M5 they stop 0.072 um short of the notch edges so that the notch pins can be reached (*Notch pins*).

The rules take the granule manager's final folder, views folder and GDS from make variables, and write a variant's hand-off to ``build/handoff/NAME``.
A trial variant whose granule manager folders were copies of this build's gave a manifest equal to the frozen one, file for file, top GDS and views included.
The trial's folders were removed afterwards.

Sign-off on the new top
-----------------------

After the notch pins moved and the GDS was streamed anew, a partial sign-off run of the top (``signoff run signoff/sabarmati_ree.toml --only placement,routing,lvs,slack,clocks,electrical``, at 2d1a94d) passed all six checks:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 15 s
   PASS  electrical   13 of 13 items passed, 141 s
   PASS  slack        36 of 36 items passed, 142 s
   PASS  clocks       10 of 10 items passed, 220 s
   PASS  routing      6 of 6 items passed, 243 s
   PASS  lvs          7 of 7 items passed, 326 s
   figures: die_area_um2=67418 core_area_um2=65057 cell_area_um2=1114 wire_length_um=1.3513e+05 period_ns=1.12
   setup_slack_ns=0.14903 hold_slack_ns=0.014428

Its DRC run (``--only drc``, same commit) passed the GDS against the database and left only the M4.W.3 markers of the tool row in ``signoff/pending``, all on memory supply bars inside the partitions:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2032 s
           fail rule/M4.W.3: 3784 of 'M4 vertical width may not be an even integer multiple of its minimum
           width' at (235.92, 14.50) in sabarmati_ree, (236.14, 14.50) in sabarmati_ree, (237.12, 14.50) in
           sabarmati_ree and 3781 more; stock blocks have none [open: tool: ...]
           note: the deck ran on 141 of the die's 703 windows; --seed draws others

   M4.W.3 at the top: 3784 markers of M4.W.3, 3784 on the 1996 M4 supply bars of memories inside partitions,
   0 elsewhere PASS

The last line is ``make nested-pins-check`` on that run's markers.
The project's clock slew, scan shift, SLVT share, flat timing and layout checks also pass on the new top at 2d1a94d.

.. list-table::
   :header-rows: 1

   * - Sign-off figure of the top
     - Whole run at 74c573c
     - Partial run at 2d1a94d
   * - setup slack, SS
     - +105.1 ps
     - +149.0 ps
   * - hold slack, FF
     - +15.6 ps
     - +14.4 ps
   * - M4.W.3 markers on nested memory pins, all on supply bars
     - 3,778
     - 3,784

Not checked
-----------

The whole sign-off run has not been repeated, so its record of figures in ``runs/signoff.csv`` still holds the top's slack of 74c573c, which the next whole run's record check will compare against.
The deck ran on a random draw of 141 of the 703 windows in both DRC runs, so the marker counts are not of the same windows.
The top's LEF abstract and Liberty have not been read by a chip-level flow, and the top's Liberty has not been compared with flat timing.
