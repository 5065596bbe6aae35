Run 20: released level on the two-level flow
============================================

Record run of ``chondrite_ofe`` in the working build on commit b2312db's
flow, where the level's stage inputs had changed: the package reads the path
count from a define, synthesis reads the defines of the design description,
the floorplan and global placement read the level's settings, and the clock
tree stage reads the level's clock settings, renews its electrical report
and moves registers off upper tree nets. ``make signoff RECORD=1`` ran at
eight threads beside the derivative's build. Commit cb32e02 then shared two
of the clock-tree procs, and its clock-tree stage gives the same three
databases again.

Each changed stage ran again and wrote a database bit-identical to run 16's
(synthesis netlist, floorplan, global placement, and the clock-tree stage's
``tree.odb``, ``func.odb`` and ``chondrite_ofe.odb``), so no later stage
ran, and the clock-tree stage reported::

    cts: 0 registers moved from upper nets of clk_trunk7771 to leaf nets
    cts: 0 registers moved from upper nets of hclk to leaf nets

Sign-off::

    SIGNOFF PASS chondrite_ofe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       14 figures were written to runs/signoff.csv, not compared

The 14 figures written equal run 16's, so ``runs/signoff.csv`` is unchanged.
Every own script passed (9 passed, 0 failed, 1,981 s), among them::

    check_clock_tree: PASS clk insertion 263.8 ps at ss (limit 280 ps)
    check_clock_tree: PASS clk skew 53.5 ps at ss (limit 60 ps)
    SCAN PASS 16 chains, 1433 bits compared

===================  ==========================  ==========================
figure               release 1.1 (run 17)        run 20
===================  ==========================  ==========================
setup at SS          func +63.9, shift +205.1    func +63.9, shift +205.1
hold at FF           func +9.1, shift +9.1       func +9.1, shift +9.1
clk insertion, skew  263.8 ps, 53.5 ps           263.8 ps, 53.5 ps
power at TT          86.7 mW                     86.7 mW
IR drop, worst rail  1.10%                       1.10%
===================  ==========================  ==========================

The worst paths are those of run 16: ``u_path_ur.gen_control[2].p1_copy_q[1]_reg``
to ``u_path_ur.path_cost_q[3][77]_reg`` for setup at SS (+63.9 ps), and
``u_left_path.path_cost_q[5][16]_reg`` to
``u_left_path.gen_state[2].stored[16]_reg`` for hold at FF (+9.1 ps). The
lock check inside the run passed with the derivative's limits in the lock.
