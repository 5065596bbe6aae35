Run 19: clock tree of the four-path derivative
==============================================

Trials of the clock-tree stage on run 18's placed database of
``chondrite_ofe_p4``, each a copy of the stage's scripts with one set of
settings, at three or four threads in a folder of its own. The figures are
the project's clock-tree check at SS on the stage's database, with
estimated wires, which read 17.6 ps more insertion and 2.6 ps more skew than
the final extraction at the released level (run 17: 281.4 and 56.1 ps at the
tree stage, 263.8 and 53.5 ps at the end). The targets are at most 300 ps of
``clk`` insertion and at most 60 ps of skew at SS.

Release 1.1's tree on the larger die
------------------------------------

Run 18's flow built the tree as released::

    check_clock_tree: FAIL clk insertion 315.0 ps at ss (limit 300 ps)
    check_clock_tree: FAIL clk skew 84.5 ps at ss (limit 60 ps)
    check_clock_tree: clk 14232 sinks, ss arrival 230.5 to 315.0 ps, mean 276.0 ps

The mean arrival is 21 ps later than the released level's, because the
trunk from the pin to the tree's root (130, 92 um, 58 ps at SS against 54)
and every level of the H-tree are longer. The tree builder gives both levels
eight buffers from the pin to a register, so the plan's extra balanced level
does not come from it, and the trials below balance the tree at its sinks
instead. Three sinks set the figures. The earliest is one
register (``u_path_u.p1_q[1]_reg``) that the tree builder hung on a
fifth-level buffer beside its branches, 26 ps ahead of the next register.
The latest are the candidate registers on the chains away from the
candidate strip, which stood at the mean at FF as released and up to 31 ps
after it at SS, because those chains have more buffers than the rest of
the tree. Once both were mended, the SRAMs (two levels above their leaf,
39 ps ahead of the mean) and the left path's state registers behind their
gate copies were the earliest, and the UR path's capture registers behind
the bank 1 wide macro's copies the latest.

Trials
------

=====  ==============================================================  ===============  =====  ===========
trial  settings                                                        arrival at SS    skew   setup at SS
=====  ==============================================================  ===============  =====  ===========
run18  as released                                                     230.5 to 315.0   84.5   +19.6
A      a register on an upper net moves to the nearest leaf net        237.1 to 315.0   77.9   -4.4
B      A, and the far candidate chains 10 ps ahead of the mean at FF   237.1 to 308.5   71.4   -4.4
C      B, and upper buffers split above 30 um instead of 45            238.4 to 323.8   85.4   -8.6
D      B, and each SRAM fed one level above its leaf instead of two    241.3 to 308.5   67.2   +4.1
E      C and D                                                         248.5 to 308.8   60.3   +3.8
F      D, two rounds of balancing that also moved late copies up       247.1 to 462.6   215.5  not read
H      D, and a delay buffer before each gate copy more than 15 ps     247.1 to 308.5   61.4   +3.2
       ahead of the mean at SS (146 copies)
I      E and H's round (48 copies)                                     248.5 to 308.8   60.3   +3.8
K      H with each SRAM two levels above its leaf, and a delay buffer  247.1 to 308.5   61.4   +1.2
       before the SRAMs more than 15 ps ahead of the mean (6 of 12)
=====  ==============================================================  ===============  =====  ===========

Setup is the stage's own worst slack at SS after its repair, with the stage
repairing to a margin of 20 ps. From trial A on, the worst paths are the
candidate bus's ``cand_valid`` to ``u_input.rotation[1]_reg`` and
``cand_ready``, both port paths whose slack moves with the candidate
registers' place against the mean, and which the global route and repair
stages repair again.

Splitting the upper buffers over shorter spans (C) added clones and a later
mean without narrowing the spread. Moving late gate copies further up the
tree (F) put some copies on nets near the root, over 150 ps late, so the
balancing only delays early copies. Trial H is taken for the level: it keeps
the released split span and adds no settings whose effect trial E and I did
not show to be needed. Its skew of 61.4 ps and insertion of 308.5 ps at the
tree stage are over the targets on estimated wires, and run 21 measures them
on the final extraction.

Hold cells at the tree stage follow the SRAMs' place. With the SRAMs one
level above their leaf (trial H) they stand at the mean or after it, and the
stage puts 822 delay cells on SRAM inputs, 4,916 in all (358.4 um2). Trial K
keeps them ahead of the mean (252.1 to 278.3 ps against a mean of 276.7 ps)
with the same clock figures and needs 311 on SRAM inputs, 4,142 in all
(302.0 um2), against 2,215 at the released level's tree stage. Trial K came
after run 21 had started from trial H's settings, so it is not in the flow.

Settings
--------

The level's clock settings are in ``flow/levels/chondrite_ofe_p4_clock.tcl``
(the far chains' target, the split span, the SRAMs' levels and the rounds of
gate-copy balancing), and the released level's in
``flow/levels/chondrite_ofe_clock.tcl`` keep its values. Moving a register
off an upper net is done at both levels and moves none at the released level,
whose tree-stage database is unchanged.
