First synthesis and the lane count
==================================

Run of commit dfc056f, synthesis only, slow corner (1.08 V, 125 C) Liberty, 4
threads, the flow's synthesis script with the keep-register policy. The tile and
the top were synthesized apart, the top with the tile and the SRAMs as black
boxes. We synthesized the same RTL twice, once as committed and once with
``N_LANES`` set to 3 in a scratch copy of ``tof_pkg.sv``.

The plan sets ``N_LANES`` at the first synthesis, within 2 to 4, to the value that
brings the four tiles and the top nearest 76,000 cells.

=========  ===========  ==========  ===========  ===========
N_LANES    tile cells   top cells   all cells    difference
=========  ===========  ==========  ===========  ===========
2          15,371       12,434      73,918       -2.7 %
3          23,077       15,975      108,283      +42.5 %
=========  ===========  ==========  ===========  ===========

The top's count holds its macros (four tiles and four SRAMs with two lanes, six
SRAMs with three). "all cells" is four tiles plus the top. Four lanes would be
larger still. Two lanes come nearest, so ``tof_pkg`` sets ``N_LANES = 2``. The
result word is then 84 bits and the block holds four SRAMs.

The evaluator is the reason the plan's 16,000-cell tile needs two lanes. A
trial hierarchical synthesis at three lanes gave about 7,400 cells per
evaluator against the planned 4,800: weighted tree 2,800, root 908, dt squarer
770, radicand tree 720, difference squarer 585, and 1,640 of registers and
glue. The kit has no full-adder cell, so every 3:2 counter of the trees maps
to four or five gates. With two lanes the tile lands at 15,371 cells, near
the planned 16,000, and the top at 12,434, near the planned 12,000.

Figures at two lanes (synthesis estimate, ideal clocks, before placement):

=======  ========  ==========  ============  ====================================
level    cells     registers   area (um2)    estimated slack at 8.316 ns
=======  ========  ==========  ============  ====================================
tile     15,371    1,910       220,704       +0.003 ns (dt squarer, E8 to E9)
top      12,434    3,774       752,929       +0.04 ns (bank word to table address)
=======  ========  ==========  ============  ====================================

The top's area includes the four SRAMs. Nothing here was placed; placement
figures are in the placement records.
