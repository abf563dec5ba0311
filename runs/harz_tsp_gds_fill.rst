Chip top: GDS, seal ring and fill
=================================

``make gds-harz_tsp`` streams the routed top from its DEF, puts in the
layouts of the kit's cells, pads, bond pads and SRAMs and the partition's own
GDS (``build/modulator/final.gds``), adds the kit's seal ring round the
3020 um die and fills the chip in tiles of 200 um on 8 workers. Metal fill
(Metal1 to TopMetal2) goes everywhere inside the seal ring but over the
SRAMs, clear of each layer's own shapes: large squares first, then small
ones in what is left, each grid placed to suit its polygon. Device fill
(Activ and GatPoly) goes only where no cell stands, round the core and
between the pad ring and the seal ring.

Causes
------

The kit's fill script needs far too long on a 3 mm die, so the fill is the
project's own. Its first version filled in one process and drew Activ
squares alone outside the cells. It took 18 minutes, and the Activ squares
left no room for GatPoly, whose kit minimum is 15% of the die::

   gds: Activ density 40.3% with fill
   gds: GatPoly density 7.8% with fill

The first sign-off of the streamed GDS then found the three mirrored
partitions out of place::

   fail gds/cells: 6 cells differ between the GDS and the database: u_mod1 (modulator) is not at
        (2003.76, 967.68) in the GDS, ... only the GDS has a modulator at (1066.32, 967.68)

The DEF reader looks for LEF files with relative paths beside the DEF, did
not find the partition's LEF there, and placed an empty stand-in of no size,
so every mirrored copy lost its offset. The same wrong places had let the
fill reach into the partitions' outlines, which flattered its densities.

The next sign-off DRC run found the fill off the 5 nm grid, and fills of
one layer closer than the kit's 0.42 um where the grids of two gaps met at
their corners::

   fail rule/metal3_filler_Offgrid: 18148 of '3.1 metal3_filler_Offgrid: ...'
   fail rule/M2Fil.b: 276 of 'Min. Metal2:filler space = 0.42' at (2205.52, 2112.88) ...

The same run counted minimum-area and spacing markers of Metal2 and Metal3
inside the partitions, as black boxes, which their own run had not. The
stream had merged the partition's GDS by cell name, and the kit's SRAM files
hold inner cells of the same names but not the same shapes, so the
partition's burst SRAMs took the inner cells of the top's ``hop_ram``.

Fixes
-----

The stream now passes every LEF with its full path, stops on any placed cell
that no LEF defines, and copies each placed cell's own tree from its file, a
clashing inner cell getting a new name. The fill is moved down to the 5 nm
grid, and of two fills closer than their rule one is dropped.

The device fill is one pattern of an Activ square (4.8 um) with a GatPoly
bar (4.8 x 3.0 um) 1.2 um above it, on a 5.85 x 10.2 um pitch. Once the
partitions stood in their places, Metal2 fell to 15% in the 800 um windows
over them, because fill squares on a fixed grid fitted few of the gaps
between their wires. The metal fill now takes small squares (1.2 um, 0.6 um
apart) after the large ones, on grids that follow each gap.

Results
-------

Densities are over the whole die with fill, and over windows of 4 x 4 tiles
(800 um) for the kit's window rules.

===========  ===========  ==============  ===============  =======================
layer        first fill   partitions in   now, global      kit's range, global /
                          place, first    (windows)        window
===========  ===========  ==============  ===============  =======================
Activ        40.3%        34.5%           35.5% (32 - 41)  35 - 55% / 25 - 65%
GatPoly      7.8%         14.9%           15.5% (13 - 24)  at least 15%
Metal1       47.6%        40.7%           49.5% (37 - 62)  35 - 60% / 25 - 75%
Metal2       42.6%        33.3%           45.6% (29 - 61)  35 - 60% / 25 - 75%
Metal3       50.3%        41.4%           52.0% (30 - 70)  35 - 60% / 25 - 75%
Metal4       49.8%        42.3%           51.2% (36 - 65)  35 - 60% / 25 - 75%
Metal5       50.7%        44.1%           53.0% (38 - 65)  35 - 60% / 25 - 75%
TopMetal1    44.9%        43.5%           49.5% (33 - 61)  25 - 70%
TopMetal2    41.7%        41.2%           46.2% (35 - 55)  25 - 70%
run time     18 min       2 min           2.5 min
===========  ===========  ==============  ===============  =======================

