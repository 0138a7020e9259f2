.. ===========================================================================
   base_layers.rst
   Base-layer XOR of A1 against A0, with its bad cases
   ===========================================================================

==============================
Base layers of A1 against A0
==============================

1 Run
=====

A1 is a metal-only respin, so every layer of A0 below the first metal layer
that the change may touch must stay as it is. ``scripts/base_layers.py``
compares two GDS files of a level by XOR on those layers, in KLayout's
hierarchical mode with four threads, and compares the placed instances of
the two DEFs (name, master, origin, orientation) and their die areas. It
fails on any difference, on a layer drawn in one file only, on a layer that
the kit's cells draw but neither file holds, on a layer outside the kit's map,
and on a file that is missing, unreadable or rewritten while it is read.

The following runs were made on 23 December. The A0 layouts in ``build/``
were rebuilt by others during the work, so the runs name the files they read.

.. list-table::
   :header-rows: 1

   * - Run
     - Reference
     - Compared with
     - Result
   * - ``make base_layers_case``
     - A0 slice (15:40 build), copied
     - the same with ``spare_0_0`` moved by one site, and the other bad cases
     - every case fails as expected
   * - ``make base_layers_same``
     - A0 copy that the ECO starts from (slice 12:27, top 12:31)
     - a copy of itself
     - PASS, both levels
   * - ``make base_layers_same`` (live A0)
     - ``build/fhc_top`` during its rebuild
     - a copy taken before it
     - FAIL, placements (DEF rewritten at 16:01 during the run)
   * - ``make base_layers-LEVEL``
     - A0 copy that the ECO starts from
     - A1 ``7_1_eco`` layouts of 16:04 (slice) and 16:07 (top)
     - PASS, both levels

The slice takes about 20 s and the top about 2.5 minutes.

2 Layers compared
=================

The layer list is read from the platform's layer map (``asap7.lyp``, which
the KLayout technology file names, and the LEF/DEF map in that technology
file). Every entry that is not a metal layer M1 to M9 or a via V1 to V9, in
any purpose, is compared. That is 37 entries, of which the 17 in the
following table are drawn in the A0 layouts. The other 20 (label, net, pin
and blockage purposes of Gate, LIG, LISD and V0, and Dummy, SDT blockage,
SRAMDRC, TEXT, SRAMVT and the 235/5 die area) are drawn in neither file and
are reported as not drawn. Text objects on the compared layers are compared
as well.

==================== ========= =========== ============
Layer                GDS       Slice       Top
==================== ========= =========== ============
well                 1/0       149,906     1,162,839
well pin (text)      1/251     labels      labels
fin                  2/0       1,501,030   11,646,100
P_SUB pin (text)     3/251     labels      labels
Gate                 7/0       553,532     4,024,376
GCut                 10/0      492,852     3,775,520
Active               11/0      126,802     839,474
Nselect              12/0      150,103     1,164,610
Pselect              13/0      150,103     1,164,610
LIG                  16/0      501,561     3,683,148
LISD                 17/0      468,183     3,171,058
V0                   18/0      1,290,653   8,971,407
SDT                  88/0      495,166     3,341,375
SLVT                 97/0      3,842       86,200
LVT                  98/0      8,644       74,850
BOUNDARY             100/0     149,906     1,162,839
DIEAREA              235/0     1           5
==================== ========= =========== ============

The counts are flat polygon counts of the 12:27 slice and 12:31 top.

3 First metal layer that the change may touch
=============================================

The cells' signal pins are M1 bars, 18 nm wide. The router's lowest signal
layer is M2, but it reaches every pin with a VIA12, whose M1 pad (18 x 22 nm)
is drawn by the router on M1. In the A0 DEFs every M1 entry in the routed
nets is such a via (88,367 in the slice and 227,446 in the top, with no M1
wire segment), and a few carry a taper rule. A spare that is reconnected
gets new V1 cuts and new M1 pads on its pins, and a pad on the horizontal
part of a pin overhangs it by 2 nm on each side. M1 is therefore the first
metal layer that the change may alter, and the check compares everything
below it: the front-end layers, LIG, LISD and V0, the Vt and SDT layers and
the cell boundaries.

In the A0 slice none of the 89,340 M1 pads of the router reaches beyond the
M1 of the cells and the grid, and the A1 slice of the ECO stage (16:01 build)
left M1 unchanged (XOR of 19/0 empty, against 54 V1, 65 M2 and 73 M3
differences). M1 could thus be compared today, but the router is free to draw
there, so a difference on M1 is no fault and it is left out.

4 Bad cases
===========

``make base_layers_case`` copies the A0 slice's GDS and DEF into
``build/base_layers/case`` and writes the bad inputs from them with
``tests/cases/base_layers_bad.py``. The moved GDS is compared with the
unchanged DEF, so that the XOR alone must find the move, and the moved DEF
with the unchanged GDS. Lines from the moved GDS's report are as follows.

::

   well drawing              1/0        149699     149699        1  FAIL
                                    at (20.034, 1.350) to (20.088, 1.485) um
   well pin                  1/251           0          0        0  FAIL texts differ
   fin drawing               2/0       1499650    1499650       10  FAIL
   Gate drawing              7/0        553676     553676        1  FAIL
   Active drawing           11/0        127099     127099        4  FAIL
   LISD drawing             17/0        468965     468965        8  FAIL
   V0 drawing               18/0       1291796    1291796       16  FAIL
   BOUNDARY drawing        100/0        149699     149699        1  FAIL
   layers below M1: 37 in the map, 17 drawn and compared, 14 failed
   placed instances 149616 reference, 149616 revised: pass
   BASE LAYERS FAIL fhc_slice

Note that the Gate layer shows one difference only, because a move of one
site keeps the gates on their 54 nm pitch. The other cases end as follows.

::

   placed instances 149616 reference, 149616 revised: FAIL 1 differences
     spare_0_0 NAND2x1_ASAP7_75t_R (20034 1350) S became NAND2x1_ASAP7_75t_R (20088 1350) S
   V0 drawing               18/0                                    FAIL missing from the revised layout
   error: unreadable GDS build/base_layers/case/cut.gds: Unexpected end-of-file (position=999998, ...)
   error: missing file build/base_layers/case/absent.gds

The make target fails unless each of these lines appears.

5 A1 against A0
===============

A0 against a copy of itself passes at both levels::

   layers below M1: 37 in the map, 17 drawn and compared, 0 failed
   placed instances 149824 reference, 149824 revised: pass
   BASE LAYERS PASS fhc_slice
   layers below M1: 37 in the map, 17 drawn and compared, 0 failed
   placed instances 562894 reference, 562894 revised: pass
   BASE LAYERS PASS fhc_top

The A1 layouts of the ECO stage (``build/a1/LEVEL/7_1_eco.gds`` and
``.def``) were compared with the copy of A0 that the stage starts from
(``build/a1/eco_dev/a0``), by ``make base_layers-LEVEL`` with that reference
and without rebuilding A1. Both levels pass, with the same lines as above:
17 layers compared, none failed, and 149,824 and 562,894 placed instances
unchanged. The change itself shows on V1, M2 and M3 only (section 3).

6 Not checked
=============

* M1 and the layers above it are not compared, by design (section 3).
* The check does not prove that a GDS was merged from the DEF beside it; a
  stale GDS shows as a difference against the other revision only.
* The A1 layouts compared are those of the ECO stage as it stood at the time
  of the run, from its own copy of A0 (slice 12:27, top 12:31), not the A0
  layouts rebuilt since in ``build/``.
