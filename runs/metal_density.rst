Metal density: a block-level fill trial
========================================

Sign-off runs the kit's DRC deck with its main and extra rules but without its density rules
(``[decks]`` in the sign-off configuration of each level), since no fill is drawn. This record
gives what a block-level fill would reach, and why the density rules stay out.

Run
---

``make fill-trial`` on the quadrant's merged GDS of the layouts that ``make flow`` builds from
commit 893ba7f (the same layouts as 662ac11). ``scripts/fill_trial.py`` draws floating filler
boxes on the kit's filler purpose into a copy of the GDS and prints the global density of each
layer over the block's box, drawing and filler purposes only, as the kit's density rules take
them. It keeps the kit's filler rules (filler at least 0.42 um from metal of its layer on
Metal1 to Metal5, 3 um on the top metals, at most 5 and 10 um wide) and, for less coupling to
signal wires, 1.0 um from metal on Metal1 to Metal5, with 3 um squares and 1 um squares in the
rest, 1.2 um apart; none on Metal1 to Metal4 over the SRAMs, whose LEF obstructs those layers.

=========  =======  ========  =======  ==================
layer      drawn %  filler %  total %  kit's minimum %
=========  =======  ========  =======  ==================
Metal1     42.9     1.4       44.3     35
Metal2     13.5     3.8       17.3     35, below
Metal3     18.7     3.6       22.3     35, below
Metal4     11.1     10.8      21.9     35, below
Metal5     17.4     10.3      27.7     35, below
TopMetal1  20.3     20.0      40.3     25
TopMetal2  0.0      38.0      38.0     25
=========  =======  ========  =======  ==================

The quadrant is 565 um high, less than one 800 um window of the kit's local density rules, so
only its global rules judge it.

How much room there is
----------------------

The area farther than a given spacing from any Metal2 to Metal4 shape, SRAMs left out (11% of
the block), as a share of the block (a KLayout measurement on the same GDS, outside the make
targets):

=======  ==============  ===========  ===========
layer    0.42 um (min)   0.6 um       1.0 um
=======  ==============  ===========  ===========
Metal2   45.9%           35.9%        21.8%
Metal3   33.7%           26.1%        16.7%
Metal4   61.1%           54.2%        42.2%
=======  ==============  ===========  ===========

Metal2 needs 21.5 points of filler and Metal3 16.3 points. Even at the kit's minimum spacing,
that is half of Metal2's free area and all but half of Metal3's, which lies in strips between
routed wires: only fill that follows every wire at 0.42 um could reach it, and that adds a
coupling capacitance that neither the flow's nor sign-off's extraction (both read the routed
database, not the GDS) would see.

Decision
--------

The block is handed off without fill, and metal density is not signed off at this level. The
global minimum densities are a property of the whole die and are met at chip assembly, where
the pad ring, the matrix and this strip are filled together and fill can be extracted with the
die's timing. ``fill-trial`` stays as a measurement; neither the flow nor CI runs it.