Activ and GatPoly stay within half a point of their minimums, because the
partitions and the top's rows hold only what their cells draw and device
fill may not lie over a cell. The project's TopMetal2 check
(``make check-tm2``) passes on this GDS, and it fails, as it must, on a copy
with a 6 um line 3 um from the core ring over 100 um and on one with a 4 um
line 3 um from it over 51 um, and passes one over 49 um.

Fill and top wires inside the partitions
----------------------------------------

A hand-off audit of the release (commit a0fb343) found the chip's Metal1 to
Metal5 fill and its device fill inside the four partition outlines, in the
chip's top cell: about 35,000 to 65,000 fill squares a metal layer in each
partition, 19% of a partition's area on Metal2. The partition's own GDS had
none, so its sign-off never saw that fill. The chip's sign-off reads the
partitions as black boxes and counts no marker inside them, and the GDS
that it checks keeps the partitions' wires but none of their cells or vias
(``runs/drc_extra_rules.rst``). The fill was placed clear of every shape of
the merged layout, but no counted check held it to the partition's cells
and vias. Sign-off also asks for fill in the design's own top cell and for
no device layer over a cell, and the device fill lay over the partition
cell. The partition's abstract left TopMetal1 open between its supply
straps, and the top had run 81 signal nets and its own TopMetal1 straps
across the partitions there, which neither level's extraction sees
(``runs/harz_tsp_overblock.rst``).

The fill now lives in ``flow/common/fill.py``, moved unchanged from the
chip's GDS script. ``flow/common/fill_block.py`` fills the partition's
streamed GDS with Metal1 to TopMetal1 and device fill, as shapes of the
partition's own cell, for the signed-off database and for the changed one.
Its metal fill stays 4 um inside the outline, because the chip's wires reach
up to 2.5 um into the partition to its pins. The partition's abstract
(``flow/modulator/views.tcl``) now blocks TopMetal1 between its straps as
well, so the top routes nothing over a partition, and the top was laid out
again on it. The chip fills only TopMetal2 over the partitions, where its
own straps run. The chip's GDS script stops when a top wire inside a
partition comes within the fill spacing of the partition's fill. With the
partition's band cut to 0.5 um it stopped::

   gds: 1 top Metal2 shapes inside a partition come within 0.45 um of its fill, first near (1317.80, 1146.97)

==========================  ========================  =========================
inside a partition outline  release build (a0fb343)   now
==========================  ========================  =========================
Metal1 to Metal5 fill       chip's top cell           partition's cell, 4 um
                                                      inside its outline
TopMetal1 fill              chip's top cell           partition's cell
device fill                 chip, over the partition  partition, outside its
                            cell                      cells
top TopMetal1 wires         81 signal nets, 98,440    none
                            um2, and the top's
                            supply straps
TopMetal2                   top straps and fill       top straps and fill
==========================  ========================  =========================

The partition's fill, per layer: 34,573 Metal1, 53,165 Metal2, 50,036
Metal3, 54,851 Metal4, 44,276 Metal5 and 3,456 TopMetal1 squares, in 42 s
on 8 workers. Over the partition alone that gives Activ 34.8%, GatPoly
21.9%, Metal1 36.7%, Metal2 29.9%, Metal3 31.0%, Metal4 38.0%, Metal5 43.4%
and TopMetal1 44.6%, about what the chip's fill gave there. The kit's
density rules are judged at the chip, whose global figures a partition
alone does not have to meet. The chip's fill gives Activ 37.6%, GatPoly
15.8%, Metal1 47.6%, Metal2 42.6%, Metal3 50.0%, Metal4 50.9%, Metal5
52.6%, TopMetal1 50.2% and TopMetal2 46.4% over the die, counting the
partitions' fill, and at least 27.4% (Metal2) in any 800 um window.

Before the top was laid out again, sign-off's ``drc`` and ``lvs`` checks,
run alone (``--only drc,lvs``, so with the kit's extra rules) on the
layouts of the a0fb343 release build with the partition's Metal1 to Metal5
fill, passed on the partition (862 rules, 0 markers, 325 s). The results
of the new layouts are those of the release run in the README.

Not checked
-----------

The windows here are the project's estimate; the kit's density deck runs in
sign-off.
