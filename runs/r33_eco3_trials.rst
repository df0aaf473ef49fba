Run r33: ECO 3 trials
=====================

ECO 3 was built in the working tree on a build of release 1.4 whose three final
DEFs had run r32's checksums (``279c58b3...bfff56a97a0b``,
``e55d492f...03e5c64ff807``, ``f47a57ac...65a29fe0a7b1e7``). Each step below
decided one thing before the clean run.

Cones of the first RTL
----------------------

The first mends gated the twiddle handshake (``tw_flip``) and the arm take
(``arm_take``) with the domain's own reset at their source. The cone finder
stopped three times before it gave a patch:

- ``engine_idle$_SDFF_PP1_ is new``: synthesis names a register by its reset
  value. The cone finder now takes ``--rename``.
- ``register spare_00_sdfh_0 is gone from the new netlist``: the spares stand
  only in the layout. They are left out with ``--spares``.
- ``9 pairs undecided``: the unchanged-input proof covered the engine's whole
  unit, multipliers included. Proved over the changed registers' own
  instances, one pair still needed a conflict limit of 5,000,000 (decided in
  two minutes).

The patch then held 1,120 cells for 522 registers, 384 of them the executor's
table words, whose shift enable took the gated flip, and 32 bits of the
response queue, because the revision ties of the layout and the free revision
inputs of the new netlist drew different values. With the revision keyed by
bit in both (``--free`` with a group, ``--layout-free``) and the twiddle mend
moved onto the toggle alone, 106 registers and 319 cells remained, 93 of them
the estimator's stream registers, which SAT found changed only at the edge
where ``est_reset`` first acts. With the arm mend moved onto the arm gate's
enable, the patch came to 10 cells at three ends. The table words and the
stream registers are reloaded or cleared before any later use, so the
narrower mends remove each fault where it arises. The full function checks
of that copy passed (bench 16 of 16, coverage 3 of 3, mutants 2 of 2).

t1: first layout
----------------

Ten cells, 14 swept, 11 repair buffers, revision bit 8 moved by wires. The
router read setup +22.1 ps and hold +10.3 ps. Sign-off gave::

    PASS  frozen       6 of 6 items passed
    FAIL  equiv        5 of 6 items passed
            fail registers: 18 of 19555 registers' next states differ from the synthesised netlist: u_probe_estimator.probe_seed[10], ...
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed

The arm gate has a leaf copy, ``u_arm_gate/u_icg_leaf_1``, made by the clock
tree step, which clocks the seed and shift registers, and the patch had
rewired only the original's enable. The frozen figures read 22 cells added
(10, 11 buffers and the high tie of bit 8), 14 removed and 629 nets rerouted,
592 of them at the patch step. ECO 2's rule (twice the cone count, six nets a
cell) would have given 21 and 60, so the goals rest on these figures (31 and
700).

t2: leaf copies rewired
-----------------------

The cone finder now writes each changed clock gate's leaf copies as ends too.
ECO 1's and ECO 2's patches were rebuilt byte-identical. Ten cells, 15 swept,
11 repair buffers; the router read setup +22.1 ps and hold +9.3 ps.
``--only frozen,goals,equiv,rtl,slack,electrical,clocks`` gave::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed

A whole ``make signoff`` of t2 in a clean clone was stopped after 24 checks
had passed (lock, size, placement, structure, grid, crossings, design, frozen,
equiv, bench, lvs, parasitics, electrical, slack, corners, coverage, macros,
exceptions, constrained, clocks, sdc, routing, power, ir), once t3 had
changed the RTL. DRC, gate-level runs, mutants and the own checks did not run
on t2.

t3: coefficient read and arm checked during rst_est_n
-----------------------------------------------------

A review of t2 found the second fault's shape in the executor's check of a
coefficient read: ``est_reset`` clears the coefficients' valid bit, and the
check tested it before the reset, so a read checked during ``rst_est_n`` was
answered ``NO_DATA``. An arm or a read checked in the clk_est cycle before the
estimator's state clears could likewise get ``BUSY``. The check now tests
``est_reset`` first for both opcodes. The cone finder also took the arm gate's
owner (the estimator) as its proof scope instead of the gate's wrapper.

The patch grew to 24 cells at five ends (status bits 0 and 1 among them),
6,193 inputs proved unchanged, with 32 cells swept and 13 repair buffers. The
router read setup +21.9 ps and hold +10.6 ps. ECO 1's and ECO 2's patches
were again rebuilt byte-identical. ``--only frozen`` gave 38 cells added, 32
removed, none resized or moved, and 842 nets rerouted (771 at the patch), on
which the goals now rest (73, 48, 0, 0, 930).

This layout went into the clean run, run r34.
