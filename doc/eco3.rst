ECO 3: resets against requests
==============================

ECO 3 mends three faults of release 1.4 where a reset of one domain meets a
request that crosses to another clock. It is made on release 1.4's routed
database with the placement, clock trees and pins held, and released as 1.5
with minor revision 5. Releases 1.2 to 1.4 are unchanged, so ``make`` still
rebuilds their databases byte for byte, and ECO 3 starts from release 1.4's.

The faults
----------

clk_est and clk_ctl are divided from clk_dsp, so each domain reads the others'
reset registers directly. A domain's logic takes its reset at the first edge
where its reset register is high (K4 in the interface's table). At that edge
a handshake register that the reset does not clear can still move, and a
register loaded by a pending request can still load.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - ``rst_ctl_n`` alone, one clk_ctl cycle after a twiddle write's last
       word, writes the next table word over entry 0 of both copies, so every
       later symbol is wrong
     - the twiddle toggle outlives a reset of clk_ctl alone, and at the edge
       where that reset acts it still flips while the reset clears the write
       address
     - the toggle does not flip at that edge (``rtl/request_executor.v``)
   * - a twiddle write that reaches its check while ``rst_dsp_n`` holds, or
       one clk_dsp cycle after, is answered ``BUSY`` instead of ``ABORTED``
     - the engine's idle register reads 0 in reset and for one cycle after,
       and the check tests busy before the reset
     - an engine held in reset reads idle, as the capture side already did
       (``rtl/fft_engine.v``); status word 0 bit 33 then reads 1 in reset
   * - an arm cut by ``rst_est_n`` is answered ``ABORTED`` and leaves a probe
       record with its channel and the old count and exponent
     - at the edge where the reset acts, the arm registers' clock gate still
       opens for the pending arm, while the probe control takes the reset
     - the gate stays shut at that edge (``rtl/probe_estimator.v``)

We looked for the same pattern in every other handshake between the three
related domains. The arm, update and coefficient-read toggles are cleared by
either end's reset, and the estimator ignores them while it sees
``ctl_reset``. The registers that answer an update or a coefficient read take
``est_reset`` ahead of the request, the readout's skid buffer takes no pair
while ``est_reset`` is high, and the twiddle unit clears its side under
``dsp_reset`` ahead of any write. The front-end FIFO crosses fe_clk by Gray
pointers and is outside this pattern.

Patches and the patched copy
----------------------------

``make eco3-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/``
into ``build/eco3/src`` and applies ECO 1's and ECO 2's patches, then ECO 3's
(``eco/reset_*.patch``).

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Lines added, removed
   * - ``eco/reset_rtl.patch``
     - ``rtl/request_executor.v``, ``rtl/fft_engine.v``,
       ``rtl/probe_estimator.v``
     - 11, 6
   * - ``eco/reset_model.patch``
     - ``model/channelbill_model.py``, ``model/test_model.py``
     - 7, 7
   * - ``eco/reset_tb.patch``
     - ``tb/bench_runs.svh``, ``tb/channelbill_tb.sv``, ``tb/README.rst``
     - 160, 18

Each fault has a sweep in one reset run. The reset falls 0 to 39 clk_dsp edges
after the clk_ctl edge that took the request's last word, and is held for its
minimum length.

- ``reset_ctl``: a four-word twiddle write that carries the table's own
  values, no response or a whole one, then a symbol compared pair by pair with
  the case.
- ``reset_dsp``: a one-word twiddle write with every channel disabled,
  answered ``ABORTED`` or ``OK`` and never ``BUSY``.
- ``reset_est``: an arm of another channel than the last probe's, after which
  status word 1 holds the old record or the new channel with nothing averaged,
  exponent 0 and bit 19 (the only record allowed after ``OK``).

On release 1.4's RTL the first sweep fails its symbol from pair 0, the second
gets ``BUSY`` at leads 0 to 11, and the third finds the false record at leads
16 and 17. With the mends all twelve runs pass.

Changed cones
-------------

The cone finder of ECO 1 runs against release 1.4 (ECO 2's synthesized netlist
and final layout), with four settings that this change needs.

- Each revision bit is one free input, drawn alike for the revision cell of the
  synthesized netlists and for the ties of the layout
  (``eco2_revision_K_high`` and ``_low``), so that no cone reaches a revision
  cell and bit 8 is left to the revision step.
- The spare cells are left out of the layout's netlist.
- Synthesis names a register by its reset value, so the engine's idle register
  comes back as ``engine_idle$_SDFF_PP1_``. It is matched to the layout's
  ``engine_idle$_SDFF_PP0_``, which keeps its name.
- Unchanged registers are proved by SAT in the changed registers' own
  instances (4,625 inputs), since the engine's multipliers stay undecided over
  its whole unit. One pair there needed a conflict limit of 5,000,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - registers with a changed next state (the twiddle toggle, the engine's
       idle register, the arm clock gate)
     - 3
   * - gates of the new netlist in the cones
     - 10
   * - cells of the patch (the cone count)
     - 10
   * - nets of the layout that the patch reads
     - 29

Our first RTL for the twiddle and arm faults gated the twiddle handshake and
the arm take at their source, which changed 106 registers (the table word
shift enable of 384 data bits, the estimator's stream registers) and gave a
patch of 319 cells. Those registers differ only at the reset's own edge, where
the table words are reloaded before any later use and the stream registers are
cleared, so the mends act only where the fault arises.

Layout ECO
----------

On release 1.4's final database (``build/eco2/final``):

1. Patch: ECO 1's script (``flow/eco1.tcl``) with ECO 3's cones. Ten gates
   added, three ends rewired, and the enable of the arm gate's leaf copy
   (``u_arm_gate/u_icg_leaf_1``, made by the clock tree step) with them, old
   cones swept, new cells placed and legalized with every start cell locked,
   repair of new cells only, incremental routes.
2. Revision: the metal trial's script (``flow/eco2_metal.tcl``) moves the
   load of revision bit 8 from its low tie to its high tie and routes the two
   nets again.
3. Hold at FF in shift mode, then in func mode, at the rewired ends, as in
   ECO 1 (no cell needed).
4. Final views and GDS.

Sign-off of the ECO
-------------------

``signoff/channelbill_eco3.toml`` includes the locked limits and the block
settings, takes the patched copy's design description, its synthesized
netlist and ECO 3's final DEF and GDS. Its ``[frozen]`` table starts from
release 1.4's final DEF and keeps the placement, clock trees, pins, pin order
and outline, with the swept cells under ``except``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``
     - at most 31
     - three for each cell of the patch (30), for the patch and its repair
       buffers, which reach across the engine's state, and the high tie of
       revision bit 8, which gets a net
   * - ``cells_removed``
     - at most 20
     - twice the cone count
   * - ``cells_resized``
     - 0
     - repair sizes only the patch's cells
   * - ``cells_moved``
     - 0
     - no start cell moves
   * - ``nets_rerouted``
     - at most 700
     - trial t1 read 629: the detailed router reopens every net in the
       regions around the new cells at three places of the block, 592 at the
       patch; 10% more

The first two goals were first set by ECO 2's rule (twice the cone count and
six nets a cell); trial t1 added 22 cells and rerouted 629 nets, so they rest
on that trial.

Building
--------

- ``make signoff``: release 1.2's database from synthesis, ECO 1, ECO 2,
  ECO 3, the sign-off command on ``channelbill_eco3`` and the own checks on
  ECO 3's layout, the spare report among them.
- ``make signoff-eco2``, ``signoff-eco1``, ``signoff-base``: releases 1.4, 1.3
  and 1.2 as they were signed off.
- ``make eco3-source``, ``eco3-synth``, ``eco3-cones``, ``eco3-layout``,
  ``eco3-own-checks``: the ECO step by step.
- ``make eco3-function``: the function checks of ECO 3's patched copy (CI runs
  ``eco3-function-ci``, without coverage and mutants).
