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

Not checked
-----------

The windows here are the project's estimate; the kit's density deck runs in
sign-off.
