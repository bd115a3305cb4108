Metal-only change checks
========================

A metal-only change keeps a release's base layers and changes metal and via layers only. Two
checks hold a new layout to that: the placed-cell digest compares the placement of every
component of the DEF with a committed digest of the release's DEF (``eco/release_3_0_cells.digest``
for release 3.0; release 2.3 used release 2.2's at its commit), and the per-layer GDS comparison
XORs the geometry of the two GDS files layer by layer. ``make eco-trial`` runs both on release
3.0 with a trial change.

Placed-cell digest
------------------

.. code-block:: sh

   python3 scripts/cell_digest.py write --def build/flow/results/7_final.def \
       --out DIGEST --source "release 2.2 (5aee984), build/flow/results/7_final.def"
   python3 scripts/cell_digest.py check --def NEW.def --digest DIGEST

Each component of the COMPONENTS section gives one line, ``name master x y orientation status``
with x and y in DEF units. The lines are grouped by y, and the digest holds one line per group
with its y, its count and the sha256 of its sorted lines, then the total count and a sha256 over
the group lines. Components without a place are one group, ``unplaced``. The other component
properties (SOURCE, WEIGHT, HALO, REGION, PROPERTY and the like) are parsed but not kept. A hash
cannot say which component of a group changed, so the check names the groups and their counts.

``check`` exits with 0 and ``cell digest: SAME`` when every group matches, with 1 and
``cell digest: DIFFERENT`` otherwise, and with 2 on an unreadable file, a DEF without a COMPONENTS
section, a component it cannot parse, a COMPONENTS count that the section does not hold, a name
given twice, or a digest whose total does not match its groups.

On release 2.2's final DEF (61 MB, 134,736 components in 315 groups) ``write`` and ``check``
each took 1.1 to 1.2 s, and the digest has 318 lines. That digest is
``eco/release_2_2_cells.digest``, which the release 2.3 flow checks before and after the change.

.. code-block:: sh

   BUILD_DIR=build tests/eco/test_cell_digest.sh build/flow/results/7_final.def

The test writes a digest of the DEF, checks the DEF against it, then checks copies with one
change each and fails unless each comes out as expected (20 s on release 2.2's DEF):

=================== ============================================================ ==============
Copy                Change                                                       Expected
=================== ============================================================ ==============
move                first placed non-filler cell 480 units (one site) right      its row
master              first sg13g2_nand2_1 made sg13g2_nor2_1 (same width)         its row
orientation         first placed cell in N made FN                              its row
status              first placed cell made FIXED                                 its row
remove              first component removed, COMPONENTS count lowered            its row
add                 an sg13g2_fill_1 copied under a new name, count raised       its row
remove_keep_count   first component removed, count kept                          exit 2
garbled             first component's place written ``( x )``                    exit 2
no_components       COMPONENTS section removed                                   exit 2
missing_def         no such DEF                                                  exit 2
missing_digest      no such digest                                               exit 2
edited_digest       one count of the digest changed                              exit 2
split_lines         one component spread over three lines with ``+ WEIGHT 1``    SAME
=================== ============================================================ ==============

With the check made to report SAME whatever it finds, the test fails on the six changes.

Per-layer GDS comparison
------------------------

.. code-block:: sh

   $PYTHON_EXE scripts/gds_layers.py --old OLD.gds --new NEW.gds --top karnali_bdm \
       --layers $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
       --same Activ.drawing,GatPoly.drawing,Cont.drawing,pSD.drawing,NWell.drawing --report FILE

For every layer/datatype in either file the script builds the flat geometry of the top cell
through the whole hierarchy as a KLayout deep region, XORs old and new, and prints the layer, its
name from the layer properties file (``-`` when it names none), the shape and text counts of both
files, SAME or DIFFERENT and the XOR area in um2. Texts are compared as a multiset of string and
position. A summary line lists the layers that differ. With ``--same`` the script exits with 1
when one of those layers differs and with 0 otherwise; without it, it exits with 0 whatever
differs. An unreadable file, a missing top cell, a cell used but not defined, other database
units or a ``--same`` name the layer file does not know give exit 2. The layers are shared out to
three forked worker processes (``--jobs``, at most 3).

Release 2.2's final GDS (64 MB, 37 layers) against itself took 131 to 151 s with one process and
41 to 72 s with three, with 0.8 GB of memory at most per process; the longer times were taken
with a load average of 9 on the machine. A bit cell contact moved by 5 nm in a
copy showed as 104.8576 um2 of Cont.drawing XOR; a tiled flat XOR of the same two files gave the
same area.

.. code-block:: sh

   BUILD_DIR=build tests/eco/test_gds_layers.sh build/flow/results/7_final.gds karnali_bdm

The test compares the GDS with itself (every layer SAME, exit 0 with every layer in ``--same``),
then writes copies with one change each. For each copy it finds the layers the change shows on
with a flat XOR clipped to windows reaching 1 um around the change, and fails unless the script
reports exactly those layers DIFFERENT, among them a layer the change was made on, and exits with
1 with them in ``--same``. It also needs exit 2 for a missing file, a missing top cell and a
misspelt layer name. It runs seven comparisons, 6 to 8 min on release 2.2's GDS.

============= ======================================================================== ============
Copy          Change                                                                   Layers
============= ======================================================================== ============
metal2        a 0.3 um square on Metal2 (10/0) in the top cell where Metal2 is not     10/0
via_moved     the first via instance of the top cell moved 5 nm right                  50/0, 66/0
via_added     a second instance of that via 5 nm right of it                           50/0, 66/0
via_new_cell  the same with a copy of the via cell under a new name                    50/0, 66/0
subcell       the smallest shape of the least used via cell moved 5 nm right           19/0
============= ======================================================================== ============

The layers column is what the windows gave on release 2.2's GDS. With the XOR verdict replaced
by a comparison of shape counts, via_moved, via_added, via_new_cell and subcell fail.

Limits
------

The XOR sees polygons, boxes and paths. A shape of zero area adds nothing to it; a shape added on
top of an equal one neither, but the shape counts then differ and the row says so. Texts are
compared by string and position, not by size or orientation. Cell names, properties and the
hierarchy itself are not compared, only the geometry they make.
